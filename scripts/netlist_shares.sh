#!/usr/bin/env bash
set -uo pipefail

netlist=${1:-}
out=${2:-}
script_dir=$(dirname "$0")

# Exit 1 for a failed check, 2 for a run that could not be made
cannot_run() {
  echo "netlist_shares: FAIL cannot run: $1"
  exit 2
}

[ -n "$out" ] || cannot_run "usage: netlist_shares.sh NETLIST.v|LAYOUT.def OUT_DIR"
[ -f "$netlist" ] || cannot_run "no netlist $netlist"
[ -n "${OPENROAD:-}" ] && [ -n "${PLATFORM_DIR:-}" ] && [ -n "${TOP:-}" ] || cannot_run "OPENROAD, PLATFORM_DIR or TOP not set"
[ -n "${GATED_MIN_PCT:-}" ] && [ -n "${SLVT_MAX_PCT:-}" ] || cannot_run "GATED_MIN_PCT or SLVT_MAX_PCT not set"
mkdir -p "$out"
report=$out/shares.txt
rm -f "$report"

SHARES_NETLIST=$netlist SHARES_OUT=$report SHARES_TOP=$TOP SHARES_MACROS="${MACROS:-}" \
  timeout 600 $OPENROAD -no_splash -exit "$script_dir"/netlist_shares.tcl > "$out"/shares.log 2>&1 \
  || cannot_run "netlist read failed, see $out/shares.log"
[ -s "$report" ] || cannot_run "no report written"

# SHARES
field() { awk -v key="$1" '$1 == key { print $2 }' "$report"; }
cells=$(field cells)
slvt=$(field slvt_cells)
flops=$(field flops)
gated=$(field gated_flops)
spares=$(field spare_cells)
[ "${cells:-0}" -gt 0 ] && [ "${flops:-0}" -gt 0 ] || cannot_run "no cells or no flops in $netlist"

read -r gated_pct slvt_pct verdict <<< "$(awk -v gated="$gated" -v flops="$flops" -v slvt="$slvt" -v cells="$cells" \
  -v gated_min="$GATED_MIN_PCT" -v slvt_max="$SLVT_MAX_PCT" 'BEGIN {
    gated_share = 100 * gated / flops
    slvt_share = 100 * slvt / cells
    verdict = (gated_share >= gated_min && slvt_share <= slvt_max) ? "PASS" : "FAIL"
    printf "%.1f %.1f %s\n", gated_share, slvt_share, verdict }')"
awk '$1 == "ungated" { print $2 }' "$report" | sort > "$out"/ungated.txt
if [ -s "$out"/ungated.txt ]; then
  echo "  ungated flops by module:"
  sed 's/\\//g; s/^\([^.$]*\)[.$].*/\1/' "$out"/ungated.txt | sort | uniq -c | sort -rn | head -12 | sed 's/^/  /'
fi
left_out=""
[ "${spares:-0}" -gt 0 ] && left_out=", $spares spare cells left out"
echo "netlist_shares: $verdict gated flops $gated of $flops ($gated_pct%, at least $GATED_MIN_PCT%)," \
  "SLVT cells $slvt of $cells ($slvt_pct%, at most $SLVT_MAX_PCT%)$left_out"
[ "$verdict" = PASS ] || exit 1
