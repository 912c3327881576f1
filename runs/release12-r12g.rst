Run r12g: smaller siblings in the clock tree, both revisions
============================================================

Run r12f missed the 113 MHz cell area goal by 761 um2. Its leaf split gave every split-off
group of registers a buf_16 sibling, although each sibling drives only the few registers beside
it. Commit 38169c0 starts the siblings at buf_2 and lets the slew loop size them with the other
leaves. This record covers the first ``make signoff`` with that tree step.

The run
-------

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean clone of commit 90267d8 from an empty
build folder, on 8 threads. Synthesis gave 35,878 cells (8,582 registers), as in r12f, and the
flow reached GDS in 57 minutes. The tree step split 26 wide leaves and then 3 and 1, and left 8
branch buffers of the writer's and the packer's gates over its own limit of 0.18 ns at the slow
corner, none of which drives a register. The flow's own reports:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, slow
     - Hold, slow
     - Hold, fast
   * - Clock tree
     - +0.028 ns
     - +0.052 ns
     - +0.022 ns
   * - Global route
     - +0.365 ns
     - -0.016 ns
     - +0.020 ns
   * - Detailed route, before repair
     - +0.459 ns
     - -0.112 ns
     - -0.009 ns
   * - Final
     - +0.472 ns
     - +0.036 ns
     - +0.031 ns

The 113 MHz sign-off passed every check. Its goals failed on one item only, because the row of
the area goal was still in signoff/pending:

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 363 s
   PASS  drc          3 of 3 items passed, 5417 s
   FAIL  goals        5 of 6 items passed, 0 s
           fail pending/cell_area_um2: nothing fails under the pending row samoa_roi:goals:cell_area_um2: remove the row
   figures: bench_event_cycles=2067 bench_read_latency_cycles=7 synth_cells=35878 die_area_um2=5.2475e+06
     core_area_um2=5.2019e+06 cell_area_um2=9.3952e+05 wire_length_um=4.7953e+06 power_mw=39.07
     period_ns=8.8496 setup_slack_ns=0.47214 hold_slack_ns=0.031359 ...
   SIGNOFF FAIL samoa_roi (not signed off): 28 passed; failed: goals; not applicable: frozen, rebuilt, levels, faults, record

The cell area is 939,518 um2, 769 um2 under the goal of 940,287 um2 and 1,530 um2 under r12f.
Commit f31959d removes the row. The project's own checks passed: ``xcheck``, ``scan-shift``
(10 of 10), ``check-floorplan`` (118 checks), ``clock-report`` (flip-flop skew 0.580 ns at the
slow corner, 98 gates, worst enable setup slack 5.566 ns and hold slack 0.270 ns),
``pins-check`` and ``pins-check-bad``. The views were written and read back.

The ECO revision
----------------

At 8.5106 ns the 113 MHz database reads +0.133 ns, so no path is under round 1's 0.1 ns and the
round changes nothing:

.. code-block:: text

   size: pass 1 sized 0 cells, worst setup slack 0.133 ns
   eco: round1 setup 0.133 ns (tns 0.0) against 0.133 ns (tns 0.0) at its start, not taken, its start stays

The revision's database, DEF and netlist are therefore the 113 MHz ones, and sign-off of the
revision stopped on that:

.. code-block:: text

   ERROR frozen       0 of 1 items passed, 14 s
           error run: frozen.start is the final layout itself
   ERROR goals        5 of 6 items passed, 0 s
           error touched_fraction: this run measured no figure cells_added; ...
   SIGNOFF FAIL samoa_roi_eco (not signed off): 28 passed; failed: frozen, goals; not applicable: rebuilt, levels, faults, record

