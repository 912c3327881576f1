Third routed pass and the closing sign-off
==========================================

Run signoff-2 (runs/route-second.rst) missed sign-off by one setup endpoint, three capacitance
pins and two antenna nets, and its ECO revision missed 8.5106 ns by 0.437 ns. Each miss was
taken at its cause in the flow before the whole flow ran again:

- Clock schedule (design review, F1). The balancing pulled every one-SRAM tap up to the latest
  group, so table 0 was clocked 0.52 ns after the gather's registers. Each SRAM tap now has a
  target of its own that splits the difference between its input and output setup slack, at
  most 1 ns ahead of the registers and no later than its input hold allows
  (``flow/samoa_roi/clock.tcl``).
- Trunk split (F2). The registers within half a column of the trunk's first split form a center
  column fed from the center node.
- Table outputs. Each used output of a pointer table gets a ``buf_4`` at its pin, and the merge
  gate that it feeds is moved to its own loads, so the long wires across the center gap hang on
  the buffers and not on an ``a221oi_1``. Each return capture flip-flop is moved to its bank's
  data pin after global placement.
- Estimates. The layer values of placement and global route are fitted to the extraction of
  signoff-2 (runs/layer-fit.rst), and global route repairs setup with 0.3 ns in hand.
- Capacitance. Each post-route round ends by sizing up, or buffering at the pin, every output
  over 90% of its Liberty limit on the extracted wires at the slow corner.
- Antennas. The shared ties are regrouped by position after global placement (876 ties into
  1,320, at most eight loads within 50 um), so no tie net runs along a bank edge.
- Rounds. Each post-route round runs in a session of its own from the best result so far and is
  kept only if it ends better. Each ECO round is taken only if it ends better than its start.
- Placement. A fenced cell that starts partly outside its fence stops the detailed placer
  (DPL-0017, reported on another cell of the fence). It showed once the fitted values made the
  resizer put ``buf_8`` wire buffers on the SRAM pins at a bank's end, so ``join_fences`` now
  draws every member inside its fence.

Run signoff-3 was ``make signoff FLOW_CPUS=0-7 SIGNOFF_FLAGS=--record`` in a clean clone of
commit 9f4c4f2 with an empty HOME. Its sign-off failed only on the three pending rows of
signoff-2, which it read as met ("nothing fails under the pending row"), so the rows were
removed. Its own ECO was stopped after round 1, since the rounds were then rewritten for the
new database. Run signoff-4 is the same command in a clean clone of commit d526ec0, which
differs from 9f4c4f2 only in the pending list, documents, scripts outside the flow and the ECO
rounds.

.. image:: route-third.png

Timing through the stages
-------------------------

Slack in ns in the flow's mode at each stage's own parasitics (run signoff-3; the placement
estimate and the global route now use the fitted values):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, slow
     - TNS, slow
     - Hold, slow
     - Hold, fast
     - signoff-2 setup
   * - placed, ideal clocks
     - +0.012
     - 0.0
     -
     - -0.354
     - -0.067
   * - tree built, before repair
     - -0.427
     - -2.2
     - -0.078
     - -0.176
     - -0.462
   * - ``cts.odb``
     - +0.059
     - 0.0
     - +0.152
     - +0.028
     - -0.390
   * - global route, before repair
     - -0.226
     - -2.2
     - -0.007
     - -0.008
     - +0.101
   * - ``groute.odb``, repaired with 0.3 ns in hand
     - +0.332
     - 0.0
     - +0.114
     - +0.031
     - +0.101
   * - ``route.odb``, extracted
     - +0.026
     - 0.0
     - +0.018
     - -0.011
     - -1.683
   * - post-route round 1, kept, ``final.odb``
     - +0.020
     - 0.0
     - +0.116
     - +0.027
     - -0.021

