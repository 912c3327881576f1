Release 1.1 functional ECO
==========================

Release 1.1 adds GATHER_CONFLICTS and EVENT_CYCLES_MAX (doc/spec.rst, Release 1.1 registers) to
both routed revisions of release 1.0 by a functional round and a timing round (doc/eco.rst,
Release 1.1). The rounds were written on the release build's databases (signoff-5 and eco-6,
copied into a working build folder, with the same bytes as a fresh ``make``). This record keeps
the runs that decided how the rounds work, in the order they ran. Timing is the round's own
extraction at the slow corner in the flow's mode, at the revision's period.

Patch from the netlists
-----------------------

The first patch matched nets of the patched and frozen netlists by structure (cell, pin and
inputs). It found 1,542 register pins changed and 11,600 gates to copy, although the RTL
changed only the read multiplexer among the old registers. ABC had mapped much of the unchanged
logic differently (the output packer's queue, the writer's lanes, every counter). The patch now
matches nets by their values on random patterns (``eco/functional_patch.py``): 32 register pins
changed (``core_rdata``) and about 1,800 gates remained, 450 of their inputs taken from old nets.

The patched synthesis also renamed one old register. The set store's ``trigger_valid`` took the
name of the new port that read it (``u_reg_bank.trigger_queued``), so the register vanished by
name. The timer now takes the trigger from a register of its own in the gather.

Places of the new cells
-----------------------

Run r11-a placed each new cell at the middle of what it connects to. The detailed placer packed
the 2,160 cells into a few bins beside the register bank at 96 to 101% density, and incremental
global routing was stopped after 40 minutes in its maze router (``mazeRouteMSMD`` under
``endIncremental``). The global placer, with the old cells fixed, diverged on the empty bank
fences (GPL-0304). The round now moves each new cell to the nearest bin under a density limit,
nearest cells first, and then repeatedly to the bin with room nearest to the middle of its pins.
With 20 um bins at 0.6 the densest bin held 65% and incremental global routing took 7 s.

Routing
-------

Run r11-b routed the whole design globally again after the patch (34 s) and left the wires of
unchanged nets in place. The detailed router took every net up again from the new guides and
stood at 66,331 violations after its first pass, with Metal4 wiring down from 938 mm to 290 mm,
so the run was stopped. Incremental global routing of the changed nets alone, once the cells
were spread, routed clean in four passes of the detailed router (r11-c).

Timing
------

The repair of the new cells ran on placement estimates, since the global router keeps no routes
for nets that still have wires (RSZ-0074 on an old net) and the extracted parasitics do not
cover new nets. Before any run routed, the event timer's length path (the place multiplexer, a
subtraction, a saturation and a compare, in one cycle) started the setup repair at -10.5 ns on
placement estimates and ended it at -3.566 ns, so it was split into three registered stages.
Extracted, r11-c then read -2.128 ns on the place select (``read_place`` through a decoder and
``buf_1`` fanout trees into ``ending_start``), which placement had read at +0.102 ns. The read
select became one-hot.

Run r11-d read -3.445 ns (TNS -89.8) at 113 MHz and -3.694 ns at 117.5 MHz, now on the timer's
cycle count (``now[0]`` to ``now[15]``). Its carry chain also drove the turn counters of all
twelve places through six ``buf_1`` levels, and the 20 um bins had spread the chain over 300 um
(``now[15]`` at y = 306 um, its ``xnor2_1`` at y = 609 um, 187 fF). The turn is now registered a
cycle ahead, and the bins are 10 um at 0.75 with 15 passes.

Equivalence
-----------

Sign-off's equivalence check on r11-c (``--only equiv,frozen``) failed on two of 8,367
registers, ``core_rdata[31]`` and ``count_gather_conflict``. Both layouts agreed with the
patched netlist on all 8,192 random patterns, so a reused net differed only where uniform
patterns never reach: the read data's carry into bit 31 needs 15 ones below it, and the bound
compares of the gather need two 14-bit addresses equal. Matches must now hold on a second
family of patterns, in which leaves share two or four random streams so that buses are equal,
all ones or all zeros often, and the two nets must read the same leaves. That refused 10 to 14
matches.

