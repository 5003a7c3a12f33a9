#!/usr/bin/env bash
set -uo pipefail

layout=${1:-}
spef=${2:-}
out=${3:-}
shift 3 2>/dev/null
edits="$*"
script_dir=$(dirname "$0")
margin=${HOLD_MARGIN_PS:-4}
cap=${HOLD_BUFFERS_MAX:-1800}
threads=${HOLD_THREADS:-2}

# Exit 1 for a failed check, 2 for a run that could not be made
cannot_run() {
  echo "hold_buffers: FAIL cannot run: $1"
  exit 2
}

[ -n "$out" ] || cannot_run "usage: hold_buffers.sh LAYOUT.def FAST.spef OUT_DIR [EDIT.tcl ...]"
for name in OPENROAD PLATFORM_DIR MACROS FUNC_SDC SHIFT_SDC; do
  [ -n "${!name:-}" ] || cannot_run "$name not set"
done
# A flow session extracts the wires itself and reads no SPEF.
[ -n "${HOLD_SESSION:-}" ] || [ -f "$spef" ] || cannot_run "no file $spef"
for file in "$layout" "$FUNC_SDC" "$SHIFT_SDC" $edits; do
  [ -f "$file" ] || cannot_run "no file $file"
done
case $layout in
  *.def) ;;
  *) cannot_run "$layout is not a DEF" ;;
esac
mkdir -p "$out"
table=$out/hold_buffers.tsv
rm -f "$table" "$out"/*_func.tsv "$out"/*_shift.tsv

# Hold buffers of the layout by name, which no spare cell matches
count=$(awk '/^COMPONENTS /{ on = 1; next } /^END COMPONENTS/{ exit } on && $1 == "-" && $2 ~ /^hold[0-9]+$/ { n++ }
  END { print n + 0 }' "$layout")
if [ "$count" -eq 0 ] && [ -z "$edits" ]; then
  printf 'buffer\tmaster\tmode\tend\tslack_ps\town_delay_ps\tgrouped_end\tgrouped_slack_ps\tneeded\n' > "$table"
  echo "hold_buffers: PASS 0 hold buffers (at most $cap), 0 of them needed at the $margin ps margin;" \
    "an estimate with the wires as they are"
  exit 0
fi

# SESSIONS
# One for each mode at the fast corner, side by side. With HOLD_SESSION (a command that runs a flow script,
# and the final layout's database in HOLD_LAYOUT_DB) each mode is timed as the flow's hold trim times it;
# otherwise on the fast corner alone with the given SPEF.
session=${HOLD_SESSION:-}
if [ -n "$session" ]; then
  [ -f "${HOLD_LAYOUT_DB:-}" ] || cannot_run "no layout database ${HOLD_LAYOUT_DB:-} for HOLD_SESSION"
fi
for mode in func shift; do
  sdc=$FUNC_SDC
  [ $mode = shift ] && sdc=$SHIFT_SDC
  if [ -n "$session" ]; then
    env HOLD_THREADS=$threads HOLD_MODE=$mode HOLD_LAYOUT="$layout" HOLD_LAYOUT_DB="$HOLD_LAYOUT_DB" \
      HOLD_MACROS="$MACROS" HOLD_OUT="$out" HOLD_EDITS="$edits" HOLD_MARGIN_PS="$margin" \
      HOLD_SCRIPT="$script_dir"/hold_buffers.tcl timeout 3600 env $session > "$out/$mode.log" 2>&1 &
  else
    HOLD_THREADS=$threads HOLD_MODE=$mode HOLD_SDC="$sdc" HOLD_LAYOUT="$layout" HOLD_SPEF="$spef" \
      HOLD_MACROS="$MACROS" HOLD_OUT="$out" HOLD_EDITS="$edits" HOLD_MARGIN_PS="$margin" PLATFORM_DIR="$PLATFORM_DIR" \
      timeout 3600 $OPENROAD -no_splash -exit "$script_dir"/hold_buffers.tcl > "$out/$mode.log" 2>&1 &
  fi
done
wait
for mode in func shift; do
  [ -s "$out/needed_$mode.tsv" ] || cannot_run "no table of hold buffers in mode $mode, see $out/$mode.log"
done

# A case's edits change the layout that the timer reads, so its count is checked against the DEF only without them.
expected=()
[ -n "$edits" ] || expected=(--layout-count "$count")
python3 "$script_dir"/hold_buffers.py --run "$out" "${expected[@]}" --margin "$margin" --guard "${HOLD_GUARD_PS:-0}" \
  --max "$cap" --table "$table"
