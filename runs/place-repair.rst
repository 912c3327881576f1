Setup repair at placement
=========================

The first placements of the full RTL read -6.1 to -8.0 ns at the slow corner, with 3,000 to 3,500
failing endpoints. Those paths were made of unsized cells: chains of ``sg13g2_buf_1`` fanout
buffers at 0.8 to 1.3 ns each, from ``repair_design`` alone. A slack read on unsized logic says
little about which paths need an RTL change, so placement now runs ``repair_timing -setup`` after
``repair_design`` and before the fences take their repair cells.

The same RTL and floorplan, ``make place`` from the saved floorplan (8 threads):

::

    [INFO RSZ-0040] Inserted 168 buffers.
    [INFO RSZ-0051] Resized 519 instances: 519 up, 0 up match, 0 down, 0 VT
    setup_wns_ns -0.265
    setup_tns_ns -7.9
    hold_wns_ns -0.205
    setup_wns_ns -0.604 at 8.5106 ns

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ns)
     - TNS (ns)
     - WNS at 8.5106 ns
   * - full-4, ``repair_design`` only
     - -7.969
     - -13,872.8
     - -8.308
   * - full-5, with ``repair_timing -setup``
     - -0.265
     - -7.9
     - -0.604

The placed slack is now within 5% of the 113 MHz period (0.44 ns). The worst paths left are the
packer's queue write (``pending_valid`` to ``queue``, -0.265 ns) and the filter's stage A
(``gather_word`` to ``stage_a_contained``, -0.225 ns). A trial repair of the earlier placement in
a scratch session, without detailed placement after it, had left -1.46 ns on the writer's W1
compaction and the register bank's counters, so those paths stay on the list of RTL fixes. Hold
is still read with ideal clocks. Congestion was not looked at in this run.
