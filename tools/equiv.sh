#!/usr/bin/env bash
# Equivalence of a netlist with its RTL
# Usage: tools/equiv.sh LEVEL BUILD_DIR NETLIST LIBERTY...
# With SCAN_OUTPUTS set (a port name), the netlist carries stitched scan
# chains: the reference is written again from RTL_FILES without that port,
# the netlist copy loses it too, and scan_en is held at 0.
set -euo pipefail
level=$1
build=$2
netlist=$3
shift 3

# Work in a real folder: eqcheck refuses paths through links and inputs in its own folder
work=$(realpath -m "$build")/equiv
rm -rf "$work"
mkdir -p "$work/in"
cp "$build/ref.v.boxes" "$work/in/"
cp -r "$build/stages" "$work/in/stages"
constants=""

if [ -n "${SCAN_OUTPUTS:-}" ]; then
    # Write the reference without the scan outputs
    lib_args=()
    for lib in "$@"; do
        lib_args+=(--lib "$lib")
    done
    gatesyn ref --top "$level" "${lib_args[@]}" --remove-port "$SCAN_OUTPUTS" \
        -o "$work/in/ref.v" --findings "$work/in/ref.found" $RTL_FILES > "$work/ref.log" 2>&1
    found=$work/in/ref.found

    # Take the scan outputs off a copy of the netlist
    python3 - "$netlist" "$work/in/net.v" "$SCAN_OUTPUTS" <<'PYTHON'
import re
import sys
source, target, port = sys.argv[1:4]
text = open(source).read()
text = re.sub(r"\n\s*%s,\n" % re.escape(port), "\n", text, count=1)
text = re.sub(r"\boutput (\[[0-9]+:[0-9]+\] )?%s;" % re.escape(port), r"wire \g<1>%s;" % port, text, count=1)
open(target, "w").write(text)
PYTHON
    constants="constants: {scan_en: 0}"
else
    cp "$build/ref.v" "$work/in/ref.v"
    cp "$netlist" "$work/in/net.v"
    found=$build/ref.found
fi

# Hold a golden x as free when the reference has none
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$found" 2>/dev/null; then
    golden_x=dont_care
fi

libs=$(printf "'%s', " "$@")
clocks=$(printf "'%s', " ${EQUIV_CLOCKS:-clk})

# Start both designs from their reset
resets=""
for pair in ${EQUIV_RESETS:-}; do
    resets+="${pair%%=*}: ${pair#*=}, "
done
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [${libs%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [${clocks%, }]
reset: {${resets%, }}
reset_cycles: ${EQUIV_RESET_CYCLES:-4}
$constants
hints: ['in/stages']
threads: ${THREADS:-6}
budget_wall_s: 1200
report_json: report.json
log_file: eqcheck.log
JOB

echo "equiv: $level, $netlist, in $work"
cd "$work"
status=0
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
tail -n 5 eqcheck.out
echo "equiv: exit $status"
exit $status
