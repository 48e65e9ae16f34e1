Sign-off from a clean checkout of commit bb70419
================================================

``make signoff`` from a clean checkout of commit db17408 failed at both top levels before their checks could start. The size, equiv and gatesim checks of ``drb`` and ``drb_eco`` read the top's netlist of the current RTL (``build/drb/synth.v``), and no target that ``make signoff`` calls built it. Since the top's layout is synthesized from a patched copy of the RTL (``build/drb/layout_synth/synth.v``), no layout stage depends on that netlist any more, and a build that had made it earlier hid the gap. The ``drb`` target now builds it beside the placed layout.

``make signoff`` was then run in a fresh clone of commit bb70419, with its own empty build folder and an empty home folder, at the default of four threads for the layout tools and eight jobs for each sign-off run, without ``--record`` or ``--release``. The clone stood beside the locked limits, so the lock check ran at every level. The run rebuilt both levels from the RTL to GDS with their hand-off views, ran the whole sign-off of the partition and the top, the project's own checks, the kit-update ECO of both levels with their views, the whole sign-off of both ECO levels and the own checks of the ECO level. It started at 11:48 and took 156.5 minutes, and ``make signoff`` exited 0::

   SIGNOFF OPEN ingest (not signed off): 30 passed; open: clocks; not applicable: frozen, levels, faults
   SIGNOFF OPEN drb (not signed off): 30 passed; open: slack, levels; not applicable: frozen, faults
   scan-shift: pass
   x-check: pass
   flat-timing: pass
   targets-check: pass
   clock-report: pass
   kit-check: pass
   SIGNOFF OPEN ingest_eco (not signed off): 31 passed; open: clocks; not applicable: levels, faults
   SIGNOFF OPEN drb_eco (not signed off): 32 passed; open: levels; not applicable: faults
   scan-shift-eco: pass
   x-check-eco: pass
   flat-timing-eco: pass
   targets-check-eco: pass

Every open item stands in the pending list, and nothing failed. The top's size, equiv and gatesim checks passed at both top levels on the rebuilt netlist (2 of 2, 6 of 6 and 24 of 24 items). Each rebuilt check found the committed hand-off views, the netlist's checksum among them, equal to the ones just built (8 of 8 items at each level), so the four layouts are those of run table rows 092, 094, 096 and 097. The record check found every figure within 2% of ``runs/signoff.csv`` (21 of 21 items at each level), and the frozen check of both ECO levels passed (5 of 5 items).

The open items are unchanged::

   OPEN  clocks       9 of 10 items passed
         fail port_skew/func/slow_1p08V_125C/clk_core: 0.55898 ns (at most 0.5), g_bank[1].u_bank_port/data_q[61]$_DFF_P_/CLK at 2.611, mean 2.052; 2 of 3170 port registers over
   OPEN  slack        47 of 48 items passed
         fail setup/func/slow_1p08V_125C: -0.060582 ns (at least 0), hit_data[372] to u_ingest1/hit_data[52]; 2 of 8492 endpoints miss, by 0.1031 ns in all

The first is the partition's (at the ECO level 0.548 ns), the second the frozen top's. The levels check of each top fails on the partition's open run.

.. list-table:: Figures of the whole runs
   :header-rows: 1

   * - Figure
     - ``ingest``
     - ``drb``
     - ``ingest_eco``
     - ``drb_eco``
   * - Setup slack, slow corner
     - +0.076 ns
     - -0.061 ns
     - +0.083 ns
     - +0.029 ns
   * - Hold slack, fast corner
     - +0.097 ns
     - +0.098 ns
     - +0.098 ns
     - +0.111 ns
   * - Mutants caught, all and control logic
     - 93.3%, 100%
     - 100%, 90.0%
     - 93.3%, 100%
     - 100%, 90.0%
   * - Static IR drop, worst rail
     - 0.090%
     - 0.053%
     - 0.092%
     - 0.054%
   * - Power on the workload, typical corner
     - 26.16 mW
     - 113.76 mW (partitions included)
     - 26.54 mW
     - 115.44 mW (partitions included)
   * - Cell area
     - 1,369,536 um2
     - 454,003 um2
     - 1,434,296 um2
     - 463,191 um2
   * - DRC violations
     - 0
     - 0
     - 0
     - 0

Not run in this run: the release bars (``--release``), the kit's extra DRC rules and the density checks, which sign-off leaves out at over 10,000 cells, and ``make doc-images``, so the committed pictures were not redrawn from this build.
