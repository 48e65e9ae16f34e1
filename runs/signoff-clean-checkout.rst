Sign-off from a clean checkout
==============================

``make signoff`` was run in a fresh clone of commit 0284404, with its own empty build folder and an empty home folder, at the default of four threads for the layout tools. It rebuilt both levels from the RTL to GDS, ran the whole sign-off of the partition and then of the top with eight jobs each, and then the project's own checks. It took 54 minutes and exited 0::

   SIGNOFF PASS ingest: 28 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults
   SIGNOFF PASS drb: 30 passed; not applicable: lock, frozen, rebuilt, faults
   scan-shift: pass
   x-check: pass
   flat-timing: pass
   targets-check: pass
   clock-report: pass

The synthesized netlists, the DEF of every stage, the final netlists and the GDS of both levels are identical, byte for byte, to those of the builds behind run records 006 (partition) and 004 (top), although the top there was laid out with eight threads. The sign-off figures are therefore the same, and ``record`` passes at both levels against ``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ingest``
     - ``drb``
   * - Setup slack, slow corner
     - +0.084 ns
     - +0.796 ns
   * - Hold slack, fast corner
     - +0.103 ns
     - +0.100 ns
   * - Power on the workload run, typical corner
     - 17.42 mW
     - 77.52 mW (the partitions included)
   * - Wire length
     - 3,625,733 um
     - 2,461,341 um

``lock`` is not applicable in this clone only, because the locked limits are compared with a folder beside the checkout, which a clone elsewhere does not have. The run in the project's own checkout (run record 004) passed it.

That commit predates the top's hand-off views (``make drb-views``), which ``make signoff`` builds since commit 9f36aca. The run was therefore repeated in a fresh clone of commit 72180b1. It took 48 minutes, exited 0 with the same verdict lines, and built the top's abstract, three timing views and pin order. Its GDS, LEF and timing views are identical to those of the project's checkout.