Every other check of the revision passed at 8.5106 ns, timing, DRC (5,189 s) and LVS included.
signoff 1.6d cannot judge an ECO revision that no round changed: the frozen check refuses a start
that is the final layout, and without it there is no count of touched instances for the 4% goal.
Both items stand in signoff/pending as tool rows. Adding changes only so that the check has
something to compare was not done. ``make eco-unchanged-check`` stands in. It reads the last
round's count (0 of 49,935 placed cells) against 4% and holds the revision's database, DEF and
netlist byte for byte to the start's. ``make eco-unchanged-check-bad`` moves one cell in a copy of
the DEF and must fail, and did:

.. code-block:: text

   eco touched: 0 of 49935 placed cells, 0.000%
   eco touched: the rounds report no change, but build/samoa_roi_eco/unchanged_bad.def differs from build/samoa_roi/final.def

``scan-shift-eco``, ``xcheck-eco`` and ``clock-report-eco`` passed, and the revision's views were
written and read back.

Release runs
------------

The release runs that ``make signoff`` started after both sign-offs were stopped at once, since
both would have judged 90267d8's pending list. After commit f31959d, ``make signoff-release``
ran in the same clone on the same build.

The 113 MHz design passed, and the revision failed on its two open items alone:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1282 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS samoa_roi: 30 passed; not applicable: frozen, rebuilt, levels, faults

   PASS  drc          3 of 3 items passed, 1300 s
   ERROR goals        5 of 6 items passed, 0 s
           error touched_fraction: this run measured no figure cells_added; ... [open: tool: ...]
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL samoa_roi_eco (not signed off): 29 passed; failed: frozen, goals; not applicable: rebuilt, levels, faults

The two release runs took 23 minutes side by side.

With the tool rows in place, ``signoff run signoff/samoa_roi_eco.toml`` on the same build (its
own output folder, 1 h 43 min alone) gave the verdict that the command allows for such a
revision:

.. code-block:: text

   OPEN  frozen       0 of 1 items passed, 16 s
   PASS  drc          3 of 3 items passed, 6162 s
   OPEN  goals        5 of 6 items passed, 0 s
   SIGNOFF OPEN samoa_roi_eco (not signed off): 29 passed; open: frozen, goals; not applicable: rebuilt, levels, faults

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r12f, 113 MHz
     - r12g, 113 MHz
     - r12g, 117.5 MHz
   * - Setup, slow corner, func
     - +0.279 ns
     - +0.472 ns
     - +0.133 ns
   * - Hold, fast corner
     - +0.035 ns
     - +0.031 ns
     - +0.031 ns
   * - Power on the workload (clock, registers, SRAMs, logic)
     - 39.151 mW (9.448, 11.077, 13.793, 4.834)
     - 39.070 mW (9.372, 11.078, 13.793, 4.827)
     - 39.774 mW (9.695, 11.355, 13.882, 4.841)
   * - Static IR drop
     - 0.154% (1.85 mV)
     - 0.152% (1.83 mV)
     - 0.158% (1.90 mV)
   * - Worst clock-pin slew
     - 122 ps
     - 121 ps
     - 121 ps
   * - Cell area
     - 941,048 um2
     - 939,518 um2
     - 939,518 um2
   * - Placed cells, registers
     - 49,923, 8,582
     - 49,920, 8,582
     - 49,920, 8,582
   * - Instances touched by the ECO
     -
     -
     - none

Placed cells and area are sign-off's counts. Power and IR drop are on the bench's workload at
the typical corner. A sampler of ``free -m`` every 30 s read at most 31.5 GB in use, at 04:10,
with both sign-offs in DRC. The build and both sign-offs with their checks and views took 2 h
55 min.

``make event-cases-netlist`` passed all nine event data cases on both final netlists with the
RTL's cycles. ``make fit-rc-check`` on r12g read a mean absolute difference of 0.196 ns against
its bar of 0.1 ns (0.157 ns on r12f), with a mean difference of -0.193 ns: the estimate under the
values fitted on r12-base now reads worse than the extraction on 98 of the 100 endpoints, with
0.113 ns rms about that mean. The item stays open. A fit on r12g would move the estimate, and
so every stage from placement on, and was not tried in this run. Run r12h follows
(runs/release12-r12h.rst).
