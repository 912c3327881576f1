Release 1.1 functional ECO
==========================

Release 1.1 adds GATHER_CONFLICTS and EVENT_CYCLES_MAX (doc/spec.rst, Release 1.1 registers) to
both routed revisions of release 1.0 by a functional round and a timing round (doc/eco.rst,
Release 1.1). The rounds were written on the release build's databases (signoff-5 and eco-6,
copied into a working build folder, with the same bytes as a fresh ``make``). This record keeps
the runs that decided how the rounds work, in the order they ran. Timing is the round's own
extraction at the slow corner in the flow's mode, at the revision's period.

Patch from the netlists
-----------------------

The first patch matched nets of the patched and frozen netlists by structure (cell, pin and
inputs). It found 1,542 register pins changed and 11,600 gates to copy, although the RTL
changed only the read multiplexer among the old registers. ABC had mapped much of the unchanged
logic differently (the output packer's queue, the writer's lanes, every counter). The patch now
matches nets by their values on random patterns (``eco/functional_patch.py``): 32 register pins
changed (``core_rdata``) and about 1,800 gates remained, 450 of their inputs taken from old nets.

The patched synthesis also renamed one old register. The set store's ``trigger_valid`` took the
name of the new port that read it (``u_reg_bank.trigger_queued``), so the register vanished by
name. The timer now takes the trigger from a register of its own in the gather.

Places of the new cells
-----------------------

Run r11-a placed each new cell at the middle of what it connects to. The detailed placer packed
the 2,160 cells into a few bins beside the register bank at 96 to 101% density, and incremental
global routing was stopped after 40 minutes in its maze router (``mazeRouteMSMD`` under
``endIncremental``). The global placer, with the old cells fixed, diverged on the empty bank
fences (GPL-0304). The round now moves each new cell to the nearest bin under a density limit,
nearest cells first, and then repeatedly to the bin with room nearest to the middle of its pins.
With 20 um bins at 0.6 the densest bin held 65% and incremental global routing took 7 s.

Routing
-------

Run r11-b routed the whole design globally again after the patch (34 s) and left the wires of
unchanged nets in place. The detailed router took every net up again from the new guides and
stood at 66,331 violations after its first pass, with Metal4 wiring down from 938 mm to 290 mm,
so the run was stopped. Incremental global routing of the changed nets alone, once the cells
were spread, routed clean in four passes of the detailed router (r11-c).

Timing
------

The repair of the new cells ran on placement estimates, since the global router keeps no routes
for nets that still have wires (RSZ-0074 on an old net) and the extracted parasitics do not
cover new nets. Before any run routed, the event timer's length path (the place multiplexer, a
subtraction, a saturation and a compare, in one cycle) started the setup repair at -10.5 ns on
placement estimates and ended it at -3.566 ns, so it was split into three registered stages.
Extracted, r11-c then read -2.128 ns on the place select (``read_place`` through a decoder and
``buf_1`` fanout trees into ``ending_start``), which placement had read at +0.102 ns. The read
select became one-hot.

Run r11-d read -3.445 ns (TNS -89.8) at 113 MHz and -3.694 ns at 117.5 MHz, now on the timer's
cycle count (``now[0]`` to ``now[15]``). Its carry chain also drove the turn counters of all
twelve places through six ``buf_1`` levels, and the 20 um bins had spread the chain over 300 um
(``now[15]`` at y = 306 um, its ``xnor2_1`` at y = 609 um, 187 fF). The turn is now registered a
cycle ahead, and the bins are 10 um at 0.75 with 15 passes.

Equivalence
-----------

Sign-off's equivalence check on r11-c (``--only equiv,frozen``) failed on two of 8,367
registers, ``core_rdata[31]`` and ``count_gather_conflict``. Both layouts agreed with the
patched netlist on all 8,192 random patterns, so a reused net differed only where uniform
patterns never reach: the read data's carry into bit 31 needs 15 ones below it, and the bound
compares of the gather need two 14-bit addresses equal. Matches must now hold on a second
family of patterns, in which leaves share two or four random streams so that buses are equal,
all ones or all zeros often, and the two nets must read the same leaves. That refused 10 to 14
matches.