Run r11-e with those changes read -1.791 ns (TNS -5.8) at 113 MHz after the functional round
and +0.049 ns after the timing round, whose sizing of seven cells gained 1.8 ns. Sign-off's
equivalence check on it still failed on ``count_gather_conflict``, whose reused nets had held on
both families, and its frozen check on a clock buffer beside bank 11's front that the antenna
repair's detailed placement had moved by a row after a diode joined the bank fence. The
conflict flag's cone is now copied whole (``RELEASE11_FULL_CONES`` in ``eco/release11.mk``), and
the antenna repair runs with every unchanged cell of the start locked.

Sign-off of run r11-f
---------------------

Run r11-f is ``make release11`` (the patch, both functional rounds, both timing rounds and the
GDS) on the release build's databases, followed by ``signoff run`` on both configurations
with ``--record`` and the revisions' own checks. Equivalence, the frozen pins, outline and clock
tree, the bench on RTL and both netlists, coverage, mutants, crossings, routing, antennas at
117.5 MHz, IR drop, power, DRC and LVS pass on both, 28 checks each. Neither revision is signed
off (SIGNOFF FAIL):

::

    samoa_roi_11:     setup_slack_ns=0.11428 hold_slack_ns=0.029766 power_mw=70.55 touched_fraction=0.067256
    samoa_roi_eco_11: setup_slack_ns=-0.063996 hold_slack_ns=0.035764 power_mw=72.432 touched_fraction=0.067339


.. list-table::
   :header-rows: 1

   * - Check
     - 113 MHz (``signoff/samoa_roi_11.toml``)
     - 117.5 MHz (``signoff/samoa_roi_eco_11.toml``)
   * - setup, slow corner
     - met
     - -0.064 ns, ``row_pointer[20]`` to ``u_stitch_gather.slot[37]``, 4 endpoints
   * - fanout
     - 48 clock leaves at 12 sinks (at most 8)
     - the same 48 leaves
   * - slew
     - 4 pins, worst 2.879 ns (at most 2.507 ns) on the patch's nets
     - 2 pins, worst 3.207 ns at ``core_rdata[0]``
   * - antenna
     - ``net7284`` at bank 0's front, ratio 469 (at most 200)
     - met

Causes, as read from the reports:

- Clock leaves. The round puts up to four new flip-flops on the nearest leaf of the ungated
  core clock, and 48 of the leaves it took already had eight sinks. East of 4 mm the leaves
  have 65 free places for the 354 new flip-flops, so the flip-flops need leaf buffers of their
  own under the existing tree, which the frozen table must then list. The flip-flops' skew at the
  slow corner rose from 0.37 ns to 0.63 ns (``make clock-report-11``).
- Slew. The pins are on new nets that the timing round can only size, since the resizer does not
  rebuffer a net with extracted parasitics (RSZ-0075).
- Setup at 117.5 MHz. The whole copy of the conflict flag's cone loads the gather's bound
  compares, which the 117.5 MHz revision had closed with 0.055 ns in hand.
- Antenna. The net is an old bank-front net that the router took again beside the new cells,
  and the round runs one antenna round where the flow runs six.

The revisions' own checks pass: ``scan-shift-11``, ``xcheck-11``, ``clock-report-11`` (113 MHz)
and the same on the 117.5 MHz revision. The round counts 3,485 touched instances at 113 MHz
(3,035 added, 446 removed, 2 resized, 2 moved, 7.2% of 48,098) and 3,468 at 117.5 MHz.

Clock branches, slow nets and antennas (r11-g)
----------------------------------------------

Run r11-g is ``make release11`` at commit a88d8e4 on the same databases, followed by ``signoff
run --record`` on both configurations and the revisions' own checks and views. It changes the
rounds at the four causes above.

- Clock. A new flip-flop joins an old leaf only where one with a free place lies within 40 um,
  and the others hang on leaf and branch buffers of their own. Each branch sits on a net two
  buffers above its flip-flops, beside that net's driver, and is taken only where the
  flip-flops below the net arrive within 0.04 ns of the leaves nearest to the new ones. A first
  try placed each branch buffer at its leaves' middle and put up to three branches on one net.
  That net's old loads slowed with the long new wires, and one leaf took eight flip-flops over
  1.1 mm (0.243 ns of slew at the slow corner), so leaves and branches now take flip-flops and
  leaves only within 50 um and 150 um of their first member.
