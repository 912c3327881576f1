Placement with bank front fences
================================

The first placements fenced each bank's pin front for its ``bank_slice``, with the fence members
picked by instance name. Global placement diverged twice:

::

    [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and increasing
    relative to minimum, and the HPWL has significantly worsened.

    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an
    invalid step length (Inf or NaN).

The first run had 30 um deep fences, the second 40 um. In the second, region ``bank_slice_11``
sat at an overflow of 0.2 for over 2,000 iterations while its penalty grew to 1e30.

Cause. Synthesis flattened the whole design, and ABC names the gates it makes without any
hierarchy. A fence therefore held only the slice's flip-flops, named after their registers, and
the tie cells that ``repair_tie_fanout`` had put at the SRAM's 142 tied test pins, one cell per pin.
The slice's grant and mask logic was outside the fence and pulled its flip-flops away from the
pins. A count of the groups showed the mix:

::

    bank_slice_0 443 sg13g2_sdfrbpq_1 157 sg13g2_tielo 144 sg13g2_tiehi 142

Fix. Synthesis keeps ``bank_slice`` as a module, so every cell of a slice is named
``g_bank[b].u_bank_slice/...`` and joins its fence. Tie cells are shared by up to eight loads, in
name order, in place of one cell per tied pin (the flops without a reset each tie ``RESET_B`` high,
6,789 pins). The fences stay 40 um deep.

.. list-table::
   :header-rows: 1

   * - Run
     - Fence members (bank 0)
     - Tie cells
     - Global placement
   * - 30 um fences, flat synthesis
     - 443 (flops and ties)
     - 8,391
     - GPL-0307 at iteration 210
   * - 40 um fences, flat synthesis
     - 443
     - 8,391
     - GPL-0305 after 2,550 iterations
   * - 40 um fences, ``bank_slice`` kept, ties shared
     - 257 (the whole slice)
     - 1,062
     - converged at iteration 445, overflow 0.099

Both failed runs used the RTL of the day with a stand-in ``stitch_gather``. The fix was then
seen on the full RTL, in the runs of the table.
