Top: ECO for the kit update on the trial layout
===============================================

The ECO stages (``make drb-eco``) ran on a copy of the signed-off top layout (run record 004), given as ``DRB_ECO_START`` and ``DRB_ECO_START_DEF``, with the partition views of the partition's ECO (run record "Ingest: ECO for the kit update on the trial layout"). The swap timed the frozen top with the partition views it was built with (``DRB_ECO_START_PARTITION``). Sign-off was run by groups only.

Swap and repair
---------------

The frozen top holds 2,434 ``sg13g2_buf_1``, 598 ``sg13g2_inv_1``, 114 ``sg13g2_a221oi_1`` and no delay cell. The buffers and inverters take the next size in place, and the ``sg13g2_a221oi_1`` are split by their least-slack input::

   swap: 53 sg13g2_a221oi_1 split into sg13g2_a22oi_1 + sg13g2_nor2b_1
   swap: 61 sg13g2_a221oi_1 split into sg13g2_a21o_1 + sg13g2_a21oi_1

Legalization moved 1,346 cells and the router rerouted 5,751 nets, with no violation and no antenna fault. The top's own paths kept their slack at the new capacitance (+0.920 ns on sign-off's wires after the swap), so the routed repair changed nothing. The repair on sign-off's wires added 19 hold buffers (``sg13g2_buf_2``): four on ``hit_ready`` ports, twelve on scan inputs of the hit counters, the drain pipelines and the link FIFO, and three on nets into the partitions. Paths from the hit inputs keep 0.116 ns of hold at the fast corner in the top's own timing.

Result
------

The frozen top was timed by sign-off at the new capacitance with the partition views it was built with (``make drb-eco-before``). Every slack item passed there, because those views still describe the partition at the old capacitance.

.. list-table:: Sign-off slack of the top's own paths in ns
   :header-rows: 1

   * - Check
     - Frozen layout at the new capacitance
     - After the ECO
   * - setup, func, slow
     - +0.775
     - +0.873
   * - setup, func, fast
     - +2.932
     - +2.958
   * - setup, shift, slow
     - +1.703
     - +1.641
   * - hold, func and shift, slow
     - +0.342
     - +0.357
   * - hold, func and shift, fast
     - +0.098
     - +0.107

Sign-off on the final layout (``--only frozen,slack,electrical,structure,clocks,antenna``)::

   PASS  structure    7 of 7 items passed, 17 s
   PASS  antenna      1 of 1 items passed, 44 s
   FAIL  frozen       3 of 4 items passed, 49 s
           fail logic: 105 changes: u_drain_arbiter.acked_count[0] (its logic differs from
           u_drain_arbiter._0931__inner.Y on), ...
   PASS  electrical   19 of 19 items passed, 55 s
   FAIL  slack        47 of 48 items passed, 56 s
           fail min_period/func/slow_1p08V_125C: -0.23601 ns (at least 0), u_ingest0/clk_core;
           4 of 4 endpoints miss, by 0.944 ns in all
   PASS  clocks       22 of 22 items passed, 503 s

The frozen check counted 247 cells added, 114 removed, 3,033 resized, 1,347 moved and 6,343 nets rerouted. Pins, pin order and outline are unchanged, the four partitions did not move, and the pin order file equals the frozen one. The minimum period that fails is the partition view's own, which carries the partition's setup miss of 0.319 ns into the top.

Flat timing
-----------

``make flat-timing-eco`` timed both levels flat on the netlists and parasitics of the two sign-off runs above (``ECO_TOP_RUN``, ``ECO_PARTITION_RUN``), with the variant's Liberty. It passes in shift mode and at the fast corner, and misses setup at the slow corner inside the partitions only::

   func  slow setup clk_core                        -0.333 ns     404 failing  MISS
   func  slow setup into partitions                  0.742 ns       0 failing  ok
   func  fast hold into partitions                   0.149 ns       0 failing  ok
   func  fast hold out of partitions                 0.251 ns       0 failing  ok

Hold from the hit inputs into the partitions reads 0.149 ns flat, against 0.150 ns for the frozen design (run record 004).

Own checks of the ECO level
---------------------------

On the final netlists of both levels, ``make scan-shift-eco`` shifted every chain clean (``ingest: PASS 8 chains``, ``drb: PASS 36 chains``), and ``make x-check-eco`` ran the bench's smoke test on the two netlists from unknown in four states (``test smoke: 16 frames, 62 hits sent, 0 errors``, ``1 passed, 0 failed``). The banned-cell item of the targets check, called directly on both netlists, found none. The whole ``targets-check-eco`` was not run, since its IR items need whole sign-off runs.

Open points
-----------

- The top closes only once the partition does. Its views must then be written again and this ECO rerun.
- The frozen logic item fails on the registers behind split ``sg13g2_a221oi_1`` cells, as in the partition.
- Not run: the whole sign-off, DRC, LVS, IR drop, power, sign-off's gate-level simulation and the whole targets check of the ECO level.
