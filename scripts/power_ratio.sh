#!/usr/bin/env bash
set -uo pipefail

out=${1:-}
mode=${2:-}
script_dir=$(dirname "$0")
runs="idle quarter workload"

# Exit 1 for a failed check, 2 for a run that could not be made
cannot_run() {
  echo "power_ratio: FAIL cannot run: $1"
  exit 2
}

usage="usage: power_ratio.sh OUT_DIR NETLIST.v LAYOUT.def | power_ratio.sh OUT_DIR --figures FIGURES.txt"
[ -n "$out" ] && [ -n "$mode" ] || cannot_run "$usage"
[ -n "${IDLE_MAX_PCT:-}" ] && [ -n "${QUARTER_MAX_PCT:-}" ] || cannot_run "IDLE_MAX_PCT or QUARTER_MAX_PCT not set"
mkdir -p "$out"
figures=$out/figures.txt

if [ "$mode" = --figures ]; then
  [ -f "${3:-}" ] || cannot_run "no figures file ${3:-}"
  cp "$3" "$figures"
else
  netlist=$mode
  layout=${3:-}
  [ -f "$netlist" ] && [ -f "$layout" ] || cannot_run "no netlist $netlist or layout $layout"
  for name in OPENROAD PLATFORM_DIR MACROS FUNC_SDC; do
    [ -n "${!name:-}" ] || cannot_run "$name not set"
  done
  [ -f "$FUNC_SDC" ] || cannot_run "no file $FUNC_SDC"
  rm -f "$figures" "$out"/*.power
  "$script_dir"/activity.sh "$out" "$netlist" > "$out/activity.log" || cannot_run "$(tail -1 "$out/activity.log")"

  # POWER
  for run in $runs; do
    POWER_LAYOUT=$layout POWER_SDC=$FUNC_SDC POWER_MACROS="$MACROS" POWER_SCOPE="$BENCH_TOP/dut" \
      POWER_SAIF="$out/$run.saif" POWER_OUT="$out/$run.power" PLATFORM_DIR=$PLATFORM_DIR \
      timeout 1800 $OPENROAD -no_splash -exit "$script_dir"/power_ratio.tcl > "$out/$run.power.log" 2>&1 &
  done
  wait
  for run in $runs; do
    [ -s "$out/$run.power" ] || cannot_run "no power for the $run run, see $out/$run.power.log"
    awk -v run=$run '
      $1 == "pins" { coverage = 100 * $4 / $2 }
      $1 == "total" { total = $5 }
      $1 == "macro" { macro = $5 }
      $1 == "pad" { pad = $5 }
      END { printf "%s %.4f %.1f\n", run, 1000 * (total - macro - pad), coverage }' "$out/$run.power"
  done > "$figures"
fi

# RATIOS
# figures.txt: run, standard-cell power in mW, share of pins with activity
for run in $runs; do
  grep -Eq "^$run [0-9.]+( [0-9.]+)?$" "$figures" || cannot_run "no figure for the $run run in $figures"
done
power() { awk -v run=$1 '$1 == run { print $2 }' "$figures"; }
low_coverage=$(awk 'NF == 3 && $3 < 95 { printf "%s %s%% ", $1, $3 }' "$figures")
[ -z "$low_coverage" ] || cannot_run "too few pins with activity: $low_coverage"
read -r idle_pct quarter_pct verdict <<< "$(awk -v idle="$(power idle)" -v quarter="$(power quarter)" \
  -v full="$(power workload)" -v idle_max="$IDLE_MAX_PCT" -v quarter_max="$QUARTER_MAX_PCT" 'BEGIN {
    if (full <= 0) { print "0 0 NONE"; exit }
    idle_share = 100 * idle / full
    quarter_share = 100 * quarter / full
    verdict = (idle_share <= idle_max && quarter_share <= quarter_max) ? "PASS" : "FAIL"
    printf "%.1f %.1f %s\n", idle_share, quarter_share, verdict }')"
[ "$verdict" != NONE ] || cannot_run "no full-load power"
echo "power_ratio: $verdict idle $idle_pct% (at most $IDLE_MAX_PCT%), quarter $quarter_pct% (at most" \
  "$QUARTER_MAX_PCT%) of full load; standard cells $(power idle), $(power quarter), $(power workload) mW"
[ "$verdict" = PASS ] || exit 1
