#!/usr/bin/env bash
set -uo pipefail

out=${1:-}
cases=${CASES:-0}
jobs=${GATE_JOBS:-6}
limit=${GATE_TIMEOUT:-300}
case_dir=${GATE_CASE_DIR:-tests/cases}
gates="u_coeff.u_table_gate u_tiledir.u_slot_gate u_cmd.u_config_gate u_outq.u_ring_gate u_fill.u_word_gate"
runs="workload latency quarter idle comp_reset fab_reset edges peak wrap config random:1 random:2 scan_shift:1 scan_shift:2"
# scan_shift runs in the directed bench: a shift in test mode, both resets, then a checked render.
shift_top=long_idle_tb

# Exit 2 for checks that could not be made
cannot_run() {
  echo "gate_checks: FAIL cannot run: $1"
  exit 2
}

[ -n "$out" ] || cannot_run "usage: gate_checks.sh OUT_DIR (CASES=1 for the bad cases)"
for name in SIM_RUN SIM_LIST SIM_TOP SIM_MODELS BENCH_TOP RTL_FILES BENCH_FILES SHIFT_BENCH PERIOD_NS; do
  [ -n "${!name:-}" ] || cannot_run "$name not set"
done
[[ $jobs =~ ^[0-9]+$ ]] && [ "$jobs" -ge 1 ] && [ "$jobs" -le 6 ] || cannot_run "GATE_JOBS must be 1 to 6"
[[ $limit =~ ^[0-9]+$ ]] || cannot_run "GATE_TIMEOUT is not a count: $limit"
for file in $SIM_MODELS $RTL_FILES $BENCH_FILES $SHIFT_BENCH; do
  [ -f "$file" ] || cannot_run "no file $file"
done
mkdir -p "$out" || cannot_run "cannot make $out"
out=$(cd "$out" && pwd)
exec 9> "$out/lock"
flock -n 9 || cannot_run "another run of the gate checks is using $out"

# RUN LIST
# Each job is a folder, a file list and a run; a run is a test name with an optional seed after a colon. The
# folder's shift.f adds the directed bench to its files.f.
job_list=$out/jobs.txt
: > "$job_list"

add_runs() {
  local folder=$1 files=$2 run
  shift 2
  mkdir -p "$folder"
  printf '%s\n' $files > "$folder/files.f"
  printf '%s\n' $files "$SHIFT_BENCH" > "$folder/shift.f"
  for run in "$@"; do
    echo "$folder $run" >> "$job_list"
  done
}

# SOURCES OF A CASE
# A case patches a copy of the rtl/ and tb/ folders that hold the sources.
find_root() {
  local file
  root=
  for file in $RTL_FILES $BENCH_FILES; do
    case $file in
      */rtl/*) file=${file%/rtl/*} ;;
      */tb/*) file=${file%/tb/*} ;;
      *) cannot_run "$file is in neither an rtl/ nor a tb/ folder" ;;
    esac
    [ -z "$root" ] || [ "$root" = "$file" ] || cannot_run "the sources are in more than one tree ($root, $file)"
    root=$file
  done
}

case_field() {
  sed -n "/^--- /q; s/^$2: *//p" "$1" | head -1
}

if [ "$cases" = 1 ]; then
  find_root
  patches=$(ls "$case_dir"/gate_*.patch 2> /dev/null)
  [ -n "$patches" ] || cannot_run "no case gate_*.patch in $case_dir"
  for patch_file in $patches; do
    name=$(basename "$patch_file" .patch)
    folder=$out/$name
    case_runs=$(case_field "$patch_file" Runs)
    expect=$(case_field "$patch_file" Expect)
    [ -n "$case_runs" ] && [ -n "$expect" ] || cannot_run "$patch_file names no Runs or no Expect"
    rm -rf "$folder"
    mkdir -p "$folder/src"
    cp -r "$root/rtl" "$root/tb" "$folder/src/" || cannot_run "cannot copy $root"
    # Force keeps a reversed or already applied patch from being taken backwards; it then fails to apply.
    patch -d "$folder/src" -p1 -f -s --no-backup-if-mismatch -r - < "$patch_file" > "$folder/patch.log" 2>&1 \
      || cannot_run "$patch_file does not apply, see $folder/patch.log"
    files="$SIM_MODELS"
    for file in $RTL_FILES $BENCH_FILES; do
      files="$files $folder/src/${file#"$root"/}"
    done
    echo "$expect" > "$folder/expect"
    add_runs "$folder" "$files" $case_runs
  done
