Samoa-ROI test plan
===================

The testbench ``samoa_roi_tb`` (``tb/samoa_roi_tb.sv``) drives the block at its pins only and
checks every event frame and every register read against the reference model
(``tb/samoa_roi_ref.sv``). The model is a package of classes that takes the link words, trigger
beats and ``evt_ready`` values that the block samples, and predicts each event from them. Both were
written from the interface note and the specification, without reading the units' RTL, so the bench
is an independent check of the design.

We run the bench in Verilator (``--binary --timing``), once for each entry of ``bench.plusargs`` in
``design.json``. The core clock takes its period from ``+period_ns``, and ``reg_clk`` runs at 50 ns
with a phase drawn from the seed. Every run starts with both resets low for 221 ns. A run ends with
a line ``BENCH PASS`` or ``BENCH FAIL: N errors``, after the first 20 errors at most, and each
run has a watchdog sized to its traffic.

Bench structure
---------------

All inputs change on the falling edge of their clock, so the block samples them half a cycle later
and the bench never races it. On the same falling edge the bench reads the event stream and hands
the cycle's link words and trigger beats to the model, provided the core takes inputs at the next
edge. A domain takes inputs from the third rising edge after its reset pin rises, as the interface
note states.

Stimulus comes from three queues that the scenarios fill: link cycles, trigger beats, and the
``evt_ready`` setting (a percentage and a low period). A frame is laid out on the links by group
sizes and a shape:

.. list-table::
   :header-rows: 1

   * - Shape
     - Link traffic
   * - full
     - every link carries a hit or a marker in every cycle
   * - every n-th cycle
     - four hits in one cycle, then n - 1 idle cycles, markers in the idle cycles
   * - 1.5 a cycle
     - links 0 and 1, then link 2, in turn
   * - one link
     - one link at full rate, the others send only markers
   * - random
     - each link busy with a given probability, markers at random delays

No link sends a word of group g + 1 before every link has sent its marker for group g. Marker bits
[18:0] and header bits [1:0] carry random values, since the block must ignore them.

Checks
------

.. list-table::
   :header-rows: 1

   * - What
     - Check
   * - event order
     - headers come in trigger order. Triggers skipped before a header were refused.
   * - header
     - trigger number, frame tag, group and rectangle count as received, reserved bits 0
   * - data beats
     - the kept hits of the range, in ring order, two a beat, with the high half 0 after an odd
       count
   * - trailer
     - trigger number, hit count equal to the hits sent, flags as predicted, reserved bits 0,
       ``evt_last`` on the trailer only
   * - stream
     - a beat holds while ``evt_valid`` is 1 and ``evt_ready`` is 0, and ``evt_valid`` is 0 during
       a core reset
   * - registers
     - every read is checked against the model, and ``reg_ack`` never rises without a request
   * - register reset
     - ``reg_ack`` and ``reg_rdata`` are 0 while ``reg_rst_n`` is low
   * - capture mode
     - every event is a header, data beats and a trailer whose count matches the beats, and no
       data beat holds a hit sent while ``test_mode`` was 1

Where the interface note leaves the outcome to timing, the bench checks bounds. The block sees the
pins up to 24 core cycles late (link registers, writer stages, trigger pipeline, register
synchronizers), and every window below reaches that far back.

- A refusal is legal only while the trigger enable may be 0, or while three earlier triggers have
  no trailer transferred when the header arrives at the pins.
- An event is out of range when its frame distance or the synchronization is out of range for
  every writer frame between the header's arrival and the event's header on the stream. When both
  are possible, both outcomes are taken.
- An event with the overwritten flag carries a prefix of its hits. The flag is legal only once
  the writer has stored the hit a full ring past the event's start address, or has opened the
  third frame after frame N, before the trailer.
- An event whose frame N + 1 was damaged before group T - 1 closed carries every hit of the groups
  that closed at least 24 cycles before the damage, and no hit of the damaged group.
- A register value must be one that the model held between 24 cycles before the request and the
  acknowledge. Counters are checked against that range, shifted by any value written, and
  STATUS is checked field by field.

The model also follows these readings of the interface note, which the bench therefore checks:

- After ``rst_n`` the ring address starts at 0, and the first stored frame takes table 0.
- After a damage the next stored frame starts at the end address of the damaged frame's last
  closed group. Hits stored in the open group still count in HITS_WRITTEN.
