Top: register reset kept off what the core domain samples
==========================================================

``rst_reg_n`` alone cleared the core side of the register handshake through its own reset synchronizer (``u_handshake_reset``), asynchronously and between two ``clk_core`` edges. The register block, which only the core reset clears, samples that side's ``request``, ``request_write``, ``request_address`` and ``request_data`` through its address decode at the next edge. The clear reaches those flops and the decode at different times, through the reset net's skew, the clear-to-output delay and the decode depth, about a nanosecond along the spine. A register reset in the cycle in which ``request`` is high could therefore load ``RESERVE`` 0 into all four partitions while the top's copy kept its value, or write a curve entry partly cleared or at another index. A zero-delay simulation clears every flop at the same instant and cannot show it.

Change
------

The RTL of commit a53779f keeps every asynchronous clear of one reset away from flops that a register outside that reset samples, with a synchronizer between where that is not possible (specification, section Resets):

* ``rst_reg_n`` clears ``reg_ack`` and ``reg_rdata`` at once, and reaches the port's state machine as data through a two-flop synchronizer (``u_reg_up_sync``), at the third or fourth ``clk_reg`` edge. The request toggle and the held request are cleared only by the core reset, through a new synchronizer of ``rst_core_n`` on ``clk_reg`` (``u_reg_core_reset``). The core side of the handshake is cleared by the core reset alone, and its ``pending`` flag went with the handshake's own synchronizer. An access handed to the core domain completes there, and the port starts the next one only once the response toggle matches the request toggle.
* The same pattern was found on the link. A link reset clears several bits of the read pointer of ``link_fifo`` at once, and a mix of old and new bits could pass the write side's synchronizer one cycle before ``link_up`` falls. The write side now takes the pointer through one more register (``read_gray_delayed``).

Test
----

The bench's ``reset_reg`` run (commit f15512e) cuts 16 writes, to ``RESERVE`` and to curve entries of all four partitions, with ``rst_reg_n`` falling in steps of an eighth of a ``clk_core`` period, two to four periods after the ``clk_reg`` edge that takes the request. The make builds bind ``reg_block_monitor`` into the top, which fails the run when an input of the register block changes between ``clk_core`` edges outside a core reset. On the RTL of commit 5bddbce the run fails::

   ERROR 50572.4 ns: register block inputs changed between clk_core edges, request 0 write 0 address 000 data 0000, before 1 1 065 be88
   reset_reg: 9 of 16 cut writes reset with the core side's request high
   register block inputs: 9 register resets with request high, 42 changes between clk_core edges
   BENCH FAIL

On commit f700b01 it passes, with 9 of the 16 cuts inside the request cycle and no change between edges. ``make bench`` passes 12 of 12, ``make bench-32`` 6 of 6, and the random-start reset runs at seeds 1 to 3 and the four-state smoke run pass. The monitor binds into the design, so sign-off's own bench and the gate simulations run without it, and the ``link_fifo`` pointer change is not covered by any test: a zero-delay simulation cannot produce a mixed pointer value.

Layout
------

The partition does not change. Its rebuild on this machine gave views identical to those committed from commit cad11f5. The top was built again from synthesis on the new RTL, with the register port's new synchronizers in the north spine group beside it (commit f700b01), and its kit-update ECO taken again on that layout, on the partition's ECO views.

.. list-table:: Top, sign-off's parasitics, slow corner setup and fast corner hold in ns
   :header-rows: 1

   * - Layout
     - Setup
     - Hold
     - Ends below 0
   * - commit cad11f5 (run 085)
     - -0.143
     - +0.079
     - 28, hit inputs into the partitions
   * - commit f700b01
     - -0.061
     - +0.098
     - 2, ``hit_data[372]`` and ``hit_data[1012]`` into partitions 1 and 3

The two misses are the known budget of the hit inputs (``signoff/pending``, drb:slack): the input arrives 3.75 ns after the top's mean register arrival (3.77 ns), passes one port buffer and its wire (0.146 ns), and the partition pin asks 1.427 ns of setup behind a clock that the top's tree brings there at 0.95 ns.

The top's gate simulation had failed from random start states, where the partitions, simulated as RTL, kept their start state until the first clock edge and ``drain_reader``'s ``capture_two_after_read`` assertion judged it. The bench now holds ``scan_en`` high until 0.5 ns, which gives every reset synchronizer output a falling edge before the first clock (commit 0dbaafc). ``signoff run --only gatesim`` then passed 24 of 24.

Sign-off
--------

The partition's whole run (row 087) was needed first on this machine. Without a run of its own that had judged the partition's GDS, the top's run (row 086) checked the partitions flattened: LVS stopped at the partition, and DRC found 16,384 off-grid Metal1 pin shapes, which lie inside the SRAM macro's own cells (``RM_IHPSG13_1P_BLDRV``, ``RSC_IHPSG13_WLDRVX8``, ``RSC_IHPSG13_CBUFX8``) and which the kit's SRAM view holds as it is delivered. With the partition judged, the top's run treats it as a checked black box.

.. list-table:: Whole sign-off runs with ``--record``
   :header-rows: 1

   * - Level
     - Row
     - Verdict
     - Figures
   * - ``ingest``, layout of commit cad11f5
     - 087
     - open on the port-register skew (0.559 ns), 29 passed
     - setup +0.076 ns, hold +0.097 ns, 26.2 mW, mutants 28 of 30 and 20 of 20
   * - ``drb``, layout of commit f700b01
     - 088
     - open on slack (2 ends) and levels, 29 passed
     - setup -0.061 ns, hold +0.098 ns, IR 0.053%, 113.7 mW, mutants 30 of 30 and 18 of 20
   * - ``ingest_eco``
     - 089
     - fails on the port-register skew alone (0.548 ns), 30 passed, frozen check 0 changes
     - setup +0.083 ns, hold +0.098 ns, IR 0.092%, 26.5 mW, mutants 28 of 30 and 20 of 20
   * - ``drb_eco``
     - 090
     - fails on levels alone, which follows from the partition ECO level, 31 passed, frozen check 0 changes
     - setup +0.029 ns, hold +0.111 ns, IR 0.054%, 115.4 mW, mutants 30 of 30 and 18 of 20

The pending rows of the two ECO levels were added after their runs had started, so those runs end in FAIL rather than OPEN. ``make own-checks`` and ``make own-checks-eco`` pass on these runs: scan shift through every chain (each partition chain 1,113 or 1,114 flops, chains 32 and 33 1,650, chain 34 61 and chain 35 71 at the frozen level), the four-state check, flat timing (worst setup +0.074 ns and hold +0.041 ns at the frozen level, +0.111 ns and +0.075 ns at the ECO level) and the targets that sign-off does not measure, no banned cell among them.

The top's ECO level meets the setup that its frozen level misses at the two hit inputs, because the partition's ECO view asks 0.788 ns of setup at ``hit_data[52]`` at the slow corner against 1.434 ns in its frozen view. The cause of that difference between the views was not traced. Flat timing, which reads no view, meets the paths into the partitions by 0.400 ns and 0.436 ns.

Not run: the clean-checkout run with the release bars, and any test of the link FIFO's added register, which a zero-delay simulation cannot reach. ``make bench`` took 40.0 s beside a sign-off run at 8 threads, over its 40 s budget by under a millisecond, and 27 s on a less loaded machine.

