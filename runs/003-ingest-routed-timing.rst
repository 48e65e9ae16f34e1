Ingest: routed timing against sign-off's slow corner
====================================================

With the fenced channels the partition routed in 92 s with no violation and no antenna fault. The finished layout first missed setup at the slow corner, and then passed in the flow while sign-off still read it short, because sign-off extracts the slow corner with its maximum wires.

First routed run
----------------

Setup repair stopped at the tree and at global route, and nothing repaired the extracted layout::

   slow   setup wns   -0.451 ns, tns   -17.181 ns, hold wns    0.261 ns
   fast   setup wns    2.187 ns, tns     0.000 ns, hold wns    0.084 ns

The 150 failing ends were bank data registers behind the allocator loop (``g_port[4].u_port_fifo/read_pointer[0]`` to ``g_bank[2].u_bank_port/data_q[19]``), 6.3 ns of logic and a wire into the fenced channel.

Repair on extracted wires
-------------------------

The setup margin of the tree stage was raised to 0.4 ns, global route repairs to half of that, and the route stage calls the router's own repair on extracted wires through a hook (``tools/hooks/routed_repair.tcl``). The flow then read +0.078 ns, and sign-off's slack check on the same layout::

   fail setup/func/slow_1p08V_125C: -0.27939 ns (at least 0),
   g_bank[1].u_bank_port/u_sram/u_memory/A_DOUT[38] to u_drain_reader/drain_data[38]$_DFFE_PP_/D;
   10 of 10734 endpoints miss, by 1.028 ns in all

The two tools extract with the same rules file, so the gap of 0.36 ns on this read path is the slow corner's larger wires. A larger margin in the routed repair alone did not close it (0.185 ns kept at a 0.4 ns aim). Counting fill capacitance into that repair (``-fill_share``) left the flow at -0.09 ns and broke slew and capacitance limits on two SRAM pins at sign-off.

Flow derate
-----------

From the tree on, the flow derates late wires by 1.17 in place of the constraints' 1.05 (``flow/ingest/flow_timing.tcl``). Sign-off then read -0.038 ns on two ends and found two slews 3 % over the slow limit (``u_drain_reader/_1973_/B`` 2.585 ns for 2.507). Slew and capacitance repairs now keep a margin of 20 %, and the routed repair aims at 0.2 ns.

.. list-table::
   :header-rows: 1

   * - Run
     - Flow setup WNS, slow (ns)
     - Sign-off setup WNS, slow (ns)
     - Flow hold WNS, fast (ns)
     - Electrical at sign-off
   * - No repair after global route
     - -0.451
     - not run
     - +0.084
     - not run
   * - Routed repair, 0.05 ns aim
     - +0.078
     - -0.279
     - +0.106
     - pass
   * - Routed repair with fill capacitance
     - -0.090
     - -0.154
     - +0.096
     - 8 items fail
   * - Late wires derated 1.17, 0.1 ns aim
     - +0.107
     - -0.038
     - +0.104
     - 2 slews over