- While the block resynchronizes after a damage, ``synchronized`` stays 1 and the frame being
  written stays the damaged frame.
- At a frame boundary the table being opened may read as not valid for a few cycles.
- An out-of-range event carries only the out-of-range and rectangles-dropped flags.
- A write to ID, STATUS or ROW_POINTER is acknowledged and ignored.
- When a frame starts, every other table whose tag is not one or two below the new tag (modulo 16)
  is cleared, and STATUS shows it not valid from then on. An event that still needs a cleared
  table may end with the overwritten flag, and a trigger for its frame may be out of range. A
  trigger that arrives within 24 cycles of such a clear may also take the cleared table and end
  with the overwritten flag and no hits.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Covers
     - Core cycles
   * - ``+test=workload``
     - 17 frames in 20 us slots (2,260 cycles at 113 MHz), each ending 40 cycles before its slot
       ends. Frames of 4,096 hits at full rate alternate with other writer patterns:
       four hits every second and every third cycle, 1.5 hits a cycle, one link at full rate, and
       groups of 1 to 62 hits. One trigger a frame, for (N, T) right after the burst that
       completes frame N + 1, with an all-inclusive rectangle alone or among 31 random ones. T is
       moved on where needed, so that no event holds more than 4,096 hits. Then one trigger in a
       quiet window for the read latency. This run also gives the activity for power.
     - 43,000
   * - ``+test=random +seed=1``
     - 18 frames of random group sizes (empty and odd groups), shapes and gaps, one frame in 12
       over 4,096 hits and one in 16 with one of the six link errors below. Triggers for frames
       two behind to one ahead, a few far outside, T of 0, 1, 191, over 191 and random, 0 to 40
       rectangles (some empty), count fields that differ from the beats, gaps between beats.
       ``evt_ready`` high, random or low for up to 4,000 cycles. Register reads and writes
       throughout.
     - 35,000 to 45,000
   * - ``+test=limits``
     - a frame of 4,222 hits and the truncated flag for events that cover it, 40 rectangles, count
       fields of 5 and 63, T of 192 and 255, frame tags 3 and 8 behind and 2 and 7 ahead, one
       ahead (served), three events held by a low ``evt_ready`` and two triggers that must be
       refused, a low ``evt_ready`` over five full frames (overwritten flag required), and eight
       pairs of events under 30% ``evt_ready``, each pair led by an event of one or a few hits.
     - 48,000
   * - ``+test=link_errors``
     - a trigger before synchronization and one for the frame before the first stored frame.
       Then, each after a good frame and with an event waiting on it: a dropped marker, a marker
       with a wrong tag, a hit two groups ahead, a hit from a link that has ended its group, a
       repeated marker, and a lost marker of group 191 (the next frame has no table). Events for
       damaged and missed frames, then the counters, STATUS and ROW_POINTER.
     - 12,300
   * - ``+test=recovery``
     - Frame N + 1 damaged at group 80 while the event (N, 30) holds its end address under a low
       ``evt_ready``. Triggers for frame N while the row pointer still stands in the damaged frame,
       and again after the next frame has closed its group 0, for T before, at and after the
       damaged group, T of 0, and one for the damaged frame itself. A frame damaged before its
       group 0 closes. Frame N + 1 damaged 0 to 3 cycles after group T - 1 closes. Then the
       design review's case M1 twice: recoveries of 1 and 15 frames, so that tag F comes back
       while the tables of F and F + 1 are still valid, and recoveries of 14 and 2 frames, where
       the second damaged frame is two behind and keeps its table. After each, STATUS must show
       only the tables that the rule keeps, triggers for the repeated tag and the tag after it
       wait for their frames and return every hit, and triggers for the missed frames before it
       are out of range. Then an outage of 16 frames, with a trigger for the frame before the
       damaged one whose range check falls in the two cycles at the new frame's table open
       (Window at a table open, below), and frame N + 1 damaged at group 50 under the event
       (N, 100), held by a low ``evt_ready`` until the second frame after the damaged one has
       closed its group 0.
     - 28,500
   * - ``+test=halfword``
     - five frames of groups of 3, 2, 1 and 0 hits, in five shapes, with up to 12 idle cycles
       between groups, and triggers (N, 150), (N, 1) and (N, 191) sent while frame N + 1 is
       written, so the gather waits on the writer at odd and even addresses.
     - 8,000
   * - ``+test=realtime``
     - 20 frames through the tag wrap. Every second frame brings a pair (N, 40), (N + 1, 39)
       with rectangles of their own, sent as frame N + 1 starts, and every fourth frame has
       groups 38 to 40 empty. The other frames bring (N, 150) and (N, 121), sent while frame
       N + 1 is written. Then (N, 191), (N + 1, 100), (N + 2, 40) with frame N + 1's 4,096
       hits in a burst at the end of its slot (all three served), three events with disjoint
       row bands held by a low ``evt_ready`` and then served back to back (T of 0 and others, at
       100% and 50% ``evt_ready``), and a full ring of three frames of 4,096 hits with a late
       trigger for (N, 0) that must return all its hits.
     - 43,000
   * - ``+test=registers``
     - reset values of every register and of unmapped addresses, SCRATCH and CONTROL patterns,
       writes to read-only and unmapped addresses, STATUS and ROW_POINTER during a frame,
       counters against the traffic, a trigger refused with trigger enable 0, a set held by a
       waiting event, counter writes in a quiet window, across the wrap, and meeting increments
       under full traffic.
     - 12,000
   * - ``+test=resets``
     - each reset alone in mid-traffic, both together and 73 ns apart, all at 200 ns and from a
       random point of random traffic. A trigger on the second edge after ``rst_n`` (ignored) and
       on the third (out of range), markers on the third edge (synchronize), register requests
       in the first cycle after each reset and during ``reg_rst_n``. Each reset asserted in each
       of the first nine ``reg_clk`` cycles of a read and of a write. Then capture mode
       (``test_mode`` 1, ``scan_en`` 0): an event read before it leaves a stored hit in every bank
       output, two frames and an event (N, 0) are sent in it, and that event must return none of
       their hits. The core reset that test mode requires follows, and a normal event after it.
     - 33,600
   * - ``+test=random +seed=3 +frames=40``, ``+seed=4``, ``+seed=5``
     - as the random runs, over 40 frames
     - 75,000 to 90,000

