# Samoa-ROI

Samoa-ROI is the double-frame region-of-interest resolver of a DEPFET vertex-detector data
concentrator. It takes the zero-suppressed hits of one sensor module (768 rows by 256 columns,
192 row groups of four rows, a frame every 20 us) from four 32-bit links, keeps the last three
frames in a ring of twelve 512x64 SRAM banks with three 256x32 pointer tables, and for each
trigger sends the hits of one integration period that lie in the trigger's rectangles (up to 18)
as an event frame on a 64-bit stream. It is a flat block in IHP SG13G2, built for 113 MHz, and its
117.5 MHz revision is made by timing ECO rounds on the routed 113 MHz database.

![Routed layout, 4.96 mm by 1.06 mm](runs/route-second.png)

The picture is the GDS of the second routed pass (runs/route-second.rst): twelve ring banks in
two rows, the three pointer tables in one row across the channel, split by the center gap.

## Status

The RTL is frozen from commit b723405 (doc/spec.rst, RTL freeze). The flow runs from synthesis
to GDS, `make signoff` rebuilds every stage and runs the sign-off command and the project's own
checks on the 113 MHz layout and then on the 117.5 MHz ECO revision, and `make views` writes the
hand-off views. Neither revision is signed off: the last whole run (signoff-2, on commit
69c32ad) ended in SIGNOFF FAIL, and each of its misses stands in signoff/pending with its
figure.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, 4,096-hit event | at most 2,260 cycles | 2,067 cycles | signoff-2, bench `workload` |
| Read latency without contention | at most 8 cycles | 7 cycles | signoff-2, bench `workload` |
| Setup, 113 MHz, slow corner | WNS 0 or better | -0.021 ns, 1 of 17,847 endpoints | signoff-2 |
| Setup, 117.5 MHz, slow corner | WNS 0 or better | -0.437 ns, 8 of 17,847 endpoints | eco-2 |
| Hold, both corners | 0 or better | +0.026 ns (fast corner) | signoff-2 |
| Static IR drop | 3% per rail | 0.15% at 68.2 mW on the workload (typical corner) | signoff-2 |
| Cells | 31,000 planned | 33,747 logic cells at synthesis (+8.9%), 48,643 placed | signoff-2 |
| ECO instances touched | at most 4% | 0.08% | eco-2 |

signoff-2 is `signoff run signoff/samoa_roi.toml` on the layout that the flow built from an
empty build folder in a clone of commit 69c32ad (runs/route-second.rst). Its other misses are
three output pins over the capacitance limit and two nets over the antenna ratio. Port skew,
slew, hold, routing, DRC and LVS, which failed in the first whole run (signoff-1), pass.
eco-2 is `signoff run signoff/samoa_roi_eco.toml` on the third ECO round from that layout
(doc/eco.rst): equivalence, the frozen logic, pins, outline and clock tree, clocks, IR drop,
DRC and LVS pass, and the table 0 reads miss setup for the cause that design review F1 gives.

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

A run of `.ci/run` in a clean clone with an empty HOME took about 8 minutes (commit 3ca1d17).

Outside CI:

- `make signoff`: rebuilds every stage from an empty build folder to GDS (1 h 35 min on 8
  threads in signoff-2, most of it in detailed routing and the post-route rounds), runs
  `signoff run signoff/samoa_roi.toml` (about an hour, most of it the DRC deck) and the
  project's own checks (`make xcheck`, `make scan-shift`, `make check-floorplan`,
  `make clock-report`), then the ECO rounds (`make eco`), `make eco-signoff` and the
  revision's own checks, and the views of both databases
- `make views`: GDS, abstract LEF, Liberty and SPEF at each corner, netlists and SDC of a
  routed database (doc/integration.rst, Hand-off views)
- `make model`: the Murphi models of the ring protocol (Debian's `rumur`, about 6 minutes)
- `make scan-shift`: a shift through all nine scan chains of the placed or final netlist

`signoff` verdicts other than SIGNOFF PASS are not sign-off.
