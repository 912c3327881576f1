Samoa-ROI interface
===================

Samoa-ROI has one core clock (``clk``), one register clock (``reg_clk``) and two active-low
asynchronous resets. Every input is sampled and every output is driven on the rising edge of its
clock. This note gives what is seen at the ports and registers, which is what the testbench and
the reference model check.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Clock
     - Meaning
   * - ``clk``
     - in
     - core
     - core clock, 113 MHz (117.5 MHz in the ECO revision)
   * - ``rst_n``
     - in
     - async
     - core reset, active low, at least 200 ns
   * - ``hitN_valid``, ``hitN_data[31:0]`` (N = 0 to 3)
     - in
     - core
     - hit link N, one word a cycle, no backpressure
   * - ``trg_valid``, ``trg_last``, ``trg_data[35:0]``
     - in
     - core
     - trigger beats, no backpressure
   * - ``evt_valid``, ``evt_last``, ``evt_data[63:0]``
     - out
     - core
     - event stream
   * - ``evt_ready``
     - in
     - core
     - event stream backpressure
   * - ``reg_clk``
     - in
     - reg
     - register clock, 20 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - async
     - register port reset, active low, at least 200 ns
   * - ``reg_req``, ``reg_write``, ``reg_addr[7:0]``, ``reg_wdata[31:0]``
     - in
     - reg
     - register request and command
   * - ``reg_ack``, ``reg_rdata[31:0]``
     - out
     - reg
     - register acknowledge and read data
   * - ``test_mode``, ``scan_en``
     - in
     - static
     - 0 in functional mode, both 1 in scan shift
   * - ``scan_in[8:0]``, ``scan_out[8:0]``
     - in, out
     - core, reg
     - scan chains 0 to 7 on ``clk``, chain 8 on ``reg_clk``

Hit links
---------

A link word with ``hitN_valid`` high is taken in that cycle. Bit 31 tells a hit from a marker.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - hit
     - [31] = 0, [30:21], [20:13], [12:0]
     - row (0 to 767), column (0 to 255), payload (stored and returned, never read)
   * - marker
     - [31] = 1, [30:27], [26:19], [18:0]
     - frame tag, row group (0 to 191), ignored

The sensor is read in 192 row groups of four rows, so row ``r`` lies in group ``r / 4``. A marker
ends one group on its link. A group is closed when all four links have sent their marker for it.
No link sends any word of group ``g + 1``, hit or marker, before every link has sent its marker
for group ``g``, nor in the cycle of the last of these markers. Such a word damages a running
frame, and while the block searches for a boundary (after reset or a damage) it is ignored.
Group 191 is the last group of a frame, and its close is a frame boundary.

Storage order
~~~~~~~~~~~~~

Hits are stored in the order in which they arrive. Hits that arrive in the same cycle are stored
in link order, link 0 first. This order is the ring order in which events return them.

Synchronization after reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~

After ``rst_n`` the block stores nothing until it has seen a frame boundary, that is a marker for
group 191 on every link. The frame that starts there takes the tag of link 0's last group-191
marker before the boundary plus one (modulo 16), and it is the first frame stored. Every later
frame takes the previous tag plus one.

Errors on the links
~~~~~~~~~~~~~~~~~~~

A frame is damaged by any of these:

- a marker whose frame tag is not the current frame's, or whose group is not the open group
- a second marker from a link that has already ended the open group
- a hit whose row is not in the open group, or that comes from a link that has already ended it

The block then marks the frame's table damaged, stores nothing more, and waits for the next frame
boundary (a marker for group 191 on every link, counted from the error on). It resumes with the
tag of link 0's last group-191 marker before the boundary plus one. Frames between the damaged
one and the resumed one have no table. A resumption from damaged frame D onto tag R skips
(R - D - 1) modulo 16 frames, so a resumption onto the damaged frame's own tag skips 15.

When a frame starts, the block clears the table of every frame that is not one or two frames
before it, counting the frames that a resumption skipped. After a resumption that skipped k
frames, the damaged frame keeps its table only for k of 0 or 1, and the frame before it only for
k = 0. Only a resumption leaves such a table, and clearing it keeps one tag from naming two
tables. A trigger for a frame whose table was cleared is out of range, and an event that still
needs such a table ends with the overwritten flag. An event that has not yet found its frames is
out of range.

Hits past the 4,096th of a frame are dropped and counted, and the frame is marked truncated.

Trigger port
------------

A trigger is a header beat followed by one beat per rectangle, with ``trg_last`` on its final beat
(on the header itself for a trigger without rectangles). Beats of one trigger need not be in
consecutive cycles, but the triggers must not interleave.

.. list-table::
   :header-rows: 1

   * - Beat
     - Bits
     - Field
   * - header
     - [35:20], [19:16], [15:8], [7:2], [1:0]
     - trigger number, frame tag N, row group T, rectangle count, ignored
   * - rectangle
     - [35:26], [25:16], [15:8], [7:0]
     - first row, last row, first column, last column (bounds inclusive)

