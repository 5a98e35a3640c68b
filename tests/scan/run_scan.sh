#!/bin/sh
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
simulate=${SIM_RUN:-$root/tools/sim_xprop.sh}
python=${PYTHON:-python3}

if [ $# -lt 3 ]; then
  echo "usage: $0 NETLIST REPORT FOLDER [SEED] [TIMEOUT_S]" >&2
  exit 2
fi
netlist=$1
report=$2
folder=$3
seed=${4:-1}
timeout_s=${5:-900}

fail() {
  echo "SCAN FAIL $*" >&2
  exit 1
}

[ -f "$netlist" ] || fail "no netlist $netlist"
[ -f "$report" ] || fail "no stitching report $report"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
mkdir -p "$folder"

# REPORT holds a line 'chain N: M flops' for each chain, and NETLIST may be gzipped.
case $netlist in
  *.gz)
    gzip -dc "$netlist" > "$folder/netlist.v" || fail "cannot unpack $netlist"
    netlist=$folder/netlist.v
    ;;
esac

# CHAINS IN THE NETLIST
# The lengths for the testbench come from the report, so a netlist that disagrees with
# it fails here and again in the simulation.
"$python" "$here/scan_chains.py" --netlist "$netlist" --report "$report" \
  --plusargs "$folder/chains.args" > "$folder/chains.log" 2>&1
trace_status=$?
cat "$folder/chains.log"
[ -s "$folder/chains.args" ] || fail "no chain lengths from $report"

# SHIFT SIMULATION
printf '%s\n' "$here/scan_shift_tb.sv" "$netlist" > "$folder/sources.f"
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cat > "$folder/libraries.f" <<EOF
$cells/sg13g2_udp.v
$cells/sg13g2_stdcell.v
$srams/RM_IHPSG13_1P_256x32_c2_bm_bist.v
$srams/RM_IHPSG13_1P_256x64_c2_bm_bist.v
$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v
EOF

start=$(date +%s)
# shellcheck disable=SC2046
"$simulate" scan_shift_tb "$seed" "$timeout_s" "$folder/sim.log" "$folder/sources.f" "$folder/libraries.f" \
  $(cat "$folder/chains.args")
sim_status=$?
echo "simulation: exit $sim_status, $(( $(date +%s) - start )) s" >> "$folder/sim.log"
grep -E "^(SCAN|chain| +[0-9]+ )" "$folder/sim.log"

[ $trace_status -eq 0 ] || fail "the chains traced in $netlist fail the checks in $folder/chains.log"
[ $sim_status -eq 0 ] || fail "simulation exited with $sim_status, see $folder/sim.log"
grep -q "^SCAN PASS" "$folder/sim.log" || fail "no pass line in $folder/sim.log"
