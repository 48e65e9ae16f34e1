Top: ECO for the kit update at the second freeze
================================================

The ECO stages (``make drb-eco``) ran on the routed top of run record "Top: layout on the revised partition at the second freeze" (``build/drb/final.odb``), the layout built with buffer removal in the setup repair, with the kit variant that ``make kit`` builds. The swap timed the frozen top with the partition views it was built with. The repairs and the final views use the partition's views from run record "Ingest: ECO for the kit update at the second freeze". Sign-off was run by groups only (``--only parasitics,slack,electrical``), so its verdicts below are partial.

The frozen top's figures at the old capacitance come from sign-off's run on that layout in ``build/signoff/drb_trial``, whose exported layout has the same components and nets as ``build/drb/final.def``. The run in ``build/signoff/drb_check`` timed an earlier build of the top, the trial with repeaters kept (-0.992 ns on 30 ends, no slew over), and is not used here.

Swap
----

The frozen top holds 2,106 ``sg13g2_buf_1``, 630 ``sg13g2_inv_1``, 164 ``sg13g2_a221oi_1`` and no delay cell. The buffers and inverters take the next size in place, and each ``sg13g2_a221oi_1`` is split by its least-slack input::

   swap: 86 sg13g2_a221oi_1 split into sg13g2_a22oi_1 + sg13g2_nor2b_1
   swap: 78 sg13g2_a221oi_1 split into sg13g2_a21o_1 + sg13g2_a21oi_1

Legalization moved 1,091 cells of the start. The router rerouted 5,746 nets and ended with no violation, and nine antenna faults were mended with jumpers, leaving none.

Repair
------

On sign-off's parasitics of the swapped layout, with the partition's ECO views, setup missed by 1.111 ns, on the link FIFO's read pointer (``u_link_fifo/read_gray[2]`` to ``read_gray[1]``) and the enables of its entry gates. Hold at the fast corner fell to 0.046 ns, at ``u_ingest3/hit_data[310]``. Three slews were over their limit there, the worst 5.98 ns at ``rebuffer25871/A``. The routed repair read +0.157 ns of setup on its scaled rules, undid its first round, and its later rounds changed nothing.

The repair on sign-off's wires sized up 22 cells on late stages, among them the inverters ahead of the spine net of ``rebuffer25871`` (27 late ends each) and the link FIFO's gates::

   repair: rebuffer25871 sg13g2_inv_4 -> sg13g2_inv_8, slew 0.522, 27 late ends
   repair: u_link_fifo/g_entry\[5\].u_entry_gate/_02_ sg13g2_nor2_1 -> sg13g2_nor2_2, slew 1.262, 1 late ends
   repair: 40 ends within 0.1 ns, 22 cells sized up, 0 nets repeated

Its design repair then resized five cells and put six buffers on five nets for slew, and its hold repair, aiming at 0.05 ns, added 400 hold buffers (``sg13g2_buf_2``) for 22 ends under that margin. The router rerouted 762 nets with no violation and no antenna fault.

.. list-table:: Hold buffers added by the repair on sign-off's wires, by the pins they end at
   :header-rows: 1

   * - Ends
     - Buffers
   * - ``u_ingest3`` hit inputs (``hit_data``, ``hit_valid``)
     - 175
   * - ``u_ingest1`` hit inputs (``hit_data``, ``hit_valid``)
     - 170
   * - ``u_ingest0``, ``u_ingest2`` hit inputs (``hit_data``)
     - 3
   * - ``u_ingest3`` ``hit_data[21]``, ahead of its input buffer
     - 1
   * - scan inputs (``SCD``) of ``u_hit_counters0`` to ``u_hit_counters3``
     - 50 (29 of them in ``u_hit_counters2``)
   * - scan input of ``u_reg_port``
     - 1

Changes
-------

.. list-table:: Instances changed by the ECO
   :header-rows: 1

   * - Cell
     - Swap
     - Repair on sign-off's wires
   * - ``sg13g2_a221oi_1`` removed
     - 164
     -
   * - ``sg13g2_a21o_1`` and ``sg13g2_a21oi_1`` added
     - 78 each
     -
   * - ``sg13g2_a22oi_1`` and ``sg13g2_nor2b_1`` added
     - 86 each
     -
   * - ``sg13g2_buf_2`` added
     -
     - 402 (400 for hold)
   * - ``sg13g2_buf_4`` added
     -
     - 4
   * - ``sg13g2_buf_1`` to ``sg13g2_buf_2``
     - 2,106
     -
   * - ``sg13g2_inv_1`` to ``sg13g2_inv_2``
     - 630
     -
   * - other cells resized (buffers, inverters, ``nand2``, ``nor2``, ``or2``)
     -
     - 27
   * - nets rerouted
     - 5,746
     - 762

