#!/bin/bash
set -euo pipefail
# A step that fails ends the run as no verdict, so that no crash passes a control.
trap 'exit 2' ERR
out=$1
mutation=$2
timeout_s=$3
invariant=${4:-}
here=$(cd "$(dirname "$0")" && pwd)
rtl=$(pwd)/rtl
mkdir -p "$out"
out=$(realpath "$out")
rm -rf "$out/work"
mkdir -p "$out/work"
cd "$out/work"
started=$(date +%s)

# KIT CELL AND HARNESS
# The clock gate stays a box here, and gate_enables.py turns its flops into flops on clk with the gate's enable.
cat > sg13g2_slgcp_1.v <<'VERILOG'
(* blackbox *)
module sg13g2_slgcp_1 (
    input  CLK,
    input  GATE,
    input  SCE,
    output GCLK
);
endmodule
VERILOG

cat > frame_harness.sv <<'VERILOG'
module frame_harness (
    input  logic             clk,
    input  logic             rst_n,
    input  logic [3:0]       fs_valid,
    input  logic [3:0][7:0]  fs_sym,
    input  logic [3:0][63:0] fs_data,
    input  logic [3:0][15:0] fs_tag,
    input  logic [3:0]       fs_last,
    input  logic [3:0]       fs_busy,
    output logic             frm_wr_valid,
    output logic [31:0]      frm_wr_data,
    output logic             frm_wr_last,
    input  logic [3:0]       frm_wr_free,
    output logic             cnt_frm_ok,
    output logic             cnt_frm_fixed,
    output logic             cnt_frm_failed,
    output logic             cnt_frm_dropped,
    output logic             wake,
    output logic             out_busy
);
    // Reset is held for the first two cycles, and the input is free after them.
    logic [1:0] reset_count = 2'd0;

    always_ff @(posedge clk)
        if (reset_count != 2'd2)
            reset_count <= reset_count + 2'd1;

    monazite_frame #(
        .NUM_STATES (2),
        .FIFO_DEPTH (8)
    ) u_frame (
        .clk             (clk),
        .rst_n           (rst_n & (reset_count == 2'd2)),
        .test_enable     (1'b0),
        .fs_valid        (fs_valid),
        .fs_sym          (fs_sym),
        .fs_data         (fs_data),
        .fs_tag          (fs_tag),
        .fs_last         (fs_last),
        .fs_busy         (fs_busy),
        .frm_wr_valid    (frm_wr_valid),
        .frm_wr_data     (frm_wr_data),
        .frm_wr_last     (frm_wr_last),
        .frm_wr_free     (frm_wr_free),
        .cnt_frm_ok      (cnt_frm_ok),
        .cnt_frm_fixed   (cnt_frm_fixed),
        .cnt_frm_failed  (cnt_frm_failed),
        .cnt_frm_dropped (cnt_frm_dropped),
        .wake            (wake),
        .out_busy        (out_busy)
    );
endmodule
VERILOG

# MUTANT
# A mutation is FILE:LINE:OPERAND:GENVAR=VALUE and inverts the operand on that line in one generate iteration.
# The form noreset:FILE:LINE:REGISTER takes the reset off the flop of one register instance in the mutant's netlist.
units="monazite_clock_gate.sv monazite_frame_live.sv monazite_frame_stream.sv monazite_frame_decoder.sv monazite_frame.sv"
gold_files=""
for unit in $units; do gold_files="$gold_files $rtl/$unit"; done
gate_files=$gold_files
lost_reset=""
if [ "${mutation%%:*}" = noreset ]; then
    IFS=: read -r _ lost_file lost_line lost_register <<< "$mutation"
elif [ "$mutation" != none ]; then
    IFS=: read -r source line operand selector <<< "$mutation"
    mkdir -p mutant
    copy=mutant/$(basename "$source")
    python3 - "$rtl/../$source" "$copy" "$line" "$operand" "$selector" <<'PYTHON'
import re
import sys

source, target, line, operand, selector = sys.argv[1:]
genvar, value = selector.split("=")
lines = open(source).read().split("\n")
index = int(line) - 1
word = re.compile(r"(?<![\w.$])" + re.escape(operand) + r"(?![\w$])")
if len(word.findall(lines[index])) != 1:
    sys.exit(f"{source}:{line}: {operand} does not occur exactly once")
lines[index] = word.sub(f"(({genvar} == {value}) ? ~{operand} : {operand})", lines[index])
print(f"mutant_105: {line}: {lines[index].strip()}")
open(target, "w").write("\n".join(lines))
PYTHON
    gate_files=${gold_files/$rtl\/$(basename "$source")/$out/work/$copy}
fi

# ONE COPY EACH
for copy in gold gate; do
    if [ $copy = gold ]; then files=$gold_files; else files=$gate_files; fi
    yosys -q -l $copy.log -p "read_slang --top frame_harness $files sg13g2_slgcp_1.v frame_harness.sv;
        hierarchy -top frame_harness; proc; flatten; opt_clean -purge; rename frame_harness $copy;
        write_rtlil $copy.il" > /dev/null 2>&1
    if [ $copy = gate ] && [ -n "${lost_register:-}" ]; then
        mv gate.il gate_reset.il
        lost_reset=$(python3 "$here/drop_reset.py" gate_reset.il gate.il "$lost_file" "$lost_line" "$lost_register")
        echo "mutant_105: $lost_file:$lost_line: $lost_register has no reset, its flop drives $lost_reset"
    fi
    python3 "$here/gate_enables.py" $copy.il ${copy}_enables.il $copy
done

# MITER
yosys -q -l miter.log -p "read_rtlil gold_enables.il; read_rtlil gate_enables.il;
    miter -equiv -flatten -make_assert gold gate miter; hierarchy -top miter;
    async2sync; dffunmap; formalff -clk2ff; techmap; opt_clean; write_rtlil miter.il" > /dev/null 2>&1
python3 "$here/powerup_pairs.py" miter.il miter_powerup.il $lost_reset
yosys -q -l aiger.log -p "read_rtlil miter_powerup.il; hierarchy -top miter;
    setundef -undriven -expose; setundef -zero -init; delete t:\$scopeinfo; opt -fast; aigmap; opt_clean;
    stat; write_aiger -zinit -map miter.aim miter.aig" > /dev/null 2>&1
grep -E '^ +[0-9]+ +\$_(DFF|FF|AND)' aiger.log || true

# STRENGTHENED PROOF
# The invariants are asserted with the outputs, and 1-induction proves them all
# together. The base case is a bounded search from power-up, the step a
# SAT check on a free state. With inverted:FLOP that flop is the complement
# once the retry pass has loaded it, and with idle:RUN the register that lost
# its reset is equal while RUN is set.
if [ -n "$invariant" ]; then
    case $invariant in
        inverted:*)
            python3 "$here/retry_invariants.py" miter_powerup.il miter_strong.il "${invariant#inverted:}" ;;
        idle:*)
            python3 "$here/idle_invariants.py" miter_powerup.il miter_strong.il "$lost_reset" "${invariant#idle:}" ;;
        *)
            echo "mutant_105: unknown invariant $invariant"
            exit 2 ;;
    esac
    yosys -q -l strong.log -p "read_rtlil miter_strong.il; hierarchy -top miter; delete -port miter/trigger;
        setundef -undriven -expose; setundef -zero -init; delete t:\$scopeinfo; opt -fast; aigmap; opt_clean;
        stat; write_aiger -zinit -map strong.aim strong.aig" > /dev/null 2>&1
    status=0
    : > step.log
    timeout $timeout_s yosys-abc -c "read_aiger strong.aig; strash; print_stats; bmc3 -F 2; print_status;
        write_cex -n cex.txt" > base.log 2>&1 || status=$?
    grep -E 'i/o =|asserted|Status =' base.log || true
    base=$(grep -o 'Status = -\?[0-9]' base.log | tail -n 1 || true)
    if [ $status -eq 0 ] && [ "$base" = "Status = -1" ] && grep -q 'No output asserted in 2 frames' base.log; then
        timeout $timeout_s yosys-abc -c "read_aiger strong.aig; strash; ind -F 2 -v; print_status" \
            > step.log 2>&1 || status=$?
        grep -E 'Frame|Networks|Status =' step.log || true
    fi
    elapsed=$(( $(date +%s) - started ))
    if [ $status -ne 0 ]; then
        echo "mutant_105: mutation $mutation, the model checker ended with exit $status after $elapsed s, no verdict"
        exit 2
    fi
    if [ "$base" = "Status = 0" ]; then
        echo "mutant_105: mutation $mutation, outputs or invariants fail from power-up, counterexample in cex.txt, $elapsed s"
        exit 1
    fi
    if grep -q 'Networks are equivalent' step.log && grep -q 'Status = 1' step.log; then
        echo "mutant_105: mutation $mutation, outputs equal for all time by 1-induction, $elapsed s"
        exit 0
    fi
    echo "mutant_105: mutation $mutation, invariants not inductive, no verdict after $elapsed s"
    exit 2
