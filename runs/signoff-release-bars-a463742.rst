Sign-off with the release bars at commit a463742
================================================

The partition and the top were run whole with ``signoff run --release``, one at a time with eight jobs, on the layouts that commit a463742 builds in the project's build. The partition carries the SRAM enables' ``scan_en`` branch in its corrected form, and both levels' timing views are written on sign-off's extraction (partition run record "Ingest: a scan enable branch for the SRAM enables"). With the release bars an item on the pending list fails the run instead of leaving it open.

::

   FAIL  size         1 of 2 items passed, 23 s
           fail cells: 66916 cells (at most 48000), buffers and ties aside; 32000 planned
   SIGNOFF FAIL ingest (not signed off): 28 passed; failed: size; not applicable: frozen, rebuilt, levels, goals, faults

   FAIL  levels       0 of 1 items passed, 0 s
           fail ingest: build/signoff/ingest/report.json says FAIL
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF FAIL drb (not signed off): 30 passed; failed: levels; not applicable: frozen, rebuilt, faults

The partition fails on its size alone, and the top on its level check alone, which follows the partition's verdict. Every other check passed at both levels, the record check among them.

.. list-table:: Main figures
   :header-rows: 1

   * - Figure
     - ``ingest``
     - ``drb``
   * - setup slack, slow corner
     - +0.022 ns
     - +0.156 ns
   * - hold slack, fast corner
     - +0.082 ns
     - +0.128 ns
   * - cells without buffers and ties (size check)
     - 66,916
     - 14,170
   * - cell area
     - 1,376,935 um2
     - 466,662 um2
   * - wire length
     - 6,812,946 um
     - 3,060,170 um
   * - mutants caught, and in control logic
     - 90.0%, 90.0%
     - 86.7%, 85.0%
   * - static IR drop
     - 0.099%
     - 0.056%
   * - power, workload run, typical corner
     - 25.65 mW
     - 111.95 mW, the partitions included
   * - DRC violations
     - 0
     - 0

``make own-checks`` then passed on these runs: scan shift through all 36 chains, the four-state check, flat timing in both modes at both corners (``shift`` into the partitions +4.829 ns, ``func`` on ``clk_core`` +0.070 ns, hold +0.082 ns at worst), the targets check, the clock report and the kit check.

The ECO levels were built again on these layouts and checked with ``--only parasitics,slack,electrical,placement,routing``: the partition's ECO level at +0.020 ns of setup and +0.092 ns of hold, the top's at +0.163 ns and +0.126 ns, with flat timing of both ECO levels passing in both modes. The partition's ECO level was then run whole with the release bars::

   PASS  frozen       5 of 5 items passed, 1254 s
   SIGNOFF FAIL ingest_eco (not signed off): 29 passed; failed: size; not applicable: rebuilt, levels, goals, faults

``make own-checks-eco``, given the top's ECO run of the listed checks, passed the scan shift, the four-state check and flat timing. Its targets check found no banned cell in either ECO netlist, and failed because that run of the top has no IR-drop figure::

   MISS drb IR drop                          cannot read: no figure ir_drop_pct
   ok   ingest no banned cell                none in build/ingest_eco/final.v
   ok   drb no banned cell                   none in build/drb_eco/final.v

Not run at this commit: the top's ECO level as a whole, and ``make signoff`` from a clean checkout. The clean-checkout run started at commit a1bad28 was stopped after the partition's run, whose equivalence and RTL checks found the first form of the scan enable branch (2 of 1,136 macro inputs differ), and whose top build stopped on a missing prerequisite of the top's routed repair.
