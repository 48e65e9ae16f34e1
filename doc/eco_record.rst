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

The figures are from run record "Ingest: ECO for the kit update at the second freeze".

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
     - 1,212 each
     -
   * - ``sg13g2_a22oi_1``, ``sg13g2_nor2b_1``
     -
     - 1,044 each
     -
   * - cells of the repairs
     - 271 resized
     - 8 (3 of them hold buffers)
     -

The router rerouted 43,377 nets after the swap, 577 and 515 in the two kept rounds of the routed repair, and 12 after the repair on sign-off's parasitics. Every stage ended with no routing violation and no antenna fault.

.. list-table:: Partition slack in ns, sign-off's parasitics (slow corner with maximum wires, fast with minimum)
   :header-rows: 1

   * - Check
     - Frozen, old capacitance
     - Swapped, new capacitance
     - After the ECO
   * - setup, func, slow
     - +0.022
     - -0.394
     - -0.013
   * - setup, shift, slow
     - +8.017
     - +7.842
     - +7.884
   * - setup, func, fast
     - +2.204
     - +2.179
     - +2.189
   * - hold, both modes, slow
     - +0.351
     - +0.284
     - +0.328
   * - hold, both modes, fast
     - +0.081
     - +0.049
     - +0.084
   * - worst bank port ``data_q`` / ``address_q``
     - +0.110 / +0.102
     - -0.181 / -0.394
     - +0.074 / +0.019

The three hold buffers end at the scan inputs of ``g_bank[2].u_bank_port/address_q[8]`` and ``u_slice_table/g_open[0].fill_q[11]`` and at the data input of ``g_port[7].u_hit_port/g_entry[1].data[29]``. The partition misses setup by 0.013 ns on three clock gate enables of the curve table, fed from ``rst_n``, and one SRAM output (``g_bank[2]``, ``A_DOUT[23]``) drives 64.13 fF against its 64 fF limit.

Top
---

The figures are from run record "Top: ECO for the kit update at the second freeze". The frozen top held no delay cell.

.. list-table:: Instances changed in the top
   :header-rows: 1

   * - Cell
     - Swapped
     - Added
     - Removed
   * - ``sg13g2_buf_1`` to ``sg13g2_buf_2``
     - 2,106
     -
     -
   * - ``sg13g2_inv_1`` to ``sg13g2_inv_2``
     - 630
     -
     -
   * - ``sg13g2_a221oi_1``
     -
     -
     - 164
   * - ``sg13g2_a21o_1``, ``sg13g2_a21oi_1``
     -
     - 78 each
     -
   * - ``sg13g2_a22oi_1``, ``sg13g2_nor2b_1``
     -
     - 86 each
     -
   * - cells of the repair on sign-off's parasitics
     - 27 resized
     - 406 (400 of them hold buffers)
     -

The router rerouted 5,746 nets after the swap and 762 after the repair on sign-off's parasitics. The routed repair changed nothing.

.. list-table:: Top slack in ns, sign-off's parasitics (slow corner with maximum wires, fast with minimum)
   :header-rows: 1

   * - Check
     - Frozen, old capacitance
     - Swapped, new capacitance
     - After the ECO
   * - setup, func, slow
     - -0.298
     - -1.111
     - -0.248
   * - setup, shift, slow
     - +1.032
     - +0.624
     - +0.610
   * - setup, func, fast
     - +2.797
     - +2.861
     - +2.861
   * - hold, both modes, slow
     - +0.286
     - +0.285
     - +0.348
   * - hold, both modes, fast
     - +0.065
     - +0.046
     - +0.118
   * - pins over their slew limit
     - 2 (worst 5.427 ns)
     - 3 (worst 5.98 ns, the router's reading)
     - 0

Of the 400 hold buffers, 349 end at the hit inputs of the partitions (175 at ``u_ingest3``, 170 at ``u_ingest1``), 50 at the scan inputs of the hit counters and one at the scan input of ``u_reg_port``. The top misses setup by 0.248 ns on two ends in ``clk_link``, from ``u_link_fifo/read_binary[2]`` to ``read_gray[1]``.

Checks not covered
------------------

The frozen check's except lists, written from each level's final netlist by ``make ingest-eco-except`` and ``make drb-eco-except``, name 257 registers, buses and ports for 4,927 registers and ports at the partition and 164 at the top. The frozen check was not run on either ECO level. Sign-off was run on the ECO levels by groups only (parasitics, slack and electrical). Their whole sign-off, with DRC, LVS, IR drop, power, gate-level simulation and equivalence, comes from ``make signoff``.