- Slew. Each timing round buffers the new nets whose extracted slew is over 2.0 ns.
- Setup at 117.5 MHz. The timing round sizes with 0.1 ns in hand, and a second round works on
  the first one's extraction.
- Antennas. Up to four repair rounds after each detailed route.

The rounds' own lines at 113 MHz:

::

    patch: 648 leaves and 43 nets two levels up with free places
    patch: branch 3 of 8 leaves on clknet_2_0_0_core_clk_tree_118_net_regs, 236 um from its driver, arrival 4.374 ns for 4.371 ns
    patch: 38 registers on leaves with free places, 316 on 48 new leaves under 11 new branches
    eco: patch_net_1690 at 2.514 ns buffered by release11_timing_slew_2
    eco: 4 slow nets buffered

The second timing round found nothing to repair in either revision. Its detailed route left one
antenna net, which its second antenna round cleared.

.. list-table::
   :header-rows: 1

   * - Figure
     - 113 MHz, r11-f
     - 113 MHz, r11-g
     - 117.5 MHz, r11-f
     - 117.5 MHz, r11-g
   * - setup after the functional round (ns)
     - -1.791 (r11-e)
     - -1.022
     - not kept
     - -1.675
   * - setup after the timing rounds (ns)
     - +0.114
     - +0.123
     - -0.064
     - +0.120
   * - hold, worst corner (ns)
     - +0.030
     - +0.047
     - +0.036
     - +0.043
   * - clock leaves over 8 sinks
     - 48
     - 0
     - 48
     - 0
   * - slew pins over 2.507 ns
     - 4
     - 0
     - 2
     - 0
   * - antenna nets
     - 1
     - 0
     - 0
     - 0
   * - flip-flop skew, slow corner (ns)
     - 0.629
     - 0.369
     - not kept
     - 0.369
   * - instances touched against 1.0
     - 3,485
     - 3,513
     - 3,468
     - 3,537

Setup and hold in the table come from the rounds' own extraction, which gave sign-off's figure
in r11-f. The flip-flop skew is ``make clock-report-11`` and ``clock-report-eco-11``, and
equals release 1.0's (0.369 ns).

Sign-off of run r11-g
---------------------

Both ``signoff run --record`` runs passed every check. Their verdict read SIGNOFF FAIL only
because ``signoff/pending`` still listed the items of r11-f, which no longer failed
(``nothing fails under the pending row``), and the rows were then removed. The release runs on
the same databases, each with 7 or 8 jobs, passed:

::

    PASS  frozen       5 of 5 items passed
            note: clock_tree: frozen.except allows 413 changes
    PASS  electrical   19 of 19 items passed
    PASS  drc          3 of 3 items passed, 792 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS samoa_roi_11: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS samoa_roi_eco_11: 31 passed; not applicable: rebuilt, levels, faults

Sign-off's figures: 113 MHz setup +0.123 ns (the output packer's queue, as in release 1.0),
hold +0.047 ns, 70.8 mW, IR drop 0.15% on VSS, touched fraction 0.068 (3,009 added, 446
removed, 2 resized, 2 moved); 117.5 MHz setup +0.120 ns, hold +0.043 ns, 72.7 mW, IR drop
0.16% on VSS, touched fraction 0.068 (3,011 added, 446 removed, 5 resized, 3 moved). The
clock pins' worst slew at the typical corner is 84 ps against 150 ps. On the rounds' own
extraction the new logic's worst setup endpoint is ``u_reg_bank.conflict_count[14]``, at
+0.14 ns (113 MHz) and +0.13 ns (117.5 MHz), and its worst hold endpoint a scan input at
+0.11 ns.

Run r11-h below repeated these sign-offs from an empty build folder.

Rebuild of the rounds
---------------------

``make release11`` ran again in a clean clone of a50b431, on copies of the same release 1.0
databases and parasitics, with the same cores and threads. The patched netlist, the patch and
both functional rounds' DEF came out identical. The timing rounds did not. Their detailed
router counted 596 violations after its first pass at 113 MHz where r11-g had 597, and 623
against 615 at 117.5 MHz, so some wires differ. At 113 MHz the cells and places stayed the same
and the round read the same slack (+0.123 ns). At 117.5 MHz the antenna repair placed other
diodes, and the round read +0.125 ns against +0.120 ns. The rebuilt databases were not signed
off, so the rounds cannot be said to repeat exactly beyond the functional round.