The twelve runs take about 2 s together in Verilator on the RTL. Sign-off allows twelve runs at
most, so ``recovery`` took the place of a second 18-frame random run (seed 2).

Outcomes required by a scenario
-------------------------------

Besides the model's checks, some runs require an outcome that the bounds above would allow either
way:

- ``limits``: the two triggers sent while three events are held by a low ``evt_ready`` are
  refused, and the event left behind by five full frames has the overwritten flag alone.
- ``link_errors``: the trigger before synchronization and the one for the frame before the first
  stored frame are out of range, and every event for a damaged frame N, or for a frame N + 1
  damaged before group T - 1 closed, carries the link-error flag alone.
- ``recovery``: every event for a damaged frame N, or for a frame N + 1 damaged before group
  T - 1 closed, carries the link-error flag alone, also when the event is still reading while
  two more frames close their group 0. The event that takes a table in the window at a table
  open carries the overwritten flag alone and no hits. Events whose range closed before the damage,
  and the events for the repeated tag and the tag after it, carry no flag. Triggers for the frames
  that were missed before the repeated tag are out of range. STATUS shows three tables valid
  before the repeated tag, then the new one alone (recoveries of 1 and 15), or the new one and
  the damaged frame two behind (recoveries of 14 and 2).
- ``realtime``: the three triggers one frame apart and the three events with disjoint row bands
  are served with no flag, and the late trigger on a full ring returns 4,096 hits with no flag.
- ``registers``: a waiting event holds a rectangle set, and a trigger sent with trigger enable 0
  is refused.
- ``resets``: a request that meets a core reset is acknowledged. When its acknowledge came before
  the reset, a write was then cleared and a read returned the old value. When it came later than
  three ``reg_clk`` periods after the reset began, a write is kept and a read returns the reset
  value. In capture mode exactly one event comes out, and the first event after the reset that
  follows test mode carries no flag.

Figures
-------

The workload run prints a line for each event (hits and cycles, and the writer's pattern during
its read) and two figures that sign-off takes as goals:

.. list-table::
   :header-rows: 1

   * - Figure
     - Measured as
     - Goal
   * - ``FIGURE event_cycles``
     - the largest, over the run's events, of the cycles from the cycle of the trigger's last beat
       to the cycle in which the trailer is transferred
     - at most 2,260
   * - ``FIGURE read_latency_cycles``
     - in the quiet window, the cycles from the trigger's last beat to the first data beat on
       ``evt_data``, both counted, less the front-end latency (``FRONT_END_CYCLES`` in the bench)
     - at most 8

Both counts include their end cycles in the same way as the specification's read path, whose
cycles 0 to 6 make 7. Every run prints its cycles, events, hits, refusals, register reads and
flag counts.

Qualification registers
-----------------------

Every read of ID (0x53520212), GATHER_CONFLICTS and EVENT_CYCLES_MAX is checked against the model
in every run, and so is the value that every write returns. The model takes each event's length
(trailer cycle less the cycle of the trigger's last beat, 65,535 at most) three core cycles after
the trailer, and counts a conflict in the register two cycles after the cycle it was lost. A write
returns the register as it was in its own core cycle, so the model keeps only those cycles of the
access that give the returned value and judges later reads from them. The old counters check the
returned value within the bounds of a read.

GATHER_CONFLICTS is known exactly over walks that the model follows. These are events (N, 0) on two
sparse frames of whole words, all hits kept, ``evt_ready`` high, sent one at a time during a group
of 4,000 hits at full link rate, so the writer takes two banks in every cycle and writes no table
entry. The model starts each walk 10 cycles after the trigger's last beat and checks the cycle of
every data beat. Elsewhere the count is bounded by the cycles with an event outstanding.

- ``registers``: reset values, walks from a write of 0 (exact, at least one conflict), from
  0x0000FFFE and 0xFFFFFFFE (carry and wrap), and twelve writes during walks.
- ``limits``: events of 65,600, 65,534, 65,535, 60,001, 50,000 and 40,000 cycles read exactly, ten
  events outstanding, and a write of 1 over a length's cycle in 36 steps, each at one of three
  ``reg_clk`` phases. Steps must fall on both sides of the length's cycle.
- ``resets``: each reset alone among walks. ``workload``: EVENT_CYCLES_MAX equals
  ``FIGURE event_cycles``.

These checks came with release 1.1, whose bench ran on a patched copy of the release 1.0 RTL.
On that copy all twelve runs passed with bench_event_cycles 2,067 and bench_read_latency_cycles 7. Coverage reached
99.8% of lines and 99.6% of branches, and the mutants of three draws (the default and seeds 2
and 3) passed both bars, with every mutant that fell in the new logic caught. The new checks
failed, as they must, on the release 1.0 RTL (ID, and 0 at 0x1A where 2,067 was due), on a timer
with a length one cycle short, on a timer without saturation, on a write that wins over a length
taken in its own cycle, on read data loaded a cycle late, on a conflict flag raised in every
cycle without a slot 0 read, and on a conflict counter without its carry.

Not covered
-----------

- Scan shift. The bench holds ``scan_en`` at 0, and enters test mode only for the capture-mode
  case of ``resets``, where it checks no more than the SRAM disable and the reset that follows.
- Outages that add up to 17 or 18 frames. The repeated tag is then one or two below the new one,
  so the stale table is kept by the rule, and the block may answer a trigger for a frame that was
  never stored, as the model notes decided. The model, which counts frames without wrap,
  predicts an out-of-range event there, so no run drives it.
- A counter write that loses an increment made in the same core cycle, and the cycle in which
  EVENT_CYCLES_MAX takes a length. From the pins the bench cannot tell an access's own core
  cycle, so a GATHER_CONFLICTS write that drops the conflict of its own cycle and a timer that
  takes its lengths two cycles after the trailer pass every run of the top-level bench. The
  register block test (below) covers both for GATHER_CONFLICTS and EVENT_CYCLES_MAX. The write
  rule of the other counters is not tested beyond write, read and reset.
- The exact cycle of a refusal at the moment a set is freed, and the cycle-level timing of
  STATUS fields.
- Events of more than 4,096 hits. The trailer count has 14 bits, so it can hold the 8,192 hits
  that one event may cover, but no run builds such an event.
- The design review's case M2 (a table return after its event ended). No pin shows it, and it is
  left to an assertion in the RTL.

Window at a table open
----------------------

The writer's frame moves two cycles before the tag registers show an open, so in those two cycles
the gather can still find a table that the open clears. After an outage of 16 frames the new
frame takes the damaged frame's tag. A trigger for the frame before it, whose range check falls
in the window, finds frame N in its own table and frame N + 1 in the damaged table of the same
tag, which the open then clears. The event must end with the overwritten flag alone and no hits,
since the clear arrives before E is read.

``recovery`` sends the trigger's last beat three idle link cycles before the group 191 markers
that start the new frame (``WINDOW_GAP`` in the bench), so that by the specification's cycle
counts the range check meets the new frame one cycle before the tag registers change. A probe
bound to the gather in a local build showed the event starting in the cycle of the open, with the
damaged table as N + 1, and ending at the clear in the next cycle. The bench itself reads only
the pins, so it relies on the cycle counts above.

The check failed, as it must, on a copy of the RTL whose pointer tables never clear a table at an
open (the event returned 1,058 hits with no flag), and on the RTL of commit 7773bc7, which came
before the clearing rule.

Surviving mutants
-----------------

The sign-off mutant run (``signoff run signoff/samoa_roi.toml --only
lock,design,bench,coverage,mutants -j 3``) catches 29 of the 30 mutants drawn over all modules
and 19 of the 20 in control logic, with one more proved equivalent. The benches reach 99.8% of
the lines and 99.6% of the branches. The survivors of earlier runs stand as follows:

.. list-table::
   :header-rows: 1

   * - Unit
     - Mutant
     - State
   * - ``ring_ram``
     - ``~test_mode`` stuck at 1 in the SRAM enable
     - caught by ``resets``: the event read in capture mode returns hits sent in that mode
   * - ``stitch_gather``
     - ``pointer_previous.group >= group_before`` inverted
     - caught by ``recovery``: the triggers that reach frame N after the frame following the
       damaged N + 1 has closed its group 0 take their end from the row pointer copy. In
       ``link_errors`` every such event starts while the row pointer still stands in N + 1.
   * - ``stitch_gather``
     - ``end_known`` stuck at 0 in the cut of an event whose frame N + 1 is damaged (mutant 27)
     - caught by ``recovery``: the event (N, 100) with N + 1 damaged at group 50 is still reading
       when the second frame after N + 1 closes its group 0. The cut then acts again and takes
       the row pointer copy, which now stands at the end of the frame after N + 1, so the event
       returns 1,783 hits where 724 are in range.
   * - ``frame_writer``
     - one bit of the table entry's hit count stuck at 0 (mutant 20)
     - survives in the sign-off count, shown equivalent at the pins below
   * - ``roi_filter``
     - the one-hot set register's load condition inverted (mutant 95)
     - survives in the sign-off count, proved equivalent at the filter's ports below

Sign-off's own proof cuts the SRAMs out, so for mutant 20 it sees the table SRAM's data input
change, and its proof of mutant 95 does not finish in its time limit. We answer both with checks
of our own in ``tests/cases``, which write into ``build/proofs``:

- ``entry_count_cone.sh`` reads the RTL with a table SRAM model that keeps each data bit in its
  own column, splits every cell and net into single bits, and asserts that the output cone of
  the entry's count bits [16:4] in the writer's W2 register holds no port of ``samoa_roi``. The
  cone ends at the gather's ``table_return_entry`` count field, which nothing reads (297 objects),
  so no input sequence can show a fault in these bits at the pins. ``entry_count_cone.sh bad``
  starts from the end address's half bit instead, and fails as it must, on ``evt_data``,
  ``evt_valid`` and ``evt_last``. The ring SRAMs and the clock gate cell stay black boxes, which
  can only widen the cone.
- ``held_set_proof.sh`` proves two properties with SBY (``abc pdr``, unbounded). First, on the
  gather with every input free, that its word bus keeps the set in idle cycles, carries no
  hits in them, gives every word of an event its header's set, and puts an idle cycle between a
  header and the event's first data word. The gather's own assertion that no trigger arrives
  while three are queued is taken as given, since the roi store holds three sets. Second, that
  the filter and its copy with the load condition inverted give equal words and keep bits in
  every cycle, from equal starts, for any input that has these properties. Together they show
  mutant 95 equivalent at the block's pins. ``held_set_proof.sh bad`` runs both proofs on a
  gather whose word set follows the head trigger in every cycle and on a filter whose set
  register ignores headers, and both fail as they must.

Neither check is part of sign-off, whose count keeps both mutants as survivors.

From release 1.2 the filter and the gather have clock gates, so ``held_set_proof.sh`` reads a
model of the gate cell (``tests/cases/clock_gate_cell.sv``) and proves on every clock edge
(``multiclock``). The gather's order proof passes in seconds, and its bad case fails. With
``abc pdr`` the filter proof had not ended in 2 h 39 min, because the claim alone is not
inductive: the two copies' rectangle registers load through set selects that differ whenever
the set registers differ. The filter proof is now a k-induction (``smtbmc`` with Yices, which
serves here because the filter holds no wide sum) with lemmas that are proved with it:

- the two copies agree in every register except the set register
- the filter's set register holds the set of the last header
- the copy's set register holds it too once an idle cycle has followed the header
- the gated clocks of both copies agree once the gate latches have settled

They close the induction at depth 4, and the proof passes in about a minute (with z3 in place
of Yices, in 4 min 36 s, run once). The bad case
searches from reset to depth 12 and must fail on the claim itself, not only on a lemma. It does
at step 9, where the bad copy still holds set 0 when the first data word after a set-2 header
arrives. Mutant 95 (97 in the present draw) is thus shown equivalent at the block's pins again.
``make proofs`` runs the output-cone check and both proofs with their bad cases, and CI runs it.

Release 1.2's mutant run on the gated RTL caught 29 of 30 and 18 of 20 mutants, with coverage of
99.8% of lines and 99.6% of branches. Its survivors were mutant 26 (a bit of the entry count,
mutant 20 above), mutant 96 (the set register's load, mutant 95 above), and mutant 90, the
gather's ``first_known`` without its reset, which sign-off's prover did not settle in its time
limit. The run after the gather's trailer select change (commit c2fd776) left 26 and 96. The run
on the mended gather (the event data cases below) left 26, 90 and 97, where 97 is the set
register's load of mutant 95 above in that draw, and the run after the settling mend (commit
23fb7b9) left 26 and 97.

Register block test
-------------------

The top-level bench sees a register access only between request and acknowledge, so it cannot
tell the core cycle in which a write lands, and two weak designs passed it: a GATHER_CONFLICTS
write that drops the conflict of its own cycle, and a timer that takes lengths two cycles after
the trailer instead of three. ``tests/reg_bank_tb.sv`` drives the register block and its event
timer at their core-side ports in Icarus, checks the acknowledge's edge so that each expected
value refers to the cycle in which the access landed, and compares every read and every value
that a write returns with a model of the interface note. It writes GATHER_CONFLICTS with a
conflict pulse at each offset from -2 to +2, across the carry between the halves and at the wrap,
reads and writes EVENT_CYCLES_MAX from one to five cycles after a trailer with lengths from 12 to
131,076 cycles (saturation at 0xFFFF included), runs twelve events at once and 20,000 cycles of
random traffic, and checks every register's reset value after resets in mid-traffic. A passing
run makes 2,419 accesses in about 5 s.

``make reg-bank-test-bad`` applies each weak design (``tests/cases/reg_bank_conflict_drop.patch``,
``tests/cases/event_timer_early.patch``) to a copy of the RTL and passes only if the test fails
on it with the mismatch of its own register and no other. Fourteen further variants tried while
the test was written were caught, except a ``length_valid`` without its reset, which changes
nothing because ``length`` is reset. CI runs both targets.

Event data cases
----------------

The top-level bench's streams never met five situations in which an event returned another
frame's hits or a false flag, each legal input at the ports. ``tests/event_cases_tb.sv``
drives the block at its pins in Icarus, one case a run (``+case``), with every rectangle covering
the sensor, records each hit that it sends with its frame, group and ring address, and checks the
event's header, the exact hits in ring order and the trailer flags against the interface note.

.. list-table::
   :header-rows: 1

   * - Case
     - Input
     - Expected event
   * - 1, 1b
     - frame N holds one hit at an even ring address (1b: no hit), frame N + 1 starts in the same
       word and closes some groups, trigger (N, 0)
     - exactly frame N's hits (1b: none), no flag
   * - 2, 2b
     - frame 7 damaged in group 150 (2b: frame 2 damaged in group 0), resumption onto tag 6 (2b:
       tag 0), trigger (6, 20) (2b: (0, 20)) while the new frame is written
     - waits for the new frame N + 1's group 19 and returns the whole range, no flag
   * - 3
     - frame 9 damaged in group 40, resumption onto tag 9 (15 frames skipped), trigger (8, 100)
     - out of range, no hits
   * - 4
     - ``evt_ready`` low while 16 frames open, trigger B (6, 50) waiting behind trigger A (6, 0)
     - B out of range or overwritten, no hits, and A complete
   * - 5, 5b, 5c
     - frame 9 damaged in group 40, resumption onto tag 9 (5c: tag 8, 15 frames), and a trigger
       whose last beat reaches the pins four cycles before the last group-191 marker, so that it
       enters the queue in the first cycle of the resumed frame: (9, 0) (5b: (8, 100), 5c: (9, 0))
     - the resumed frame's range, no flag (5b: no hits, out of range or overwritten; 5c: the
       range of the frame after the resumed one, no flag)

