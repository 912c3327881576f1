Runs r12e and r12f: the settling mend, both revisions
=====================================================

The review of release 1.2's event data mends left one case open (design review, E1). After a
resumption of 15 or 16 frames, a trigger that enters the queue in the first cycle of the
resumed frame was aged against the new frame but looked up against the old tags, and could
take the damaged frame of its own tag. Commit 23fb7b9 mends it in ``stitch_gather``, and this
record covers the two layouts that followed.

The mend
--------

The first form masked every tag match in ``writer_open`` and the next cycle after a long open.
Cases 5, 5b and 5c passed, but the locked bench failed in its ``recovery`` run:

.. code-block:: text

   ERROR at cycle 28430: trigger 24 has flags 00001, expected 01000 (N + 1 taken in the open's window and cleared)

That trigger names the frame before the damaged one and reaches its range check in the same
window. The bench requires that its event starts on the old table and ends with the
overwritten flag. The mend as committed therefore masks only the cycle after the open, and
only for a head trigger of age 0 or 1, which names the new frame or the one after it. The mask
comes from registers only. Case 5b, a trigger of the frame before the damaged one, now accepts
either outcome without hits, and gives the overwritten flag.

.. code-block:: text

   EVENT_CASE 5 PASS: trigger 2 (N 9, T 0): 1156 hits, flags 00000, header in core cycle 2934, trailer in core cycle 4087
   EVENT_CASE 5b PASS: trigger 2 (N 8, T 100): 0 hits, flags 01000, header in core cycle 2934, trailer in core cycle 2936
   EVENT_CASE 5c PASS: trigger 2 (N 9, T 0): 1133 hits, flags 00000, header in core cycle 2934, trailer in core cycle 4638

The locked bench passed 16 of 16 with coverage and mutants (survivors 26 and 97), with event
cycles 2,067 and read latency 7. ``.ci/run`` in a clean clone of 23fb7b9 with an empty HOME
passed 8 of 8 in 10 min 40 s.

Run r12e: clock slew at one leaf
--------------------------------

``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of 23fb7b9 synthesized 35,878 cells
(8,582 registers) and routed with +0.071 ns of setup and +0.029 ns of hold in the flow's own
final report. Its ECO round took the revision from -0.268 ns to +0.140 ns at 8.5106 ns with 11
cells touched. The 113 MHz sign-off then failed one check:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 330 s
           fail slew/func/typ_1p20V_25C: 171.26 ps (at most 150), trigger[14]$_DFF_P_/CLK; 3 of 8582 pins over

The leaf ``clkbuf_3_6_0`` of the roi store's header gate, a buf_16 at x 2,263 um, drove three
header registers at x 1,347 um and one at 2,628 um, 1.3 mm of half perimeter. The tree step
sizes a leaf up to buf_16 and then stops, with nothing to say that the slew limit is still
missed. The 117.5 MHz sign-off failed the same check on the same pins. In both, every other
check that had finished passed (lock, design, size, structure, placement, bench, gatesim,
antenna, equiv, grid, crossings, coverage, parasitics, electrical, corners, macros, slack,
constrained, exceptions, sdc, power, routing, mutants, rtl, ir, lvs, and frozen for the
revision). Both runs were stopped in DRC.

Commit eaa0d9d splits such a leaf after sizing. Its registers are cut at the widest gap, and
the side away from the buffer gets a sibling of the same size on the same feed, so no stage is
added. On r12e's placed database the tree step split 26 leaves and then 2, and the header
leaf drives three registers beside each other. Seven branch buffers of the writer's gates stay
over the step's own limit of 0.18 ns at the slow corner and drive no register. Slack after the
tree went from -0.016 to +0.027 ns (setup) and from +0.002 to +0.064 ns (hold).

Run r12f: both revisions
------------------------

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean clone of eaa0d9d from an empty build
folder, on 8 threads, and went through without a stop. The flow took 49 minutes from synthesis
to GDS (35,878 cells at synthesis, 8,582 registers). Global route read +0.331 ns, detailed
route +0.275 ns before the post-route repair, and the final database +0.279 ns. The 113 MHz
sign-off passed every check but one goal:

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 333 s
   PASS  drc          3 of 3 items passed, 4946 s
   FAIL  goals        4 of 5 items passed, 0 s
           fail cell_area_um2: 9.4105e+05 (at most 9.4029e+05)
   figures: bench_event_cycles=2067 bench_read_latency_cycles=7 synth_cells=35878
     cell_area_um2=9.4105e+05 power_mw=39.151 period_ns=8.8496 setup_slack_ns=0.27858
     hold_slack_ns=0.03542 timed_endpoints=39650 exceptions=14 excepted_endpoints=4972
   SIGNOFF FAIL samoa_roi (not signed off): 28 passed; failed: goals; not applicable: frozen, rebuilt, levels, faults, record

The worst clock-pin slew at the typical corner is now 122 ps. The cell area is 941,048 um2
against the goal of 940,287 um2 (release 1.1's), 761 um2 or 0.08% over, where r12d had
934,871 um2. The leaf split gives each new leaf a buf_16 sibling, and on r12e's placed database
the tree step with the split put in 28 siblings and 51 more delay cells than without it, 4,122
um2 more at that step. The later stages were not compared one by one. The project's own checks passed:
``xcheck``, ``scan-shift``, ``check-floorplan``, ``clock-report`` (flip-flop skew 0.559 ns at
the slow corner, 98 gates, worst enable setup slack 5.588 ns and hold slack 0.287 ns),
``pins-check`` and ``pins-check-bad``. The views were written and read back.

At 8.5106 ns the 113 MHz database read -0.060 ns (TNS -0.3). Round 1 (commit 9046a47's, as in
r12d) sized 8 cells in one pass and moved 4, and no hold repair was needed:

.. code-block:: text

   size: pass 1 sized 8 cells, worst setup slack 0.111 ns
   eco: round1 setup 0.106 ns (tns 0.0) against -0.060 ns (tns -0.3) at its start, taken
   PASS  drc          3 of 3 items passed, 4741 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS samoa_roi_eco: 30 passed; not applicable: rebuilt, levels, faults, record

``scan-shift-eco``, ``xcheck-eco`` and ``clock-report-eco`` passed, and the revision's views
were written and read back. The ECO revision has no area goal. ``make event-cases-netlist``
passed all nine event data cases on the final netlists of both revisions, with the RTL's
cycles (4 minutes).

.. list-table::
   :header-rows: 1

   * - Figure
     - r12d, 113 MHz
     - r12f, 113 MHz
     - r12f, 117.5 MHz
   * - Setup, slow corner, func
     - +0.111 ns
     - +0.279 ns
     - +0.106 ns
   * - Hold, fast corner
     - +0.036 ns
     - +0.035 ns
     - +0.035 ns
   * - Power on the workload (clock, registers, SRAMs, logic)
     - 38.605 mW (8.935, 11.080, 13.793, 4.796)
     - 39.151 mW (9.448, 11.077, 13.793, 4.834)
     - 39.856 mW (9.772, 11.353, 13.882, 4.849)
   * - Static IR drop
     - 0.117%
     - 0.154% (1.85 mV)
     - 0.160% (1.92 mV)
   * - Cell area
     - 934,871 um2
     - 941,048 um2
     - 941,075 um2
   * - Placed cells, registers
     - 49,661, 8,581
     - 49,923, 8,582
     - 49,923, 8,582
   * - Instances touched by the ECO
     -
     -
     - 8 resized, 4 moved, 0.024%

Both revisions then ran with ``--release``, side by side, with the run's figures in
``runs/signoff.csv``:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1039 s
   FAIL  goals        4 of 5 items passed, 0 s
           fail cell_area_um2: 9.4105e+05 (at most 9.4029e+05)
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL samoa_roi (not signed off): 29 passed; failed: goals; not applicable: frozen, rebuilt, levels, faults

   PASS  drc          3 of 3 items passed, 1094 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS samoa_roi_eco: 31 passed; not applicable: rebuilt, levels, faults

The whole ``make signoff`` took 2 h 41 min and ended with exit 2, from the 113 MHz goal.

Power and IR drop are on the bench's workload at the typical corner. A sampler of ``free -m``
every 30 s read at most 33.1 GB in use, at 23:14, with both sign-offs side by side.
``make fit-rc-check`` on r12f read a mean absolute difference of 0.157 ns (bar 0.1 ns, 0.202 ns
on r12d), which stays open.

Next step
---------

The sibling of a split leaf drives the few registers beside it, so it needs no buf_16. In
commit 38169c0 siblings start at buf_2 and are sized by the slew loop. On the same placed
database (r12e's and r12f's are the same file) the tree step gave 929,327 um2 against 931,616
um2, and global route 932,605 um2 against r12f's 934,922 um2, 2,317 um2 less. Setup read
+0.365 ns and slow-corner hold -0.016 ns at global route, before the post-route repair (r12f:
+0.331 and +0.005 ns).

We then continued that scratch build (a worktree of commit 23fb7b9 with 38169c0's tree step,
restarted from r12f's placed database, not a clean clone) to GDS. Its final database reads
939,518 um2 of cells, counted as sign-off counts them (the same count gives r12f's 941,048), so
769 um2 under the goal, with +0.472 ns of setup and +0.031 ns of hold at the fast corner in the
flow's own report. ``signoff run signoff/samoa_roi.toml`` on it passed every check that had
finished when the session ended (design, size, structure, placement, grid, antenna, bench,
parasitics, equiv, electrical, crossings, slack, corners, macros, coverage, gatesim, clocks,
constrained, exceptions, sdc, mutants, power, ir, routing, rtl, lvs). DRC was still running
and the goals had not been judged, so this is no sign-off. The next step is
``make signoff SIGNOFF_FLAGS=--record`` of main in a clean clone.

That run is r12g (runs/release12-r12g.rst).
