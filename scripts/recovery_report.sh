#!/usr/bin/env bash
set -uo pipefail

out=${1:-}
script_dir=$(dirname "$0")
runs="idle quarter workload"

# Exit 2 for a report that could not be made
cannot_run() {
  echo "recovery_report: FAIL cannot run: $1"
  exit 2
}

[ -n "$out" ] || cannot_run "usage: recovery_report.sh OUT_DIR (inputs in RECOVERY_* variables)"
for name in OPENROAD PLATFORM_DIR MACROS BENCH_TOP FUNC_SDC SHIFT_SDC RECOVERY_LAYOUT RECOVERY_CHECK_NETLIST \
  RECOVERY_CHECK_DEF RECOVERY_SAIF_DIR RECOVERY_TYPICAL_SPEF RECOVERY_FAST_SPEF RECOVERY_POWER_REPORT \
  RECOVERY_STAGE_DEFS RECOVERY_SIGNOFF_HOLD RECOVERY_CELLS RECOVERY_JOBS; do
  [ -n "${!name:-}" ] || cannot_run "$name not set"
done
for file in "$FUNC_SDC" "$SHIFT_SDC" "$RECOVERY_LAYOUT" "$RECOVERY_CHECK_NETLIST" "$RECOVERY_CHECK_DEF" \
  "$RECOVERY_TYPICAL_SPEF" "$RECOVERY_FAST_SPEF" "$RECOVERY_POWER_REPORT" "$RECOVERY_CELLS" "$RECOVERY_SAIF_DIR/figures.txt" \
  $RECOVERY_STAGE_DEFS $RECOVERY_SIGNOFF_HOLD; do
  [ -f "$file" ] || cannot_run "no file $file"
done
for run in $runs; do
  [ -s "$RECOVERY_SAIF_DIR/$run.saif" ] || cannot_run "no activity $RECOVERY_SAIF_DIR/$run.saif"
done
mkdir -p "$out"/estimate "$out"/extracted "$out"/hold
rm -f "$out"/*/*.tsv "$out"/*/*.power "$out"/report.txt

# SESSIONS
# Every session runs on one thread, RECOVERY_JOBS of them at a time.
start() {
  while [ "$(jobs -rp | wc -l)" -ge "$RECOVERY_JOBS" ]; do
    wait -n
  done
  "$@" &
}

power_session() {
  local parasitics=$1 run=$2 layout=$3 spef=$4
  env ${spef:+POWER_SPEF=$spef} POWER_THREADS=1 POWER_LAYOUT="$layout" POWER_SDC="$FUNC_SDC" \
    POWER_MACROS="$MACROS" POWER_SCOPE="$BENCH_TOP/dut" POWER_SAIF="$RECOVERY_SAIF_DIR/$run.saif" \
    POWER_OUT="$out/$parasitics/$run.power" POWER_INSTANCES="$out/$parasitics/$run.tsv" PLATFORM_DIR="$PLATFORM_DIR" \
    timeout 3600 $OPENROAD -no_splash -exit "$script_dir"/instance_power.tcl > "$out/$parasitics/$run.log" 2>&1
}

hold_session() {
  local mode=$1 sdc=$2
  HOLD_THREADS=1 HOLD_MODE=$mode HOLD_SDC="$sdc" HOLD_LAYOUT="$RECOVERY_LAYOUT" HOLD_SPEF="$RECOVERY_FAST_SPEF" \
    HOLD_MACROS="$MACROS" HOLD_OUT="$out/hold" PLATFORM_DIR="$PLATFORM_DIR" \
    timeout 3600 $OPENROAD -no_splash -exit "$script_dir"/hold_causes.tcl > "$out/hold/$mode.log" 2>&1
}

start hold_session func "$FUNC_SDC"
start hold_session shift "$SHIFT_SDC"
for run in $runs; do
  start power_session estimate $run "$RECOVERY_CHECK_DEF" ""
  start power_session extracted $run "$RECOVERY_LAYOUT" "$RECOVERY_TYPICAL_SPEF"
done
wait

for parasitics in estimate extracted; do
  for run in $runs; do
    [ -s "$out/$parasitics/$run.tsv" ] || cannot_run "no instance power for the $run run ($parasitics), see $out/$parasitics/$run.log"
  done
done
for mode in func shift; do
  [ -s "$out/hold/ends_$mode.tsv" ] || cannot_run "no hold paths in mode $mode, see $out/hold/$mode.log"
done

# TABLES
python3 "$script_dir"/recovery_report.py --layout "$RECOVERY_LAYOUT" --netlist "$RECOVERY_CHECK_NETLIST" \
  --lefs "$PLATFORM_DIR"/lef/asap7sc7p5t_28_{R,L,SL}_1x_220121a.lef --power "$out" \
  --check-figures "$RECOVERY_SAIF_DIR/figures.txt" --power-report "$RECOVERY_POWER_REPORT" \
  --stages $RECOVERY_STAGE_DEFS --hold "$out/hold" --signoff-hold $RECOVERY_SIGNOFF_HOLD --cells "$RECOVERY_CELLS" \
  --out "$out/report.txt" > "$out/report.log" 2>&1 || { tail -1 "$out/report.log"; exit 2; }
cat "$out/report.txt"
