#!/bin/bash
set -euo pipefail
netlist=$1
rtl_list=$2
synth_dir=$3
job=$4
threads=$5
wall=$6
hints=${7:-yes}
top=monazite_dem
if [ "$hints" != yes ] && [ "$hints" != no ]; then
    echo "eqcheck_job: hints must be yes or no, not $hints"
    exit 4
fi

# The checker refuses paths through links and inputs in its own folder, so it runs in the real job folder with the inputs below it.
mkdir -p "$job"
job=$(realpath "$job")
rm -rf "$job/in" "$job/report.json" "$job/eqcheck.log"
mkdir "$job/in"
mapfile -t libraries < "$synth_dir/libraries.txt"

# REFERENCE
# The chains drive scan_out only in the netlist, so the port leaves both designs and scan_en is held low.
lib_args=()
for library in "${libraries[@]}"; do
    lib_args+=(--lib "$library")
done
sources=$(sed -e 's/#.*//' -e '/^[[:space:]]*$/d' "$rtl_list")
gatesyn ref --top $top "${lib_args[@]}" --remove-port scan_out --threads "$threads" \
    --findings "$job/in/ref.findings" -o "$job/in/ref.v" $sources

# NETLIST
python3 - "$netlist" "$job/in/netlist.v" $top scan_out <<'PYTHON'
import re
import sys

source, target, top, port = sys.argv[1:]
text = open(source).read()
header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
if not header:
    sys.exit(f"no module {top} in {source}")
names = [name.strip() for name in header.group(1).split(",")]
if port not in names:
    sys.exit(f"{top} in {source} has no port {port}")
names.remove(port)
text = text[:header.start(1)] + ", ".join(names) + text[header.end(1):]
declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
text, count = declaration.subn(r"\1wire\2" + port + ";", text, count=1)
if count != 1:
    sys.exit(f"no output declaration of {port} in {source}")
open(target, "w").write(text)
PYTHON

# HINTS
# Hints follow the synthesis of the netlist's own RTL, so a job against other RTL can leave them out.
if [ "$hints" = yes ]; then
    cp -r "$synth_dir/hints" "$job/in/hints"
fi

# JOB
# An x of the RTL may take any value in the netlist only where the reference findings show one.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case)\b' "$job/in/ref.findings"; then
    golden_x=dont_care
    echo "eqcheck_job: the reference holds x values, so the job takes golden_x: dont_care"
fi
library_list=$(printf "'%s', " "${libraries[@]}")
{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/netlist.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    echo "liberty_files: [${library_list%, }]"
    echo "mode: replace"
    echo "golden_x: $golden_x"
    echo "coarse_cells: true"
    echo "clock: ['clk', 'hclk']"
    # With two clocks the pulse guards can't be kept, so glitches and crossings rest on the timing checks.
    echo "control_rule: off"
    echo "constants: {scan_en: 0}"
    if [ "$hints" = yes ]; then
        echo "hints: ['in/hints']"
    fi
    sed -n 's/^# the job needs //p' "$synth_dir/hints/hints.lec"
    echo "threads: $threads"
    echo "budget_wall_s: $wall"
    echo "report_json: report.json"
    echo "log_file: eqcheck.log"
} > "$job/job.yaml"

# PROOF
cd "$job"
status=0
eqcheck --config job.yaml || status=$?
case $status in
    0) echo "eqcheck_job: $netlist equals the RTL of $rtl_list" ;;
    1) echo "eqcheck_job: $netlist differs from the RTL of $rtl_list (report.json)" ;;
    *) echo "eqcheck_job: no verdict on $netlist (exit $status, eqcheck.log)" ;;
esac
exit $status
