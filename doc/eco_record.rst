ECO record
==========

Lechlade-DRB places the partition ``ingest`` four times under the top ``drb``. Both levels were frozen as routed databases at the second RTL freeze and then changed for the foundry's kit update by an ECO on those databases, without new synthesis or placement.

The change
----------

The kit update removes six cells and raises the capacitance of the signal wires:

.. list-table::
   :header-rows: 1

   * - Change
     - Treatment in the ECO
   * - ``sg13g2_buf_1`` and ``sg13g2_inv_1`` removed
     - replaced in place by ``sg13g2_buf_2`` and ``sg13g2_inv_2``
   * - ``sg13g2_dlygate4sd1_1``, ``sd2_1`` and ``sd3_1`` removed
     - replaced in place by ``sg13g2_buf_2``
   * - ``sg13g2_a221oi_1`` removed
     - split into ``sg13g2_a21o_1`` and ``sg13g2_a21oi_1``, or into ``sg13g2_a22oi_1`` and ``sg13g2_nor2b_1``, so that the input with the least setup slack passes one stage (both forms proved equal to the removed cell by ``make eco-split-proof``)
   * - wire capacitance on Metal1 to Metal5 raised by 10 %
     - repair on the router's extraction with rules scaled by 1.12 to sign-off's, then repair of slew, load and hold on sign-off's parasitics

The stages are the swap with incremental rerouting, the routed repair, the repair on sign-off's parasitics, and fill with the final views. They run as ``make ingest-eco`` and ``make drb-eco``, with the variant kit that ``make kit`` builds. The top's repairs read the partition's ECO views. Legalization moves only the changed cells.

Partition
---------

The figures are from the ECO build of commit b6e1195 and sign-off's runs on it. The partition's frozen layout is that of run record 009.

.. list-table:: Instances changed in the partition
   :header-rows: 1

   * - Cell
     - Swapped
     - Added
     - Removed
   * - ``sg13g2_buf_1`` to ``sg13g2_buf_2``
     - 15,662
     -
     -
   * - ``sg13g2_inv_1`` to ``sg13g2_inv_2``
     - 10,166
     -
     -
   * - delay cells to ``sg13g2_buf_2``
     - 3
     -
     -
   * - ``sg13g2_a221oi_1``
     -
     -
     - 2,256
   * - ``sg13g2_a21o_1``, ``sg13g2_a21oi_1``
     -
     - 1,220 each
     -
   * - ``sg13g2_a22oi_1``, ``sg13g2_nor2b_1``
     -
     - 1,036 each
     -
   * - cells of the routed repair
     - 320 resized
     - 37 buffers and inverters
     -

The router rerouted 43,377 nets after the swap. The routed repair ended at +0.044 ns of setup and +0.061 ns of hold on its own extraction, and the repair on sign-off's parasitics found nothing to change (6 ends within its 0.1 ns margin, none below it). Every stage ended with no routing violation and no antenna fault.

.. list-table:: Partition slack in ns, sign-off's parasitics (slow corner with maximum wires, fast with minimum)
   :header-rows: 1

   * - Check
     - Frozen, old capacitance
     - Swapped, new capacitance
     - After the ECO
   * - setup, func, slow
     - +0.022
     - -0.337
     - +0.027
   * - setup, shift, slow
     - +8.017
     - +7.686
     - +7.692
   * - setup, func, fast
     - +2.204
     - +2.211
     - +2.219
   * - hold, both modes, slow
     - +0.351
     - +0.314
     - +0.328
   * - hold, both modes, fast
     - +0.081
     - +0.074
     - +0.076

Before the layers' resistance was read from the technology LEF (commit 7a9e0a1), the routed repair read its wires at a tenth of the vias' resistance, left -0.013 ns of setup on three clock gate enables of the curve table fed from ``rst_n``, and one SRAM output 0.13 fF over its 64 fF load limit. Both are met now.

Top
---

The figures are from the same build. The frozen top is that of run record 009 of the top. Its route stage's repair, which sets no don't-use list, left 68 delay cells and more ``sg13g2_buf_1`` than the earlier layouts held, and the swap replaced them.

.. list-table:: Instances changed in the top
   :header-rows: 1

   * - Cell
     - Swapped
     - Added
     - Removed
   * - ``sg13g2_buf_1`` to ``sg13g2_buf_2``
     - 2,671
     -
     -
   * - ``sg13g2_inv_1`` to ``sg13g2_inv_2``
     - 579
     -
     -
   * - delay cells to ``sg13g2_buf_2``
     - 68
     -
     -
   * - ``sg13g2_a221oi_1``
     -
     -
     - 141
   * - ``sg13g2_a21o_1``, ``sg13g2_a21oi_1``
     -
     - 82 each
     -
   * - ``sg13g2_a22oi_1``, ``sg13g2_nor2b_1``
     -
     - 59 each
     -
   * - hold buffers of the repair on sign-off's parasitics
     -
     - 378 ``sg13g2_buf_2``
     -

The router rerouted 6,362 nets after the swap and 703 after the repair on sign-off's parasitics. The routed repair changed nothing. Of the 378 hold buffers, 317 end at the hit data inputs of the partitions (84 at ``u_ingest2``, 79 each at ``u_ingest0`` and ``u_ingest3``, 75 at ``u_ingest1``), and the rest at their hit valid inputs and the scan inputs of the hit counters, or drive other new hold buffers.

.. list-table:: Top slack in ns, sign-off's parasitics (slow corner with maximum wires, fast with minimum)
   :header-rows: 1

   * - Check
     - Frozen, old capacitance
     - Swapped, new capacitance
     - After the ECO
   * - setup, func, slow
     - +0.509
     - +0.346
     - +0.372
   * - setup, shift, slow
     - +1.785
     - not read
     - +1.527
   * - setup, func, fast
     - +2.879
     - +2.950
     - +2.939
   * - hold, both modes, slow
     - +0.386
     - +0.381
     - +0.381
   * - hold, both modes, fast
     - +0.127
     - +0.025
     - +0.116

The swapped column is the repair stage's reading on sign-off's parasitics of the swapped layout, in ``func`` alone. The hold of the hit inputs fell with the new capacitance of the crossbar wires into the partitions, which the hold buffers restore.

Checks not covered
------------------

The frozen check's except lists, written from each level's final netlist by ``make ingest-eco-except`` and ``make drb-eco-except``, name the registers and ports that split cells reach. Whole sign-off of both ECO levels, with the frozen check, DRC, LVS, IR drop, power, gate-level simulation and equivalence, was run at commit b6e1195 (README). ``make signoff`` was not run from a clean checkout on this build.
