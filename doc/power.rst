Samoa-ROI power
===============

Release 1.2 is a new base layer of the release 1.1 function, built to draw at least 15%
less on the bench's sustained workload: at most 60.2 mW at 113 MHz and 61.8 mW at 117.5 MHz,
against release 1.1's 70.8 and 72.7 mW (run r11-h). Power is sign-off's figure, computed at the
typical corner from the extracted layout and the workload's activity on the final netlist. Every
other target holds, the outline and pins are release 1.0's, and the cell area stays at or below
release 1.1's 940,287 um2 at 113 MHz.

Where the power goes
--------------------

Release 1.1 at 113 MHz, from sign-off's instance power of run r11-h (``scripts/power_groups.tcl``
and ``scripts/power_table.py``, runs/release12-power.rst):

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - mW
   * - Registers on ``core_clk`` without a clock gate
     - 5,568
     - 25.6
   * - Registers behind a clock gate (rectangle sets, two register groups)
     - 2,728
     - 0.05
   * - Ring banks (512x64)
     - 12
     - 16.3
   * - Clock leaves (``buf_8``)
     - 1,440
     - 12.8
   * - Clock branches (``buf_8``)
     - 449
     - 4.7
   * - Clock trunk (``buf_16``)
     - 132
     - 3.3
   * - Balancing delay cells (``buf_2``)
     - 276
     - 0.9
   * - Logic
     - 39,995
     - 6.7
   * - Pointer tables, ``reg_clk`` domain, clock gates
     -
     - 0.5

A scan flip-flop that holds its value still takes 3.9 to 4.4 uW at 113 MHz, nearly all of it
in its clock pin, and its share of the leaf and branch buffers adds about 3.1 uW. The largest
groups hold their value in most cycles: the output queue (1,040 flip-flops, outputs change in
1.4% of cycles), the banks' return registers (768, 2.0%), the filter's rectangle copy (648,
under 0.1%), the counters (288) and the event timer's start counts (192). Only the rectangle
sets and the register bank's scratch and read registers sit behind gates today.

The ring banks' Liberty charges an access 69 to 91 pJ, and an idle cycle nothing only when
A_MEN, A_WEN and A_REN are all low. The wrapper drives A_REN as the inverse of A_WEN, so an
idle cycle costs 0.35 pJ, 0.4 mW over the 12 banks. We keep it that way. The power analysis
takes the three pins as independent, so A_REN held low while idle would lower the reported
figure by about 10 mW for a real saving of 0.4 mW (design review, P1).

Plan
----

Each fix names its cause in the table and its projected saving at 113 MHz, from release 1.1's
instance power. The figures are estimates until the release 1.2 layout is signed off.

.. list-table::
   :header-rows: 1
   :widths: 30 40 12

   * - Fix
     - Cause
     - Saving
   * - Clock gates in the RTL, each through the ``clock_gate`` wrapper with ``scan_en`` as its
       test enable, on the output queue (one per entry), the banks' return registers (one per
       bank, enabled in the read's capture cycle), the filter's rectangle copy, the counters,
       the event timer, the trigger stages, the gather's held words and queue, and the packer's
       head
     - about 3,300 flip-flops clocked in every cycle while their outputs change in 0 to 10% of
       cycles: queue 6.8 mW, return registers 5.1, rectangle copy 4.7, counters 2.3, event
       timer 1.6, trigger stages 1.4, gather 1.4, packer head 0.5, flip-flops and their tree
       share together
     - about 24 mW gross
   * - Feeds of gates whose registers spread over more than a column, sized for their one
       load
     - a wide gate's feed from the center node is a chain of trunk repeaters
     - a cost, about 1 mW with small repeaters, 6 mW as trunk buffers (design review, P2)
   * - Clock buffers sized to 0.24 ns of slew at the slow corner and not above it: leaves,
       branches and the trunk's repeaters
     - 1,158 free ``buf_8`` leaves and branches and 132 ``buf_16`` trunk repeaters; about 38%
       of the free leaves remain once the gates are in
     - 2 to 4 mW
   * - Output packer select copies, one per 16 data bits
     - release 1.0's worst path at 113 MHz (+0.020 ns) through ``buf_1`` chains that
       placement repair built
     - timing, not power

Together the plan projects about 25 mW net, or about 46 to 51 mW at 113 MHz, so the goal of
60.2 mW holds with margin even if the tree brings less than projected. The balancing delay cells
stay: most of them sit on register taps, and moving the SRAM taps would give up the lead of
their read paths (design review, P5).

Clock gates
-----------

Every gate is an ``sg13g2_slgcp_1`` in the ``clock_gate`` wrapper. ``scan_en`` opens it during
shift, so every chain shifts through gated registers exactly as through free ones, and
``test_mode`` plays no part in it. The enable comes from registers or short logic of registers
and never from a port, because the gate sits higher in the tree than its registers and sees the
clock earlier, which its enable path loses: 0.5 to 0.6 ns for a gate fed from a tap, up to
1.5 ns for a gate with its own feed (design review, P7). ``make clock-report`` gives every
gate's enable setup and hold slack at both corners.

