Integration notes
=================

Lechlade-DRB is a hard block of 3,422.40 x 5,133.60 um (the outline at the second RTL freeze) that sits between the chip's front-end receivers and its output serializer. It takes hits on 32 valid/ready ports during a spill and sends them between spills on a 16-bit link, one frame per time slice. The ports, registers, frame format and reset effects are given in the interface document. These notes list what the block needs from the chip and what it hands over. They describe release 1.0, commit 185592f, which passed sign-off at all four levels with the release bars in one ``make signoff`` from a clean checkout (run record "Release 1.0: sign-off with the release bars from a clean checkout of commit 185592f"). Its layouts are those that commit a463742 first built, so figures from that commit's build still hold. The section Release 1.1 in progress gives what has changed on main since.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Relation
   * - ``clk_core``
     - 120 MHz (8.333 ns)
     - asynchronous to the others
   * - ``clk_link``
     - 80 MHz (12.5 ns)
     - asynchronous to the others
   * - ``clk_reg``
     - 20 MHz (50 ns)
     - asynchronous to the others
   * - every clock in ``shift``
     - 25 MHz (40 ns)
     -

The block needs no phase relation between the clocks, and all crossings are synchronized inside it. All three clocks must run while any reset is asserted. The clock pins enter at the north edge over the spine.

The insertion delays below are from the block's clock pins to the registers' clock pins, read by flat timing on the final netlists and sign-off's extraction of both levels with the SDC's derates (``make clock-report`` on the sign-off parasitics in the release run, the same as in the build of commit a463742).

.. list-table:: Clock insertion delay (ns)
   :header-rows: 1

   * - Clock
     - Corner
     - Registers
     - Least
     - Mean
     - Most
   * - ``clk_core``
     - slow
     - 38,882
     - 2.486
     - 2.761
     - 3.306
   * - ``clk_core``
     - fast
     - 38,882
     - 1.129
     - 1.245
     - 1.493
   * - ``clk_link``
     - slow
     - 61
     - 0.490
     - 0.533
     - 0.574
   * - ``clk_link``
     - fast
     - 61
     - 0.200
     - 0.216
     - 0.231
   * - ``clk_reg``
     - slow
     - 68
     - 0.502
     - 0.530
     - 0.558
   * - ``clk_reg``
     - fast
     - 68
     - 0.206
     - 0.218
     - 0.230

The ``clk_core`` figures include the registers and SRAMs of the four partitions. At the slow corner the top's tree reaches the partitions' clock pins after 1.01 to 1.13 ns, and each partition's own tree adds 1.43 to 2.12 ns. The SRAMs' clock pins are reached after 2.53 to 2.97 ns, and the top's own registers after 2.83 to 3.31 ns. The skew over all ``clk_core`` registers is 0.82 ns at the slow corner and 0.36 ns at the fast corner.

The hit ports are timed against ``clk_core`` at the block's pin with a minimum input delay of 0 ns. The block's clock tree runs from the north edge to the partitions, so the hit input registers are clocked well after the pin (design review, row 14). A sender clocked from the chip's own ``clk_core`` tree with a similar insertion delay eases hold on these ports, but the block does not rely on it.

Resets
------

The three resets are low active, asserted asynchronously and synchronized inside the block. The register reset clears the register port's outputs at once and its state machine at a ``clk_reg`` edge. Each must be held low for at least 200 ns with all clocks running. They may be asserted together or in any order, and each may be asserted alone at any time. The effect of each alone is given in the interface document, section Clocks and resets.

The chip must note the following:

* A core reset clears the stored hits, so one between the end of a spill and its last frame loses that spill.
* A link reset during a drain repeats frames from the oldest slice not completed. The receiver keeps the last complete frame of each slice and drops a frame that ends without its CRC word.
* The first register access may start in the first ``clk_reg`` cycle after the reset rises, and it is acknowledged within 400 ns of ``reg_req`` rising.

Spill timing
------------

``spill`` is asynchronous and must stay high for at least three ``clk_core`` cycles and low for at least three between spills. A spill that starts before the previous drain has ended and the memory has been released is refused for its whole length, and ``FLAGS.spill_refused`` is set. The chip must therefore leave time for the drain between spills.

