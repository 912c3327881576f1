Run r12d: release 1.2 with the event data mends, both revisions
=================================================================

Run r12d built the RTL of commit 64d1652 (release 1.2 with the four event data mends) with
``make signoff SIGNOFF_FLAGS=--record`` from an empty build folder in a clean clone of commit
8c8a8ed, on 8 threads. The 113 MHz layout and its sign-off are that run's. Its ECO round did not
meet 8.5106 ns, so the run was stopped in the 117.5 MHz branch, and the 113 MHz sign-off was
started again in the same clone with ``make signoff-base SIGNOFF_FLAGS=--record``. After the new
round (commit 9046a47) the clone was moved to that commit, which changes only ``eco/``, and
``make signoff-revision SIGNOFF_FLAGS=--record`` built the round and signed off the revision
there. ``make signoff-release-base`` and ``make signoff-release-revision`` followed. The whole
of release 1.2 is thus signed off on databases that ``make`` builds from committed files, but not
in a single ``make signoff``.

113 MHz
-------

The flow took 43 minutes from synthesis to GDS. Global route read +0.343 ns, detailed route
-0.154 ns before the post-route repair, and the final database +0.111 ns. Sign-off:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3783 s
   figures: bench_event_cycles=2067 bench_read_latency_cycles=7 synth_cells=35904
     die_area_um2=5.2475e+06 core_area_um2=5.2019e+06 cell_area_um2=9.3487e+05
     wire_length_um=4.7878e+06 power_mw=38.605 period_ns=8.8496 setup_slack_ns=0.11113
     hold_slack_ns=0.036491 timed_endpoints=39643 exceptions=14 excepted_endpoints=4968
   SIGNOFF PASS samoa_roi: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The worst path leaves the head trigger's frame tag (``u_stitch_gather.g_entry[0].held[18]``)
and ends at ``table_read_group[0]``. The project's own checks passed: ``xcheck``,
``scan-shift`` (all nine chains), ``check-floorplan``, ``clock-report`` (flip-flop skew 0.570 ns
at the slow corner, 98 gates, worst enable setup slack 1.142 ns and hold slack 0.233 ns),
``pins-check`` (the abstract's outline and pins equal release 1.1's) and ``pins-check-bad``. The
views were written and read back.

117.5 MHz
---------

At 8.5106 ns the 113 MHz database read -0.228 ns and -1.2 ns of TNS on seven endpoints,
``table_read_group[0]`` to ``[6]``, on its own extraction. The round of 8c8a8ed ran
``repair_design``, which added six buffers for its margins, and sizing that moved two cells.
After routing it read -1.035 ns (TNS -2.9):

.. code-block:: text

   eco: round1 setup -1.035 ns (tns -2.9) against -0.228 ns (tns -1.2) at its start, not taken, its start stays

The next ``make`` then ran that round again, because ``file copy`` had given the copied start
files their old time. ``take_round`` now sets the present time on them.

The round of 9046a47 sizes, in passes, the cell of the longest stage of every path under 0.1 ns
one step up and adds no buffer (doc/eco.rst, Release 1.2). One pass sized nine cells, and no
hold repair was needed:

.. code-block:: text

   size: pass 1 sized 9 cells, worst setup slack 0.228 ns
   eco: round1 setup 0.225 ns (tns 0.0) against -0.228 ns (tns -1.2) at its start, taken

The round ran twice on the same database, at the same thread count, once in the clone and once
in a folder of its own, and both gave the same DEF and netlist (``cmp``). Sign-off:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3699 s
   figures: ... cell_area_um2=9.349e+05 power_mw=39.298 period_ns=8.5106 setup_slack_ns=0.2249
     hold_slack_ns=0.036491 ... touched_fraction=0.00026177
   SIGNOFF PASS samoa_roi_eco: 30 passed; not applicable: rebuilt, levels, faults, record

``scan-shift-eco``, ``xcheck-eco`` and ``clock-report-eco`` passed, and the revision's views
were written and read back. ``make event-cases-netlist`` passed all six event data cases on the
final netlists of both revisions, with the RTL's cycles.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 113 MHz
     - 117.5 MHz
   * - Setup, slow corner, func
     - +0.111 ns
     - +0.225 ns
   * - Hold, slow and fast corner
     - +0.058 ns, +0.036 ns
     - +0.058 ns, +0.036 ns
   * - Power on the workload (clock, registers, SRAMs, logic)
     - 38.605 mW (8.935, 11.080, 13.793, 4.796)
     - 39.298 mW (9.248, 11.357, 13.882, 4.811)
   * - Static IR drop
     - 0.117% (1.41 mV)
     - 0.122% (1.46 mV)
   * - Cell area
     - 934,871 um2
     - 934,897 um2
   * - Placed cells, registers
     - 49,661, 8,581
     - 49,661, 8,581
   * - Instances touched by the ECO
     -
     - 9 resized, 4 moved, 0.026%

Power and IR drop are on the bench's workload at the typical corner.

Memory
------

A sampler of ``free -m`` every 30 s over the run read at most 32.8 GB in use on the machine, at
17:27, while the 113 MHz and 117.5 MHz sign-offs ran side by side in their DRC. The two release
runs ran one after the other here, and held at most 15.9 GB.

Release runs
------------

With the run's figures in ``runs/signoff.csv``, both revisions passed the release bars:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 784 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS samoa_roi: 30 passed; not applicable: frozen, rebuilt, levels, faults

   PASS  drc          3 of 3 items passed, 863 s
   SIGNOFF PASS samoa_roi_eco: 31 passed; not applicable: rebuilt, levels, faults

DRC took 13 and 14 minutes alone, against about an hour in each while two sign-offs ran side by
side.

Not run
-------

- One ``make signoff`` that builds and signs off both revisions without a stop.
