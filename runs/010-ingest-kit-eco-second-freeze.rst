Ingest: ECO for the kit update at the second freeze
===================================================

The ECO stages (``make ingest-eco``) ran on the routed partition of run record "Ingest: layout of the revised write path at the second freeze" (``build/ingest/9_repair.odb``, final layout ``build/ingest/final.def``), with the kit variant that ``make kit`` builds. Sign-off was run by groups only (``--only parasitics,slack,electrical``), so its verdicts below are partial.

Swap
----

The frozen layout holds 15,662 ``sg13g2_buf_1``, 10,166 ``sg13g2_inv_1``, 2,256 ``sg13g2_a221oi_1``, two ``sg13g2_dlygate4sd1_1`` and one ``sg13g2_dlygate4sd2_1``. The buffers and inverters take the next size in place, the three delay cells become ``sg13g2_buf_2``, and each ``sg13g2_a221oi_1`` is split by its least-slack input::

   swap: 1212 sg13g2_a221oi_1 split into sg13g2_a21o_1 + sg13g2_a21oi_1
   swap: 1044 sg13g2_a221oi_1 split into sg13g2_a22oi_1 + sg13g2_nor2b_1

Legalization moved 11,899 cells of the start, by 0.6 um on average and 31.4 um at most. The router rerouted 43,377 nets. Its first pass left 7,880 violations, mostly shorts on Metal2, and it ended with none. It mended 106 antenna faults with 109 jumpers and three diodes, leaving none.

Repair
------

On sign-off's parasitics of the swapped layout, setup missed by 0.394 ns on 77 ends, 55 of them bank port registers of the crossbar (``g_bank[3].u_bank_port/address_q[6]`` the worst). One SRAM output, ``g_bank[2].u_bank_port/u_sram/u_memory/A_DOUT[29]``, was over its capacitance limit.

The routed repair extracts on rules scaled by 1.12 to sign-off's capacitance. It read -0.315 ns at the start, undid two rounds that took ``A_DOUT[29]`` past its limit, and kept two::

   Round 3 kept: setup slack -0.030, total -0.043, hold slack 0.068, pins at or over limits 0.
   Round 4 kept: setup slack 0.133, total 0.000, hold slack 0.069, pins at or over limits 0.

It resized 269 cells and added five, a buffer on an SRAM output in each of ``g_bank[1]`` and ``g_bank[2]`` (``A_DOUT[16]`` and ``A_DOUT[29]``) and three cells of its setup repair. The kept rounds unrouted 577 and 515 nets, which the router wired again with no violation and no antenna fault. Sign-off's parasitics of the result read -0.013 ns, at the enable of ``u_curve_table/g_entry[8]``'s clock gate from ``rst_n``, and +0.013 ns at the worst bank port.

The repair on sign-off's wires found 42 ends within 0.1 ns and sized up one inverter (``rebuffer40347``, ``sg13g2_inv_4`` to ``sg13g2_inv_8``). Its design repair sized up one buffer. Its hold repair added three hold buffers (``sg13g2_buf_2``) and took the fast corner's worst hold from 0.048 to 0.083 ns on that reading. The router rerouted 12 nets with no violation.

.. list-table:: Hold buffers added by the ECO
   :header-rows: 1

   * - Buffer
     - Pin it ends at
     - Driven from
   * - ``hold59349``
     - ``g_bank[2].u_bank_port/address_q[8]`` scan input (``SCD``)
     - ``g_bank[2].u_bank_port/address_q[4]``, behind the frozen hold buffer ``hold58619``
   * - ``hold59356``
     - ``u_slice_table/g_open[0].fill_q[11]`` scan input (``SCD``)
     - ``u_slice_table/g_open[1].fill_p[29]``
   * - ``hold59357``
     - ``g_port[7].u_hit_port/g_entry[1].data[29]`` data input (``D``)
     - input buffer of ``hit_data[309]``

