#!/bin/bash
# Usage: gate_duty.sh. Runs the bench's workload test on the RTL with a monitor bound to every
# clock gate, and writes each gate's enable duty to build/gate_duty/duty.txt.
set -euo pipefail
repo=$(cd "$(dirname "$0")/../.." && pwd)
out=$repo/build/gate_duty
rm -rf "$out"
mkdir -p "$out"

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mapfile -t rtl < <(cd "$repo" && python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
mapfile -t bench < <(cd "$repo" && python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["files"]))')
period=$(cd "$repo" && python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

sources=(
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$cells/sg13g2_udp.v"
  "$cells/sg13g2_stdcell.v"
)
for file in "${rtl[@]}" "${bench[@]}"; do
  sources+=("$repo/$file")
done
sources+=("$repo/tests/gate_duty/gate_duty_monitor.sv")

# BUILD
# The sign-off bench's Verilator options, with the monitor as one more source.
cd "$repo"
if ! verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
       -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --Mdir "$out/obj" --cc --main --exe \
       --top-module samoa_roi_tb -o bench --x-initial unique --x-assign unique "${sources[@]}" \
       > "$out/build.log" 2>&1 \
   || ! make -s -C "$out/obj" -f Vsamoa_roi_tb.mk -j "${GATE_DUTY_JOBS:-2}" OPT_FAST=-O1 OPT_GLOBAL=-O1 \
       >> "$out/build.log" 2>&1; then
  echo "gate_duty: build failed, see $out/build.log"
  exit 1
fi

# WORKLOAD
status=0
"$out/obj/bench" +verilator+seed+1 +test=workload +period_ns="$period" > "$out/workload.log" 2>&1 || status=$?

# The monitors print after the bench's verdict, so the verdict is the last line before them.
verdict=$(grep -v -e "^GATE_DUTY " -e "^- " "$out/workload.log" | tail -n 1)
if [ "$status" -ne 0 ] || [ "$verdict" != "BENCH PASS" ] \
   || grep -q -e "^BENCH FAIL" -e "Assertion failed" "$out/workload.log"; then
  echo "gate_duty: the workload test did not pass (exit $status), see $out/workload.log"
  exit 1
fi

# DUTY TABLE
# One line a gate: instance, cycles with the enable high, cycles, duty
{
  printf "%-56s %9s %9s %7s\n" "# gate" "enabled" "cycles" "duty"
  grep "^GATE_DUTY " "$out/workload.log" \
    | awk '{ sub(/^samoa_roi_tb\.dut\./, "", $2); sub(/\.u_duty$/, "", $2);
             printf "%-56s %9d %9d %7.4f\n", $2, $3, $4, ($4 > 0 ? $3 / $4 : 0) }' \
    | sort
} > "$out/duty.txt"
gates=$(grep -c -v "^#" "$out/duty.txt" || true)
if [ "$gates" -eq 0 ]; then
  echo "gate_duty: no clock gate reported, see $out/workload.log"
  exit 1
fi
echo "gate_duty: $gates clock gates, duty in $out/duty.txt"