The drop from global route to the extracted layout is 0.31 ns, against 1.78 ns in signoff-2,
and the worst path is no longer a table read but the output packer's compaction. One
post-route round met slew, capacitance, antennas, hold and setup, so the rounds stopped after
it. At 8.5106 ns the placed design read -0.327 ns (TNS -1.2) and the final one -0.319 ns (TNS
-6.2), all of it on the packer's queue.

Run times on 8 threads (cores 0 to 7): synthesis 0.3 min, floorplan 0.3 min, placement
4.6 min, clock tree and repair 2.7 min, global route with repair 2.1 min, detailed route 20 min,
extraction 0.3 min, one post-route round 11 min, fill and final views 1.2 min, GDS 0.8 min:
43 min from an empty build folder to GDS, against about 95 min for signoff-2. The post-route
stage fell from 56 to 11 min, since the estimates left one round's work.

Clocks of the SRAMs
-------------------

``make clock-report`` on the final database (its own extraction at nominal RC, mode func). The
capture column is the mean clock of the registers reached from the SRAM's outputs through at
most six cells, and the slack columns are the worst at the SRAM's inputs and outputs:

.. list-table::
   :header-rows: 1

   * - Corner
     - SRAM clocks (ns)
     - Ahead of capture (ns)
     - Input setup (ns)
     - Input hold (ns)
     - Output setup (ns)
   * - slow
     - 1.76 to 2.07
     - 0.64 to 0.96
     - +2.52 or more
     - +0.31 or more
     - +1.47 or more (table 0)
   * - fast
     - 0.83 to 1.01
     - 0.25 to 0.41
     - +5.87 or more
     - +0.10 or more
     - +5.85 or more

On signoff-2 the same report read table 0 clocked 0.22 ns after its capture registers, with
+0.18 ns of output setup at the slow corner. The registers' own spread is 0.37 ns at the slow
corner and 0.16 ns at the fast one.

Derate across the middle
------------------------

``scripts/derate_middle.tcl`` and ``scripts/derate_middle.py`` take the 300 worst setup paths each
way between registers within 150 um of the core's center on opposite sides, and count the
derate that each pays on its clock paths after the reconvergence credit:

.. list-table::
   :header-rows: 1

   * - Database
     - Paths
     - Mean derate paid
     - Worst
     - Paths over 0.1 ns
   * - signoff-2
     - 450
     - 0.118 ns
     - 0.252 ns
     - 184
   * - signoff-3
     - 450
     - 0.068 ns
     - 0.203 ns
     - 75

The worst setup path across the middle pays 0.04 to 0.05 ns in both, because it lies under the
output packer's clock gate, which has a feed of its own.

Sign-off of the 113 MHz layout
------------------------------

``make signoff FLOW_CPUS=0-7 SIGNOFF_FLAGS=--record`` from an empty build folder in a clean
clone of commit d526ec0, with an empty HOME (run signoff-4). The flow's databases and reports
are the same as signoff-3's stage by stage. The tool's lines:

::

    PASS  antenna      1 of 1 items passed, 136 s
    PASS  electrical   19 of 19 items passed, 137 s
    PASS  slack        39 of 39 items passed, 141 s
    PASS  clocks       16 of 16 items passed, 213 s
    PASS  routing      6 of 6 items passed, 456 s
    PASS  ir           2 of 2 items passed, 516 s
    PASS  lvs          11 of 11 items passed, 760 s
    PASS  drc          3 of 3 items passed, 3660 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS samoa_roi: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    PASS  xcheck
    PASS  scan-shift
    PASS  check-floorplan
    PASS  clock-report

