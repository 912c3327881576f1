First routed passes
===================

The back end was first run on the placed database that the release RTL gave with setup
repair in placement (``ROI_COUNT`` = 18, placed setup -0.265 ns), with ``make`` from that
``place.odb`` onward. The stages are clock tree and timing repair (``cts.odb``), global route
with repair and antennas (``groute.odb``), detailed route (``route.odb``), extraction and
timing repair on the routed wires (``postroute.odb``), fill (``final.odb`` and ``final.def``)
and the GDS streamed with KLayout (``final.gds``). The first pass ended at fill without the
post-route stage. The second pass had it, and ``signoff run signoff/samoa_roi.toml`` judged
its result. A third pass was ``make signoff`` itself, in a copy of the committed tree with the
back-end files added, on the RTL pipelined for 117.5 MHz (last section).

.. image:: route-first.png

The picture is the third pass's GDS, Metal2 to Metal5 only: the banks in the two rows, the
pointer tables in the channel east of the center, and the horizontal Metal5 along the channel.

Run times, on 4 threads up to detailed routing and on 8 after it:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - clock tree and repair
     - 2 min
   * - global route, repair and antennas
     - 4 min
   * - detailed route and three antenna rounds
     - 35 min
   * - extraction and post-route repair, with its detailed route and antenna rounds
     - 16 min
   * - fill, final views and extracted timing
     - 1.5 min
   * - GDS and picture
     - 15 s

Timing through the stages
-------------------------

Slack in ns at each stage's own parasitics (placement estimate, global route, extraction
with the kit's nominal rules, or the nominal capacitance times 1.12 at the slow corner and
0.88 at the fast one), in the flow's mode, with propagated clocks after the tree:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, slow
     - TNS, slow
     - Hold, slow
     - Hold, fast
   * - tree built, before repair
     - -2.406
     - -355.6
     - -0.738
     - -0.451
   * - ``cts.odb``
     - +0.001
     - 0.0
     - +0.056
     - +0.031
   * - global route, before repair
     - -2.204
     - -386.0
     - -0.308
     - -0.290
   * - ``groute.odb``
     - -0.106
     - -0.3
     - +0.043
     - +0.030
   * - routed, extracted at 1.12 and 0.88
     - -2.056
     - -522.6
     - -0.422
     - -0.246
   * - ``final.odb``, extracted nominal
     - -0.228
     - -0.4
     - +0.056
     - -0.006
   * - first pass, ``final.odb`` without post-route repair
     - -1.400
     - -118.0
     - -0.377
     - -0.253

Sign-off's timing of the second pass, worst slack in ns:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - func
     - slow
     - -0.471 (``trigger_beat_data[30]`` to ``rectangles[45]``, 190 endpoints)
     - +0.053
   * - func
     - typical
     - +1.857
     - +0.061
   * - func
     - fast
     - +2.827
     - -0.0003 (``g_bank[0].write_lane[23]`` to bank 6 ``A_DIN[23]``)
   * - shift
     - slow
     - +14.570
     - +0.053
   * - shift
     - typical
     - +15.434
     - +0.061
   * - shift
     - fast
     - +15.911
     - +0.020

The setup misses are in ``roi_store`` and ``reg_bank``, the RTL paths that were being
pipelined at the time. Every stage's worst paths are in ``build/samoa_roi/STAGE_corners.rpt``.

Findings
--------

**Extracted wires.** Without the post-route stage, extraction read -1.400 ns where global
routing had read -0.106 ns. The repair buffers of placement drive long nets with ``buf_1``
cells, and extraction loads those nets up to twice as much as global routing did. Part of
it is detours around the pointer tables, which block Metal2 to Metal4 across the middle of
the channel: ``_21820_`` has 167 um between its pins and was routed around the west end of a
table in about 500 um (29 fF estimated at placement, 78 fF at global route, 118 fF
extracted). The post-route stage now extracts ``route.odb``, repairs against the extracted
wires at both corners and routes the 1,198 changed nets again.

**Buffer chains.** ``repair_timing`` at global route strung 15 ``buf_1`` cells, each driving
only the next, onto the ``core_ack`` to ``reg_bank.counter`` path. Taking the two chains out
(35 cells) and resizing moved the global-route slack from -0.405 to -0.106 ns.

