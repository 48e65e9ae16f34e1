Integration notes
=================

Lechlade-DRB is a hard block of 2,775.36 x 4,163.04 um (the outline at RTL freeze) that sits between the chip's front-end receivers and its output serializer. It takes hits on 32 valid/ready ports during a spill and sends them between spills on a 16-bit link, one frame per time slice. The ports, registers, frame format and reset effects are given in the interface document. These notes list what the block needs from the chip and what it hands over.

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

The insertion delays below are from the block's clock pins to the registers' clock pins, read by flat timing on the final netlists and extraction of both levels with the SDC's derates (``make clock-report``, run record 004-drb-signoff).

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
     - 23,349
     - 2.324
     - 2.615
     - 2.927
   * - ``clk_core``
     - fast
     - 23,349
     - 1.015
     - 1.170
     - 1.351
   * - ``clk_link``
     - slow
     - 61
     - 0.514
     - 0.543
     - 0.573
   * - ``clk_link``
     - fast
     - 61
     - 0.213
     - 0.226
     - 0.239
   * - ``clk_reg``
     - slow
     - 68
     - 0.397
     - 0.420
     - 0.443
   * - ``clk_reg``
     - fast
     - 68
     - 0.177
     - 0.188
     - 0.201

The ``clk_core`` figures include the registers and SRAMs of the four partitions. The top's tree reaches each partition's clock pin after 0.74 to 0.85 ns at the slow corner, and the partition's own tree adds 1.60 to 2.13 ns. The SRAMs' clock pins are reached after 2.47 to 2.83 ns.

The hit ports are timed against ``clk_core`` at the block's pin with a minimum input delay of 0 ns. The block's clock tree runs from the north edge to the partitions, so the hit input registers are clocked well after the pin (design review, row 14). A sender clocked from the chip's own ``clk_core`` tree with a similar insertion delay eases hold on these ports, but the block does not rely on it.

Resets
------

The three resets are low active, asserted asynchronously and synchronized inside the block. Each must be held low for at least 200 ns with all clocks running. They may be asserted together or in any order, and each may be asserted alone at any time. The effect of each alone is given in the interface document, section Clocks and resets.

The chip must note the following:

* A core reset clears the stored hits, so one between the end of a spill and its last frame loses that spill.
* A link reset during a drain repeats frames from the oldest slice not completed. The receiver keeps the last complete frame of each slice and drops a frame that ends without its CRC word.
* The first register access may start in the first ``clk_reg`` cycle after the reset rises, and it is acknowledged within 400 ns.

Spill timing
------------

``spill`` is asynchronous and must stay high for at least three ``clk_core`` cycles and low for at least three between spills. A spill that starts before the previous drain has ended and the memory has been released is refused for its whole length, and ``FLAGS.spill_refused`` is set. The chip must therefore leave time for the drain between spills.

A slice of n hits takes 2n + 3 ``clk_link`` cycles, and at least one idle cycle separates frames. The drain of a spill therefore takes at most the sum of 2n + 4 cycles over the slices, plus the flush, which is a few ``clk_core`` cycles. With the reserve at 0 the four partitions can store 16,384 hits, and at 16 slices the drain then takes 2 x 16,384 + 4 x 16 = 32,832 link cycles, 410 us. The link has no back-pressure, and the receiver must take a word on every cycle in which ``link_valid`` is high.

Each partition accepts at least 2,000 hits in a spill with the reserve at its reset value. Hits in time order are accepted at one a port a cycle within a slice. The loss at slice changes and the rate for traffic whose slices are mixed are open items of the design review (rows 9 and 13), and a 32-slice build stops accepting once 31 slices of a partition have opened a page at the default reserve (row 11).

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

Scan is full, with 36 chains of one clock domain each (interface document, section Scan). In ``shift`` every clock runs at 25 MHz and ``scan_en`` is high. The outputs of the reset synchronizers are then held inactive and the SRAMs disabled. The synchronizer flops themselves are on chains 32 to 35 and are cleared by the reset ports, so the chip's test controller must hold ``rst_core_n``, ``rst_link_n`` and ``rst_reg_n`` high during shift. After stitching the partition chains hold 626 or 627 flops, chains 32 and 33 hold 1,648 and 1,649, chain 34 holds 61 and chain 35 holds 68 (scan shift simulation on the placed netlists of commit 338334d).

