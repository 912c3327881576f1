Samoa-ROI floorplan
===================

The block is a strip between the link receivers on its south side and the event builder on its
north side. Twelve ring banks line the strip in two rows, with their pins facing a central
channel that holds the logic. The three pointer tables stand in a row across the middle of the
channel, one west and two east of the center gap. The flow runs from ``make synth`` through placement, the clock tree, routing
and extraction to the GDS (``make gds``), and ``make check-floorplan`` holds the placed database
to the rules below.

Outline
-------

The bank rows set the core width and the cell area sets its height. A row is two groups of three
abutted banks (784.48 um wide each) on either side of a 200 um center gap, with a short end
clearance at the west and east ends:

    width = 6 x 784.48 + 200 + 2 x 21.6 = 4,950.08 um, rounded up to the 0.48 um site: 4,950.24 um

The height follows from the area at 52% starting utilization:

    core area = (macro area + cell area) / 0.52, height = core area / width, rounded up to a row

The macro area is 12 x 150,102 um2 for the banks and 3 x 49,488 um2 for the tables, 1.950 mm2 in
all. The cell area is the netlist as it is placed: after ABC's buffers are removed, the tie cells
are shared (see Tie cells) and every flip-flop is swapped for its scan version. The floorplan
stage computes both from the netlist on every run and stores the cell area in the database, so
the outline follows the synthesis and the check can recompute the utilization.

.. list-table::
   :header-rows: 1

   * - ``ROI_COUNT``
     - Cell area (um2)
     - Core (um)
     - Ratio
     - Utilization
   * - 18, a tie at each SRAM pin
     - 745,437
     - 4,950.24 x 1,047.06
     - 4.73
     - 52.0%
   * - 18, pipelined RTL
     - 731,118
     - 4,950.24 x 1,043.28
     - 4.74
     - 51.9%
   * - 18, first RTL
     - 605,440
     - 4,950.24 x 994.14
     - 4.98
     - 51.9%
   * - 32 (trial)
     - 774,738
     - 4,950.24 x 1,058.40
     - 4.68
     - 52.0%

At ``ROI_COUNT`` = 18 the first RTL's cells took 0.60 mm2, as planned, and the strip was 5.0:1.
The pipelining that placement timing asked for brought them to 0.73 mm2, so the core is now
1,043 um high and the strip 4.7:1, with a channel of 660 um between the bank rows (run record
place-pipelined). The tie cells at the SRAM pins and the later RTL added 14,300 um2 and one row.

From release 1.2 the core height is held at release 1.0's 1,050.84 um (``CORE_HEIGHT`` in the
block's settings), so that the outline and pins, and with them the neighbors' abstract, stay as
they are. The utilization then follows from the netlist: release 1.1's RTL took 777,514 um2 of
cells at the floorplan, which fills 52.4% of that core. ``make pins-check`` holds every pin of the
abstract to release 1.1's.

The die is the core with a margin of 3.84 um (8 sites) at the west and east ends and 3.78 um
(one row) at the south and north. When the die was the core, the followpin rails and the strap
via stacks at the core edge reached 0.2 to 0.6 um past it. The margin keeps every shape of the
block inside the die without trimming the grid, so the rows at the edge keep their rails and
vias. It is whole sites and rows because ``initialize_floorplan`` snaps the core's origin to the
row, and the cell pins then stay on the routing tracks. The signal pins stay on the die edge.

Bank rows
---------

Bank ``b`` sits in column ``b / 2``, counted from the west, in the south row for even ``b`` and in
the north row for odd ``b`` (the specification, Ring addressing). The SRAM's signal pins are all
on one edge, on Metal2 along the bottom of the LEF view, so the south row is mirrored (MX) and the
north row is placed R0. Both rows then face the channel.

.. list-table::
   :header-rows: 1

   * - Column
     - South row (MX)
     - North row (R0)
     - x (um)
   * - 0
     - bank 0
     - bank 1
     - 25.52 to 810.00
   * - 1
     - bank 2
     - bank 3
     - 810.00 to 1,594.48
   * - 2
     - bank 4
     - bank 5
     - 1,594.48 to 2,378.96
   * - 3
     - bank 6
     - bank 7
     - 2,578.96 to 3,363.44
   * - 4
     - bank 8
     - bank 9
     - 3,363.44 to 4,147.92
   * - 5
     - bank 10
     - bank 11
     - 4,147.92 to 4,932.40