**Clock tree.** With obstruction awareness on, the tree builder moved branch points off the
banks and tables and left leaf wires of over 1 mm. On placement estimates, core_clk's sinks
spread over:

.. list-table::
   :header-rows: 1

   * - Tree settings
     - Spread at slow (ns)
   * - obstruction aware, buffers every 100 um
     - 0.87
   * - obstruction aware, every 200 um
     - 0.83
   * - obstruction aware, no buffer distance
     - 0.80
   * - not obstruction aware, every 150 um
     - 0.71
   * - not obstruction aware, every 300 um
     - 0.64
   * - not obstruction aware, every 200 um (kept)
     - 0.50

Extracted, the spread grows. ``scripts/clock_report.tcl`` on the second pass's
``final.odb``:

::

    clock report: slow corner, extracted parasitics, mode func
    clock    sinks   count   min_ns  mean_ns   max_ns  skew_ns
    core_clk all      5949    2.256    2.664    3.499    1.242
    core_clk macros     15    2.324    2.753    3.153    0.829
    reg_clk  all        81    0.684    0.720    0.892    0.207
    clock report: fast corner, extracted parasitics, mode func
    core_clk all      5949    1.020    1.196    1.676    0.656
    reg_clk  all        81    0.296    0.314    0.432    0.137

The early sinks are the branches of the ROI set clock gates, which hang from the macro tree
(13 buffers from the root), and the late ones are the main register tree around the center
(16 buffers, with branch wires of 600 to 700 um). Sign-off's port check failed on it:

::

    fail port_skew/func/slow_1p08V_125C/core_clk: 0.82934 ns (at most 0.5), evt_data[4]$_DFFE_PP_/CLK at 3.614, mean 2.785; 10 of 267 port registers over
    fail slew/func/typ_1p20V_25C: 267.99 ps (at most 150), command_wdata[2]$_DFFE_PP_/CLK; 5 of 6015 pins over

The reg_clk leaf that drives ``command_wdata[2]`` reaches flops 250 um apart, because the
builder sized against the Liberty slew limit of 2.5 ns. The tree is now characterized at
0.25 ns. The skew needs a tree of our own: a balanced trunk along the strip with taps every
300 um or so, and the gated branches delayed to the main tree's depth.

**test_mode.** ``repair_design`` passes over nets that case analysis holds constant, so
``test_mode`` stayed one net across the whole strip. It drew 177 antenna diodes and 5.9 ns
of slew, which is 461 of sign-off's slew misses at the slow corner. The clock tree stage now
repairs it before the tree.

**Antennas.** After detailed routing the violations fell from 32 nets to 6, 3 and 6 over
three rounds of diodes. The diodes are legalized outside the bank fences, away from the
bank-front gates that they were placed for. Diodes that stand next to a fence now join the
fence of their nearest gate in the routed rounds. After the post-route stage one net was
left, ``scan_out[0]`` (below).

**scan_out[0].** The placed database had ``scan_out[0]`` joined to a shared tie net, which
sign-off reported in structure, antenna (ratio 776 on Metal3), equiv, gatesim and power. The
scan stitch has been fixed since, and the next placement does not carry it.

**Pins on the grid.** Sign-off's routing and LVS checks found 7 signal pins on the north and
south edges shorted to the supply grid:

::

    fail shorts: 7 shorts: VSS to hit1_data[3] on Metal2 at 2437.358 0.048 um, VSS to hit1_data[27] on Metal2 at 2438.457 0.048 um, VDD to evt_data[4] on Metal2 at 2476.758 994.092 um, ...

The TopMetal1 strap at x = 2,438.1 um drops via stacks to the followpins at the die edge, and
their Metal2 landings overlap the Metal2 pins placed there. Pin placement must keep clear of
the straps' via stacks. The supply followpins, straps and their vias also reach 0.2 to
0.6 um past the die edge at the south and north, since the die equals the core.

