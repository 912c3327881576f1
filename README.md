# Samoa-ROI

Samoa-ROI is the double-frame region-of-interest resolver of a DEPFET vertex-detector data
concentrator. It takes the zero-suppressed hits of one sensor module (768 rows by 256 columns,
192 row groups of four rows, a frame every 20 us) from four 32-bit links, keeps the last three
frames in a ring of twelve 512x64 SRAM banks with three 256x32 pointer tables, and for each
trigger sends the hits of one integration period that lie in the trigger's rectangles (up to 18)
as an event frame on a 64-bit stream. It is a flat block in IHP SG13G2, built for 113 MHz, and its
117.5 MHz revision is made by timing ECO rounds on the routed 113 MHz database. Release 1.1 adds
two qualification registers (GATHER_CONFLICTS and EVENT_CYCLES_MAX) to both routed revisions by
functional ECO.

![Routed layout, 4.96 mm by 1.06 mm](runs/route-third.png)

The picture is the GDS of the closing run (runs/route-third.rst): twelve ring banks in two rows,
the three pointer tables in one row across the channel, split by the center gap.

## Status

Release 1.1 is in work and not signed off. Its RTL and bench change is `eco/release11.patch`
(doc/spec.rst, Release 1.1 registers), made into both routed revisions of release 1.0 by a
functional round and a timing round (doc/eco.rst, Release 1.1). Run r11-f (runs/release11-eco.rst,
commit 407c85f with the corrected `except` list of both configurations) built both 1.1
revisions from the release build's databases and ran `signoff run` on each. Equivalence with the
patched netlist, the frozen pins, outline and clock tree, the bench on RTL and netlists, IR drop,
routing, DRC and LVS pass (28 checks on each revision), as do the revisions' own checks (`scan-shift-11`, `xcheck-11`,
`clock-report-11` and their `-eco-11` forms) and the views of the 113 MHz revision, read back
with the new shift-mode SDC. What fails is listed in `signoff/pending`:

- 48 clock leaves drive 12 sinks against the limit of 8, in both revisions, because the round
  hangs up to four new flip-flops on the nearest leaf and there are too few free places near the
  register bank. The new flip-flops need leaf buffers of their own.
- A few pins on new nets exceed the slew limit (worst 2.879 ns at 113 MHz and 3.207 ns at
  117.5 MHz, against 2.507 ns).
- At 117.5 MHz setup misses by 0.064 ns on four gather endpoints that the conflict flag's cone now
  loads.
- At 113 MHz one bank-front net breaks the antenna rule (ratio 469 against 200).

Release 1.0 below is unchanged, signed off, and still built by `make`.

Release 1.0's figures come from one
`make signoff SIGNOFF_FLAGS=--record` from an empty build folder in a clean clone of commit
5d3130f (runs signoff-5 and eco-6, runs/release-build.rst), which built both revisions, signed
both off, ran the project's own checks and wrote both sets of views. The release differs from
5d3130f only in the `make eco-views` target and documents. Both revisions are signed off:

- 113 MHz, `signoff/samoa_roi.toml`: SIGNOFF PASS in both modes at every corner (signoff-5),
  and SIGNOFF PASS with `--release` on the same database. The project's own checks pass
  (`xcheck`, `scan-shift`, `check-floorplan`, `clock-report`).
- 117.5 MHz, `signoff/samoa_roi_eco.toml`: SIGNOFF PASS (eco-6), and SIGNOFF PASS with
  `--release` on the same database, with its own checks passing (`scan-shift-eco`,
  `xcheck-eco`, `clock-report-eco`).

The build repeated runs signoff-4 and eco-5 exactly (the same DEF, netlists and views), so the
records of those runs (runs/route-third.rst, doc/eco.rst) describe it.

The RTL is frozen from commit b723405 (doc/spec.rst, RTL freeze), and the netlist from commit
d526ec0, whose `make signoff` built the 113 MHz database that the ECO starts from (doc/eco.rst).

