Placement of the full RTL
=========================

This is the release run of the flow on the full RTL at ``ROI_COUNT`` = 18, from an empty build
with ``make place check-floorplan`` on 8 threads. It took 5 min 20 s: synthesis 29 s, floorplan
12 s, placement 4 min 28 s and the floorplan check a few seconds. Timing is at the slow corner
with ideal clocks, 5% OCV and the 0.2655 ns setup uncertainty, with scan flops, clock gates and
stitched chains in:

::

    logic_cells      31019
    floorplan: macros 1949694 um2, cells 605440 um2, core 4950.24 x 994.14 um, ratio 4.98, utilization 51.9%
    setup_wns_ns -7.969
    setup_tns_ns -13872.8
    hold_wns_ns -0.205
    setup_wns_ns -8.308 at 8.5106 ns
    floorplan check: 115 checks, 0 misses

The target for this stage was -0.44 ns. Placement is not what is short: every failing path below
spends under 1 ns in wires and 7 to 15 ns in cells, so the paths are too deep for the clock, and
no timing repair was run at this stage. The hold figure is from ideal clocks and is left to the
tree and repair stages.

Worst path of each endpoint group, with the number of failing endpoints in the group. Levels
count every cell on the path, repair buffers included.

.. list-table::
   :header-rows: 1

   * - Unit
     - Start to end
     - Endpoints
     - Slack (ns)
     - Levels
     - Cells (ns)
     - Wires (ns)
   * - ``roi_store``
     - ``trigger`` to ``rectangles``
     - 1,944
     - -7.97
     - 40
     - 14.98
     - 0.22
   * - ``reg_bank``
     - ``core_ack`` to ``counter``
     - 153
     - -4.65
     - 22
     - 11.70
     - 0.17
   * - ``roi_filter``
     - ``gather_word`` to ``stage_a_contained``
     - 36
     - -3.63
     - 25
     - 11.04
     - 0.43
   * - ``output_packer``
     - ``filter_keep`` to ``queue``
     - 970
     - -3.59
     - 28
     - 10.90
     - 0.19
   * - ``output_packer``
     - ``read_pointer`` to ``evt_data``, ``evt_last``, ``head_pair``
     - 65
     - -3.11
     - 21
     - 10.82
     - 0.22
   * - ``frame_writer``
     - ``frame`` to ``frame``, ``open_group``, ``room``, ``address``, ``held`` and other state
     - 89
     - -3.06
     - 24
     - 10.60
     - 0.26
   * - ``roi_store``
     - ``trigger`` to ``rectangle_valid``
     - 15
     - -2.42
     - 18
     - 9.47
     - 0.17
   * - ``frame_writer``
     - ``address`` to ``even_word_w1``, ``odd_word_w1``
     - 115
     - -1.85
     - 23
     - 9.48
     - 0.12
   * - ``stitch_gather``
     - ``head`` to ``slot``, ``oldest_place``, ``credit_count``, ``read_request``
     - 72
     - -1.80
     - 33
     - 9.31
     - 0.08
   * - ``trigger_input``, ``roi_store``
     - ``trigger_beat_valid`` to ``sets_busy``, the set clock gates, ``trigger``
     - 6
     - -0.98
     - 8
     - 7.51
     - 0.76
   * - ``output_packer``
     - ``evt_ready`` pin (45% budget) to ``evt_valid``
     - 1
     - -0.24
     - 8
     - 4.35
     - 0.14

In all, 3,467 endpoints fail. The bank grant paths across the strip and the return buses do not
appear among them before the clock tree.

An earlier run of the same flow on the RTL one commit older read -6.111 ns (TNS -10,014.1), with
the same ``roi_store`` path first at 31 levels. The run table lists it and the runs at
``ROI_COUNT`` = 32, which read -9.48 to -9.65 ns.

A global route of the placed database, with the flow's layer adjustments (Metal2 0.65, Metal3
0.5, Metal4 and Metal5 0.15) and the clock still unbuffered, ended with no overflow after 14 extra
iterations, in 1 min 16 s:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          261231         96065           36.77%             0 /  0 /  0
    Metal3          460942        213578           46.34%             0 /  0 /  0
    Metal4          650033        112455           17.30%             0 /  0 /  0
    Metal5          776515        202265           26.05%             0 /  0 /  0
    Total          2148721        624363           29.06%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 5498560 um

Without ``-verbose`` this version of ``global_route`` prints no congestion report, which two
earlier attempts showed. Not checked here: timing with a clock tree, routing with the hold buffers in, and the
fast corner's hold after repair.
