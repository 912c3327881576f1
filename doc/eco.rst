Samoa-ROI 117.5 MHz revision
============================

The 117.5 MHz revision is the routed 113 MHz layout taken to 8.5106 ns by timing ECO.
Function, RTL, macros, pins and the power grid stay as they are. The 113 MHz flow is left
untouched, so ``make`` still rebuilds its database, and the ECO runs as a sequence of rounds
on that database, each a script of its own in ``eco/`` with its own stage database.

The netlist is frozen from commit d526ec0: ``make signoff`` in a clean clone of that commit
(run signoff-4, runs/route-third.rst) built the 113 MHz database that the rounds start from.
Each round is written from the paths of the database that it starts on, so a new start needs
new rounds. On that database one round meets 8.5106 ns, and the revision is signed off (run
eco-5, SIGNOFF PASS for ``signoff/samoa_roi_eco.toml``). The release build (runs signoff-5 and
eco-6, runs/release-build.rst) ran the flow, the round, both sign-offs and both sets of views as
one ``make signoff`` in a clean clone of commit 5d3130f, and gave the same DEF and netlist as
signoff-4 and eco-5.

What may change
---------------

- Cells may be resized, buffers added and cells moved. Every round is proved equivalent to
  the synthesised netlist.
- Clock buffers may be resized, but the clock tree is not built again. The rounds so far
  leave it exactly as it is.
- At most 4% of the 113 MHz database's instances may be touched, counted as
  ``(cells_added + cells_removed + cells_resized + cells_moved) / placed_cells``.
- The SDC is the committed one with ``CORE_PERIOD`` = 8.5106. The setup uncertainty of
  ``core_clk`` stays at the locked 0.2655 ns, and ``reg_clk`` and the shift mode are as in the
  113 MHz design.

The sign-off configuration is ``signoff/samoa_roi_eco.toml``. It includes the locked limits,
keeps the modes, crossings, scan entry and macros of ``signoff/samoa_roi.toml``, and sets
``CORE_PERIOD`` in both modes. Its ``[frozen]`` table starts from the 113 MHz
``final.odb`` and keeps the logic, the pins and their order, the outline and the clock tree,
with no exception. Its goals are the period (at most 8.5106 ns) and the touched fraction
above (at most 0.04).

Running the rounds
------------------

The targets are in ``eco/eco.mk``, which the Makefile includes. The ECO reads the 113 MHz
database from ``ECO_START`` (``build/samoa_roi/final.odb``) and writes to ``ECO_BUILD``
(``build/samoa_roi_eco``).

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make eco-start``
     - the start's cell list and its slow and fast SPEF, with its timing at 8.5106 ns
   * - ``make eco-round1``
     - that round's database, DEF, netlist, SPEF, GDS and reports
   * - ``make eco``
     - ``final.odb``, ``final.def``, ``final.v`` and ``final.gds``, copied from the last round
   * - ``make eco-signoff``
     - ``signoff run signoff/samoa_roi_eco.toml`` on the final views

Each round does the following:

