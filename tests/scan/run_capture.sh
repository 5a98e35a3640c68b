#!/bin/sh
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
simulate=${SIM_RUN:-$root/tools/sim_xprop.sh}
python=${PYTHON:-python3}

folder=""
netlist=""
reference=""
report=""
chain_map=""
liberty=""
seed=1
patterns=64
timeout_s=900

while [ $# -gt 0 ]; do
  case $1 in
    --out) folder=$2; shift 2 ;;
    --netlist) netlist=$2; shift 2 ;;
    --reference) reference=$2; shift 2 ;;
    --report) report=$2; shift 2 ;;
    --map) chain_map=$2; shift 2 ;;
    --liberty) liberty=$2; shift 2 ;;
    --seed) seed=$2; shift 2 ;;
    --patterns) patterns=$2; shift 2 ;;
    --timeout) timeout_s=$2; shift 2 ;;
    *)
      echo "usage: $0 --out FOLDER --netlist FILE --reference FILE --report FILE [--map FILE]" \
        "[--liberty FILE] [--seed N] [--patterns N] [--timeout S]" >&2
      exit 2
      ;;
  esac
done

fail() {
  echo "CAPTURE FAIL $*" >&2
  exit 1
}

[ -n "$folder" ] || fail "no --out folder"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
liberty=${liberty:-$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib}
for file in "$netlist" "$reference" "$report" "$liberty" ${chain_map:+"$chain_map"}; do
  [ -f "$file" ] || fail "no file '$file'"
done
mkdir -p "$folder"
rm -f "$folder/reference.txt" "$folder/unloaded.txt" "$folder/misses.txt" "$folder/expected.txt" \
  "$folder/patterns.txt" "$folder/unchanged.txt"
start=$(date +%s)

# MAP AND PATTERNS
"$python" "$here/scan_capture.py" prepare --netlist "$netlist" --reference "$reference" --report "$report" \
  ${chain_map:+--map "$chain_map"} --liberty "$liberty" --out "$folder" --seed "$seed" --patterns "$patterns" \
  > "$folder/prepare.log" 2>&1
prepare_status=$?
cat "$folder/prepare.log"
[ $prepare_status -eq 0 ] || fail "no patterns, see $folder/prepare.log"

cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cat > "$folder/libraries.f" <<EOF
$cells/sg13g2_udp.v
$cells/sg13g2_stdcell.v
$srams/RM_IHPSG13_1P_256x32_c2_bm_bist.v
$srams/RM_IHPSG13_1P_256x64_c2_bm_bist.v
$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v
EOF

# REFERENCE
# The reference's own flop models come first, so the kit's models of the same name are not used.
printf '%s\n' "$here/reference_flops.v" "$here/scan_capture_reference_tb.sv" "$folder/reference_access.sv" \
  "$reference" > "$folder/reference_sources.f"
"$simulate" scan_capture_reference_tb "$seed" "$timeout_s" "$folder/reference.log" "$folder/reference_sources.f" \
  "$folder/libraries.f" "+reference=$folder/reference.txt"
status=$?
grep "^CAPTURE" "$folder/reference.log"
[ $status -eq 0 ] || fail "reference simulation exited with $status, see $folder/reference.log"

# LOAD, CAPTURE AND UNLOAD
printf '%s\n' "$here/scan_capture_tb.sv" "$folder/final_access.sv" "$netlist" > "$folder/sources.f"
"$simulate" scan_capture_tb "$seed" "$timeout_s" "$folder/sim.log" "$folder/sources.f" "$folder/libraries.f" \
  "+unloaded=$folder/unloaded.txt"
status=$?
grep "^CAPTURE" "$folder/sim.log"
[ $status -eq 0 ] || fail "capture simulation exited with $status, see $folder/sim.log"

# COMPARISON
"$python" "$here/scan_capture.py" compare --out "$folder"
status=$?
echo "capture check: $(( $(date +%s) - start )) s"
[ $status -eq 0 ] || fail "captured bits differ from the reference"