The macros are found by their instance names (``g_bank[b]`` for the banks and the pointer
tables' three instances), never from a fixed list.

Pointer tables
--------------

The three tables stand in one row, R0 with their pins facing south, centered in the height of
the channel. Each is 150 um clear of the center gap:

.. list-table::
   :header-rows: 1

   * - Table
     - x (um)
   * - 0
     - 1,812.32 to 2,228.96
   * - 1
     - 2,728.96 to 3,145.60
   * - 2
     - 3,205.60 to 3,622.24

The writer and the gather, which share the tables, sit at the center of the channel, and the
table logic sits at the table pins. With one table west of the center, the tables lie on average
about 620 um from the center, against 930 um with all three east of it.

The tables block Metal1 to Metal4, so a north-south net must pass round them, and an east-west
net must pass beside them or over them on Metal5. The channel carries far more east-west wiring
than north-south, because the write lanes and return buses of every bank run along it to the
center. The arrangement follows from the first routed run and a trial at global route:

- Side by side east of the center gap (x = 2,725 to 4,095 um), the tables made a wall 1.37 mm
  long, with only two 60 um gaps. Global routing had no overflow, but the first routed run of
  the pipelined RTL read clock and data nets of 300 to 400 fF on the detours round the wall,
  with -0.934 ns of setup at the slow corner and core_clk sinks there arriving up to 4.08 ns
  against a mean of 2.94 ns.
- In one column east of the center gap, the tables blocked only 417 um of the channel's width
  but 421 um of its 577 um height, and global routing failed with 13,087 overflows, all in the
  column's x range.

The row split by the center gap keeps the east-west capacity of the first arrangement and opens
500 um at the center, where the north-south path from the hit pins to the event pins runs. The
longest wall is 893 um. At global route, on the later RTL, it had no overflow and 4.5% less wire
than the first arrangement, and the slow corner's setup before repair read -1.45 ns against
-3.59 ns. Table 0's read path to the gather is its longest (-0.49 ns after the clock tree,
repaired at global route). Routed and extracted it is the one setup miss of run signoff-2
(-0.021 ns), because the clock tree clocks that SRAM 0.52 ns after the gather's registers
(design review, F1).

Keep-outs
---------

Each bank's pin front is a fence 40 um deep and as wide as the bank, starting 2.5 um from its pin
edge. The fence holds the cells of that bank's ``bank_slice`` and no other cell, so the grant, the
address and mask selection and the return capture register sit at the SRAM pins, and the tracks
along the front stay free for the two write lanes and the four return buses. Synthesis keeps
``bank_slice`` as a module so that its cells carry the slice's hierarchical name. Repair buffers
that drive only cells of one fence, and already stand near it, join that fence before detailed
placement. A slice fills its fence to about 21% before repair, which leaves room for the hold
buffers that the pins beside the center gap need later.

Rows are cut 2.5 um round every macro. The SRAMs' NWell reaches their outline on every side,
and 0.225 um past it at the pin edge, while a cell's NWell reaches 0.24 um past its left and right
edges and 0.39 um past its top or bottom. The rule NW.b1 asks for 1.8 um of PWell between the
two, which needs 2.04 um at a macro's sides and 2.415 um at its ends. The earlier 2 um halo left
rows on the site grid exactly 2 um from the outer sides of banks 0, 1, 10 and 11 (1.76 um of
PWell), and DRC reported it at bank 11.

Pins
----

Pins are placed by interface, found by name pattern, on the edge that faces the neighbour:

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Span
     - Layer
   * - ``clk``, ``rst_n``, ``hit*``
     - south
     - center gap, 10 um in from each bank
     - Metal2
   * - ``evt_*``
     - north
     - center gap, 10 um in from each bank
     - Metal2
   * - ``trg_*``
     - west
     - channel, 12.5 um clear of each bank row
     - Metal3
   * - ``reg_*``, ``test_mode``, ``scan_*``
     - east
     - channel, 12.5 um clear of each bank row
     - Metal3

A port that matches no pattern stops the floorplan stage.

The grid is built before the pins. Every supply shape on a pin layer within 5 um of an edge (in
practice the Metal2 pads of the strap via stacks at the first and last rows) is taken off that
edge's pin slots, widened on each side by the layer's spacing and width. With the die equal to
the core, four ``hit1_data`` pins had landed on the VSS stacks at the south edge and shorted to
VSS. Pins are placed once, at the floorplan stage.

Power grid
----------

The grid has Metal1 followpins on the rows, TopMetal1 straps running north to south, and Metal5
straps running east to west over every SRAM. The TopMetal1 straps are the block's supply pins.
Nothing is drawn on TopMetal2, which belongs to the chip.