1. reads the database and the SPEF of the round before (for round 1, the 113 MHz database and
   the start's SPEF), with the ECO period,
2. removes the fill and starts incremental global routing,
3. repairs, as its script says,
4. places the new and resized cells with every other cell locked, and stops if the touched
   instances since the start exceed 4%,
5. removes the wires of every net whose pins changed or moved, routes those nets globally and
   in detail, and runs one round of antenna diodes,
6. fills, connects the supplies and checks the grid and macros,
7. writes ``roundN.odb``, ``roundN.def`` and ``roundN.v``, then extracts, and reports the
   slack at both corners (``roundN_corners.rpt``) and the changes (``roundN_changes.rpt``),
8. is taken only if it ends better than it started: hold no worse at either corner, and a
   better worst setup slack, or the same one with less total negative slack. A round that is
   not taken has its database, views, parasitics and timing report replaced by its start's,
   so the next round starts where it did, and its log and ``roundN_changes.rpt``
   (``round_taken 0``) say so.

On the rounds of run eco-2 the rule was seen to refuse round 3 (-0.437 ns against -0.394 ns at
its start), which that run had taken.

The extraction is the flow's: the kit's nominal rules, with the capacitance scaled by 1.12 for
the slow corner and 0.88 for the fast one. The GDS is streamed from the DEF by the flow's own
``flow/lib/stream.py``.

Only one round of antenna diodes is run, because every round costs a full pass of the router
and the 113 MHz database already carries the antenna nets that its own three rounds left open.
The diodes are counted as added cells by the round's own report, which sign-off does not do.

Rounds
------

**Round 1 on the frozen netlist** (``eco/round1.tcl``). The 113 MHz database of run
signoff-3, which run signoff-4 builds again, starts at -0.319 ns and -6.2 ns of TNS at
8.5106 ns, on 43 endpoints, every one in ``u_output_packer.queue[0]`` or ``queue[1]``. Each path
leaves a slot register (``second_slot`` or ``read_slot``), whose select fans out to the
compaction muxes of a queue row through chains of ``sg13g2_buf_1`` that the placement repair
built for the fanout limit of 8. A ``buf_1`` on 150 to 210 fF takes 0.9 to 1.1 ns. The round
runs ``repair_design``, setup repair by sizing and hold repair, as before. It sized six of those
buffers to ``buf_2`` and one ``nor2_1`` to ``nor2_2``, and added one hold delay cell, which
touched 13 instances (0.03%) and took the slack to +0.055 ns in its own extraction. The table
reads, which the earlier rounds could not mend, now meet the period, because the 113 MHz tree
clocks the SRAMs 1 ns early (design review, F1).

.. list-table::
   :header-rows: 1

   * - Database
     - Setup, slow
     - TNS, slow
     - Hold, slow
     - Hold, fast
     - Touched
   * - start, signoff-4 ``final.odb``
     - -0.319
     - -6.2
     - +0.116
     - +0.027
     - 0
   * - ``round1.odb``, taken
     - +0.055
     - 0.0
     - +0.116
     - +0.047
     - 13 (0.03%)

In run signoff-4 the round's first version let ``join_fences``, which now also draws a fence's
members inside it, move two clock delay cells beside bank fronts by one row before they left the
fence again, and the revision's sign-off (eco-4) failed on the frozen clock tree for those two
cells alone. The round now puts every start cell that the fence step moved back in its place
(four in this round), and was run again with its sign-off on the same 113 MHz database (eco-5).

The account below is of earlier databases and of rounds 2 and 3, which were written for their
detoured nets and removed in commit d526ec0. It is kept for the record.

The rounds were first written and judged on the 113 MHz database of commit 7773bc7, whose
worst paths ran through nets detoured round the pointer tables. The account below is of that
database. The figures on the database of the second routed pass follow it.

**Round 1** repairs with the tools alone: ``repair_design`` at 20% slew and capacitance
margin, setup repair by sizing, and hold repair with 0.03 ns of margin. At 8.5106 ns the start
misses setup by 1.273 ns at the slow corner, on ``row_pointer`` to
``u_stitch_gather.credit_count``. The path crosses two nets that are routed round the pointer
tables, ``_54285_`` (397 fF on an ``a21oi_2``, 1.85 ns) and ``_54508_`` (358 fF on a
``nand2_2``, 1.27 ns). Sizing gains little there, and the resizer does not rebuffer a net that
carries extracted parasitics (RSZ-0075), so round 1 only took the slack to -1.041 ns.

**Round 2** sizes again and then buffers the detoured nets. Every gate or flip-flop on a
failing setup path that drives more than 150 fF gets an ``sg13g2_buf_8`` beside it, which takes
over the net's loads and wire. The timer keeps the extracted load on the driver's pin until
the round is extracted again, so the gain is judged on the round's own extraction and at
sign-off, and not in the repair's log. Six nets were buffered, among them ``_54285_``,
``_54508_`` and the ``row_pointer[15]`` flip-flop's output (337 fF), and the slack rose to
-0.265 ns on two endpoints.

**Round 3** is round 2 with the threshold at 100 fF. The path left after round 2 runs from
``u_stitch_gather.end_known`` to ``issue_tag[2]`` through a ``buf_2`` on 427 fF, an ``inv_2`` on
348 fF and an ``xnor2_1`` on 138 fF. Sizing alone cleared it in the repair's view (two cells
upsized, +0.007 ns), so no wire buffer was added. Extracted, round 3 reads -0.019 ns on
one endpoint, a bank 4 read (``A_DOUT[8]`` through ``wire4200``, a ``buf_4``, to
``return_word[8]``). The SRAM's clock arrives 0.79 ns after the capturing flip-flop's, so
its 6.87 ns access time leaves no margin. Sizing ``wire4200`` up, or resizing the clock buffer
of bank 4's branch, is the next round's work. An earlier bank clock takes time from the
paths into the SRAM's inputs, so their setup and hold would have to be read again at both
corners.