A slice of n hits takes 2n + 3 ``clk_link`` cycles on the link, and at least one idle cycle separates frames. The drain arbiter reads a slice one partition after the other, at a fixed cost for each partition with hits, so a slice whose hits lie in several partitions in small parts takes it longer than the link. A slice of n hits in k partitions, m of which hold two hits or more and h of which hold an odd number, adds at most

  t = max(2n + 4, 4 + 4k + 2m + n + ⌈h / 3⌉)

``clk_link`` cycles to the drain, for example 26 for one hit in each partition and 36 for two in each. A slice of 11 hits or more adds up to 14 more where its first 11 hits lie in three or four partitions, and 1 more where they lie in two, because its frame starts only once they are queued. From the fall of ``spill`` to the last CRC word the drain takes at most the sum of t over the slices plus 38 ``clk_link`` cycles at 16 slices and 40 at 32, which cover the flush and the start of the first frame. The bound is derived from the RTL in the specification, section Drain and framing. It holds where the bank levels of each slice differ by at most one, as in the traffic covered by the rate below, and a word in memory can add one ``clk_core`` cycle in the skewed order. The flush is longer by one ``clk_core`` cycle for each cycle in which a word waits for a page, which happens only once fewer than 4 pages of a partition are free. Single frames can follow each other at longer intervals than their t. A spill that rises 12 ``clk_core`` cycles or more after the last CRC word is accepted.

With the reserve at 0 a partition stores 4,096 hits in memory and one waiting hit of each slice, 16,448 hits in all at 16 slices and 16,512 at 32. The bound is largest with the memory full, where one slice holds all of it and every other slice a single waiting hit in each partition. The worst drain is then 33,208 link cycles (415.1 us) at 16 slices and 33,626 (420.3 us) at 32. Equal slices in time order that fill the memory drain within 32,998 link cycles (412.5 us) at 16 slices and 33,192 (414.9 us) at 32. The link has no back-pressure, and the receiver must take a word on every cycle in which ``link_valid`` is high.

Hits are accepted at one a port a cycle on all 32 ports until the memory reserve is reached, across slice changes at any position and with ports in different slices, at 16 and at 32 slices. The rate is not guaranteed where each port keeps time order but the ports change slice in different cycles, so that they carry three or four slices at once. Such an order can block words and lower ready before the reserve (interface document, section Throughput, and design review row 26), so the chip should keep its ports' slices close together.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget outside the block
     - Edge
   * - ``hit_valid``, ``hit_data``
     - input delay 3.75 ns of 8.333 ns
     - west (ports 0 to 15) and east (ports 16 to 31)
   * - ``hit_ready``
     - output delay 3.75 ns of 8.333 ns
     - with its port
   * - ``link_data``, ``link_valid``, ``link_control``
     - output delay 5.0 ns of 12.5 ns
     - north
   * - ``reg_*``
     - input and output delay 25 ns of 50 ns
     - north
   * - ``scan_in``, ``scan_out``
     - 10 ns of 40 ns in ``shift``
     - south
   * - ``spill``, resets
     - asynchronous
     - north

The inputs are assumed driven by ``sg13g2_buf_4`` and the outputs loaded with 20 fF. Hit port p uses ``hit_data[40p+39:40p]`` and its pins form one group in port order from north to south.

Scan
----

Scan is full, with 36 chains of one clock domain each (interface document, section Scan). In ``shift`` every clock runs at 25 MHz and ``scan_en`` is high. The outputs of the reset synchronizers are then held inactive and the SRAMs disabled. The synchronizer flops themselves are on chains 32 to 35 and are cleared by the reset ports, so the chip's test controller must hold ``rst_core_n``, ``rst_link_n`` and ``rst_reg_n`` high during shift. After stitching each partition chain holds 1,112 flops, chains 32 and 33 hold 1,649 each, chain 34 holds 61 and chain 35 holds 68 (scan shift simulation on the final netlists that commit a463742 builds).

Power
-----