No hold buffer was needed at the SRAMs. After the fill stage the flow's extraction gives 3.315 ns of hold at the SRAM data pins at the slow corner and 3.743 ns at the fast corner, and 0.106 ns on paths from the hit inputs at the fast corner. The mask pins have no timed path.

Changes
-------

.. list-table:: Instances changed by the ECO
   :header-rows: 1

   * - Cell
     - Swap
     - Routed repair
     - Repair on sign-off's wires
   * - ``sg13g2_a221oi_1`` removed
     - 2,256
     -
     -
   * - ``sg13g2_a21o_1`` and ``sg13g2_a21oi_1`` added
     - 1,212 each
     -
     -
   * - ``sg13g2_a22oi_1`` and ``sg13g2_nor2b_1`` added
     - 1,044 each
     -
     -
   * - ``sg13g2_buf_2`` added
     -
     - 2
     - 3 (hold)
   * - ``sg13g2_buf_16``, ``sg13g2_inv_2``, ``sg13g2_inv_8`` added
     -
     - 1 each
     -
   * - ``sg13g2_buf_1`` to ``sg13g2_buf_2``
     - 15,662
     -
     -
   * - ``sg13g2_inv_1`` to ``sg13g2_inv_2``
     - 10,166
     -
     -
   * - ``sg13g2_dlygate4sd1_1``, ``sg13g2_dlygate4sd2_1`` to ``sg13g2_buf_2``
     - 2, 1
     -
     -
   * - other cells resized
     -
     - 269
     - 2
   * - nets rerouted
     - 43,377
     - 577 and 515 in the kept rounds
     - 12

In all, 4,520 cells were added, 2,256 removed and 26,102 resized. The cell area grew from 1,376,890 to 1,439,833 um2 (54.5 to 56.2 % of the core). The fill stage found no router marker.

Result
------

The frozen layout was not timed by sign-off at the new capacitance. The run in ``build/signoff/ingest_eco_before`` is from the trial layout of run record "Ingest: ECO for the kit update on the trial layout". The column for the frozen layout at the new capacitance is therefore the swap stage's ``eco_0_frozen`` reports, on the flow's own extraction with the variant's rules, in func mode only. Sign-off's extraction carries about 12 % more capacitance than this one, close to the 10 % that the kit adds, so this column reads the frozen layout about as sign-off did before the change.

.. list-table:: Slack of the partition in ns (slow corner with maximum wires, fast corner with minimum wires)
   :header-rows: 1

   * - Check
     - Frozen, old capacitance, sign-off
     - Frozen, new capacitance, flow's extraction
     - Swapped, sign-off's parasitics
     - After the ECO, sign-off
   * - setup, func, slow
     - +0.022
     - +0.095
     - -0.394
     - -0.013 (3 ends, -0.032 in all)
   * - setup, func, fast
     - +2.204
     - +2.287
     - +2.179
     - +2.189
   * - setup, shift, slow
     - +8.017
     - not timed
     - +7.842
     - +7.884
   * - setup, shift, fast
     - +15.343
     - not timed
     - +15.292
     - +15.292
   * - hold, func and shift, slow
     - +0.351
     - +0.355
     - +0.284
     - +0.328
   * - hold, func and shift, fast
     - +0.081
     - +0.112
     - +0.049
     - +0.084
   * - wire capacitance, slow (pF)
     - 1,290
     -
     - 1,453
     - 1,451

The frozen column is sign-off's whole run on the frozen partition (``build/signoff/ingest``). The swapped column comes from the timing files of sign-off's parasitics run on ``eco_1_swap.def`` (``build/signoff/ingest_eco_swap``).

Crossbar
--------

The worst paths of the crossbar end at the bank port registers (``g_bank[*].u_bank_port/data_q`` and ``address_q``), setup in func mode at the slow corner.