**Well spacing at bank 11.** The kit's deck found 106 markers of NW.b1 (at least 1.8 um of
PWell between NWells of different nets) at x = 4,929.44 um, from y = 941 to 956 um, between
the east edge of bank 11 and the first cells beyond its 2 um halo. The same pins at the north
edge also broke M2.a three times. The halo on that side needs to be wider.

Result
------

Second pass: 42,154 standard cells (every cell but fill, 39,144 in ``place.odb`` by the same
count), 731,285 um2, 633 antenna diodes, 787 hold
cells and 1,370 clock buffers. Utilization was 51.9% at the floorplan and is 54.4% with the
tree, repair and diodes. Global routing ended with no overflow at 30.5% usage, and detailed
routing converged from 14,750 violations to none in 7 iterations. Sign-off passed lock,
design, size, bench, coverage, mutants, crossings, placement, grid, macros, parasitics,
corners, sdc, constrained, exceptions and goals (``bench_event_cycles`` 2,067,
``bench_read_latency_cycles`` 7), and failed structure, antenna, electrical, slack, clocks,
gatesim, equiv, rtl, routing, lvs and drc as above. The record check had no
``runs/signoff.csv`` to compare with. Power and ir could not run, because
the workload failed on the final netlist. ``rtl`` compares the final netlist with the RTL in
the working tree, which had moved on since this synthesis.

Third pass: make signoff
------------------------

``make signoff NUM_CORES=6`` ran in a copy of the committed tree, with the back-end files and
the Makefile's ``scan-shift`` target added and ``build/`` empty. It carries three changes from
the findings above: ``test_mode`` is repaired before the tree, the tree is characterized at
0.25 ns of slew, and global routing no longer moves diodes into the fences. Synthesis to GDS
took 80 min: placement 5.5, clock tree 1, global route 16.5 (most of it hold repair),
detailed route 27.5, post-route stage 26, fill 1 and GDS 1.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, slow
     - TNS, slow
     - Hold, slow
     - Hold, fast
   * - ``place.odb``, ideal clocks
     - +0.033
     - 0.0
     - 
     - -0.153
   * - tree built, before repair
     - -0.084
     - -0.2
     - -0.687
     - -0.491
   * - ``cts.odb``
     - +0.181
     - 0.0
     - +0.037
     - +0.029
   * - global route, before repair
     - -3.588
     - -256.0
     - -0.552
     - -0.565
   * - ``groute.odb``
     - -0.119
     - -0.9
     - -0.006
     - -0.187
   * - routed, extracted at 1.12 and 0.88
     - -3.676
     - -1,090.7
     - +0.062
     - -0.047
   * - ``final.odb``, extracted nominal
     - -0.267
     - -1.0
     - +0.073
     - -0.051

Sign-off, worst slack in ns:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - func
     - slow
     - -0.934 (``row_pointer[20]`` to ``u_stitch_gather.credit_count[1]``, 27 endpoints)
     - +0.100
   * - func
     - typical
     - +2.050
     - +0.038
   * - func
     - fast
     - +2.786
     - -0.028 (``row_pointer[17]`` to ``u_stitch_gather.pointer_copy[17]``)
   * - shift
     - slow
     - +14.552
     - +0.118
   * - shift
     - typical
     - +15.397
     - +0.038
   * - shift
     - fast
     - +15.869
     - -0.028 (the same path)

The setup misses are wire, not logic. On the worst path the launch clock arrives at 4.15 ns
and the capture clock at 2.88 ns, and five of its nets carry 300 to 400 fF each, three of them
clock nets. One is the trunk net ``clknet_1_1_3_clk_regs``: its two buffers stand 366 um apart, one below and
one above the pointer tables, and the net was routed east along Metal5 to x = 4,126 um and
back along Metal3, about 1,700 um in all (302 fF). The tables block Metal2 to Metal4 across
the middle of the channel, so vertical nets of the east half go round them, and the global
route's estimates do not carry that into the repairs. The post-route stage repairs against
extracted wires but gives its own new buffers no wires, so 202 pins at the slow corner are
left over the Liberty slew limit (worst 4.08 ns at ``gather_word[44]``) and 26 outputs over
the capacitance limit (worst ``fanout8949`` at 431 fF).

