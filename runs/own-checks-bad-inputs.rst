Own checks on bad inputs
========================

Each of the project's own checks was run once on an input with a planted fault, or with an input missing, on the build of run record 004 (commit 72180b1). Every run failed, with the lines below. The faulty inputs were made by the commands given and are not kept.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - scan shift
     - the partition's final netlist with the scan enable of one flop on chain 4 tied low (``g_port[3].u_compressor/out_slice[2]``, ``.SCE(1'b0)``), given as ``SCAN_NETLIST_INGEST``
     - ``make scan-shift-ingest`` exits 2; chain 4 has 65 mismatches and ``ingest: FAIL 1 misses``
   * - four-state check
     - a copy of the RTL whose framer never resets or clears ``link_valid`` (both assignments in the reset and idle branches removed)
     - ``make x-check`` exits 2; the bench prints ``link outputs unknown valid x control 0 data 0000`` from 165.4 ns on, and the run is counted as failed although the simulator exits 0
   * - flat timing
     - the installed kit's cell Liberty (revision 0.1.4) in place of the one sign-off reads, ``FLAT_LIBS_slow``
     - ``func slow setup clk_core -0.202 ns 424 failing MISS``, ``FAIL 1 misses``
   * - flat timing, unannotated drivers
     - the top's slow-corner parasitics from the sign-off run of its routed repair (commit 23ebced) with the net of the read input ``reg_wdata[0]`` deleted, as ``FLAT_TOP_RUN``; the check now passes over input ports that drive no load, such as ``reg_wdata[16]``, and this run shows that a loaded one still counts
     - ``func slow unannotated drivers, ties and unloaded aside 1 drivers MISS``, ``unannotated: reg_wdata[0]``, ``FAIL 3 misses``
   * - flat timing and clock report
     - an empty folder as the partition's sign-off run, ``FLAT_PARTITION_RUN``
     - ``could not time: missing .../layout/final.v``, ``ERROR``; the session and ``make clock-report`` exit 2
   * - targets
     - the top's final DEF with its die 3,900 um high in place of 4,163.04 um, ``TARGETS_TOP_DEF``
     - ``MISS die 2:3 2775.36 x 3900.00 um, 1.4052``, ``FAIL 1 misses``, exit 2
   * - targets
     - the top's final DEF with one framer cell (``u_framer/_0765_``) moved to (2,700, 100.8) um, inside the keep-out
     - ``MISS keep-out 277.54 um square, placement blocked, routing layers missing {}, cells inside 1``, exit 2
   * - targets
     - an empty folder as the sign-off output, ``SIGNOFF_OUT``
     - ``MISS ingest IR drop cannot read: ... report.json``, the same for the top and the IR sum, ``FAIL 3 misses``, exit 2

The floorplan check's local reset items were run on the partition's global placement of commit ac73bcd, once with the stated load count of ``u_reset_curve`` lowered from 366 to 300 in a copy of ``tests/cases/local_reset_loads.tcl`` given as ``CHECK_RESET_LOADS``, and once with that variable naming a file that does not exist. The first run printed ``MISS local reset 5 u_reset_curve 366 loads, at most 300, 11 buffers deep`` and ``FAIL 1 misses``, the second ``MISS could not check: couldn't read file ...`` and ``FAIL 1 misses``, and both exited 1. The rule that ``rst_n`` reaches only the local registers was not run on a planted fault.

The floorplan check that CI runs on the placed partition is the script behind the targets check, so the die and keep-out cases above cover those two rules. Its other rules (pin sides, channels, utilization, chains and layers) were not run on a planted fault.

Kit update
----------

