#!/usr/bin/env bash
# Host path unit tests: SPI port, register file, interrupt and memory buffers
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${HOST_BUILD:-/var/cache/crowberry/host/run}
rtl=${HOST_RTL:-$root/rtl}
sram_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"
cd "$root"

passed=0
failed=0

record() {
  if [ "$2" -eq 0 ]; then
    passed=$((passed + 1))
    echo "pass $1"
  else
    failed=$((failed + 1))
    echo "FAIL $1"
  fi
}

# Simulations, each also from a random start state
for bench in host_tb channel_buffer_tb; do
  verilator --binary --timing -j 4 --output-split-cfuncs 0 -Wno-fatal -Wno-lint -Wno-style \
    --x-assign unique --x-initial unique +define+FUNCTIONAL \
    --top-module "$bench" --Mdir "$build/$bench" -o "$bench" \
    -y "$rtl" -y "$root/tb/models" -y "$sram_models" \
    "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "tests/host/$bench.sv" > "$build/$bench.build.log" 2>&1
  built=$?
  for start in zero random; do
    log=$build/$bench.$start.log
    if [ $built -ne 0 ]; then
      tail -20 "$build/$bench.build.log"
      record "$bench $start" 1
      continue
    fi
    options="+verilator+rand+reset+0"
    [ $start = random ] && options="+verilator+rand+reset+2 +verilator+seed+17"
    "$build/$bench/$bench" $options > "$log" 2>&1
    status=$?
    grep -q "MISS\|FAIL\|%Error" "$log" && status=1
    grep -q " passed, 0 failed$" "$log" || status=1
    grep "MISS\|^FAIL\|least settle\|held for" "$log"
    record "$bench $start" $status
  done
done

# Synthesis front end must read every unit
# Kit cells and macros are read as black boxes from their Liberty views.
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
libraries="read_liberty -lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib;"
for macro in 512x32 512x64; do
  libraries="$libraries read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${macro}_c2_bm_bist_typ_1p20V_25C.lib;"
done
files=""
for module in spi_port registers interrupt frame_buffer channel_buffer sync_2ff sram_512x32 sram_512x64 clock_gate mbist_collar; do
  files="$files $rtl/$module.sv"
done
for unit in spi_port registers interrupt frame_buffer channel_buffer; do
  log=$build/yosys_$unit.log
  yosys -p "$libraries read_slang $files --top $unit; hierarchy -top $unit; proc; check -assert; stat" > "$log" 2>&1
  record "read_slang $unit" $?
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
