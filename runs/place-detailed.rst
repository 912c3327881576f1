Detailed placement with fences
==============================

Two faults stopped ``detailed_placement`` once the fences held whole bank slices.

Padding. With ``set_placement_padding -global -left 1 -right 1`` set before it,
``detailed_placement`` crashed in the group pre-placement:

::

    Signal 11 received
     4# dpl::PlacementDRC::checkPadding(...)
    10# dpl::Opendp::prePlaceGroups()

The same database placed cleanly without the padding (3 s, 46,077 cells, largest move 325 um).
The padding now applies to global placement only.

Repair cells far from their fence. ``repair_design`` names a buffer after the hierarchy of the
net it repairs, and the flow adds a repair cell to a fence when every load it drives is in that
fence. One such buffer stood more than the legalizer's reach away:

::

    [INFO DPL-0005] Max displacement: +/- 500 sites horizontally, +/- 100 rows vertically.
    [ERROR DPL-0017] cannot place instance g_bank\[8\].u_bank_slice/load_slew5919.

A repair cell now joins a fence only if it already stands within 20 um of it. With the same RTL
1,133 of 9,205 repair buffers joined a fence and all cells were placed.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - padding in detailed placement
     - crash (signal 11)
   * - no padding, every eligible repair cell joined
     - DPL-0017
   * - no padding, joined within 20 um
     - placed, ``check_placement`` clean
