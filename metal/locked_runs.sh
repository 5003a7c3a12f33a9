#!/usr/bin/env bash
# Records, does not judge: exit 0 whatever the runs give, 2 when a run could not be made.
set -uo pipefail

cannot_run() {
  echo "metal-locked-runs: FAIL cannot run: $1"
  exit 2
}

out=${1:-}
[ -n "$out" ] || cannot_run "usage: metal/locked_runs.sh OUT_DIR"
for name in SIM_RUN SIM_LIST SIM_TOP SIM_MODELS BENCH_TOP RTL_FILES BENCH_FILES PERIOD_NS DESIGN_JSON; do
  [ -n "${!name:-}" ] || cannot_run "$name not set"
done
jobs=${LOCKED_JOBS:-6}
limit=${LOCKED_TIMEOUT:-300}
[[ $jobs =~ ^[0-9]+$ ]] && [ "$jobs" -ge 1 ] && [ "$jobs" -le 6 ] || cannot_run "LOCKED_JOBS must be 1 to 6"
[[ $limit =~ ^[0-9]+$ ]] && [ "$limit" -gt 0 ] || cannot_run "LOCKED_TIMEOUT is not a count: $limit"
for file in $SIM_MODELS $RTL_FILES $BENCH_FILES "$DESIGN_JSON"; do
  [ -f "$file" ] || cannot_run "no file $file"
done

mkdir -p "$out" || cannot_run "cannot make $out"
out=$(cd "$out" && pwd)
exec 9> "$out/lock"
flock -n 9 || cannot_run "another run of the locked bench is using $out"
rm -rf "$out/src" "$out/runs"
mkdir -p "$out/src/rtl" "$out/src/tb" "$out/runs"

# Copies of the inputs, so that a rebuild of the source trees during the runs cannot mix two versions.
files="$SIM_MODELS"
for file in $RTL_FILES; do
  [ -e "$out/src/rtl/$(basename "$file")" ] && cannot_run "two RTL files named $(basename "$file")"
  cp "$file" "$out/src/rtl/" || cannot_run "cannot copy $file"
  files="$files $out/src/rtl/$(basename "$file")"
done
for file in $BENCH_FILES; do
  [ -e "$out/src/tb/$(basename "$file")" ] && cannot_run "two bench files named $(basename "$file")"
  cp "$file" "$out/src/tb/" || cannot_run "cannot copy $file"
  files="$files $out/src/tb/$(basename "$file")"
done
printf '%s\n' $files > "$out/files.f"

# RUN LIST
# One line for each plusargs entry of the bench section, named as sign-off names it ("test=random,seed=1").
python3 -c 'import json, sys
for entry in json.load(open(sys.argv[1]))["bench"]["plusargs"]:
    print(",".join(word.lstrip("+") for word in entry.split()) + "\t" + entry)' "$DESIGN_JSON" > "$out/runs.txt" \
  || cannot_run "cannot read the bench's plusargs from $DESIGN_JSON"
[ -s "$out/runs.txt" ] || cannot_run "no run in $DESIGN_JSON"

run_one() {
  local name=$1 log status
  shift
  log=$out/runs/$name.log
  rm -f "$log" "$log.status"
  timeout -k 30 "$limit" $SIM_RUN $SIM_LIST "$out/files.f" $SIM_TOP "$BENCH_TOP" "$@" +period_ns="$PERIOD_NS" \
    > "$log" 2>&1 < /dev/null
  status=$?
  echo "$status" > "$log.status"
}
export -f run_one
export out limit SIM_RUN SIM_LIST SIM_TOP BENCH_TOP PERIOD_NS

echo "metal-locked-runs: $(wc -l < "$out/runs.txt") runs of the locked bench on the RTL of release 1.6, $jobs at a time, in $out"
echo "metal-locked-runs: $SIM_RUN $SIM_LIST $out/files.f $SIM_TOP $BENCH_TOP PLUSARGS +period_ns=$PERIOD_NS"
cut -f 2 "$out/runs.txt" | while read -r line; do
  echo "$(sed 's/^+//; s/ +/,/g' <<< "$line") $line"
done | xargs -P "$jobs" -L 1 bash -c 'run_one "$@"' run_one

# TABLE
unable=0
passed=0
failed=0
{
  printf '%-22s %-5s %-6s %s\n' run seed result "first error line"
  while IFS=$'\t' read -r name plusargs; do
    log=$out/runs/$name.log
    seed=$(sed -n 's/.*+seed=\([0-9]*\).*/\1/p' <<< "$plusargs")
    seed=${seed:--}
    if [ ! -f "$log.status" ]; then
      printf '%-22s %-5s %-6s %s\n' "$name" "$seed" unable "run did not finish"
      unable=1
      continue
    fi
    status=$(< "$log.status")
    if [ "$status" = 124 ] || [ "$status" = 137 ]; then
      result=FAIL
      first="hung: no end within $limit s"
    elif ! grep -q '^test ' "$log"; then
      printf '%-22s %-5s %-6s %s\n' "$name" "$seed" unable "the bench did not compile or start (exit $status), see $log"
      unable=1
      continue
    elif [ "$status" = 0 ] && [ "$(grep '^BENCH' "$log" | tail -1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
      result=PASS
      first=-
    else
      result=FAIL
      first=$(grep -m 1 'BENCH FAIL' "$log")
      [ -n "$first" ] || first=$(grep -m 1 -i 'error' "$log")
      first=${first:-exit $status without BENCH PASS}
    fi
    [ "$result" = PASS ] && passed=$((passed + 1)) || failed=$((failed + 1))
    printf '%-22s %-5s %-6s %s\n' "$name" "$seed" "$result" "$first"
  done < "$out/runs.txt"
  echo "metal-locked-runs: $passed passed, $failed failed (recorded, not judged)"
  [ "$unable" = 0 ]
} | tee "$out/table.txt"
[ "${PIPESTATUS[0]}" = 0 ] || cannot_run "some run could not be made, see $out/table.txt"
exit 0
