Release 1.0: sign-off with the release bars from a clean checkout of commit 185592f
====================================================================================

``make signoff SIGNOFF_RUN_FLAGS=--release`` was run in a fresh clone of commit 185592f, with its own empty build folder and an empty home folder, at the default of four threads for the layout tools and eight jobs for each sign-off run. The clone stood beside the locked limits, so the lock check ran at every level. The run rebuilt both levels from the RTL to GDS with their hand-off views, ran the whole sign-off of the partition and the top, the project's own checks, the kit-update ECO of both levels with their views, the whole sign-off of both ECO levels and the own checks of the ECO level. It started at 14:26 and took 185.6 minutes, and ``make signoff`` exited 0.

::

   SIGNOFF PASS ingest: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS drb: 32 passed; not applicable: frozen, faults
   scan-shift: pass
   x-check: pass
   flat-timing: pass
   targets-check: pass
   clock-report: pass
   kit-check: pass
   SIGNOFF PASS ingest_eco: 32 passed; not applicable: levels, faults
   SIGNOFF PASS drb_eco: 33 passed; not applicable: faults
   scan-shift-eco: pass
   x-check-eco: pass
   flat-timing-eco: pass
   targets-check-eco: pass

With the release bars an item on the pending list would fail the run, and the pending list held no row. The lock check found both locked limits files unchanged and included (2 of 2 items at each level). The record check found every figure within 2% of ``runs/signoff.csv`` (21 of 21 items at each level). Each rebuilt check found the committed hand-off views equal to the ones just built (8 of 8 items at each level). The levels check of each top found the partition's whole run of the same GDS and RTL in the same ``make signoff``. The frozen check is not applicable at the frozen levels, and no fault is listed at any level.

.. list-table:: Figures of the whole runs
   :header-rows: 1

   * - Figure
     - ``ingest``
     - ``drb``
     - ``ingest_eco``
     - ``drb_eco``
   * - Setup slack, ``func``, slow corner
     - +0.022 ns
     - +0.156 ns
     - +0.020 ns
     - +0.163 ns
   * - Hold slack, fast corner
     - +0.082 ns
     - +0.128 ns
     - +0.092 ns
     - +0.126 ns
   * - Recovery, slow corner, and removal, fast corner
     - +0.123 ns, +0.695 ns
     - +2.084 ns, +0.214 ns
     - +0.138 ns, +0.674 ns
     - +1.971 ns, +0.218 ns
   * - Mutants caught, all and control logic
     - 90.0%, 90.0%
     - 86.7%, 85.0%
     - 90.0%, 90.0%
     - 86.7%, 85.0%
   * - Static IR drop, VDD and VSS
     - 0.063%, 0.099%
     - 0.044%, 0.056%
     - 0.063%, 0.107%
     - 0.045%, 0.056%
   * - Power on the workload, typical corner
     - 25.65 mW
     - 111.95 mW (partitions included)
     - 25.97 mW
     - 113.38 mW (partitions included)
   * - Cell area
     - 1,376,935 um2
     - 466,662 um2
     - 1,440,332 um2
     - 472,798 um2
   * - DRC violations
     - 0
     - 0
     - 0
     - 0

The GDS and the netlist of every level equal those of the recording run of commit 32456eb and of the project's build, and so do the ECO change reports of both levels. The layout pictures in the documents were made from this run's build with ``make doc-images``, which now also draws both ECO levels. The full-size pictures equal those of the project's build, except the routed top's, which the project's build had last drawn from an older layout of the top.

Not run or not judged in this run, as sign-off reported:

* The kit's extra DRC rules and the density checks, which sign-off leaves out at a release of over 10,000 cells at every level. The SRAMs are black boxes in DRC and LVS, and the partition is one in the top's DRC and LVS, where its own whole run stands for it.
* The top is timed with the partition's Liberty views, not flat. Flat timing across both levels is the project's own check (``flat-timing`` and ``flat-timing-eco`` above).
* The equivalence of the final netlist with the RTL rests on 20,000 random cycles for 186 of 27,970 compare points in the partition's multipliers, and compares outputs with ``scan_en`` at 0. Scan shift is checked by the project's scan shift simulation.
* Power comes from a simulation without cell delays, so glitch power is left out.
