# Samoa-ROI

Samoa-ROI is the double-frame region-of-interest resolver of a DEPFET vertex-detector data
concentrator. It takes the zero-suppressed hits of one sensor module (768 rows by 256 columns,
192 row groups of four rows, a frame every 20 us) from four 32-bit links, keeps the last three
frames in a ring of twelve 512x64 SRAM banks with three 256x32 pointer tables, and for each
trigger sends the hits of one integration period that lie in the trigger's rectangles (up to 18)
as an event frame on a 64-bit stream, with configuration, counters and two qualification
registers (GATHER_CONFLICTS, EVENT_CYCLES_MAX) on a register port. It is a flat block in IHP
SG13G2, built for 113 MHz, and its 117.5 MHz revision is made by timing ECO rounds on the routed
113 MHz database.

![Routed layout, 4.96 mm by 1.06 mm](runs/release12-r12h.png)

The picture is the GDS of release 1.2's 113 MHz layout (run r12h, runs/release12-r12h.rst):
twelve ring banks in two rows, the three pointer tables in one row across the channel, split by
the center gap, at release 1.0's outline.

## Status

Main holds release 1.2. It is a new base layer of release 1.1's function with five mends of the
event data (runs/release12-mends.rst, runs/release12-r12f.rst), at the outline and pins of
release 1.0, with clock gates in the RTL on the register groups that hold most cycles and a
clock tree sized to the slew limit (doc/power.rst).

Run r12h built commit 2f8869d with one `make signoff SIGNOFF_FLAGS=--record` from an empty
build folder in a clean clone (runs/release12-r12h.rst). Both revisions pass sign-off, and both
`--release` runs of that `make signoff` gave SIGNOFF PASS (30 checks at 113 MHz, 31 at
117.5 MHz). The 113 MHz design meets its cell area goal at 939,251 um2. At 8.5106 ns its database
reads -0.043 ns, and the ECO round sizes 6 cells, moves 3 and adds 3 (12 of 49,911 instances,
0.024%) to reach +0.104 ns. Release 1.2 is signed off at both clocks.

| Target | Limit or goal | 1.1, 113 MHz (r11-h) | 1.1, 117.5 MHz (r11-h) | 1.2, 113 MHz (r12h) | 1.2, 117.5 MHz (r12h) |
|---|---|---|---|---|---|
| Throughput, 4,096-hit event | at most 2,260 cycles | 2,067 cycles | 2,067 cycles | 2,067 cycles | 2,067 cycles (bench, RTL) |
| Read latency without contention | at most 8 cycles | 7 cycles | 7 cycles | 7 cycles | 7 cycles (bench, RTL) |
| Setup, slow corner, with OCV | WNS 0 or better | +0.123 ns | +0.120 ns | +0.296 ns | +0.104 ns at 8.5106 ns |
| Hold, both corners | 0 or better | +0.047 ns fast, +0.116 ns slow | +0.043 ns fast, +0.116 ns slow | +0.028 ns fast, +0.034 ns slow | +0.030 ns fast, +0.034 ns slow |
| Static IR drop | 3% per rail | 0.15% (1.8 mV) | 0.16% (1.9 mV) | 0.15% (1.83 mV) | 0.16% (1.90 mV) |
| Power on the workload | at most 60.2 mW and 61.8 mW | 70.8 mW | 72.7 mW | 39.1 mW | 39.8 mW |
| Cell area | at most 940,287 um2 at 113 MHz | 940,287 um2 | 940,463 um2 | 939,251 um2 | 939,337 um2 |
| ECO instances touched | at most 4% (timing ECO) | 6.8% against 1.0 | 6.8% against 1.0 | | 0.024% (12 of 49,911) |
| Outline and pins | release 1.0's | 4,957.92 by 1,058.40 um | the same | the same, LEF pins equal to 1.1's | the same |
| Cells | 31,000 planned | 35,263 at synthesis, 50,700 placed | 50,720 placed | 35,878 at synthesis, 49,896 placed | 49,899 placed |
| Sign-off | SIGNOFF PASS | PASS (`--release`) | PASS (`--release`) | PASS (`--release`) | PASS (`--release`) |