The block's supply pins are on TopMetal2. Its signals use Metal1 to TopMetal1 and its grid TopMetal1 and TopMetal2, so the chip routes nothing over the block and connects its supply at those pins. The static IR-drop limit of 3% per rail is split between the block's levels (2.0% in a partition, 1.0% in the top) and is measured from the block's TopMetal2 pins. The chip's own drop up to those pins is outside that budget and must be budgeted by the chip. Sign-off measured 0.099% in the partition and 0.056% in the top on the workload's activity, 0.155% in all, and 112.0 mW for the block at the typical corner, 25.7 mW of it in each partition (release run).

Keep-out
--------

A square keep-out at the southeast corner, a tenth of the die width on a side (342.24 x 342.24 um), holds no cell of the block. It is left for the chip's process monitor and temperature sensor. The block's south band, 378.84 um high, clears it. The block's TopMetal2 lines nearest to it are a 10 um VSS strap that ends 2.0 um west of its west edge (y 327.56 to 337.56 um) and a 10 um VDD line 5.16 um north of its north edge (y 347.4 to 357.4 um), so chip metal in the keep-out keeps the kit's spacing to them, 5.0 um beside a TopMetal2 line wider than 5.0 um over a parallel run of more than 50.0 um.

Hand-off
--------

``make handoff`` gathers the views of the frozen and the ECO level of each design into ``build/handoff``, one folder a level (``ingest``, ``drb``, ``ingest_eco``, ``drb_eco``), with a checksum list (``views.sha256``). The frozen level is the second RTL freeze as laid out, and the ECO level is that layout after the kit update.

The views that integration reads stand in the repository's ``handoff/`` folder, one folder a level: the abstract, the timing views, the SDC of each mode, the pin order and the netlist's checksum. ``make handoff-keep`` copies them there from a new build, and sign-off's rebuilt check compares them with the views just built in every whole run, so a committed view is always the one that the committed sources build. The netlist, the GDS and the SPEF stay products of ``make handoff``. Each view's first line says that ``make handoff`` wrote it.

.. list-table::
   :header-rows: 1

   * - View
     - File in each level's folder
     - Kept in ``handoff/``
     - Use
   * - GDS
     - ``NAME.gds`` (the top with its partitions merged)
     - no
     - the block's layout for the chip's GDS merge
   * - LEF abstract
     - ``NAME.lef``
     - yes
     - placement and routing of the chip around the block
   * - Liberty
     - ``NAME_slow.lib``, ``NAME_typ.lib``, ``NAME_fast.lib``, each written with one corner loaded
     - yes
     - the chip's timing with the block as a cell
   * - Netlist
     - ``NAME.v``, the final netlist with fill and scan, and its checksum ``NAME.v.sha256``
     - the checksum
     - chip-level LVS, simulation and equivalence
   * - SPEF
     - ``NAME_slow_1p08V_125C.spef``, ``NAME_typ_1p20V_25C.spef``, ``NAME_fast_1p32V_m40C.spef``, from sign-off's extraction of the final layout
     - no
     - flat timing of the chip across the block
   * - SDC
     - ``NAME_func.sdc``, ``NAME_shift.sdc``, written from the constraints with every value expanded
     - yes
     - the block's own clocks, budgets and exceptions for each mode
   * - Pin order
     - ``NAME_pins.txt``
     - yes
     - the chip's connections to the block's ports
   * - ECO record
     - the document ECO record
     - in ``doc/``
     - the instances swapped and added at each level

.. list-table:: Kit and Liberty behind each level's views
   :header-rows: 1

   * - Level
     - Layout and extraction
     - Cell Liberty of the timing views
   * - ``ingest``, ``drb``
     - installed IHP SG13G2 kit
     - revision 0.1.3 as the layout flow's platform holds it, the Liberty that sign-off reads
   * - ``ingest_eco``, ``drb_eco``
     - the updated kit of ``make kit`` (banned cells removed, wire capacitance on Metal1 to Metal5 raised by 10%)
     - the same revision with the banned cells removed
   * - every level
     - SRAM views of the installed kit
     - the kit's ``RM_IHPSG13_1P_512x64_c2_bm_bist`` Liberty of each corner

