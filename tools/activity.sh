#!/usr/bin/env bash
# Switching activity of a netlist under one run of the chip testbench, in Poppy, as SAIF.
# Usage: tools/activity.sh OUT_DIR NETLIST TEST FROM TO [PLUSARG ...]
#   FROM  window start in ns, last:N for the last N core cycles of the run, or figure:NAME for
#         the time that the bench prints as FIGURE NAME
#   TO    window end in ns, figure:NAME, or end for the end of the run
set -u
out=${1:?output folder}
netlist=${2:?netlist}
test=${3:?test}
from=${4:?window start}
to=${5:?window end}
shift 5
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
root=$(cd "$(dirname "$0")/.." && pwd)
period_ns=8.68
threads=${SIM_THREADS:-4}
mkdir -p "$out/cache"
cd "$root"
[ -f "$netlist" ] || { echo "activity: FAIL, no netlist $netlist"; exit 1; }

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
simulate() {
  poppy sim -nospecify -DFUNCTIONAL -DUNIT_DELAY= --timescale 1ns/1ps --threads "$threads" --seed 1 \
    --cache "$out/cache" --top activity_top "${models[@]}" "$@" "${bench[@]}" scripts/activity_top.sv
}

# A window at the end of the run or at the bench's own marks: its times come from the RTL,
# which runs the same cycles as the netlist and takes a fraction of the time.
if [[ $from == last:* || $from == figure:* || $to == figure:* ]]; then
  mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
  simulate "${rtl[@]}" "+test=$test" "$@" "+period_ns=$period_ns" > "$out/$test.rtl.log" 2>&1 \
    || { echo "activity: FAIL, the RTL run of $test failed, see $out/$test.rtl.log"; exit 1; }
  grep -q '^BENCH PASS' "$out/$test.rtl.log" || { echo "activity: FAIL, $test did not pass on the RTL"; exit 1; }
  end_ns=$(awk '/^ACTIVITY end_ns/ { print $3 }' "$out/$test.rtl.log")
  figure() {
    local value
    value=$(awk -v name="$1" '$1 == "FIGURE" && $2 == name { print $3 }' "$out/$test.rtl.log")
    [ -n "$value" ] || { echo "activity: FAIL, the RTL run of $test prints no FIGURE $1" >&2; return 1; }
    echo "$value"
  }
  if [[ $from == last:* ]]; then
    from=$(python3 -c "print(f'{max(0.0, $end_ns - ${from#last:} * $period_ns):.3f}')")
  elif [[ $from == figure:* ]]; then
    from=$(figure "${from#figure:}") || exit 1
  fi
  if [[ $to == figure:* ]]; then
    to=$(figure "${to#figure:}") || exit 1
  fi
  echo "activity: $test ends at $end_ns ns on the RTL, window from $from ns to $to"
fi
window=("+activity_from_ns=$from")
if [ "$to" != end ]; then
  python3 -c "import sys; sys.exit(0 if $to > $from else 1)" \
    || { echo "activity: FAIL, the window ends at $to ns, not after its start at $from ns"; exit 1; }
  window+=("+activity_to_ns=$to")
fi

# Ticks are picoseconds under the 1 ns / 1 ps time scale
ticks=$(python3 -c "print(round($from * 1000))")
start=$(date +%s)
simulate --activity "$out/$test.saif" --activity-scope activity_top.bench.dut --activity-from "$ticks" \
  "$netlist" scripts/bondpad_70x70.v "+test=$test" "$@" "+period_ns=$period_ns" "${window[@]}" > "$out/$test.log" 2>&1
status=$?
grep -E '^ACTIVITY|^BENCH|^test ' "$out/$test.log"
echo "activity: $test on the netlist took $(( $(date +%s) - start )) s"
if [ $status -ne 0 ] || grep -q '^BENCH FAIL' "$out/$test.log" || [ ! -s "$out/$test.saif" ]; then
  echo "activity: FAIL, the netlist run of $test failed (exit $status), see $out/$test.log"
  exit 1
fi
# A window that runs to the end must end on a passing bench
if [ "$to" = end ] && ! grep -q '^BENCH PASS' "$out/$test.log"; then
  echo "activity: FAIL, $test did not pass on the netlist"
  exit 1
fi
