Ingest: a scan enable branch for the SRAM enables
=================================================

Flat timing in ``shift`` missed setup by 2.908 ns on four paths from ``scan_en`` to the SRAMs' ``A_MEN`` inside the partitions (whole sign-off runs at commit b6e1195). The SRAMs take their enable on the falling edge of ``clk_core``, so that path has half the shift period, while every other ``scan_en`` load has a whole one. The enable gates sat at the end of a ``scan_en`` tree up to 37 buffers deep, 8.4 ns from the partition's pin (run record "Ingest: two trials on the scan enable tree").

The four gates that hold the SRAM enables off now hang on a buffer of their own at the root of the tree. The routed repair adds it after its timing repair, finds the gates by tracing back from each ``A_MEN`` to the input whose fan-in starts at ``scan_en``, and repairs only slew and load after the edit. The rest of the partition stays as it was: 2 cells were added, 41 resized (as before) and 90 nets rerouted. At the functional period, half a cycle from the launching edge, which is stricter than ``shift``, the flow reports the four paths with slack of +0.291 to +0.465 ns.

The first form of the edit walked back from ``A_MEN`` through buffers only, and took any gate input whose fan-in included ``scan_en``. At banks 2 and 3 an inverter stands between the gate and ``A_MEN``, so the edit moved that inverter's input onto the branch, and those enables followed ``scan_en`` alone. Timing and flat timing could not see it. Sign-off's equivalence and RTL checks in the clean-checkout run of commit a1bad28 did::

   fail macros: 2 of 1136 macro inputs differ from the synthesised netlist: g_bank[3].u_bank_port.u_sram.u_memory/A_MEN, g_bank[2].u_bank_port.u_sram.u_memory/A_MEN

The edit now walks back through buffers and inverters to the gate where the tree joins the enable, and counts the inversions of every tree net from the root, since the repairs built parts of the tree from inverter pairs. Each polarity that a gate needs gets a branch of its own (all four gates sit on non-inverted nets, so one branch was made). The same clean-checkout run showed that the top's routed repair did not list the partition's typical and fast views among its prerequisites, so sign-off's extraction stopped where they had not been copied yet. Both are fixed, and that run was stopped.

Two other ways were tried first and dropped:

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
   * - branch made at placement, partition placed and routed again
     - the new draw of placement built the ``rst_n`` tree as a longer chain, and reset recovery missed by 0.97 ns after the routed repair (0.29 ns of slack before)
   * - branch made in the routed repair ahead of its timing repair, with the enables' setup timed
     - the repair started at -0.171 ns on ``A_MEN`` and added 571 buffers and resized 1,527 cells; sign-off then found a ``sg13g2_buf_1`` driving 355 fF (300 allowed) and no parasitics on the branch net, whose name equalled its buffer's

Once the top was built again on the partition's new views, it met its own sign-off (+0.159 ns), but flat timing missed by 0.315 ns in ``func`` from chain 1's last flop in ``u_ingest0`` to ``scan_out[1]``. The view, written on the flow's own extraction, gave that output's clock-to-output about 0.45 ns earlier than sign-off's wires. The timing views of the partition, at the frozen and the ECO level, are now written on sign-off's extraction of the final layout (``signoff run --only parasitics``) with the cells' Liberty that sign-off reads. The top's flow then repaired that path.

.. list-table:: Before and after (sign-off ``--only parasitics,slack,electrical`` and flat timing on the same parasitics)
   :header-rows: 1

   * - Figure
     - Commit b6e1195
     - Commit c28e753
   * - partition setup and hold slack
     - +0.022 ns, +0.081 ns
     - +0.022 ns, +0.082 ns
   * - top setup and hold slack
     - +0.509 ns, +0.127 ns
     - +0.213 ns, +0.097 ns
   * - flat ``shift`` setup into the partitions
     - -2.908 ns, 4 ends
     - +4.531 ns
   * - flat ``func`` setup out of the partitions
     - passed
     - +0.492 ns
   * - flat ``func`` setup on ``clk_core``
     - passed
     - +0.089 ns
   * - flat hold, fast corner, worst
     - passed
     - +0.082 ns

Not run in this record: the whole sign-off runs and the ECO levels, which follow in the release record. The top's own timing views are still written on the flow's extraction.
