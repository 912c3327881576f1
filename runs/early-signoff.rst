Early sign-off of the placed database
=====================================

``signoff run signoff/samoa_roi.toml --early build/samoa_roi/place.odb`` on the placed design of
``ROI_COUNT`` = 18 took 30 s:

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   placement    an early run judges only taps, and this kit needs none
    PASS  constrained  19 of 19 items passed, 29 s
            note: timed by set_max_delay alone, with no port budget: reg_rst_n, rst_n
    FAIL  sdc          20 of 21 items passed, 29 s
            fail target/clk: 8.8496 ns (at most 8.5106), the shortest period of any mode, against the design's target_ns
    PASS  exceptions   3 of 3 items passed, 29 s
    SIGNOFF FAIL samoa_roi (not signed off): 3 passed; failed: sdc

The constraints read cleanly in both modes, every endpoint is constrained and every exception
has a reason and matches a path. The one miss is the design's target period. The design file
gives ``clk`` a ``target_ns`` of 8.5106, the 117.5 MHz revision's period, and the check wants some
mode of this configuration to run the clock that fast. Both modes of the 113 MHz configuration
run it at 8.8496 ns (shift at 40 ns), as the locked limits ask. The 117.5 MHz revision's own
configuration is where that period belongs, so the item needs a change of the design file's
target for this configuration, or a pending entry, and not a third mode here.

An earlier early run failed ``exceptions`` as well:

::

    fail paths: 2 of 16 exceptions match no path in any mode: set_false_path at constraints/samoa_roi.sdc:116, set_false_path at constraints/samoa_roi.sdc:117

Those were the cross-clock false paths on the test pins, which are constants in both sign-off
modes. They now stand in the flow's mode only (see the test pin record).

The design file's ``target_ns`` for ``clk`` was then set to the 113 MHz period, 8.8496 ns, since
this configuration is the 113 MHz design. The 117.5 MHz revision will carry its period as its own
goal. The same placed database then read:

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   placement    an early run judges only taps, and this kit needs none
    PASS  constrained  19 of 19 items passed, 34 s
    PASS  exceptions   3 of 3 items passed, 34 s
    PASS  sdc          21 of 21 items passed, 35 s
    SIGNOFF PARTIAL samoa_roi (not signed off): 4 passed; not applicable: placement
