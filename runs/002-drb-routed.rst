Top clock trees, routing and layout
===================================

The top was taken from its placed database through clock trees, global and detailed routing, fill and the GDS merge, first against the partition views written from the placed partition and then against those written from its routed database. The floorplan is that of the spine record (250 um spine).

The clock tree of ``clk_core`` starts at the north pin and reaches the four partition clock pins at the centre of the spine, early by the insertion delay that each view gives, so that the partitions' registers and the top's registers are clocked together. Hold and setup are repaired at the slow and fast corners, with ``sg13g2_dlygate4sd*``, ``sg13g2_buf_1`` and ``sg13g2_inv_1`` barred. Before global routing an ``sg13g2_antennanp`` is placed beside each partition input and each gate that a partition drives (2,083 cells).

Placed partition views
----------------------

The views of the placed partition time its clock as ideal. They give no insertion delay, and the clock pin carries the clock input of every register, 8.3 pF. No cell of the kit drives that, and the pin's slew reached 3.6 ns. Sign-off then failed on the pin's slew and its driver's load, on the pulse width at the pin, and on hold at 328 to 507 hit inputs at the fast corner, because the extracted wire to the pin added 0.96 ns to the capture clock::

   fail capacitance/func/slow_1p08V_125C: 4 pins over; worst clkbuf_leaf_3_clk_core/X 7105 fF (at most 4800)
   fail pulse_width/func/slow_1p08V_125C: -2.3781 ns (at least 0), u_ingest2/clk_core
   fail hold/func/fast_1p32V_m40C: -0.20933 ns (at least 0), hit_data[949] to u_ingest2/hit_data[309]; 328 of 8465 endpoints miss

These failures belong to the views, not to the top, and are not repaired in the top.

Routed partition views
----------------------

The views from the routed partition give a clock pin of 0.02 pF and an insertion delay of 1.57 to 1.82 ns at the slow corner and 0.70 to 0.84 ns at the fast corner. The tree places the partition pins 0.65 to 0.78 ns after the root at the slow corner, against 2.79 ns for the last register of the top. The hold misses on the hit inputs that the design review expected (row 14) did not appear. The hit inputs are timed from the mean clock arrival at the top's registers, and the partition registers that take them are clocked at about that time. The stages added 288 hold buffers in all, most of them in the repair on extracted wires after detailed routing.

.. list-table:: Flow timing after fill, extracted, worst of each clock (ns)
   :header-rows: 1

   * - Corner
     - Clock
     - Setup WNS
     - Hold WNS
   * - slow
     - ``clk_core``
     - -0.195
     - 0.327
   * - slow
     - ``clk_link``
     - 2.234
     - 0.489
   * - slow
     - ``clk_reg``
     - 21.717
     - 0.519
   * - fast
     - ``clk_core``
     - 2.894
     - 0.099
   * - fast
     - ``clk_link``
     - 6.784
     - 0.170
   * - fast
     - ``clk_reg``
     - 23.472
     - 0.181

The two setup misses of the flow run from ``scan_in[5]`` and ``scan_in[21]`` at the south edge to the north partitions, 2,800 um away, under the function-mode scan budget of 2.08 ns. Sign-off holds ``scan_en`` low in that mode.

.. list-table:: Sign-off checks, ``--only``
   :header-rows: 1

   * - Check
     - Placed views
     - Routed views, first run
     - Routed views, port buffers and setup margin
   * - slack
     - fail (hold -0.209 ns, pulse width -2.378 ns, setup -1.122 ns, recovery -1.606 ns)
     - fail (setup -0.026 ns, 2 endpoints)
     - fail (setup -0.258 ns, 2 endpoints)
   * - electrical
     - fail (partition clock pin)
     - fail (``rst_core_n`` without port buffer)
     - pass
   * - clocks, sdc, constrained, exceptions
     - pass
     - pass
     - pass
   * - crossings, structure
     - fail (no entries yet)
     - pass
     - pass
   * - placement, macros, grid, routing, antenna
     - pass
     - pass
     - pass

In the placed-view run the setup and recovery misses came from the first regrouping of the spine, which is described in the spine record. The first routed-view run left ``rst_core_n`` driving a gate directly, because setup repair at placement had split its net, and it missed setup by 26 ps from the core reset synchronizer to ``u_ingest2/rst_n``. The clock tree stage now puts one buffer on each such input (19 ports), and setup repair keeps 0.1 ns in hand. That cleared both, and the tree and repairs that followed left the two scan inputs behind::

   fail setup/func/slow_1p08V_125C: -0.25829 ns (at least 0), scan_in[5] to u_ingest0/scan_in[5]; 2 of 8480 endpoints miss, by 0.4055 ns in all

On that path the partition's view asks for 3.22 ns of setup at its ``scan_in`` pin, and 0.95 ns go on 2,800 um of buffered wire from the south edge. The top cannot make up the rest. The path is false in function mode, where ``scan_en`` is held low, and is timed with 40 ns in shift mode.

Not checked
-----------

The checks drc, lvs, power, ir, equiv, rtl, gatesim and levels have not run on the top: a whole sign-off run waits for a free slot on the machine. The GDS (``build/drb/final.gds``) is merged with the routed partition's GDS and the kit's cells, and has not been through the decks. The stricter antenna deck of the kit was not run on it either.
