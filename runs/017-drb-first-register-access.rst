Top: first register access after a core reset
==============================================

After the register reset change (run record "Top: register reset kept off what the core domain samples"), the first register access after a core reset was acknowledged 8 ``clk_reg`` cycles after its request, 400 ns at 20 MHz, where both resets had given 6 before the change. The synchronizer that carries ``rst_reg_n`` into the register port's state machine (``u_reg_up_sync``) was cleared by the core reset's own ``clk_reg`` synchronizer (``u_reg_core_reset``), so after a core reset it began to pass ``rst_reg_n`` only once that synchronizer had released: the two acted one after the other. A synchronizer that resolves an edge late would have added another 50 ns.

Change
------

In the RTL of commit 9a2bcef ``u_reg_up_sync`` has no reset. ``rst_reg_n`` stays high in a core reset alone, and the core reset holds the state machine by itself, so the state machine takes a request at the first ``clk_reg`` edge after the releasing reset's own synchronizer has released (specification, section Resets). The register reset still reaches the state machine only at a ``clk_reg`` edge, and nothing that the core domain samples is in its asynchronous clear. The only other synchronizer that another reset's synchronizer clears, ``u_link_up_sync`` (``rst_link_n`` into the core domain, cleared by the core reset), delays no latency that the documents state, because the drain it gates starts only after a spill, and it was left as it is.

Test
----

The ``reset_core`` and ``reset_reg`` runs of the bench (commit 46f9033) now begin with one reset alone, the port idle, released between two ``clk_reg`` edges, and an ID read raised just after the first edge that follows. A run fails where ``reg_ack`` rises more than 7 ``clk_reg`` cycles after ``reg_req``. On the RTL of commit 88c4ad8::

   core reset: first read acknowledged 8 clk_reg cycles after its request
   ERROR 1455.7 ns: first read after a core reset acknowledged 8 clk_reg cycles after its request, over 7
   BENCH FAIL

The register reset alone gave 6 there. On commit 9a2bcef both give 6, and all twelve runs pass.

Gate simulation
---------------

The top's first whole run on the new layout (row 091) failed every gate-level run with ``reg_ack stays high``. The host in the bench raised and lowered ``reg_req`` at the ``clk_reg`` edge itself, and in the zero-delay netlist the state flops and the ``reg_ack`` flop took different values of it at that edge: the state machine went from DONE to IDLE while ``reg_ack`` stayed high. The register-transfer simulation and a four-state netlist simulation in the project's simulator passed, and the race had not shown on the earlier netlist, because only the simulator's evaluation order changed when the synchronizer lost its reset. The bench now drives the port and samples ``reg_ack`` 1 ns after each ``clk_reg`` edge (commit 22a0a47), and the gate runs pass 24 of 24.

That change ended accesses that wait out a reset a cycle earlier and moved the bench's random stimulus, so that the ``fill`` run's timed spill began with one hit of an earlier spill held at a port, alone in its slice. It took one hit of every later pair of that slice, and the run's 8-cycle write check failed on hits that the specification counts as written into the waiting register. Hits still held from the last spill now go through a spill of their own before the timed one. The bench's register access figure fell from 7 to 6 cycles, since the first access after power-on had been counted one cycle long when ``reg_ack`` was sampled at the edge.

Layout
------

The partition does not change. The top was laid out again from synthesis on the RTL of commit 9a2bcef, and its kit-update ECO taken again on that layout. The register port's synchronizers stay in the north spine group, and the scan chains keep their lengths (chains 32 and 33 1,650 flops, chain 34 61, chain 35 71).

.. list-table:: Top, sign-off's parasitics, slow corner setup and fast corner hold in ns
   :header-rows: 1

   * - Layout
     - Setup, frozen
     - Hold, frozen
     - Setup, ECO level
     - Hold, ECO level
   * - commit f700b01 (runs 088 and 090)
     - -0.061 at 2 ends
     - +0.098
     - +0.029
     - +0.111
   * - commit 9a2bcef (runs 093 and 095)
     - -0.123 at 16 ends
     - +0.067
     - -0.174 at 4 ends
     - +0.115

