First synthesis
===============

The first synthesis of both levels at full size, at the slow corner (1.08 V, 125 C) against the ``clk_core`` period of 8.333 ns, with registers kept as written. The partition was synthesized with its SRAMs as macros, and the top with the partition as a black box (``make ingest-synth drb-synth``, commit 3b573a1).

.. list-table:: Totals
   :header-rows: 1

   * - Level
     - Cells
     - Registers
     - Cell area (um2)
     - Planned cells
   * - ``ingest``
     - 27,842
     - 5,013
     - 462,060
     - 16,000 (estimate 19,100)
   * - ``drb``, own logic
     - 14,865
     - 3,426
     - about 265,000
     - 10,000 (estimate 8,700)

The partition's cell area is below the plan's 515,000 um2, but its count is 45% above the estimate because most of its cells are small. The top's count is 70% above its estimate, almost all of it in the hit counters.

.. list-table:: Cells by unit, with unit borders kept
   :header-rows: 1

   * - Unit
     - Cells
     - Planned
   * - ``compressor`` (8)
     - 11,367
     - 9,800
   * - ``bank_allocator``
     - 3,362
     - 1,500
   * - ``port_fifo`` (8)
     - 3,075
     - 1,600
   * - ``slice_table``
     - 2,237
     - 1,200
   * - ``write_crossbar`` and ``bank_port`` (4)
     - 2,445
     - 2,000
   * - ``hit_port`` (8)
     - 1,565
     - 1,000
   * - ``page_allocator``
     - 1,526
     - 600
   * - ``drain_reader``
     - 877
     - 600
   * - ``partition_regs``
     - 424
     - 300
   * - ``curve_table``
     - 375
     - 500
   * - partition glue and fan-out buffers
     - 1,363
     -
   * - ``hit_counters`` (4)
     - 10,547
     - 3,800
   * - ``link_fifo``
     - 1,251
     - 800
   * - ``drain_arbiter``
     - 1,022
     - 600
   * - drain pipeline (4)
     - 912
     - 700
   * - ``reg_block``
     - 464
     - 600
   * - ``reg_port``
     - 407
     - 300
   * - ``framer``
     - 359
     - 400

The unit figures come from a synthesis with unit borders kept, which adds about 800 cells in the partition against the flow's synthesis, where units are optimized across their borders.

The hit counters need 2,048 flip-flops and about three cells a bit for the incrementers, so the plan's 3,800 cells could not hold them. Each counter is split into two 16-bit halves, each behind its own clock gate, because a 32-bit ripple increment missed ``clk_core`` by 0.54 ns. The allocator is larger than planned because it serves two slices a cycle with all eight FIFO heads ranked in one cycle.

Neither count is padded or cut. ``N_SLICES`` stays 16: 32 slices would add slice-table entries and comparators and move the count further from the plan. The planned sizes are corrected in the specification from these counts, and the partition outline was sized from the synthesized area.
