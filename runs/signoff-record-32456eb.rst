Sign-off record from a clean checkout of commit 32456eb
=======================================================

``make signoff SIGNOFF_RUN_FLAGS=--record`` was run in a fresh clone of commit 32456eb, with its own empty build folder and an empty home folder, at the default of four threads for the layout tools and eight jobs for each sign-off run. It rebuilt both levels from the RTL to GDS with their hand-off views, ran the whole sign-off of the partition and the top, the project's own checks, the kit-update ECO of both levels with their views, the whole sign-off of both ECO levels and the own checks of the ECO level. Each of the four whole runs wrote its level's figures to ``runs/signoff.csv`` (``--record``), so the record now comes from whole runs alone, on the layouts that the commit builds. The run started at 10:43 and took 190.5 minutes, and ``make signoff`` exited 0.

::

   SIGNOFF PASS ingest: 29 passed; not applicable: lock, frozen, levels, faults, record
   SIGNOFF PASS drb: 30 passed; not applicable: lock, frozen, faults, record
   scan-shift: pass
   x-check: pass
   flat-timing: pass
   targets-check: pass
   clock-report: pass
   kit-check: pass
   SIGNOFF PASS ingest_eco: 30 passed; not applicable: lock, levels, faults, record
   SIGNOFF PASS drb_eco: 31 passed; not applicable: lock, faults, record
   scan-shift-eco: pass
   x-check-eco: pass
   flat-timing-eco: pass
   targets-check-eco: pass

The lock check was not applicable, since the clone stands where no locked copy of the limits is found beside it. The record check was not applicable in a recording run. The levels check of the top found the partition's whole run of the same GDS and RTL, and each rebuilt check found the committed hand-off views equal to the ones just built (8 of 8 items at each level).

.. list-table:: Figures of the whole runs
   :header-rows: 1

   * - Figure
     - ``ingest``
     - ``drb``
     - ``ingest_eco``
     - ``drb_eco``
   * - Setup slack, slow corner
     - +0.022 ns
     - +0.156 ns
     - +0.020 ns
     - +0.163 ns
   * - Hold slack, fast corner
     - +0.082 ns
     - +0.128 ns
     - +0.092 ns
     - +0.126 ns
   * - Synthesized cells without buffers and ties
     - 66,916
     - 14,170
     - 66,916
     - 14,170
   * - Cell area
     - 1,376,935 um2
     - 466,662 um2
     - 1,440,332 um2
     - 472,798 um2
   * - Mutants caught, all and control logic
     - 90.0%, 90.0%
     - 86.7%, 85.0%
     - 90.0%, 90.0%
     - 86.7%, 85.0%
   * - Static IR drop, worst rail
     - 0.099%
     - 0.056%
     - 0.107%
     - 0.056%
   * - Power on the workload, typical corner
     - 25.65 mW
     - 111.95 mW (partitions included)
     - 25.97 mW
     - 113.38 mW (partitions included)
   * - DRC violations
     - 0
     - 0
     - 0
     - 0

The layouts equal those of the project's build, in which the same commits built them with eight threads for the earlier stages: the partition's final DEF is identical, and so are the GDS, the netlist, the abstract, the timing views, the SDC and the pin order of every level. The SPEF files differ only in their date line.

The recording changed these lines of ``runs/signoff.csv``, each within the record check's 2%: the partition's setup and hold slack (+0.021998 to +0.022144 ns, +0.081423 to +0.081801 ns), cell area, wire length and power, and the power of both ECO levels and the top, which earlier runs limited to some checks had left at older values. The top's synthesized count reads 15,245 in place of 15,280.

CI's test command passed in fresh clones with an empty home folder on commit 32456eb and on commit 4a3722b, which adds the faster bench build and documents (5 steps passed, 21 minutes each).

Not run in this record: the release bars (``--release``), which need the record committed first.
