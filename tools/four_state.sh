#!/usr/bin/env bash
# Four-state check of the control outputs after reset, in Poppy, on the RTL or on a netlist.
# Usage: tools/four_state.sh OUT_DIR [NETLIST]
# RTL_DIR replaces rtl/ in the file list, for a changed copy of the RTL.
set -u
out=${1:?output folder}
netlist=${2:-}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
root=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$out"
cd "$root"

macros=(
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
)
cells=(
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$kit/sg13g2_io/verilog/sg13g2_io.v"
)

# The netlist replaces the RTL; bond pads are metal only and get an empty model
if [ -n "$netlist" ]; then
  [ -f "$netlist" ] || { echo "four-state: FAIL, no netlist $netlist"; exit 1; }
  design=("$netlist" scripts/bondpad_70x70.v scripts/four_state_tb.sv)
  log=$out/four_state_netlist.log
else
  mapfile -t design < <(grep -v '^//' tools/four_state.f | sed "s#^rtl/#${RTL_DIR:-rtl}/#")
  log=$out/four_state_rtl.log
fi

poppy sim -nospecify -DFUNCTIONAL -DUNIT_DELAY= --timescale 1ns/1ps --threads 4 --seed 1 \
  --top four_state_tb "${cells[@]}" "${macros[@]}" "${design[@]}" > "$log" 2>&1
status=$?
echo "four-state: ${netlist:-RTL}"
grep -E '^four-state:|Error' "$log" | head -25
if [ $status -ne 0 ] || ! grep -q '^four-state: PASS' "$log"; then
  echo "four-state: FAIL (exit $status, see $log)"
  exit 1
fi
