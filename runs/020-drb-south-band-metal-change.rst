Top: the south band pair moved apart on the routed layout
=========================================================

The TopMetal2 pair that the top's grid stage drew in the south band from commit e9fe694 (run record "Top: a TopMetal2 pair in the south band") mended the kit's rule TM2.bR, but the new grid database made the clock tree, routing and repair another draw, and the frozen top's known setup miss at the hit inputs slowed from -0.061 ns to -0.066 ns at the same 2 ends. A repair may not leave a listed miss slower than its stated figure.

Cause
-----

The pair was drawn in the grid stage, ahead of placement, so every later stage ran again on a changed database. Placement came out the same, component for component, but the tree builder and the router gave other results, as two trial grids had shown before. The pair itself changes nothing that the top's signals use, since they stay at or below TopMetal1.

Change
------

The grid stage draws the grid of commit bdff422 again, with the grid generator's own pair 2 um apart (VDD 349 to 359 um, VSS 361 to 371 um, x 3028.52 to 3412.77 um). A new stage after the register port change, ``flow/drb/south_band.tcl``, moves that pair apart on the routed database to VDD 347.4 to 357.4 um and VSS 362.4 to 372.4 um, 5 um apart and 5.16 um clear of the keep-out and of the regular strap above (specification, section Power). Each line moves with its supply pin shape and its six TopVia2 vias. The TopMetal1 straps over the keep-out had been cut to the old lines, so ten of the twelve vias keep four cut rows of five where the moved line still crosses the strap, and two keep all five. The stage then runs the wide-line spacing check, now on the supply pins' shapes as well as the wires, and the grid check of both nets::

   south band: VDD line 349.00 to 359.00 um moved to 347.40 to 357.40 um, x 3028.52 to 3412.77 um, 6 vias, 5 of them with fewer cut rows
   south band: VSS line 361.00 to 371.00 um moved to 362.40 to 372.40 um, x 3028.52 to 3412.77 um, 6 vias, 5 of them with fewer cut rows
   wide-line spacing: 413 supply lines and pin shapes on TopMetal2, none wider than 5.0 um within 5.0 um of another over more than 50.0 um
   [INFO PSM-0040] All shapes on net VDD are connected.

The first version of the stage moved the wires and vias but not the pin shapes, and the spacing check, which then read wires only, passed. A short script on the KLayout module that ran the rule unshielded on layer 134/0 of that ``final.gds`` found the pair 2 um apart still there, drawn by the pins. The stage now moves the pins, the check reads them, and the same script finds no pair in the new ``final.gds`` of either top level. The sign-off run made on that first GDS is not kept in the table of runs.

The whole build ran from an empty build folder on a new machine, at four threads. The partition and its ECO level came out as before (netlist checksums equal to the committed ones). The top's final netlist has the checksum of commit bdff422's, and its timing views are equal to that commit's line for line, so the placement, tree and routing are that layout's. Its abstract differs from commit bdff422's only in the two moved pin rectangles. The top's ECO level was taken again on this layout. Its repair on sign-off's wires sized the port buffers of two hit inputs (``input7034`` and ``input6322``, ``sg13g2_buf_4`` to ``sg13g2_buf_16``) under the port buffer rule of commit 01985e1, and the output path rule of commit d61a45f sized nothing here.

Whole runs
----------

Whole sign-off runs with ``--record`` at eight jobs, one at a time, on the hand-off views committed beside each layout (run table rows 106 to 109).

::

   SIGNOFF OPEN ingest (not signed off): 29 passed; open: clocks; not applicable: frozen, levels, faults, record
   SIGNOFF OPEN drb (not signed off): 29 passed; open: slack, levels; not applicable: frozen, faults, record
   SIGNOFF OPEN ingest_eco (not signed off): 30 passed; open: clocks; not applicable: levels, faults, record
   SIGNOFF OPEN drb_eco (not signed off): 31 passed; open: levels; not applicable: faults, record

The open items are those of the pending list. The frozen top's setup miss is back at its stated figure::

   OPEN  slack        47 of 48 items passed
         fail setup/func/slow_1p08V_125C: -0.060582 ns (at least 0), hit_data[372] to u_ingest1/hit_data[52]; 2 of 8492 endpoints miss, by 0.1031 ns in all

The ECO level meets setup by 0.029 ns at ``hit_data[334]`` into ``u_ingest1/hit_data[14]``, behind a port buffer of size 16. DRC and LVS passed at both top levels with the main deck, the frozen check of the ECO level passed (5 of 5 items), and the run of the top on the first GDS, with the pins left behind, gave the same slack, hold, IR drop and power as the run above.

.. list-table:: Top figures, layout of commits e9fe694 to 1acd416 (run table rows 103 and 105) against this one
   :header-rows: 1

   * - Figure
     - ``drb``, before
     - ``drb``, now
     - ``drb_eco``, before
     - ``drb_eco``, now
   * - Setup slack, slow corner
     - -0.066 ns at 2 ends
     - -0.061 ns at 2 ends
     - +0.023 ns
     - +0.029 ns
   * - Hold slack, fast corner
     - +0.104 ns
     - +0.098 ns
     - +0.108 ns
     - +0.111 ns
   * - Static IR drop, worst rail
     - 0.054%
     - 0.053%
     - 0.055%
     - 0.054%
   * - Power, typical corner
     - 113.8 mW
     - 113.8 mW
     - 115.5 mW
     - 115.4 mW
   * - Cell area
     - 453,491 um2
     - 454,003 um2
     - 463,182 um2
     - 463,253 um2

``make own-checks`` passed every check on the runs of the partition and the top, with flat timing across both levels at setup +0.074 ns and hold +0.041 ns and the paths into the partitions at +0.400 ns of setup. ``make own-checks-eco`` passed every check on the two ECO runs, with flat timing at setup +0.111 ns and hold +0.075 ns, the paths into the partitions at +0.437 ns and out of them at +0.367 ns of setup. These are the figures of the layout of commit bdff422.

Not run: ``make signoff`` from a clean checkout of this commit (every level was built from an empty build folder by the layout targets instead), the release bars (``--release``), the kit's extra DRC rules and the density checks.