The rectangle count is carried to the event header and is not checked against the beats. The
first ``ROI_COUNT`` rectangles of a trigger are kept (18 in this revision). Further rectangles are
dropped and set the rectangles-dropped flag. A rectangle whose first row is above its last row,
or first column above its last column, contains no hit.

The block holds three rectangle sets. A header that arrives while all three are held by events
not yet finished, or while trigger enable is 0, is refused. A refused trigger is counted and gives
no event, so the event builder sees a gap in trigger numbers. A set becomes free in the cycle after
its event's trailer is written to the output buffer, so a header that reaches the set store in
that same cycle is refused. Headers reach the store three cycles after the pins. Since the buffer
cannot be seen at the pins, a header that arrives while three accepted triggers have no trailer
transferred yet may be accepted or refused. With fewer outstanding it is always accepted while
trigger enable is 1.

Events
------

A trigger at row group T of frame N covers groups T to 191 of frame N and groups 0 to T - 1 of
frame N + 1. Its event returns, in ring order, every stored hit of that range that lies in at
least one of its kept rectangles (row and column within the bounds). Events leave in the order
of their triggers.

.. list-table::
   :header-rows: 1

   * - Beat
     - Bits
     - Field
   * - header
     - [63:62] = 10, [61:60] = 0, [59:44], [43:40], [39:32], [31:26], [25:0] = 0
     - trigger number, frame tag N, row group T, rectangle count as received
   * - data
     - [31:0], [63:32]
     - first hit, second hit (as stored, so bit 31 and bit 63 are 0)
   * - trailer
     - [63:62] = 11, [61:46], [45:32], [31:5] = 0, [4:0]
     - trigger number, number of hits in the event, flags