Figures
-------

Slack in ns at 8.5106 ns from the round's own extraction in the flow's mode, and the
touched instances since the start as the round counts them (antenna diodes included, against
the 46,073 instances of the start):

.. list-table::
   :header-rows: 1

   * - Database
     - Setup, slow
     - TNS, slow
     - Hold, slow
     - Hold, fast
     - Touched
   * - start, 113 MHz ``final.odb`` of commit 7773bc7
     - -1.273
     - -43.2
     - +0.100
     - -0.028
     - 0
   * - ``round1.odb``
     - -1.041
     - -9.0
     - +0.099
     - +0.026
     - 224 (0.49%)
   * - ``round2.odb``
     - -0.265
     - -0.3
     - +0.109
     - +0.031
     - 269 (0.58%)
   * - ``round3.odb``
     - -0.019
     - -0.0
     - +0.109
     - +0.031
     - 275 (0.60%)

Sign-off on each round, ``signoff run signoff/samoa_roi_eco.toml --only
frozen,equiv,slack,electrical,goals`` (placement too from round 2 on, for ``placed_cells``)
with the round's database as the final one. Setup is the worst of both modes at the slow
corner and hold the worst at the fast corner:

.. list-table::
   :header-rows: 1

   * - Database
     - Setup (ns)
     - Hold (ns)
     - Added
     - Resized
     - Moved
     - Touched
   * - ``round1.odb``
     - -1.041 (21 endpoints)
     - +0.026
     - 39
     - 57
     - 26
     - 0.26%
   * - ``round2.odb``
     - -0.265 (2 endpoints)
     - +0.031
     - 48
     - 59
     - 36
     - 0.31%
   * - ``round3.odb``
     - -0.019 (1 endpoint)
     - +0.031
     - 48
     - 61
     - 37
     - 0.32%

Sign-off does not count the antenna diodes. For round 1 its fraction is over the start's
46,073 instances, since that run left out the placement check, and from round 2 on it is over
``placed_cells`` of the round. Equivalence and the frozen logic, pins, outline and clock tree
passed in every round. The rounds' own extraction agrees with sign-off's setup slack to
within 1 ps.

On the second routed pass
-------------------------

The same three rounds ran on the 113 MHz database of the second routed pass (commit 69c32ad,
run signoff-2 in runs/route-second.rst), by ``make eco`` in the clone that built it, on 7
threads, with the scripts of commit 0e70999. That database meets 8.8496 ns but for one path,
and starts at -0.360 ns at 8.5106 ns:

.. list-table::
   :header-rows: 1

   * - Database
     - Setup, slow
     - TNS, slow
     - Hold, slow
     - Hold, fast
     - Touched
   * - start, signoff-2 ``final.odb``
     - -0.360
     - -11.8
     - +0.169
     - +0.026
     - 0
   * - ``round1.odb``
     - -0.394
     - -1.8
     - +0.167
     - +0.026
     - 55 (0.11%)
   * - ``round2.odb``
     - -0.394
     - -1.8
     - +0.167
     - +0.026
     - 58 (0.12%)
   * - ``round3.odb``
     - -0.437
     - -1.9
     - +0.167
     - +0.026
     - 60 (0.12%)

