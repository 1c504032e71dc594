#!/usr/bin/env bash
# Compares the RTL with copies that carry the changes of the sign-off mutants
# that no bench run catches; run from anywhere.
# Usage: tests/survivors/run.sh   (SURVIVORS_BUILD sets the build folder)
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/survivors
build=${SURVIVORS_BUILD:-/var/cache/crowberry/survivors}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
rm -rf "$build"
mkdir -p "$build"
cd "$root"

failed=0

# A copy of rtl/ in build/NAME with literal replacements; each must match once
change() {
  local name=$1 file=$2
  shift 2
  rm -rf "${build:?}/$name"
  cp -r rtl "$build/$name"
  python3 - "$build/$name/$file" "$@" <<'EOF' || { echo "FAIL $name: change does not apply to $file"; exit 1; }
import sys
path = sys.argv[1]
text = open(path).read()
pairs = sys.argv[2:]
for old, new in zip(pairs[0::2], pairs[1::2]):
    if text.count(old) != 1:
        sys.exit(1)
    text = text.replace(old, new)
open(path, "w").write(text)
EOF
}

# Survivors of the draw, numbers 1, 29, 93, 97, 101 and 108 in mutants.csv
change siso_sign decoder_siso.sv \
  "      sign_q <= 1'b0;
" "" \
  "      sign_q <= out_sign;
" "" \
  "  // Output stage 2: competitor" "  always_ff @(posedge clk) sign_q <= out_sign;

  // Output stage 2: competitor"
change bank_c_read sram_256x32.sv "func_read_pending <= access && !we;" "func_read_pending <= 1'b1;"
change output_row decoder_output.sv "      row <= '0;
      quarter <= '0;
      reads_done <= 1'b0;
      in_flight" "      quarter <= '0;
      reads_done <= 1'b0;
      in_flight"
