#!/usr/bin/env bash
set -euo pipefail

work=$(realpath -m "$1")
rm -rf "$work"
mkdir -p "$work/in"

# INPUTS
netlist=$(realpath "$EQ_NETLIST")
stages=$(realpath "$EQ_STAGES")
python3 tools/remove_ports.py "$netlist" "$work/in/net.v" $EQ_REMOVED_PORTS
cp -r "$stages" "$work/in/stages"

libs=()
lib_flags=()
for lib in $EQ_LIBS; do
  libs+=("$(realpath "$lib")")
  lib_flags+=(--lib "$(realpath "$lib")")
done
removed=()
for port in $EQ_REMOVED_PORTS; do
  removed+=(--remove-port "$port")
done
params=()
for setting in $EQ_PARAMS; do
  params+=(-G "$setting")
done

# REFERENCE
# With EQ_GOLDEN_NETLIST the reference is that gate-level netlist (the synthesized one), with the same ports
# taken off, and the RTL is not read.
if [ -n "${EQ_GOLDEN_NETLIST:-}" ]; then
  python3 tools/remove_ports.py "$(realpath "$EQ_GOLDEN_NETLIST")" "$work/in/golden.v" $EQ_REMOVED_PORTS
  cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/golden.v']
  - ['in/net.v']
verilog_design1_top: '$EQ_TOP'
verilog_design2_top: '$EQ_TOP'
liberty_files: [$(for lib in "${libs[@]}"; do printf "'%s', " "$lib"; done | sed 's/, $//')]
mode: replace
clock: [$(for clock in $EQ_CLOCKS; do printf "'%s', " "$clock"; done | sed 's/, $//')]
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: $EQ_THREADS
budget_wall_s: $EQ_BUDGET_S
report_json: report.json
log_file: eq.log
JOB
fi

if [ -z "${EQ_GOLDEN_NETLIST:-}" ]; then
$GATESYN ref --top "$EQ_TOP" "${params[@]}" "${lib_flags[@]}" "${removed[@]}" \
  --threads "$EQ_THREADS" --findings "$work/in/ref.findings" -o "$work/in/ref.v" $EQ_RTL \
  > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; exit 1; }

# The findings name what the reference leaves open. x and undriven nets need dont_care.
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case)\b' "$work/in/ref.findings"; then
  golden_x=dont_care
fi

# JOB
quoted() { local out=""; for word in "$@"; do out+="${out:+, }'$word'"; done; echo "[$out]"; }
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$EQ_TOP'
verilog_design2_top: '$EQ_TOP'
liberty_files: $(quoted "${libs[@]}")
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: $(quoted $EQ_CLOCKS)
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: $EQ_THREADS
budget_wall_s: $EQ_BUDGET_S
report_json: report.json
log_file: eq.log
JOB

fi

# CHECK
# Only exit 0 is a proof: 1 is a difference, 2 no answer, 3 and up a refused input.
cd "$work"
status=0
$EQCHECK --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
if [ "$status" -ne 0 ]; then
  echo "equivalence: not proved (exit $status), see $work/run.log" >&2
  exit 1
fi
echo "equivalence: proved"