The kit check was run on copies of the kit variant that ``make kit`` built at commit be8f22d, with one planted fault in each copy, and once with the installed platform missing. Each copy was made by ``cp -a build/kit build/kit_bad`` and the change below, checked with ``make kit-check KIT_BUILD=build/kit_bad``, and removed afterwards. Every run failed and make exited 2.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - kit variant
     - the group of ``sg13g2_inv_1`` copied back from the installed slow Liberty into ``platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib``, ahead of ``sg13g2_inv_16``
     - ``31070 lines where 30956 are expected after removing sg13g2_a221oi_1 ... sg13g2_inv_1``, ``still names sg13g2_inv_1``, ``FAIL 2 differences``
   * - kit variant
     - TopMetal1 scaled too in ``platform/lef/sg13g2_tech.lef`` (``CPERSQDIST 5.64E-06`` made ``6.204E-06``)
     - ``sg13g2_tech.lef:296: changed from 'CAPACITANCE  CPERSQDIST 5.64E-06 ;' to 'CAPACITANCE  CPERSQDIST 6.204E-06 ;'``, ``FAIL 1 differences``
   * - kit variant
     - one Metal3 fringe value in ``platform/IHP_rcx_patterns.rules`` at 1.2 times the original (line 686, ``1.686971e-05`` made ``1.840332e-05``)
     - ``capacitance 1.840332e-05 is not 1.10 times 1.53361e-05``, ``FAIL 1 differences``
   * - kit variant
     - the Metal2 resistance in ``platform/setRC.tcl`` raised by 10% (``2.53519E-03`` made ``2.788709E-03``)
     - ``setRC.tcl:4: changed beyond its capacitance``, ``FAIL 1 differences``
   * - kit variant
     - the good variant against a missing installed platform, ``KIT_ORIGINAL_PLATFORM=/tmp/no_platform``
     - ``kit check cannot run: [Errno 2] No such file or directory: '/tmp/no_platform/lef/sg13g2_tech.lef'``, the check exits 2

A copy with the SRAM's LEF deleted from ``libs.ref`` and a stray file added at its top was also checked by calling the script directly. It reported ``missing`` and ``not part of the kit`` and exited 1.

ECO level
---------

The banned-cell item of the targets check was run by calling ``tests/targets.py --netlist LEVEL=NETLIST`` on the signed-off netlists of the frozen design, which still hold the cells that the kit update removes, and on an empty file. Both runs failed with exit 1.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - targets, banned cells
     - the frozen partition's and top's final netlists as the ECO netlists
     - ``MISS ingest no banned cell 424 sg13g2_a221oi_1, 7326 sg13g2_buf_1, 3420 sg13g2_inv_1``, ``MISS drb no banned cell 114 sg13g2_a221oi_1, 2434 sg13g2_buf_1, 598 sg13g2_inv_1``, ``FAIL 2 misses``
   * - targets, banned cells
     - an empty file (``/dev/null``) as the partition's netlist
     - ``MISS ingest no banned cell cannot read: /dev/null holds no cell instance``, ``FAIL 1 misses``

The split of ``sg13g2_a221oi_1`` was proved by ``make eco-split-proof`` against the cell's Liberty function. With ``C1`` and the sum of products exchanged on the two inputs of ``sg13g2_nor2b_1`` the same proof ends with ``SAT proof finished - model found: FAIL!``.

Top power grid
--------------

The wide-line spacing check (``flow/drb/wide_spacing.tcl``), which the top's south band stage runs after it has moved the grid generator's TopMetal2 pair apart, was run by a short layout script that read the top's routed database ahead of that stage (``build/drb/10_eco.odb``, as commit 504dd22 builds it), whose pair stands 2 um apart above the keep-out, and called the check with the settings of ``flow/drb/settings.tcl``. It printed ``wide-line spacing: VDD (3028.52 349.00 3412.77 359.00) and VSS (3028.52 361.00 3412.77 371.00) on TopMetal2 are 2.00 um apart over 384.25 um, under 5.00 um`` and ``wide-line spacing: 1 pairs of supply lines on TopMetal2 closer than 5.0 um``, and the script exited 1. The same check on the grid database of commit bdff422 had failed on the same pair. It was not run on a layout without supply wires on TopMetal2, a case it stops on as well.
