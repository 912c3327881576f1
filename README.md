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

Release 1.1 is signed off on both revisions. Its RTL and bench change is `eco/release11.patch`
(doc/spec.rst, Release 1.1 registers), made into both routed revisions of release 1.0 by a
functional round and two timing rounds (doc/eco.rst, Release 1.1). Run r11-h
(runs/release11-eco.rst, Whole sign-off) is `make signoff SIGNOFF_FLAGS=--record` from an
empty build folder in a clean clone of commit e71b995 with an empty HOME. It built all four
revisions, signed each off with `--record`, ran each revision's own checks (all passing) and
wrote and read back each revision's views, the shift-mode SDC included. Both 1.1 revisions then
passed `signoff run --release`: SIGNOFF PASS, 31 checks each, with the recorded figures matched.

One step had to be made again. The kernel killed the 117.5 MHz 1.1 `--record` run when four
sign-off runs met in memory, so `make signoff` ended with status 2 after 198 minutes. The same
command, run alone on the same database, gave SIGNOFF PASS (30 checks). The sign-off runs now
queue in two lanes, one for each clock, and `make signoff` with the lanes has not been run end
to end.

The timing rounds of release 1.1 do not repeat exactly. Their detailed routing differed from
run r11-g in r11-h too (117.5 MHz: one antenna diode fewer, setup +0.1198 ns against
+0.1202 ns), while the patch and both functional rounds repeated exactly.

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
records of those runs (runs/route-third.rst, doc/eco.rst) describe it. Run r11-h built and
signed off both revisions again, with the same DEF, netlists and recorded figures.

The RTL is frozen from commit b723405 (doc/spec.rst, RTL freeze), and the netlist from commit
d526ec0, whose `make signoff` built the 113 MHz database that the ECO starts from (doc/eco.rst).

| Target | Limit | 1.0, 113 MHz (signoff-5) | 1.0, 117.5 MHz (eco-6) | 1.1, 113 MHz (r11-h) | 1.1, 117.5 MHz (r11-h) |
|---|---|---|---|---|---|
| Throughput, 4,096-hit event | at most 2,260 cycles | 2,067 cycles | 2,067 cycles (bench, RTL) | 2,067 cycles | 2,067 cycles (bench, RTL) |
| Read latency without contention | at most 8 cycles | 7 cycles | 7 cycles (bench, RTL) | 7 cycles | 7 cycles (bench, RTL) |
| Setup, slow corner, with OCV | WNS 0 or better | +0.020 ns at 8.8496 ns | +0.055 ns at 8.5106 ns | +0.123 ns at 8.8496 ns | +0.120 ns at 8.5106 ns |
| Hold, both corners | 0 or better | +0.046 ns fast, +0.116 ns slow | +0.047 ns fast, +0.116 ns slow | +0.047 ns fast, +0.116 ns slow | +0.043 ns fast, +0.116 ns slow |
| Static IR drop | 3% per rail | 0.15% (1.8 mV), 68.0 mW | 0.16% (1.9 mV), 69.9 mW | 0.15% (1.8 mV), 70.8 mW | 0.16% (1.9 mV), 72.7 mW |
| ECO instances touched | at most 4% (timing ECO) | | 0.03% (13 of 48,084) | 6.8% against 1.0, recorded | 6.8% against 1.0, recorded |
| Outline | die at most 5,250,000 um2 | 4,957.92 by 1,058.40 um, 5,247,463 um2 | the same | the same | the same |
| Cells | 31,000 planned | 33,747 logic cells at synthesis (+8.9%), 48,083 placed | 48,084 placed | 35,263 logic cells at synthesis, against 1.0 3,009 cells added, 446 removed, 2 resized, 2 moved | 3,011 added, 446 removed, 5 resized, 3 moved |
| Sign-off | SIGNOFF PASS | PASS | PASS | PASS (`--release`) | PASS (`--release`) |

Power and IR drop are on the bench's workload at the typical corner. Routing, DRC and LVS are
clean in all four revisions. The flow takes 43 minutes from an empty build folder to GDS on 8
threads (runs/release-build.rst). The whole `make signoff` of all four revisions took 198 minutes
on 15 cores in run r11-h, with up to four sign-off runs at once, and will take longer in its two
lanes.

Delivered for each revision by `make views`, `make eco-views`, `make release11-views` and
`make release11-views-eco` (doc/integration.rst, Hand-off views): the routed database, GDS, the
netlist with and without supplies, SPEF and Liberty models at the slow, typical and fast
corners, the floorplan abstract (LEF) and the SDC of modes `func` and `shift`. The views are in
`views/` of each revision's build folder (`build/samoa_roi`, `build/samoa_roi_eco`,
`build/samoa_roi_11`, `build/samoa_roi_eco_11`).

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
- Release 1.1's patched copy in `build/release11` is made again when the patch or the RTL
  changes, but not when `eco/release11.mk` does.
- The bench of release 1.1 passes a GATHER_CONFLICTS write that drops the conflict of its own
  cycle, and a timer that takes lengths two cycles after the trailer instead of three
  (doc/testplan.rst, Release 1.1 registers).
- The timing rounds of release 1.1 do not repeat exactly (above), so a rebuild can give
  slightly different release 1.1 databases from the ones signed off in run r11-h.
- Rebuild: `make signoff` in a clean clone, with `PDK_ROOT` and `FLOW_HOME` as in `.ci/run`.
  Run r11-h ran it before the sign-off lanes were added, and one of its sign-offs was killed
  for memory (above). With the lanes it has not been run end to end.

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

A run of `.ci/run` in a clean clone of commit 1652e0e with an empty HOME on 15 cores passed all
seven steps in 13 minutes 5 seconds.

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
  two timing rounds (doc/eco.rst, Release 1.1)
- `make views`, `make eco-views`, `make release11-views`, `make release11-views-eco`: GDS,
  abstract LEF, Liberty and SPEF at each corner, netlists and the SDC of both modes of the
  routed database of each revision (doc/integration.rst, Hand-off views)
- `make fit-rc`, `make fit-rc-check`: fit the layer values of the estimates to the extraction
  of a routed build, and time the 100 worst endpoints on the global route against it
  (runs/layer-fit.rst)
- `make model`: the Murphi models of the ring protocol (Debian's `rumur`, about 6 minutes)
- `make scan-shift`: a shift through all nine scan chains of the placed or final netlist

`signoff` verdicts other than SIGNOFF PASS are not sign-off.
