Run r12h: setup margin at global route, both revisions
======================================================

The global route stage repaired setup with 0.3 ns in hand, from the layer-fit run, where the
estimate read the worst endpoints 0.5 ns better than the extraction. On r12g the estimate reads
worse than the extraction on 98 of the 100 worst endpoints (mean -0.193 ns) and at most
0.087 ns better (``evt_data[3]``), so r12g closed 113 MHz at +0.472 ns and already met
8.5106 ns. Over all of r12g's nets, the estimate's wire capacitance is 2.7 times the
extraction's below 1 fF, 1.4 times at 1 to 5 fF and within 5% above 100 fF. Values fitted again
on r12g's own route read 0.188 ns on r12g in ``make fit-rc-check`` (0.196 ns with the committed
values), so the gap is not a matter of the layer values. Commit 2f8869d sets the margin to
0.1 ns, which covers the worst endpoint that the estimate reads better.

The run
-------

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean clone of commit 2f8869d from an empty
build folder, on 8 threads. Commit 9e3efc0 after it changes the stage's comment only.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, slow
     - Hold, slow
     - Hold, fast
   * - Clock tree
     - +0.028 ns
     - +0.052 ns
     - +0.022 ns
   * - Global route
     - +0.208 ns
     - -0.016 ns
     - +0.020 ns
   * - Detailed route, before repair
     - +0.345 ns
     - -0.115 ns
     - -0.016 ns
   * - Final
     - +0.296 ns
     - +0.034 ns
     - +0.028 ns

At 8.5106 ns the 113 MHz database reads -0.043 ns, and the round was taken:

.. code-block:: text

   size: pass 1 sized 5 cells, worst setup slack 0.053 ns
   size: pass 2 sized 1 cells, worst setup slack 0.106 ns
   [INFO RSZ-0032] Inserted 3 hold buffers.
   eco: round1 setup 0.104 ns (tns 0.0) against -0.043 ns (tns -0.0) at its start, taken

Both sign-offs and both release runs passed:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 468 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS samoa_roi: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS samoa_roi_eco: 31 passed; not applicable: rebuilt, levels, faults

The release runs read 2f8869d's pending list, whose two tool rows for the revision then matched
nothing (``nothing fails under the pending row ...: remove the row``). The rows are removed
after the run. The whole ``make signoff`` took 3 h 31 min and exited 2, on one own check:
``eco-unchanged-check-bad`` fed the stand-in the round's own changes report, and with 12 cells
touched the stand-in rightly left the layout to frozen, so the bad case no longer failed.
Commit 654fcb9 gives the bad case a report of no change and the start's DEF, and it then failed
as it must when run by hand on r12h's DEF. Every other own check passed. A sampler of
``free -m`` every 30 s read at most 33.8 GB in use. DRC took 110 minutes in each sign-off side
by side.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r12g, 113 MHz
     - r12h, 113 MHz
     - r12h, 117.5 MHz
   * - Setup, slow corner, func
     - +0.472 ns
     - +0.296 ns
     - +0.104 ns
   * - Hold (sign-off's worst)
     - +0.031 ns
     - +0.028 ns
     - +0.030 ns
   * - Power on the workload
     - 39.070 mW
     - 39.075 mW
     - 39.779 mW
   * - Static IR drop
     - 0.152%
     - 0.152%
     - 0.158%
   * - Cell area
     - 939,518 um2
     - 939,251 um2
     - 939,337 um2
   * - Placed cells
     - 49,920
     - 49,896
     - 49,899
   * - Instances touched by the ECO
     -
     -
     - 12 (0.024%)

Power and IR drop are on the bench's workload at the typical corner. ``make fit-rc-check`` on
r12h read 0.174 ns (mean -0.167 ns, 7 of 100 endpoints read better, at most +0.159 ns at the
output ``evt_data[3]``, whose slack is +1.168 ns), and stays open. ``make event-cases-netlist``
and a ``make eco-repeat`` were not run on r12h.
