#!/usr/bin/env bash
set -uo pipefail

out=${1:-}
netlist=${2:-}
runs="idle quarter workload"

# Exit 2 for runs that could not be made
cannot_run() {
  echo "activity: FAIL cannot run: $1"
  exit 2
}

[ -n "$out" ] && [ -f "$netlist" ] || cannot_run "usage: activity.sh OUT_DIR NETLIST.v"
for name in SIM_RUN SIM_LIST SIM_TOP SIM_NETLIST SIM_SAIF SIM_SAIF_SCOPE SIM_MODELS BENCH_FILES BENCH_TOP PERIOD_NS; do
  [ -n "${!name:-}" ] || cannot_run "$name not set"
done
for file in $SIM_MODELS $BENCH_FILES; do
  [ -f "$file" ] || cannot_run "no file $file"
done
mkdir -p "$out"
rm -f "$out"/*.saif "$out"/*.sim.log

# The bench runs unchanged on the netlist; the simulator records the activity of the design's nets.
{ printf '%s\n' $SIM_MODELS "$netlist" $BENCH_FILES; } > "$out"/files.f
for run in $runs; do
  timeout 1800 $SIM_RUN $SIM_LIST "$out"/files.f $SIM_TOP "$BENCH_TOP" $SIM_NETLIST \
    $SIM_SAIF "$out/$run.saif" $SIM_SAIF_SCOPE "$BENCH_TOP.dut" +test=$run +period_ns="$PERIOD_NS" \
    > "$out/$run.sim.log" 2>&1 &
done
wait
for run in $runs; do
  [ "$(grep '^BENCH' "$out/$run.sim.log" | tail -1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$out/$run.sim.log" \
    || cannot_run "the $run run failed on the netlist, see $out/$run.sim.log"
  [ -s "$out/$run.saif" ] || cannot_run "no activity from the $run run"
done
echo "activity: $runs on $netlist"