.. list-table::
   :header-rows: 1

   * - Layer
     - Width (um)
     - Pitch (um)
     - Connects to
   * - Metal1 followpins
     - 0.44
     - 3.78 (rows)
     - TopMetal1, by via stacks
   * - TopMetal1, core
     - 2.2
     - 75.6 for each net
     - Metal1, Metal5
   * - Metal5, over each SRAM
     - 3.0
     - 15.12 for each net
     - the SRAM's Metal4 pins, TopMetal1

The SRAMs' supply pins run upright on Metal4: ``VSS!`` over the full height, ``VDD!`` over the
38.8 um periphery band at the pin edge, and ``VDDARRAY!`` over the rest. Both ``VDD!`` and
``VDDARRAY!`` are on VDD. At a 15.12 um pitch at least two Metal5 straps of each net cross the
periphery band.

Sizing. We take 150 mW at 1.2 V as the block's power, the high end of a first guess of 50 to
150 mW, which is 125 mA in each rail. The limit is 3% of 1.2 V, 36 mV, fed from the TopMetal1
pins only.

- TopMetal1 (0.021 ohm per square). A 2.2 um strap across the 994 um core is 9.5 ohm, and each
  of the about 65 straps of a net carries 1.9 mA. Fed along its whole length, as the block pins are,
  the strap itself drops nothing. Fed from its two ends only, it drops I R / 8 = 2.3 mV (0.19%),
  and from one end I R / 2 = 9.1 mV (0.76%). Its current limit (15 mA/um) is 33 mA.
- Metal1 rails (0.135 ohm per square, 0.31 ohm/um at 0.44 um). The rows are 0.77 m long in all,
  so with the whole 125 mA in the cells a rail carries 0.16 uA/um. Between two straps 75.6 um
  apart it drops j R P^2 / 8 = 35 uV.
- Via stacks from Metal1 to TopMetal1 (20 ohm per cut on Via1 to Via4) carry 12 uA each, under
  0.5 mV.
- An SRAM bank written every cycle at 113 MHz (80 pJ per write) draws 9 mW, 7.5 mA. A Metal5
  segment between two TopMetal1 straps is 2.6 ohm, and a bank's current is spread over at least
  20 of them, so it drops under 1 mV.

The drop therefore stays under 1% of the supply with any of these pitches, and the pitch is set by
routing instead. Each strap's via stacks block the vertical Metal2 and Metal4 tracks under it, so
two 2.2 um straps every 75.6 um take about 6% of those tracks. A denser or wider grid would take
more tracks and gain nothing measurable.

As a check on the placed design (``ROI_COUNT`` = 18), OpenROAD's ``analyze_power_grid`` at the
slow corner, with 20% input activity and placement parasitics, read 121 mW, and a worst drop of
5.1 mV (0.47%) on VDD and 10.3 mV (0.95%) on VSS, fed from the TopMetal1 pins. The worst VSS
nodes lie in the north center gap, at the corner of bank 5, where the output packer's registers
are packed. Both figures are estimates, since the activity is assumed. The sign-off ir check
replaces them with the workload's.

Clock tree
----------

``core_clk`` enters at the south edge in the center gap and is carried by a trunk of our own
(``flow/samoa_roi/clock.tcl``): a one-dimensional H-tree of ``sg13g2_buf_16`` along the widest
band of the channel that no macro crosses, with repeaters at most 450 um apart. The trunk ends in
16 columns of about 305 um, and each column has a tap on either side of the trunk line, one
beyond any macro that stands between the line and its registers, and one tap for each SRAM. A
clock gate whose registers spread over more than a column gets a feed of its own from the
smallest trunk node that covers them, and smaller gates share a gate tap of their column. The
tree builder then grows a subtree of ``buf_2`` and ``buf_4`` under each tap and gate, at most
eight sinks to a buffer, and each buffer is sized to the slew limit (power note, Clock tree).
``reg_clk`` enters at the east end and stays there.

The trunk's first split lies in the middle of the strip, where the writer, gather, filter and
packer talk to each other. The registers within half a column of it form a center column of
their own (design review, F2). Until release 1.1 it was fed from the center node through as
many trunk buffers as a column node has. From release 1.2 its node hangs half a column from the
node of the first column east of the center, so that it arrives with the column nodes: behind
the stack of trunk buffers it came 1.3 ns early and took 26 delay cells, which scale between
corners as cells do and left it 0.13 ns early at the fast corner.

