Top: partition views at the LEF's resistance, and the reset gate's place
========================================================================

The partition's timing views had been extracted with the platform RC script's via resistance, as the layout stages had (run record 008). The top then read the partition's long internal wires fast, and flat timing of the top of record 008 missed the function-mode budget of ``scan_out[0]`` by 0.115 ns, where the top's own sign-off met it by 0.443 ns. The view stage now reads the LEF's resistance too (commit 1bbaab2). The partition's layout is unchanged, and its final DEF is identical to that of the clean-checkout run at commit c032f4a. Its views grew slower by up to 0.30 ns on ``scan_out[2]`` and about 0.2 ns on ``cfg_rdata`` and ``drain_data``.

The top was built again on these views from synthesis. On sign-off's parasitics before the routed repair, the recovery path of the register-port reset missed its 8 ns maximum delay by 0.781 ns, and the repair could not mend it::

   rst_core_n (in)                                   3.187 ns
   u_link_reset/load_slew30180/X (21 buffers)        5.928 ns
   _2927_/X (sg13g2_and2_2), at y = 231 um           6.104 ns
   u_reg_reset/first_stage$_DFF_PN0_/RESET_B         8.579 ns, required 7.798 ns

``_2927_`` is the AND of ``rst_core_n`` and ``rst_reg_n`` that resets the handshake and register-port synchronizers. Both its inputs are ports, whose nets the spine grouping leaves out, and its loads lay in two groups, the handshake synchronizer in the centre and the register-port one in the north. It therefore joined no group and was placed in the south band, 4 mm from its loads, as a similar gate had been in record 006. The handshake synchronizer resets the register port's core side, which sits at the north end, so it now joins the north group, and the gate follows its loads there (commit b6e1195).

.. list-table:: Top on the new views, sign-off's parasitics, slow corner
   :header-rows: 1

   * - Layout
     - Worst end before the routed repair
     - Sign-off setup and hold after it
   * - handshake synchronizer in the centre group
     - -0.781 ns, register-port reset recovery
     - not run, the repair changed 2 cells and left -0.781 ns
   * - handshake synchronizer in the north group
     - +0.221 ns
     - setup +0.509 ns, hold +0.127 ns, no slew or load over its limit

Flat timing of this top with the partition passed in ``func`` at the slow corner and missed ``shift`` by 2.908 ns on the same four SRAM enable paths as before (run record 011 of the partition).