else
  add_runs "$out/clean" "$SIM_MODELS $RTL_FILES $BENCH_FILES" $runs
fi

# RUNS
# Old logs are removed so that a run that leaves none counts as not run.
run_one() {
  local folder=$1 run=$2 test seed= log start status list=files.f top=$BENCH_TOP
  test=${run%%:*}
  [[ $run == *:* ]] && seed=${run#*:}
  [ "$test" = scan_shift ] && list=shift.f top=$shift_top
  log=$folder/${run/:/.}.log
  rm -f "$log" "$log.status"
  start=${EPOCHREALTIME/./}
  timeout -k 30 "$limit" $SIM_RUN $SIM_LIST "$folder/$list" $SIM_TOP "$top" +test="$test" \
    ${seed:++seed=$seed} +period_ns="$PERIOD_NS" > "$log" 2>&1 < /dev/null
  status=$?
  echo "$status $(((${EPOCHREALTIME/./} - start) / 1000))" > "$log.status"
}
export -f run_one
export limit SIM_RUN SIM_LIST SIM_TOP BENCH_TOP PERIOD_NS shift_top

total=$(wc -l < "$job_list")
echo "gate_checks: $total runs, $jobs at a time, in $out"
started=${EPOCHREALTIME/./}
xargs -P "$jobs" -L 1 bash -c 'run_one "$@"' run_one < "$job_list"
seconds=$(((${EPOCHREALTIME/./} - started) / 1000000))

# RESULTS
# A clean run passes when the bench passed, the simulator exited 0 and no check failed, and when every gate
# printed its summary with some hold cycles checked and, if its registers loaded at all, some cycles compared.
# A case passes when each of its runs printed the failure it expects, given as an extended regular expression.
failures=()
unable=()
[ "$cases" = 1 ] || echo "run          result    time  loads/compared/hold cycles of the" \
  "table, slot, config, ring and word gates"
while read -r folder run; do
  log=$folder/${run/:/.}.log
  label="$(basename "$folder") $run"
  if [ ! -f "$log.status" ]; then
    unable+=("$label: run did not finish")
    continue
  fi
  read -r status took < "$log.status"
  if [ "$status" = 124 ] || [ "$status" = 137 ]; then
    unable+=("$label: timeout after $limit s")
    continue
  fi
  if ! grep -q '^test ' "$log"; then
    unable+=("$label: the bench did not start (exit $status), see $log")
    continue
  fi

  if [ "$cases" = 1 ]; then
    expect=$(< "$folder/expect")
    message=$(grep -m 1 -E "gate check FAIL $expect" "$log")
    if [ -n "$message" ]; then
      printf '%-26s %-12s fails as expected: %s\n' "$(basename "$folder")" "$run" "${message#*gate check FAIL }"
    else
      first=$(grep -m 1 -e 'gate check FAIL' -e 'BENCH FAIL' "$log")
      failures+=("$label: no \"gate check FAIL $expect\" (${first:-passed})")
      printf '%-26s %-12s MISSED: %s\n' "$(basename "$folder")" "$run" "${first:-passed}"
    fi
    continue
  fi

  problem=
  last=$(grep '^BENCH' "$log" | tail -1)
  check_fail=$(grep -m 1 'gate check FAIL' "$log")
  bench_fail=$(grep -m 1 'BENCH FAIL' "$log")
  if [ -n "$check_fail" ]; then
    problem=$check_fail
  elif [ -n "$bench_fail" ]; then
    problem=$bench_fail
  elif [ "$last" != "BENCH PASS" ]; then
    unable+=("$label: no BENCH PASS line (exit $status), see $log")
    continue
  elif [ "$status" != 0 ]; then
    problem="exit $status after BENCH PASS"
  fi
  counts=
  for gate in $gates; do
    summary=$(grep -m 1 "^gate check $gate: " "$log")
    if [ -z "$summary" ]; then
      if [ -n "$problem" ]; then
        failures+=("$label: $problem")
        printf '%-12s FAIL   %6s s  %s\n' "$run" "$((took / 1000))" "$problem"
      else
        unable+=("$label: no summary line of $gate")
      fi
      continue 2
    fi
    read -r compared loads hold shifts errors < <(echo "$summary" | awk '{
      shifts = "none"
      for (i = 1; i <= NF; i++) {
        if ($(i + 1) ~ /^compared/) compared = $i
        if ($(i + 1) ~ /^loads/) loads = $i
        if ($(i + 1) == "hold") hold = $i
        if ($(i + 1) == "shift") shifts = $i
        if ($(i + 1) ~ /^errors/) errors = $i
      }
      print compared + 0, loads + 0, hold + 0, shifts, errors + 0 }')
    if [ "$errors" -gt 0 ] && [ -z "$problem" ]; then
      problem="$gate: $errors errors"
    elif { [ "$loads" -gt 0 ] && [ "$compared" -eq 0 ]; } || [ "$hold" -eq 0 ]; then
      [ -n "$problem" ] || problem="$gate: not checked ($loads loads, $compared cycles compared, $hold hold cycles)"
    elif ! [[ $shifts =~ ^[0-9]+$ ]]; then
      [ -n "$problem" ] || problem="$gate: no count of shift cycles in its summary"
    elif [[ $run == scan_shift* ]] && [ "$shifts" -eq 0 ]; then
      [ -n "$problem" ] || problem="$gate: no shift cycle seen"
    fi
    counts="$counts $loads/$compared/$hold"
  done

  # A reset run must see its reset reach loaded registers, with the other reset low.
  case $run in
    comp_reset) wanted="u_coeff.u_table_gate:comp u_tiledir.u_slot_gate:comp u_cmd.u_config_gate:comp" ;;
    fab_reset) wanted="u_tiledir.u_slot_gate:fabric" ;;
    *) wanted= ;;
  esac
  for entry in $wanted; do
    loaded=$(grep -m 1 "^gate check ${entry%%:*}: " "$log" \
      | sed -n "s/.* \([0-9]*\) ${entry#*:} reset cycles (\([0-9]*\) loaded).*/\2/p")
    if [ -z "$problem" ] && [ "${loaded:-0}" -eq 0 ]; then
      problem="${entry%%:*}: the ${entry#*:} reset never met a loaded register"
    fi
  done

  if [ -n "$problem" ]; then
    failures+=("$label: $problem")
    printf '%-12s FAIL   %6s s  %s\n' "$run" "$((took / 1000))" "$problem"
  else
    printf '%-12s pass   %6s s %s\n' "$run" "$((took / 1000))" "$counts"
  fi
done < "$job_list"

# VERDICT
kind=runs
[ "$cases" = 1 ] && kind="case runs"
if [ ${#unable[@]} -gt 0 ]; then
  printf '  %s\n' "${unable[@]}"
  echo "gate_checks: FAIL cannot run: ${#unable[@]} of $total $kind gave no result, in $seconds s"
  exit 2
fi
if [ ${#failures[@]} -gt 0 ]; then
  printf '  %s\n' "${failures[@]}"
  echo "gate_checks: FAIL ${#failures[@]} of $total $kind, in $seconds s"
  exit 1
fi
if [ "$cases" = 1 ]; then
  echo "gate_checks: PASS $total case runs failed on the expected check, in $seconds s"
else
  echo "gate_checks: PASS $total runs, five gates checked in each, in $seconds s"
fi
exit 0
