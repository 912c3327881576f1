Samoa-ROI integration notes
===========================

Samoa-ROI is a flat hard block for the concentrator die, placed as a strip between the link
receivers (south) and the event builder (north). These notes give what the chip needs to place,
connect, time and power it.

Placement and pins
------------------

The die is 4,957.92 by 1,058.40 um (5.247 mm2), with the core 3.84 um inside it on the west and
east sides and 3.78 um on the south and north. Both revisions have the same outline, pins and
grid, since the ECO changes neither.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Pins
     - Layer
     - Neighbour
   * - ``clk``, ``rst_n``, ``hit0_*`` to ``hit3_*``
     - south, center gap (x = 2,418 to 2,542 um)
     - 134
     - Metal2
     - link receivers
   * - ``evt_*``
     - north, center gap (x = 2,459 to 2,509 um)
     - 67
     - Metal2
     - event builder
   * - ``trg_*``
     - west, middle of the height
     - 38
     - Metal3
     - trigger interface, across the die
   * - ``reg_*``, ``test_mode``, ``scan_*``
     - east
     - 97
     - Metal3
     - slow control and test controller

The block routes signals on Metal1 to Metal5 and keeps its grid on Metal5 and TopMetal1.
TopMetal2 above the block belongs to the chip. The abstract obstructs Metal1 to TopMetal1 over
the whole block, so nothing of the chip's may be routed through it below TopMetal2.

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
The budgets are the same in mode ``shift``, where both clocks run at 40 ns, and in the 117.5 MHz
revision, where they are shares of 8.5106 ns.