Each run first sends one trigger with 18 rectangles before the block has synchronized, which
gets an out-of-range event. Without it the filter's own assertion on the sorted rectangle order
fires in Icarus on entries of a set that were never loaded since reset (X in a four-state
simulator), on a correct design too. A case takes 1 to 5 s, and ``make event-cases`` about 21 s
with the build.

``make event-cases-bad`` takes each mend out of a copy of the RTL again
(``tests/cases/event_case_t0_bound.patch``, ``event_case_stale_copy.patch``,
``event_case_tag_keep.patch``, ``event_case_age_fixed.patch``, ``event_case_settling.patch``) and
passes only if every case of
that mend fails on its own check of the event and on no assertion of the RTL. On the RTL before
the mends the cases gave 2 hits (1 and 1b), 4 hits (2 and 2b), 1,400 hits across the damaged
frame (3), and B's 390 hits of the tag-6 frame 15 frames after B was accepted (4), the same
outcomes as the weak variants. Before the settling mend, cases 5 and 5c gave 0 hits with the
link-error flag against 1,156 and 1,133 hits, and ``event_case_settling.patch`` names those two.
Case 5b gives the overwritten flag with and without the mend. CI runs both targets. ``make event-cases-netlist`` runs the cases
on the final netlist of each revision, outside CI.

