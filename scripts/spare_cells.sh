#!/usr/bin/env bash
set -uo pipefail

layout=${1:-}
out=${2:-}
shift 2 2>/dev/null
edits="$*"
script_dir=$(dirname "$0")
area_max=${SPARE_AREA_MAX_PCT:-1.5}
distance_max=${SPARE_DISTANCE_MAX_UM:-25}

# Exit 1 for a failed check, 2 for a run that could not be made
cannot_run() {
  echo "spare_cells: FAIL cannot run: $1"
  exit 2
}

[ -n "$out" ] || cannot_run "usage: spare_cells.sh LAYOUT.odb|LAYOUT.def OUT_DIR [EDIT.tcl ...]"
[ -f "$layout" ] || cannot_run "no layout $layout"
[ -n "${SPARE_SETTINGS:-}" ] && [ -f "$SPARE_SETTINGS" ] || cannot_run "SPARE_SETTINGS not set or missing"
[ -n "${PLATFORM_DIR:-}" ] || cannot_run "PLATFORM_DIR not set"
case $layout in
  *.def) [ -n "${OPENROAD:-}" ] || cannot_run "OPENROAD not set"; tool="$OPENROAD -no_splash -exit" ;;
  *) [ -n "${PNR:-}" ] || cannot_run "PNR not set"; tool=$PNR ;;
esac
for file in $edits; do
  [ -f "$file" ] || cannot_run "no file $file"
done
mkdir -p "$out"
report=$out/spares.txt
rm -f "$report" "$out"/spares.tsv "$out"/changes.tsv

# USED SPARES
changes=${SPARE_CHANGES:-}
if [ -n "$changes" ]; then
  [ -f "$changes" ] && [ -r "$changes" ] || cannot_run "no readable change list $changes"
  if ! awk -f "$script_dir"/spare_changes.awk "$changes" > "$out"/changes.tsv 2> "$out"/changes.log; then
    echo "spare_cells: FAIL change list $changes: $(head -3 "$out"/changes.log | paste -sd';' | sed 's/;/; /g')"
    exit 1
  fi
fi

SPARE_LAYOUT=$layout SPARE_DIR=$out SPARE_EDITS="$edits" SPARE_USED=${changes:+$out/changes.tsv} \
  timeout 600 $tool "$script_dir"/spare_cells.tcl > "$out"/spares.log 2>&1 \
  || cannot_run "layout step failed, see $out/spares.log"
[ -s "$report" ] && [ -s "$out"/spares.tsv ] || cannot_run "layout step wrote no report or list"

# FIGURES
groups=0
partial=0
used=0
kinds=""
problems=()
while read -r key rest; do
  case $key in
    group) groups=$((groups + 1)); read -r name x y count <<< "$rest"
      printf '  %s at %6.2f %6.2f um: %s cells\n' "$name" "$x" "$y" "$count" ;;
    partial) partial=$((partial + 1)); read -r name left count <<< "$rest"
      printf '  %s partly used: %s of %s cells left\n' "$name" "$left" "$count" ;;
    used) used=$((used + 1)); IFS=$'\t' read -r name master function <<< "$rest"
      printf '  used %s (%s): %s\n' "$name" "$master" "$function" ;;
    kind) kinds+="${rest/ /: }, " ;;
    area) read -r spare_area cell_area <<< "$rest" ;;
    distance) read -r distance far_x far_y <<< "$rest" ;;
    problem) problems+=("$rest") ;;
    *) cannot_run "unparsed line in $report: $key $rest" ;;
  esac
done < "$report"
[ -n "${spare_area:-}" ] && [ -n "${distance:-}" ] || cannot_run "no area or distance in $report"
cells=$(grep -cv '^#' "$out"/spares.tsv); cells=$((cells - 1))

read -r spare_area cell_area share area_ok distance_ok <<< "$(awk -v spare="$spare_area" -v cells="$cell_area" \
  -v area_max="$area_max" -v distance="$distance" -v distance_max="$distance_max" 'BEGIN {
    share = cells > 0 ? 100 * spare / cells : 0
    printf "%.1f %.1f %.2f %d %d\n", spare, cells, share, share <= area_max, distance <= distance_max }')"
[ "$distance_ok" = 1 ] || problems=("cell at $far_x $far_y um is $distance um from every group, over $distance_max um" \
  "${problems[@]}")
[ "$area_ok" = 1 ] || problems=("spare area ${share}% over ${area_max}%" "${problems[@]}")

if [ "$used" -eq 0 ]; then
  figure="$groups groups, $cells spare cells (${kinds%, }), $spare_area um2 = $share% of $cell_area um2 of standard cells"
  figure+=" (at most $area_max%), farthest cell $distance um from a group's centre (at most $distance_max um)"
else
  figure="$groups whole groups of $((groups + partial)), $cells spare cells left (${kinds%, }), $used used,"
  figure+=" $spare_area um2 = $share% of $cell_area um2 of standard cells (at most $area_max%),"
  figure+=" farthest cell $distance um from a whole group's centre (at most $distance_max um)"
fi
if [ ${#problems[@]} -gt 0 ]; then
  printf '  %s\n' "${problems[@]}" | head -20
  more=""
  [ ${#problems[@]} -gt 3 ] && more="; and $((${#problems[@]} - 3)) more"
  summary=$(printf '%s; ' "${problems[@]:0:3}")
  echo "spare_cells: FAIL $figure: ${summary%; }$more"
  exit 1
fi
echo "spare_cells: PASS $figure"