The new layout misses more of the hit inputs into the partitions. The cause is the one already listed for the frozen level (``signoff/pending``, drb:slack): the input arrives 3.75 ns after the top's mean register arrival (3.86 ns now, 3.77 ns before), passes one port buffer and its wire (0.122 ns at ``hit_data[372]``), and the partition pin asks 1.424 ns of setup behind a clock that the top's tree brings there at 0.97 ns. Repair on sign-off's parasitics found nothing to size on these paths. At the ECO level all four ends are the pin ``hit_data[14]`` of a partition. The worst, from ``hit_data[974]``, keeps a ``sg13g2_buf_2`` as port buffer (0.236 ns into 57 fF), which the frozen level had no reason to size up, and the other three miss by 0.125 ns.

The difference between the partition's two views at these pins, not traced before, comes from the partition's own input path. From ``hit_data[52]`` to its skid register the frozen partition has nine long-wire repeaters of sizes 1 and 2 (2.96 ns at the slow corner); the ECO swaps the size-1 ones and its repair sizes several up to size 4 (2.40 ns), so its view asks 0.65 ns less setup.

Two experiments on the top's placement were run beside the sign-off runs and dropped, since neither helped: a partition instance counted as a member of the spine group beside its pins (the same 125 cells joined, the same layout), and removing the 4,032 buffers that timing-driven global placement inserts before the placement repair (setup in the flow's final report of that build -0.261 ns at 31 ends, against -0.103 ns at 15; the build was not kept). A clock offset at the partitions' clock pins would help the hit inputs only at the cost of the paths out of the partitions, whose worst end at the ECO level (a discard count through a counter's clock-gate enable, routed down the spine and back by buffers of the global placer) had +0.12 ns in a timing session on sign-off's parasitics of that layout, with the partition's ECO view. None of these is in the flow.

Sign-off
--------

.. list-table:: Whole sign-off runs with ``--record``, testbench of commit 22a0a47
   :header-rows: 1

   * - Level
     - Row
     - Verdict
     - Figures
   * - ``ingest``, layout of commit cad11f5
     - 092
     - open on the port-register skew (0.559 ns), 29 passed
     - setup +0.076 ns, hold +0.097 ns, IR 0.090%, 26.2 mW, mutants 28 of 30 and 20 of 20
   * - ``drb``, layout of commit 9a2bcef
     - 093
     - open on slack (16 ends) and levels, 29 passed
     - setup -0.123 ns, hold +0.067 ns, IR 0.066%, 113.6 mW, mutants 30 of 30 and 18 of 20
   * - ``ingest_eco``
     - 094
     - open on the port-register skew (0.548 ns), 30 passed, frozen check 0 changes
     - setup +0.083 ns, hold +0.098 ns, IR 0.092%, 26.5 mW, mutants 28 of 30 and 20 of 20
   * - ``drb_eco``
     - 095
     - open on slack (4 ends) and levels, 30 passed, frozen check 0 changes
     - setup -0.174 ns, hold +0.115 ns, IR 0.067%, 115.2 mW, mutants 30 of 30 and 18 of 20

Row 091 is the top's first run on the new layout, before the testbench's fix: it failed gate simulation, power and IR (the workload runs on the final netlist), was open on slack and levels, and passed 26 checks. ``make own-checks`` and ``make own-checks-eco`` pass scan shift through every chain, the four-state check and the targets, and fail flat timing, which meets every path into the partitions but misses ``scan_out[3]`` in function mode by 0.013 ns at the frozen level (a path that the partition's view gives +0.36 ns at the top) and hold from ``scan_en`` in shift mode at the fast corner by 0.039 ns at 3 registers of ``u_hit_counters1`` (frozen) and by 0.012 ns at one (ECO level). ``scan_en``'s minimum input delay of 0 counts from the mean clock arrival, which in flat timing takes in the partitions' earlier registers. The earlier layout met flat timing by +0.074 ns and +0.041 ns. These misses are listed in ``signoff/pending``.

Not done: no ECO or metal patch of the earlier layout was written, so none stays in the tree, and the clean-checkout release run was not made.
