Test pin constraints
====================

The first placed timing report read -28.8 ns, on recovery paths from ``test_mode``:

::

    Startpoint: test_mode (input port clocked by reg_clk)
    Endpoint: u_frame_writer.room[1]$_DFFE_PN0P_ (recovery check against rising-edge clock core_clk)
        1000.000   clock reg_clk (rise edge)
        ...
       -28.827   slack (VIOLATED)
    [WARNING STA-1010] No common period was found between clocks core_clk and reg_clk.

Cause. ``test_mode`` and ``scan_en`` carry an input delay against each clock, because they reach
both domains. In the flow's mode, where both were left free, the ``reg_clk`` delay was timed into
``core_clk`` registers, and the two clocks share no period, so the timer picked edges 1,000 ns
apart. The same happened to every scan enable (-27.1 ns on ``core_clk``, -9.7 ns on ``reg_clk``).
Held data into the core (``command_*`` to the counters) also failed a one-period bound by 4.7 ns,
although the core reads it only two cycles after the synchronized request.

Fix. In the flow's mode ``test_mode`` is held at 0, since its reset bypass is timed in the 40 ns
shift mode. ``scan_en`` stays free, with its setup cut and its hold taken against the clock of
each domain only. The held command and read data are bounded to two core periods, the
synchronized levels to one. A later early sign-off run found the two cross-clock false paths
matching nothing in ``func`` and ``shift``, where both pins are constants, so they now stand in the
flow's mode alone.

.. list-table::
   :header-rows: 1

   * - Endpoint group
     - Before (ns)
     - After (ns)
   * - recovery from ``test_mode``
     - -28.83
     - +2.01 (from the reset synchronizer)
   * - ``core_clk`` scan enables
     - -27.06
     - not timed for setup in the flow
   * - ``reg_clk`` scan enables
     - -9.71
     - not timed for setup in the flow
   * - held command data to ``u_reg_bank.counter``
     - -4.65
     - +4.20
   * - ``core_clk`` worst
     - hidden
     - -9.56 (``roi_store``, see the placement record)
