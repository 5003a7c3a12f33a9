#!/usr/bin/env bash
set -uo pipefail

# Exit 2 for a comparison that could not be made
cannot_run() {
  echo "port_compare: FAIL cannot run: $1"
  exit 2
}

for name in SIM_RUN SIM_LIST SIM_TOP SIM_MODELS PERIOD_NS BENCH_TOP BENCH_FILES RTL_FILES OLD_RTL_FILES PORT_DIR; do
  [ -n "${!name:-}" ] || cannot_run "$name not set"
done
PORT_SEEDS=${PORT_SEEDS:-10}
PORT_JOBS=${PORT_JOBS:-6}
PORT_TIMEOUT=${PORT_TIMEOUT:-600}
for name in PORT_SEEDS PORT_JOBS PORT_TIMEOUT; do
  [[ ${!name} =~ ^[0-9]+$ ]] && [ "${!name}" -gt 0 ] || cannot_run "$name must be a count above 0: ${!name}"
done
[ "$PORT_JOBS" -le 6 ] || cannot_run "PORT_JOBS is $PORT_JOBS, at most 6 runs go side by side"
seeds=$PORT_SEEDS
jobs=$PORT_JOBS
limit=$PORT_TIMEOUT
patch_file=${PORT_RTL_PATCH:-}
plusargs=${PORT_PLUSARGS:-}

here=$(cd "$(dirname "${BASH_SOURCE[0]}")" && pwd)
root=$(dirname "$here")
monitor=$root/lp/cm_port_log.sv
idle_bench=$root/tests/cases/long_idle_tb.sv
for file in $SIM_MODELS $RTL_FILES $OLD_RTL_FILES $BENCH_FILES "$monitor" "$idle_bench" "$here/port_compare.py"; do
  [ -f "$file" ] || cannot_run "no file $file"
done

# OUTPUT FOLDER
out=$PORT_DIR
if [ -n "$patch_file" ]; then
  [ -f "$patch_file" ] || cannot_run "no patch file $patch_file"
  out=$PORT_DIR/patch-$(basename "$patch_file" .patch)
fi
mkdir -p "$out" || cannot_run "cannot make $out"
out=$(cd "$out" && pwd)
exec 9> "$out/lock"
flock -n 9 || cannot_run "another comparison is running in $out"
rm -rf "$out/src" "$out/old" "$out/new" "$out/results.tsv"

# SOURCES
# Every input is copied first, so that a rebuild of the source trees during the runs cannot mix two versions.
copy_list() {
  local folder=$1
  shift
  copied=
  mkdir -p "$folder"
  for file in "$@"; do
    [ -e "$folder/$(basename "$file")" ] && cannot_run "two inputs named $(basename "$file")"
    cp "$file" "$folder/" || cannot_run "cannot copy $file"
    copied="$copied $folder/$(basename "$file")"
  done
}

copy_list "$out/src/models" $SIM_MODELS
models=$copied
copy_list "$out/src/new/rtl" $RTL_FILES
new_rtl=$copied
copy_list "$out/src/old/rtl" $OLD_RTL_FILES
old_rtl=$copied
copy_list "$out/src/tb" $BENCH_FILES "$monitor" "$idle_bench"

# Force keeps a reversed or already applied patch from being taken backwards; it then fails to apply.
if [ -n "$patch_file" ]; then
  if ! patch -d "$out/src/new" -p1 -f -s --no-backup-if-mismatch -r - < "$patch_file" > "$out/patch.log" 2>&1; then
    cat "$out/patch.log"
    cannot_run "patch $patch_file does not apply to the new RTL"
  fi
  echo "port_compare: new RTL patched by $patch_file"
fi

bench_files=
package_files=
for file in $BENCH_FILES; do
  copy=$out/src/tb/$(basename "$file")
  bench_files="$bench_files $copy"
  [ "$(basename "$file")" = "$BENCH_TOP.sv" ] || package_files="$package_files $copy"
done
[ "$bench_files" != "$package_files" ] || cannot_run "no $BENCH_TOP.sv among the bench files"

# FILE LISTS
# The long-idle bench takes the bench's other files (the reference package) and its own top.
for side in old new; do
  mkdir -p "$out/$side"
  if [ "$side" = old ]; then rtl=$old_rtl; else rtl=$new_rtl; fi
  printf '%s\n' $models $rtl $bench_files "$out/src/tb/cm_port_log.sv" > "$out/$side/bench.f"
  printf '%s\n' $models $rtl $package_files "$out/src/tb/long_idle_tb.sv" "$out/src/tb/cm_port_log.sv" \
    > "$out/$side/long_idle.f"
done

# RUNS
runs="workload latency quarter idle comp_reset fab_reset edges peak wrap config"
for test in random comp_reset fab_reset; do
  for ((seed = 1; seed <= seeds; seed++)); do
    runs="$runs $test.$seed"
  done
done
runs="$runs long_idle"

run_one() {
  local side=$1 run=$2 list=bench top=$BENCH_TOP arguments start status
  case $run in
    long_idle) list=long_idle top=long_idle_tb arguments= ;;
    *.*) arguments="+test=${run%.*} +seed=${run#*.}" ;;
    *) arguments="+test=$run" ;;
  esac
  start=${EPOCHREALTIME/./}
  timeout -k 30 "$limit" $SIM_RUN $SIM_LIST "$out/$side/$list.f" $SIM_TOP "$top" $arguments $plusargs \
    +period_ns="$PERIOD_NS" +port_log="$out/$side/$run.ports" > "$out/$side/$run.log" 2>&1 < /dev/null
  status=$?
  echo "$status $(((${EPOCHREALTIME/./} - start) / 1000))" > "$out/$side/$run.status"
}
export -f run_one
export out limit plusargs SIM_RUN SIM_LIST SIM_TOP BENCH_TOP PERIOD_NS

count=$(wc -w <<< "$runs")
echo "port_compare: $count runs on each RTL, $jobs at a time, in $out${plusargs:+, with $plusargs}"
started=${EPOCHREALTIME/./}
for run in $runs; do
  echo "old $run"
  echo "new $run"
done | xargs -P "$jobs" -L 1 bash -c 'run_one "$@"' run_one
echo "port_compare: simulations took $(((${EPOCHREALTIME/./} - started) / 1000000)) s of wall time"

# COMPARISON
python3 "$here/port_compare.py" "$out" "$limit" $runs
