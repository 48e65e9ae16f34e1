ECO record
==========

Lechlade-DRB places the partition ``ingest`` four times under the top ``drb``. Both levels were frozen as routed databases at the second RTL freeze and then changed for the foundry's kit update by an ECO on those databases, without new synthesis or placement.

The change
----------

The kit update removes six cells and raises the capacitance of the signal wires:

.. list-table::
   :header-rows: 1

   * - Change
     - Treatment in the ECO
   * - ``sg13g2_buf_1`` and ``sg13g2_inv_1`` removed
     - replaced in place by ``sg13g2_buf_2`` and ``sg13g2_inv_2``
   * - ``sg13g2_dlygate4sd1_1``, ``sd2_1`` and ``sd3_1`` removed
     - replaced in place by ``sg13g2_buf_2``
   * - ``sg13g2_a221oi_1`` removed
     - split into ``sg13g2_a21o_1`` and ``sg13g2_a21oi_1``, or into ``sg13g2_a22oi_1`` and ``sg13g2_nor2b_1``, so that the input with the least setup slack passes one stage (both forms proved equal to the removed cell by ``make eco-split-proof``)
   * - wire capacitance on Metal1 to Metal5 raised by 10 %
     - repair on the router's extraction with rules scaled by 1.12 to sign-off's, then repair of slew, load and hold on sign-off's parasitics

The stages are the swap with incremental rerouting, the routed repair, the repair on sign-off's parasitics, and fill with the final views. They run as ``make ingest-eco`` and ``make drb-eco``, with the variant kit that ``make kit`` builds. The top's repairs read the partition's ECO views. Legalization moves only the changed cells.

Partition
---------

The figures are from the release run, ``make signoff`` with the release bars from a clean checkout of commit 185592f (run record "Release 1.0: sign-off with the release bars from a clean checkout of commit 185592f"). The ECO builds of the earlier commits back to a463742 gave the same layouts and counts. The partition's frozen layout is that of the run record "Ingest: layout of the revised write path at the second freeze", with the SRAM enables' ``scan_en`` branch of the run record "Ingest: a scan enable branch for the SRAM enables".

.. list-table:: Instances changed in the partition
   :header-rows: 1

   * - Cell
     - Swapped
     - Added
     - Removed
   * - ``sg13g2_buf_1`` to ``sg13g2_buf_2``
     - 15,662
     -
     -
   * - ``sg13g2_inv_1`` to ``sg13g2_inv_2``
     - 10,166
     -
     -
   * - delay cells to ``sg13g2_buf_2``
     - 3
     -
     -
   * - ``sg13g2_a221oi_1``
     -
     -
     - 2,256
   * - ``sg13g2_a21o_1``, ``sg13g2_a21oi_1``
     -
     - 1,221 each
     -
   * - ``sg13g2_a22oi_1``, ``sg13g2_nor2b_1``
     -
     - 1,035 each
     -
   * - cells of the routed repair
     - 342 resized
     - 20 buffers and inverters, 8 of them for hold
     -

The router rerouted 43,377 nets after the swap. The swapped layout read -0.285 ns of setup at the slow corner and +0.052 ns of hold at the fast corner in the routed repair, on sign-off's parasitics at the new capacitance. The repair on sign-off's parasitics then found nothing to change (6 ends within its 0.1 ns margin, none below it). Every stage ended with no routing violation and no antenna fault.

.. list-table:: Partition slack in ns, sign-off's parasitics (slow corner with maximum wires, fast with minimum)
   :header-rows: 1

   * - Check
     - Frozen, old capacitance
     - After the ECO, new capacitance
   * - setup, func, slow
     - +0.022
     - +0.020
   * - setup, shift, slow
     - +7.985
     - +7.803
   * - setup, func, fast
     - +2.204
     - +2.218
   * - hold, both modes, slow
     - +0.351
     - +0.342
   * - hold, both modes, fast
     - +0.082
     - +0.092

Top
---

The figures are from the same run. The frozen top is the one that commit a463742 first built (run 059 in the table of runs), unchanged since. Its route stage's repair sets no don't-use list, so it left delay cells and ``sg13g2_buf_1``, which the swap replaced.

.. list-table:: Instances changed in the top
   :header-rows: 1

   * - Cell
     - Swapped
     - Added
     - Removed
   * - ``sg13g2_buf_1`` to ``sg13g2_buf_2``
     - 2,223
     -
     -
   * - ``sg13g2_inv_1`` to ``sg13g2_inv_2``
     - 622
     -
     -
   * - delay cells to ``sg13g2_buf_2``
     - 44
     -
     -
   * - ``sg13g2_a221oi_1``
     -
     -
     - 140
   * - ``sg13g2_a21o_1``, ``sg13g2_a21oi_1``
     -
     - 96 each
     -
   * - ``sg13g2_a22oi_1``, ``sg13g2_nor2b_1``
     -
     - 44 each
     -
   * - hold buffers of the repair on sign-off's parasitics
     - 4 resized
     - 27
     -

