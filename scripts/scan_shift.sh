#!/usr/bin/env bash
set -uo pipefail

layout=${1:-}
out=${2:-}
shift 2 2>/dev/null
edits="$*"
script_dir=$(dirname "$0")

# Exit 1 for a failed check, 2 for a run that could not be made
cannot_run() {
  echo "scan_shift: FAIL cannot run: $1"
  exit 2
}

[ -n "$out" ] || cannot_run "usage: scan_shift.sh LAYOUT.odb OUT_DIR [EDIT.tcl ...]"
[ -f "$layout" ] || cannot_run "no layout $layout"
for name in PNR SIM_RUN SIM_LIST SIM_TOP SIM_NETLIST SIM_MODELS; do
  [ -n "${!name:-}" ] || cannot_run "$name not set"
done
for file in $SIM_MODELS $edits; do
  [ -f "$file" ] || cannot_run "no file $file"
done
mkdir -p "$out"
rm -f "$out"/netlist.v "$out"/chains.tsv "$out"/flops.txt "$out"/sim.log "$out"/changes.tsv

# USED SPARES
# Spare flops that the change list of a metal fix names are scan flops of the chains.
changes=${SPARE_CHANGES:-}
if [ -n "$changes" ]; then
  [ -f "$changes" ] && [ -r "$changes" ] || cannot_run "no readable change list $changes"
  if ! awk -f "$script_dir"/spare_changes.awk "$changes" > "$out"/changes.tsv 2> "$out"/changes.log; then
    echo "scan_shift: FAIL change list $changes: $(head -3 "$out"/changes.log | paste -sd';' | sed 's/;/; /g')"
    exit 1
  fi
fi

# NETLIST AND CHAIN WALK
SCAN_LAYOUT=$layout SCAN_DIR=$out SCAN_EDITS="$edits" SCAN_CHANGES=${changes:+$out/changes.tsv} \
  timeout 600 $PNR "$script_dir"/scan_shift.tcl > "$out"/netlist.log 2>&1 \
  || cannot_run "netlist step failed, see $out/netlist.log"
[ -s "$out"/netlist.v ] && [ -s "$out"/chains.tsv ] && [ -s "$out"/flops.txt ] \
  || cannot_run "netlist step wrote no netlist or chain table"

scan_flops=$(awk '$1 == "scan_flops" { print $2 }' "$out"/flops.txt)
chained=$(awk '$1 == "chained" { print $2 }' "$out"/flops.txt)
spare_flops=$(awk '$1 == "spare_flops" { print $2 }' "$out"/flops.txt)
used_flops=$(awk '$1 == "used_flops" { print $2 }' "$out"/flops.txt)
problems=$(awk -F'\t' 'NR > 1 && $4 != "scan_in[" $1 "]" { printf "chain %s leads back to %s; ", $1, $4 }' "$out"/chains.tsv)
[ "$chained" = "$scan_flops" ] || problems+="$chained of $scan_flops scan flops on chains; "
problems+=$(sed -n 's/^problem \(.*\)/\1; /p' "$out"/flops.txt | tr -d '\n')

# SHIFT
{ printf '%s\n' $SIM_MODELS; echo "$out/netlist.v"; echo "$script_dir/scan_shift.sv"; } > "$out"/files.f
timeout 900 $SIM_RUN $SIM_LIST "$out"/files.f $SIM_TOP scan_shift_tb $SIM_NETLIST +chains="$out"/chains.tsv \
  > "$out"/sim.log 2>&1
status=$?
[ $status -eq 124 ] && cannot_run "simulation timed out, see $out/sim.log"
result=$(grep '^SCAN RESULT' "$out"/sim.log)
[ -n "$result" ] && [ $status -eq 0 ] || cannot_run "simulation ended without a result (exit $status), see $out/sim.log"
grep '^SCAN chain' "$out"/sim.log | sed 's/^SCAN /  /'

failed=$(awk '{ print $3 }' <<< "$result")
wrong=$(awk '/^SCAN chain/ { sum += $(NF - 4) } END { print sum + 0 }' "$out"/sim.log)
[ "$failed" = 0 ] || problems+="$failed chains shift wrong; "
lengths=$(awk -F'\t' 'NR > 1 { print $2 }' "$out"/chains.tsv | sort -n | sed -n '1p;$p' | paste -sd-)
chains=$(($(wc -l < "$out"/chains.tsv) - 1))
figure="$chained of $scan_flops scan flops on $chains chains of $lengths flops, $wrong bits wrong"
if [ "${used_flops:-0}" -eq 1 ]; then
  figure+=", 1 used spare flop counted"
elif [ "${used_flops:-0}" -gt 1 ]; then
  figure+=", $used_flops used spare flops counted"
fi
[ "${spare_flops:-0}" -gt 0 ] && figure+=", $spare_flops spare flops left out"
if [ -n "$problems" ]; then
  echo "scan_shift: FAIL $figure: ${problems%; }"
  exit 1
fi
echo "scan_shift: PASS $figure"