The hit count has 14 bits, because an event can hold up to 8,192 hits (frame N's hits all in
groups T to 191 and frame N + 1's all before T). ``evt_last`` is 1 on the trailer only. When an event has an odd number of hits, the high half of
its last data beat is 0. A beat is transferred in each cycle in which ``evt_valid`` and
``evt_ready`` are both 1. While ``evt_valid`` is 1 and ``evt_ready`` is 0, the beat holds.

Trailer flags
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bit
     - Flag
     - Set when
   * - 0
     - out of range
     - T is over 191, the block had not synchronized when the trigger entered the queue, N is
       more than two frames behind or more than one ahead of the frame being written, or frame N
       has no table. The event has no hits.
   * - 1
     - truncated
     - frame N was truncated, or frame N + 1 was truncated in groups 0 to T - 1
   * - 2
     - link error
     - frame N is damaged, or frame N + 1 was damaged or missed before group T - 1 closed (never
       for T = 0)
   * - 3
     - overwritten
     - the writer reused ring space or a table that the event still needed
   * - 4
     - rectangles dropped
     - the trigger had more rectangles than ``ROI_COUNT``

The frame that a trigger names is fixed as the trigger enters the gather's queue, four cycles
after its last beat at the pins. The frame distance is taken then, against the frame being
written, and every frame that starts while the trigger waits adds to it, with the frames that a
resumption skipped. The range is judged on that distance when the event starts, and again at each
frame start while the event waits for frame N + 1. A trigger that is out of range as it enters the
queue stays out of range. A tag that comes round again therefore never names a younger frame. An
event whose frame N + 1 has not started waits for it, unless frame N is damaged.

An event that ends early returns a prefix of its hits in ring order:

- With the link-error flag because frame N + 1 was damaged or missed before group T - 1 closed,
  it returns every hit up to the end of the last group that closed.
- With the overwritten flag, it returns the hits that it read before the writer took their place.
  The truncated and link-error flags are those known when the event ended. This is the outcome
  of a long low ``evt_ready``.

Register port
-------------

An access is a four-phase handshake synchronous to ``reg_clk``. The master sets ``reg_write``,
``reg_addr`` and ``reg_wdata`` and raises ``reg_req``, and holds them until ``reg_ack`` is 1. The
block raises ``reg_ack`` with ``reg_rdata`` valid (for a read) and holds both until the master
drops ``reg_req``. It then drops ``reg_ack``. The master raises the next request only after
``reg_ack`` is 0. The access itself is made in the core domain, and ``reg_ack`` rises at most four
``reg_clk`` cycles after the rising edge of ``reg_clk`` that takes ``reg_req``. Registers are 32
bits wide and addressed by word. An address that is not listed reads 0,
and a write to it is acknowledged and ignored. A write also returns data: ``reg_rdata`` holds the
register's value in the core cycle of the write, before the write takes effect.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x00
     - ID
     - RO
     - 0x53520212
     - [31:16] 0x5352, [15:8] revision 0x02, [7:0] ``ROI_COUNT``
   * - 0x01
     - CONTROL
     - RW
     - 0x00000001
     - [0] trigger enable, other bits read 0
   * - 0x02
     - STATUS
     - RO
     - 0x00000000
     - [0] synchronized, [4:1] frame being written, [7:5] rectangle sets held, one bit for
       each set, [10:8] table valid, [13:11] table damaged, [16:14] table truncated
   * - 0x03
     - ROW_POINTER
     - RO
     - 0x00000000
     - [0] valid, [4:1] frame, [12:5] last closed group, [27:13] end address
       (lap, row, bank, half)
   * - 0x04
     - SCRATCH
     - RW
     - 0x00000000
     - no function
   * - 0x10
     - HITS_WRITTEN
     - RW
     - 0
     - hits stored in the ring
   * - 0x11
     - HITS_TRUNCATED
     - RW
     - 0
     - hits dropped past the 4,096th of a frame
   * - 0x12
     - FRAMES_WRITTEN
     - RW
     - 0
     - frames closed at group 191 without damage
   * - 0x13
     - FRAMES_DAMAGED
     - RW
     - 0
     - frames marked damaged
   * - 0x14
     - TRIGGERS_ACCEPTED
     - RW
     - 0
     - triggers given a rectangle set
   * - 0x15
     - TRIGGERS_REFUSED
     - RW
     - 0
     - triggers refused
   * - 0x16
     - EVENTS_SENT
     - RW
     - 0
     - trailers transferred on the event stream
   * - 0x17
     - EVENTS_FLAGGED
     - RW
     - 0
     - transferred trailers with any flag set
   * - 0x18
     - HITS_SENT
     - RW
     - 0
     - hits transferred on the event stream
   * - 0x19
     - GATHER_CONFLICTS
     - RW
     - 0
     - core cycles that the gather lost to the writer
   * - 0x1A
     - EVENT_CYCLES_MAX
     - RW
     - 0
     - [15:0] longest event in core cycles, other bits read 0

Counters are 32 bits and wrap. A write loads the written value, and an increment in the same core
cycle is added to it, so no count is lost. A write of CONTROL takes effect in the next core cycle.
Status registers read the state of the core cycle in which the read is made. The event stream
counters (EVENTS_SENT, EVENTS_FLAGGED, HITS_SENT) count a transfer one core cycle after it.

GATHER_CONFLICTS and EVENT_CYCLES_MAX serve the qualification of the 117.5 MHz revision. Release
1.0, whose revision field reads 0x01, reads 0 at both addresses and ignores writes to them.

GATHER_CONFLICTS is a counter with the write rule above. It counts each core cycle in which the
gather holds at least one readable word of its event among its three look-ahead words and issues
no read, because the writer takes the bank of every such word in that cycle. A word is readable
when it lies inside the event and the read bound and has not been read ahead, and the gather has
an output credit. Cycles in which the gather waits on the row pointer, on credits or on a table
are not counted, and neither is a read dropped by the overwrite check. Like the event stream
counters, a cycle is counted one core cycle after it.

EVENT_CYCLES_MAX holds the length of the longest event since it was last written or reset. An
event's length is the number of core cycles from the trigger's last beat at the pins to the
transfer of its trailer, so a trigger with its last beat in cycle c and its trailer transferred in
cycle c + n has length n. The time that the trigger waits behind earlier events is included. A
refused trigger has no event and no length. Lengths of 65,535 cycles or more read 0xFFFF. The
register takes a length three core cycles after the trailer's transfer, so a trailer transferred
in core cycle t is seen by a read whose core cycle is t + 4 or later. A write loads
``reg_wdata[15:0]``, and when an event's length is taken in the same core cycle the register
becomes the larger of the two, so no event is lost.

Resets
------

``rst_n`` clears the whole core domain: the ring and table state, rectangle sets, triggers waiting,
the output buffer, the counters and CONTROL, the lengths of events in progress and
EVENT_CYCLES_MAX. While it is low and until the next frame boundary,
hits are ignored. Triggers are ignored while it is low. A trigger accepted before the block has
synchronized gets an out-of-range event. ``evt_valid`` is 0 during the reset. An event that was on the stream ends without
its trailer, so the event builder must share ``rst_n`` or drop beats until the next header
(``evt_data[63:62]`` = 10).

A trigger must not be in progress when ``rst_n`` rises, because its remaining beats would be
taken as a header.

``reg_rst_n`` clears the register clock side: ``reg_ack`` and ``reg_rdata`` go to 0. A register
write that the core had already seen is completed in full, and its acknowledge is discarded. A
write that it had not seen is never made. No access is made in part.

A request that meets a core reset is carried out once the core has left reset. If the core had
made the access just before the reset, the request may instead be acknowledged within two
``reg_clk`` cycles of ``rst_n`` falling, with the value read before the reset, because the
acknowledge level is already in the synchronizer. A request made while ``reg_rst_n`` is low, or in the cycle it rises, waits until
the port has left reset and is then carried out.

Both resets must be held low for at least 200 ns (four ``reg_clk`` periods), so that the register
side sees every core reset through its two-flop synchronizer, and the core sees a register reset.
The resets may be applied alone or together, in any order. Each domain leaves reset on the second
rising edge of its own clock after its pin rises.

Test mode
---------

In functional mode ``test_mode`` and ``scan_en`` are 0. In scan shift both are 1 and both clocks
run at 25 MHz. In test mode the reset pins drive the flip-flops directly, clock gates are enabled
by ``scan_en``, and the SRAMs are disabled. A reset is required after leaving test mode.
