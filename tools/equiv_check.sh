#!/bin/sh
set -eu
netlist=$2
reference=$3
stages=$4

# eqcheck refuses a path through a symbolic link and inputs in its own folder, so it runs in the real path of the
# work folder with copies of its inputs one folder below.
work=$(realpath -m "$1")
rm -rf "$work"
mkdir -p "$work/in"

# INPUTS
remove=""
for port in $EQUIV_PORTS; do
    remove="$remove --port $port"
done
python3 tools/remove_ports.py --top "$TOP" $remove "$netlist" "$work/in/net.v"
cp "$reference" "$reference.boxes" "$work/in/"
cp -r "$stages" "$work/in/stages"

# JOB
libraries=""
for library in $EQUIV_LIBS; do
    libraries="$libraries${libraries:+, }'$library'"
done

# An x in the reference (an index past the end of an array, a case without default) can only be matched by
# treating it as don't care. The pass line names the key whenever it is set.
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case) ' "$reference.findings"; then
    golden_x=dont_care
fi

name=$(basename "$reference")
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/$name', 'in/$name.boxes']
  - ['in/net.v', 'in/$name.boxes']
verilog_design1_top: '$TOP'
verilog_design2_top: '$TOP'
liberty_files: [$libraries]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk', 'test_clk']
control_rule: off
constants: {$EQUIV_CONSTANTS}
hints: ['in/stages']
report_json: report.json
budget_wall_s: $EQUIV_BUDGET
threads: $THREADS
JOB

# CHECK
cd "$work"
status=0
eqcheck --config job.yaml > eqcheck.log 2>&1 || status=$?
grep -q "Verdict:" eqcheck.log || tail -5 eqcheck.log
sed -nE '/Found difference for|suspect:|Verdict:/s/^(\[[^]]*\] )+//p' eqcheck.log
exit $status