The lock check is not applicable in a clone, which has no lock folder beside it. The main
figures, against signoff-2:

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-2
     - signoff-4
   * - setup, func, slow corner
     - -0.021 ns (1 endpoint)
     - +0.020 ns
   * - setup, shift, slow corner
     -
     - +14.720 ns
   * - hold, fast corner
     - +0.026 ns
     - +0.046 ns
   * - hold, slow corner
     - +0.169 ns
     - +0.116 ns
   * - capacitance and slew misses
     - 3
     - 0
   * - antenna nets
     - 2
     - 0
   * - DRC, router violations
     - 0, 0
     - 0, 0
   * - clock skew, port skew
     - 0.49 ns, 0.30 ns
     - 0.40 ns, 0.12 ns
   * - clock slew at the typical corner
     -
     - 69 ps
   * - placed cells, cell area
     - 48,643, 901,686 um2
     - 48,083, 897,772 um2
   * - wire, vias
     - 4.99 m
     - 4.82 m, 366,930
   * - power on the workload, IR drop
     - 68.2 mW, 0.15%
     - 68.0 mW, 0.15% (1.8 mV)

Hold at the slow corner fell because the SRAMs now take their clock 1 ns early, which moves
their input hold (+0.31 ns or more at the slow corner in the clock report). Global routing had
no overflow, and the detailed route no violation.

The 117.5 MHz revision
----------------------

In run signoff-4 ``make signoff`` ran the one ECO round on the new database side by side with
the 113 MHz sign-off. The round met 8.5106 ns in its own extraction (+0.055 ns), but the
revision's sign-off (eco-4) failed on one item:

::

    FAIL  frozen       4 of 5 items passed, 215 s
            fail clock_tree: 2 changes: core_clk_delay_1427436 (was sg13g2_buf_2 on core_clk_delay_1417435.X at 4781.76 241.92 MX,
            is sg13g2_buf_2 on core_clk_delay_1417435.X at 4781.76 238.14 R0), core_clk_delay_287322 (...)

``join_fences`` had drawn two clock delay cells beside bank fronts into their fence, one row
down, before the round took them out of the fence again. The round now puts back every start
cell that the fence step moved (commit 2905851). Run eco-5 is ``make eco``, ``make eco-signoff
SIGNOFF_FLAGS=--record``, the revision's own checks and its views, in the clone of signoff-4
after that commit was pulled in, so on the same 113 MHz database. Figures of its sign-off at
8.5106 ns:

.. list-table::
   :header-rows: 1

   * - Figure
     - eco-2
     - eco-5
   * - setup, func, slow corner
     - -0.437 ns (8 endpoints)
     - +0.055 ns
   * - hold, fast and slow corner
     - +0.026 ns, +0.167 ns
     - +0.047 ns, +0.116 ns
   * - cells added, resized, moved
     -
     - 1, 7, 5
   * - touched fraction
     - 0.08%
     - 0.03%
   * - placed cells, cell area
     - 48,654, 901,900 um2
     - 48,084, 897,803 um2
   * - power on the workload at 8.5106 ns, IR drop
     -
     - 69.9 mW, 0.16% (1.9 mV)

The tool's lines of eco-5:

::

    PASS  slack        39 of 39 items passed, 146 s
    PASS  frozen       5 of 5 items passed, 236 s
    PASS  lvs          11 of 11 items passed, 842 s
    PASS  drc          3 of 3 items passed, 3744 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS samoa_roi_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    PASS  scan-shift-eco
    PASS  xcheck-eco

Release runs, ``signoff run --release`` in the same clone on the same databases: the 113 MHz
configuration read SIGNOFF PASS with 29 passed (its record check compared 17 figures with
runs/signoff.csv, and its DRC ran without the kit's extra rules, which a release of over 10,000
cells leaves out). A first release run of the revision, before eco-5 had recorded its figures,
passed every item but the record, where the touched fraction (0.00027) differed from eco-4's
(0.00031). Run again after eco-5's record it read SIGNOFF PASS with 30 passed, the record's 18
figures included.

eco-5's ``make views`` for the revision kept the views of eco-4, because the target is run with
``-o final.odb``, which also stops make from remaking anything on account of a newer database.
They were moved aside and written again from eco-5's database, and read back (2 minutes).
Inside ``make signoff`` the build folders start empty, so this cannot happen there.
