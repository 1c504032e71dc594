#!/usr/bin/env bash
# Builds the chip testbench once and runs every test; run from anywhere.
# Usage: tb/run.sh [test ...]   (default: all tests)
# BENCH_BUILD sets the build folder, BENCH_OPT the C++ optimization (-O1 as
# sign-off uses; -O0 builds the decoder's large functions in far less memory).
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BENCH_BUILD:-$root/build/bench}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
mkdir -p "$build"

all_tests=(workload virus idle mbist resets reset_timing errors matched)
tests=("$@")
[ ${#tests[@]} -eq 0 ] && tests=("${all_tests[@]}")

# Kit models for the pads, the wrapped cells and the SRAM macros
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

bench=(
  "$root/tb/crowberry_rx_tb_pkg.sv"
  "$root/tb/adc_bus_driver.sv"
  "$root/tb/spi_master.sv"
  "$root/tb/irq_monitor.sv"
  "$root/tb/crowberry_rx_tb.sv"
)

cd "$root"
verilator --binary --timing -j 4 --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-UNOPTFLAT -Wno-MODDUP -Wno-ASSIGNIN \
  -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
  --top-module crowberry_rx_tb --Mdir "$build/obj" -o bench \
  -MAKEFLAGS "OPT_FAST=${BENCH_OPT:--O1} OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
  "${models[@]}" rtl/*.sv "${bench[@]}" > "$build/build.log" 2>&1 \
  || { grep -m 5 '^%Error' "$build/build.log"; echo "build failed, see $build/build.log"; exit 1; }

# Plusargs of each run; +period_ns is appended last, as sign-off does
declare -A plusargs=(
  [workload]="+test=workload"
  [virus]="+test=virus"
  [idle]="+test=idle"
  [mbist]="+test=mbist"
  [resets]="+test=resets"
  [reset_timing]="+test=reset_timing +verilator+rand+reset+2"
  [errors]="+test=errors"
  [matched]="+test=matched"
)

failed=0
for test in "${tests[@]}"; do
  log="$build/$test.log"
  # shellcheck disable=SC2086
  "$build/obj/bench" +verilator+seed+1 ${plusargs[$test]} +period_ns=8.68 > "$log" 2>&1
  verdict=$(tail -n 20 "$log" | grep -E '^BENCH (PASS|FAIL)' | tail -n 1)
  seconds=$(grep -oE 'cpu [0-9.]+ s' "$log" | tail -n 1)
  printf '%-14s %-11s %s\n' "$test" "${verdict:-no verdict}" "$seconds"
  [ "$verdict" = "BENCH PASS" ] || failed=1
done
exit $failed
