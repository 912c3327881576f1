#!/bin/bash
# Usage: entry_count_cone.sh [good|bad]. The good case shows that no output of samoa_roi depends on
# the hit count of a table entry, so a fault there cannot be seen at the pins. The bad case
# starts from the entry's end address, whose cone must reach the outputs.
set -euo pipefail
repo=$(cd "$(dirname "$0")/../.." && pwd)
case=${1:-good}
out=$repo/build/proofs/entry_count_$case
rm -rf "$out"
mkdir -p "$out"

# Entry bits [16:4] hold the count and [31:17] the end address.
if [ "$case" = good ]; then
  bits=$(seq 4 16)
else
  bits=17
fi
start=""
for bit in $bits; do
  start="$start w:u_frame_writer.data_w2[$bit]${start:+ %u}"
done

rtl=$(cd "$repo" && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
sources=""
for file in $rtl; do
  sources="$sources $repo/$file"
done

# Every multi-bit cell and net is split into bits, so the output cone follows single bits. The ring
# SRAMs and the clock gate cell stay black boxes, which pass every input to every output.
cat > "$out/cone.ys" <<YS
read_slang $sources $repo/tests/cases/entry_count_cone.sv --top samoa_roi
hierarchy -top samoa_roi
proc
flatten
opt_clean
memory -nomap
opt_clean
splitcells
splitnets -driver
select -assert-min $(echo $bits | wc -w) $start
tee -o $out/cone.txt select -list $start %co*
select -assert-none $start %co* o:* %i
YS
yosys -q -l "$out/cone.log" -s "$out/cone.ys"
echo "entry_count_cone: $(wc -l < "$out/cone.txt") objects in the cone, no output among them"
