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

Release 1.0 is the commit that carries this README. Its figures come from one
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

| Target | Limit | 113 MHz (signoff-5) | 117.5 MHz (eco-6) |
|---|---|---|---|
| Throughput, 4,096-hit event | at most 2,260 cycles | 2,067 cycles | 2,067 cycles (bench, RTL) |
| Read latency without contention | at most 8 cycles | 7 cycles | 7 cycles (bench, RTL) |
| Setup, slow corner, with OCV | WNS 0 or better | +0.020 ns at 8.8496 ns | +0.055 ns at 8.5106 ns |
| Hold, both corners | 0 or better | +0.046 ns fast, +0.116 ns slow | +0.047 ns fast, +0.116 ns slow |
| Static IR drop | 3% per rail | 0.15% (1.8 mV), 68.0 mW | 0.16% (1.9 mV), 69.9 mW |
| ECO instances touched | at most 4% | | 0.03% (13 of 48,084) |
| Outline | die at most 5,250,000 um2 | 4,957.92 by 1,058.40 um, 5,247,463 um2 | the same |
| Cells | 31,000 planned | 33,747 logic cells at synthesis (+8.9%), 48,083 placed | 48,084 placed |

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
- `make views`, `make eco-views`: GDS, abstract LEF, Liberty and SPEF at each corner, netlists
  and SDC of the routed database of either revision (doc/integration.rst, Hand-off views)
- `make fit-rc`, `make fit-rc-check`: fit the layer values of the estimates to the extraction
  of a routed build, and time the 100 worst endpoints on the global route against it
  (runs/layer-fit.rst)
- `make model`: the Murphi models of the ring protocol (Debian's `rumur`, about 6 minutes)
- `make scan-shift`: a shift through all nine scan chains of the placed or final netlist

`signoff` verdicts other than SIGNOFF PASS are not sign-off.
