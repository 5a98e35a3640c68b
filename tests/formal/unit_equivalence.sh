#!/bin/bash
set -euo pipefail
# A step that fails ends the run as no verdict, so that no crash passes a control.
trap 'exit 2' ERR

# OPTIONS
# -c names the unit's free clock, -g a clock port that the chip drives through a
# clock gate of its own (the harness gates the free clock with a free enable),
# -p overrides a parameter in both copies, -m edits one line of the new copy and
# -r one line of the reference copy (LINE:BEFORE:AFTER each).
root=clk
gated=""
parameters=()
mutation=""
reference_edit=""
timeout_s=600
while getopts "c:g:p:m:r:t:" option; do
    case $option in
        c) root=$OPTARG ;;
        g) gated="$gated${gated:+,}$OPTARG" ;;
        p) parameters+=("$OPTARG") ;;
        m) mutation=$OPTARG ;;
        r) reference_edit=$OPTARG ;;
        t) timeout_s=$OPTARG ;;
        *) exit 2 ;;
    esac
done
shift $((OPTIND - 1))
unit=$1
old_ref=$2
out=$3
here=$(cd "$(dirname "$0")" && pwd)
rtl=$(pwd)/rtl
label="unit_equivalence: $unit against $old_ref${reference_edit:+ edited}${mutation:+, new copy edited}"
mkdir -p "$out"
out=$(realpath "$out")
rm -rf "$out/work"
mkdir -p "$out/work"
cd "$out/work"
started=$(date +%s)

# KIT CELL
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

# SOURCES
mkdir -p old new
git -C "$rtl" show "$old_ref:rtl/$unit.sv" > old/$unit.sv
cp "$rtl/$unit.sv" new/$unit.sv
edit_line() {
    IFS=: read -r line before after <<< "$2"
    python3 - "$1" "$line" "$before" "$after" <<'PYTHON'
import sys

source, line, before, after = sys.argv[1:]
lines = open(source).read().split("\n")
index = int(line) - 1
if lines[index].count(before) != 1:
    sys.exit(f"{source}:{line}: {before} does not occur exactly once")
lines[index] = lines[index].replace(before, after)
print(f"unit_equivalence: {source}:{line}: {lines[index].strip()}")
open(source, "w").write("\n".join(lines))
PYTHON
}
if [ -n "$reference_edit" ]; then
    edit_line old/$unit.sv "$reference_edit"
fi
if [ -n "$mutation" ]; then
    edit_line new/$unit.sv "$mutation"
fi

# ONE COPY EACH
for copy in gold gate; do
    if [ $copy = gold ]; then source=old/$unit.sv; else source=new/$unit.sv; fi
    files="$rtl/monazite_clock_gate.sv $source sg13g2_slgcp_1.v"
    yosys -q -l ${copy}_ports.log -p "read_slang --top $unit $files; hierarchy -top $unit;
        write_json ${copy}_ports.json" > /dev/null 2>&1
    python3 "$here/unit_harness.py" ${copy}_ports.json ${copy}_harness.sv $unit "$root" rst_n "$gated" \
        ${parameters[@]+"${parameters[@]}"}
    yosys -q -l $copy.log -p "read_slang --top ${unit}_harness $files ${copy}_harness.sv;
        hierarchy -top ${unit}_harness; proc; flatten; opt_clean -purge; rename ${unit}_harness $copy;
        write_rtlil $copy.il" > /dev/null 2>&1
    python3 "$here/gate_enables.py" $copy.il ${copy}_enables.il $copy
done

# MITER
yosys -q -l miter.log -p "read_rtlil gold_enables.il; read_rtlil gate_enables.il;
    miter -equiv -flatten -make_assert gold gate miter; hierarchy -top miter;
    async2sync; dffunmap; formalff -clk2ff; techmap; opt_clean; write_rtlil miter.il" > /dev/null 2>&1
python3 "$here/powerup_pairs.py" miter.il miter_powerup.il
yosys -q -l aiger.log -p "read_rtlil miter_powerup.il; hierarchy -top miter;
    setundef -undriven -expose; setundef -zero -init; delete t:\$scopeinfo; opt -fast; aigmap; opt_clean;
    stat; write_aiger -zinit -map miter.aim miter.aig" > /dev/null 2>&1
grep -E '^ +[0-9]+ +\$_(DFF|FF|AND)' aiger.log || true

# PROOF
# Signal correspondence merges the register pairs that agree. With none left,
# the miter is combinational and a SAT proof closes it, otherwise a bounded
# search looks for a difference and PDR takes what is left.
status=0
timeout $timeout_s yosys-abc -c "read_aiger miter.aig; print_stats; strash; &get; &scorr; &put; print_stats;
    write_aiger reduced.aig" > abc.log 2>&1 || status=$?
grep 'i/o =' abc.log || true
if [ $status -eq 0 ] && tail -n 1 abc.log | grep -q 'lat = *0 '; then
    timeout $timeout_s yosys-abc -c "read_aiger reduced.aig; iprove; print_status" >> abc.log 2>&1 || status=$?
elif [ $status -eq 0 ]; then
    timeout $timeout_s yosys-abc -c "read_aiger reduced.aig; bmc3 -F 40 -T 180; print_status;
        write_cex -n cex.txt" >> abc.log 2>&1 || status=$?
    if [ $status -eq 0 ] && ! grep -q 'Status = 0' abc.log; then
        timeout $((timeout_s + 60)) yosys-abc -c "read_aiger reduced.aig; pdr -T $timeout_s; print_status;
            write_cex -n cex.txt" >> abc.log 2>&1 || status=$?
    fi
fi
elapsed=$(( $(date +%s) - started ))
grep -E 'Property|asserted|UNSAT|SAT|Status =' abc.log || true
if [ $status -ne 0 ]; then
    echo "$label, the model checker ended with exit $status after $elapsed s, no verdict"
    exit 2
fi
case $(grep -o 'Status = -\?[0-9]' abc.log | tail -n 1) in
    "Status = 1")
        echo "$label, outputs equal for all time, $elapsed s"
        exit 0 ;;
    "Status = 0")
        echo "$label, outputs differ, counterexample in cex.txt, $elapsed s"
        exit 1 ;;
esac
echo "$label, no verdict after $elapsed s"
exit 2
