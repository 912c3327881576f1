#!/bin/bash
# Usage: held_set_proof.sh [good|bad] [order|filter]. Proves the gather's word order, and the
# filter against its copy with the set register's load condition inverted, or one of the two. The
# bad case must fail both.
set -euo pipefail
repo=$(cd "$(dirname "$0")/../.." && pwd)
case=${1:-good}
tasks=${2:-order filter}
out=$repo/build/proofs/held_set_$case
rm -rf "$out"
mkdir -p "$out"

# The mutant as sign-off draws it: the set register loads when the word bus is idle. The bad
# case takes a filter whose set register ignores headers, and a gather whose word set follows
# the head trigger in every cycle. Both proofs must fail there.
gather=$repo/rtl/stitch_gather.sv
if [ "$case" = good ]; then
  condition='if (!gather_word.valid) begin'
else
  condition='if (gather_word.valid \&\& gather_word.kind != WORD_HEADER) begin'
  gather=$out/stitch_gather.sv
  sed -e 's/^      if (output_valid) begin$/      if (1'"'"'b1) begin/' "$repo/rtl/stitch_gather.sv" > "$gather"
  if cmp -s "$repo/rtl/stitch_gather.sv" "$gather"; then
    echo "held_set_proof: the word set load was not found in rtl/stitch_gather.sv"
    exit 1
  fi
fi
sed -e 's/^module roi_filter$/module roi_filter_mutant/' \
    -e "s/^      if (gather_word.valid) begin\$/      $condition/" \
    "$repo/rtl/roi_filter.sv" > "$out/roi_filter_mutant.sv"
if [ "$(diff "$repo/rtl/roi_filter.sv" "$out/roi_filter_mutant.sv" | grep -c '^>')" -ne 2 ]; then
  echo "held_set_proof: the set register's load was not found in rtl/roi_filter.sv"
  exit 1
fi

# The filter proof is a k-induction, which its lemmas close at depth 4. The bad case searches from
# reset to depth 12 and keeps going after the first lemma fails, so that the claim fails too (step 9).
depth=4
if [ "$case" = bad ]; then
  depth=12
fi

cat > "$out/held_set.sby" <<SBY
[tasks]
order
filter

[options]
mode prove
multiclock on
filter: depth $depth

[engines]
order: abc pdr
filter: smtbmc --keep-going yices

[script]
order: read_slang -D FORMAL $repo/rtl/samoa_roi_pkg.sv $repo/rtl/clock_gate.sv $repo/tests/cases/clock_gate_cell.sv $gather $repo/tests/cases/held_set_proof.sv --top held_set_order
filter: read_slang -D FORMAL $repo/rtl/samoa_roi_pkg.sv $repo/rtl/clock_gate.sv $repo/tests/cases/clock_gate_cell.sv $repo/rtl/roi_filter.sv $out/roi_filter_mutant.sv $repo/tests/cases/held_set_proof.sv --top held_set_filter
order: prep -top held_set_order
filter: prep -top held_set_filter
# The gather's own check that no trigger arrives while three are queued is taken as given, since
# the roi store holds three sets. Its other checks, and the filter's, are left out.
order: chformal -assert -assert2assume a:src=*stitch_gather.sv:138.*
order: chformal -assert -remove a:src=*stitch_gather.sv*
filter: chformal -assert -remove a:src=*roi_filter*.sv*
# Both filters start from the same state, zeros in the registers without a reset.
filter: setundef -zero -init
SBY
cd "$out"
timeout 1200 sby -f held_set.sby $tasks
