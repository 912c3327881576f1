Release 1.2 power analysis
==========================

Release 1.2 starts from release 1.1's RTL folded into main (commit d5d7c35) and built through the
unchanged flow, with the core height held at release 1.0's. That build is run r12-base. Its
sign-off run (``signoff run signoff/samoa_roi.toml -j 7`` in a worktree of d5d7c35) gave the
instance power from which the plan in the power note was made. This record keeps the analysis and
the runs that decided the fixes.

Baseline
--------

The first baseline floorplan took its core height from the cell area, as release 1.0's did, and
the folded RTL's 777,514 um2 of cells gave a die of 4,957.92 by 1,069.74 um (5.30 mm2), over the
locked die area and with other pin places than release 1.0. The build was stopped at global
route, and ``CORE_HEIGHT`` now holds release 1.0's core (floorplan note, Outline). Sign-off of
r12-base, 92 minutes, of which DRC took 5,288 s::

    FAIL  electrical   17 of 19 items passed, 180 s
            fail slew/func/slow_1p08V_125C: 1 pins over; worst u_pointer_tables.g_table[2].u_table_ram.u_sram/A_ADDR[4] 0.6433 ns (at most 0.5952)
    PASS  power        4 of 4 items passed, 581 s
    PASS  drc          3 of 3 items passed, 5288 s
    FAIL  goals        4 of 5 items passed, 0 s
            fail power_mw: 70.646 (at most 60.2)
    SIGNOFF FAIL samoa_roi (not signed off): 27 passed; failed: electrical, goals, record

The record check compares with release 1.0's recorded figures, since the run was not recorded.
Setup was +0.001 ns and hold +0.046 ns. The one slew miss is an address pin of a pointer table,
which release 1.1's timing rounds had repaired.

Power by group
--------------

``scripts/power_groups.tcl`` walks each clock from its port and sorts every clock cell by kind
(trunk with its taps and feeds, SRAM tap, branch, leaf, balancing delay, gate) and every register
by the gate above it. ``scripts/power_table.py`` adds sign-off's ``power/instances.tsv`` and the
workload's activity (``activity/activity.tcl``). The figures are at the typical corner on the
workload, 70.646 mW in all (sign-off: clock 21.8 mW, sequential 25.7, macros 16.6,
combinational 6.5).

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - mW
     - Share
   * - Registers on ``core_clk``, free
     - 5,567
     - 25.57
     - 36.2%
   * - Registers on ``core_clk``, behind a gate
     - 2,728
     - 0.05
     - 0.1%
   * - Ring banks
     - 12
     - 16.27
     - 23.0%
   * - Clock leaves (``buf_8``)
     - 1,439
     - 12.59
     - 17.8%
   * - Clock branches (``buf_8``)
     - 442
     - 4.25
     - 6.0%
   * - Trunk, taps and gate feeds (118 ``buf_16``, 16 ``buf_8``)
     - 134
     - 3.40
     - 4.8%
   * - Balancing delay cells (``buf_2``)
     - 393
     - 1.26
     - 1.8%
   * - SRAM taps (``buf_16``)
     - 15
     - 0.26
     - 0.4%
   * - Logic
     - 39,276
     - 6.48
     - 9.2%
   * - Pointer tables, ``reg_clk`` domain and its tree, gates
     -
     - 0.52
     - 0.7%

By unit, the free registers' power lies in the output packer (1,412 registers, 5.95 mW), the
filter (957, 4.05), the register bank (664 free, 3.08), the gather (471, 2.15), the writer (357,
1.87) and the bank slices (1,004, 5.9 with their logic). Logic cells lose their unit's name in
flat synthesis, so their 6.5 mW is not split by unit.

The register groups that cost most, with the fraction of cycles in which their outputs change
(toggles of Q per clock cycle, mean over the group):

.. list-table::
   :header-rows: 1

   * - Group
     - Registers
     - mW
     - Change
   * - ``u_output_packer.queue``
     - 1,040
     - 4.10
     - 0.014
   * - ``g_bank[*].u_bank_slice.return_word``
     - 768
     - 3.10
     - 0.020
   * - ``u_roi_filter.stage_a_rectangles``
     - 648
     - 2.54
     - 0.000
   * - ``u_reg_bank.counter``
     - 288
     - 1.37
     - 0.009
   * - ``g_bank[*].write_lane``
     - 158
     - 1.30
     - 0.174
   * - ``u_reg_bank.u_event_timer.start``
     - 192
     - 0.84
     - 0.000
   * - ``link_word`` (pin registers)
     - 128
     - 0.83
     - 0.209
   * - ``u_output_packer.head_beat``
     - 130
     - 0.60
     - 0.090
   * - ``u_stitch_gather.held_word``
     - 128
     - 0.56
     - 0.035
   * - ``u_stitch_gather.queue``
     - 74
     - 0.36
     - 0.000

