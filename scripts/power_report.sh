#!/usr/bin/env bash
set -uo pipefail

out=${1:-}
netlist=${2:-}
layout=${3:-}
spef=${4:-}
report=${5:-}
script_dir=$(dirname "$0")
runs="idle quarter workload"

# Exit 2 for a report that could not be made
cannot_run() {
  echo "power_report: FAIL cannot run: $1"
  exit 2
}

[ -n "$out" ] && [ -n "$report" ] || cannot_run "usage: power_report.sh OUT_DIR NETLIST.v LAYOUT.def LAYOUT.spef REPORT"
for file in "$netlist" "$layout" "$spef" "$FUNC_SDC"; do
  [ -f "$file" ] || cannot_run "no file $file"
done
mkdir -p "$out"
rm -f "$out"/*.power "$report"
"$script_dir"/activity.sh "$out" "$netlist" > "$out/activity.log" || cannot_run "$(tail -1 "$out/activity.log")"

# POWER
for run in $runs; do
  POWER_LAYOUT=$layout POWER_SPEF=$spef POWER_SDC=$FUNC_SDC POWER_MACROS="$MACROS" POWER_SCOPE="$BENCH_TOP/dut" \
    POWER_SAIF="$out/$run.saif" POWER_OUT="$out/$run.power" PLATFORM_DIR=$PLATFORM_DIR \
    timeout 1800 $OPENROAD -no_splash -exit "$script_dir"/power_ratio.tcl > "$out/$run.power.log" 2>&1 &
done
wait
for run in $runs; do
  [ -s "$out/$run.power" ] || cannot_run "no power for the $run run, see $out/$run.power.log"
done

# TABLE
# Standard cells are the total less the banks and pads; the groups are the timer's.
{
  echo "Power of $TOP at the typical corner (TT, 0.7 V, 25 C) with extracted parasitics, from the activity of the"
  echo "bench's idle, quarter and workload runs on the final netlist. Written by scripts/power_report.sh (make views)."
  echo "Figures in mW. The banks' figures rest on their typical-only models and are estimates."
  echo
  printf '%-9s %-22s %10s %10s %10s %10s\n' run part internal switching leakage total
  for run in $runs; do
    awk -v run=$run '
      $1 == "pins" { pins = $2; annotated = $4 }
      NF == 5 && $1 != "pins" { for (i = 2; i <= 5; i++) power[$1, i] = 1000 * $i }
      END {
        if (pins == 0) exit 1
        for (i = 2; i <= 5; i++) cells[i] = power["total", i] - power["macro", i] - power["pad", i]
        line("clock network", "clock"); line("registers", "sequential"); line("combinational logic", "combinational")
        printf "%-9s %-22s %10.3f %10.3f %10.4f %10.3f\n", run, "standard cells", cells[2], cells[3], cells[4], cells[5]
        line("banks (estimate)", "macro"); line("total", "total")
        printf "%-9s %-22s %.1f%% of %d pins with activity\n", run, "annotation", 100 * annotated / pins, pins
      }
      function line(label, group) {
        printf "%-9s %-22s %10.3f %10.3f %10.4f %10.3f\n", run, label, power[group, 2], power[group, 3], power[group, 4], power[group, 5]
      }' "$out/$run.power" || cannot_run "no figures in $out/$run.power"
  done
} > "$report.new"
mv "$report.new" "$report"
cat "$report"
