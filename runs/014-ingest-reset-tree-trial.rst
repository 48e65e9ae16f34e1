Ingest: a reset tree built from the placed loads
================================================

The partition's ``rst_n`` reaches 2,624 reset pins and 36 loads ahead of the clock gates' enables. Synthesis buffers it with 6 repeaters, and the timing-driven global placement adds 508 more along its wires, so that the net leaves global placement 17 buffers deep and the routed layout 26 deep (673 buffers). Recovery at the slow corner then depends on where placement puts that chain: a second placement draw (trial 052 of the run table) missed recovery by 0.97 ns after the routed repair, while the kept layout meets it by 0.123 ns.

A trial built the reset network in the placement stage instead. After global placement every repeater on ``rst_n`` was removed, and two trees were built from the placed loads, one for the reset pins and one for the enable logic. Each level splits its loads across the longer side of their box into groups of at most eight and puts a buffer at each group's centre (``sg13g2_buf_4`` at the leaves, ``sg13g2_buf_8`` above them, ``sg13g2_buf_16`` higher up and at the root beside the port). The trees' buffers and nets were held against repair until global routing, because the router leaves a held net unrouted. The trial is commit ae6b666 on a local branch, and it is not merged.

.. list-table:: Depth of the ``rst_n`` network, in buffers from the pin
   :header-rows: 1

   * - Stage
     - Kept flow
     - Trial
   * - after placement
     - 19 (550 buffers)
     - 5 (387 buffers)
   * - after the clock tree
     - 
     - 6 (389 buffers)
   * - after global routing and its repair
     - 
     - 27 (767 buffers)
   * - routed repair, final
     - 26 (673 buffers)
     - 27 (768 buffers)

The tree held through placement and the clock tree, but the global-route stage's repair rebuilt it once its nets were free. That stage buffers every wire over 400 um (``repair_design -max_wire_length``), and the trees' upper nets run from the port to every quarter of the partition, so each got a string of repeaters, and timing repair split the leaves' nets further. The routed layout's worst recovery path runs through 30 buffers, 13 of them behind a leaf buffer whose group held a bank register in a pin channel.

.. list-table:: Sign-off ``--only parasitics,slack,electrical,placement,routing`` and reset timing read on its parasitics and effective constraints
   :header-rows: 1

   * - Figure
     - Kept flow (commit a463742)
     - Trial
   * - setup slack, slow corner
     - +0.022 ns
     - -0.042 ns, 3 ends (``u_bank_allocator/window_select[25]`` to ``g_bank[3].u_bank_port/data_q[0]``)
   * - hold slack, fast corner
     - +0.081 ns
     - +0.082 ns
   * - recovery, slow and fast corner
     - +0.123 ns, +2.257 ns
     - +0.172 ns, +2.242 ns
   * - removal, slow and fast corner
     - +1.684 ns, +0.696 ns
     - +1.425 ns, +0.581 ns
   * - cell area
     - 1,376,890 um2
     - 1,384,500 um2

Recovery and removal were read with the layout program's timer on the final database, sign-off's SPEF of each corner and the effective SDC that sign-off wrote for that corner, one corner a session. The kept flow's figures agree with the recovery and removal paths in sign-off's own reports (+0.1227 ns and +0.6953 ns).

The trial gained 0.05 ns of recovery and lost the partition's setup closure, on a path that has nothing to do with the reset. Removing the enable logic's buffer ahead of global placement changed the placement draw, and the new draw's bank data paths came out 0.064 ns worse at sign-off. The statement of this change allows the kept flow to stay where the tree costs closure, so the flow is unchanged, and the dependence on the placement draw stands as a risk in the integration notes.

A second trial (commit 9044b11 on the same branch) kept the buffer of the enable logic ahead of global placement, so that placement drew as in the kept flow, and held the trees' nets through the global-route stage's repair as well. The trees then kept their depth up to global routing, and the router's repairs on extracted wires took them apart instead:

.. list-table:: Second trial, depth of the ``rst_n`` network and the flow's own slack
   :header-rows: 1

   * - Stage
     - Depth
     - Flow's setup slack, slow corner
   * - after placement
     - 5 (388 buffers)
     -
   * - after global routing and its repair
     - 6 (389 buffers)
     -
   * - filled layout, after the route stage's repair on extracted wires
     - 24 (421 buffers)
     - +0.128 ns
   * - routed repair on sign-off's parasitics
     - 34 (461 buffers)
     - -0.623 ns, recovery from ``rst_n`` to ``g_bank[3].u_bank_port/read_q``

Both repairs on extracted wires buffer the trees' long upper nets for slew, with ``sg13g2_buf_16`` repeaters about 0.11 ns each, and the routed repair's chain to the bank register in the pin channel missed recovery by 0.623 ns. Sign-off was not run on the second trial.

A tree that survives routing would need its nets held through every repair after routing as well, with its upper nets driven and routed so that their slew meets the repairs' margin on extracted wires. That was not tried. No second placement draw was run on the kept flow in this record, so its recovery margin under another draw is known only from trial 052.
