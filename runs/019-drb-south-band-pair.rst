Top: a TopMetal2 pair in the south band
=======================================

The kit's recommended rule TM2.bR asks 5.0 um of space beside a TopMetal2 line wider than 5.0 um over a parallel run of more than 50.0 um. The top's grid of commit bdff422 broke it once, at (3220.64, 360.00) in ``drb``, and its ECO level, which keeps the top's grid, at the same place. Sign-off's DRC runs the kit's main deck without the recommended rules (``extra_rules = false`` in every configuration), so its runs passed.

Cause
-----

Between the keep-out's top edge (342.24 um) and the next regular TopMetal2 strap (VDD, 377.56 to 387.56 um), the TopMetal1 straps east of the keep-out's west edge met no TopMetal2 strap, since the regular VSS strap at 327.56 to 337.56 um ends at the keep-out. The grid generator repaired that channel with a pair of its own at the layer's least spacing: VDD 349 to 359 um and VSS 361 to 371 um, 10 um wide, 2 um apart, from x 3028.52 to 3412.77 um. The grid database ``build/drb/3_pdn.odb`` and ``final.gds`` (layer 134/0) both held these two lines.

The kit's TM2.bR deck, run on a copy of that ``final.gds`` with the recommended rules and the TopMetal2 table alone, reported no marker. Its separation check is shielded, and the wide lines it measures against are derived from the same layer, so the layer's own edge, which coincides with the wide line's, hides the pair. The same rule run unshielded on the layer's shapes, in a short script on the KLayout module, found this one pair and no other.

Change
------

The core grid draws a TopMetal2 pair of its own across the die in that band (``flow/drb/pdn.tcl``, specification, section Power): two lines of the regular width, 10 um, 5 um apart, VDD at 347.4 to 357.4 um and VSS at 362.4 to 372.4 um, 5.16 um clear of the keep-out and of the regular VDD strap above. The band is computed from the keep-out's TopMetal2 obstruction and the strap pitch, and the stage stops if it cannot hold the pair. The grid generator then repairs no channel there. The grid stage also checks the supply wires on TopMetal2 for the wide-line spacing and stops on a miss (``flow/drb/wide_spacing.tcl``); it passes with 108 supply lines, and on the grid of commit bdff422 it fails on the one pair (record of own checks on bad inputs, section Top power grid). The unshielded script found no pair in the new ``final.gds`` of either top level, and no TopMetal2 space under 2 um.

The new grid left the placement as it was, component for component, but the clock tree and everything after it came out as another draw. A rebuild of commit bdff422 on the same machine gave the committed netlist of both top levels checksum for checksum, so the flow repeats, and two trial grids (the pair at 349.0 um with 9.28 um lines, and the pair cut west of x 3030 um) gave clock trees different again from both. The layout of the top is therefore a new draw, and its figures are those below.

In the new draw, the kit-update ECO of the top left the port buffers of the four hit inputs into each partition's pin ``hit_data[14]`` small (``input7036``, ``input6681`` and ``input6121`` of size 2, ``input6326`` of size 8), and its finish stage timed -0.142 ns of setup on its own extraction. These paths are one port buffer and its wire between the port budget and the partition's view, whose setup grows with the pin's slope (1.371 ns at ``u_ingest3/hit_data[14]`` behind a slope of 0.191 ns). The ECO's repair on sign-off's wires now gives such a buffer the largest drive of its family where the path is within the repair's 0.1 ns margin (``flow/eco/drb.tcl``, ECO record, section Main's layouts). It sized the four buffers to ``sg13g2_buf_16``, and the finish stage timed +0.002 ns. The partition's ECO defines no such rule, and its layout and views came out as committed.

The own checks of the ECO level on that layout's whole run failed flat timing: ``scan_out[1]`` in function mode missed setup by 0.164 ns across both levels, where sign-off's run with the partitions' views timed it at +0.192 ns and the frozen level meets it flat by 0.483 ns. Sign-off counts the top's output delays from the mean clock arrival at the top's own registers (3.375 ns at the slow corner), flat timing from the mean over the partitions' registers as well (3.012 ns), and the route's top-level stages were slow: ``max_length27394`` (``sg13g2_buf_2``, a slope of 1.062 ns into 0.341 pF), ``rebuffer24012`` (``sg13g2_inv_2``, 1.69 ns into 0.292 pF) and ``rebuffer24011`` (``sg13g2_inv_4``, 0.764 ns). The same repair stage now gives the paths to output ports within 0.4 ns of setup the slope rule of its late paths, and it sized those three cells one step each. That run's figures are not kept in the table of runs; the run below replaced it on the rebuilt ECO level.

Whole runs
----------

Whole sign-off runs with ``--record`` at eight jobs, on the hand-off views committed beside each layout (run table rows 102 to 105): the partition at commit e9fe694, the top at commit 0c3a24d, the partition's ECO level at commit afae931 and the top's at commit 231514d. The partition and its ECO level were not laid out again, and their runs gave the same figures as run table rows 098 and 100.

::

   SIGNOFF OPEN ingest (not signed off): 29 passed; open: clocks; not applicable: frozen, levels, faults, record
   SIGNOFF OPEN drb (not signed off): 29 passed; open: slack, levels; not applicable: frozen, faults, record
   SIGNOFF OPEN ingest_eco (not signed off): 30 passed; open: clocks; not applicable: levels, faults, record
   SIGNOFF OPEN drb_eco (not signed off): 31 passed; open: levels; not applicable: faults, record

The open items are those of the pending list: the partition's port-register skew (0.559 ns, at the ECO level 0.548 ns), the levels check of both top levels, which follows from it, and the frozen top's setup at the hit inputs::

   OPEN  slack        47 of 48 items passed
         fail setup/func/slow_1p08V_125C: -0.065973 ns (at least 0), hit_data[372] to u_ingest1/hit_data[52]; 2 of 8492 endpoints miss, by 0.1134 ns in all

The second end is ``hit_data[1012]`` into ``u_ingest3/hit_data[52]`` (-0.047 ns). Each path is the port buffer ``sg13g2_buf_16`` and its wire, 0.146 ns from the port budget of 3.75 ns to the partition pin, whose view asks 1.427 ns of setup behind a clock that the top's tree brings there at 0.93 ns.

.. list-table:: Top figures, layout of commit bdff422 (run table rows 096 and 097) against this one
   :header-rows: 1

   * - Figure
     - ``drb``, before
     - ``drb``, now
     - ``drb_eco``, before
     - ``drb_eco``, now
   * - Setup slack, slow corner
     - -0.061 ns at 2 ends
     - -0.066 ns at 2 ends
     - +0.029 ns
     - +0.023 ns
   * - Hold slack, fast corner
     - +0.098 ns
     - +0.104 ns
     - +0.111 ns
     - +0.108 ns
   * - Static IR drop, worst rail
     - 0.053%
     - 0.054%
     - 0.054%
     - 0.055%
   * - Power, typical corner
     - 113.8 mW
     - 113.8 mW
     - 115.4 mW
     - 115.5 mW
   * - Cell area
     - 454,003 um2
     - 453,491 um2
     - 463,191 um2
     - 463,182 um2

DRC and LVS passed at both top levels with the main deck. ``make own-checks`` passed every check on the first two runs, with flat timing across both levels at setup +0.074 ns and hold +0.042 ns, and the paths into the partitions at +0.401 ns of setup. ``make own-checks-eco`` passed every check on the last two, with flat timing at setup +0.135 ns and hold +0.075 ns, the paths into the partitions at +0.429 ns and out of them at +0.164 ns of setup.