The router rerouted 5,755 nets after the swap and 60 after the repair on sign-off's parasitics. The routed repair changed nothing. Of the 27 hold buffers, 8 drive ``hit_ready`` output ports, 9 the scan data inputs of flops in the hit counters, 2 those of the drain arbiter, 4 the hit data inputs of the partitions (2 each at ``u_ingest0`` and ``u_ingest2``), 2 the inputs of two output port buffers, and 2 drive other new hold buffers. The hold of the hit data inputs into the partitions fell with the new capacitance of the crossbar wires, and the buffers restore it.

.. list-table:: Top slack in ns, sign-off's parasitics (slow corner with maximum wires, fast with minimum)
   :header-rows: 1

   * - Check
     - Frozen, old capacitance
     - After the ECO, new capacitance
   * - setup, func, slow
     - +0.156
     - +0.163
   * - setup, shift, slow
     - +1.244
     - +1.017
   * - setup, func, fast
     - +2.875
     - +2.896
   * - hold, both modes, slow
     - +0.391
     - +0.393
   * - hold, both modes, fast
     - +0.128
     - +0.126

Flat timing of both ECO levels on these parasitics passes in both modes at both corners: ``shift`` into the partitions +4.685 ns, ``func`` out of the partitions +0.167 ns, and hold at the fast corner +0.092 ns at worst.

Main's layouts
--------------

Release 1.1, in progress on main, takes the same ECO on the partition's layout that commit cad11f5 builds and on the top's layout that commit e4b7fa1 builds, with every stage on the kit's cell Liberty 0.1.4 (the variant's at the ECO level). The top's layout is that of the RTL of commit f700b01 with the register port change of the next section taken on it, and with the south band's TopMetal2 pair moved apart on the routed database (run record "Top: the south band pair moved apart on the routed layout"). Its placement, clock tree and routing are those of commit bdff422. The counts come from the ECO stages' change reports of that build, and the slack from the whole sign-off runs of run table rows 106 to 109.

.. list-table:: Instances changed on main's layouts
   :header-rows: 1

   * - Cell
     - Partition
     - Top
   * - ``sg13g2_buf_1`` to ``sg13g2_buf_2``
     - 14,614 swapped
     - 2,384 swapped
   * - ``sg13g2_inv_1`` to ``sg13g2_inv_2``
     - 10,025 swapped
     - 600 swapped
   * - delay cells to ``sg13g2_buf_2``
     - 16 swapped
     - 65 swapped
   * - ``sg13g2_a221oi_1``
     - 2,105 removed
     - 140 removed
   * - ``sg13g2_a21o_1``, ``sg13g2_a21oi_1``
     - 1,135 added each
     - 92 added each
   * - ``sg13g2_a22oi_1``, ``sg13g2_nor2b_1``
     - 970 added each
     - 48 added each
   * - cells of the routed repair
     - 211 added, 523 resized
     - 292 added, 22 resized
   * - cells of the repair on sign-off's parasitics
     - 271 buffers added
     - 20 buffers added, 3 resized

The router rerouted 41,731 nets after the swap in the partition and 6,027 in the top, and 46 in the top after the repair on sign-off's parasitics.

On the top, the repair on sign-off's parasitics has two rules of its own for the paths of its ports (``flow/eco/drb.tcl``). A path within its 0.1 ns margin that runs from an input port through one buffer to a partition pin gives that buffer the largest drive of its family, because the partition's view asks more setup at its hit pins the slower their slope and the hit budget leaves the top no more than that buffer and its wire; on this layout it sized the port buffers of ``hit_data[972]`` and ``hit_data[330]``, into ``u_ingest3/hit_data[12]`` and ``u_ingest1/hit_data[10]``, from ``sg13g2_buf_4`` to ``sg13g2_buf_16``. A path to an output port within 0.4 ns takes the slope rule of the late paths, because sign-off counts the top's output delays from the mean clock arrival at the top's own registers and flat timing across both levels from the mean over the partitions' registers as well, 0.36 ns earlier at the ECO level; on this layout it finds no cell to size.