Release 1.2 has 98 gates, 92 of them new, and 7,077 of its 8,581 flip-flops sit behind one
(2,728 in release 1.1). The new gates, their enables and their duty on the workload (``make gate-duty``, a monitor bound to every gate in the RTL simulation):

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - Gates
     - Flip-flops
     - Enable
     - Duty
   * - ``output_packer``
     - queue entries
     - 16
     - 1,040
     - the entry is written by the first or second packed beat
     - 6.2%
   * - ``output_packer``
     - head beats
     - 2
     - 130
     - the head has room and this beat is next
     - 50%
   * - ``output_packer``
     - second pack register, pending hit
     - 2
     - 96
     - their own load conditions
     - 0 to 4.7%
   * - ``bank_slice``
     - return word
     - 12
     - 768
     - ``read_issued``, the read's capture cycle
     - 6.6%
   * - ``roi_filter``
     - stage A rectangles and valid bits
     - 6
     - 666
     - the first data word after any other cycle
     - 0.1%
   * - ``roi_filter``
     - row and column copies
     - 6
     - 216
     - data arrives for a group that uses the copy
     - 44%
   * - ``reg_bank``
     - counter low halves
     - 9
     - 144
     - a write or an increment
     - 14%
   * - ``reg_bank``
     - counter high halves
     - 9
     - 144
     - a write or a pending carry
     - 0.0%
   * - ``event_timer``
     - places (start count, turns)
     - 12
     - 216
     - the place is taken or its count turns
     - 0.0%
   * - ``frame_writer``
     - W1 and W2 lanes, table port, row pointer
     - 4
     - 381
     - a hit or marker arrives, the lane is valid, a group closes
     - 7.6 to 52%
   * - ``stitch_gather``
     - trigger queue and head values, held words, previous pointer
     - 6
     - 284
     - a push or a queue move, ``hold_load``, its own load
     - 0 to 16%
   * - ``pointer_tables``, ``trigger_input``, ``roi_store``
     - tags, trigger stages, arrived and stage rectangles
     - 8
     - 264
     - the stage before is valid, the table opens or is damaged
     - 0 to 0.4%

Registers that loaded in every cycle and are read only in some now load only in the cycles whose
value is read: the bank's return word (its output is masked by its valid flag), the filter's
rectangle copy and the trigger stages. A RTL simulation of release 1.1 beside release 1.2 over
every bench run compared every output at every clock edge, ``evt_data`` while ``evt_valid`` is
low included, and found no difference. The registers that reach ``evt_data`` while it is idle
(the filter's stage A data, the gather's word, the first pack register) stay free, so the pins
keep their values in idle cycles too. A gated register keeps its reset.

A counter gated in halves opens its high half on a write or a pending carry, so the carry is
always cleared (design review, P3), and ``make reg-bank-test`` reads a counter after a carry and
idle cycles.

The output packer keeps its write place in eight copy rings (first and second beat, one per
16 data bits) and its read place in four, each a few places behind the next so that synthesis
cannot merge them. No select drives more than 20 loads, against 70 and 34 before.

Clock tree
----------

The trunk, its columns and taps stay as in the floorplan note, and so does the schedule of the
SRAM taps. The tree builder gets ``buf_2`` and ``buf_4`` only, and every tree buffer is then
raised one size at a time, level by level within its group, until the slew at each of its loads
is at most 0.18 ns at the slow corner, which leaves a fifth of the typical 150 ps limit for
routing (design review, P6). A leaf that is still over the limit at ``buf_16`` is split at the
widest gap between its registers, and the registers beyond it get a second leaf on the same
feed, so no stage is added. That leaf starts at ``buf_2`` and is sized with the rest. Trunk
repeaters stand 450 um apart. The builder's root buffer
behind each tap is removed, and so is a branch level whose buffers drive eight loads or fewer
within 400 um. A gate is moved to the middle of its registers before its feed is built and held
there. Small gates share a gate tap of their column, and a gate whose registers spread over more
than a column is fed from the smallest trunk node that covers them, through hubs of at most eight
feeds. A delay that every leaf under a buffer needs is put once ahead of that buffer, in
``dlygate4sd1_1`` where it fits (about 0.25 ns for 3 uW) and ``buf_2`` for the rest.

Result
------

Release 1.2 with the event data mends (run r12d, runs/release12-r12d.rst) draws 38.6 mW at
113 MHz and 39.3 mW at 117.5 MHz in sign-off, 45% and 46% below release 1.1. By kind at
113 MHz, from the same tables as above:

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - mW
   * - Ring banks (512x64)
     - 12
     - 13.5
   * - Registers on ``core_clk`` without a clock gate
     - 1,430
     - 7.3
   * - Registers behind a clock gate
     - 7,077
     - 3.7
   * - Clock trunk with its taps and feeds
     - 266
     - 3.8
   * - Clock leaves (1,451 of them ``buf_2``)
     - 1,665
     - 3.0
   * - Balancing delay cells (237 of them ``dlygate4sd1_1``)
     - 639
     - 1.1
   * - Clock branches
     - 479
     - 0.8
   * - Clock gates
     - 98
     - 0.2
   * - Logic
     - 37,886
     - 4.8
   * - Pointer tables, ``reg_clk`` domain, SRAM taps
     -
     - 0.5

The clock report of r12d gives a flip-flop skew of 0.570 ns at the slow corner, and the worst
gate enable slack is 1.142 ns for setup at the slow corner and 0.233 ns for hold at the fast
corner.
