Top: register port change as an ECO of the routed layout
========================================================

The register port change of commit 9a2bcef (run record "Top: first register access after a core reset") removes the clear of two flops, those of ``u_reg_up_sync``. The top was then laid out again from synthesis, and the new layout came out slower than that of commit f700b01 on the hit inputs into the partitions and in flat timing across both levels. Setup at the frozen level fell from -0.061 ns at 2 ends to -0.123 ns at 16, the ECO level from +0.029 ns to -0.174 ns at 4 ends, and flat timing missed ``scan_out[3]`` in function mode (-0.013 ns) and hold from ``scan_en`` in shift mode at the fast corner (-0.039 ns frozen, -0.012 ns ECO level), where the earlier layout had met both.

Cause
-----

The change touches no path that binds. A new layout of the whole top is a new placement draw, and this one placed the top's own registers later behind the clock tree (mean arrival 3.86 ns against 3.77 ns at the slow corner), from which the hit budget counts, and at the ECO level kept a ``sg13g2_buf_2`` as the port buffer of ``hit_data[974]`` (0.236 ns into 57 fF). The hit inputs have no slack to lose, because the hit budget leaves the top's own port buffer and wire no time through the partition's view (``signoff/pending``, drb:slack).

A timing session on sign-off's parasitics of that layout, with the partitions' views, gave the worst slack of each kind of path in ns:

.. list-table:: Layout of commit 9a2bcef, worst slack by kind of path in ns
   :header-rows: 1

   * - Paths
     - Setup, frozen
     - Hold, frozen
     - Setup, ECO level
     - Hold, ECO level
   * - hit inputs into the partitions
     - -0.123
     - +0.273
     - -0.175
     - +0.261
   * - partition outputs to the top's registers
     - +0.917
     - +0.337
     - +0.661
     - +0.370
   * - the top's registers to partition inputs
     - +0.527
     - +0.801
     - +0.396
     - +0.726

A later clock at the partitions' clock pins would trade the hit inputs against the paths out of the partitions, which have room for it, but it also delays ``scan_out[3]``, whose flat path already missed, and the hit inputs' hold. It was not tried.

Change
------

The top keeps the layout of commit f700b01 and takes the register port change as a functional ECO on its routed database. ``eco/drb_register_sync.patch`` is the change, and make takes it back out of a copy of the RTL for the layout's synthesis, so that the layout is that of the RTL of commit f700b01. A stage after the routed repair, ``flow/drb/register_sync_eco.tcl``, disconnects ``RESET_B`` of the two flops from the core reset synchronizer's net, gives each a ``sg13g2_tiehi`` as synthesis of the current RTL does, renames the two registers as that synthesis names them, legalizes the two tie cells alone and reroutes the three nets. The synthesis of the current RTL stays ``files.synth``, so sign-off's equivalence check compares the final layout with it and its rtl check with the RTL. The ECO record (section Register port change) counts the instances.

The layout before the ECO stage is that of commit f700b01 again. A scratch build of that RTL gave the same slack in sign-off's slack check as run 088 (-0.0606 ns at 2 ends, hold +0.0982 ns), and the build of main gave the same flow reports at the final stage::

   slow  clk_core  setup wns   -0.084 tns    -0.200 fail     4  hold wns    0.336 tns     0.000 fail     0
   fast  clk_core  setup wns    2.661 tns     0.000 fail     0  hold wns    0.104 tns     0.000 fail     0

The ECO stage moved the two tie cells by 1.9 um at most and ended with no routing violation and no antenna fault. The kit-update ECO was then taken again on the changed layout, and the top's hand-off views written again.

Results
-------

.. list-table:: Top, sign-off's parasitics, slow corner setup and fast corner hold in ns
   :header-rows: 1

   * - Layout
     - Setup, frozen
     - Hold, frozen
     - Setup, ECO level
     - Hold, ECO level
     - Flat timing, frozen
     - Flat timing, ECO level
   * - commit f700b01 (runs 088 and 090)
     - -0.061 at 2 ends
     - +0.098
     - +0.029
     - +0.111
     - met
     - met
   * - commit 9a2bcef (runs 093 and 095)
     - -0.123 at 16 ends
     - +0.067
     - -0.174 at 4 ends
     - +0.115
     - -0.013 setup, -0.039 hold
     - -0.012 hold
   * - commit f700b01 with the change by ECO (runs 096 and 097)
     - -0.061 at 2 ends
     - +0.098
     - +0.029
     - +0.111
     - +0.074 setup, +0.041 hold
     - +0.111 setup, +0.075 hold

The two ends that miss at the frozen level are those of run 088::

   fail setup/func/slow_1p08V_125C: -0.060582 ns (at least 0), hit_data[372] to u_ingest1/hit_data[52]; 2 of 8492 endpoints miss, by 0.1031 ns in all

.. list-table:: Whole sign-off runs with ``--record``, testbench of commit 22a0a47
   :header-rows: 1

   * - Level
     - Row
     - Verdict
     - Figures
   * - ``drb``
     - 096
     - open on slack (2 ends) and levels, 29 passed, equivalence and RTL checks passed
     - setup -0.061 ns, hold +0.098 ns, IR 0.053%, 113.8 mW, mutants 30 of 30 and 18 of 20
   * - ``drb_eco``
     - 097
     - open on levels alone, 31 passed, frozen check with no change outside the ECO
     - setup +0.029 ns, hold +0.111 ns, IR 0.054%, 115.4 mW, mutants 30 of 30 and 18 of 20

The levels check of both runs follows from the partition's open port-register skew (rows 092 and 094). ``make own-checks`` passes scan shift through every chain, the four-state check, flat timing, the targets, the clock report and the kit check, and ``make own-checks-eco`` passes its four checks.

Not done: the partition was not changed, and its whole runs of rows 092 and 094 stand for it. The layout of commit 9a2bcef is no longer built, and the clean-checkout release run was not made.
