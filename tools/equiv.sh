#!/usr/bin/env bash
# Equivalence of a synthesized netlist with its RTL
# Usage: tools/equiv.sh LEVEL BUILD_DIR LIBERTY...
set -euo pipefail
level=$1
build=$2
shift 2

# eqcheck refuses paths through links and inputs in its own folder
work=$(realpath -m "$build")/equiv
rm -rf "$work"
mkdir -p "$work/in"
cp "$build/ref.v" "$build/ref.v.boxes" "$build/synth.v" "$work/in/"
cp -r "$build/stages" "$work/in/stages"

# Hold a golden x as free when the reference has none
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$build/ref.found" 2>/dev/null; then
    golden_x=dont_care
fi

libs=$(printf "'%s', " "$@")
clocks=$(printf "'%s', " ${EQUIV_CLOCKS:-clk})

# Start both designs from their reset
resets=""
for pair in ${EQUIV_RESETS:-}; do
    resets+="${pair%%=*}: ${pair#*=}, "
done
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/synth.v', 'in/ref.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [${libs%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [${clocks%, }]
reset: {${resets%, }}
reset_cycles: ${EQUIV_RESET_CYCLES:-4}
hints: ['in/stages']
threads: ${THREADS:-6}
budget_wall_s: 3600
report_json: report.json
log_file: eqcheck.log
EOF

echo "equiv: $level in $work"
cd "$work"
status=0
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
tail -n 5 eqcheck.out
echo "equiv: exit $status"
exit $status
