#!/usr/bin/env bash
# Scan shift simulation of a stitched netlist in Poppy, every chain at 25 MHz.
# Usage: tools/scan_shift.sh OUT_DIR NETLIST CHAIN_FILE [PLUSARG...]
set -u
out=${1:?output folder}
netlist=${2:?netlist}
chains=${3:?chain order}
shift 3
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
root=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$out"
cd "$root"
[ -f "$netlist" ] || { echo "scan_shift: FAIL, no netlist $netlist"; exit 1; }
[ -f "$chains" ] || { echo "scan_shift: FAIL, no chain order $chains"; exit 1; }

# A chain delays its input by one shift cycle per rising-edge flop. A falling-edge flop passes its
# data within the cycle, except at the chain's end, where it holds the output for the next edge.
lengths=$(awk '!/^#/ { count[$1] += ($5 == "rise"); last[$1] = $5; chains[$1] = 1 }
  END { for (chain in chains) printf "+chain_%d=%d ", chain, count[chain] + (last[chain] == "fall") }' "$chains")
echo "scan_shift: chain delays $lengths"

log=$out/scan_shift.log
# shellcheck disable=SC2086
poppy sim -nospecify -DFUNCTIONAL -DUNIT_DELAY= --timescale 1ns/1ps --threads 4 --seed 1 --top scan_shift_tb \
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
  "$kit/sg13g2_io/verilog/sg13g2_io.v" "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$kit"/sg13g2_sram/verilog/RM_IHPSG13_1P_{512x64,512x32,256x48,256x32}_c2_bm_bist.v \
  "$netlist" scripts/bondpad_70x70.v scripts/scan_shift_tb.sv $lengths "$@" > "$log" 2>&1
status=$?
grep -E '^scan_shift:' "$log"
if [ $status -ne 0 ] || ! grep -q '^scan_shift: PASS' "$log"; then
  echo "scan_shift: FAIL (exit $status, see $log)"
  exit 1
fi
