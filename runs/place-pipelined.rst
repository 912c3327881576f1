Placement of the pipelined RTL
==============================

After the first placement with setup repair (full-5, -0.265 ns), the long paths were shortened in
the RTL, unit by unit, with a goal of +0.6 ns at 8.8496 ns for each unit so that the clock tree
and routing have room. Each unit's owner measured its own paths with ``make place`` in a build of
its own while the others changed theirs.

.. list-table::
   :header-rows: 1

   * - Unit
     - Worst path before (ns)
     - After, own build (ns)
     - Change
   * - ``stitch_gather``
     - -0.073
     - +0.887
     - trigger-derived values registered, one magnitude compare on the row pointer, table return
       captured
   * - ``roi_store``, ``roi_filter``, ``output_packer``
     - -0.27
     - +1.22
     - sort in a load array then copied, filter set and hit copies registered, packer pack and head
       registers
   * - ``frame_writer``, ``reg_bank``
     - -0.222
     - +0.669
     - W1 compaction and state updates split, counter write select and increment registered

The integrated RTL, ``make place`` from an empty build folder (8 threads):

::

    floorplan: macros 1949694 um2, cells 731118 um2, core 4950.24 x 1043.28 um, ratio 4.74, utilization 51.9%
    setup_wns_ns 0.033
    setup_tns_ns 0.0
    hold_wns_ns -0.153
    setup_wns_ns -0.306 at 8.5106 ns
    setup_tns_ns -0.6 at 8.5106 ns

Setup at 8.8496 ns is met after placement, with ideal clocks. The worst path is the writer's frame
tag update (``link_word`` to ``frame``, +0.033 ns), which is 0.64 ns short of the writer owner's
own build: the units' figures moved by a few tenths from build to build as the placement changed.
At 8.5106 ns the same path is 0.306 ns short. Hold is read at the fast corner with ideal clocks and
no hold repair, on the pointer tables' address pins.

The pipelining cost area. Synthesis now gives 33,633 logic cells and 8,021 flip-flops, against
31,019 and 6,015 before, 8.5% above the planned 31,000 cells. The load array and the filter's
register copies are most of the growth. ``ROI_COUNT`` stays at 18, as set at the first synthesis.
The floorplan follows the area, so the core grew to 4,950 x 1,043 um and the ratio fell from 4.98
to 4.74.

Not checked in this run: congestion, clock tree, routing, and the bench's figures, which the
sign-off bench gave separately on the same RTL (event cycles 2,067, read latency 7).
