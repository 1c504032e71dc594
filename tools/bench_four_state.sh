#!/usr/bin/env bash
# The chip testbench in Poppy, four-state, on the RTL or on a netlist.
# Usage: tools/bench_four_state.sh OUT_DIR [NETLIST] [TEST ...]   (default: every run)
set -u
out=${1:?output folder}
netlist=${2:-}
shift $(( $# >= 2 ? 2 : $# ))
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
root=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$out/cache"
cd "$root"

tests=("$@")
[ ${#tests[@]} -eq 0 ] && tests=(workload virus idle mbist resets reset_timing errors)

models=(
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$kit/sg13g2_io/verilog/sg13g2_io.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
)
bench=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
if [ -n "$netlist" ]; then
  [ -f "$netlist" ] || { echo "bench: FAIL, no netlist $netlist"; exit 1; }
  design="$netlist scripts/bondpad_70x70.v"
else
  design=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
fi

# Plusargs of each run, as design.json lists them
declare -A plusargs
while IFS=$'\t' read -r name args; do
  plusargs[$name]=$args
done < <(python3 -c '
import json
for entry in json.load(open("design.json"))["bench"]["plusargs"]:
    print(entry.split()[0].split("=")[1] + "\t" + entry)')

failed=0
for test in "${tests[@]}"; do
  log=$out/$test.log
  start=$(date +%s)
  # shellcheck disable=SC2086
  poppy sim -nospecify -DFUNCTIONAL -DUNIT_DELAY= --timescale 1ns/1ps --threads 4 --seed 1 \
    --cache "$out/cache" --top crowberry_rx_tb "${models[@]}" $design $bench \
    ${plusargs[$test]:-+test=$test} +period_ns=8.68 > "$log" 2>&1
  status=$?
  verdict=$(tail -n 20 "$log" | grep -E '^BENCH (PASS|FAIL)' | tail -n 1)
  printf '%-14s %-11s exit %d, %d s\n' "$test" "${verdict:-no verdict}" "$status" $(( $(date +%s) - start ))
  [ "$verdict" = "BENCH PASS" ] && [ $status -eq 0 ] || failed=1
done
exit $failed
