#!/usr/bin/env bash
set -uo pipefail

cannot_run() {
  echo "bench-cases: FAIL cannot run: $1"
  exit 2
}

for name in SIM_RUN SIM_LIST SIM_TOP SIM_MODELS VERILATOR BENCH_TOP RTL_FILES BENCH_FILES ECO_SRC PERIOD_NS \
  CASES_TABLE CASES_DIR; do
  [ -n "${!name:-}" ] || cannot_run "$name not set"
done
[ -f "$CASES_TABLE" ] || cannot_run "no case table $CASES_TABLE"
mkdir -p "$CASES_DIR" || cannot_run "cannot make $CASES_DIR"

# SOURCES OF A CASE
# Release 1.0's files or the patched copy, with the case's patches applied to a copy of its own.
make_sources() {
  local folder=$1 sources=$2 bench_patch=$3 rtl_patch=$4 root
  case $sources in
    rtl10) root=. ;;
    rtl11) root=$ECO_SRC ;;
    *) cannot_run "unknown sources $sources" ;;
  esac
  rm -rf "$folder/src"
  mkdir -p "$folder/src"
  destination=$(cd "$folder/src" && pwd)
  (cd "$root" && cp --parents $RTL_FILES $BENCH_FILES "$destination/") || cannot_run "cannot copy $root"
  for patch_file in $bench_patch $rtl_patch; do
    [ "$patch_file" = - ] && continue
    [ -f "$patch_file" ] || cannot_run "no patch $patch_file"
    patch -d "$folder/src" -p1 -f -s --no-backup-if-mismatch -r - < "$patch_file" > "$folder/patch.log" 2>&1 \
      || cannot_run "$patch_file does not apply, see $folder/patch.log"
  done
  files="$SIM_MODELS $(printf "$folder/src/%s\n" $RTL_FILES $BENCH_FILES)"
}

verilator_options="--timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY --cc --main --exe --prefix Vbench --top-module $BENCH_TOP -o bench \
  --x-initial unique --x-assign unique"

# RUNS
status=0
count=0
while IFS=$'\t' read -r name sources bench_patch rtl_patch simulator plusargs expected; do
  [[ -z "$name" || "$name" == \#* ]] && continue
  count=$((count + 1))
  folder=$CASES_DIR/$count-$name-$simulator-$sources
  rm -rf "$folder"
  mkdir -p "$folder"
  make_sources "$folder" "$sources" "$bench_patch" "$rtl_patch"
  log=$folder/run.log
  case $simulator in
    verilator | both)
      $VERILATOR $verilator_options --Mdir "$folder/obj" $files > "$folder/build.log" 2>&1 \
        && make -s -C "$folder/obj" -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 >> "$folder/build.log" 2>&1 \
        || cannot_run "the Verilator build of case $name failed, see $folder/build.log"
      timeout 300 "$folder/obj/bench" +verilator+seed+1 $plusargs +period_ns="$PERIOD_NS" > "$log" 2>&1 ;;
    sim) ;;
    *) cannot_run "unknown simulator $simulator" ;;
  esac
  if [ "$simulator" != verilator ]; then
    [ "$simulator" = both ] && log=$folder/run_sim.log
    printf '%s\n' $files > "$folder/files.f"
    timeout 300 $SIM_RUN $SIM_LIST "$folder/files.f" $SIM_TOP "$BENCH_TOP" $plusargs +period_ns="$PERIOD_NS" \
      > "$log" 2>&1
  fi

  # A digest case compares what one seed drew in the two simulators.
  if [ "$simulator" = both ]; then
    first=$(grep -m1 '^DIGEST' "$folder/run.log")
    second=$(grep -m1 '^DIGEST' "$folder/run_sim.log")
    if [ -z "$first" ] || [ -z "$second" ]; then
      echo "bench-cases: FAIL $name ($sources, $plusargs) printed no digest in one of the simulators"
      status=1
    elif { [ "$expected" = same-digest ] && [ "$first" = "$second" ]; } || \
         { [ "$expected" = other-digest ] && [ "$first" != "$second" ]; }; then
      echo "bench-cases: PASS $name ($sources, $plusargs) Verilator $first, simulator $second"
    else
      echo "bench-cases: FAIL $name ($sources, $plusargs) expected $expected: Verilator $first, simulator $second"
      status=1
    fi
    continue
  fi
  verdict=$(grep '^BENCH' "$log" | tail -1)
  first_fail=$(grep -m1 'BENCH FAIL' "$log")
  if [ "$expected" = pass ]; then
    if [ "$verdict" = "BENCH PASS" ] && [ -z "$first_fail" ]; then
      echo "bench-cases: PASS $name ($sources, $simulator, $plusargs) passes"
    else
      echo "bench-cases: FAIL $name ($sources, $simulator, $plusargs) should pass: ${first_fail:-no BENCH line}"
      status=1
    fi
  else
    text=${expected#fail:}
    if grep -q 'BENCH FAIL' "$log" && grep 'BENCH FAIL' "$log" | grep -qF "$text"; then
      echo "bench-cases: PASS $name ($sources, $simulator, $plusargs) fails as expected: $(grep 'BENCH FAIL' "$log" | grep -m1 -F "$text")"
    else
      echo "bench-cases: FAIL $name ($sources, $simulator, $plusargs) should fail with \"$text\": ${first_fail:-${verdict:-no BENCH line}}"
      status=1
    fi
  fi
done < "$CASES_TABLE"
[ "$count" -gt 0 ] || cannot_run "no case in $CASES_TABLE"
echo "bench-cases: $count cases, $([ $status -eq 0 ] && echo all as expected || echo some not as expected)"
exit $status