fi

# PROOF
# Signal correspondence merges the flops that agree, and PDR takes what is left.
timeout 600 yosys-abc -c "read_aiger miter.aig; print_stats; strash; &get; &scorr; &put; print_stats;
    write_aiger reduced.aig" > abc.log 2>&1
grep 'i/o =' abc.log
status=0
if tail -n 1 abc.log | grep -q 'lat = *0 '; then
    timeout 600 yosys-abc -c "read_aiger reduced.aig; iprove; print_status" >> abc.log 2>&1 || status=$?
else
    # A short bounded search comes first, because it finds a control's difference far sooner than PDR.
    timeout 240 yosys-abc -c "read_aiger reduced.aig; bmc3 -F 40 -T 180; print_status; write_cex -n cex.txt" \
        >> abc.log 2>&1 || status=$?
    if [ $status -eq 0 ] && ! grep -q 'Status = 0' abc.log; then
        timeout $((timeout_s + 60)) yosys-abc -c "read_aiger reduced.aig; pdr -T $timeout_s; print_status;
            write_cex -n cex.txt" >> abc.log 2>&1 || status=$?
    fi
fi
elapsed=$(( $(date +%s) - started ))
grep -E 'Property|asserted|UNSAT|SAT|Status =' abc.log || true
if [ $status -ne 0 ]; then
    echo "mutant_105: mutation $mutation, the model checker ended with exit $status after $elapsed s, no verdict"
    exit 2
fi
case $(grep -o 'Status = -\?[0-9]' abc.log | tail -n 1) in
    "Status = 1")
        echo "mutant_105: mutation $mutation, outputs equal for all time, $elapsed s"
        exit 0 ;;
    "Status = 0")
        echo "mutant_105: mutation $mutation, outputs differ, counterexample in cex.txt, $elapsed s"
        exit 1 ;;
esac
echo "mutant_105: mutation $mutation, no verdict after $elapsed s"
exit 2