In all, 734 cells were added, 164 removed and 2,763 resized. The routed repair changed no cell. The fill and final stage found no router marker after fill.

Result
------

.. list-table:: Slack of the top in ns (slow corner with maximum wires, fast corner with minimum wires)
   :header-rows: 1

   * - Check
     - Frozen, old capacitance, sign-off
     - Frozen, new capacitance, flow's extraction
     - Swapped, sign-off's parasitics
     - After the ECO, sign-off
   * - setup, func, slow
     - -0.298 (5 ends)
     - +0.341
     - -1.111
     - -0.248 (2 ends, -0.338 in all)
   * - setup, func, fast
     - +2.797
     - +2.837
     - +2.861
     - +2.861
   * - setup, shift, slow
     - +1.032
     - not timed
     - +0.624
     - +0.610
   * - setup, shift, fast
     - +4.816
     - not timed
     - +4.638
     - +4.630
   * - hold, func and shift, slow
     - +0.286
     - +0.345
     - +0.285
     - +0.348
   * - hold, func and shift, fast
     - +0.065
     - +0.111
     - +0.046
     - +0.118
   * - pins over their slew limit (slow)
     - 2, worst 5.427 ns
     - none reported
     - 3, worst 5.98 ns (flow's reading)
     - 0, worst 2.357 ns (at most 2.507)

The flow's extraction of the frozen top at the new capacitance (the swap stage's ``eco_0_frozen`` reports, func mode only) reads the slews of the long spine nets far below sign-off, as run record "Top: layout on the revised partition at the second freeze" found (0.71 against 3.16 ns at one inverter). It shows +0.341 ns where sign-off showed -0.298 ns at the old capacitance, so it is no measure of the change. Sign-off's parasitics of the frozen top at the new capacitance were not made for this layout. The swapped column comes from the timing files of sign-off's parasitics run on ``eco_1_swap.def`` (``build/signoff/drb_eco_swap``). The flow's own extraction of the final layout reads +0.341 ns of setup and +0.117 ns of hold, with 0.125 ns of hold from the hit inputs at the fast corner.

Sign-off on the final layout (``--only parasitics,slack,electrical``, ``build/signoff/drb_eco_check``)::

   FAIL  slack
           fail setup/func/slow_1p08V_125C: -0.24789 ns (at least 0), u_link_fifo/read_binary[2]$_DFF_PP0_/Q
           to u_link_fifo/read_gray[1]$_DFF_PP0_/D; 2 of 8482 endpoints miss, by 0.3382 ns in all
   PASS  electrical
           slew/func/slow_1p08V_125C: 0 pins over; worst remap27723/A 2.357 ns (at most 2.507)

The ECO cleared both slew faults of the frozen top. The spine net of ``rebuffer25871``, at 5.427 ns before, is no longer over.

Open points
-----------

- Setup misses by 0.248 ns on ``clk_link``. The read pointer's Gray coding runs from ``u_link_fifo/read_binary[2]`` through about forty stages along the spine, and its last net carries 549 fF into ``read_gray[1]``, with a slew of 2.07 ns at the pin, 1.05 ns of wire and 0.72 ns of library setup::

     1  549.1649    0.4179    0.5216   11.2978 v u_link_fifo/rebuffer26508/Y (sg13g2_inv_4)
                    2.0680    1.0540   12.3518 v u_link_fifo/read_gray[1]$_DFF_PP0_/D (sg13g2_sdfrbpq_1)

  The repair on sign-off's wires puts no repeater in the top, where it only sizes cells, so this net needs a repeater of its own or the pointer's logic placed near the FIFO.
- The 400 hold buffers were placed for a margin of 0.05 ns on the flow's reading, which put ``u_ingest3/hit_data[310]`` at 0.001 ns where sign-off put it at 0.046 ns. Sign-off's hold after the ECO is +0.118 ns, so most of these buffers were not needed by sign-off's reading.
- The frozen check's except list (``make drb-eco-except``) names 164 registers and ports, behind 328 split halves and no clock gate. The frozen check itself was not run on this layout.
- Not run: sign-off's frozen, structure, clocks and antenna checks, DRC, LVS, IR drop, power, gate-level simulation, equivalence, flat timing and the ECO level's own checks. The whole sign-off of both ECO levels is given by ``make signoff``, not by this record.
