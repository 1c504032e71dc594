#!/usr/bin/env bash
# Memory BIST on a netlist in Poppy, once as built and once with one macro's read data bit stuck at
# 0 in a scratch copy, which the clean BIST run must report on that macro alone.
# Usage: tools/mbist_fault.sh OUT_DIR NETLIST [INSTANCE INDEX BIT]
#   INSTANCE  macro instance (default the C1 bank), INDEX its BIST_STATUS fail_map bit, BIT the data bit
set -u
out=${1:?output folder}
netlist=${2:?netlist}
instance=${3:-u_core.u_decoder.g_bank[1].u_c.u_macro}
index=${4:-5}
bit=${5:-5}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
root=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$out/cache"
cd "$root"
[ -f "$netlist" ] || { echo "mbist_fault: FAIL, no netlist $netlist"; exit 1; }

# Macro master of the instance, and a wrapper of it with the stuck bit
master=$(grep -F " \\$instance " "$netlist" | awk '{ print $1; exit }')
[[ $master == RM_IHPSG13_* ]] || { echo "mbist_fault: FAIL, no macro $instance in $netlist"; exit 1; }
python3 - "$kit/sg13g2_sram/verilog/$master.v" "$master" "$bit" > "$out/stuck_macro.v" <<'EOF' \
  || { echo "mbist_fault: FAIL, cannot write the faulty macro"; exit 1; }
import re, sys
model, master, bit = sys.argv[1], sys.argv[2], int(sys.argv[3])
text = open(model).read()
ports = re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*(\w+)\s*;", text, re.M)
if not any(name == "A_DOUT" for _, _, name in ports):
    sys.exit(1)
names = [name for _, _, name in ports]
print(f"module {master}_stuck ({', '.join(names)});")
for direction, width, name in ports:
    print(f"  {direction} {width or ''} {name};")
width = next(w for _, w, n in ports if n == "A_DOUT")
print(f"  wire {width} read_data;")
connections = ", ".join(f".{n}({'read_data' if n == 'A_DOUT' else n})" for n in names)
print(f"  {master} u_macro ({connections});")
bits = int(width.strip("[").split(":")[0]) + 1
print(f"  assign A_DOUT = read_data & ~({bits}'d1 << {bit});")
print("endmodule")
EOF
awk -v name="\\$instance" -v master="$master" '
  !done && $1 == master && $2 == name { sub(master, master "_stuck"); done = 1 }
  { print }' "$netlist" > "$out/faulty.v"
grep -q "^ *${master}_stuck " "$out/faulty.v" || { echo "mbist_fault: FAIL, the scratch netlist kept $instance"; exit 1; }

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
mapfile -t bench < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["files"]))')
run() {
  local name=$1
  shift
  local start
  start=$(date +%s)
  poppy sim -nospecify -DFUNCTIONAL -DUNIT_DELAY= --timescale 1ns/1ps --threads "${SIM_THREADS:-4}" --seed 1 \
    --cache "$out/cache" --top crowberry_rx_tb "${models[@]}" "$@" scripts/bondpad_70x70.v "${bench[@]}" \
    +test=mbist +period_ns=8.68 > "$out/$name.log" 2>&1
  echo "mbist_fault: $name run exit $?, $(grep -E '^BENCH (PASS|FAIL)' "$out/$name.log" | tail -1), $(( $(date +%s) - start )) s"
}

# As built, BIST must pass
run built "$netlist"
grep -q '^BENCH PASS' "$out/built.log" || { echo "mbist_fault: FAIL, test=mbist fails on $netlist as built"; exit 1; }

# With the stuck bit, the clean run must report a fail on that macro alone
run stuck "$out/faulty.v" "$out/stuck_macro.v"
status=$(grep -o 'mbist: clean BIST_STATUS is 0x[0-9a-f]*' "$out/stuck.log" | head -1 | awk '{ print $NF }')
grep -E 'mbist: clean BIST_STATUS' "$out/stuck.log" | head -1
expected=$(printf '0x%08x' $(( (1 << 1) | (1 << 3) | (1 << (16 + index)) )))
if grep -q '^BENCH FAIL' "$out/stuck.log" && [ "$status" = "$expected" ]; then
  echo "mbist_fault: $instance with data bit $bit stuck at 0 gives BIST_STATUS $status, fail_map bit $index alone"
  echo "mbist_fault: PASS"
else
  echo "mbist_fault: FAIL, the stuck bit gave BIST_STATUS ${status:-none}, expected $expected and a failing bench"
  exit 1
fi
