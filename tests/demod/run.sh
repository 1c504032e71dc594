#!/usr/bin/env bash
# Demodulator and ADC capture unit tests
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/tests/demod}
mkdir -p "$build"

sources=(
  "$root/tb/models/sg13g2_slgcp_1.v"
  "$root/rtl/clock_gate.sv"
  "$root/rtl/sync_2ff.sv"
  "$root/rtl/adc_capture.sv"
  "$root/rtl/demod_cordic.sv"
  "$root/rtl/demod_multiplier.sv"
  "$root/rtl/demod_datapath.sv"
  "$root/rtl/demod_energy.sv"
  "$root/rtl/demod_timing.sv"
  "$root/rtl/demod_freq_loop.sv"
  "$root/rtl/demod_sync.sv"
  "$root/rtl/demod_packer.sv"
  "$root/rtl/channel_demod.sv"
  "$root/tests/demod/gfsk_source.sv"
  "$root/tests/demod/demod_tb.sv"
)
for file in "${sources[@]}"; do
  if [[ ! -f $file ]]; then
    echo "missing source $file"
    exit 1
  fi
done

# Build
verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module demod_tb --Mdir "$build/obj" -o demod_tb "${sources[@]}" > "$build/build.log" 2>&1 || {
  tail -n 30 "$build/build.log"
  exit 1
}

# Parse check of the RTL with the slang front end
yosys -q -p "read_slang --top channel_demod $root/rtl/channel_demod.sv $root/rtl/demod_*.sv $root/rtl/clock_gate.sv $root/tb/models/sg13g2_slgcp_1.v; hierarchy -check; stat" \
  > "$build/yosys_demod.log" 2>&1 || {
  tail -n 20 "$build/yosys_demod.log"
  exit 1
}
yosys -q -p "read_slang --top adc_capture $root/rtl/adc_capture.sv $root/rtl/sync_2ff.sv $root/rtl/clock_gate.sv $root/tb/models/sg13g2_slgcp_1.v; hierarchy -check" \
  > "$build/yosys_capture.log" 2>&1 || {
  tail -n 20 "$build/yosys_capture.log"
  exit 1
}
echo "parse: read_slang accepted channel_demod and adc_capture"

passed=0
failed=0

# run NAME EXPECT REASON ARGS...: EXPECT is pass or fail, and a failing run
# must print REASON
run() {
  local name=$1
  local expect=$2
  local reason=$3
  shift 3
  local log="$build/$name.log"
  local verdict=fail
  "$build/obj/demod_tb" "$@" > "$log" 2>&1 || true
  if grep -q -x "BENCH PASS" "$log" && ! grep -q -E "BENCH FAIL|Assertion failed|%Error" "$log"; then
    verdict=pass
  fi
  grep -E "^(FIGURE|capture|block|ERROR)|Assertion failed" "$log" | sed "s/^/  /" | head -n 20
  if [[ $verdict == fail && $expect == fail ]] && ! grep -q -e "$reason" "$log"; then
    verdict="fail without '$reason'"
  fi
  if [[ $verdict == "$expect" ]]; then
    echo "ok   $name (expected $expect)"
    passed=$((passed + 1))
  else
    echo "MISS $name (expected $expect, got $verdict, log $log)"
    failed=$((failed + 1))
  fi
}

# Channels 0 and 1 at sigma 40, channels 2 and 3 at sigma 100; +40, -40, +40, -40 kHz
run nominal pass - +seed=1 +adc_ppm=0
run adc_fast pass - +seed=2 +adc_ppm=100
run adc_slow pass - +seed=3 +adc_ppm=-100
run clean pass - +seed=4 +adc_ppm=0 +sigma0=0 +sigma1=0 +sigma2=0 +sigma3=0 +offset0=0 +offset1=0 +offset2=0 +offset3=0 +limit2=0 +limit3=0 +limit0=0 +limit1=0
run frame_glitch pass - +seed=5 +adc_ppm=37 +frame_glitch=20000
run adc_soft_reset pass - +seed=8 +adc_ppm=-60 +adc_reset_at=300
run disable_mid_block pass - +seed=10 +disable_channel=3

# Checks that must fail
run wrong_body fail "ERROR channel 1: 4096 bit errors" +seed=6 +corrupt=1
run wrong_frame fail "ERROR capture: frame" +seed=9 +capture_corrupt=1000
run overrun fail "schedule_overrun" +seed=7 +adc_ppm=200000

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