The GDS and the netlist are the same in every build of the same commit. Their SHA-256 checksums from the release run equal those of the recording run of commit 32456eb and of the project's build:

.. list-table::
   :header-rows: 1

   * - Level
     - GDS
     - Netlist
   * - ``ingest``
     - ``7786d5f50917bbbc5c32edc260d2c85b9e77af193620a73affdabc5c2f009f73``
     - ``c75b6324d136898bed8fbcd407311dd74b7285ace467de400fab0364ccc0dae6``
   * - ``drb``
     - ``7e5bb6839565ed5e1034762b7c734a9b1c6e449f5337b84f2c096ae9c9583d1b``
     - ``d05ee0e34dccb9a10314fd0cea452b21bf6b77a423d9962721f93f25df117a83``
   * - ``ingest_eco``
     - ``866d80eb6935811478e3e86150ba755ecca9a3fdd7286bdb8d297e344e961153``
     - ``d1fb25969526a357b0c96883c4c2b809738580fc01660625b0f947ce5c4e8f3c``
   * - ``drb_eco``
     - ``7ab5f5edd2780e6bdb336d70b057a6b8c8c352864b90600f4eae91c5b5594313``
     - ``24f53aec59cb26bc700e9dc01fa1dbb2750f1f654989149a830b61ef4e415575``

The SPEF files carry the date of their extraction in their header, so their checksums change from run to run. The twelve SPEF files of the release run and those of the project's build differ in that line alone. The checksums of the release run's SPEF files are:

.. list-table::
   :header-rows: 1

   * - Level
     - Corner
     - SPEF
   * - ``ingest``
     - slow, typical, fast
     - ``809c269d44c4879a621ed523f25a0ec44e6e6667977da87c0661f91375db02e4``, ``66bbb515acc80e98879b4c2363659feef6d83dbea6b4f85faec60aef40d494cc``, ``691c8e97b95aa29d8ba200d572c70ad3f1eac6ab3c410eb14fe555f524a4e2ed``
   * - ``drb``
     - slow, typical, fast
     - ``02295ceac92861d47b029af6b8c530d1ba0b3a81497937949c5465287a40c0b9``, ``2835897916f8b8e38459d313d33dbff4ae1fc5f48dadad16348558edb6d75fbe``, ``0486202022f1cdc828f5ae524cf3e0207660e6fc3fb6a46bb8822c60807bda7e``
   * - ``ingest_eco``
     - slow, typical, fast
     - ``183934062e86c622a8b61b8bad7f08500d2902059b5c4b3f7a3be0d1318abbd1``, ``b6f0fa0cb9f19072b7973ffc733349c2c73814a6004604bf848023e6f3667092``, ``4247bce695a8e769efcc7ecb3d2b411b3fe37259b5569911885d43d86ef54b22``
   * - ``drb_eco``
     - slow, typical, fast
     - ``7de50aebfe0c0be19c7b3b72a118b4948ff2c24bc5a7cdef4de438e624337ec6``, ``6b0eadf9a6ccc032313aad0ad349560f5c31e951fdefd0a1442cd7055e217485``, ``3795f45819ee6931585928bf70c0c9dd469487e7137b82e87c16c6c5155fc883``

``views.sha256`` in each level's folder of ``build/handoff`` lists the checksums of the build that wrote it.

The ECO record counts the instances swapped and added at each level:

.. list-table::
   :header-rows: 1

   * - Change
     - ``ingest``
     - ``drb``
   * - ``sg13g2_buf_1`` and ``sg13g2_inv_1`` swapped for their two-drive twins
     - 15,662 and 10,166
     - 2,223 and 622
   * - delay cells swapped for ``sg13g2_buf_2``
     - 3
     - 44
   * - ``sg13g2_a221oi_1`` split into two cells
     - 2,256
     - 140
   * - added by the repairs
     - 20 buffers and inverters (8 for hold), 342 cells resized
     - 27 hold buffers, 4 cells resized

