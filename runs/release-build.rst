Release build
=============

Run eco-5 signed off the 117.5 MHz revision, but it ran ``make eco``, ``make eco-signoff``, the
revision's checks and its views one by one in the clone of run signoff-4, after the round's
fence fix (commit 2905851) had been pulled in. The release needs both revisions and their
views from one command. Runs signoff-5 and eco-6 are that command, in a clean clone of commit
5d3130f with an empty HOME:

.. code-block:: sh

   make signoff FLOW_CPUS=0-7 SIGNOFF_FLAGS=--record

Commit 5d3130f differs from d526ec0 (signoff-4) in the ECO round's fence fix, the netlist mode
of the four-state check, the views' checksum rule and documents. Nothing that the 113 MHz flow
reads changed.

Result
------

The whole command took 113 minutes on 15 cores and ended with status 0. The flow reached GDS in
44 minutes (detailed route 20, post-route rounds 11), the ECO round took 5, and the two
sign-offs ran side by side for about an hour each, most of it in DRC.

.. code-block:: text

   SIGNOFF PASS samoa_roi: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  xcheck
   PASS  scan-shift
   PASS  check-floorplan
   PASS  clock-report
   SIGNOFF PASS samoa_roi_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   PASS  scan-shift-eco
   PASS  xcheck-eco
   PASS  clock-report-eco

The views of both revisions passed their read-back. The lock check compared the limits with the
locked copy and passed (2 of 2 for samoa_roi, 1 of 1 for the revision).

The flow is deterministic at a fixed thread count. The corner reports of the tree, global route,
detailed route, post-route and final stages, the final DEF and netlist of both revisions, the
ECO round's DEF and every view of both revisions are byte for byte those of signoff-4 and
eco-5, except for time stamps: the SPEF files differ only in their DATE line, and the GDS files
only in the time stamps of their library and structure records. Every
figure of runs/route-third.rst and doc/eco.rst therefore holds for this build, and
runs/signoff.csv was written again with the same values.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-5 (113 MHz)
     - eco-6 (117.5 MHz)
   * - period
     - 8.8496 ns
     - 8.5106 ns
   * - setup, worst of modes and corners
     - +0.020 ns
     - +0.055 ns
   * - hold, worst of both corners
     - +0.046 ns
     - +0.047 ns
   * - power, IR drop
     - 68.0 mW, 0.15%
     - 69.9 mW, 0.16%
   * - placed cells, cell area
     - 48,083, 897,772 um2
     - 48,084, 897,803 um2
   * - instances touched
     -
     - 0.03%
   * - DRC, LVS, antennas
     - clean
     - clean

Release bars
------------

``signoff run --release`` then ran on both databases of the build, each with 7 jobs:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 689 s
   PASS  lvs          11 of 11 items passed, 734 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS samoa_roi: 30 passed; not applicable: frozen, rebuilt, levels, faults

   PASS  lvs          11 of 11 items passed, 760 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS samoa_roi_eco: 31 passed; not applicable: rebuilt, levels, faults

The release runs compare the figures with runs/signoff.csv as recorded by the build, and every
one matched. With the locked limits beside the clone, the lock check ran in both, so each
passed one check more than the release runs of signoff-4 and eco-5, where it was not
applicable.

Found on the way
----------------

The integration notes gave the ECO revision's views as ``make views`` with its build folder as
BLOCK_BUILD. ``make signoff`` passed the right flags, but the command as written reads the
flow's rules for that folder and starts the flow again from synthesis there, because the
revision's ``final.odb`` has its own rule only in the ECO's make file. ``make eco-views`` now
holds the database and GDS as they are and keys the views on their checksums, and ``make
signoff`` calls it.