Samoa-ROI specification
=======================

Samoa-ROI takes the zero-suppressed hits of one DEPFET module (768 rows by 256 columns, read by
rolling shutter in 192 row groups of four rows, one frame every 20 us), keeps the last three
frames in an SRAM ring, and for each trigger sends the hits of one integration period that fall
inside the trigger's regions of interest. A trigger at row group T of frame N covers groups T to
191 of frame N and groups 0 to T - 1 of frame N + 1. The block is implemented flat in IHP SG13G2
at 113 MHz (8.8496 ns). A second revision is taken to 117.5 MHz (8.5106 ns) by timing ECO on the
routed 113 MHz database, so the RTL is pipelined for 117.5 MHz from the start.

What is seen at the ports and registers is given in the interface note. This note gives the
units, the pipeline and the sizes that follow from them.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Job
   * - ``hit_input``
     - registers the four links at the pins and decodes hits and markers (W0)
   * - ``frame_writer``
     - checks group order, compacts up to four hits a cycle (W1), writes at most two words a
       cycle (W2), closes groups, writes the pointer tables, owns the row pointer
   * - ``bank_slice`` (x12)
     - per-bank grant, address and mask selection, SRAM, return capture and return bus stage
   * - ``pointer_tables``
     - three 256x32 tables with their tag registers, writer priority over the gather
   * - ``trigger_input``
     - registers trigger beats at the west pins and carries them to the center
   * - ``roi_store``
     - three rectangle sets of ``ROI_COUNT`` entries, loaded in start-row order, trigger refusal
   * - ``stitch_gather``
     - trigger queue, frame lookup, the walk from start to end address, the same-cycle stall on
       the row pointer, read issue with a three-word look-ahead, reorder, output credits
   * - ``roi_filter``
     - two hits a cycle against every rectangle of the event's set, in two stages
   * - ``output_packer``
     - packs kept hits two a beat, completes the trailer, output buffer, ``evt_*`` port
   * - ``reg_port``
     - ``reg_clk`` side of the register handshake
   * - ``reg_bank``
     - configuration, status and counters in the core domain
   * - ``ring_ram``, ``table_ram``, ``clock_gate``, ``sync_cell``, ``reset_sync``
     - wrappers of the SRAMs, the integrated clock gate, synchronizers and reset synchronizers

``ROI_COUNT`` is the top-level sizing parameter. It changes neither throughput nor latency. At the
first synthesis each rectangle cost about 670 logic cells (three sets of 37 bits and the filter's
compares for two hits), and 18 rectangles came nearest to the planned 31,000 cells, so
``ROI_COUNT`` is 18. The pipelining that the placed timing asked for later added a load array and
register copies in the filter, so the count now lies above the plan (run records). The
counts at 16 to 48 are in the run records.

Ring addressing
---------------

The ring holds 12,288 hits in 6,144 words of two, in twelve 512x64 banks, which is three frames of
the 4,096-hit maximum. Hit address ``a`` lies in word ``a / 2``, in the low half when ``a`` is even.
Word ``w`` lies in bank ``w mod 12``, row ``w / 12``. Both the writer and the gather keep an
address as the record (lap, row, bank, half) and step it with counters, so no unit divides. The
address wraps after row 511 of bank 11, and the lap bit toggles there. Two addresses with equal
(row, bank, half) are the same place; the lap bit tells whether the writer is a full ring ahead.

Bank ``b`` lies in column ``b / 2`` of the south row when ``b`` is even and of the north row when
``b`` is odd. Consecutive words alternate between the rows, so the writer's even lane runs along
the south row and its odd lane along the north row.

Pointer tables
--------------

The writer takes the three tables in turn with its own counter (0, 1, 2) at each frame boundary,
starting with table 0 after reset. It never derives a table from the frame tag, since 16 tags do
not divide by three. The open takes two cycles. In the first the table's tag register becomes not
valid, with the new tag and cleared damaged and truncated bits, which is one cycle before the new
frame's first word can be written. In the second it becomes valid with the frame's start address,
which the tables take from the entry written in the cycle after the open (group 191 of the previous
frame), or else from the last entry written. The open itself carries no address.