Power and IR drop are on the bench's workload at the typical corner, and throughput is the
longest event of that workload. Power by sign-off's groups, for release 1.1's function at
113 MHz through the flow before the clock work (r12-base, runs/release12-power.rst) and for
r12h:

| Group | r12-base (mW) | r12h, 113 MHz (mW) | r12h, 117.5 MHz (mW) |
|---|---|---|---|
| Clock network (`clock_power_mw`) | 21.8 | 9.4 | 9.7 |
| Registers (`sequential_power_mw`) | 25.7 | 11.1 | 11.4 |
| SRAMs (`macro_power_mw`) | 16.6 | 13.8 | 13.9 |
| Logic (`combinational_power_mw`) | 6.5 | 4.8 | 4.8 |
| Total (`power_mw`) | 70.6 | 39.1 | 39.8 |

Open item, in signoff/pending: `make fit-rc-check` fails on r12h with a mean absolute
difference of 0.174 ns against its bar of 0.1 ns. The global-route estimate reads worse than the
extraction on 93 of the 100 worst endpoints, since it overstates the wire of short nets.

doc/power.rst describes the gating and the clock tree as built, with r12d's power by kind, and
runs/release12-power.rst keeps the analysis and the trial layouts r12a and r12b.

Release 1.0's timing round, written from the paths of its own database, stays in the tree as
`eco/release10/round1.tcl`, outside the build and CI. It runs as `eco/round1.tcl` at commit
6d19f2e.

Releases 1.0 and 1.1 are signed off and stay buildable at commit 6d19f2e:

| Release | Revision | Sign-off | Rebuild at 6d19f2e |
|---|---|---|---|
| 1.0 | 113 MHz | SIGNOFF PASS (signoff-5), `--release` PASS | `make gds`, then `signoff run signoff/samoa_roi.toml` |
| 1.0 | 117.5 MHz | SIGNOFF PASS (eco-6), `--release` PASS | `make eco`, then `make eco-signoff` |
| 1.1 | 113 MHz | SIGNOFF PASS (r11-h), `--release` PASS | `make release11`, then `make release11-signoff` |
| 1.1 | 117.5 MHz | SIGNOFF PASS (r11-h), `--release` PASS | `make release11`, then `make release11-signoff-eco` |

`make signoff` at 6d19f2e rebuilds and signs off all four (runs/release11-eco.rst, Whole
sign-off). Their figures:

| Target | Limit | 1.0, 113 MHz (signoff-5) | 1.0, 117.5 MHz (eco-6) | 1.1, 113 MHz (r11-h) | 1.1, 117.5 MHz (r11-h) |
|---|---|---|---|---|---|
| Throughput, 4,096-hit event | at most 2,260 cycles | 2,067 cycles | 2,067 cycles (bench, RTL) | 2,067 cycles | 2,067 cycles (bench, RTL) |
| Read latency without contention | at most 8 cycles | 7 cycles | 7 cycles (bench, RTL) | 7 cycles | 7 cycles (bench, RTL) |
| Setup, slow corner, with OCV | WNS 0 or better | +0.020 ns at 8.8496 ns | +0.055 ns at 8.5106 ns | +0.123 ns at 8.8496 ns | +0.120 ns at 8.5106 ns |
| Hold, both corners | 0 or better | +0.046 ns fast, +0.116 ns slow | +0.047 ns fast, +0.116 ns slow | +0.047 ns fast, +0.116 ns slow | +0.043 ns fast, +0.116 ns slow |
| Static IR drop | 3% per rail | 0.15% (1.8 mV) | 0.16% (1.9 mV) | 0.15% (1.8 mV) | 0.16% (1.9 mV) |
| Power on the workload | | 68.0 mW | 69.9 mW | 70.8 mW | 72.7 mW |
| ECO instances touched | at most 4% (timing ECO) | | 0.03% (13 of 48,084) | 6.8% against 1.0, recorded | 6.8% against 1.0, recorded |
| Outline | die at most 5,250,000 um2 | 4,957.92 by 1,058.40 um, 5,247,463 um2 | the same | the same | the same |
| Cells | 31,000 planned | 33,747 logic cells at synthesis, 48,083 placed | 48,084 placed | 35,263 logic cells at synthesis, 50,700 placed | 50,720 placed |
| Sign-off | SIGNOFF PASS | PASS | PASS | PASS (`--release`) | PASS (`--release`) |