Round 1 mended every endpoint but the reads of pointer table 0, whose SRAM the clock tree
clocks 0.52 ns after the gather's capture registers. On that path the a221oi_1 that merges
the tables drives 64 to 90 fF at 1.2 to 1.8 ns of slew, and it has no larger size. Rounds 2
and 3 found almost no net over their thresholds on it, and round 3's moved cells lengthened
another bit of the same read, so the last round is not the best one. The fix belongs in the
113 MHz clock tree (design review, F1), since the ECO keeps the tree.

A first run of these rounds on the same database let clock delay cells beside the bank
fronts join their bank's fence, and the placer then moved them in. Sign-off's frozen check
counted 47 clock tree changes. The rounds now leave the start's cells out of the fences.

Release 1.1
-----------

The scripts of this section (``eco/release11.mk``, the patch, the patch generator and the
functional and timing rounds) stay at commit 6d19f2e, where ``make release11`` rebuilds both
release 1.1 revisions. From release 1.2 the two registers are part of the RTL.

Release 1.1 adds GATHER_CONFLICTS and EVENT_CYCLES_MAX (doc/spec.rst, Release 1.1 registers)
after netlist freeze, as a functional ECO on both routed revisions of release 1.0. The frozen
RTL, testbench and flow stay as they are, so ``make`` still builds both release 1.0 databases.

- The RTL and testbench change is ``eco/release11.patch``. ``make release11-src`` applies it to a
  copy in ``build/release11`` and writes the copy's own paths into its ``design.json``.
- ``build/samoa_roi_11/synth.v`` is the copy synthesised with the frozen script and settings.
- ``eco/functional_patch.py`` compares that netlist with the frozen one and writes the patch
  (``patch.tcl``): the new registers, the changed register pins and the gates of their fan-in
  cones, each input named by the old net that it may reuse. Registers keep their names,
  gates and nets don't, and ABC maps unchanged logic differently once anything changes, so nets
  are matched by their values on random patterns (runs/release11-eco.rst).
- ``eco/release11_round.tcl`` is the functional round, the same script for both revisions,
  and ``eco/functional_lib.tcl`` holds its steps.

The round on each revision:

1. reads the revision's final database and SPEF at its period, and removes the fill,
2. adds the patch's cells and nets, turns the new flip-flops into scan flip-flops, moves the
   read data register's D pins to the new cone, and removes the old cone once nothing reads it,
3. places the new cells: registers at the middle of their unit (the two gather flags at the
   gather, everything else at the register bank), gates at the middle of what they connect to,
   then spread over 10 um bins at 75% density at most, and pulled back to their pins in 15 passes,
4. hangs the new flip-flops on the ungated core clock without building the tree again. A
   flip-flop joins a leaf only where one with a free place (fewer than 8 sinks) lies within
   40 um. The rest are grouped by place, eight within 50 um to a new leaf buffer and eight
   leaves within 150 um to a new branch buffer (``clkbuf_release11_*``). A branch hangs on
   the nearest net with a free place whose every path runs through two buffers to its
   flip-flops, so the new flip-flops have as many buffers ahead of them as their neighbours.
   Its buffer sits beside that net's driver, and a net takes three new branches at most, so
   the old loads keep their delay and the long wires are the new branches' own. Taps reach their flip-flops through
   different depths, so a leaf or net is taken only where its flip-flops' mean arrival lies
   within 0.04 ns of that on the ten leaves nearest to the new ones,
5. joins the new flip-flops to the scan chain of the nearest core flip-flop, in a
   nearest-neighbour order between it and the flip-flop after it,
6. takes each new load of a buffered net (reset, scan enable, command registers) from the
   buffer of that tree nearest to it,