Sign-off passed lock, design, size, structure, placement, equiv, rtl, crossings, grid,
parasitics, corners, bench, coverage, mutants, gatesim, power, ir, macros, constrained,
exceptions and sdc. The scan stitch fix and the ``test_mode`` repair cleared structure, equiv,
gatesim, power and most of the slew misses of the second pass. It failed:

- antenna: 15 nets after three rounds of diodes in each routed stage (35, 4, 15, 15 in the
  post-route stage), worst ratio 293 against 200 on Metal3 at a bank-front buffer of bank 2.
  The long lanes from the center end in small gates inside the fences.
- electrical: slew and capacitance as above.
- slack: setup and hold as above.
- clocks: port registers up to 1.02 ns from the mean at the slow corner (``credit_return[0]``
  at 3.95 ns against 2.93), 0.72 ns at the typical corner and 0.53 ns at the fast corner. The
  clock pin slew now passes.
- routing and lvs: 4 pin shorts, ``hit1_data[0]``, ``[3]``, ``[14]`` and ``[27]`` to VSS at the
  straps at x = 2,438.1 and 2,513.7 um.
- drc: NW.b1 at bank 11 as in the second pass (108 markers). M2.a is gone with the north
  edge's pins.
- electrical, port buffers: 147 ports met logic with no buffer between. The clock tree stage
  now runs ``buffer_ports`` first (224 input and 108 output buffers, and the stage still ends
  at +0.181 ns setup and +0.026 ns hold on this placement), but no sign-off has judged it yet.
- record: ``runs/signoff.csv`` has no row, and none is recorded before timing passes.

``SIGNOFF FAIL``, 22 checks passed. The project's own checks that ``make signoff`` runs
after it all passed: ``xcheck``, ``scan-shift``, ``check-floorplan`` and ``clock-report``. The
whole target took 2 h 24 min, of which the DRC deck with the extra rules took 63 min.
Figures: 41,944 synthesized cells, 46,058 placed cells (fill aside), 877,054 um2 of cells,
5.31 m of signal wire, 65.7 mW on the workload, ``bench_event_cycles`` 2,067 and
``bench_read_latency_cycles`` 7.

Clock report of the third pass:

::

    clock report: slow corner, extracted parasitics, mode func
    clock    sinks   count   min_ns  mean_ns   max_ns  skew_ns
    core_clk all      7955    2.326    2.804    3.882    1.556
    core_clk macros     15    2.350    2.866    3.235    0.885
    reg_clk  all        81    0.537    0.550    0.568    0.031
    utilization at the floorplan 51.9% (target 52.0%), now 54.7%, cells 731118 um2 at the floorplan and 873788 um2 now
    clock report: fast corner, extracted parasitics, mode func
    core_clk all      7955    1.018    1.263    1.937    0.918
    reg_clk  all        81    0.231    0.237    0.246    0.014

The 0.25 ns characterization took reg_clk's skew from 0.21 to 0.03 ns. core_clk's grew with
the larger netlist and the detours.

What the figures point at next
------------------------------

- A clock tree of our own for core_clk: a balanced trunk along the strip, buffered on
  Metal4 and Metal5, with taps that the stock builder then serves locally, and the clock
  gates' branches delayed to the main tree's depth.
- The pointer tables block vertical routing across the channel. Either they move against
  a bank row, or placement keeps each table's north and south neighbours on one side, and
  global routing gets their detours before repair does.
- A second round of extraction and repair after the post-route stage, so that its own
  buffers are judged with wires, or an estimate of their wires in the repair.
- Antennas: the lanes into the bank fronts need jumpers or diodes inside the fences, and the
  diode joining in the routed rounds has not shown a gain (26 nets to 2 over three rounds
  without it, and 32 to 6, 20 to 5 and 35 to 15 with it).
- Pins kept clear of the TopMetal1 straps at the north and south edges, and a wider halo at
  the east side of the north banks.

Not run or not checked: the 117.5 MHz revision, the stricter antenna deck of the kit (the
check of ``signoff help closing``), a density check, and any run of the flow at more than one
seed or setting per stage beyond the clock tree trials above.
