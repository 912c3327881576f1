#!/bin/bash
set -euo pipefail

# An optional argument names another tree of the same layout to check, such as a modified copy.
# XCHECK_NETLIST names a gate-level netlist to check instead of the RTL.
repo=$(cd "$(dirname "$0")/.." && pwd)
root=$(cd "${1:-$repo}" && pwd)
out=$repo/${XCHECK_DIR:-build/xcheck}
rm -rf "$out"
mkdir -p "$out"

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
rtl=$(cd "$root" && python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')

# The bench comes first so that its timescale also covers the RTL files.
sources=("$repo/tests/xcheck_tb.sv")
if [ -n "${XCHECK_NETLIST:-}" ]; then
  sources+=("$XCHECK_NETLIST")
else
  while read -r file; do
    sources+=("$root/$file")
  done <<< "$rtl"
fi
sources+=(
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$cells/sg13g2_udp.v"
  "$cells/sg13g2_stdcell.v"
)

defines=(-DFUNCTIONAL)
if [ -n "${XCHECK_NETLIST:-}" ]; then
  defines+=(-DXCHECK_NETLIST)
fi
if ! iverilog -g2012 "${defines[@]}" -s xcheck_tb -o "$out/xcheck.vvp" "${sources[@]}" > "$out/build.log" 2>&1; then
  grep -v "sorry: ifnone with an edge-sensitive path" "$out/build.log" | head -40
  echo "xcheck: build failed, see $out/build.log"
  exit 1
fi

status=0
timeout 600 vvp -n "$out/xcheck.vvp" > "$out/sim.log" 2>&1 || status=$?
cat "$out/sim.log"
if [ "$status" -ne 0 ]; then
  echo "xcheck: simulation exited with status $status"
  exit 1
fi
# An assertion that fails in the RTL counts as a failure of the run.
if grep -q -E "^(ERROR|FATAL)" "$out/sim.log"; then
  echo "xcheck: assertion failed during the run"
  exit 1
fi
if grep -q "^XCHECK FAIL" "$out/sim.log" || ! grep -q "^XCHECK PASS" "$out/sim.log"; then
  echo "xcheck: failed"
  exit 1
fi