7. repairs the new logic on placement estimates with every unchanged cell and net of the start
   held (electrical repair, setup with 0.3 ns in hand, hold with 0.03 ns), and legalizes it
   with the start's cells locked,
8. routes the changed nets by incremental global routing and the detailed router, with up to
   four rounds of antenna repair, fills, and writes its views, extraction and reports.

The sign-off configurations are ``signoff/samoa_roi_11.toml`` (113 MHz) and
``signoff/samoa_roi_eco_11.toml`` (117.5 MHz). Each includes the locked limits and keeps the
modes, crossings and scan entry of release 1.0. ``files.synth`` is the patched netlist, which
equivalence compares with the layout. The ``[frozen]`` table starts from the revision's
release 1.0 database and keeps the pins, their order, the outline and the clock tree. The
logic and placement are not kept, since the round adds logic and its sink list. The new
flip-flops join the tree's leaves and are listed under ``except`` with that reason. The goals
are the revision's period and the touched fraction, which is recorded without a bound: the
4% limit is the timing ECO's, and a functional round must add the logic of its registers.

Two timing rounds (``eco/release11_timing.tcl``) follow on each revision, each on the
extraction of the round before, with the repair of the 117.5 MHz revision's round 1:
electrical repair, setup repair by sizing only with 0.1 ns in hand, and hold repair with delay
cells, the start held during the antenna repair. The electrical repair computes its fixes on
wire load models where a net has extracted parasitics, so it left long two-pin nets of the
new logic over the slew limit. Each new net whose extracted slew exceeds 2.0 ns, a fifth
below the slow library's 2.507 ns, therefore gets an ``sg13g2_buf_4`` beside its driver. The
second round repairs what the first one's new wires and sizes leave.

Run r11-g (runs/release11-eco.rst) built both revisions with these rounds at commit a88d8e4,
and both pass sign-off, with ``--release`` too: setup +0.123 ns at 113 MHz and +0.120 ns at
117.5 MHz, hold +0.047 ns and +0.043 ns, no clock leaf over 8 sinks, no slew or antenna
miss, and the flip-flops' skew at the slow corner back at release 1.0's 0.369 ns. The run
before it (r11-f) had hung the new flip-flops on old leaves, 48 of which then drove 12 sinks,
and missed setup at 117.5 MHz by 0.064 ns. The functional round touches 6.8% of the release 1.0
instances by sign-off's count, most of them new logic (3,009 added and 446 removed at
113 MHz).

Run r11-h built all four revisions again with ``make signoff`` from an empty build folder in a
clean clone of commit e71b995, and both 1.1 revisions passed sign-off with ``--release``. The
figures are r11-g's, apart from 117.5 MHz, where the antenna repair placed one diode fewer and
setup read +0.1198 ns against +0.1202 ns, because the timing rounds' detailed routing does not
repeat exactly.

Release 1.2
-----------

Release 1.2 is a new base layer (power note), so its 117.5 MHz revision has a round of its own,
``eco/round1.tcl``, under the same rules: function, RTL, macros, pins and grid frozen, clock
buffers resized at most, at most 4% of instances touched. Release 1.0's round stays in the tree
as ``eco/release10/round1.tcl``, outside the build, and runs as ``eco/round1.tcl`` at commit
6d19f2e. Every OpenROAD step of the flow and of the round runs at 8 threads (``NUM_CORES``),
since release 1.1's timing rounds gave a different detailed route when built again.

The 113 MHz database of run r12d (``make signoff`` of commit 8c8a8ed in a clean clone) reads
-0.228 ns and -1.2 ns of TNS at 8.5106 ns on its own extraction, on seven endpoints,
``table_read_group[0]`` to ``[6]``. Each path leaves the head trigger's frame tag
(``u_stitch_gather.g_entry[0].held[18]``), whose compare with the three table tags decides the
walk's first table request, and runs through ``sg13g2_buf_1`` fanout cells. The first of them
takes 1.06 ns on 0.18 pF. The next paths, at +0.076 ns, run from the writer's open group to its
address register.