| Target | Limit | 1.0, 113 MHz (signoff-5) | 1.0, 117.5 MHz (eco-6) | 1.1, 113 MHz (r11-f) | 1.1, 117.5 MHz (r11-f) |
|---|---|---|---|---|---|
| Throughput, 4,096-hit event | at most 2,260 cycles | 2,067 cycles | 2,067 cycles (bench, RTL) | 2,067 cycles | 2,067 cycles (bench, RTL) |
| Read latency without contention | at most 8 cycles | 7 cycles | 7 cycles (bench, RTL) | 7 cycles | 7 cycles (bench, RTL) |
| Setup, slow corner, with OCV | WNS 0 or better | +0.020 ns at 8.8496 ns | +0.055 ns at 8.5106 ns | +0.114 ns at 8.8496 ns | -0.064 ns at 8.5106 ns (open) |
| Hold, both corners | 0 or better | +0.046 ns fast, +0.116 ns slow | +0.047 ns fast, +0.116 ns slow | +0.030 ns (worst of both corners) | +0.036 ns (worst of both corners) |
| Static IR drop | 3% per rail | 0.15% (1.8 mV), 68.0 mW | 0.16% (1.9 mV), 69.9 mW | 0.15% on the worst rail, 70.6 mW | 0.16% on the worst rail, 72.4 mW |
| ECO instances touched | at most 4% (timing ECO) | | 0.03% (13 of 48,084) | 6.7% against 1.0, recorded | 6.7% against 1.0, recorded |
| Outline | die at most 5,250,000 um2 | 4,957.92 by 1,058.40 um, 5,247,463 um2 | the same | the same | the same |
| Cells | 31,000 planned | 33,747 logic cells at synthesis (+8.9%), 48,083 placed | 48,084 placed | 35,263 logic cells at synthesis, 3,035 cells added and 446 removed against 1.0 | 3,016 added and 446 removed |
| Sign-off | SIGNOFF PASS | PASS | PASS | SIGNOFF FAIL, 28 passed, antenna and electrical open | SIGNOFF FAIL, 28 passed, slack and electrical open |

Power and IR drop are on the bench's workload at the typical corner. Routing, DRC and LVS are
clean in both revisions. The flow takes 43 minutes from an empty build folder to GDS on 8
threads, and the whole `make signoff` 113 minutes on 15 cores (runs/release-build.rst).

Delivered for each revision by `make views` and `make eco-views` (doc/integration.rst, Hand-off
views): the routed database, GDS, the netlist with and without supplies, SPEF and Liberty models
at the slow, typical and fast corners, the floorplan abstract (LEF) and the SDC of mode `func`.
The 113 MHz views are in `build/samoa_roi/views`, the 117.5 MHz ones in
`build/samoa_roi_eco/views`.

Open, and how to rebuild:

- Two mutants survive in sign-off's count (doc/testplan.rst, Surviving mutants). Our own
  checks (`make proofs`) show both equivalent at the pins.
- `make fit-rc-check` fails. With the fitted layer values, global route still reads the 100 worst
  endpoints 0.50 ns better than the extracted layout on average (the check's bar is 0.1 ns), from
  coupling between parallel Metal5 lanes and detours of multi-pin nets that one value per layer
  cannot hold (on the layout of run signoff-2, runs/layer-fit.rst). The flow repairs global route
  with 0.3 ns in hand, and the release build met setup after one post-route round. Changing the
  values now would change the frozen netlist.
- A disagreement between Verilator and a synthesized netlist, seen once before the table
  clearing rule, did not appear again on that RTL in Verilator and three of its netlists, from
  four starts with two bench versions. Its likely cause, a comparison of builds from different
  sources, cannot be shown, since the logs of those runs were not kept (doc/testplan.rst, Two
  tables with one tag). The current RTL passes the run on a netlist.
- Rebuild: `make signoff` in a clean clone, with `PDK_ROOT` and `FLOW_HOME` as in `.ci/run`.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; top `samoa_roi` |
| tb/ | self-checking top-level bench and its reference model |
| doc/ | specification, interface, floorplan, integration notes, design review, test plan |
| constraints/ | SDC for the modes `func` and `shift`, and the flow's own mode |
| flow/ | the Tcl flow library, the block's setup, floorplan, pins, grid and clock tree, and the views |
| eco/ | the timing ECO rounds of the 117.5 MHz revision, and release 1.1: its RTL and bench patch, the patch generator and its functional and timing rounds |
| signoff/ | sign-off configurations of all four revisions, the locked limits and the pending list |
| scripts/ | the project's own checks |
| runs/ | run table and records |

## Tools

The project needs the machine's EDA tools on PATH: the `signoff` command (the project's sign-off),
Verilator 5, Icarus Verilog 13, Yosys with read_slang, OpenROAD and KLayout, with the IHP SG13G2
PDK in `$PDK_ROOT`. `make` builds every result under `build/` from the committed files.

