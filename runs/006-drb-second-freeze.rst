Top: layout on the revised partition at the second freeze
==========================================================

The top was laid out again on the partition of run record 009 (die 1,565.76 x 2,347.38 um). The top's outline follows from the partition, so the die grew from 2,775.36 x 4,163.04 um to 3,422.40 x 5,133.60 um and the spine from 3.4 mm to 4.7 mm, with the same 250 um width and the same top logic.

The first placement failed the floorplan check with 55.02 um of spine without cells, over the 40 um allowed for a plain channel. The spine groups fill their regions to 0.30 on the longer spine, and the fixed placement density of 0.40 packed them into part of each region. Placing at the spine's own density (commit 22f490a) left 22.68 um, and the top routed with +0.133 ns of setup and +0.099 ns of hold in the flow.

Sign-off's whole run on that layout failed on slack and slew, with every other check passing (DRC, LVS, IR drop, bench, mutants)::

   fail recovery/func/slow_1p08V_125C: -0.20642 ns, rst_core_n to u_reg_reset/first_stage$_DFF_PN0_/RESET_B
   fail setup/func/slow_1p08V_125C: -0.72739 ns, u_ingest2/hit_discard_count[7] to u_hit_counters2/g_counter[9].u_low_gate/u_cell/GATE
   fail slew/func/slow_1p08V_125C: 2 pins over; worst u_reg_block/_0596_/B1 3.011 ns (at most 2.507)

Both slack misses ran through cells that synthesis had restructured and left without a unit's name, so they joined no spine group. The AND gate that combines the core reset for the register-port synchronizer lay in the south band at y = 223 um, 4.1 mm from both synchronizers at the north end, pulled by a scan pin. The enable of a hit counter's clock gate ran from the partition's pin at y = 3,984 um down to an AND gate at y = 873 um and back. The flow read that path at +0.822 ns and sign-off at -0.726 ns, mostly in the slew of its longest nets (0.62 against 1.48 ns at the gate pin).

Two changes followed. Each unnamed cell joins the group that all its grouped neighbours share, leaving out nets of ports and nets of more than 16 pins (170 cells), and the design repairs cut wires at 400 um, as in the partition. The regions are now sized at the spine's own density, with a placement target 0.005 above it, and the longest stretch without cells is 3.78 um. Both misses were gone, but two new ones stood on single nets of about 2 mm::

   fail setup/func/slow_1p08V_125C: -0.29769 ns, u_link_fifo/u_read_gray_sync/second_stage[4]$_DFF_PP0_/Q to u_link_fifo/g_entry[8].u_entry_gate/u_cell/GATE
   fail slew/func/slow_1p08V_125C: 2 pins over; worst rebuffer25871/A 5.427 ns (at most 2.507)

On the net into ``rebuffer25871`` the inverter took 0.71 ns on the flow's extraction and 3.16 ns on sign-off's parasitics. The setup repair of the tree and global-route stages had removed 6,316 and 2,343 buffers, among them the repeaters of such wires. The platform's RC script also overwrites the layers' LEF resistance, which the routed repair's extraction reads, as the ECO flow had found; the top's route and finish stages now put it back, which changed nothing on this layout. Putting it back in every stage made the partition worse at sign-off (-1.030 against -0.067 ns before its routed repair), so the partition's stages keep the platform's figures and close on sign-off's parasitics in their routed repair. Two ways of keeping those wires short were tried and dropped. A second design repair after the setup repair left -11.6 ns after global routing and -0.307 ns after the routed repair in the flow. Setup repair that keeps the repeaters (``-skip_buffer_removal``) cleared every slew limit at sign-off, but the miss moved to the link FIFO's read pointer, whose Gray coding then ran through an unnamed gate far down the spine::

   PASS  electrical   19 of 19 items passed
   fail setup/func/slow_1p08V_125C: -0.99246 ns, u_link_fifo/read_binary[3]$_DFF_PP0_/Q to u_link_fifo/read_gray[3]$_DFF_PP0_/D; 30 of 8482 endpoints miss

The layout with buffer removal, and its two misses of -0.298 ns and 5.427 ns of slew, is the one kept. Both stand in the pending list. The next step is a routed repair of the top on sign-off's parasitics, as the partition has.

.. list-table:: Sign-off's slack, slew and spine check on each layout (slow corner)
   :header-rows: 1

   * - Layout
     - Setup
     - Recovery
     - Slew over the limit
     - Spine without cells
   * - density 0.40
     - not routed
     - not routed
     - not routed
     - 55.02 um
   * - spine density (commit 22f490a)
     - -0.727 ns
     - -0.206 ns
     - 2 pins, worst 3.011 ns
     - 22.68 um
   * - groups by connection, wires cut at 400 um (commit 8301599)
     - -0.298 ns
     - met
     - 2 pins, worst 5.427 ns
     - 3.78 um
   * - the same, repeaters kept in setup repair
     - -0.992 ns
     - met
     - none
     - 3.78 um

The whole sign-off of the kept layout is given by the clean-checkout run of ``make signoff``.
