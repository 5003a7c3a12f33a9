#!/usr/bin/env bash
set -uo pipefail

out=${1:-}
mode=${2:-}
script_dir=$(dirname "$0")

# Exit 1 for a failed check, 2 for a run that could not be made
cannot_run() {
  echo "recovery_targets: FAIL cannot run: $1"
  exit 2
}

usage="usage: recovery_targets.sh OUT_DIR FIGURES.txt POWER_REPORT.txt LAYOUT.def"
usage+=" | recovery_targets.sh OUT_DIR --figures CASE.txt"
[ -n "$out" ] && [ -n "$mode" ] || cannot_run "$usage"
mkdir -p "$out"
rm -f "$out/figures.txt"

if [ "$mode" = --figures ]; then
  [ -f "${3:-}" ] || cannot_run "no figures file ${3:-}"
  exec python3 "$script_dir"/recovery_targets.py --out "$out" --figures "$3"
fi

# Own check's figures, the views' power report, the final layout
report=${3:-}
layout=${4:-}
[ -n "$layout" ] || cannot_run "$usage"
[ -n "${PLATFORM_DIR:-}" ] && [ -n "${MACROS:-}" ] || cannot_run "PLATFORM_DIR or MACROS not set"
exec python3 "$script_dir"/recovery_targets.py --out "$out" --own "$mode" --report "$report" --layout "$layout" \
  --lefs "$PLATFORM_DIR"/lef/asap7sc7p5t_28_{R,L,SL}_1x_220121a.lef --macros $MACROS
