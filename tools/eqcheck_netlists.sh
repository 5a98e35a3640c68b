#!/bin/bash
set -euo pipefail
golden=$1
candidate=$2
synth_dir=$3
job=$4
threads=$5
wall=$6
top=monazite_dem

# Register by register: the layout adds buffers, hold cells and resized cells but never moves or merges a register,
# so every register, lockup latch and clock gate of the candidate must have its partner of the same name.
mkdir -p "$job"
job=$(realpath "$job")
rm -rf "$job/in" "$job/report.json" "$job/eqcheck.log"
mkdir "$job/in"
cp "$golden" "$job/in/golden.v"
cp "$candidate" "$job/in/candidate.v"
mapfile -t libraries < "$synth_dir/libraries.txt"
library_list=$(printf "'%s', " "${libraries[@]}")
{
    echo "input_paths: ['in/golden.v', 'in/candidate.v']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    echo "liberty_files: [${library_list%, }]"
    echo "registers: paired"
    echo "clock: ['clk', 'hclk']"
    # With two clocks the pulse guards can't be kept, so glitches and crossings rest on the timing checks.
    echo "control_rule: off"
    echo "threads: $threads"
    echo "budget_wall_s: $wall"
    echo "report_json: report.json"
    echo "log_file: eqcheck.log"
} > "$job/job.yaml"

cd "$job"
status=0
eqcheck --config job.yaml || status=$?
case $status in
    0) echo "eqcheck_netlists: $candidate equals $golden register by register" ;;
    1) echo "eqcheck_netlists: $candidate differs from $golden (report.json)" ;;
    *) echo "eqcheck_netlists: no verdict on $candidate against $golden (exit $status, eqcheck.log)" ;;
esac
exit $status