``core_clk`` enters at ``clk`` on the south edge in the center gap and ``reg_clk`` at ``reg_clk``
on the east edge. Each drives the block's own tree. The mean insertion delay of the registers in
run signoff-4 (sign-off's figures, mode func) is:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` to the registers, ns
     - ``clk`` to the SRAMs, ns
     - ``reg_clk``, ns
   * - slow
     - 2.80 (2.52 to 2.89)
     - 1.76 to 2.07
     - 0.52
   * - typ
     - 1.77
     -
     - 0.32
   * - fast
     - 1.20 (1.14 to 1.30)
     - 0.83 to 1.01
     - 0.21

The ranges are from ``make clock-report`` on the same database. The SRAMs are clocked early on
purpose, about 1 ns ahead at the slow corner (doc/floorplan.rst, Clock tree).


Resets and the event builder
----------------------------

Both resets must be held for at least 200 ns with both clocks running. A core reset ends an event
on the stream without its trailer. The event builder must either share ``rst_n`` or drop beats
until the next header, which it can tell by ``evt_data[63:62]`` = 10 (data beats have bit 63 at 0,
and the trailer has 11). Trigger numbers that are missing from the stream belong to refused
triggers, which are counted in TRIGGERS_REFUSED.

Power
-----

VDD and VSS enter on the block's TopMetal1 straps, 2.2 um wide, one of each net every 75.6 um
across the whole height, which are the supply pins of the abstract (69 shapes of VDD and 66 of
VSS). The chip joins them from TopMetal2. The block's grid is Metal1 followpins, Metal5 straps
over the SRAMs and the TopMetal1 straps (doc/floorplan.rst, Power grid). The static IR drop
limit of 3% per rail is the block's share. The chip's own grid above must keep its share
separately, since the drops add. Sign-off read 0.15% (1.8 mV) on the block at 68.0 mW of the
workload at the typical corner (signoff-4).

Keep-outs
---------

- TopMetal2 over the block is the chip's, for routing and its grid, with 5 um between lines
  wider than 5 um that run side by side for over 50 um (TM2.bR).
- The strip of 0.63 um inside the south and north edges carries the grid's straps and via
  stacks on Metal1 to TopMetal1, and must stay clear of the chip's wires on those layers.
- No cell of the chip may stand inside the outline. The block's own halo of 2.5 um round each
  SRAM keeps its NWell clear (NW.b1) inside the block.

Hand-off views
--------------

Each revision of the block is handed off as its routed database (``final.odb``) and the views
written from it: the 113 MHz revision from ``build/samoa_roi`` and the 117.5 MHz revision from
``build/samoa_roi_eco``, both made by one ``make signoff`` (run signoff-5, commit 5d3130f). The
two differ in the ECO round's cells, so the netlist, SPEF, Liberty models and SDC of one must
never be used with the other's GDS. ``make views`` writes them into ``views/`` inside the
revision's build folder and reads each one back in a fresh session, so a missing, empty or unreadable view fails the
target. The 113 MHz layout is built in ``build/samoa_roi``, and the 117.5 MHz ECO revision in a
build folder of its own:

.. code-block:: sh

   make views
   make eco-views

``make eco-views`` runs ``make views`` on the ECO revision's folder with CORE_PERIOD at
8.5106 ns, which reaches only the SDC. The build folder records the period that its views were
written for and the checksums of the database and GDS that they were written from, so a change
of either rebuilds them. A whole run takes about three minutes on two threads.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``samoa_roi.gds``
     - layout, a copy of ``final.gds``
   * - ``samoa_roi.lef``
     - abstract of 4957.92 by 1058.40 um with 336 signal pins, VDD and VSS on the TopMetal1
       straps, and Metal1 to TopMetal1 obstructed over the whole block
   * - ``samoa_roi_slow.lib``, ``samoa_roi_typ.lib``, ``samoa_roi_fast.lib``
     - timing model of mode ``func`` at each corner
   * - ``samoa_roi.v``
     - final netlist without supply pins, fill cells included
   * - ``samoa_roi_power.v``
     - the same netlist with VDD and VSS on every instance
   * - ``samoa_roi_slow.spef``, ``samoa_roi_typ.spef``, ``samoa_roi_fast.spef``
     - extracted parasitics of each corner
   * - ``samoa_roi.sdc``
     - constraints of mode ``func`` as the block was closed
   * - ``samoa_roi_shift.sdc``
     - constraints of mode ``shift``

The corners are those of sign-off. The kit ships a typical view of both SRAMs, so no corner
is estimated. Parasitics are extracted once with the kit's rules and scaled as in the route
stage.

.. list-table::
   :header-rows: 1

   * - Corner
     - Standard cells
     - SRAMs
     - Wire capacitance
   * - slow
     - 1.08 V, 125 C
     - 1.08 V, 125 C
     - nominal +12%
   * - typ
     - 1.20 V, 25 C
     - 1.20 V, 25 C
     - nominal
   * - fast
     - 1.32 V, -40 C
     - 1.32 V, -55 C
     - nominal -12%

Timing models
~~~~~~~~~~~~~

Each model is written by write_timing_model in a session that holds only its own corner's
libraries and SPEF. With several corners loaded, the fast model would get the slow corner's
clock-to-output and hide hold misses at the chip level.

The ports of the models are ideal. The block's SDC drives every input, both clocks included,
with an ``sg13g2_buf_4`` and loads the outputs with 10 fF or 20 fF. write_timing_model would
count both into the arcs, and the chip then adds its own drivers and loads, so both commands
are skipped while the SDC is read for the models. On the routed database of the first
pipelined sign-off run, the driver added 0.111 ns to every clock arc at the typical corner,
and the load 0.030 ns to the clock-to-output of ``evt_valid``. Port delays and the 5% derates
are not in the models either, and the chip applies its own.

The models count from the ``clk`` and ``reg_clk`` pins with the block's clock tree inside. The
chip's tree must be balanced against these insertion delays, and the chip must be timed with
propagated clocks, since with an ideal clock OpenSTA takes the insertion delay off the
clock-to-output arcs. The insertion delays are those of Timing budgets above.

The models hold mode ``func``, with ``scan_en`` and ``test_mode`` at 0, so they carry no shift
paths. They do not depend on the period: written for 8.8496 ns and for 8.5106 ns from one
database, they are identical.

Constraints
~~~~~~~~~~~

``samoa_roi.sdc`` is written by write_sdc after the committed SDC is read in mode ``func``
with both corners of the flow and their SPEF. Its numbers are resolved for the period (clock,
port budgets and crossing bounds), and it keeps the drivers and loads of the timing budgets
above. Each port delay names the register clock pin nearest the mean clock arrival as its
reference pin. These pins lie inside the block, so the SDC serves flat timing with
``samoa_roi.v`` and the SPEF, not the Liberty models.

``samoa_roi_shift.sdc`` is the shift mode, written the same way in a session of its own, with both
clocks at 40 ns and ``test_mode`` and ``scan_en`` held at 1. The read-back links the netlist,
reads it and checks both periods and both case values.

Abstract
~~~~~~~~

The abstract is written by write_abstract_lef with every occupied layer obstructed, so the
chip crosses the block on TopMetal2 only and joins VDD and VSS from there. The TopMetal1
straps reach 0.22 um past the south and north edges, and the obstructions 0.63 um, where the
grid's straps and via stacks cross the edge. The chip must keep that strip clear on Metal1 to
TopMetal1.

Read-back checks
~~~~~~~~~~~~~~~~

``make views`` fails unless all of these hold:

- every view exists and is not empty, and the GDS equals ``final.gds``
- ``samoa_roi.v`` links against the kit's LEF and typical Liberty, and its ports are exactly the
  abstract's signal pins
- ``samoa_roi_power.v`` connects VDD and VSS on every instance
- each SPEF annotates every net of the netlist that has a load (the unused outputs of the
  pointer tables have no wire)
- ``samoa_roi.sdc`` reads against the netlist without a warning and clocks ``core_clk`` at the
  period it was built for
- ``samoa_roi_shift.sdc`` reads against the netlist without a warning, clocks both clocks at
  40 ns and holds ``test_mode`` and ``scan_en`` at 1
- ``samoa_roi.lef`` reads with read_lef, has obstructions, and has VDD and VSS on TopMetal1
- each model reads into a corner of its own, has every signal pin of the abstract, and times the
  setup of ``hit0_valid`` and the clock-to-output of ``evt_valid`` in a test top, and both must
  fall from slow to typ to fast (a missing arc of one corner would be timed with the slow
  model's)

Each of these checks failed on a damaged copy of the views (the shift SDC with a 30 ns period,
and with its case value on ``scan_en`` removed).

A database that was not built by the flow, such as a copy or an ECO database without its
earlier stages, would make ``make`` rebuild those stages. Mark it as old:

.. code-block:: sh

   make views BLOCK_BUILD=<folder> -o <folder>/final.odb -o <folder>/final.gds