Two tables with one tag
-----------------------

Before the table clearing rule (commit 7773bc7), a trigger could find two valid tables with its
frame's tag after recoveries that add up to 16 frames (design review, M1). The gather takes the
lowest matching table index for N and N + 1, but forms the damaged and truncated bits as the OR
over every matching table (``frame_damaged`` and ``frame_truncated`` in ``stitch_gather``). With
an old damaged table beside the new one, the event for the repeated tag therefore ends at once
with the link-error flag, although the index points at the new table.

We ran ``recovery`` on the RTL of 7773bc7 in Verilator and on three netlists of that RTL: the
word-level netlist that sign-off's mutant check builds (no mutant selected), and the gate-level
netlists of its synthesis and of its routed database as sign-off's netlist simulation flattens
them. An earlier run had used a netlist from ``synth -flatten``. We used two versions of the
bench, the one of commit 73ab635 that first held ``recovery`` and that of e06e664, and started
each run from all ones and from random states with seeds 1 to 3. For each bench version all 16
runs gave the same errors at the same cycles (9 with the earlier bench, 11 with the later one:
triggers for the repeated tag ending early with the link-error flag, and STATUS showing three
tables). No construct of this RTL therefore makes Verilator and a netlist differ on this run.

The disagreement was seen while the bench was being built within minutes against three RTL trees
(the 7773bc7 sources, a copy of the head of that time, and the working tree under the change for
the clearing rule), with a bench that was itself changing. A build of that uncommitted bench from
the same hour gives 0 errors on the 7773bc7 RTL, where the bench of 73ab635 gives 9. A comparison
of builds from different sources is the likely cause. We cannot show it, because the logs of
those runs were not kept.

The mixed lookup is a construct of the RTL and not of either simulator, and it is still in the RTL.
With the clearing rule no two valid tables carry one tag at any time, since the open invalidates
the reused table and clears the others in the same cycle, so the OR over matches reads one table
only. ``recovery`` passes on a netlist of the current RTL from ``synth -flatten``, from three
random starts.
