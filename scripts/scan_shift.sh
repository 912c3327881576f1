#!/bin/bash
set -euo pipefail

# An argument names the netlist. Without one the final netlist is used, or else one written
# from the placed database.
repo=$(cd "$(dirname "$0")/.." && pwd)
block_build=$repo/build/samoa_roi
out=${SCAN_SHIFT_DIR:-$repo/build/scan_shift}
mkdir -p "$out"
start=$SECONDS

fail() {
  echo "scan_shift: FAIL $*"
  exit 1
}

# NETLIST
if [ $# -gt 0 ]; then
  netlist=$(realpath -m "$1")
  [ -f "$netlist" ] || fail "no netlist $1"
elif [ -f "$block_build/final.v" ]; then
  netlist=$block_build/final.v
elif [ -f "$block_build/place.odb" ]; then
  netlist=$out/place.v
  rm -f "$netlist"
  printf 'read_db %s\nwrite_verilog %s\n' "$block_build/place.odb" "$netlist" > "$out/write_netlist.tcl"
  timeout 300 openroad -no_init -threads 1 -exit "$out/write_netlist.tcl" > "$out/write_netlist.log" 2>&1 ||
    fail "openroad did not write the netlist, see $out/write_netlist.log"
else
  fail "no netlist, neither $block_build/final.v nor $block_build/place.odb exists"
fi
[ -s "$netlist" ] || fail "netlist $netlist is missing or empty"
echo "scan_shift: netlist $netlist"
cd "$repo"

# LIBERTY
libs=$PDK_ROOT/ihp-sg13g2/libs.ref
cell_lib=$libs/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
liberty=("$cell_lib")
for macro in $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))'); do
  liberty+=("$libs/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib")
done
for lib in "${liberty[@]}"; do
  [ -f "$lib" ] || fail "no Liberty file $lib"
done

# CHAINS
# Chains 0 to 7 are on clk and chain 8 on reg_clk.
rm -f "$out/lengths.args" "$out/cells.txt"
trace_args=()
for lib in "${liberty[@]}"; do
  trace_args+=(--liberty "$lib")
done
timeout 120 python3 scripts/scan_chains.py "$netlist" "${trace_args[@]}" --clocks clk,clk,clk,clk,clk,clk,clk,clk,reg_clk \
  --plusargs "$out/lengths.args" --cells "$out/cells.txt" > "$out/trace.log" 2>&1 ||
  { cat "$out/trace.log"; fail "the chain trace stopped, see $out/trace.log"; }
cat "$out/trace.log"
[ -s "$out/lengths.args" ] || fail "the chain trace gave no lengths"

# CELL MODELS
# read_liberty leaves out the clock gate, whose model is in tests/. The SRAMs are empty
# modules, since they are disabled in test mode.
read_libs="read_liberty -ignore_miss_func $cell_lib;"
for lib in "${liberty[@]:1}"; do
  read_libs+=" read_liberty -lib $lib;"
done
used=$(grep -v -x sg13g2_slgcp_1 "$out/cells.txt" | tr '\n' ' ')
timeout 120 yosys -q -l "$out/cells.log" \
  -p "$read_libs setattr -mod -unset blackbox =RM_*; select $used; write_verilog -noattr -selected $out/cells.v" \
  > /dev/null 2>&1 || fail "yosys did not write the cell models, see $out/cells.log"

# BUILD
rm -rf "$out/obj"
timeout 600 verilator --binary --timing -j 2 --timescale 1ns/1ps --top-module scan_shift_tb \
  -Wno-fatal -Wno-lint -Wno-style -Mdir "$out/obj" \
  tests/scan_shift_tb.sv tests/scan_shift_cells.v "$out/cells.v" "$netlist" > "$out/build.log" 2>&1 ||
  { grep "^%Error" "$out/build.log" | head -20; fail "Verilator build failed or timed out, see $out/build.log"; }

# SHIFT
status=0
# shellcheck disable=SC2046
timeout 300 "$out/obj/Vscan_shift_tb" $(cat "$out/lengths.args") > "$out/sim.log" 2>&1 || status=$?
grep -v "^- " "$out/sim.log" || true
[ "$status" -eq 0 ] || fail "simulation exited with status $status, see $out/sim.log"
grep -q "^SCAN SHIFT DONE" "$out/sim.log" || fail "simulation did not finish, see $out/sim.log"

# RESULT
# The nine chains count one each, and the netlist's own checks (every scan flip-flop on a
# chain, every cell with a Liberty view) count as one more.
failed=$(cat "$out/trace.log" "$out/sim.log" | { grep -oE "^FAIL (chain [0-9]+|netlist)" || true; } | sort -u | wc -l)
echo "scan_shift: $((10 - failed)) passed, $failed failed"
echo "scan_shift: $((SECONDS - start)) s"
if grep -q "^FAIL" "$out/trace.log" "$out/sim.log"; then
  exit 1
fi
