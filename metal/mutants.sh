#!/usr/bin/env bash
# A case is caught when one of the runs fails or hangs; the same runs must pass first on the sources as they
# are. Exit 2 when the check cannot be made.
set -uo pipefail

cannot_run() {
  echo "metal-mutants: FAIL cannot run: $1"
  exit 2
}

out=${1:-}
[ -n "$out" ] || cannot_run "usage: metal/mutants.sh OUT_DIR"
for name in SIM_RUN SIM_LIST SIM_TOP SIM_MODELS BENCH_TOP RTL_FILES BENCH_FILES PERIOD_NS MUTANT_RUNS; do
  [ -n "${!name:-}" ] || cannot_run "$name not set"
done
cases=${MUTANT_CASES:-}
[ -n "$cases" ] || cannot_run "no case (MUTANT_CASES is empty)"
jobs=${MUTANT_JOBS:-6}
limit=${MUTANT_TIMEOUT:-300}
[[ $jobs =~ ^[0-9]+$ ]] && [ "$jobs" -ge 1 ] && [ "$jobs" -le 6 ] || cannot_run "MUTANT_JOBS must be 1 to 6"
[[ $limit =~ ^[0-9]+$ ]] && [ "$limit" -gt 0 ] || cannot_run "MUTANT_TIMEOUT is not a count: $limit"
for file in $SIM_MODELS $RTL_FILES $BENCH_FILES $cases; do
  [ -f "$file" ] || cannot_run "no file $file"
done

# One folder holds rtl/ and tb/ of the sources.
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

mkdir -p "$out" || cannot_run "cannot make $out"
out=$(cd "$out" && pwd)
exec 9> "$out/lock"
flock -n 9 || cannot_run "another run of the mutants is using $out"

# SOURCES
# Every case gets a copy of the sources, the clean set too, so that a rebuild of the sources during the runs
# cannot mix two versions. A case that does not apply stops the check: it is never skipped.
job_list=$out/jobs.txt
: > "$job_list"
names=clean
make_case() {
  local name=$1 patch_file=$2 folder=$out/$1 files file
  rm -rf "$folder"
  mkdir -p "$folder/src"
  cp -r "$root/rtl" "$root/tb" "$folder/src/" || cannot_run "cannot copy $root"
  if [ -n "$patch_file" ]; then
    # Force keeps a reversed or already applied patch from being taken backwards; it then fails to apply.
    patch -d "$folder/src" -p1 -f -s --no-backup-if-mismatch -r - < "$patch_file" > "$folder/patch.log" 2>&1 \
      || { cat "$folder/patch.log"; cannot_run "case $patch_file does not apply, see $folder/patch.log"; }
  fi
  files="$SIM_MODELS"
  for file in $RTL_FILES $BENCH_FILES; do
    files="$files $folder/src/${file#"$root"/}"
  done
  printf '%s\n' $files > "$folder/files.f"
  for run in $MUTANT_RUNS; do
    echo "$folder $run" >> "$job_list"
  done
}

make_case clean ""
for patch_file in $cases; do
  name=$(basename "$patch_file" .patch)
  [ "$name" != clean ] || cannot_run "a case may not be named clean"
  [[ " $names " != *" $name "* ]] || cannot_run "two cases named $name"
  names="$names $name"
  make_case "$name" "$patch_file"
done

# RUNS
# Old logs are removed so that a run that leaves none counts as not run.
run_one() {
  local folder=$1 run=$2 test seed= log status
  test=${run%%:*}
  [[ $run == *:* ]] && seed=${run#*:}
  log=$folder/${run/:/.}.log
  rm -f "$log" "$log.status"
  timeout -k 30 "$limit" $SIM_RUN $SIM_LIST "$folder/files.f" $SIM_TOP "$BENCH_TOP" +test="$test" \
    ${seed:++seed=$seed} +period_ns="$PERIOD_NS" > "$log" 2>&1 < /dev/null
  status=$?
  echo "$status" > "$log.status"
}
export -f run_one
export limit SIM_RUN SIM_LIST SIM_TOP BENCH_TOP PERIOD_NS

echo "metal-mutants: $(wc -w <<< "$names") source sets (clean and $(($(wc -w <<< "$names") - 1)) cases)," \
  "$(wc -w <<< "$MUTANT_RUNS") runs each, $jobs at a time, in $out"
started=${EPOCHREALTIME/./}
xargs -P "$jobs" -L 1 bash -c 'run_one "$@"' run_one < "$job_list"
echo "metal-mutants: simulations took $(((${EPOCHREALTIME/./} - started) / 1000000)) s of wall time"

# RESULTS
# A run passes when the simulator exited 0, its last BENCH line is BENCH PASS and no BENCH FAIL was printed.
# A run that timed out hung; a run that never printed its test line did not start.
verdict() {
  local log=$1 status
  if [ ! -f "$log.status" ]; then
    echo "unable run did not finish"
    return
  fi
  status=$(< "$log.status")
  if [ "$status" = 124 ] || [ "$status" = 137 ]; then
    echo "fail hung: no end within $limit s"
  elif ! grep -q '^test ' "$log"; then
    echo "unable the bench did not start (exit $status), see $log"
  elif [ "$status" = 0 ] && [ "$(grep '^BENCH' "$log" | tail -1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    echo "pass"
  else
    first=$(grep -m 1 'BENCH FAIL' "$log")
    [ -n "$first" ] || first=$(grep -m 1 -i 'error' "$log")
    echo "fail ${first:-exit $status without BENCH PASS}"
  fi
}

unable=0
for run in $MUTANT_RUNS; do
  result=$(verdict "$out/clean/${run/:/.}.log")
  case $result in
    pass) ;;
    unable*) echo "metal-mutants: clean run $run: ${result#unable }"; unable=1 ;;
    *) echo "metal-mutants: clean run $run fails, so no case can be judged: ${result#fail }"; unable=1 ;;
  esac
done
[ "$unable" = 0 ] || cannot_run "the clean sources do not pass every run"

# One line for each case; the run that caught it, with its first error, goes to results.tsv.
survived=0
printf 'case\tverdict\tfirst failing run\n' > "$out/results.tsv"
for name in ${names#clean}; do
  caught_by=
  case_unable=
  for run in $MUTANT_RUNS; do
    result=$(verdict "$out/$name/${run/:/.}.log")
    case $result in
      pass) ;;
      unable*) [ -n "$case_unable" ] || case_unable="$run: ${result#unable }" ;;
      *) [ -n "$caught_by" ] || caught_by="$run: ${result#fail }" ;;
    esac
  done
  # A case whose bench did not start (a patch that does not compile) is neither caught nor survived.
  if [ -n "$case_unable" ]; then
    echo "$name: not judged, run $case_unable"
    printf '%s\tnot judged\t%s\n' "$name" "$case_unable" >> "$out/results.tsv"
    unable=1
  elif [ -n "$caught_by" ]; then
    echo "$name: caught"
    printf '%s\tcaught\t%s\n' "$name" "$caught_by" >> "$out/results.tsv"
  else
    echo "$name: survived"
    printf '%s\tsurvived\t-\n' "$name" >> "$out/results.tsv"
    survived=$((survived + 1))
  fi
done
[ "$unable" = 0 ] || cannot_run "some case's bench did not start, see $out/results.tsv"
if [ "$survived" -gt 0 ]; then
  echo "metal-mutants: FAIL $survived of $(($(wc -w <<< "$names") - 1)) cases survived"
  exit 1
fi
echo "metal-mutants: PASS all $(($(wc -w <<< "$names") - 1)) cases caught (first failing runs in $out/results.tsv)"
