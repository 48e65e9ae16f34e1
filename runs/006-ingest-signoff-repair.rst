Ingest: whole sign-off of the partition after its routed repair, SIGNOFF PASS
=====================================================

The whole sign-off ran on the layout of the routed repair stage (``build/ingest/final.def`` from ``9_repair``, run 019 of ``runs.csv``) with all twelve bench runs, in 14.7 minutes with ten jobs, and wrote its figures to ``runs/signoff.csv`` (``--record``). Every check passed but ``record``, which failed only because the pending row that asked for the recording was still listed::

   PASS  slack        42 of 42 items passed, 176 s
   PASS  electrical   19 of 19 items passed, 175 s
   PASS  gatesim      24 of 24 items passed, 476 s
   PASS  mutants      2 of 2 items passed, 674 s
   PASS  lvs          10 of 10 items passed, 838 s
   PASS  drc          3 of 3 items passed, 877 s
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/run: nothing fails under the pending row ingest:record:run: remove the row
   SIGNOFF FAIL ingest (not signed off): 28 passed; failed: record

The row was removed and the run repeated without ``--record`` (13.5 minutes, twelve jobs), so that ``record`` compares the figures with the file. It ended::

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS ingest: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the routed repair (record 004)
     - After the routed repair
   * - Setup slack, slow (func)
     - -0.038 ns
     - +0.084 ns
   * - Hold slack, fast (func)
     - +0.101 ns
     - +0.103 ns
   * - Worst slew against its limit
     - 2.585 ns over 2.507 ns
     - within the limit
   * - Cell area
     - 683,301 um2
     - 683,520 um2
   * - Power (workload)
     - 17.4 mW
     - 17.42 mW
   * - Wire length
     - 3,628,583 um
     - 3,625,700 um
   * - Coverage, mutants
     - failed with one bench run
     - pass with twelve

The kit's extra DRC rules were left out (``extra_rules = false``, allowed over 10,000 cells and printed by every run), and density was not checked.
