Whole sign-off of the four levels at commit b6e1195
====================================================

The four whole sign-off runs were made one at a time in the project's build of commit b6e1195, with eight jobs each and ``--record``, after ``make`` had built both levels and their kit-update ECO from that commit. The partition's final DEF is identical to that of the clean-checkout run at commit c032f4a. The own checks followed on the same runs (``make own-checks``, and the flat timing, scan shift, four-state and targets checks of ``make own-checks-eco``). ``make signoff`` itself was not run on this commit, neither here nor from a clean checkout.

::

   SIGNOFF OPEN ingest (not signed off): 27 passed; open: size; not applicable: frozen, rebuilt, levels, goals, faults, record
   SIGNOFF OPEN drb (not signed off): 29 passed; open: levels; not applicable: frozen, rebuilt, faults, record
   SIGNOFF OPEN ingest_eco (not signed off): 28 passed; open: size; not applicable: rebuilt, levels, goals, faults, record
   SIGNOFF OPEN drb_eco (not signed off): 30 passed; open: levels; not applicable: rebuilt, faults, record
   scan-shift: pass
   x-check: pass
   flat-timing: FAIL
   targets-check: pass
   clock-report: pass
   kit-check: pass

The record check is not applicable in a run that records. The top's level check is open because the partition's run is open on its size. Flat timing fails only in ``shift`` at the slow corner, on four paths from ``scan_en`` to SRAM enables inside the partitions: -2.908 ns at the frozen level and -2.991 ns at the ECO level. The ECO level's scan shift, four-state and targets checks passed.

.. list-table:: Figures of the whole runs
   :header-rows: 1

   * - Figure
     - ``ingest``
     - ``drb``
     - ``ingest_eco``
     - ``drb_eco``
   * - Setup slack, slow corner
     - +0.022 ns
     - +0.509 ns
     - +0.027 ns
     - +0.372 ns
   * - Hold slack, fast corner
     - +0.081 ns
     - +0.127 ns
     - +0.076 ns
     - +0.116 ns
   * - Static IR drop
     - 0.099%
     - 0.052%
     - 0.106%
     - 0.052%
   * - Power on the workload run, typical corner
     - 25.6 mW
     - 111.3 mW
     - 26.0 mW
     - 112.7 mW
   * - Mutants caught
     - 90.0%
     - 86.7%
     - 90.0%
     - 86.7%
