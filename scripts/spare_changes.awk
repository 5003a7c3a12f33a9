# Writes the entries of a change list of used spare cells, one a line and tab separated, and names each line it
# cannot read on standard error; exits 1 if there was one.
BEGIN {
  FS = "\t"
  header = "instance\tgroup\tmaster\tfunction\tconnections"
}

function refuse(text) {
  printf "line %d: %s\n", FNR, text > "/dev/stderr"
  errors++
}

{ sub(/\r$/, "") }
/^#/ || /^[ \t]*$/ { next }

!started {
  started = 1
  if ($0 != header) refuse("header is not the five columns instance, group, master, function, connections")
  next
}

NF != 5 { refuse(NF " fields, not 5"); next }
$1 !~ /^[^ ]+$/ { refuse("instance name \"" $1 "\""); next }
$1 in listed { refuse($1 " listed twice"); next }
$2 !~ /^g[0-9]+$/ { refuse($1 ": group \"" $2 "\""); next }
$3 !~ /^[A-Za-z0-9_]+$/ { refuse($1 ": master \"" $3 "\""); next }
$4 ~ /^[ ]*$/ { refuse($1 ": no function"); next }

{
  count = split($5, pins, / +/)
  wrong = ""
  for (i = 1; i <= count; i++) {
    if (pins[i] == "") continue
    if (pins[i] !~ /^[A-Za-z0-9_]+=[^ =]+$/) wrong = wrong " " pins[i]
  }
  if ($5 ~ /^[ ]*$/) { refuse($1 ": no connections"); next }
  if (wrong != "") { refuse($1 ": connections not PIN=NET:" wrong); next }
  listed[$1] = 1
  print $1 "\t" $2 "\t" $3 "\t" $4 "\t" $5
}

END {
  if (!started) {
    FNR = 0
    refuse("no header")
  }
  exit errors > 0
}
