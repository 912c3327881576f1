Layer values fitted to the extraction
=====================================

Placement and global route timed the wires with the platform's layer values, the same at both
corners, while the routed layout is extracted with the kit's rules and 12% more capacitance at
the slow corner. On run signoff-2 the global route read the table reads 1.8 ns better than
their extraction. The platform gives Metal5 0.086 fF/um, and the routed Metal5 of this block
extracts at about 0.19 fF/um, so every long lane of the channel read light.

``make fit-rc`` runs ``flow/lib/fit_rc.tcl`` on a routed stage and its nominal SPEF. It takes
each signal and clock net's routed length per layer and its vias from the database, and fits the
resistance and capacitance per um of each layer, and each via's resistance, by least squares
over all nets against the SPEF's net resistance and its capacitance less the pin loads. It writes
``flow/lib/layer_rc.tcl`` (generated, not edited by hand) with the slow and fast corners at 1.12
and 0.88 of the nominal capacitance, and ``set_wire_rc`` values for the placement estimate,
weighted by how the routed nets use the layers. Every stage reads that file in place of the
platform's. Metal1 carries no routed wire (the router reaches its pins by vias), so it keeps the
platform's values.

Fit on route.odb and route.spef of run signoff-2 (48,793 nets, nominal values, kOhm/um and
pF/um):

.. list-table::
   :header-rows: 1

   * - Layer
     - Routed
     - R, platform
     - R, fitted
     - C, platform
     - C, fitted
   * - Metal2
     - 895 mm
     - 2.535e-3
     - 4.352e-4
     - 1.691e-4
     - 1.331e-4
   * - Metal3
     - 1,710 mm
     - 1.543e-3
     - 4.414e-4
     - 1.828e-4
     - 1.599e-4
   * - Metal4
     - 843 mm
     - 6.314e-4
     - 4.324e-4
     - 1.665e-4
     - 1.510e-4
   * - Metal5
     - 1,525 mm
     - 6.841e-4
     - 4.393e-4
     - 8.574e-5
     - 1.876e-4
   * - Via1 to Via4
     - 374,000 vias
     - 2.0e-3
     - 2.01e-2 to 2.02e-2
     -
     -

The via resistance comes out at 20 Ohm, ten times the platform's. On nets of 20 um or more the
per-net error of resistance falls from 48.3% to 1.2% (rms) and of capacitance from 24.8% to
17.8%.

Residual
--------

``make fit-rc-check`` (``flow/lib/fit_rc_check.tcl``) picks the 100 worst setup endpoints of the
slow corner on the extracted route stage, then times them on the global route of the same
netlist, routed again with the groute stage's settings, under the fitted values. A positive
difference means that the estimate reads better than the layout:

.. list-table::
   :header-rows: 1

   * - Values
     - Mean
     - Mean absolute
     - Worst
   * - platform
     - +1.826 ns
     - 1.826 ns
     - +2.594 ns (``u_output_packer.queue[0][400]``)
   * - fitted
     - +0.496 ns
     - 0.504 ns
     - +1.031 ns (``u_output_packer.queue[1][52]``)

On the 15 table reads into ``u_stitch_gather.entry_address`` the mean difference falls from
+1.763 to +0.328 ns. The check fails above a mean absolute difference of 0.1 ns, so it fails
with both sets of values. That part of the gap which is left is not a matter of one value per
layer:

- Long parallel Metal5 lanes extract 25 to 35% above the Metal5 mean, from coupling between
  neighbouring lanes. ``net3123`` (908 um, 743 um on Metal5) extracts 239 fF and is estimated
  at 184 fF with equal lengths.
- Some multi-pin nets detour in detailed routing. ``net1387`` (9 pins) is 1,071 um routed,
  214 fF extracted and 113 fF estimated.
- Picking the worst endpoints by their extracted slack picks the nets that the estimate
  misjudges most. Over all nets, the fitted estimate is 6% above the extraction.

The global route stage therefore repairs setup with 0.3 ns in hand. Hold, the fast corner and
the placement estimate were not compared with the extraction.

On release 1.2's layout r12d (the event data mends, with the values fitted on r12-base), the
check read:

.. code-block:: text

   fit check: setRC.tcl, mean difference +0.381 ns, mean absolute 0.474 ns, worst +1.602 ns at u_stitch_gather.table_frame[0]$_DFF_PN0_/D
   fit check: flow/lib/layer_rc.tcl, mean difference -0.038 ns, mean absolute 0.202 ns, worst -0.451 ns at u_output_packer.g_entry[7].u_entry_gate.u_cell/GATE

The fitted values are now centred on the extraction, but their spread keeps the mean absolute
difference over the bar, and the item stays in signoff/pending.
