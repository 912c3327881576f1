# Samoa-ROI

Samoa-ROI is the double-frame region-of-interest resolver of a DEPFET vertex-detector data
concentrator. It takes the zero-suppressed hits of one sensor module (768 rows by 256 columns,
192 row groups of four rows, a frame every 20 us) from four 32-bit links, keeps the last three
frames in a ring of twelve 512x64 SRAM banks with three 256x32 pointer tables, and for each
trigger sends the hits of one integration period that lie in the trigger's rectangles (up to 18)
as an event frame on a 64-bit stream. It is a flat block in IHP SG13G2, built for 113 MHz, and its
117.5 MHz revision is made by timing ECO rounds on the routed 113 MHz database.

![Routed layout, 4.96 mm by 1.06 mm](runs/route-third.png)

The picture is the GDS of the closing run (runs/route-third.rst): twelve ring banks in two rows,
the three pointer tables in one row across the channel, split by the center gap.

## Status

The RTL is frozen from commit b723405 (doc/spec.rst, RTL freeze). The netlist is frozen from
commit d526ec0: `make signoff SIGNOFF_FLAGS=--record` from an empty build folder in a clean
clone of that commit (run signoff-4) built the 113 MHz database that the 117.5 MHz ECO starts
from (doc/eco.rst). That run signed off the 113 MHz design: SIGNOFF PASS for samoa_roi in both
modes at every corner, with the project's own checks passing. The 117.5 MHz revision is not
signed off yet: in the same run its sign-off (eco-4) failed only on the frozen clock tree,
because the ECO's fence step had moved two clock delay cells by one row. That step is mended
(commit 2905851), and the revision's sign-off runs again on the same 113 MHz database.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, 4,096-hit event | at most 2,260 cycles | 2,067 cycles | signoff-4, bench `workload` |
| Read latency without contention | at most 8 cycles | 7 cycles | signoff-4, bench `workload` |
| Setup, 113 MHz, slow corner | WNS 0 or better | +0.020 ns | signoff-4 |
| Setup, 117.5 MHz, slow corner | WNS 0 or better | +0.055 ns in the round's own extraction | eco-4, round 1 |
| Hold, both corners | 0 or better | +0.046 ns (fast corner), +0.116 ns (slow) | signoff-4 |
| Static IR drop | 3% per rail | 0.15% (1.8 mV) at 68.0 mW on the workload (typical corner) | signoff-4 |
| Cells | 31,000 planned | 33,741 logic cells at synthesis (+8.8%), 48,083 placed | signoff-4 |
| ECO instances touched | at most 4% | 0.03% (15 instances) | eco-4, round 1 |
| Outline | die at most 5,250,000 um2 | 4,957.92 by 1,058.40 um, 5,247,463 um2 | signoff-4 |

signoff-4 is `signoff run signoff/samoa_roi.toml --record` inside that `make signoff`, on the
layout built in the same run (runs/route-third.rst). eco-4 is `signoff run
signoff/samoa_roi_eco.toml --record` on the revision that the same run built with its one ECO
round. Routing, DRC and LVS are clean in both, and the flow takes 43 minutes from an empty build
folder to GDS on 8 threads.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; top `samoa_roi` |
| tb/ | self-checking top-level bench and its reference model |
| doc/ | specification, interface, floorplan, integration notes, design review, test plan |
| constraints/ | SDC for the modes `func` and `shift`, and the flow's own mode |
| flow/ | the Tcl flow library, the block's setup, floorplan, pins, grid and clock tree, and the views |
| eco/ | the timing ECO rounds of the 117.5 MHz revision |
| signoff/ | sign-off configurations of both revisions, the locked limits and the pending list |
| scripts/ | the project's own checks |
| runs/ | run table and records |

## Tools

The project needs the machine's EDA tools on PATH: the `signoff` command (the project's sign-off),
Verilator 5, Icarus Verilog 13, Yosys with read_slang, OpenROAD and KLayout, with the IHP SG13G2
PDK in `$PDK_ROOT`. `make` builds every result under `build/` from the committed files.

## Tests

The test command is `.ci/run`, which runs:

- `make ci-bench`: `signoff run signoff/samoa_roi.toml --only lock,design,bench,coverage,mutants`
- `make place`: synthesis, floorplan and placement (5 minutes on 8 threads)
- `make ci-early`: `signoff run signoff/samoa_roi.toml --early build/samoa_roi/place.odb`
- `make ci-floorplan`: the floorplan and scan check on the placed database, and its bad case
- `make xcheck`: the four-state reset simulation
- `make proofs`: the output-cone check and the SBY proofs of the two mutants that the pins
  cannot show, each with its bad case (doc/testplan.rst, Surviving mutants)

A run of `.ci/run` in a clean clone with an empty HOME on 7 cores passed all six steps in about
12 minutes (commit d526ec0).

Outside CI:

- `make signoff`: rebuilds every stage from an empty build folder to GDS (43 minutes on 8
  threads in signoff-4), then runs side by side `signoff run signoff/samoa_roi.toml` with the
  project's own checks (`make xcheck`, `make scan-shift`, `make check-floorplan`,
  `make clock-report`) and the views, and the ECO round (`make eco`), `make eco-signoff`, the
  revision's own checks (`make scan-shift-eco`, `make xcheck-eco`, `make clock-report-eco`) and
  its views. The DRC deck takes about an hour of each sign-off. `SIGNOFF_FLAGS=--record` adds
  both runs to runs/signoff.csv.
- `make views`: GDS, abstract LEF, Liberty and SPEF at each corner, netlists and SDC of a
  routed database (doc/integration.rst, Hand-off views)
- `make fit-rc`, `make fit-rc-check`: fit the layer values of the estimates to the extraction
  of a routed build, and time the 100 worst endpoints on the global route against it
  (runs/layer-fit.rst)
- `make model`: the Murphi models of the ring protocol (Debian's `rumur`, about 6 minutes)
- `make scan-shift`: a shift through all nine scan chains of the placed or final netlist

`signoff` verdicts other than SIGNOFF PASS are not sign-off.
