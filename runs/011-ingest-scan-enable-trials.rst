Ingest: two trials on the scan enable tree
==========================================

Flat timing in ``shift`` missed setup by 3.92 ns on four paths from ``scan_en`` into the partitions, at the clean-checkout run of commit c032f4a. Each ends on an SRAM's ``A_MEN``, which the SRAM wrapper holds off while ``scan_en`` is high. The SRAMs capture on the falling edge of ``clk_core``, so at the shift period of 40 ns the enable has 20 ns from the launching edge, of which the interface gives the port 10 ns. The top's spine took 4.5 ns of the rest and the partition 8.4 ns::

   12.76 ns  scan_en (in), after 10 ns of external delay
   17.23 ns  u_ingest0 scan_en pin, after the top's buffers
   25.68 ns  u_ingest0/g_bank[2].u_bank_port/u_sram/u_memory/A_MEN, required at 21.76 ns

In the partition ``scan_en`` drives 9,096 pins through 2,199 buffers up to 37 deep. Placement's setup repair strung 1,667 of them at the functional period, and from the tree on the flow has no setup check on ``scan_en``, so later repairs only added wire and slew buffers. The partition's own sign-off holds ``scan_en`` constant in both modes, and its timing view carries no arc from it, so only flat timing sees this path.

Both trials were built in a folder of their own from the partition's placement of run record 009 and judged by sign-off's slack and electrical checks and by flat timing with the top of run record 008.

.. list-table::
   :header-rows: 1

   * - Trial
     - ``scan_en`` tree
     - Partition sign-off, slow corner
     - Flat timing, ``shift``
   * - as built (run record 009)
     - 2,199 buffers, 37 deep
     - setup +0.022 ns
     - -3.99 ns
   * - no setup check on ``scan_en`` in placement either
     - 1,430 repair buffers left at placement, 45 deep after global route
     - not run
     - not run
   * - tree rebuilt by location at the clock tree stage, eight loads a buffer, kept from timing repair
     - 1,301 buffers in 4 levels, sized down to ``sg13g2_buf_1`` by the repairs
     - setup -0.279 ns on 38 ends (``cfg_addr`` into the configuration read-back), recovery -0.005 ns
     - -8.27 ns

The first trial was stopped after global route, since the chains were as deep as before. In the second the tree had the right shape, but with no timing check the repairs gave it the smallest buffers, and the path grew to 17 ns. Its first sign-off extraction also lost every tree net, because each net had the name of its buffer. Both trials were dropped, and the partition of run record 009 stays. Flat timing's ``shift`` miss stays in the pending list. The next step is to time ``scan_en`` in the partition's flow against the share of the shift-mode budget that the top leaves, about 4.8 ns from the partition pin to the SRAM enables, so that repair sizes the tree for it.