In the first cycle of the open, every other table whose frame is not one or two frames before
the new one is cleared: its tag register becomes not valid, with cleared damaged and truncated
bits. The tables compare the new tag with the tag of the last open. A step of one or two frames
keeps the tables whose tags lie one or two below the new tag. A longer step is a resumption that
skipped frames, and it clears every other table, because the tags can no longer tell a table one
frame back from one 17 frames back (a resumption onto the damaged frame's own tag steps 16
frames with equal tags). Every valid table thus holds one of the last three frames, and no two
valid tables have the same tag. The gather treats a cleared table as reopened. Note that the
writer's frame changes two cycles before the tag registers do, and the gather's frame ages one
cycle before them. After a step of one or two frames, an event can therefore still start in the
first cycle of the new frame on a table that the open reuses or clears. Such an event ends with
the overwritten flag when the open arrives, before it has read a word, or at once with the
link-error flag when that table is damaged. After a longer step, a trigger that enters the queue
in the first cycle of the new frame is looked up in the next cycle, against the tags before the
clear. An event for a frame behind the new one can start there on a table that the clear
removes, and it ends with the overwritten flag. A trigger that names the new frame or the one
after it matches no table in that cycle, because an old table with its tag after 15 or 16
skipped frames is never its frame, so it waits for its frames.

An entry (one per group, 0 to 191) is written in the cycle after the group's last word is written:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [31:17]
     - end address of the group (lap, row, bank, half), which is the start of the next group
   * - [16:4]
     - hits stored in the group
   * - [3]
     - truncated: hits of this frame were dropped in this group or an earlier one
   * - [2:0]
     - 0

