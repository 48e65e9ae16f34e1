Ingest: first layout of the revised write path
==============================================

The revised write path (pairing by slice, any word in any bank, the reserve by slice) was taken through the partition flow from synthesis to the routed repair at commit 6ec4636, the RTL's first complete version, with the spill port renamed in the constraints (``hit_discard_count``). The run was made in a build folder of its own and decided whether the revision can be laid out at all. The reserve rule was corrected after it (commit 2923b7a), which changes a few thousand cells outside the allocator loop, so the layout is not the one to sign off.

Synthesis gave 74,051 cells and 1.20 mm2 of cells and SRAM wrappers, against 27,421 cells for the first revision. The flow derived the outline again from 52% utilization at 2:3 and gave a die of 1,575.36 x 2,362.50 um, against 1,242.24 x 1,863.54 um before. The floorplan check passed with 51.1% after global placement, the SRAMs in their planned orientations, every pin on its side and eight scan chains.

::

   ok   partition die 2:3            1575.36 x 2362.50 um, 1.500
   ok   partition utilization        51.1 %, 52 +- 2

The placer's repair took the setup slack from -3.38 ns after global placement to +0.254 ns. Global routing left 16 gcell edges one track over, all horizontal and at the north edge of the slice table's cells and the SRAM pin channels, and detailed routing ended with no violation and no antenna fault. The allocator loop's ends (``u_slice_table/g_open[*].fill_p``) kept +0.50 ns after global routing, so the loop is not the critical path at this outline. The worst ends are the drain reader's read data and the bank ports' address registers, as in the first revision.

.. list-table:: Flow slack in ns (the router's extraction; the repair stage on sign-off's parasitics)
   :header-rows: 1

   * - Stage
     - Setup, slow
     - Hold, fast
   * - placement, after repair
     - +0.254
     - +0.199 (ideal clocks)
   * - global route, after repair
     - +0.090
     - +0.046
   * - detailed route
     - +0.155
     - +0.080
   * - routed repair, before, on sign-off's parasitics
     - -0.070
     - +0.086
   * - routed repair, after (13 cells added, 21 resized)
     - +0.157
     - +0.096

Not run: fill checks beyond the flow's, the sign-off command on this layout, DRC, LVS, IR drop, the central band's density and the top on these views. The partition is over sign-off's size limit (design review row 32), so its whole run cannot pass until the size is cut.
