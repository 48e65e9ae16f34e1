Top routing through the spine
=============================

The first global route of the top, on the planned floorplan with a spine of 190 um, stopped with overflow along the whole spine (GRT-0116). Every signal of the top runs in the spine, because the partitions block Metal1 to TopMetal1 and TopMetal2 carries power only, so the spine's vertical tracks on Metal2, Metal4 and TopMetal1 have to carry all traffic between the north pins, the centre and the four partitions.

.. code-block:: text

   Metal2          149176        152578          102.28%             0 / 14 / 87016
   TopMetal1        28929         33481          115.74%             0 /  4 / 21673
   [INFO GRT-9011] Tightest area (1454.4, 2577.6) (1483.2, 2606.4) um: 552% of what detailed routing can fill; 11.4% of the die is above 100%.

Cause
-----

The vertical wire of each net was summed by the cell that drives it, through buffers. Three causes stood out.

* The link FIFO entries were placed in the centre group and its read multiplexer in the north group. Each of the 544 stored bits then crossed about 1,700 um of spine, about 920,000 um of vertical wire in all.
* Placement had buffered ``scan_en`` for a single ``clk_core`` cycle, with chains of large buffers down the whole spine, about 470,000 um of vertical wire.
* The top's own glue cells belong to no spine group. The placer spread them into the channel between the partitions, the south band and the north margin, so their wires crossed the partition columns.

Fix
---

* The link FIFO entries, its read side and the link and register reset synchronizers join the north group. The write pointer, its synchronizer of the read pointer and the full logic stay in the centre with the drain arbiter, so that only the write data and enables cross the spine. Keeping the whole FIFO in the north left the full flag 1,700 um from the arbiter, and that path missed setup by 1.12 ns at sign-off.
* The clock tree stage removes the ``scan_en`` buffers and builds the tree again. From the tree on, the flow gives ``scan_en`` four ``clk_core`` cycles, close to the 40 ns shift period in which sign-off times it, since it is held low in function mode.
* Placement blockages cover the channel, the south band and the north margin beside the spine. The edge margins are blocked during global placement only and then opened for the port buffers of the hit pins.
* The global route keeps more of the vertical layers: adjustments of 0.3 on Metal2 and Metal3 and 0.1 above.
* The spine is widened from 190 um to 250 um. The die grows from 2,718.72 x 4,078.08 um to 2,775.36 x 4,163.04 um with the routed partition's abstract, and the keep-out from 271.87 um to 277.54 um square.

The last TopMetal1 strap of the grid above the keep-out ended on a rail 1.17 um from the keep-out's obstruction, which is under the layer's spacing of 1.64 um (four markers in the router's check). The grid stage now builds the grid against a copy of the obstruction enlarged by that spacing. The keep-out's side, a tenth of the die width, is rounded to the manufacturing grid, because the TopMetal2 straps that end at its edge otherwise fell off it (twelve markers).

Results
-------

Each row is a global route of the same stage with congestion allowed, so that the overflow can be compared. The last row is the flow's own global route.

.. list-table::
   :header-rows: 1

   * - Layout
     - Spine (um)
     - Overflow (tracks)
     - Die above 100%
     - Wire length (m)
   * - placed as planned, adjustments 0.65, 0.5 and 0.15
     - 190
     - 164,326
     - 10%
     - 5.19
   * - placed as planned
     - 190
     - 108,683
     - 10%
     - 5.19
   * - ``scan_en`` tree built again, after the clock tree
     - 190
     - 94,403
     - 9%
     - 4.73
   * - whole link FIFO in the north, blockages beside the spine
     - 190
     - 18,963
     - 2.8%
     - 3.56
   * - as above, centre band moved to the channel
     - 190
     - 23,587
     - 2.2%
     - 3.68
   * - as the fourth row
     - 250
     - 790
     - none reported
     - 3.12
   * - FIFO control in the centre, edge margins blocked during global placement
     - 250
     - 0
     - none reported
     - 2.64 (detailed)

The flow's global route now ends with no overflow. The incremental routes after repair leave up to 5 tracks over the adjusted capacity, where free tracks remain, and detailed routing finishes with no violation. A spine between 190 um and 250 um was not tried.

The wider spine changes the outline given in the integration notes. It needs the approval of the floorplan's owner before it is committed.