Throughput is the longest event of the bench's workload, and power and IR drop are on that
workload at the typical corner.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; top `samoa_roi` |
| tb/ | self-checking top-level bench and its reference model (locked) |
| doc/ | specification, interface, floorplan, power, integration notes, design review, test plan |
| constraints/ | SDC for the modes `func` and `shift`, and the flow's own mode |
| flow/ | the Tcl flow library, the block's setup, floorplan, pins, grid and clock tree, and the views |
| eco/ | the timing ECO rounds of the 117.5 MHz revision and their library |
| signoff/ | sign-off configurations of both revisions, the locked limits and the pending list |
| scripts/ | the project's own checks and the power tables |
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
- `make reg-bank-test`, `make reg-bank-test-bad`: the directed test of the register block, which
  knows the core cycle in which each access lands, and its two weak variants (a GATHER_CONFLICTS
  write that drops its own cycle's conflict, a timer that takes lengths two cycles after the
  trailer), each of which must fail for its own reason
- `make event-cases`, `make event-cases-bad`: the directed event data cases at the pins (a T = 0
  event whose range ends inside one word, resumptions onto recent tags and onto the damaged
  frame's own tag, a trigger that waits while its tag comes round, a trigger that enters the
  queue in the first cycle after a long resumption), and the five weak variants that take each
  mend out again, each of which must fail its own cases
- `make proofs`: the output-cone check and the SBY proofs of the gather's word order and of the
  filter's set register behind the surviving mutants that the pins cannot show, each with its
  bad case (doc/testplan.rst, Surviving mutants)

A run of `.ci/run` in a clean clone of commit 654fcb9 with an empty HOME passed all eight steps
in 21 minutes 3 seconds.

Outside CI:

- `make signoff`: rebuilds every stage from an empty build folder to GDS, then runs side by side
  `signoff run signoff/samoa_roi.toml` with the project's own checks (`make xcheck`,
  `make scan-shift`, `make check-floorplan`, `make clock-report`, `make pins-check` and its bad
  case) and the views, and the ECO round (`make eco`) followed by `make eco-signoff` with the
  revision's own checks (`make scan-shift-eco`, `make xcheck-eco`, `make clock-report-eco`,
  `make eco-unchanged-check` and its bad case) and views. Both revisions are then run with
  `--release`, side by side. The sign-off runs queue in two lanes, one for each clock, so that at
  most two run at once. In run r12h the build, both sign-offs with their checks and views, and both
  release runs took 3 h 31 min and held at most 33.8 GB of the machine's 47 GB. DRC took 110 minutes
  in each of the two sign-offs side by side, and 20 and 21 minutes in the release runs. `make signoff-base`,
  `make signoff-revision`, `make signoff-release-base` and `make signoff-release-revision` run
  the parts on their own.
  `SIGNOFF_FLAGS=--record` adds the runs to runs/signoff.csv.
- `make views`, `make eco-views`: GDS, abstract LEF, Liberty and SPEF at each corner, netlists and
  the SDC of both modes of each revision (doc/integration.rst, Hand-off views)
- `make pins-check`: the abstract's outline and pins against release 1.1's
  (tests/cases/release11_pins.txt, written by scripts/lef_pins.py)
- `make event-cases-netlist`: the event data cases on the final netlist of each revision
- `make gate-duty`: every clock gate's enable duty on the workload, from the RTL
- `make eco-repeat`: the ECO rounds again in a folder of their own, and the DEF compared
- `make fit-rc`, `make fit-rc-check`: fit the layer values of the estimates to the extraction
  of a routed build, and time the 100 worst endpoints on the global route against it
  (runs/layer-fit.rst)
- `make model`: the Murphi models of the ring protocol (Debian's `rumur`, about 6 minutes)
- `make scan-shift`: a shift through all nine scan chains of the placed or final netlist
- `scripts/power_groups.tcl` and `scripts/power_table.py`: the power tables of a signed-off
  layout by group, unit, register group and SRAM (runs/release12-power.rst)

`signoff` verdicts other than SIGNOFF PASS are not sign-off.
