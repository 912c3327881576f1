# Samoa-ROI

Samoa-ROI is the double-frame region-of-interest resolver of a DEPFET vertex-detector data
concentrator. It takes the zero-suppressed hits of one sensor module (768 rows by 256 columns,
192 row groups of four rows, a frame every 20 us) from four 32-bit links, keeps the last three
frames in a ring of twelve 512x64 SRAM banks with three 256x32 pointer tables, and for each
trigger sends the hits of one integration period that lie in the trigger's rectangles (up to 18)
as an event frame on a 64-bit stream. It is a flat block in IHP SG13G2, built for 113 MHz, with a
117.5 MHz revision to follow by timing ECO on the routed database.

![Routed layout of the earlier RTL, 4.95 mm by 0.99 mm](runs/route-first.png)

The picture is the first routed pass (runs/route-first.rst), on the RTL before the timing
pipelining.

## Status

The RTL is complete and passes its bench. The flow runs from synthesis to GDS, and `make signoff`
rebuilds every stage and runs the sign-off command and the project's own checks. The one whole
sign-off run so far judged a layout of the RTL before its timing pipelining, and failed (runs/route-first.rst),
so the design is not signed off. RTL freeze has not been declared.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, 4,096-hit event | at most 2,260 cycles | 2,067 cycles | bench `workload` (`make bench`) |
| Read latency without contention | at most 8 cycles | 7 cycles | bench `workload` |
| Setup, 113 MHz, slow corner | WNS 0 or better | +0.033 ns (placed, ideal clocks) | runs/place-pipelined.rst |
| Setup, 117.5 MHz, slow corner | WNS 0 or better | -0.306 ns (placed, ideal clocks) | runs/place-pipelined.rst |
| Hold, fast corner | 0 or better | -0.153 ns (placed, ideal clocks, no hold repair) | runs/place-pipelined.rst |
| Static IR drop | 3% per rail | 0.95% (estimate at an assumed 20% activity, first RTL) | doc/floorplan.rst |
| Cells | 31,000 planned | 33,633 logic cells at synthesis (+8.5%) | runs/place-pipelined.rst |
| ECO instances touched | at most 4% | not run | |

Placed figures are from `make place` on commit a2d337f. The routed, extracted figures of the
earlier RTL are in runs/route-first.rst: sign-off read -0.471 ns of setup at the slow corner and
-0.0003 ns of hold at the fast corner, with core_clk's port skew at 0.83 ns against 0.5 ns.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; top `samoa_roi` |
| tb/ | self-checking top-level bench and its reference model |
| doc/ | specification, interface, floorplan, integration notes, design review, test plan |
| constraints/ | SDC for the modes `func` and `shift`, and the flow's own mode |
| flow/ | the Tcl flow library and the block's setup, floorplan, pins and grid |
| signoff/ | sign-off configuration with the locked limits |
| scripts/ | the project's own checks |
| runs/ | run table and records |

## Tools

The project needs the machine's EDA tools on PATH: the `signoff` command (the project's sign-off),
Verilator 5, Icarus Verilog 13, Yosys with read_slang, OpenROAD and KLayout, with the IHP SG13G2
PDK in `$PDK_ROOT`. `make` builds every result under `build/` from the committed files.

## Tests

The test command is `.ci/run`, which runs:

- `make ci-bench`: `signoff run signoff/samoa_roi.toml --only lock,design,bench,coverage,mutants`
- `make place`: synthesis, floorplan and placement (about 7 minutes on 8 threads)
- `make ci-early`: `signoff run signoff/samoa_roi.toml --early build/samoa_roi/place.odb`
- `make ci-floorplan`: the floorplan and scan check on the placed database, and its bad case
- `make xcheck`: the four-state reset simulation

Outside CI:

- `make signoff`: rebuilds every stage from an empty build folder to GDS (the first routed pass
  took about 65 minutes on 4 to 8 threads), then runs `signoff run signoff/samoa_roi.toml` and
  the project's own checks (`make xcheck`, `make scan-shift`, `make check-floorplan`,
  `make clock-report`)
- `make model`: the Murphi models of the ring protocol (Debian's `rumur`, about 6 minutes)
- `make scan-shift`: a shift through all nine scan chains of the placed or final netlist

`signoff` verdicts other than SIGNOFF PASS are not sign-off.
