Cell count against ROI_COUNT
============================

The first synthesis of the full RTL, at the RTL's ``ROI_COUNT`` of 32, gave 40,088 logic cells
(cells other than buffers and ties, 53,698 with them) and 7,617 flip-flops, 29% over the planned
31,000. We then synthesized one snapshot of the RTL at several values, with
``make synth ROI_COUNT=N`` in a scratch build. The counts are from
``synth_cells.rpt``, on a flat copy of the netlist. Cell area includes ABC's buffers, which the
floorplan stage removes.

.. list-table::
   :header-rows: 1

   * - ``ROI_COUNT``
     - Logic cells
     - Flip-flops
     - Cell area (um2)
     - Against 31,000
   * - 16
     - 29,459
     - 5,788
     - 561,530
     - -5.0%
   * - 18
     - 31,025
     - 6,014
     - 586,678
     - +0.1%
   * - 20
     - 32,186
     - 6,240
     - 610,372
     - +3.8%
   * - 24
     - 34,707
     - 6,692
     - 661,427
     - +12.0%
   * - 32
     - 39,986
     - 7,596
     - 761,112
     - +29.0%
   * - 48
     - 50,943
     - 9,404
     - 1,276,053
     - +64.3%

Each rectangle adds about 670 logic cells and 113 flip-flops (three sets of 37 bits, and the
filter's compares for two hits). ``ROI_COUNT`` = 18 comes nearest to 31,000. At 48, ABC added
53,000 buffers, so its area says little about the placed design.

The units were still changing, so the counts move a little from one snapshot to the next. The
RTL set to 18 from these figures gave 31,019 logic cells in the release run. The parameter
belongs to the RTL and was set there.
