Ingest: whole sign-off of the routed partition
==============================================

The whole sign-off ran on the layout of the derated flow (``build/ingest/final.def``, 44,809 cells, no router violation) in 17.5 minutes with eight cores. It ended::

   SIGNOFF FAIL ingest (not signed off): 23 passed; failed: coverage, mutants,
   structure, slack, electrical, record; not applicable: frozen, rebuilt, levels,
   goals, faults

Layout, decks, clocks, power and equivalence passed: placement, macros, grid, antenna, routing, drc (main rules), lvs, ir (0.12 % drop), clocks (skew 0.26 ns, clock slew 75 ps), equiv, rtl, gatesim, crossings, sdc, constrained and exceptions.

Failures
--------

``slack``::

   fail setup/func/slow_1p08V_125C: -0.038098 ns (at least 0),
   g_port[7].u_port_fifo/count[2]$_DFFE_PN0P_/Q to g_bank[0].u_bank_port/data_q[22]$_DFF_P_/D;
   2 of 10734 endpoints miss, by 0.04976 ns in all

The allocator loop ends in a bank data register inside the fenced north channel. The flow, with late wires derated 1.17, read +0.107 ns on the same layout. Hold held at every corner (+0.101 ns fast).

``electrical``::

   fail slew/func/slow_1p08V_125C: 2 pins over; worst u_drain_reader/_1973_/B 2.585 ns
   (at most 2.507), u_drain_reader/_1955_/B 2.558 ns (at most 2.507)

Both pins end nets of 1.46 mm between drain reader cells in the north and south pockets, which cross the SRAM column on Metal4. A slew limit of 2.2 ns in the route stage changed nothing there (2.678 ns at sign-off), so the flow reads these nets well below sign-off, by more than the slow corner's 12 % of wire capacitance. The cure lies in placement: keep the drain reader out of the pockets.

``structure``::

   fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": drain_slice[4]

The interface gives ``drain_slice`` five bits and the partition holds 16 slices. The bit is now listed under ``[[allow]]`` with that reason.

``coverage`` (branches 87.2 %, 116 of 133, against 90 %) and ``mutants`` (10 of 30 caught, against 85 %) belong to the bench. ``record`` asks for a whole run with ``--record``. All open items stand in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, slow (func)
     - -0.038 ns
   * - Hold slack, fast (func)
     - +0.101 ns
   * - Cell area
     - 683,301 um2
   * - Utilization
     - 56.3 %
   * - Wire length
     - 3,628,583 um
   * - Router violations
     - 0
   * - Power (workload)
     - 17.4 mW
   * - IR drop
     - 0.12 %

The kit's extra DRC rules were not run (``extra_rules = false``), and density was not checked. The GDS streamed after the run has no time stamps, so its hash differs from the one that the run recorded, while the DEF is the same file.