Power
-----

The block's supply pins are on TopMetal2. Its signals use Metal1 to TopMetal1 and its grid TopMetal1 and TopMetal2, so the chip routes nothing over the block and connects its supply at those pins. The static IR-drop limit of 3% per rail is split between the block's levels (2.0% in a partition, 1.0% in the top) and is measured from the block's TopMetal2 pins. The chip's own drop up to those pins is outside that budget and must be budgeted by the chip.

Keep-out
--------

A square keep-out at the southeast corner, a tenth of the die width on a side (262 x 262 um as an estimate), holds no cell of the block. It is left for the chip's process monitor and temperature sensor. The block's south band, 290 um high, clears it.

Hand-off
--------

Make builds the views from a clean checkout into build/, one folder per level (``build/ingest``, ``build/drb``). The sign-off runs write each level's final netlist and SPEF under ``build/signoff/NAME``. The views of the first frozen design come from the layouts that passed their whole sign-off (run records 006 of the partition and 004 of the top). The RTL has since been revised (specification, section Partition ``ingest``), and the views of the revised design are not yet built or signed off. ``make ingest-eco`` and ``make drb-eco`` build the ECO level's views in ``build/ingest_eco`` and ``build/drb_eco``, and they have been made only on the first frozen layouts, where the partition misses setup (run records 007 of the partition and 005 of the top). No view of the ECO level is for integration until it passes sign-off.

.. list-table::
   :header-rows: 1

   * - View
     - Levels
     - Corners or modes
     - Status
   * - GDS
     - ``drb`` (with the partitions merged), ``ingest``
     -
     - ``build/ingest/final.gds``, ``build/drb/final.gds``
   * - LEF abstract
     - ``drb``, ``ingest``
     -
     - ``build/ingest/ingest.lef``, ``build/drb/drb.lef``
   * - Liberty
     - ``drb``, ``ingest``
     - slow (1.08 V, 125 C), fast (1.32 V, −40 C)
     - ``build/ingest/ingest_{slow,typ,fast}.lib``, ``build/drb/drb_{slow,typ,fast}.lib``, each written with one corner loaded
   * - Netlist
     - ``drb``, ``ingest``, frozen and ECO
     -
     - frozen: ``build/ingest/final.v``, ``build/drb/final.v``; ECO: ``build/ingest_eco``, ``build/drb_eco``, not signed off
   * - SPEF
     - ``drb``, ``ingest``
     - slow and fast extraction
     - written by sign-off under ``build/signoff/NAME/parasitics``
   * - SDC
     - ``drb``, ``ingest``
     - ``func``, ``shift``
     - the committed ``constraints/NAME_func.sdc`` and ``NAME_shift.sdc``
   * - Pin orders
     - ``drb``, ``ingest``
     -
     - ``build/ingest/ingest_pins.txt``, ``build/drb/drb_pins.txt``
   * - ECO record
     - ``drb``, ``ingest``
     -
     - not built

The partition abstract is the LEF and Liberty of ``ingest`` as placed in the top. Its hit pins are on its west edge and its pins toward the top in the middle of its east edge. The east instances are mirrored about the y axis, which keeps the port order from north to south. The ECO record counts the instances swapped and added at each level for the kit update described in the specification, section Technology change and ECO. The frozen and ECO levels are delivered side by side, and the ECO level is the one for integration once it passes sign-off.

The timing views are written with the installed kit's cell Liberty (revision 0.1.4), and the top's view leaves out path exceptions that are set with ``-through`` or ``-to``, which can only make it tighter. Sign-off times both levels with revision 0.1.3 of the same Liberty, as the layout flow's platform holds it. Revision 0.1.4 reads slower on the partitions' allocator paths: with it, flat timing misses setup by 0.202 ns at 424 endpoints at the slow corner, where revision 0.1.3 gives +0.082 ns (run record 004). Chip-level timing on revision 0.1.4 will show that miss until the ECO for the kit update closes it.

The tool that runs each step and its version are listed in tools/README.rst.
