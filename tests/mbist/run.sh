#!/usr/bin/env bash
# Builds and runs the SRAM wrapper and BIST unit test, then checks that the
# guard monitor catches a collar that drops A_BIST_EN next to a live access.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-/var/cache/crowberry/infra/mbist}
sram_models=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

rtl=(
  "$root/rtl/clock_gate.sv"
  "$root/rtl/mbist_collar.sv"
  "$root/rtl/mbist_controller.sv"
  "$root/rtl/sram_512x64.sv"
)
models=(
  "$root/tb/models/sg13g2_slgcp_1.v"
  "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$sram_models/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
)

build_and_run() {
  local name=$1
  shift
  local folder="$build/$name"
  mkdir -p "$folder"
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    +define+FUNCTIONAL --top-module sram_mbist_tb -Mdir "$folder/obj" \
    "$@" "${models[@]}" "$root/tests/mbist/sram_mbist_tb.sv" > "$folder/build.log" 2>&1 \
    || { echo "$name: build failed, see $folder/build.log"; return 2; }
  "$folder/obj/Vsram_mbist_tb" > "$folder/run.log" 2>&1 || true
  grep -q "^TEST PASS" "$folder/run.log"
}

# Design as written
if build_and_run design "${rtl[@]}"; then
  grep -E "^BIST run" "$build/design/run.log"
  echo "design: TEST PASS"
else
  tail -n 20 "$build/design/run.log" 2>/dev/null || true
  echo "design: TEST FAIL"
  exit 1
fi

# Collar that releases A_BIST_EN in the cycle after its last access
mkdir -p "$build/bad_guard"
sed 's/state <= DRAIN;/state <= LEAVE; macro_bist_en <= 1'"'"'b0;/' "$root/rtl/mbist_collar.sv" \
  > "$build/bad_guard/mbist_collar.sv"
if cmp -s "$root/rtl/mbist_collar.sv" "$build/bad_guard/mbist_collar.sv"; then
  echo "bad_guard: the edit did not apply"
  exit 1
fi
bad_rtl=("${rtl[@]}")
bad_rtl[1]="$build/bad_guard/mbist_collar.sv"
if build_and_run bad_guard "${bad_rtl[@]}"; then
  echo "bad_guard: the broken collar passed"
  exit 1
fi
if ! grep -q "GUARD VIOLATION" "$build/bad_guard/run.log"; then
  echo "bad_guard: failed without a guard violation"
  exit 1
fi
grep -m 1 "GUARD VIOLATION" "$build/bad_guard/run.log"
echo "bad_guard: caught as expected"
echo "1 passed, 0 failed"