The entries hold ends rather than starts, so the two addresses of an event come from entries of
group T - 1 (or from the tag registers' start addresses for T = 0):

- start S = end of (N, T - 1), or the start address of frame N when T = 0
- end E = end of (N + 1, T - 1), or the start address of frame N + 1 when T = 0

The gather reads an entry only for a group that the row pointer shows closed. The writer wins a
table in a cycle in which both use it, and the gather retries.

Row pointer
-----------

The row pointer holds the frame tag and the last closed group and that group's end address. It
is updated in the same cycle as the group's table entry, so every hit before its end address is
in the SRAM. It is not valid until the first group after synchronization closes. A damaged frame
leaves the row pointer at its last closed group until the next stored frame closes its group 0.
Since the ring addresses continue across the gap, the hits before the end address stay contiguous.

Writer pipeline
---------------

- W0 (``hit_input``): link words registered at the pins.
- W1: order checks, dropping past 4,096 hits, and compaction of the cycle's valid hits in link
  order behind any hit held from the cycle before. The banks the writer takes in the next cycle
  are known here and given to the gather.
- W2: at most two words a cycle, one on the even lane and one on the odd lane, written to two
  consecutive banks. A word with one hit written so far is held in W1 and written when its
  partner arrives.

Cycle timing, counted from the cycle p in which a word is at the pins: the decoded word in p+1,
the look-ahead banks, the next write address and the writer's frame in p+2, the write lanes in p+3
(the SRAM writes at the end of p+3), and the table entry, row pointer and damage or truncation
pulses in p+4. From the last marker of a group to the row pointer update is four cycles.

A group closes when every link has given its marker for it and its last hit has been written.
A word of group g + 1 in the same cycle as the last marker of g damages the frame, since the open
group is still g in that cycle. Errors take effect in link order within a cycle, and the open
group does not close in that cycle. Hits on lower links of that cycle are stored and counted, the
faulty word is not stored, and group-191 markers count towards the next boundary only on links
after the faulty one.
When the group ends on an odd address, the held hit is written as a low half-word (mask bits
[31:0]), whatever the group's count, and the next group's first hit rewrites the whole word from
the held copy. An empty group that ends on an odd address does not rewrite that half-word. The
entry and the row pointer are updated in the cycle after the last word.

After a damaged frame the next stored frame starts at the end address of the damaged frame's last
closed group, and the writer's next address steps back to it. When that address is odd, the held
copy of the unpaired hit is stale, so the first new word writes only its high half. The writer's
frame keeps the damaged frame's tag, and the writer stays synchronized, until the next frame
starts.

Bank access
-----------

Each cycle every ``bank_slice`` grants its bank to the writer lane of its parity if that lane
addresses it, else to the gather's read. The writer's lane registers and the gather's read request
register sit at the center and drive all twelve slices directly, so the grant is decided and
applied in the cycle of the request. The gather never asks for a bank that the writer takes in
the same cycle; a slice asserts this.

Read path
---------

Counted from the cycle in which a read is presented to a bank:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
   * - 0
     - request register drives the bank; the SRAM latches at the end of the cycle
   * - 1
     - SRAM access; DOUT captured in the slice's return register beside the pins
   * - 2
     - return bus (OR of the twelve return registers, each zero unless it holds a read) to the
       center, reorder of words read ahead, capture in the gather
   * - 3
     - ``roi_filter`` stage A: the word's rectangle set and copies of its hit coordinates are
       registered beside each group of three rectangles
   * - 4
     - ``roi_filter`` stage B: row and column compares for both hits against every rectangle,
       reduced to a keep bit per hit
   * - 5
     - ``output_packer`` compaction into the pack registers
   * - 6
     - the front head register of the output buffer drives ``evt_data``

That is 7 cycles, within the requirement of 8. The return capture sits at the bank because the
SRAM's clock-to-output takes 76% of the 113 MHz period, so no wire can share its cycle.

Gather
------

Triggers wait in a queue of three entries, one for each rectangle set, and are served in order.
Each entry holds the trigger's frame age, W - N + 1 in frames, where W is the frame being written.
It is set as the trigger enters the queue, from the tags modulo 16, and is out of range when the
writer has not synchronized or the value is over 3. Every frame start adds its step, the tag
difference to the last frame (16 for equal tags), and a sum over 3 is out of range. Ages 0 to 3
are the writer from one frame before N to two frames after it. For the trigger at the head the
gather:

1. checks the range: T at most 191 and the age in range. Otherwise the event is a header and a
   trailer with the out-of-range flag.
2. waits until frame N + 1 has started (its table is open) or is known missed (a damaged frame N
   ends the event at once, without this wait).
3. finds N and N + 1 among the three tag registers. A missing N gives out of range, a damaged N
   gives an event with the link-error flag and no hits.
4. reads S and E from the tables (or tag registers for T = 0), each once its group has closed.
5. reads the words from S to E, issuing at most one read a cycle.
6. sends the trailer once every word has been issued.

The read bound is the row pointer's end address, compared with the gather's next address in the
same cycle, and that compare gates the next-address register. A word whose low half is closed and
whose high half is not is read for its low half, and read again for the high half. Until E is
known, the bound applies only while the row pointer is before (N + 1, T - 1) or at it. For
T = 0 the first word is issued in the cycle in which E arrives from the tag register, and E bounds
it in place of the row pointer, which may already stand in frame N + 1.

Look-ahead. In W1 the writer tells which banks it takes in the next cycle (at most two,
consecutive). The gather keeps its next three readable words and issues the oldest whose bank is
free, so one of three consecutive words is always free. The reorder stage in cycle 2 holds at most
two words read ahead and passes the words on in ring order. Each word carries its rectangle set and
the halves that belong to the event.

Overwrite. The gather compares the writer's next write address with its own oldest unread address
every cycle. The event ends at once with the overwritten flag when the writer is more than a full
ring past the oldest unread hit, or when the table of frame N is reopened before E is known, or
that of frame N + 1 before E is read. The writer at the same place one lap ahead has not yet taken
that hit, since an address assigned at W1 is written at W2 and announced in advance, so a full ring
of three 4,096-hit frames is read in full.

A table read still in flight when an event ends returns in the next cycle and is dropped. The
next event starts only after the tail cycle, so a return can never reach it.

Missed and damaged frames. The event waits while the writer is on frame N - 1 or an undamaged
frame N (age 0 or 1). It goes on when frame N + 1's table is open with the writer on it (age 2),
or when the writer is two frames past N (age 3), in which case N + 1 was missed. An age that
passes 3 while the event waits gives out of range. A damaged frame N ends the event at once with
the link-error flag and no hits. When N + 1 is damaged or missed before group T - 1 closed, E is
the end of the last group of N + 1 that closed (or of N, if none did). The gather keeps a copy of
the row pointer as it last stood in each frame for this, which relies on the writer raising a
table's damaged bit no earlier than the row pointer update of the last group closed before the
damage. The row pointer carries its frame's table, and a copy counts only while that table keeps
its frame. Once the table is cleared or reopened the copy no longer matches a tag, and it counts
again when the row pointer moves to a valid table.

Output credits. The output buffer holds 16 beats. The gather keeps a credit count that starts at
16. It takes one credit for each word read, and three when it starts an event (header, trailer,
and the beat that flushes an unpaired hit). The packer returns one credit for each beat that
leaves the buffer and one for each reserved beat that was not needed (a word whose hits were all
dropped, or a word that completed no beat, or an unused flush). The gather issues a read only with
a credit in hand, so the read pipeline never stalls, and a low ``evt_ready`` stops only the gather.

Front end. In a quiet window (no link traffic and no event in progress) the first read of an event
is presented 10 cycles after the trigger's last beat at the pins: three trigger input stages, the
set store's trigger register, and six gather cycles for the range check, the two table reads and
the first issue. The writer holds a table in every cycle in which it writes an entry, and empty
groups close one a cycle, so a read of S or E waits as long as such a run lasts. This front-end
latency is subtracted from the measured trigger-to-first-hit latency to give the read latency of
the read path above.

Reorder. Words carry a 3-bit order number, since the held and arriving words lie within five
places of the next one due. Only the oldest of the three look-ahead words may be read for one
half. The look-ahead's no-stall argument relies on each word being written at most twice and in
order, which the writer keeps by never rewriting the held half-word on an empty group.

ROI filter
----------

A hit is kept when it lies in at least one rectangle of its own event's set, bounds inclusive.
Rectangles are sorted in start-row order as they arrive, one a cycle, in a load array beside the
sets: each is registered, compared in the next cycle and shifted in the cycle after. Three cycles
after the trigger's last beat the sorted array is copied into the trigger's set, which keeps that
order. Every word carries its set, so an event that starts in the group where the last one ended
uses its own rectangles. Stage A selects the set by a one-hot register that follows the last
header, which is right for every data word because an event's header always precedes its data.
Both hits of a word are tested exactly, on row and column.

Output packer
-------------

The packer passes the header beat, packs kept hits two a beat in order, flushes an unpaired last
hit with a zero high half, and completes the trailer with the hit count. Beats wait a cycle in two
pack registers and then enter the output buffer, a queue whose next write place is always free
behind two head registers. The front head register drives ``evt_*``, and ``evt_ready`` reaches only
the pop logic and the count registers. The buffer holds 16 beats, bounded by the credits. It releases the event's rectangle set when it writes the
trailer.

Register port
-------------

The ``reg_clk`` side captures the command in holding registers (no reset) when it takes a request,
and raises a request level. The core synchronizes the level, makes the access, captures the read
data in a holding register (no reset) and raises an acknowledge level. The ``reg_clk`` side
synchronizes that level, copies the read data to ``reg_rdata`` and raises ``reg_ack``. The
``reg_clk`` side raises a new request only while its synchronized acknowledge is 0, and drives
``reg_ack`` only in its acknowledge state, so a stale acknowledge never answers a new request. It
also synchronizes the core's running status and accepts an acknowledge only while the core is
running, so data cleared by a core reset is never taken.

Throughput
----------

A frame brings at most 4,096 hits, and one event a frame must be served. The gather reads one
word (two hits) a cycle, so a full event takes 2,048 reads. A frame lasts 20 us, which is 2,260
cycles at 113 MHz and 2,350 at 117.5 MHz, so the budget for start-up and lost cycles is 212
cycles at the base clock.

- The writer takes at most two consecutive banks a cycle. Of three consecutive words, at least one
  lies in a free bank, so the look-ahead issues a read in every cycle in which three words are
  readable. No writer pattern costs a read cycle.
- The event start costs the front end, two table reads and the first read, about 20 cycles.
- The read of E waits up to one cycle for each empty group of frame N + 1 that closes after group
  T - 1, and the walk waits with it. That is up to 191 cycles (T = 1), which leaves about 2 of the
  212 cycles at 113 MHz.
- The output buffer drains one beat a cycle, so with ``evt_ready`` high the credits never stop
  the gather. The credit loop (read issue to beat leaving the buffer) is 8 cycles, and 16 credits
  cover it with room for the three event credits.

An event therefore takes about 2,070 cycles, and about 2,258 after the longest run of empty
groups, within 2,260. The testbench's workload run measures the first figure as the cycles from a
trigger's last beat to its trailer, with frame N + 1 complete when the trigger arrives, and prints
it as ``FIGURE event_cycles``. The same run prints ``FIGURE read_latency_cycles``, the
trigger-to-first-hit latency in a quiet window less the front-end latency, which must be at most 8.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Mode
   * - ``core_clk``
     - ``clk``
     - 8.8496 ns (8.5106 ns in the ECO revision)
     - ``func``
   * - ``reg_clk``
     - ``reg_clk``
     - 50 ns
     - ``func``
   * - both
     - ``clk``, ``reg_clk``
     - 40 ns
     - ``shift``

The clocks are asynchronous. The only crossings are the register handshake (request, acknowledge
and core-running levels through two-flop synchronizers, command and read data held stable and
qualified by them) and the two reset pins, each through its own reset synchronizer.

Each reset is asserted asynchronously and released on the second edge of its clock. The minimum
length of both is 200 ns, four ``reg_clk`` periods, derived as follows:

- ``rst_n`` clears ``core_running``. The register side sees that level through a two-flop
  synchronizer, which needs up to two ``reg_clk`` periods plus one for the level to be sampled,
  and the core needs two cycles to leave reset. Three periods are enough, and we take four so
  that every core reset is seen on the register side as a low level for at least one period.
- ``reg_rst_n`` clears the request level. The core sees it through its synchronizer in three core
  cycles, well inside four ``reg_clk`` periods, which also cover the register side's own reset
  synchronizer.

Modes
-----

``func`` has ``test_mode`` and ``scan_en`` at 0. ``shift`` has both at 1 and both clocks at 40 ns.
In test mode the reset synchronizers are bypassed by the pins, every clock gate is opened by
``scan_en``, and the SRAMs are disabled. The scan chains are stitched in the layout flow: chains 0
to 7 on ``core_clk`` and chain 8 on ``reg_clk``, so no chain crosses a clock.

Limits and errors
-----------------

- Hits past 4,096 in a frame are dropped and counted. The table's truncated bit and each entry's
  cumulative truncated bit carry the fact to the events that cover the frame.
- A link error marks the open frame's table damaged. The writer stores nothing until the next
  frame boundary, and frames that pass meanwhile get no table.
- A trigger is refused when all three rectangle sets are held or trigger enable is 0. It is
  counted and gives no event.
- The event ends at once with the overwritten flag when the writer takes a place that the event
  has not read yet (same place, other lap) or reopens the table of its frame N before the event
  read S. This is the outcome of a long low ``evt_ready``.

Qualification registers
-----------------------

GATHER_CONFLICTS and EVENT_CYCLES_MAX (interface note, Registers) serve the qualification of the
117.5 MHz revision. They came into release 1.1 as a functional ECO on the routed databases of
release 1.0, and from release 1.2 they are part of the RTL.

- Conflict flag. The gather registers, each cycle, that it could issue (walking, window ready, a
  credit in hand, the bound open) and that at least one of the three look-ahead words is ready,
  yet no word is issued. With a ready word and a credit, only the writer's banks can stop the
  issue, so the flag is exactly a cycle lost to the writer. The register bank adds the flag to
  GATHER_CONFLICTS, which is built as the other counters are (16-bit halves with a registered
  carry), so its read adds the pending carry in the same way.
- Event timer. An accepted trigger enters the gather's queue, and a second gather register marks
  that cycle for the register bank. The timer keeps one place per event in progress, in trigger
  order, since events end in that order. Three events can hold rectangle sets, and the output
  buffer holds at most eight more trailers once their sets are free (16 beats, a header and a
  trailer each), with one more just transferred, so it has twelve places. An assertion stops
  the simulation if a thirteenth trigger arrives. Each place holds a 16-bit cycle count taken at
  its start, and the number of times (up to three) that bit 15 of the running count has toggled
  since. Two toggles leave an age between 32,769 and 98,303 cycles, which bit 15 of the
  difference places in one half or the other, and three mean at least 65,537. The length is the
  age plus four cycles (five from the last beat to the queue flag, less one from the trailer to
  ``count_event_sent``), held at 0xFFFF from 65,535 on. The length is taken in three registered
  stages after ``count_event_sent`` (place read out, length formed, longest updated), since the
  subtraction, the saturation and the compare do not fit one cycle. Trailers are at least two
  cycles apart, because every event has a header, and an assertion holds the stages to that. The
  longest length is kept in a 16-bit register.
- Write rules. GATHER_CONFLICTS follows the counters. A write of EVENT_CYCLES_MAX in the cycle in
  which an event's length is taken stores the larger of the two.
- ID. The revision field reads 0x02.

Both registers and every place of the timer are cleared by ``rst_n``. ``reg_rst_n`` alone does not
touch them.

RTL freeze
----------

The RTL was first frozen from commit b723405, which added the table clearing of M1 and the table
read assertion of M2 (design review). Release 1.2's base layer is frozen from commit 23fb7b9,
the event data mends with the settling mend of E1, whose layout is run r12h. A later change
under ``rtl/`` needs a reason
from a report, a review or a failing test, and is recorded in runs/ with the run that called for
it.
