Ingest: pin channel mouths overflow at global route
===================================================

The placed partition (pin channels of 120 um, global-route adjustments of 0.65, 0.5, 0.15 and 0.15 on Metal2 to Metal5) built its clock tree cleanly but failed global routing::

   [WARNING GRT-1285] 753 nets must cross the edge of the area from (460.8, 1202.4)
   to (1244.2, 1339.2) um, but at these settings the router counts 415 tracks across it
   [ERROR GRT-0116] Global routing finished with congestion.

Cause
-----

The SRAM column stands against the east edge with its pins facing the channels. The SRAMs block Metal1 and Metal3, so a channel is reached only through its west mouth, on the horizontal Metal3 and Metal5 tracks. The placer filled both channels with logic of every unit (slice table, drain reader, page allocator, crossbar) at the target density, and every net of that logic crossed the mouth. The channel of 118 um offers 2 x 118 / 0.42 = 560 tracks before adjustment, fewer than the 753 nets, so no setting of the adjustments can route it.

Tries
-----

Density caps on the channels (partial blockages at 30%, channels widened to 200 um) emptied them, pushed the bank registers west and moved the overflow to the central band, where 1,380 nets met 619 tracks. A cap on the band as well moved it again, to the pocket south of bank 3 (1,123 nets, 809 tracks). Global wire length rose from 3.8 m to 5.3 m and 5.8 m. Lowering the Metal3 and Metal5 adjustments to 0.3 and 0.1 on the unchanged placement gave 482 tracks at the north mouth, still short of 753.

.. list-table::
   :header-rows: 1

   * - Floorplan and settings
     - Overflow (GRT-0096 total)
     - Wire length (um)
     - Worst mouth (nets / tracks)
   * - Channels 120 um, adjustments 0.65/0.5/0.15/0.15
     - 12,673
     - 3,813,436
     - 753 / 415
   * - Channels 200 um capped at 30%
     - 22,498
     - 5,275,328
     - 1,380 / 619 (band)
   * - Channels and band capped
     - 27,487
     - 5,814,034
     - 1,123 / 809 (south pocket)
   * - Channels 120 um, adjustments 0.65/0.3/0.15/0.1
     - 6,499
     - 3,803,800
     - 753 / 482

Decision
--------

Caps only move the logic into the next dead end. The channels must hold the logic of the banks that face them and nothing else, and the mouth must be wide enough for that logic's own wires. The Metal3 and Metal5 adjustments stay at 0.3 and 0.1 (Metal2 0.4, Metal4 0.1), since these two layers alone cross a mouth. The next run fences the channels.
