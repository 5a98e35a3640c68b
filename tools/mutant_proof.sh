#!/bin/bash
set -euo pipefail
rtl_list=$1
job=$2
mutation=$3
threads=$4
wall=$5
shift 5
parameters=("$@")
top=monazite_frame

# The checker refuses paths through links and inputs in its own folder, so it runs in the real job folder with the inputs below it.
mkdir -p "$job"
job=$(realpath "$job")
rm -rf "$job/in" "$job/mutant" "$job/synth" "$job/report.json" "$job/eqcheck.log" "$job/waves.vcd"
mkdir -p "$job/in" "$job/mutant" "$job/synth"

# MUTANT
# A mutation is FILE:LINE:OPERAND:GENVAR=VALUE, and the operand on that line is inverted in that one generate
# iteration. The mutation none proves the unit as it is.
sources=$(sed -e 's/#.*//' -e '/^[[:space:]]*$/d' "$rtl_list")
if [ "$mutation" = none ]; then
    printf '%s\n' $sources > "$job/mutant/files.f"
else
    IFS=: read -r source line operand selector <<< "$mutation"
    copy="$job/mutant/$(basename "$source")"
    python3 - "$source" "$copy" "$line" "$operand" "$selector" <<'PYTHON'
import re
import sys

source, target, line, operand, selector = sys.argv[1:]
genvar, value = selector.split("=")
lines = open(source).read().split("\n")
index = int(line) - 1
word = re.compile(r"(?<![\w.$])" + re.escape(operand) + r"(?![\w$])")
hits = word.findall(lines[index])
if len(hits) != 1:
    sys.exit(f"{source}:{line}: {operand} occurs {len(hits)} times, not once")
loop = re.compile(r"\bfor\s*\(\s*genvar\s+" + re.escape(genvar) + r"\b")
if not any(loop.search(text) for text in lines[:index]):
    sys.exit(f"{source}:{line}: no generate loop over {genvar} above the line")
replacement = f"(({genvar} == {value}) ? ~{operand} : {operand})"
lines[index] = word.sub(lambda match: replacement, lines[index])
print(f"mutant_proof: {source}:{line}: {lines[index].strip()}")
open(target, "w").write("\n".join(lines))
PYTHON
    for file in $sources; do
        if [ "$file" = "$source" ]; then echo "$copy"; else echo "$file"; fi
    done > "$job/mutant/files.f"
fi

# MUTANT NETLIST
# The checker takes a netlist as the second design, so the mutated unit is synthesized and proved against the reference.
gatesyn --run-record "$job/synth/run.json" tools/synth_unit.tcl "$job/synth" "$job/mutant/files.f" "$threads" $top \
    "${parameters[@]}" > "$job/synth/synth.log" 2>&1 || { tail -n 20 "$job/synth/synth.log"; exit 1; }
grep -E '\[(FLOW-040|PROOF-001)\]' "$job/synth/synth.log"
cp "$job/synth/$top.v" "$job/in/netlist.v"
cp -r "$job/synth/hints" "$job/in/hints"

# REFERENCE
mapfile -t libraries < "$job/synth/libraries.txt"
lib_args=()
for library in "${libraries[@]}"; do
    lib_args+=(--lib "$library")
done
parameter_args=()
for parameter in "${parameters[@]}"; do
    parameter_args+=(-G "$parameter")
done
gatesyn ref --top $top "${parameter_args[@]}" "${lib_args[@]}" --threads "$threads" \
    --findings "$job/in/ref.findings" -o "$job/in/ref.v" $sources

# JOB
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case)\b' "$job/in/ref.findings"; then
    golden_x=dont_care
    echo "mutant_proof: the reference holds x values, so the job takes golden_x: dont_care"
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
    echo "clock: ['clk']"
    # Without the reset the candidate may start in states that the golden never reaches.
    echo "reset: {rst_n: 0}"
    echo "reset_cycles: 2"
    echo "hints: ['in/hints']"
    sed -n 's/^# the job needs //p' "$job/in/hints/hints.lec"
    echo "threads: $threads"
    echo "budget_wall_s: $wall"
    echo "report_json: report.json"
    echo "log_file: eqcheck.log"
    echo "trace_vcd: waves.vcd"
} > "$job/job.yaml"

# PROOF
cd "$job"
status=0
eqcheck --config job.yaml || status=$?
case $status in
    0) echo "mutant_proof: the unit with mutation $mutation equals the unit's RTL" ;;
    1) echo "mutant_proof: the unit with mutation $mutation differs from the unit's RTL (report.json, waves.vcd)" ;;
    *) echo "mutant_proof: no verdict on mutation $mutation (exit $status, eqcheck.log)" ;;
esac
exit $status