The partition abstract is the LEF and Liberty of ``ingest`` as placed in the top. Its hit pins are on its west edge and its pins toward the top in the middle of its east edge. The east instances are mirrored about the y axis, which keeps the port order from north to south. The ECO record counts the instances swapped and added at each level for the kit update described in the specification, section Technology change and ECO. The frozen and ECO levels are delivered side by side, and the ECO level is the one for integration once it passes sign-off.

Risks
-----

All four levels of release 1.0 passed their whole sign-off with the release bars in the release run. The risks that stay with its views are these:

* The partition holds 66,916 cells without buffers and ties, four times the statement of work's estimate, and the whole block about 305,900 synthesized cells against 74,000 (specification, section Planned size). Its outline and power follow that size.
* The partition's reset recovery rests on one placement draw. The placer's repair buffers ``rst_n`` as a chain 26 buffers deep, and the kept layout meets recovery by 0.123 ns at the slow corner (removal +0.696 ns at the fast corner), while another draw missed it by 0.97 ns. A tree built from the placed loads was rebuilt to the same depth by the later repairs (partition run record "Ingest: a reset tree built from the placed loads"). A change that places the partition again must check recovery before anything else.
* A register reset alone can corrupt a register write in release 1.0. There ``rst_reg_n`` clears the core side of the register handshake asynchronously, while the register block, which only the core reset clears, samples that side's request, address and data at the next ``clk_core`` edge. A reset that falls in the cycle in which the request is presented can therefore write a partly cleared value, or write at another address (``RESERVE`` 0 in every partition, or a curve entry at the wrong index). With release 1.0 the chip should assert ``rst_reg_n`` only together with ``rst_core_n``, or while no register access is in progress.
* The timing views of both levels are written on sign-off's extraction of their final layouts with the cell Liberty that sign-off reads, revision 0.1.3 as the layout flow's platform holds it, while the installed kit's cell Liberty is revision 0.1.4. Flat timing of the frozen level with revision 0.1.4 misses setup by 0.175 ns at 344 ``clk_core`` ends at the slow corner, and meets hold at the fast corner (+0.068 ns) and every path in ``shift`` (sign-off's netlists and parasitics of the layouts that commit a463742 builds). Chip-level timing on revision 0.1.4 will show these misses.

Release 1.1 in progress
-----------------------

Release 1.1 is not signed off. On main every stage of the layout flow and the sign-off configurations of all four levels read the installed kit's cell Liberty, revision 0.1.4, at each corner, and the ECO levels the variant of those files without the banned cells. The timing views are written with the same files. The views of all four levels in ``handoff/`` are those of main's layouts: the partition's as commit cad11f5 first built it, and the top's as commit e4b7fa1 builds it, each with its kit-update ECO. The top's layout is that of the RTL of commit f700b01, and the register reset change below is taken on it by ECO (ECO record, section Register port change). The south band's TopMetal2 pair is then moved apart on the routed layout (section Keep-out), so the abstract differs from that layout's only in those two supply pin shapes.

The partition's core reset ``rst_n`` now drives only eleven local reset registers, each of which releases its group one ``clk_core`` cycle after ``rst_n`` rises (specification, section Partition reset network). The partition takes ``rst_n`` with an input budget of 2.5 ns from the top's core reset synchronizer at the centre of the spine, against half the period for its other spine pins. A chip that moves that synchronizer must keep the budget, which flat timing checks. The register reset ``rst_reg_n`` now clears ``reg_ack`` and ``reg_rdata`` at once but reaches the register port's state machine only through a synchronizer, at the third or fourth ``clk_reg`` edge after it falls, and leaves the handshake to the core domain alone (specification, section Resets). An access already handed to the core domain completes there without an acknowledge, so a write takes effect whole or not at all, and a request still high when the reset ends starts a new access once that one has completed. The ports behave as the interface document states, and the chip's reset sequence needs no change. The register port's two new synchronizers join chain 35, and on main's layouts each partition chain holds 1,113 or 1,114 flops, chains 32 and 33 hold 1,650 each, chain 34 holds 61 and chain 35 holds 71 (scan shift simulation on main's final netlists).

The reset risks and the Liberty risk above no longer apply to main's layouts, and the open items of main are listed in the README.

The tool that runs each step and its version are listed in tools/README.rst.