## Tests

The test command is `.ci/run`, which runs:

- `make ci-bench`: `signoff run signoff/samoa_roi.toml --only lock,design,bench,coverage,mutants`
- `make ci-bench-11`: the same on the patched RTL and bench of release 1.1
  (`signoff/samoa_roi_11.toml`, after `make release11-src`)
- `make place`: synthesis, floorplan and placement (5 minutes on 8 threads)
- `make ci-early`: `signoff run signoff/samoa_roi.toml --early build/samoa_roi/place.odb`
- `make ci-floorplan`: the floorplan and scan check on the placed database, and its bad case
- `make xcheck`: the four-state reset simulation
- `make proofs`: the output-cone check and the SBY proofs of the two mutants that the pins
  cannot show, each with its bad case (doc/testplan.rst, Surviving mutants)

A run of `.ci/run` in a clean clone of commit 407c85f with an empty HOME on 15 cores, beside two
layout runs, passed all seven steps in 16 minutes 30 seconds.

Outside CI:

- `make signoff`: rebuilds every stage from an empty build folder to GDS (43 minutes on 8
  threads in signoff-4), then runs side by side `signoff run signoff/samoa_roi.toml` with the
  project's own checks (`make xcheck`, `make scan-shift`, `make check-floorplan`,
  `make clock-report`) and the views, the ECO round (`make eco`), and the release 1.1 rounds on
  the 113 MHz database. Once the ECO revision is built, `make eco-signoff` with the revision's
  own checks (`make scan-shift-eco`, `make xcheck-eco`, `make clock-report-eco`) and views runs
  beside the release 1.1 rounds on it. Each release 1.1 revision is then signed off
  (`make release11-signoff`, `make release11-signoff-eco`), checked (`scan-shift-11`,
  `xcheck-11`, `clock-report-11` and their `-eco-11` forms), given its views, and signed off
  again with `--release`. The DRC deck takes about an hour of each sign-off.
  `SIGNOFF_FLAGS=--record` adds the runs to runs/signoff.csv.
- `make release11-src`, `make release11-bench`: the patched copy of release 1.1 in
  `build/release11`, and its bench
- `make release11`: both release 1.1 revisions (`build/samoa_roi_11`,
  `build/samoa_roi_eco_11`), through the patched synthesis, the patch, the functional round and
  the timing round (doc/eco.rst, Release 1.1)
- `make views`, `make eco-views`, `make release11-views`, `make release11-views-eco`: GDS,
  abstract LEF, Liberty and SPEF at each corner, netlists and the SDC of both modes of the
  routed database of each revision (doc/integration.rst, Hand-off views)
- `make fit-rc`, `make fit-rc-check`: fit the layer values of the estimates to the extraction
  of a routed build, and time the 100 worst endpoints on the global route against it
  (runs/layer-fit.rst)
- `make model`: the Murphi models of the ring protocol (Debian's `rumur`, about 6 minutes)
- `make scan-shift`: a shift through all nine scan chains of the placed or final netlist

`signoff` verdicts other than SIGNOFF PASS are not sign-off.