Whole sign-off (r11-h)
----------------------

Run r11-h is ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit e71b995, with
an empty HOME, the locked limits beside the clone, and no pinning on 15 cores. It built all four
revisions from an empty build folder and signed them off, but ended with status 2 after 198
minutes, because the kernel killed the 117.5 MHz release 1.1 sign-off:

::

    Out of memory: Killed process 20193 (python3) total-vm:12480804kB, anon-rss:7712988kB
    make[3]: *** [eco/release11.mk:105: release11-signoff-eco] Killed
    make[2]: *** [eco/release11.mk:169: signoff-release11-eco] Error 1

At that moment four sign-off runs were active on the 47 GB machine: both release 1.0 runs in
their DRC, the 117.5 MHz release 1.1 run in its DRC and LVS, and the 113 MHz release 1.1 run,
which had just started. A single run, measured later, held 15 GB with three DRC processes left.
The build's targets had let all four meet, since the 1.0 revisions' sign-offs and the 1.1 rounds
run side by side and each 1.1 revision starts its sign-off when its rounds end.

The killed run's target went on as written. Its revision's own checks and views passed, and
its ``--release`` run passed with the committed figures matched. The ``--record`` run was then
made again alone, with the same command, on the same database in the same clone (its lane
lock added, see below). It passed every check in 68 minutes, 4,075 s of them in DRC:

::

    PASS  drc          3 of 3 items passed, 4075 s
    SIGNOFF PASS samoa_roi_eco_11: 30 passed; not applicable: rebuilt, levels, faults, record

With the figures of r11-h now in ``runs/signoff.csv``, ``signoff run --release`` ran once more
on that database and passed in 15 minutes (``PASS  record  18 of 18 items passed``, SIGNOFF
PASS, 31 passed).

=====================  ==========================  ===========================
Revision               ``--record``                ``--release``
=====================  ==========================  ===========================
1.0, 113 MHz           PASS, 29 passed             (not part of ``make signoff``)
1.0, 117.5 MHz         PASS, 30 passed             (not part of ``make signoff``)
1.1, 113 MHz           PASS, 30 passed             PASS, 31 passed
1.1, 117.5 MHz         killed, then PASS, 30       PASS, 31 passed (twice)
=====================  ==========================  ===========================

The project's own checks passed on every revision: ``xcheck``, ``scan-shift``,
``check-floorplan`` and ``clock-report`` at 113 MHz, their ``-eco`` forms at 117.5 MHz and
their ``-11`` and ``-eco-11`` forms on release 1.1. The views of all four revisions were
written and read back, the shift-mode SDC included.

Release 1.0 came out with the same DEF and netlists as the release build (signoff-5 and
eco-6) and the same recorded sign-off figures (setup +0.020 and +0.055 ns). Both release 1.1
functional rounds gave the same DEF as r11-g. The timing rounds' detailed routing differed
again, as in the rebuild above:

========================  ================  ================  ================  ================
Figure                    113 MHz, r11-g    113 MHz, r11-h    117.5 MHz, r11-g  117.5 MHz, r11-h
========================  ================  ================  ================  ================
Setup (ns)                +0.123            +0.123            +0.120            +0.120
Hold, fast corner (ns)    +0.047            +0.047            +0.043            +0.043
Power (mW)                70.8              70.8              72.7              72.7
Placed cells              50,700            50,700            50,721            50,720
Wire length (um)          5,213,565         5,213,531         5,216,637         5,216,638
Touched fraction          0.0682            0.0682            0.0683            0.0683
========================  ================  ================  ================  ================

At 117.5 MHz the antenna repair placed one diode fewer, and setup read +0.1198 ns against
+0.1202 ns. Hold at the slow corner, IR drop, clock skew and the cell changes against release
1.0 are the same in both runs.

The sign-off runs now queue in two lanes, one for each clock (``flock`` on a lane file in
``build/``), so that at most two run at once while the rounds and views still run beside
them. With the lanes the whole ``make signoff`` has not been run end to end. Only the rerun of
the killed sign-off went through its lane.

