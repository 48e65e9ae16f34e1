Ingest: local reset registers on the installed kit's Liberty
============================================================

The partition's core reset was rebuilt in the RTL as eleven local reset registers, each a single flip-flop that ``rst_n`` clears and the next ``clk_core`` edge releases, and each driving at most 366 loads (specification, section Partition reset network). At the same time every stage of the flow and sign-off went over to the installed kit's cell Liberty, revision 0.1.4. On the release 1.0 layout, sign-off with 0.1.4 misses setup by 0.173 ns at 99 ends (``u_bank_allocator/window_select[23]`` to ``g_bank[3].u_bank_port/data_q[59]``), and recovery from ``rst_n`` through its 26-deep chain is +0.053 ns.

The new RTL was taken through the partition flow on two placement draws (the placer's seed 1 and 2), each to the routed repair, and timed by ``signoff run signoff/ingest.toml --only parasitics,slack,electrical``. Three layouts of each draw were built before the flow of run 3 was kept, and run 4 took it into the outline of the second freeze.

Run 1: registers where placement puts them
------------------------------------------

With the flow unchanged apart from the Liberty, placement put each local register among its loads, and ``rst_n`` kept its budget of half the period. The partition's own repair on sign-off's wires then met its own slack, but sign-off did not.

::

   seed 1  fail setup/func/slow_1p08V_125C: -0.28283 ns, cfg_addr[4] to u_partition_regs/cfg_rdata[6]; 23 ends
           fail slew: g_bank[1].u_bank_port/u_sram/u_memory/A_BM[46] 0.7389 ns (at most 0.5952)
   seed 2  fail setup/func/slow_1p08V_125C: -0.2565 ns, g_bank[2] A_DOUT[28] to u_drain_reader/drain_data[28]; 61 ends
           recovery rst_n to g_reset_slices[1].u_reset/released: +0.410 ns

The slew misses were on tie nets. The route stage's repair on extracted wires added 51 tie cells (``RSZ-9912``) and legalized one 430 um from the SRAM mask pin that it holds, so the route stage now holds ties and their nets before that repair, as the routed repair already did. The recovery from ``rst_n`` was the old fault on a smaller net: the eleven registers sit up to 1.4 mm from the pin on the east edge, and repair strung 20 small buffers (3.1 ns) along the way, within the 4.167 ns that ``rst_n`` had.

Run 2: registers beside the ``rst_n`` pin
-----------------------------------------

The registers were then held beside the pin through global placement, so that ``rst_n`` stayed short and each register had a whole cycle to its loads.

::

   seed 1  fail recovery/func/slow_1p08V_125C: -0.016557 ns, g_reset_slices[2].u_reset/released to u_slice_table/g_open[9].valid_p
           fail setup: -0.1359 ns, the same register to u_slice_table/g_chain[10].u_clock_gate GATE
   seed 2  recovery +1.156 ns; fail setup -0.1311 ns, count_slice[3] to u_slice_table/count_value[12]

The long nets moved to the registers' own outputs. In seed 1 the slice group 2 net ran 700 um north along the column's east margin, and the repairs built it 46 buffers deep (4.1 ns before it reached the slice table), because every repair stage adds slew repeaters to a long net in series with those of the stage before. Placement beside the pin was taken back.

Run 3: registers among their loads, ``rst_n`` budgeted from the top
-------------------------------------------------------------------

The registers were left to placement again, so that their nets stay inside their groups, and ``rst_n`` was given the budget that the top actually needs. It comes from the top's core reset synchronizer at the centre of the spine, at most about 1.7 mm from a partition's pin, so the top keeps 2.5 ns and the partition the rest of the period (``constraints/ingest_func.sdc``, and a port entry of its own in the partition's sign-off configuration). Flat timing checks the split.

.. list-table:: Sign-off on the two draws of run 3, six threads
   :header-rows: 1

   * - Figure
     - Seed 1
     - Seed 2
   * - setup, slow corner
     - -0.052 ns at 11 ends (``u_drain_reader/read_slice[3]`` to ``g_bank[1].u_bank_port/address_q[1]``)
     - +0.082 ns
   * - hold, fast corner
     - +0.064 ns
     - +0.099 ns
   * - recovery, slow and fast corner
     - +1.268 ns, +4.683 ns
     - +1.312 ns, +3.883 ns
   * - removal, slow and fast corner
     - +0.748 ns, +0.268 ns
     - +0.753 ns, +0.258 ns
   * - wire capacitance, slow corner
     - 1,543 pF
     - 1,228 pF
   * - electrical
     - pass
     - pass

The flow's default of four threads gave the same layout as six for seed 2, stage by stage from synthesis to the final DEF and netlist, so the figures above stand for the kept flow. Seed 1 was built again at four threads as the second draw (``make ingest-draw``). Both draws meet recovery by well over the 0.833 ns asked for. Seed 2 places the partition with 20% less wire, and meets setup, so the flow keeps seed 2 (``place_seed`` in ``flow/ingest/settings/place.tcl``), and ``make ingest-draw`` builds seed 1 as the second draw.

The depth of each local reset net of seed 2, in buffers from its register through the gate that holds it inactive in shift, as the floorplan check reports it:

.. list-table::
   :header-rows: 1

   * - Net
     - Loads
     - After global placement
     - Final
   * - ``g_reset_slices[0..3].u_reset``
     - 321, 308, 308, 308
     - 9, 6, 10, 7
     - 14, 11, 13, 14
   * - ``u_reset_allocator``
     - 257
     - 6
     - 16
   * - ``u_reset_curve``
     - 366
     - 10
     - 28
   * - ``u_reset_lanes01``, ``23``, ``45``, ``67``
     - 32 each
     - 3, 3, 4, 6
     - 3, 4, 8, 16
   * - ``u_reset_pairing``
     - 200
     - 7
     - 15
   * - ``rst_n``
     - 11
     - 0
     - 24

``rst_n`` gains its buffers from hold repair, since its input has no minimum delay and the removal check at the local registers wants it later than their clock.

Run 4: the outline of the second freeze
---------------------------------------

The whole sign-off of run 3's seed 2 passed every check but one goal: the die area was 3,678,800 um2 against at most 3,676,000. The flow had derived the die width from the new netlist's area (1,567.20 um, three sites wider than the frozen 1,565.76 um), and the top grew with it to 3,425.28 x 5,137.92 um, over its own goal. The partition's die width is now held at the frozen value, and the flow reports the width that the area alone would give (1,567.36 um, 52.1% expected utilization in the frozen outline). Both draws were built again.

.. list-table:: Sign-off on the two draws of run 4, ``--only parasitics,slack,electrical``
   :header-rows: 1

   * - Figure
     - Seed 2, kept
     - Seed 1, second draw
   * - setup, slow corner
     - +0.076 ns
     - -0.190 ns at 13 ends (``cfg_addr[3]`` to ``u_partition_regs/cfg_rdata[0]``)
   * - hold, fast corner
     - +0.097 ns
     - +0.086 ns
   * - recovery, slow and fast corner
     - +1.722 ns, +4.034 ns
     - +0.094 ns, +3.419 ns
   * - removal, slow and fast corner
     - +0.684 ns, +0.246 ns
     - +0.656 ns, +0.222 ns
   * - wire capacitance, slow corner
     - 1,278 pF
     - 1,614 pF
   * - electrical
     - pass
     - pass

The kept draw meets recovery by twice the 0.833 ns asked for. The second draw does not. Its worst recovery path runs from ``rst_n`` to ``u_reset_curve/released``, which placement put 1.3 mm from the pin, through 36 buffers, many of them ``sg13g2_buf_1`` on nets of 3 to 5 fF. Those are hold repair's: ``rst_n`` has no minimum input delay, so the removal check at the local registers wants it later than their clock, and the padding added at the fast corner costs three times as much at the slow one. Of the local nets of that draw, ``u_reset_allocator`` to ``g_bank[0].u_bank_port/read_q`` also stays under 0.833 ns, at +0.782 ns, and the rest meet it by 1.05 ns and more. A minimum input delay for ``rst_n`` taken from the top's synchronizer, or a local register for the curve table placed nearer the pin, are the next steps, and the miss stands in the pending list.

Sign-off read ``/opt/pdk/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib`` (revision 0.1.4) and the SRAM's Liberty in every timing session of these runs (``timing/MODE/CORNER/sta.tcl``).
