Ingest: layout of the revised write path at the second freeze
=============================================================

The partition was laid out on the revised RTL as merged on main (commit 72b428a), with the corrected reserve rule and the window read by columns. Unlike the first layout of the revision (run record 008, RTL of commit 6ec4636), it did not route. Global routing began with 40,106 tracks of overflow, left 1,656 overflowing edges after its extra iterations, and its repair took setup from -0.683 ns after the tree to -3.19 ns. The routed repair ended at -3.106 ns, so that layout was not taken further.

Two faults were behind it. The count query had lost its per-slice sums with the free-row credit, so the path from the ``count_slice`` pins, which arrive half a period late, ran through the multiplexer and then four fill decoders and an adder. It missed by 0.517 ns after placement, the only failing ends there. And 1,498 of the 1,656 overflowing edges were horizontal, at y 1,050 to 1,350 um and x 600 to 1,500 um, which is the central band between banks 1 and 2 and its west mouth. The band carries the pins toward the top and the drain reader's wires across the column on Metal5 and Metal3.

The per-slice sums were put back ahead of the multiplexer (commit bba4448), a restructuring proved equal to the module it replaces and run through the whole bench. The band was widened from 185 um to 260 um (commit ecbe957). The core had about 900 um of height beside the column, so the outline stayed as derived.

Run A had both changes. The first routes overflowed by 30,470 tracks, the final global route left 164 edges with one or two tracks over, and detailed routing ended with no violation. The routed repair stopped at -0.002 ns, on the path from ``rst_n`` to the enables of the curve table's clock gates. These gates open during reset, so ``rst_n`` also feeds 34 gates ahead of clock gate enables, with the spine's budget of half the period. Synthesis had hung them deep in the asynchronous reset tree, about twenty buffers from the pin::

   Startpoint: rst_n (input port clocked by clk_core)
   Endpoint: u_curve_table/g_entry[9].u_clock_gate/u_cell
                              4.166    6.141 v input external delay
   ...  (23 buffers)
                                       9.885   data arrival time
                                       9.294   data required time
                                      -0.591   slack (VIOLATED)    (after global route)

Run B gives those 34 loads a buffer of their own on the port's net before global placement (commit 53d81c4). Placement then improved to -0.038 ns, the last failing ends were the count query's, and the routed repair ended with +0.186 ns of setup and +0.113 ns of hold on sign-off's parasitics, with 13 cells added.

.. list-table:: Flow slack in ns, setup at the slow corner and hold at the fast (sign-off's parasitics at the routed repair)
   :header-rows: 1

   * - Stage
     - Before (72b428a)
     - Run A (ecbe957)
     - Run B (53d81c4)
   * - placement, after repair
     - -0.517
     - -0.138
     - -0.038
   * - clock tree, after repair
     - -0.683
     - -0.178
     - -0.196
   * - global route, first routes' overflow
     - 40,106 tracks
     - 30,470 tracks
     - 29,468 tracks
   * - global route, edges left over
     - 1,656
     - 164
     - 140
   * - global route, after repair
     - -3.191
     - -0.320
     - -0.410
   * - detailed route
     - -3.552
     - -0.320
     - +0.124
   * - routed repair, before
     - -4.013
     - -0.702
     - -0.067
   * - routed repair, after
     - -3.106 / +0.093
     - -0.002 / +0.087
     - +0.186 / +0.113

Run B's die is 1,565.76 x 2,347.38 um, with 51.0% utilization after global placement, 54.5% after the routed repair, and 1,376,890 um2 in 98,330 cells with the clock tree, repeaters and ties. Detailed routing and the routed repair left no DRC or antenna violation.

The allocator loop was timed on run B's routed layout with sign-off's slow parasitics, from and to its registers alone (the slice table's open pages, fill counts and valid bits, and the bank allocator's window). Its worst path runs from ``u_bank_allocator/window_select[53]`` to ``u_slice_table/g_open[10].fill_p[23]``, 620 um apart, through 17 logic gates and 9 buffers and inverters, with +0.118 ns of setup on the platform's cell Liberty that sign-off reads and -0.070 ns on the kit's newer revision. The synthesized loop has 30 logic levels at 16 slices and at 32 slices, against the specification's estimate of 30 and 31, and meets the clock before layout with 2.31 and 2.06 ns to spare (ideal clocks, no wires). At 32 slices the partition synthesizes to 110,781 cells. Routing repair rebuilt the loop's logic into fewer, larger gates.

.. list-table:: Allocator loop, slow corner
   :header-rows: 1

   * - Netlist
     - Slack
     - Logic gates
     - Buffers and inverters
   * - routed, 16 slices, sign-off's parasitics, platform Liberty
     - +0.118 ns
     - 17
     - 9
   * - routed, 16 slices, the same with the kit's Liberty revision 0.1.4
     - -0.070 ns
     - 17
     - 9
   * - synthesized, 16 slices
     - +2.314 ns
     - 30
     - 10
   * - synthesized, 32 slices
     - +2.061 ns
     - 30
     - 8

Sign-off's whole run on this layout is recorded in runs/runs.csv. The size check stays open, at 66,916 cells against 48,000 (design review row 32).