change loader_word decoder_loader.sv "      if (word == 9'd255) begin
        reading <= 1'b0;
      end
    end
  end" "      if (word == 9'd255) begin
        reading <= 1'b0;
      end
    end else begin
      word[8] <= !word[8];
    end
  end"
change frame_read_gate sram_512x32.sv ".enable(func_read_pending || " ".enable(1'b1 || "
change lane_snapshot decoder_lane.sv "assign snapshot = deciding && step == 5'd16;" "assign snapshot = deciding && step != 5'd16;"

# Controls, which must differ
change siso_decision decoder_siso.sv "decision_q <= sign_q ^ decision_flip;" "decision_q <= sign_q;"
change frame_read_data sram_512x32.sv "sram_rdata_q <= macro_dout;" "sram_rdata_q <= ~macro_dout;"
change loader_last decoder_loader.sv "reading && word == 9'd255};" "reading && word == 9'd254};"
change output_overflow decoder_output.sv "state == WAIT_SLOT && !waiting_reported;" "state == WAIT_SLOT && waiting_reported;"

# Decoder unit bench with write traces, random start, both lane counts
decoder_traces() {
  local name=$1 source=$2 lanes test obj
  for lanes in 1 2; do
    obj=$build/$name.decoder$lanes
    verilator --binary --timing --assert -j 1 --timescale 1ns/1ps \
      -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-MULTIDRIVEN \
      -DFUNCTIONAL -DUNIT_DELAY= --top-module decoder_tb -GDECODER_LANES="$lanes" \
      --Mdir "$obj" -o decoder_tb -CFLAGS -O1 -MAKEFLAGS -j1 \
      "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
      "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v" \
      "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
      tb/models/sg13g2_slgcp_1.v \
      "$source"/decoder_pkg.sv "$source"/decoder.sv "$source"/decoder_scheduler.sv "$source"/decoder_loader.sv \
      "$source"/decoder_sequencer.sv "$source"/decoder_steering.sv "$source"/decoder_lane.sv \
      "$source"/decoder_transpose.sv "$source"/decoder_store.sv "$source"/decoder_siso.sv "$source"/decoder_output.sv \
      "$source"/sram_256x32.sv "$source"/sram_256x48.sv "$source"/clock_gate.sv "$source"/mbist_collar.sv \
      tests/decoder/decoder_tb.sv "$here/trace.sv" > "$obj.build.log" 2>&1 || { echo "build failed: $obj.build.log"; return 1; }
    for test in decode burst channel_reset decoder_reset decoder_reset_refill requeue_order slot_wait; do
      "$obj/decoder_tb" +verilator+seed+1 +verilator+rand+reset+2 +test="$test" > "$obj.$test.log" 2>&1
      grep -E '^BENCH (PASS|FAIL)' "$obj.$test.log" | tail -n 1 | sed "s/^/$test: /"
      grep '^TRACE' "$obj.$test.log"
    done
  done > "$build/$name.decoder.trace"
}

# Host unit bench (SPI, registers, frame buffer) with frame-buffer read traces
host_traces() {
  local name=$1 source=$2 start options obj
  obj=$build/$name.host
  verilator --binary --timing -j 1 -MAKEFLAGS -j1 --output-split-cfuncs 0 -Wno-fatal -Wno-lint -Wno-style \
    --x-assign unique --x-initial unique +define+FUNCTIONAL --top-module host_tb --Mdir "$obj" -o host_tb \
    -y "$source" -y tb/models -y "$kit/sg13g2_sram/verilog" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    tests/host/host_tb.sv "$here/trace.sv" > "$obj.build.log" 2>&1 || { echo "build failed: $obj.build.log"; return 1; }
  for start in zero random; do
    options="+verilator+rand+reset+0"
    [ $start = random ] && options="+verilator+rand+reset+2 +verilator+seed+17"
    # shellcheck disable=SC2086
    "$obj/host_tb" $options > "$obj.$start.log" 2>&1
    grep -E ' passed, [0-9]+ failed$' "$obj.$start.log" | sed "s/^/$start: /"
    grep '^TRACE' "$obj.$start.log"
  done > "$build/$name.host.trace"
}

# Same traces as the RTL's (expect same) or not (expect differs)
compare() {
  local name=$1 bench=$2 expect=$3 result writes
  writes=$(grep -c '^TRACE' "$build/rtl.$bench.trace")
  if [ "$writes" -lt 400 ]; then
    echo "FAIL rtl: only $writes traced accesses in the $bench bench"
    failed=1
    return
  fi
  if cmp -s "$build/rtl.$bench.trace" "$build/$name.$bench.trace"; then
    result=same
  else
    result=differs
  fi
  if [ "$result" = "$expect" ]; then
    printf 'pass %-16s %-8s %-8s over %s traced accesses\n' "$name" "$bench" "$result" "$writes"
  else
    printf 'FAIL %-16s %-8s %-8s, expected %s\n' "$name" "$bench" "$result" "$expect"
    failed=1
  fi
}

decoder_traces rtl rtl || failed=1
host_traces rtl rtl || failed=1
grep -q 'BENCH FAIL' "$build/rtl.decoder.trace" && { echo "FAIL rtl: decoder unit bench"; failed=1; }
grep -q ' [1-9][0-9]* failed$' "$build/rtl.host.trace" && { echo "FAIL rtl: host unit bench"; failed=1; }

for name in siso_sign bank_c_read output_row loader_word lane_snapshot siso_decision; do
  decoder_traces $name "$build/$name" || failed=1
done
for name in frame_read_gate frame_read_data; do
  host_traces $name "$build/$name" || failed=1
done

compare siso_sign decoder same
compare bank_c_read decoder same
compare output_row decoder same
compare loader_word decoder same
compare lane_snapshot decoder same
compare siso_decision decoder differs
compare frame_read_gate host same
compare frame_read_data host differs

# Proofs of the loader and the output pass against their changed copies
prove() {
  local name=$1 module=$2 top=$3 expect=$4 work result
  work=$build/$name.proof
  mkdir -p "$work"
  sed "s/^module $module\b/module ${module}_rtl/" rtl/$module.sv > "$work/rtl.sv"
  sed "s/^module $module\b/module ${module}_changed/" "$build/$name/$module.sv" > "$work/changed.sv"
  cp "$here/$top.sv" "$work/"
  cat > "$work/$name.sby" <<EOF
[options]
mode prove

[engines]
abc pdr

[script]
read -formal rtl.sv changed.sv $top.sv
prep -top $top

[files]
rtl.sv
changed.sv
$top.sv
EOF
  (cd "$work" && timeout 600 sby -f "$name.sby" > sby.log 2>&1)
  result=$(grep -oE 'DONE \((PASS|FAIL)' "$work/sby.log" | tail -n 1 | cut -d'(' -f2)
  if [ "$result" = "$expect" ]; then
    printf 'pass %-16s proof    %s\n' "$name" "$result"
  else
    printf 'FAIL %-16s proof    %s, expected %s (%s)\n' "$name" "${result:-no answer}" "$expect" "$work/sby.log"
    failed=1
  fi
}

prove loader_word decoder_loader loader_equal PASS
prove loader_last decoder_loader loader_equal FAIL
prove output_row decoder_output output_equal PASS
prove output_overflow decoder_output output_equal FAIL

exit $failed
