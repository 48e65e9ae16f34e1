Ingest: ECO for the kit update on the trial layout
==================================================

The ECO stages (``make ingest-eco``) ran on a copy of the signed-off partition layout (run record 006), given as ``INGEST_ECO_START`` and ``INGEST_ECO_START_DEF``, with the kit variant that ``make kit`` builds. Sign-off's frozen check took the same copy through ``-D frozen_start``. Sign-off was run by groups only, so the verdicts below are partial.

Swap
----

The frozen layout holds 7,326 ``sg13g2_buf_1``, 3,420 ``sg13g2_inv_1``, 424 ``sg13g2_a221oi_1`` and no delay cell. The buffers and inverters take the next size in place. Each ``sg13g2_a221oi_1`` is split in two, in the form that gives its input with the least setup slack a single stage::

   swap: 194 sg13g2_a221oi_1 split into sg13g2_a22oi_1 + sg13g2_nor2b_1
   swap: 230 sg13g2_a221oi_1 split into sg13g2_a21o_1 + sg13g2_a21oi_1

Both forms are proved equal to the removed cell by ``make eco-split-proof``. A first trial put every instance into the ``sg13g2_a22oi_1`` form, where the four product inputs pass the and-or-invert and the inverted input of the nor. On the crossbar paths that cost about 0.2 ns, and sign-off read the swapped layout at -0.582 ns, against -0.403 ns with the choice by slack.

Legalization moved 5,418 of the swapped cells, by 0.9 um on average, while every other cell stayed locked. The router rerouted 16,711 nets and ended with no violation and no antenna fault.

Repair
------

Sign-off extracts the slow corner with its maximum wires. On the same layout these carry 12 % more capacitance than the router's own extraction (0.514 against 0.457 pF on the drain reader's longest pocket net), and the routed repair read +0.117 ns where sign-off read -0.332 ns. The routed repair therefore extracts with rules scaled by 1.12, aims for a setup margin of 0.3 ns and may move the clocks of late registers. On one trial layout the scaled rules read -0.156 ns where sign-off read -0.332 ns, with the same worst ends. It resized 200 cells, moved 948 and added one buffer.

A repair of setup on sign-off's own parasitics was tried after it and dropped. It prices every net that it touches as a rough estimate, and on two layouts it moved sign-off's slack from -0.432 to -0.223 ns and from -0.332 to -0.414 ns. That stage now repairs only slew, capacitance and hold on sign-off's wires. It added 16 hold buffers (``sg13g2_buf_2``): three on ``hit_ready[4..6]``, six on scan inputs (``SCD``) of port registers and seven on data inputs of compressor and port FIFO registers in the west lanes. No hold buffer was needed at the SRAMs, whose data and mask pins keep 3.47 ns of hold at the slow corner and 3.86 ns at the fast one. Paths from the hit inputs keep 0.191 ns at the fast corner.

Result
------

.. list-table:: Sign-off slack in ns, slow corner with maximum wires, fast corner with minimum wires
   :header-rows: 1

   * - Check
     - Frozen layout at the new capacitance
     - After the swap
     - After the ECO
   * - setup, func, slow
     - -0.361 (96 ends, -8.76 in all)
     - -0.403
     - -0.319 (101 ends, -5.47 in all)
   * - setup, func, fast
     - +2.142
     -
     - +2.101
   * - setup, shift, slow
     - +7.430
     -
     - +7.181
   * - hold, func and shift, slow
     - +0.292
     -
     - +0.319
   * - hold, func and shift, fast
     - +0.102
     -
     - +0.095
   * - worst crossbar path (port FIFO to bank register)
     - -0.361
     -
     - -0.198
   * - cells over their capacitance limit
     - 2
     -
     - 0

Sign-off on the final layout (``--only frozen,slack,electrical,structure,clocks,placement,routing,antenna``)::

   PASS  placement    3 of 3 items passed, 28 s
   PASS  structure    7 of 7 items passed, 30 s
   PASS  antenna      1 of 1 items passed, 90 s
   PASS  electrical   19 of 19 items passed, 124 s
   FAIL  slack        41 of 42 items passed, 125 s
           fail setup/func/slow_1p08V_125C: -0.31904 ns (at least 0), g_bank[1].u_bank_port/u_sram/u_memory/A_DOUT[38]
           to u_drain_reader/drain_data[38]$_DFFE_PP_/D; 101 of 10734 endpoints miss, by 5.466 ns in all
   FAIL  frozen       3 of 4 items passed, 127 s
           fail logic: 1756 changes: g_bank[0].u_bank_port.address_q[0] (its logic differs from _09490__inner.Y,
           _09518__inner.Y and 11 more on), ...
   PASS  clocks       10 of 10 items passed, 271 s

The frozen check counted 865 cells added, 424 removed, 10,937 resized, 6,260 moved and 20,038 nets rerouted. Pins, pin order and outline are unchanged, and the SRAMs did not move. The pin order file equals the frozen one.

Open points
-----------

- Setup misses by 0.319 ns. The worst path is the drain reader's read of bank 1: an ``sg13g2_buf_2`` behind the SRAM output drives 447 fF (1.01 ns), and a pocket net of 694 fF round the SRAM column adds 1.36 ns of wire. The frozen routed repair put repeaters at the column's west corners only where the far end read over 2.0 ns, so these nets need the same treatment at the new capacitance. The crossbar paths into the bank registers miss by up to 0.198 ns.
- The frozen logic item fails on every register whose cone holds a split ``sg13g2_a221oi_1``, since sign-off allows only sizes, buffers, inverter pairs, clones and pin swaps. The split is proved by ``make eco-split-proof``, but the configuration lists no exception yet, because the check names the 1,756 registers and not the split cells (``except = ["*_inner", "*_outer"]`` matched nothing).
- Not run: the whole sign-off, DRC, LVS, IR drop, power, sign-off's gate-level simulation and equivalence. Flat timing and the ECO level's own checks are in the top's ECO record.
