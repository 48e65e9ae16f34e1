Ingest: routed repair on sign-off's parasitics
====================================

The routed partition missed sign-off by 0.038 ns of setup at the slow corner and by two slews 3 % over the limit, on a layout that the flow read as clean. A new stage (``flow/ingest/9_repair.tcl``, target ``ingest-repair``) now takes the filled layout of ``8_finish``, sign-off's own extraction of it and the Liberty that sign-off times with, repairs, reroutes the touched nets incrementally and writes the final DEF, netlist, GDS and views. The stage runs in 20 s, and the sign-off extraction it needs (``--only parasitics`` on ``8_finish.def``) in about two minutes.

Cause
-----

With sign-off's SPEF but the kit's Liberty the routed repair session read -0.199 ns, on other ends than sign-off. Sign-off times the cells with the OpenROAD platform's Liberty, revision 0.1.3, while the flow reads the kit's revision 0.1.4, whose tables and pin loads differ. With the platform's Liberty the session read -0.0388 ns at ``g_bank[0].u_bank_port/data_q[22]``, where sign-off reads -0.0381 ns. On ``g_bank[2].u_bank_port/data_q[33]`` the two revisions differ by 0.31 ns. The routed repair therefore reads the platform's cell Liberty (``SIGNOFF_CELL_LIB_SLOW`` and ``_FAST`` in ``flow/ingest.mk``), and the kit's SRAM views, which sign-off also uses.

The two slow pins do not end 1.46 mm nets across the SRAM column, as the earlier records say. Metal1 and Metal3 are blocked over the SRAMs and their Metal4 obstructions and supply stripes leave no gap over the full height, so a vertical wire can only pass in the margin east of the column, which holds a few tracks, or round its west side. Both nets took the west side, 3.5 and 4.4 mm. Seven nets of the drain reader run between its cells in the north and south pockets, from 1.9 to 4.4 mm long.

Fixes
-----

The first routed repair left the slews to ``repair_design``, which put one ``sg13g2_buf_4`` on each net in the central band, the only free place on the straight line. The router led one half of each net through the east margin and the other round the column, 4.2 and 5.1 mm, and sign-off failed by far more::

   fail slew/func/slow_1p08V_125C: 2 pins over; worst u_drain_reader/_1955_/B 3.92 ns (at most 2.507)
   fail setup/func/slow_1p08V_125C: -0.55871 ns (at least 0),
   g_bank[2].u_bank_port/u_sram/u_memory/A_DOUT[48] to u_drain_reader/drain_data[48]$_DFFE_PP_/D

The stage now gives every net between the pockets whose far end reads over 2.0 ns at sign-off a repeater at each west corner of the column, so that it runs in three pieces along the route it takes anyway. Four nets qualify (2.11 to 2.58 ns) and get eight ``sg13g2_buf_8``. Their pieces are 0.76 to 0.87 mm in the driver's pocket, 1.72 to 1.92 mm beside the column and 0.65 to 0.74 mm in the far pocket, and the far ends read 0.15 to 0.22 ns. Setup repair to a margin of 0.1 ns on sign-off's wires upsized seven cells and slew repair one more, six of the eight from ``sg13g2_inv_1`` or ``sg13g2_buf_1``. Two of them moved by up to 10 um, every other cell stayed where it was. Hold met its margin of 0.05 ns and was left alone. 13 nets were rerouted, and the router ended with no violation and no antenna fault.

Tie cells and their nets are kept out of the repair, which had otherwise rebuilt a tie 222 um away and buffered a tie net into an SRAM (Tools, section Notes).

Sign-off on the final layout (``--only slack,electrical,clocks``)::

   PASS  electrical   19 of 19 items passed, 129 s
   PASS  slack        42 of 42 items passed, 130 s
   PASS  clocks       10 of 10 items passed, 319 s
   figures: period_ns=8.333 setup_slack_ns=0.083764 hold_slack_ns=0.1034

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the routed repair
     - One repeater in the band
     - Repeaters at the column's corners
   * - Setup slack, slow, func
     - -0.038 ns (2 ends)
     - -0.559 ns (4 ends)
     - +0.084 ns
   * - Hold slack, fast
     - +0.101 ns
     - +0.102 ns
     - +0.103 ns
   * - Worst slew against 2.507 ns
     - 2.585 ns
     - 3.920 ns
     - within the limit
   * - Clock skew
     - 0.260 ns
     - check passed
     - 0.255 ns
   * - Cells, cell area
     - 44,809, 683,301 um2
     - 44,811, 683,361 um2
     - 44,817, 683,521 um2
   * - Router violations, antenna faults
     - 0, 0
     - 0, 0
     - 0, 0

Open points
-----------

- Only slack, electrical and clocks were run on the final layout. DRC, LVS, antenna, IR, equivalence and gate-level simulation of the routed repair netlist wait for the whole sign-off. The flow's own equivalence check covers the placed netlist only.
- The worst end after the routed repair is ``g_bank[2].u_bank_port/address_q[6]`` at +0.084 ns. The routed repair did not touch it, and it lost 0.02 ns when neighbouring nets were rerouted.
- The cause in placement stays. The drain reader is split between the two pockets, and its three other pocket nets keep routes of 1.9 to 4.0 mm with far-end slews up to 1.90 ns.
- The flow still times against other views than sign-off. Its own extraction reads the final layout at +0.318 ns where sign-off reads +0.084 ns with the same Liberty. The platform's RC script gives Via1 to Via4 2 ohm each, against 20 ohm in the technology LEF, which is one candidate for the gap.
- The netlist still holds 7,326 ``sg13g2_buf_1`` and 3,420 ``sg13g2_inv_1``, which the kit update removes.
- A rebuild from the floorplan gave the same ``8_finish.def``, and the routed repair gave the same ``final.def`` in two runs.
