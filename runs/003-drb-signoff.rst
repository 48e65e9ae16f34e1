Top: rebuild on the finished partition and whole sign-off
=========================================================

The top was rebuilt from synthesis to GDS on the views of the finished partition and with the function-mode scan budget of 1.0 ns on ``clk_core``. The partition's outline is unchanged (1,242.24 x 1,863.54 um), so the floorplan of the spine record stands and the die is 2,775.36 x 4,163.04 um. The flow took about two minutes on eight threads. A whole sign-off with eight jobs was then started on the result.

Flow
----

.. list-table:: Flow figures by stage, slow setup and fast hold (ns)
   :header-rows: 1

   * - Stage
     - Cells
     - Setup WNS
     - Hold WNS
     - Notes
   * - synthesis
     - 14,867
     -
     -
     - 3,426 registers
   * - placement
     - 20,596
     - +0.226
     - (ideal clocks)
     - longest spine stretch without cells 18.9 um
   * - clock tree and repair
     - 20,608
     - -1.082
     - +0.050
     - 1,497 ``scan_en`` buffers removed, 18 port buffers
   * - global route and repair
     - 22,878
     - +0.377
     - +0.087
     - 2,055 antenna cells, no overflow
   * - detailed route, repair and fill
     - 22,878
     - +0.370
     - +0.078
     - no router or antenna marker, 64,829 fill cells

The summaries by clock stayed positive at every stage. The miss of -1.082 ns after the clock tree is a recovery path of the asynchronous group, from ``rst_core_n`` through 40 buffers along the spine to ``u_reg_reset/first_stage`` under the 8.0 ns bound. Repair at global route cleared it (+1.39 ns). The summary files leave that group out, so such a miss shows only in the stage's timing report.

Partition views
---------------

The partition's routed repair rewrote its views and GDS while this sign-off was running. The top flow and sign-off used to read them from the partition's build folder, so one run could have mixed two versions. The top now takes a copy of the LEF, the three timing views and the GDS into ``build/drb/partition`` (``flow/drb.mk``), and ``signoff/drb.toml`` names that copy. The copy used here was taken before the routed repair (partition GDS sha256 ``850b2de17680030b...``), so the top must be rebuilt on the partition's new views.

Sign-off
--------

The run has no verdict. It was stopped after 95 minutes, while the kit's main DRC deck and its extra rules were still running on the merged GDS (200 MB, read flat) at about 35 GB of memory, so no ``report.json`` was written. All checks but drc, levels, goals, faults and record had reported by then. These lines are from its output::

   PASS  electrical   19 of 19 items passed, 212 s
   FAIL  slack        48 of 49 items passed, 214 s
   PASS  rtl          6 of 6 items passed, 436 s
   PASS  routing      6 of 6 items passed, 480 s
   PASS  gatesim      24 of 24 items passed, 605 s
   PASS  clocks       22 of 22 items passed, 673 s
   PASS  ir           2 of 2 items passed, 728 s
   ERROR lvs          10 of 11 items passed, 987 s

The other checks that reported passed as well: lock, design, size, structure, antenna, placement, grid, bench, equiv, macros, crossings, parasitics, corners, coverage, power, exceptions, constrained, sdc and mutants. rebuilt and frozen are not applicable.

.. list-table::
   :header-rows: 1

   * - Figure
     - Routed-view run of ``002-drb-routed.rst``
     - This run
   * - Setup slack, slow (func)
     - -0.258 ns
     - +0.246 ns
   * - Hold slack, fast (func)
     - +0.125 ns
     - +0.085 ns
   * - Minimum period slack at ``u_ingest0/clk_core``, slow
     - +0.078 ns
     - +0.121 ns
   * - Cells (without fill)
     - 23,170
     - 22,878
   * - Wire length
     - 2,638,145 um
     - 2,496,046 um
   * - IR drop
     - not run
     - 0.05 %

The worst setup path now runs from the core reset synchronizer to ``u_ingest2/rst_n``. The worst hold path is a scan shift path between two counters of ``u_hit_counters0``.

Failures
--------

``slack``::

   fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row
   drb:slack:setup/func/slow_1p08V_125C: remove the row

The scan input paths pass under the 1.0 ns budget, so the row was removed from ``signoff/pending``.

``lvs``::

   error inside/ingest: nothing shows that this macro is clean: give its SPICE as
   netlist, or give its gds and sign that off first

No whole run of the partition has passed drc and lvs on the GDS that the top takes. Its last whole run (``runs/004-ingest-signoff.rst``) was on an earlier GDS. The item is listed in ``signoff/pending`` and clears with the partition's own whole run.

``levels`` and ``record`` did not report before the run was stopped. Both are listed in ``signoff/pending``: the partition has no passing whole run, and ``runs/signoff.csv`` holds no row for the top until a whole run is made with ``--record``.

Not checked
-----------

The run was stopped after 95 minutes, with the main deck still at work on its tiles and three of the extra rule sets still running, so that the partition's whole run could be made on its final GDS. ``signoff/drb.toml`` now leaves the extra rules out (``[decks] extra_rules = false``), as the partition's configuration does. The drc check did not finish, so the GDS of this run has no DRC result. Up to the stop, the main deck had run its rules up to Metal4 (20 rule groups) with no marker in its partial report, and the extra rules had written nothing. About 45 minutes into the run the kernel killed a KLayout process of 18 GB for lack of memory, which other runs on the machine were also using. The first extra-rule deck of this run left no report and was most likely that process. drc may also stop on the partition's GDS, as lvs did. levels, goals, faults and record did not run, so their pending rows are unconfirmed. Without ``report.json`` the table above takes slack from the sign-off timing reports, and cells and wire length from the flow.
