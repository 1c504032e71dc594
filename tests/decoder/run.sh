#!/usr/bin/env bash
# Decoder unit test at one and two lanes; run from anywhere.
# Usage: tests/decoder/run.sh [test ...]   (default: every test)
#        CORRUPT=1 tests/decoder/run.sh decode   (model word changed, must fail)
#        DECODER_RTL=DIR tests/decoder/run.sh    (decoder sources from DIR, e.g. a mutated copy)
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${DECODER_BUILD:-/var/cache/crowberry/decoder}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
mkdir -p "$build"

all_tests=(decode burst channel_reset decoder_reset decoder_reset_refill requeue_order slot_wait)
tests=("$@")
[ ${#tests[@]} -eq 0 ] && tests=("${all_tests[@]}")

for file in "$root"/tests/cases/decin_{00..11}.hex "$root"/tests/cases/decout_{00..11}.hex; do
  [ -f "$file" ] || { echo "missing $file (make model)"; exit 1; }
done

models=(
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$root/tb/models/sg13g2_slgcp_1.v"
)

rtl=${DECODER_RTL:-$root/rtl}

sources=(
  "$rtl/decoder_pkg.sv"
  "$rtl/decoder.sv"
  "$rtl/decoder_scheduler.sv"
  "$rtl/decoder_loader.sv"
  "$rtl/decoder_sequencer.sv"
  "$rtl/decoder_steering.sv"
  "$rtl/decoder_lane.sv"
  "$rtl/decoder_transpose.sv"
  "$rtl/decoder_store.sv"
  "$rtl/decoder_siso.sv"
  "$rtl/decoder_output.sv"
  "$rtl/sram_256x32.sv"
  "$rtl/sram_256x48.sv"
  "$rtl/clock_gate.sv"
  "$rtl/mbist_collar.sv"
  tests/decoder/decoder_tb.sv
)

cd "$root"
failed=0
for lanes in 1 2; do
  obj="$build/lanes$lanes"
  verilator --binary --timing --assert -j 4 --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-MULTIDRIVEN \
    -DFUNCTIONAL -DUNIT_DELAY= --top-module decoder_tb -GDECODER_LANES="$lanes" \
    --Mdir "$obj" -o decoder_tb -CFLAGS -O1 \
    "${models[@]}" "${sources[@]}" > "$obj.build.log" 2>&1 \
    || { grep -m 5 '^%Error' "$obj.build.log"; echo "build failed, see $obj.build.log"; exit 1; }

  for test in "${tests[@]}"; do
    log="$build/lanes$lanes.$test.log"
    extra=""
    [ "${CORRUPT:-0}" = 1 ] && extra="+corrupt"
    # shellcheck disable=SC2086
    "$obj/decoder_tb" +verilator+seed+1 +test="$test" $extra > "$log" 2>&1
    verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1)
    worst=$(grep -oE 'decode_cycles_worst [0-9]+' "$log" | awk '{print $2}')
    printf 'lanes %s  %-21s %-12s worst %s cycles\n' "$lanes" "$test" "${verdict:-no verdict}" "${worst:--}"
    [ "${verdict%% *}" = "BENCH" ] && [ "$verdict" = "BENCH PASS" ] || failed=1
  done
done
exit $failed
