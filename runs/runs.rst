Samoa-ROI runs
==============

Every run of the flow that decided something, failed ones too. Timing is at the slow corner with
ideal clocks, 5% OCV and the 3% setup uncertainty at 8.8496 ns, hold at the fast corner. Overflow
is global placement's final density overflow. Cells are the placed standard cells, buffers and
ties included, and the area is theirs. A routed run gives instead the extracted timing with
propagated clocks (from sign-off where it ran, hold the worst of both corners), global
routing's overflow and the detailed router's final violation count. Fill is not counted.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
     - Record
   * - fences-30
     - stand-in gather, 32 ROIs
     - global placement, diverged
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - place-fences
   * - fences-40
     - stand-in gather, 32 ROIs
     - global placement, diverged
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - place-fences
   * - padding
     - full, 32 ROIs
     - detailed placement, crashed
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - place-detailed
   * - test-pins
     - full, 32 ROIs
     - placed, old constraints
     - -28.83
     - -243,163
     - -0.09
     - 
     - 
     - 46,077
     - 
     - constraints-test-pins
   * - full-1
     - full, 32 ROIs
     - placed
     - -9.654
     - -26,711.5
     - -0.068
     - 0.100
     - 
     - 50,504
     - 866,860
     - 
   * - far-buffer
     - full, 32 ROIs
     - detailed placement, DPL-0017
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - place-detailed
   * - full-2
     - full, 32 ROIs
     - placed
     - -9.543
     - -24,293.9
     - -0.063
     - 0.099
     - 
     - 50,269
     - 865,055
     - 
   * - full-3
     - full, 32 ROIs
     - placed, chains in bands
     - -9.477
     - -24,084.2
     - -0.073
     - 0.099
     - 
     - 50,254
     - 864,770
     - 
   * - full-4
     - full, 18 ROIs
     - placed
     - -6.111
     - -10,014.1
     - -0.197
     - 0.099
     - 
     - 38,367
     - 673,594
     - 
   * - release
     - full, 18 ROIs
     - placed, from an empty build
     - -7.969
     - -13,872.8
     - -0.205
     - 0.098
     - 
     - 39,012
     - 675,194
     - place-rtl, early-signoff
   * - full-5
     - full, 18 ROIs
     - placed, setup repaired
     - -0.265
     - -7.9
     - -0.205
     - 0.099
     - 
     - 34,912
     - 678,292
     - place-repair
   * - route-1
     - full, 18 ROIs
     - filled, no post-route repair
     - -1.400
     - -118.0
     - -0.377
     - 0
     - 0
     - 41,873
     - 727,874
     - route-first
   * - route-2
     - full, 18 ROIs
     - GDS, sign-off run failed
     - -0.471
     - -22.1
     - -0.0003
     - 0
     - 0
     - 42,154
     - 731,285
     - route-first
   * - full-6
     - pipelined, 18 ROIs
     - placed, setup repaired
     - +0.033
     - 0.0
     - -0.153
     - 
     - 
     - 37,554
     - 801,000
     - place-pipelined
   * - signoff-1
     - pipelined, 18 ROIs
     - GDS, ``make signoff`` from a clean checkout
     - -0.934
     - -6.7
     - -0.028
     - 0
     - 0
     - 46,058
     - 877,054
     - route-first
   * - full-7
     - frozen RTL, tables split, 18 ROIs
     - placed, setup repaired
     - -0.067
     - -0.1
     - -0.199
     - 
     - 
     - 
     - 
     - route-second
   * - signoff-2
     - frozen RTL, tables split, 18 ROIs
     - GDS, flow from an empty build and the whole sign-off run
     - -0.021
     - 0.0
     - +0.026
     - 0
     - 0
     - 48,643
     - 901,686
     - route-second
   * - eco-2
     - frozen RTL, 117.5 MHz ECO on signoff-2
     - three ECO rounds and the revision's sign-off
     - -0.437
     - -1.9
     - +0.026
     - 
     - 0
     - 48,654
     - 901,900
     - route-second
   * - signoff-3
     - frozen RTL, SRAM taps early, fitted estimates
     - GDS, ``make signoff`` from a clean clone, sign-off
     - +0.020
     - 0.0
     - +0.046
     - 0
     - 0
     - 48,083
     - 897,772
     - route-third
   * - signoff-4
     - as signoff-3, netlist freeze
     - GDS, ``make signoff`` from a clean clone, sign-off
     - +0.020
     - 0.0
     - +0.046
     - 0
     - 0
     - 48,083
     - 897,772
     - route-third
   * - eco-4
     - 117.5 MHz ECO on signoff-4, one round
     - ECO round and the revision's sign-off, frozen clock tree failed
     - +0.055
     - 0.0
     - +0.047
     -
     - 0
     - 48,084
     -
     - route-third
   * - eco-5
     - 117.5 MHz ECO on signoff-4, round mended
     - ECO round and the revision's sign-off
     - +0.055
     - 0.0
     - +0.047
     -
     - 0
     - 48,084
     - 897,803
     - route-third
   * - signoff-5
     - as signoff-4, release build
     - GDS, ``make signoff`` from a clean clone, sign-off and views of both revisions
     - +0.020
     - 0.0
     - +0.046
     - 0
     - 0
     - 48,083
     - 897,772
     - release-build
   * - eco-6
     - 117.5 MHz ECO on signoff-5, inside the same ``make signoff``
     - ECO round, the revision's sign-off and views
     - +0.055
     - 0.0
     - +0.047
     -
     - 0
     - 48,084
     - 897,803
     - release-build
   * - r11-a
     - release 1.1 patch on signoff-5, 113 MHz
     - functional round, incremental global route stopped after 40 minutes (new cells at 96 to 101% density)
     -
     -
     -
     -
     -
     -
     -
     - release11-eco
   * - r11-b
     - release 1.1, timer in three stages
     - functional round, whole global route, detailed route stopped (66,331 violations after its first pass)
     -
     -
     -
     -
     -
     -
     -
     - release11-eco
   * - r11-c
     - release 1.1, timer in three stages
     - functional round routed, 113 MHz; equivalence failed on two registers
     - -2.128
     - -1.4
     - +0.020
     -
     - 0
     -
     -
     - release11-eco
   * - r11-d
     - release 1.1, one-hot place select
     - functional round routed, both revisions (113 MHz figures)
     - -3.445
     - -89.8
     - +0.020
     -
     - 0
     -
     -
     - release11-eco
   * - r11-e
     - release 1.1, turn registered, 10 um bins at 0.75
     - functional and timing rounds, both revisions; equivalence failed on ``count_gather_conflict``, a clock buffer moved
     - +0.049
     - 0.0
     - +0.036
     -
     - 0
     -
     -
     - release11-eco
   * - r11-f
     - release 1.1 at 407c85f, 113 MHz
     - functional and timing rounds, sign-off FAIL (antenna, electrical), 28 checks passed
     - +0.114
     - 0.0
     - +0.030
     -
     - 0
     -
     - 939,120
     - release11-eco
   * - r11-f-eco
     - release 1.1 at 407c85f, 117.5 MHz
     - functional and timing rounds, sign-off FAIL (slack, electrical), 28 checks passed
     - -0.064
     - -0.1
     - +0.036
     -
     - 0
     -
     - 939,090
     - release11-eco
   * - r11-g
     - release 1.1 at a88d8e4, 113 MHz
     - functional and two timing rounds, every sign-off check passed
     - +0.123
     - 0.0
     - +0.047
     -
     - 0
     -
     - 940,287
     - release11-eco
   * - r11-g-eco
     - release 1.1 at a88d8e4, 117.5 MHz
     - functional and two timing rounds, every sign-off check passed
     - +0.120
     - 0.0
     - +0.043
     -
     - 0
     -
     - 940,470
     - release11-eco
   * - r11-h
     - release 1.1 at e71b995, 113 MHz
     - ``make signoff`` from a clean clone, all four revisions, SIGNOFF PASS with ``--record`` and ``--release``
     - +0.123
     - 0.0
     - +0.047
     -
     - 0
     - 50,700
     - 940,287
     - release11-eco
   * - r11-h-eco
     - release 1.1 at e71b995, 117.5 MHz
     - inside the same ``make signoff``, ``--record`` killed for memory and made again alone, SIGNOFF PASS with ``--release``
     - +0.120
     - 0.0
     - +0.043
     -
     - 0
     - 50,720
     - 940,463
     - release11-eco
   * - r12-base
     - release 1.1 folded at d5d7c35, 113 MHz
     - flow to GDS and sign-off; failed electrical (one slew pin) and the power goal (70.646 mW)
     - +0.001
     - 0.0
     - +0.046
     - 0
     - 0
     - 50,106
     - 934,726
     - release12-power
   * - r12a
     - gated RTL of 05:05, old clock tree
     - flow to GDS, sign-off stopped in DRC; rtl failed (23 registers), power 47.882 mW
     - +0.001
     - 0.0
     - +0.005
     - 0
     - 0
     - 48,581
     - 947,768
     - release12-power
   * - r12b
     - gated RTL of 06:00, new clock tree
     - flow to GDS; sign-off's power, slack and electrical passed, 37.773 mW; at 8.5106 ns +0.084
     - +0.423
     - 0.0
     - +0.042
     - 0
     - 0
     - 48,883
     - 923,965
     - release12-power
   * - r12d
     - release 1.2 with the event data mends (commit 64d1652)
     - ``make signoff`` in a clean clone of 8c8a8ed; SIGNOFF PASS and ``--release`` PASS at
       113 MHz, 38.605 mW; at 8.5106 ns -0.228 ns (TNS -1.2)
     - +0.111
     - 0.0
     - +0.036
     - 0
     - 0
     - 49,661
     - 934,871
     - release12-r12d
   * - r12d-eco-a
     - the same
     - ECO round of 8c8a8ed at 8.5106 ns (repair_design, sizing, hold): -1.035 ns after routing,
       not taken
     - -1.035
     - -2.9
     -
     -
     -
     -
     -
     - release12-r12d
   * - r12d-eco
     - the same
     - ECO round of 9046a47 at 8.5106 ns (sizing on the paths under 0.1 ns): 117.5 MHz revision,
       SIGNOFF PASS, 39.298 mW
     - +0.225
     - 0.0
     - +0.036
     - 0
     - 0
     - 49,661
     - 934,897
     - release12-r12d
   * - r12e
     - release 1.2 with the settling mend (commit 23fb7b9)
     - ``make signoff`` in a clean clone of 23fb7b9; clock slew 171.26 ps at the typical corner
       on 3 clock pins (limit 150) in both revisions, stopped in DRC
     - +0.071
     - 0.0
     - +0.029
     - 0
     -
     -
     -
     - release12-r12f
   * - r12f
     - the same, leaf split in the tree (commit eaa0d9d)
     - ``make signoff`` in a clean clone of eaa0d9d without a stop; 113 MHz passes every check
       but the cell area goal (941,048 um2, at most 940,287), 39.151 mW
     - +0.279
     - 0.0
     - +0.035
     - 0
     - 0
     - 49,923
     - 941,048
     - release12-r12f
   * - r12f-eco
     - the same
     - ECO round of 9046a47 at 8.5106 ns from -0.060 ns: 117.5 MHz revision, SIGNOFF PASS,
       39.856 mW
     - +0.106
     - 0.0
     - +0.035
     - 0
     - 0
     - 49,923
     - 941,075
     - release12-r12f
   * - r12g
     - the same, siblings from buf_2 (commit 38169c0)
     - ``make signoff`` in a clean clone of 90267d8; 113 MHz passes every check, cell area
       939,518 um2, 39.070 mW; at 8.5106 ns +0.133 ns
     - +0.472
     - 0.0
     - +0.031
     - 0
     - 0
     - 49,920
     - 939,518
     - release12-r12g
   * - r12g-eco
     - the same
     - ECO round of 9046a47 at 8.5106 ns sizes no cell; the revision is the 113 MHz layout, and
       sign-off stops frozen on it, all else passes, 39.774 mW
     - +0.133
     - 0.0
     - +0.031
     - 0
     - 0
     - 49,920
     - 939,518
     - release12-r12g
   * - r12h
     - the same, setup margin 0.1 ns at global route (commit 2f8869d)
     - ``make signoff`` in a clean clone of 2f8869d; 113 MHz SIGNOFF PASS (``--release``), cell area
       939,251 um2, 39.075 mW; at 8.5106 ns -0.043 ns
     - +0.296
     - 0.0
     - +0.028
     - 0
     - 0
     - 49,896
     - 939,251
     - release12-r12h
   * - r12h-eco
     - the same
     - ECO round of 9046a47 at 8.5106 ns from -0.043 ns, 12 instances touched: 117.5 MHz
       revision, SIGNOFF PASS (``--release``), 39.779 mW
     - +0.104
     - 0.0
     - +0.030
     - 0
     - 0
     - 49,899
     - 939,337
     - release12-r12h

Before the ECO round signoff-4's database read -0.319 ns (TNS -6.2) at 8.5106 ns. At 8.5106 ns, full-7 read -0.406 ns (TNS -3.9), full-6 read -0.306 ns (TNS -0.6), full-5 read -0.604 ns (TNS -232.7), full-3 read -9.816 ns (TNS -25,787.9), full-4 -6.450 ns (TNS -11,101.7) and the
release run -8.308 ns (TNS -15,057.8). The cell counts of the trial syntheses are in the record
roi-count. The RTL changed between full-1, full-2, full-4 and the release run, while the units
were being written.