.. list-table:: Worst setup slack at the bank port registers in ns
   :header-rows: 1

   * - Layout and wires
     - ``data_q``
     - ``address_q``
   * - frozen, old capacitance, sign-off
     - +0.110 (``g_bank[2]``, bit 37)
     - +0.102 (``g_bank[3]``, bit 5)
   * - frozen, new capacitance, flow's extraction
     - +0.17 (``g_bank[2]``, bit 37)
     - +0.09 (``g_bank[0]``, bit 8)
   * - swapped, sign-off's parasitics
     - -0.181 (``g_bank[2]``, bit 39)
     - -0.394 (``g_bank[3]``, bit 6)
   * - after the routed repair, sign-off's parasitics
     - +0.074 (``g_bank[3]``, bit 45)
     - +0.013 (``g_bank[2]``, bit 7)
   * - after the ECO, sign-off
     - +0.074 (``g_bank[3]``, bit 45)
     - +0.019 (``g_bank[2]``, bit 7)
   * - after the ECO, flow's extraction
     - +0.41 (``g_bank[3]``, bit 45)
     - +0.43 (``g_bank[2]``, bit 5)

On sign-off's parasitics the crossbar lost 0.29 ns at ``data_q`` and 0.50 ns at ``address_q`` between the frozen layout at the old capacitance and the swapped layout at the new one. That step holds both the capacitance and the swap, and the records do not separate them. The worst frozen path at the new capacitance passes an ``sg13g2_a221oi_1``, which the swap splits in two, and then an ``sg13g2_buf_2`` that drives 449 fF towards the bank port::

     1    0.025    0.554    0.409    7.296 ^ _34659_/Y (sg13g2_a221oi_1)
     4    0.449    1.428    1.183    8.479 ^ max_length53009/X (sg13g2_buf_2)

The routed repair's 269 resized cells won the loss back.

Sign-off on the final layout (``--only parasitics,slack,electrical``, ``build/signoff/ingest_eco_check``)::

   FAIL  electrical   17 of 19 items passed, 519 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst g_bank[2].u_bank_port/u_sram/u_memory/A_DOUT[23]
           64.13 fF (at most 64)
   PASS  parasitics   3 of 3 items passed, 522 s
   FAIL  slack        41 of 42 items passed, 522 s
           fail setup/func/slow_1p08V_125C: -0.013256 ns (at least 0), rst_n to u_curve_table/g_entry[8].u_clock_gate/u_cell/GATE;
           3 of 18292 endpoints miss, by 0.03191 ns in all

The capacitance item fails the same way in shift mode. Slew passes, the worst being 0.300 ns at ``g_bank[2].u_bank_port/u_sram/u_memory/A_DIN[2]`` (at most 0.595). Hold is met at every end, the worst being a bank port's scan input (``g_bank[1].u_bank_port/data_q[61]``, +0.084 ns at the fast corner), which is 0.003 ns better than the frozen layout's.

Open points
-----------

- Setup misses by 0.013 ns on three ends, the enables of the curve table's clock gates (``g_entry[8]``, ``g_entry[0]`` and ``g_entry[4]``) from ``rst_n``. These paths had the least slack of the frozen layout as well (+0.022 ns). The routed repair's scaled rules read them as met, and the repair on sign-off's wires sized up only ``rebuffer40347``, because it sizes a cell only for a slow output or for ten or more late ends. A larger reset buffer ahead of these gates, or a setup margin on these ends in the routed repair, would be the next step.
- ``g_bank[2].u_bank_port/u_sram/u_memory/A_DOUT[23]`` drives 64.13 fF against a limit of 64 fF. The routed repair had buffered ``A_DOUT[29]`` of the same SRAM for that limit.
- The frozen check's except list (``make ingest-eco-except``) names 257 registers, buses and ports, written as wildcards over the banks and ports, for 4,927 registers and ports reached by 4,512 split halves and 96 clock gates. The frozen check itself was not run on this layout.
- Not run: sign-off's frozen, structure, clocks, placement, routing and antenna checks, DRC, LVS, IR drop, power, gate-level simulation, equivalence, flat timing and the ECO level's own checks. The whole sign-off of both ECO levels is given by ``make signoff``, not by this record.
