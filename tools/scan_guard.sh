#!/usr/bin/env bash
# SRAM enable rules in scan and BIST: the chip testbench in Poppy with the enable
# checkers bound to the 11 macros, on the RTL or on a netlist.
# Usage: tools/scan_guard.sh OUT_DIR DESIGN_JSON CHECKER [NETLIST] [TEST ...]
# TEST defaults to scan_guard and mbist. Each runs from every start in STARTS: x for
# four states from X, random:N for a random two-state start of the chip (default: x and
# three random starts). Two-state runs of a netlist take minutes each.
set -u
out=${1:?output folder}
design_json=${2:?design file}
checker=${3:?checker source}
netlist=${4:-}
shift $(( $# >= 4 ? 4 : 3 ))
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
root=$(cd "$(dirname "$0")/.." && pwd)
macros=11
mkdir -p "$out/cache"
cd "$root"

tests=("$@")
[ ${#tests[@]} -eq 0 ] && tests=(scan_guard mbist)

[ -f "$design_json" ] || { echo "scan_guard: FAIL, no design file $design_json"; exit 1; }
[ -f "$checker" ] || { echo "scan_guard: FAIL, no checker $checker"; exit 1; }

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

# The checker follows the bench's package, whose counters it fills
bench=$(python3 -c '
import json, sys
files = json.load(open(sys.argv[1]))["bench"]["files"]
print(" ".join(files[:1] + [sys.argv[2]] + files[1:]))' "$design_json" "$checker")
if [ -n "$netlist" ]; then
  [ -f "$netlist" ] || { echo "scan_guard: FAIL, no netlist $netlist"; exit 1; }
  design="$netlist scripts/bondpad_70x70.v"
else
  design=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design_json")
fi

# Plusargs of each run, as the design file lists them
declare -A plusargs
while IFS=$'\t' read -r name args; do
  plusargs[$name]=$args
done < <(python3 -c '
import json, sys
for entry in json.load(open(sys.argv[1]))["bench"]["plusargs"]:
    print(entry.split()[0].split("=")[1] + "\t" + entry)' "$design_json")

read -r -a starts <<< "${STARTS:-x random:1 random:2 random:3}"
failed=0
for test in "${tests[@]}"; do
  for start in "${starts[@]}"; do
    log=$out/$test.${start/:/_}.log
    state=()
    [ "$start" = x ] || state=(--two-state="$start" --two-state-module crowberry_rx)
    begin=$(date +%s)
    # shellcheck disable=SC2086
    poppy sim -nospecify -DFUNCTIONAL -DUNIT_DELAY= --timescale 1ns/1ps --threads 4 --seed 1 \
      --cache "$out/cache" --top crowberry_rx_tb "${state[@]}" "${models[@]}" $design $bench \
      ${plusargs[$test]:-+test=$test} +sram_checkers=$macros +period_ns=8.68 > "$log" 2>&1
    status=$?
    verdict=$(tail -n 20 "$log" | grep -E '^BENCH (PASS|FAIL)' | tail -n 1)
    printf '%-12s %-10s %-11s exit %d, %d s\n' "$test" "$start" "${verdict:-no verdict}" "$status" \
      $(( $(date +%s) - begin ))
    if [ "$verdict" != "BENCH PASS" ] || [ $status -ne 0 ]; then
      failed=1
      grep -m 3 -E 'SRAM .*(while scan_en|with an enable)|^ERROR' "$log"
    fi
  done
done
[ $failed -eq 0 ] && echo "scan_guard: PASS" || echo "scan_guard: FAIL"
exit $failed