Every tap or gate feed is timed by the mean late arrival at its registers, and early groups get
``buf_2`` delay cells ahead of their tap until they lie within 0.1 ns of the latest group, first
on the placement estimate and then on a global route. An SRAM's read is the longest path of its
bank or table (5.36 ns of clock-to-output at the slow corner), while its inputs have time to
spare, so each SRAM tap is scheduled on its own. Its target splits the difference between its
worst input and worst output setup slack, no later than the registers' target, no more than
1 ns ahead of it, and no later than its input hold allows (design review, F1). On the frozen
RTL every SRAM's inputs had more setup slack than its outputs (2.2 to 4.3 ns against 1.4 to
2.3 ns on the trial global route of the tree), so all fifteen SRAM taps sit at the 1 ns limit,
about 2.06 ns against the registers' 3.06 ns, and the tree has 276 delay cells in all.

Routing layers
--------------

Signals and clocks route on Metal2 to Metal5, with Metal1 for pin access. The routing tracks are
0.48 um apart across the rows and 0.42 um along them on Metal1 to Metal5, which puts them on the
cells' pin grid. Global routing keeps 65% of Metal2, 50% of Metal3 and 15% of Metal4 and Metal5
in reserve, so that detailed routing finds Metal2 open. The placed design routed globally with
no overflow at 29% usage.

Tie cells
---------

A tie cell drives the flip-flops that have no reset and the SRAMs' unused inputs (``A_BIST_*``,
``A_DLY`` and a few ``A_DIN`` and ``A_BM`` bits of the tables). Ties of ordinary cells are shared,
eight loads to a cell in name order, before placement. Each of the 2,055 tied SRAM inputs gets a
tie cell of its own, named in the SRAM's hierarchy so that it joins the bank's fence, and
placement puts it at the pin. This adds about 13,000 um2 of cells.

The bits of one register can lie far apart once placed. In run signoff-2 one tie drove the reset
pins of eight return registers along a bank's pin edge, and its Metal2 net broke the antenna
ratio (336 against 200), which no diode can mend on a tie net. After global placement the loads
of the shared ties are therefore shared out again by position, at most eight to a tie within a
square of 50 um, with each tie placed among its loads. On the frozen RTL this turns 876 shared
ties into 1,320.

Shared, the ties drove wires along the pin edge, and synthesis had also hung all 240 tied inputs
of the three tables on the tie of ``scan_out[0]``, which the tie sharing left alone because it
drove a port. The SRAM inputs then broke their Liberty slew limit at the typical and fast corners
(1.1 ns against 0.48 ns at ``A_BIST_DIN[31]`` of table 2). A tie that drives a port now keeps
only the port, and the scan stitching removes it.

Scan
----

Every flip-flop is swapped for its scan version at the floorplan stage, before the grid, and its
scan enable is tied to ``scan_en``. After global placement the chains are stitched by location:
chains 0 to 7 on ``core_clk`` and chain 8 on ``reg_clk``. Each core chain takes one horizontal
band of the flops, west along the band's upper half and back east along its lower half, so both
of its ends lie at the east edge, where the scan ports are. A synchronizer's first stage is always
followed by its own second stage, so no chain ends on it.

Floorplan check
---------------

``make check-floorplan`` runs ``scripts/check_floorplan.tcl`` on the placed database and exits
non-zero on any miss:

- utilization at the floorplan within 1 point of 52%, and the flow's own setting at 52%
- every bank in its row, column and orientation, the banks abutted, the center gap 200 um wide
  within 1 um and centered, and the tables in one row in the channel, R0, clear of the center
  gap, one west and two east of it
- every row 2.04 um from a macro's sides and 2.415 um from its ends (NW.b1)
- a fence against every bank's pin edge, at least 20 um deep, holding no other unit's cells
- every signal pin on the edge and span of its interface
- every instance, pin and supply shape inside the die, and every signal pin clear of the supply
  shapes on its layer by that layer's spacing
- no signal pin or wire above Metal5, supply pins on TopMetal1 only, nothing on TopMetal2
- every flip-flop a scan flip-flop, and nine chains from ``scan_in[k]`` to ``scan_out[k]``, each
  on one clock, not ending on a synchronizer's first stage, that hold every scan flip-flop

``make check-floorplan-bad`` moves bank 3 by 10 um, mirrors table 2, puts ``hit0_valid``
on the east edge and draws a signal wire on TopMetal1, and passes only if the check reports them.
