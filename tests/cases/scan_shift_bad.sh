#!/bin/bash
set -euo pipefail

# Each defect that scan_shift_bad.py writes into a copy of the netlist must be reported, by
# the chain trace and by the shift.
repo=$(cd "$(dirname "$0")/../.." && pwd)
block_build=$repo/build/samoa_roi
out=$repo/build/scan_shift_bad
rm -rf "$out"
mkdir -p "$out"
cd "$repo"

# GOOD NETLIST
if [ -f "$block_build/final.v" ]; then
  good=$block_build/final.v
elif [ -f "$block_build/place.odb" ]; then
  good=$out/place.v
  printf 'read_db %s\nwrite_verilog %s\n' "$block_build/place.odb" "$good" > "$out/write_netlist.tcl"
  timeout 300 openroad -no_init -threads 1 -exit "$out/write_netlist.tcl" > "$out/write_netlist.log" 2>&1 ||
    { echo "scan-shift-bad: openroad did not write the netlist, see $out/write_netlist.log"; exit 1; }
else
  echo "scan-shift-bad: no netlist, neither $block_build/final.v nor $block_build/place.odb exists"
  exit 1
fi

# BAD NETLIST
libs=$PDK_ROOT/ihp-sg13g2/libs.ref
liberty=(--liberty "$libs/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib")
for macro in $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))'); do
  liberty+=(--liberty "$libs/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib")
done
python3 tests/cases/scan_shift_bad.py "$good" "$out/bad.v" "${liberty[@]}"

# SHIFT
status=0
SCAN_SHIFT_DIR=$out/run bash scripts/scan_shift.sh "$out/bad.v" > "$out/scan_shift.log" 2>&1 || status=$?
cat "$out/scan_shift.log"
if [ "$status" -eq 0 ]; then
  echo "scan-shift-bad: the bad netlist passed"
  exit 1
fi

expected=(
  "^FAIL chain 3 is broken after 100 flip-flops"
  "^FAIL chain 3 on clk and reg_clk: scan_out\[3\] is stuck"
  "^FAIL chain 5 inverts, at scan_bad_inverter"
  "^FAIL chain 5 on clk and reg_clk: scan_out\[5\] is scan_in\[5\] inverted"
  "^FAIL chain 0 crosses a clock"
  "^FAIL chain 0 shifts on both clocks but not on clk alone"
  "^FAIL chain 8 crosses a clock"
  "^FAIL chain 8 shifts on both clocks but not on reg_clk alone"
  "^FAIL netlist: [0-9]+ scan flip-flops are on no chain"
  "^chain 6 shifts through [0-9]+ flip-flops on clk"
  "^SCAN SHIFT DONE"
)
missing=0
for pattern in "${expected[@]}"; do
  if ! grep -q -E "$pattern" "$out/scan_shift.log"; then
    echo "scan-shift-bad: no line matches '$pattern'"
    missing=1
  fi
done
if [ "$missing" -ne 0 ]; then
  exit 1
fi
echo "scan-shift-bad: every defect reported"