The rectangle sets (1,944 registers) and their load array (648) are behind gates whose enables
are high in 0.01% and 0.4% of cycles, and take 0.05 mW together.

The ring banks are accessed in 12.9% of cycles each (A_MEN), writes in 6.3%, at 1.28 to 1.44 mW
a bank (the south row's banks take the even lane and a little more). The pointer tables are
accessed in 2.3 to 2.7% of cycles, 0.12 to 0.13 mW each. Their power is the accesses that the
function needs.

Review of the plan
------------------

The plan was reviewed from the requirements and the plan alone (design review, P1 to P7). Two
findings changed it. The first is that holding A_REN low while a bank is idle would lower the
reported figure by about 10 mW for a real 0.4 mW, because the power analysis takes the three
enables of the SRAM's clock energy as independent. On release 1.1's database, that change of
activity alone read 60.38 mW against 70.77 mW. The line left the plan (P1). The second is that
wide gates get feeds of their own, which as trunk buffers would cost about 6 mW (P2), so feeds
are sized for their one load.

Clock gates with the old tree (r12a)
------------------------------------

Run r12a built the gated RTL as it stood at 05:05 (the same gates and enables as commit f281454,
with the packer's first set of select copies) through the flow of commit d5d7c35 with the
refitted layer values. Sign-off's power, slack and electrical checks passed::

    PASS  electrical   19 of 19 items passed, 127 s
    PASS  slack        39 of 39 items passed, 127 s
    PASS  power        4 of 4 items passed, 190 s
    figures: power_mw=47.882 period_ns=8.8496 setup_slack_ns=0.000461 hold_slack_ns=0.004928

.. list-table::
   :header-rows: 1

   * - Group
     - r12-base (mW)
     - r12a (mW)
   * - Registers, free and gated
     - 25.62
     - 10.70
   * - Clock leaves and branches
     - 16.83
     - 7.45
   * - Trunk, taps and gate feeds
     - 3.40
     - 7.38
   * - Balancing delay cells
     - 1.26 (393)
     - 3.29 (1,033)
   * - SRAMs
     - 16.64
     - 13.79
   * - Logic, gates, SRAM taps, ``reg_clk``
     - 6.90
     - 5.27
   * - Total
     - 70.65
     - 47.88

The gates took 15 mW from the registers and 9 mW from the leaves and branches below them. The
ring banks lost 2.8 mW because the writer's lanes now hold their data between writes, so the
banks' data pins toggle far less (A_DIN[0] of bank 0: 2,629 toggles a second against 3.7
million). Their access rates did not change (12.9% of cycles, writes 6.3%).

The cost is in the tree, as the review found (P2). The gates whose registers spread over more
than a column got feeds of their own built from trunk buffers, which took the trunk from 133 to
280 cells and 7.4 mW, and their balancing from 393 to 1,033 delay cells. The cell area rose to
947,768 um2, over release 1.1's 940,287 um2, and hold came out at +0.005 ns. The clock tree of
commit 73d5926 sizes feeds and every other tree buffer to the slew limit instead.

Its whole sign-off passed every check that finished but one, and DRC was stopped to free the
cores for the next build::

    FAIL  rtl          5 of 6 items passed, 808 s
            fail registers: 1047 of 8687 registers' next states differ from the RTL: gather_word[0], gather_word[1], gather_word[2], gather_word[3], gather_word[46] and 18 more

1,024 of those were the output queue, whose RTL had changed in the working tree since the build.
Against the RTL that r12a was built from, 23 remain, all bits of the gather's word that its
trailer beat sets (``gather_word[0..4]`` and ``[46..63]``), while the equivalence check of the
same netlist passes.

The bench on the netlists (sign-off's gatesim: every bench run from three random starts and from
all ones, on the synthesized and the final netlist) passed on r12a, 24 of 24 items. In its run
folder all 48 runs of each netlist print ``BENCH PASS``, and the four workload runs on the final
netlist print ``FIGURE event_cycles 2067`` and ``FIGURE read_latency_cycles 7``, as the RTL does.
No disagreement between Verilator on the RTL and a netlist was seen, as it was not on r12-base.

The check pairs registers by name and models each clock gate as a latch that holds its enable.
The gather's ``select_trailer`` register loads ``trailer_out``, and so does the TAIL bit of its
one-hot state machine, which is entered only from DRAIN, so synthesis merged the two. In release
1.2 the merged flip-flop also drives the enables of the gather queue's clock gates, and the check
then ties it to the RTL's TAIL state and leaves the RTL's ``select_trailer`` without a partner,
free in its cycles, so every bit that the trailer sets reads as different. Two controls on the
r12a RTL showed it: with the queue's gates back in release 1.1's form the check passed, and with
only the flip-flop's name changed it failed on the same 23 bits. The merge itself is sound,
since the two are equal in every reachable state.

The trailer is now selected by the TAIL state itself (``queue_pop``), which has the same value in
every cycle, and the separate register is gone. On the patched RTL, sign-off's rtl, equiv and
bench checks passed on a placed database of it (7 of 7 rtl items, 16 of 16 bench runs, 2,067
cycles, latency 7), and the rtl check passed on r12a's unchanged layout too, whose netlist
already held the merged register. Two points stay undecided in every passing run
(``g_bank[0].write_lane[75]`` and ``u_frame_writer.even_word_w1[75]``, the even lane's bank bit
under its new gate, which needs the invariant that the odd word's bank is one above the even
word's); 64 random runs of 20,000 cycles agree on them.

Clock gates with the new tree (r12b)
------------------------------------

Run r12b built the gated RTL as it stood at 06:00 (commit f281454 without the packer's second set
of select copies and without the trailer select change) through the flow with the clock tree of
commit 73d5926, in its own build folder. The flow's extraction read setup +0.423 ns and hold
+0.042 ns at 8.8496 ns. Sign-off's power, slack and electrical checks on it (a scratch
configuration naming its files) passed::

    PASS  electrical   19 of 19 items passed, 646 s
    PASS  slack        39 of 39 items passed, 648 s
    PASS  power        4 of 4 items passed, 730 s
    PASS  clocks       16 of 16 items passed, 930 s
    figures: power_mw=37.773 period_ns=8.8496 setup_slack_ns=0.42343 hold_slack_ns=0.044681

That is 37.773 mW, 47% below the baseline and 37% below the goal of
60.2 mW. The cells take 923,965 um2, 16,300 um2 under release 1.1's.

.. list-table::
   :header-rows: 1

   * - Group
     - r12-base (mW)
     - r12a (mW)
     - r12b (mW)
   * - Registers, free and gated
     - 25.62
     - 10.70
     - 10.58
   * - Clock leaves and branches
     - 16.83
     - 7.45
     - 3.52
   * - Trunk, taps and gate feeds
     - 3.40
     - 7.38
     - 3.70
   * - Balancing delay cells
     - 1.26 (393)
     - 3.29 (1,033)
     - 1.15 (672)
   * - SRAMs
     - 16.64
     - 13.79
     - 13.79
   * - Logic, gates, SRAM taps, ``reg_clk``
     - 6.90
     - 5.27
     - 5.03
   * - Total
     - 70.65
     - 47.88
     - 37.77

The leaves are now mostly ``buf_2`` (1,385 of 1,638) and the branches ``buf_4``; the trunk keeps
49 ``buf_16`` where several groups share it, and its feeds and taps are ``buf_2`` and ``buf_4``.
The wide gates' feeds still need balancing, so the tree has 672 delay cells (259 of them
``dlygate4sd1_1``), more than the baseline's 393 but at less power.

The project's own checks ran on r12b's final netlist. The scan shift (``scripts/scan_shift.sh``)
passed through all nine chains, 1,051 or 1,052 flip-flops on each core chain and 81 on the
``reg_clk`` chain, with every gate opened by ``scan_en``, and the four-state reset check
(``scripts/xcheck.sh``) found no unknown control output after reset.

The ECO start of r12b at 8.5106 ns read setup +0.084 ns, hold +0.069 ns slow and +0.042 ns fast
on its own extraction (``make eco`` with r12b as ``ECO_START``). Release 1.0's round, run on it
unchanged, added six cells, improved nothing and was not taken, so the 117.5 MHz revision of that
layout would be the 113 MHz layout itself. That is a trial: release 1.2's own round and its
sign-off at 8.5106 ns have not run.
