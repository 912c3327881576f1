Second routed pass
==================

The first ``make signoff`` (run signoff-1 in the record route-first) failed on slack, clocks,
electrical, antenna, routing, lvs and drc. Its reports pointed at three causes, and this pass
took each at its root before the whole flow ran again:

- The three pointer tables stood side by side east of the center gap, a wall of 1.37 mm whose
  Metal1 to Metal4 obstructions made every north-south net of the channel detour. The worst
  setup path (``row_pointer[20]`` to ``credit_count[1]``, -0.934 ns) had two nets of 360 and
  400 fF, and the stock clock tree's branches south of the tables arrived 1.2 ns after the
  gather's.
- The stock tree was 15 to 21 buffers deep and left the gated branches 0.2 ns early, so port
  registers lay up to 1.02 ns from the mean arrival.
- The post-route repair timed its new buffers with no wire at all (EST-0027 after
  ``read_spef``), which left slew, capacitance and hold misses for sign-off's extraction to
  find.

Changes, all ahead of this run:

- Floorplan: table 0 west of the center gap and tables 1 and 2 east of it, in one row. A
  column of the three was tried first and failed global routing with 13,087 overflows, since
  it blocked the channel's east-west traffic. Pins are placed after the grid and kept clear of
  its Metal2 and Metal3 shapes, the die is 3.8 um larger than the core on each side, the macro
  halo is 2.5 um (NW.b1), and each SRAM input has its own tie cell.
- Clock: a trunk of our own (``flow/samoa_roi/clock.tcl``), a one-dimensional H-tree of buf_16
  along the widest band that no macro crosses, with taps by column of about 290 um, one tap a
  SRAM and a feed for each wide clock gate. The builder grows the subtrees, and early taps get
  delay cells until their mean arrival meets the latest one, on placement and then on a trial
  global route (444 delay cells).
- Post-route: repair on the extracted wires with the corners' 12% spread, sizing only for
  setup, every changed net routed again, each round extracted in a session of its own, up to
  three rounds. Every net that gets an antenna diode is routed again from scratch.
- RTL: the M1 table clearing and the M2 assertion (commit b723405), and the writer's frame
  start change before it.

The run was the flow from an empty build folder in a clone of commit 69c32ad on 8 threads
(``make place``, ``make groute``, ``make gds``), then ``signoff run signoff/samoa_roi.toml
--record`` and the project's own checks, as ``make signoff`` runs them.

.. image:: route-second.png

Timing through the stages
-------------------------

Slack in ns, in the flow's mode, at each stage's own parasitics (placement estimate, global
route, extraction with the 12% corner spread):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, slow
     - TNS, slow
     - Hold, slow
     - Hold, fast
   * - placed, ideal clocks
     - -0.067
     - -0.1
     - 
     - -0.199
   * - tree built, before repair
     - -0.462
     - -4.8
     - -0.462
     - -0.208
   * - ``cts.odb``
     - -0.390
     - -2.1
     - +0.038
     - +0.027
   * - global route, before repair
     - +0.101
     - 0.0
     - -0.364
     - -0.186
   * - ``groute.odb``
     - +0.101
     - 0.0
     - +0.024
     - +0.015
   * - ``route.odb``, extracted
     - -1.683
     - -51.6
     - +0.012
     - -0.083
   * - post-route round 1
     - -0.472
     - 
     - +0.170
     - +0.006
   * - post-route round 2
     - +0.003
     - 
     - +0.170
     - +0.026
   * - post-route round 3, ``final.odb``
     - -0.021
     - 0.0
     - +0.169
     - +0.026

Global routing had no overflow (6.05 m of wire against 6.40 m in the first pass). The drop
from global route to the extracted layout is still 1.8 ns, on the read path of table 0, west
of the gap, to the gather: its A_DOUT drives a buf_16 and then an a221oi_1 whose routed net
came to 162 fF (3.2 ns of slew), which the global-route estimate did not see. The post-route
rounds sized it away to -0.021 ns. In the third round one path got worse while slew and
capacitance stayed at three pins, so the rounds stopped there.

The table 0 SRAM is clocked 0.52 ns after the gather's registers (3.13 against 2.62 ns at the
slow corner), because the balancing pulls every tap up to the latest group. Its read path,
5.36 ns of clock-to-output, would gain that much from a tap that runs early instead.

Clock arrival at global route, by the measurement script of the clock work (slow corner,
mean of early and late arrival): core_clk sinks from 2.60 to 3.05 ns (0.44 ns), port
registers from -0.186 to +0.067 ns of the mean. The fast corner: 1.17 to 1.55 ns, port
registers -0.095 to +0.048 ns.

Run times on 8 threads: floorplan 1 min, placement 4 min, clock tree and repair 3 min, global
route with repair 2 min, detailed route with antenna rounds 27 min, three post-route rounds
56 min, fill and final views 1.5 min, GDS 1 min.

Sign-off of the 113 MHz layout
------------------------------

``signoff run signoff/samoa_roi.toml --record`` on the final database (run signoff-2), with
the pending list of signoff-1 still in place:

::

    FAIL  electrical   17 of 21 items passed
            fail capacitance/func/slow_1p08V_125C: 3 pins over; worst g_bank[7].u_bank_slice/_128_/Y 310.9 fF (at most 300)
    FAIL  slack        38 of 40 items passed
            fail setup/func/slow_1p08V_125C: -0.021032 ns (at least 0), u_pointer_tables.g_table[0].u_table_ram.u_sram/A_DOUT[25]
            to u_stitch_gather.entry_address[8]$_DFF_P_/D; 1 of 17847 endpoints miss
    OPEN  antenna      0 of 1 items passed
            fail nets: 2 nets break an antenna rule: sg13g2_tiehi_146_L_HI on Metal2 at g_bank[1].u_bank_slice/return_word[0]$_DFF_P_/RESET_B
            (ratio 336.45, at most 200.00), net5659 on Metal3 at g_bank[4].u_bank_slice/load_slew5658/A (ratio 308.31, at most 200.00)
    PASS  ir           2 of 2 items passed
    SIGNOFF FAIL samoa_roi (not signed off): 21 passed; failed: routing, drc, lvs, slack, clocks, electrical, record; open: antenna

Routing, drc, lvs, clocks and record failed only on pending rows that no longer matched a
miss: the pin shorts, NW.b1, port skew, slew, port buffers and fast-corner hold of signoff-1
are all gone. DRC took 56 min. The record check wrote the first row of runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-1
     - signoff-2
   * - setup, slow corner (ns)
     - -0.934 (27 endpoints)
     - -0.021 (1 endpoint)
   * - hold (ns)
     - -0.028
     - +0.026
   * - port skew (ns, limit 0.5)
     - 1.02
     - 0.30
   * - clock skew, all sinks (ns)
     - 1.56
     - 0.51
   * - slew misses, slow corner
     - 202
     - 0
   * - capacitance misses, slow corner
     - 26
     - 3
   * - antenna nets
     - 15
     - 2
   * - pin shorts
     - 4
     - 0
   * - DRC markers
     - 108 (NW.b1)
     - 0
   * - signal wire (m)
     - 5.31
     - 4.99
   * - cell area (um2)
     - 877,054
     - 901,686
   * - power on the workload (mW)
     - 65.7
     - 68.2
   * - static IR drop
     - 
     - 0.15%

The project's own checks all passed on this layout: ``xcheck``, ``scan-shift``,
``check-floorplan`` and ``clock-report``. The clock report, slow corner, extracted:

::

    core_clk all      7956    2.499    2.788    2.993    0.494
    core_clk macros     15    2.618    2.739    2.919    0.301
    reg_clk  all        81    0.502    0.514    0.538    0.036
    utilization at the floorplan 51.8% (target 52.0%), now 54.8%, cells 745668 um2 at the floorplan and 899231 um2 now

and 1.126 to 1.372 ns (0.246 ns) at the fast corner.

A round of the ECO scripts at the 113 MHz period on this database (``make eco-round1
ECO_PERIOD=8.8496`` into a scratch folder) added 7 cells and resized none: the a221oi_1 that
merges the tables on the failing path has no larger size, so sizing cannot mend it.

The 117.5 MHz revision
----------------------

``make eco`` ran the three ECO rounds on this database in the same clone (doc/eco.rst has
their figures), and ``signoff run signoff/samoa_roi_eco.toml --record --only
function,logic,timing,layout,project`` judged the last round (run eco-2), with ``--only
decks`` in a run of its own:

::

    PASS  frozen       5 of 5 items passed
    PASS  equiv        6 of 6 items passed
    FAIL  slack        38 of 39 items passed
            fail setup/func/slow_1p08V_125C: -0.43667 ns (at least 0), u_pointer_tables.g_table[0].u_table_ram.u_sram/A_DOUT[25]
            to u_stitch_gather.entry_address[8]$_DFF_P_/D; 8 of 17847 endpoints miss, by 1.871 ns in all
    FAIL  electrical   17 of 19 items passed (the same 3 capacitance pins)
    FAIL  antenna      0 of 1 items passed (the tie net, ratio 334.14)
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        4 of 4 items passed
    SIGNOFF FAIL samoa_roi_eco (not signed off): 24 passed; failed: antenna, slack, electrical

Figures: period 8.5106 ns, setup -0.437 ns, hold +0.026 ns, 0.08% of instances touched (1 added, 22 resized and 14 moved of 48,654),
70.0 mW on the workload at 8.5106 ns. A first run of the rounds failed the frozen clock tree
(47 clock delay cells moved into a bank fence), which the rounds' placement step now
prevents. ``make views`` then wrote and read back the hand-off views of both databases in the
clone, and passed on each. ``--only decks`` on the same views passed: DRC (53 min) and LVS clean.

What the figures point at next
------------------------------

- The table taps of the clock tree must run early rather than be balanced to the latest
  group, and each table output wants a buffer at its pin (design review, F1). That is the
  113 MHz setup miss and the 117.5 MHz revision's worst path alike. A trial on this run's
  placed database, with each SRAM tap balanced to 0.4 ns before the latest group and nothing
  else changed, read at global route: SRAM clocks at 2.59 to 2.65 ns in place of 2.94 to
  3.02 ns, the worst read from an SRAM +0.21 ns in place of +0.10 ns, the worst SRAM input
  +3.01 ns of setup (A_MEN of bank 1) and +0.05 and +0.03 ns of hold at the slow and fast
  corners, and the stage's setup +0.180 ns in place of +0.101 ns. It was not routed, and the
  change is not in the flow yet.
- The trunk's first split in the middle of the center logic costs about 0.17 ns of derate on
  every path across it (design review, F2).
- The three capacitance pins are bank 7's grant gates and a bank 5 SRAM output, just over
  their limits, which the post-route rounds leave because repair reads them as met with its
  20% margin on estimates. The two antenna nets are a tie net shared by eight reset pins and a
  lane net into a bank front.
- Global route still reads 1.8 ns better than the extracted layout on the table reads, so
  either the tables' outputs get buffers at the pins before routing, or the layer capacitances
  of global routing are corrected from the extraction.
