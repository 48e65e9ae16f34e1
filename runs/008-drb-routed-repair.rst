Top: layer resistance and a routed repair on sign-off's parasitics
===================================================================

The top of run record 006 missed setup by 0.298 ns on five clock gate enables of the link FIFO and broke the slew limit on two pins, all at the end of spine nets of about 2 mm. The flow read the worst of these paths at +0.357 ns and sign-off at -0.298 ns.

The cause was the resistance of the vias. The platform's RC script writes its own figures over every layer's resistance in the database, 2 ohms a via where the technology LEF gives 20, and the database keeps them from the first stage written after it. The route and finish stages meant to put the LEF's figures back, but read them from the database, which already held the script's. Timing the finished layout again with each stage's extraction showed the gap (commit 23ebced, slow corner, kit Liberty)::

   flow's extraction as run                    +1.86 ns at u_link_fifo/g_entry[12].u_entry_gate
   the same with the LEF's via resistance      +0.14 ns at u_link_fifo/g_entry[8].u_entry_gate
   sign-off's parasitics                       -0.50 ns at u_link_fifo/g_entry[8].u_entry_gate

The net from ``u_link_fifo/rebuffer26438`` to ``u_link_fifo/remap26954`` runs 1.94 mm up the spine with 7.0 kohm and 0.51 pF in sign-off's parasitics, and took 2.39 ns. The same 10% capacitance step is left between the flow's extraction and sign-off's (0.51 against 0.58 pF on that net).

Two changes followed. The layers' resistance is now read from the technology LEF file itself, for the extraction of the route and finish stages and for the vias' estimates. A new stage, the routed repair, times the filled layout on sign-off's own parasitics, as the partition's does, repairs slew, load and setup there with sign-off's cell Liberty, and routes the changed nets again. A first version also cut every wire at 400 um. It put 2,325 buffers on wires whose parasitics were then only estimated, and the flow read -0.399 ns after routing, so that cut was left to the earlier stages.

.. list-table:: Top, slow corner
   :header-rows: 1

   * - Layout
     - Setup (sign-off)
     - Slew over the limit
     - Hold (fast)
   * - run record 006 (commit c032f4a)
     - -0.298 ns on 5 ends
     - 2 pins, worst 5.427 ns
     - +0.065 ns
   * - route stage with the LEF's resistance, before the repair
     - -0.161 ns on 1 end
     - none
     - +0.103 ns
   * - after the routed repair (9 buffers added, 17 cells resized, 28 nets routed again)
     - +0.188 ns
     - none
     - +0.104 ns

The last row is sign-off's slack and electrical checks (``--only slack,electrical``) on the top at commit 23ebced, built on the partition of run record 009. The worst setup path now runs from ``u_ingest2/hit_discard_count[10]`` to a hit counter's clock gate. The whole sign-off of this top was not run. The flat timing of the same layout with the partition passed every check in ``func`` but the scan output ``scan_out[0]`` of partition 0, which missed its 1.0 ns budget by 0.115 ns, since the partition's timing views were extracted with the same low via resistance.
