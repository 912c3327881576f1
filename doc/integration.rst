Samoa-ROI integration notes
===========================

Samoa-ROI is a flat hard block for the concentrator die, placed as a strip between the link
receivers (south) and the event builder (north). These notes give what the chip needs to place,
connect, time and power it.

Placement and pins
------------------

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Neighbour
   * - ``clk``, ``rst_n``, ``hit0_*`` to ``hit3_*``
     - south, center gap
     - link receivers
   * - ``evt_*``
     - north, center gap
     - event builder
   * - ``trg_*``
     - west
     - trigger interface, across the die
   * - ``reg_*``, ``test_mode``, ``scan_*``
     - east
     - slow control and test controller

Signal pins are on Metal2 and Metal3. The block routes signals on Metal1 to Metal5 and keeps its
grid on Metal5 and TopMetal1. TopMetal2 above the block belongs to the chip.

Timing budgets
--------------

The block is timed against these shares of its clock period at the pins, counted from the mean
clock arrival at its port registers. The chip must leave the rest to the block.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside delay
   * - ``hit*``
     - ``core_clk``
     - input 40%
   * - ``trg*``
     - ``core_clk``
     - input 55%
   * - ``evt_ready``
     - ``core_clk``
     - input 45%
   * - ``evt_valid``, ``evt_last``, ``evt_data``
     - ``core_clk``
     - output 40%
   * - ``reg_*``
     - ``reg_clk``
     - input and output 45%, 20 fF load
   * - ``scan_*``
     - ``core_clk`` and ``reg_clk``
     - input and output 40%

Every other port is driven by a ``sg13g2_buf_4`` and loads 10 fF in the block's constraints.

Resets and the event builder
----------------------------

Both resets must be held for at least 200 ns with both clocks running. A core reset ends an event
on the stream without its trailer. The event builder must either share ``rst_n`` or drop beats
until the next header, which it can tell by ``evt_data[63:62]`` = 10 (data beats have bit 63 at 0,
and the trailer has 11). Trigger numbers that are missing from the stream belong to refused
triggers, which are counted in TRIGGERS_REFUSED.

Power
-----

VDD and VSS enter on TopMetal1 straps at the block's edges. The static IR drop limit of 3% per
rail is the block's share. The chip's own grid above must keep its share separately, since the
drops add.

Hand-off views
--------------

The hand-off views (GDS, LEF abstract, Liberty at each corner, final netlist, SPEF and the SDC of
each mode) come from the routed database, which the flow does not build yet.
