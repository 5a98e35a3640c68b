#!/bin/sh
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
simulate=${SIM_RUN:-$root/tools/sim_xprop.sh}

folder=""
rtl_list=""
netlist=""
replacements=""
seed=1
cycles=2000
samples=""
timeout_s=600
period_ns=7.142

while [ $# -gt 0 ]; do
  case $1 in
    --out) folder=$2; shift 2 ;;
    --rtl) rtl_list=$2; shift 2 ;;
    --replace) replacements="$replacements $2"; shift 2 ;;
    --netlist) netlist=$2; shift 2 ;;
    --seed) seed=$2; shift 2 ;;
    --cycles) cycles=$2; shift 2 ;;
    --samples) samples=$2; shift 2 ;;
    --timeout) timeout_s=$2; shift 2 ;;
    --period-ns) period_ns=$2; shift 2 ;;
    *)
      echo "usage: $0 --out FOLDER (--rtl LIST [--replace FILE ...] | --netlist FILE)" \
        "[--seed N] [--cycles N] [--samples FILE] [--timeout S] [--period-ns NS]" >&2
      exit 2
      ;;
  esac
done

fail() {
  echo "XPROP FAIL $*" >&2
  exit 1
}

[ -n "$folder" ] || fail "no --out folder"
[ -n "$rtl_list$netlist" ] || fail "neither --rtl nor --netlist given"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
mkdir -p "$folder"

# SOURCES
# An RTL file in --replace takes the place of the list's file of the same name.
{
  echo "$here/xprop_tb.sv"
  if [ -n "$netlist" ]; then
    [ -f "$netlist" ] || fail "no netlist $netlist"
    echo "$netlist"
  else
    [ -f "$rtl_list" ] || fail "no RTL list $rtl_list"
    sed -e 's/#.*//' -e '/^[[:space:]]*$/d' "$rtl_list" | while read -r file; do
      chosen=$file
      for replacement in $replacements; do
        [ "$(basename "$replacement")" = "$(basename "$file")" ] && chosen=$replacement
      done
      echo "$chosen"
    done
  fi
} > "$folder/sources.f"

for replacement in $replacements; do
  [ -f "$replacement" ] || fail "no file $replacement"
  grep -qx "$replacement" "$folder/sources.f" || fail "$replacement replaces no file of $rtl_list"
done

# MODELS
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cat > "$folder/libraries.f" <<EOF
$cells/sg13g2_udp.v
$cells/sg13g2_stdcell.v
$srams/RM_IHPSG13_1P_256x32_c2_bm_bist.v
$srams/RM_IHPSG13_1P_256x64_c2_bm_bist.v
$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v
EOF

# RUN
set -- "+cycles=$cycles" "+period_ns=$period_ns"
[ -n "$samples" ] && { [ -f "$samples" ] || fail "no samples file $samples"; set -- "$@" "+samples=$samples"; }
start=$(date +%s)
"$simulate" xprop_tb "$seed" "$timeout_s" "$folder/sim.log" "$folder/sources.f" "$folder/libraries.f" "$@"
status=$?
echo "simulation: exit $status, $(( $(date +%s) - start )) s" >> "$folder/sim.log"

grep -E "^(XPROP|rst_n|hresetn|STATUS|smp_ready|[0-9]+ (frame|track))" "$folder/sim.log" | head -40
[ $status -eq 0 ] || fail "simulation exited with $status, see $folder/sim.log"
grep -q "^XPROP PASS" "$folder/sim.log" || fail "no pass line in $folder/sim.log"