The round of 8c8a8ed was a plain repair at the ECO period. Its ``repair_design`` added six
buffers for its slew and fanout margins, the sizing moved two cells, and after routing the round
read -1.035 ns, so it was not taken. The round now sizes, in passes, the cell of the longest
stage of every path under 0.1 ns one step up (``size_up_paths`` in ``eco/lib.tcl``), adds no
buffer, and repairs hold with delay cells held to 1% of the instances. On r12d's database it
sized nine cells in one pass:

.. list-table::
   :header-rows: 1

   * - Cell
     - Sizing
     - Stage before (ns)
   * - ``fanout1466``
     - ``buf_1`` to ``buf_2``
     - 1.061
   * - ``fanout60``
     - ``buf_1`` to ``buf_2``
     - 0.648
   * - ``_33646_``
     - ``inv_1`` to ``inv_2``
     - 0.532
   * - ``_46094_``
     - ``a21oi_1`` to ``a21oi_2``
     - 0.461
   * - ``fanout51``, ``fanout50``, ``fanout49``
     - ``buf_1`` to ``buf_2``
     - 0.455, 0.352, 0.287
   * - ``_37660_``, ``fanout4981`` (writer address)
     - ``nor3_1`` to ``nor3_2``, ``buf_1`` to ``buf_2``
     - 0.572, 0.455

On the round's own extraction, against its start at 8.5106 ns:

.. list-table::
   :header-rows: 1

   * - Figure
     - Start
     - Round 1
   * - Setup, slow corner
     - -0.228 ns (TNS -1.2)
     - +0.225 ns (TNS 0)
   * - Hold, slow and fast corner
     - +0.058 ns, +0.036 ns
     - +0.058 ns, +0.036 ns
   * - Cells added, removed, resized, moved
     -
     - 0, 0, 9, 4 (13 of 49,676, 0.03%)

No hold repair was needed. The round ran twice on the same database at 8 threads and gave the
same DEF and netlist, and ``make eco-repeat`` makes that comparison. Sign-off of the revision
(run r12d, runs/release12-r12d.rst) passed with setup +0.225 ns, hold +0.036 ns at the fast
corner, 39.298 mW on the workload and 13 of 49,661 instances touched (0.026%), and so did its
``--release`` run. On the database of run r12f (runs/release12-r12f.rst) the same round sized
8 cells and moved 4 (0.024%), from -0.060 ns to +0.106 ns, and the revision passed sign-off.

On the database of run r12g (runs/release12-r12g.rst) the round sized nothing, since the start
read +0.133 ns, and signoff 1.6d stopped its frozen check on a revision that is its start.
``make eco-unchanged-check`` covers that case: it holds the last round's count of touched
instances to 4% and, where no cell was touched, the revision's database, DEF and netlist byte
for byte to the start's. Its bad case, ``make eco-unchanged-check-bad``, reads a report of no
change (tests/cases/eco_no_change.rpt) and a copy of the start's DEF with one cell moved, and
must fail.

The database of run r12h (runs/release12-r12h.rst), built with 0.1 ns of setup margin at global
route instead of 0.3 ns, reads -0.043 ns at 8.5106 ns. The round sized 6 cells in two passes
(``fanout103``, ``fanout22``, ``fanout17``, ``fanout21``, ``_37467_``, ``_37435_``), and its
hold step added 3 buffers on 3 endpoints under its 0.03 ns hold margin, and 3 cells
were moved by legalization:

.. code-block:: text

   eco: round1 setup 0.104 ns (tns 0.0) against -0.043 ns (tns -0.0) at its start, taken

The revision passed sign-off with frozen and the touched goal judged (12 of 49,899 instances,
0.024%), and so did its ``--release`` run.

Earlier open items
------------------

Every earlier open item of this revision is closed on the frozen netlist. The table reads meet
the period, the last round is taken only when it is better than its start, and the capacitance
pins and the tie net's antenna are gone from the 113 MHz layout. The round with its fix in place
runs inside one ``make signoff`` from an empty build folder (eco-6 and r12h).
