Samoa-ROI design review
=======================

The plan was reviewed from the requirements and the plan alone, by working concrete cases through
it. A second reading of the plan added the cases S1 to S5, and the protocol models added M1 and
M2. The floorplan and clock structure were changed after the second routed pass, and a review of
that change added F1 and F2, the review of release 1.2's power plan added P1 to P7, and the
review of the event data mends added E1 to E3. Each row gives the failing case, how
serious it is, the fix now in the specification, and the bench run, model or flow run that covers
it. Bench runs are named as in the test plan (``+test=NAME``), and models as in the model notes.

Serious
-------

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - Case
     - Failing case
     - Fix
     - Covered by
   * - R1
     - A plain retry of a refused read locks the gather onto the writer's bank. With one link at
       full rate a 4,096-hit event takes about 3,170 cycles, against 2,260.
     - The writer shows its next banks at W1, and the gather issues the oldest of its next three
       readable words whose bank is free. The reorder stage puts them back in order.
     - ``workload`` (FIGURE event_cycles under the workload's writer patterns), model
       ``gather_pipeline``
   * - R2
     - The half-word write keyed on the group's count loses or never writes a hit when a group
       starts at an odd address.
     - Every close with an odd end address writes the held hit as a low half-word. The next
       group's first hit rewrites the whole word.
     - ``halfword``
   * - R3
     - The same-cycle gate opened before the closed group's entry was written, and prefetch read
       stale entries of the frame three back.
     - The row pointer carries the last closed group's end address. Entries are read only for
       closed groups, and a prefetched entry whose tag has changed is dropped.
     - ``realtime``, models ``ring_messages`` and ``gather_pipeline``
   * - R4
     - Tables chosen by frame tag modulo 3 overwrite a table one frame back at the tag wrap.
     - The writer takes the tables in turn with its own counter, and the gather matches tags.
     - ``realtime`` (more than 16 frames), model ``ring_messages`` (the writer's counter across
       every tag wrap)
   * - R5
     - ROI membership recomputed only on a group change uses the last event's rectangles for the
       first hits of the next event.
     - Every word carries its rectangle set, and the filter tests each hit on its own row and
       column. No change condition is left.
     - ``realtime`` (T(k+1) = T(k) - 1, empty groups at the boundary)
   * - R6
     - A damaged frame left the rest of its table stale, so an event waiting on it hung or read
       the next frame's hits as its own.
     - The table's damaged bit ends every event that still needs an entry of that frame, with
       the link-error flag. A frame with no table is out of range.
     - ``link_errors``
   * - R7
     - The ECO revision's clock entry would never bind, since the locked 113 MHz entry comes
       first.
     - The ECO configuration states its own goals (period at most 8.5106 ns, at most 4% of
       instances touched) and keeps the locked 0.2655 ns of setup uncertainty.
     - ECO sign-off run (not yet built)
   * - S1
     - Two rectangle sets lose triggers at one event per frame. Triggers (N, 191), (N+1, 100),
       (N+2, 40) with N+1's hits in a late burst hold both sets when the third arrives.
     - Three rectangle sets and three trigger queue entries.
     - ``realtime``
   * - S2
     - A lost group-191 marker leaves the next frame without a table, so an event for the
       damaged frame waits until the 4-bit tag recurs.
     - An event whose frame N + 1 is damaged or was skipped ends with the link-error flag once
       it has read every closed group.
     - ``link_errors``
   * - S3
     - The output credit rule is one beat short when two events meet under backpressure and the
       packer holds an unpaired hit.
     - Each event takes three credits (header, trailer and a flush beat), each word one, and the
       packer returns every credit that was not needed.
     - ``limits`` (odd event followed by another under a low ``evt_ready``), model
       ``gather_pipeline``
   * - S4
     - A core reset clears read data that the register side is about to sample, and a register
       reset clears a command that the core is sampling.
     - Command and read-data holding registers have no reset and load only when the handshake
       allows. The register side takes an acknowledge only while the core is running.
     - ``resets``
   * - S5
     - A full ring (three frames of 4,096 hits) looks empty to the gather, so a late event for
       (N, 0) stalls and then loses its hits.
     - A lap bit on every ring address, used in the read bound and overwrite compares.
     - ``realtime`` (full ring, late trigger), models

Found by the models
-------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - Case
     - Failing case
     - Fix
     - Covered by
   * - M1
     - Frame F is damaged and the links recover k1 frames later. That frame is damaged too, and
       the links recover k2 frames later. With k1 + k2 = 16 the new frame takes F's tag while F's
       table is still valid, so a trigger for that tag finds two tables.
     - At each table open the pointer tables clear every other table whose frame is not one or
       two behind the new one, in the open's first cycle. The gather finds a cleared table not
       valid, as it finds a reopened one, so a trigger for its frame is out of range and an event
       that still needs it ends with the overwritten flag.
     - model ``ring_messages`` (with the rule); bench run ``recovery`` (recoveries of 1 and then
       15 frames, and of 14 and then 2)
   * - M2
     - An event ends at once with the overwritten flag while its table read is in flight, and
       the return arrives with no event to take it, or the next event takes it.
     - An event ends only after its table read has returned, and that return is dropped. In the
       RTL a table read returns in the cycle after its grant, a read can still leave in the first
       drain cycle, and the next event starts only after the tail cycle, so the case needs an
       assertion rather than a pin-level test.
     - model ``ring_messages``; assertion in ``stitch_gather`` that every return follows a grant
       to the event still in progress, in every bench run. No bench run ends an event with a
       table read in flight.

Found on the revised floorplan
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - Case
     - Failing case
     - Fix
     - Covered by
   * - F1 (serious)
     - The table 0 read path misses setup. Its SRAM is clocked at 3.13 ns and the gather's
       capture registers at 2.62 ns (slow corner), so after 5.36 ns of clock-to-output only
       2.37 ns at 8.8496 ns and 2.03 ns at 8.5106 ns are left for the merge of the three tables
       and the wire from west of the gap. The routed path takes 2.39 ns: -0.021 ns at 113 MHz and
       -0.36 ns at 117.5 MHz. The ECO cannot recover it, since it keeps the tree, the a221oi_1 on
       the 162 fF net has no larger size, and the other cells were already sized. The clock
       balancing causes it, because it pulls every group, a one-SRAM tap too, up to the latest
       group, while the read path and the SRAM input hold both want the SRAM clocked early.
     - Each SRAM tap is scheduled on its own, at a target that splits the difference between
       its input and output setup slack, at most 1 ns ahead of the registers and no later than
       its input hold allows. Each table output is buffered at its pin and its merge gate is
       placed at its loads. In run signoff-3 the SRAMs are clocked 0.64 to 0.96 ns before their
       capture registers at the slow corner, table 0's read has +1.47 ns, and the SRAM inputs
       keep +2.52 ns of setup and +0.10 ns of hold or more at both corners.
     - signoff-2 (runs/route-second.rst), signoff-3 and signoff-4 (runs/route-third.rst),
       ``make clock-report``
   * - F2 (minor)
     - The trunk's first split lies in the middle of the center gap, where the hit inputs, the
       writer and the gather are placed. Registers on the two sides share one trunk stage and
       then have at least 2.2 ns of latency each of their own, so the 5% derate charges about
       0.22 ns to every path across the middle against about 0.05 ns under one tap.
     - The registers within half a column of the first split form a center column, fed from
       the center node through as many trunk buffers as a column node has. On the 450 worst
       setup paths across the middle the derate paid after the reconvergence credit fell from
       a mean of 0.118 ns to 0.068 ns, and the paths paying over 0.1 ns from 184 to 75.
     - signoff-3 (runs/route-third.rst, Derate across the middle)

Found in the power plan
-----------------------

The power plan of release 1.2 (power note) changes the clock architecture, so it was reviewed in
the same way from the requirements and the plan alone. P1 to P3 are serious.

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - Case
     - Failing case
     - Fix
     - Covered by
   * - P1 (serious)
     - The ring banks' clock energy in their Liberty depends on A_MEN, A_WEN and A_REN
       together, and the power analysis takes the three pins as independent. With A_REN high
       only on reads, reads are charged in 0.8% of cycles instead of 6.6%. On release 1.1's
       database with its workload activity, that change alone lowers the reported power from
       70.77 to 60.38 mW (ring banks 16.27 to 5.87 mW), while the real saving is the idle
       charge of 0.354 pJ in 87% of cycles, 0.42 mW.
     - A_REN stays the inverse of A_WEN, and the line leaves the plan. A change to the state
       probabilities of a macro's pins is judged on their joint state counts before it is
       taken.
     - what-if on release 1.1's database (runs/release12-power.rst)
   * - P2 (serious)
     - A gate whose registers spread over more than a column (about 300 um) gets a feed of its
       own from the center node. Placed as in release 1.1, a bank's return register spans
       763 um, an output queue entry 1,070 to 1,250 um and a counter 327 to 416 um. Release
       1.1's scratch-register feed holds 7 ``buf_16`` and 8 balancing ``buf_2``, so about 54
       such gates would add some 200 ``buf_16`` and 380 ``buf_2``, about 6 mW and 14,000 um2.
     - A feed drives one gate, so its repeaters are sized for that load and the slew limit
       rather than as trunk buffers. The feeds, their delay cells and their power are counted
       on the clock tree database.
     - clock stage log and power table of the release 1.2 layout (runs/release12-power.rst)
   * - P3 (serious)
     - The rectangle copy, the counters and the trigger stages load in every cycle, so they
       have no load condition to take as the enable. The rectangle copy enabled on a change
       of the held set keeps the first event's rectangles, because events that do not overlap
       all take set 0. A counter gated in halves with its carry under the low half's enable
       never clears the carry, so after HITS_WRITTEN passes 0xFFFF the high half rises in
       every idle cycle.
     - The power note lists each gate's enable and why it is exact. A counter's gate opens on
       an increment, a write or a pending carry.
     - ``workload`` (consecutive events on set 0), ``make reg-bank-test`` (carry, then idle
       cycles), ``limits`` (events over 65,535 cycles)
   * - P4
     - An idle scan flip-flop takes 3.9 to 4.4 uW and its leaf and branch share 3.1 uW, not
       2.9 and 1.7 uW. 731 of the 1,889 ``buf_8`` are behind the rectangle-set gates and draw
       almost nothing, and after the planned gates about 38% of the free leaves remain, so
       sizing brings 2 to 4 mW rather than 3 to 6. The gates save about 24 mW gross.
     - The savings are restated per group from the instance power.
     - power tables of the baseline and of the release 1.2 layout
   * - P5
     - Of release 1.1's 276 delay cells, 233 are on register taps, 36 on wide-gate feeds and 7
       on SRAM taps. Moving the SRAM taps to the registers' arrival adds delay cells and gives
       up the lead of F1 (table 0's read from +1.55 to about +0.6 ns at 113 MHz).
     - The line leaves the plan. The count is judged on the clock tree database.
     - clock stage log, ``make clock-report``
   * - P6
     - At the slewiest clock pins the slow-corner slew is 1.64 to 1.66 times the typical, so
       0.25 ns at the slow corner is 151 to 152 ps at the typical, over sign-off's 150 ps.
     - Clock buffers are sized to 0.24 ns at the slow corner, before the balancing.
     - sign-off's clock slew at the typical corner, ``make clock-report``
   * - P7
     - A gate with its own feed sees the clock 1.2 to 1.45 ns before its registers, not 0.3 to
       0.6 ns (0.5 to 0.6 ns holds for gates fed from a tap).
     - The power note quotes 1.5 ns. Enables from registers keep over 5 ns at 117.5 MHz.
     - ``make clock-report`` at both corners, sign-off of both revisions

Found in the event data mends
-----------------------------

The four event data mends change how tables are cleared and how a trigger's frame is found, so
they were reviewed in the same way from the requirements, the interface note, the specification
and the RTL change (commit 64d1652).

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - Case
     - Failing case
     - Fix
     - Covered by
   * - E1
     - Frame 9 is damaged and the links resume onto tag 9 (16 frames). A trigger (9, 0) whose
       last beat reaches the pins four cycles before the last group-191 marker enters the queue
       in the first cycle of the resumed frame with age 1, so it names the resumed frame. The
       tag registers still hold the damaged frame 9 for one more cycle, the event starts on it
       and ends at once with the link-error flag and no hits. It must wait for frame 10 and
       return the resumed frame's 1,156 hits. After a resumption of 15 frames, a trigger on
       the frame after the resumed one gets the link-error flag in the same way.
     - In the cycle after the open of a frame whose step is not one or two frames, a head
       trigger that names the new frame or the one after it matches no table (commit
       23fb7b9). The trigger
       (8, 100) keeps the overwritten flag, because the locked bench's recovery run requires
       that flag for a trigger of the frame before the damaged one in the same cycle. Both
       outcomes have no hits, as in E2, and case 5b accepts either.
     - ``make event-cases`` (cases 5, 5b, 5c), ``make event-cases-bad``
       (``event_case_settling.patch``, cases 5 and 5c), the locked bench
   * - E2
     - The ages step one cycle after the writer's frame, so an event that starts in the first
       cycle of a new frame is judged on its age before the open. A trigger (5, 100) that
       entered the queue in the frame-start cycle of frame 8 starts, walks and ends with the
       overwritten flag when frame 5's table is reopened, where before the mends it was out
       of range at once.
     - None. Both outcomes have no hits, and the specification states the race (Pointer
       tables).
     - the locked bench, whose model accepts either
   * - E3
     - The specification said that an event which starts on a table that the open clears
       always ends with the overwritten flag. When that table is damaged, the event ends at once
       with the link-error flag.
     - The sentence now gives both outcomes.
     - review reasoning only

Minor
-----

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - Case
     - Failing case
     - Fix
     - Covered by
   * - R8
     - SRAM pin figures were misquoted. Hold binds at the slow corner at the banks beside the
       center gap.
     - About 550 delay cells are planned in those bank slices, and hold is repaired at both
       corners.
     - hold repair after the clock tree (not yet run)
   * - R9
     - A two-entry skid buffer allows two reads in eight cycles.
     - Output buffer of 16 beats with exact credits.
     - ``workload``, ``limits``
   * - R10
     - "(N+1, T-1)" is group 255 for T = 0.
     - The event is the range S to E, taken from the frame start addresses for T = 0.
     - ``random`` (T = 0, 1, 191)
   * - R11
     - A start address would need a divide by 12.
     - Entries hold the group's end as (lap, row, bank, half), and both sides step counters.
     - ``random``
   * - R12
     - A workload trigger placed late meets table reuse.
     - The workload places each trigger right after the burst that completes its second frame.
     - ``workload``
   * - R13
     - Frame N+3 overwrote frame N before any state marked it stale.
     - The table is reopened at the frame boundary before the first hit, and the gather checks
       the ring distance with lap bits every cycle.
     - ``limits`` (long low ``evt_ready``)
   * - R14
     - A short core reset during a register transfer repeats a write and leaves a stale
       acknowledge.
     - Both resets last at least 200 ns. The register side raises a request only while its
       synchronized acknowledge is 0, and drives ``reg_ack`` only in its acknowledge state.
     - ``resets`` (minimum length in each cycle of a transfer)
   * - R15
     - A core reset mid-event leaves a frame without a trailer.
     - The interface note states it, and headers are marked so the event builder can
       resynchronize.
     - interface note, Resets
   * - R16
     - The locked cell count is twice the plan.
     - Kept as a ceiling. The project tracks the count against 31,000 in its run records.
     - runs table
   * - R17
     - An outline from area alone barely held the bank rows.
     - The rows set the width, the area sets the height, and the ratio is checked afterwards.
     - floorplan note, floorplan check