.. list-table:: Slack in ns on main's layouts, sign-off's parasitics, frozen level against the ECO level
   :header-rows: 1

   * - Check
     - Partition, frozen
     - Partition, ECO
     - Top, frozen
     - Top, ECO
   * - setup, func, slow
     - +0.076
     - +0.083
     - -0.061
     - +0.029
   * - setup, shift, slow
     - +7.691
     - +7.713
     - +0.808
     - +0.588
   * - setup, func, fast
     - +2.248
     - +2.161
     - +2.723
     - +2.750
   * - hold, both modes, slow
     - +0.312
     - +0.296
     - +0.345
     - +0.349
   * - hold, both modes, fast
     - +0.097
     - +0.098
     - +0.098
     - +0.111

The partition's ECO level passes every check of its whole run but the skew at two port registers, which its frozen clock tree keeps (0.548 ns against 0.5 ns), and its frozen check finds no change outside the ECO. The top misses setup at the frozen level by 0.061 ns at 2 ends, the hit inputs ``hit_data[372]`` and ``hit_data[1012]`` into partitions 1 and 3, whose frozen view asks 1.427 ns of setup at ``hit_data[52]`` behind a port buffer of size 16. The hit budget counts from the mean clock arrival at the top's own registers and leaves the top's port buffer and its wire no time through the partition's view. The ECO level meets every setup path, by 0.029 ns at worst, ``hit_data[334]`` into ``u_ingest1/hit_data[14]``, where the view asks 1.298 ns behind the port buffer that the repair sized to ``sg13g2_buf_16``. The hit inputs pass a chain of nine long-wire repeaters, of sizes 1 and 2 at the frozen level (2.96 ns from ``hit_data[52]`` to its skid register), which the ECO swaps and its repair sizes up to sizes 2 and 4 (2.40 ns). Flat timing across both levels, which reads no view, meets every path in both modes at both corners and both levels (``make own-checks`` and ``make own-checks-eco``): setup +0.074 ns and hold +0.041 ns at the frozen level, +0.111 ns and +0.075 ns at the ECO level, and the paths into the partitions by 0.400 ns and 0.437 ns. The top's ECO level passes every other check of its whole run but the levels check, which follows from the partition's skew, and its frozen check finds no change outside the ECO. Neither run holds a banned cell.

Register port change
--------------------

The RTL of commit 9a2bcef removes the clear of the synchronizer that carries ``rst_reg_n`` into the register port's state machine (``u_reg_up_sync``, specification, section Resets). The top takes that change as a functional ECO on its routed database, ahead of the kit update's ECO. Its layout is synthesized from a copy of the RTL with ``eco/drb_register_sync.patch`` taken back out, which is the RTL of commit f700b01, and the stage ``flow/drb/register_sync_eco.tcl`` after the routed repair makes the change. The synthesis of the current RTL stays the netlist that sign-off's equivalence check compares the final layout with, and both that check and the check against the RTL passed in the top's whole runs (run table rows 096 and 103).

.. list-table:: Instances changed by the register port change
   :header-rows: 1

   * - Instance
     - Change
   * - ``u_reg_up_sync/first_stage``, ``u_reg_up_sync/second_stage`` (``sg13g2_sdfrbpq_1``)
     - ``RESET_B`` moved from the core reset synchronizer's net to a tie cell, and the register renamed as synthesis of the current RTL names it (``$_DFF_P_`` for ``$_DFF_PP0_``)
   * - ``sg13g2_tiehi``
     - 2 added, one at each register

On the top's layout of commit c72bc15, legalization moved only the two tie cells, by 1.9 um at most. The router rerouted 3 nets (the reset net, which keeps its 5 other loads, and the two tie nets) and ended with no violation and no antenna fault. The final netlist differs from the layout's own in these two pins and two cells alone, and the flow's final slack summary, setup paths and clock reports are the same, line for line, as those of a build of the layout without the change.

Pictures
--------

.. image:: images/ingest_eco_routed.png
   :width: 250
   :alt: routed partition after the ECO

.. image:: images/drb_eco_routed.png
   :width: 250
   :alt: routed top after the ECO

The routed partition and top after the ECO, from the build of main's layouts (the partition of commit cad11f5 and the top of commit e4b7fa1, ``make doc-images``). They differ from the frozen layouts only in the swapped and added cells and the rerouted nets.

Sign-off
--------

Both ECO levels passed their whole sign-off with the release bars in the release run, with the same limits as the frozen levels and the frozen check passing at both: ``ingest_eco`` with 32 checks passed and ``drb_eco`` with 33. The project's own checks of the ECO level (scan shift simulation, X check, flat timing and the targets that sign-off does not measure, banned cells among them) passed in the same run. The frozen check's except lists, written from each level's final netlist by ``make ingest-eco-except`` and ``make drb-eco-except``, name the registers and ports that split cells reach.
