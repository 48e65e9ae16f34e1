Top: whole sign-off on the partition's views after its routed repair, and flat timing
==================================================================

The top was rebuilt from synthesis to GDS at commit 07f114a on a fresh copy of the partition's views after the partition's routed repair (its LEF, its three timing views and its GDS, the layout that passes its own whole run in run record 006). The partition's stages 1 to 9 were not rerun, since only settings of the routed repair stage had changed in their common settings file. The top's flow took about ten minutes on eight threads.

Flow
----

.. list-table:: Flow figures by stage, slow setup and fast hold on ``clk_core`` (ns)
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Hold WNS
     - Notes
   * - placement
     - +0.178
     - (ideal clocks)
     - longest spine stretch without cells 30.24 um
   * - clock tree and repair
     - +0.698
     - +0.083
     - 842 ``scan_en`` buffers removed, 18 port buffers
   * - global route and repair
     - +0.857
     - +0.075
     - 2,063 antenna cells at partition pins, no overflow
   * - detailed route, repair and fill
     - +0.709
     - +0.076
     - no router or antenna marker

Sign-off
--------

``signoff run signoff/drb.toml -j 8 --record`` took 23 minutes and ended::

   PASS  slack        48 of 48 items passed, 219 s
   PASS  clocks       22 of 22 items passed, 700 s
   PASS  ir           2 of 2 items passed, 858 s
   PASS  lvs          10 of 10 items passed, 1066 s
   PASS  mutants      2 of 2 items passed, 1262 s
   PASS  drc          3 of 3 items passed, 1394 s
   PASS  levels       1 of 1 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS drb: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run record 003 (partition views before the routed repair)
     - This run
   * - Verdict
     - none, stopped in the DRC decks
     - SIGNOFF PASS
   * - Setup slack, slow (func)
     - +0.246 ns
     - +0.796 ns
   * - Hold slack, fast (func)
     - +0.085 ns
     - +0.100 ns
   * - Cell area
     - 397,551 um2
     - 396,198 um2
   * - Wire length
     - 2,496,046 um
     - 2,461,340 um
   * - IR drop, worse rail
     - 0.05 %
     - 0.062 % (VSS)
   * - DRC markers, main deck
     - not finished
     - 0
   * - LVS
     - error on the partition macro
     - clean, 86,878 instances and 1,523 ports compared

The worst setup path is now the hit input budget of ``hit_valid[7]`` into ``u_ingest0``, and the worst hold path a scan shift path inside ``u_link_fifo``. The power on the workload run is 77.52 mW at the typical corner, 69.68 mW of it in the 16 SRAMs.

Flat timing
-----------

``make flat-timing`` had missed setup on ``clk_core`` by 0.202 ns at 424 endpoints at the slow corner. On the new top the same miss came back, on the same paths: the allocator loop inside each partition, from a port FIFO's read pointer through the grant logic to a bank port's data register (``u_ingest1/g_port[4].u_port_fifo/read_pointer[0]`` to ``u_ingest1/g_bank[2].u_bank_port/data_q[33]``). The script read the installed kit's cell Liberty (revision 0.1.4), while sign-off times both levels with the flow platform's copy (revision 0.1.3). With the netlists, parasitics and constraints unchanged, only the Liberty was swapped:

.. list-table:: Flat timing, func mode, slow corner (ns)
   :header-rows: 1

   * - Figure
     - Cell Liberty 0.1.4 (kit)
     - Cell Liberty 0.1.3 (sign-off)
   * - Setup ``clk_core``
     - -0.202, 424 failing
     - +0.082
   * - Hold ``clk_core``
     - +0.280
     - +0.306
   * - Setup into partitions
     - +0.562
     - +0.705

The miss is therefore the Liberty revision and not the hierarchy. Flat timing now reads the revision that sign-off reads, and it passes in both modes at both corners (setup +0.082 ns, hold +0.100 ns at the fast corner, hold into the partitions +0.150 ns). The flat setup slack equals the partition's own (+0.084 ns) within 2 ps. The eighteen drivers that the script had reported as unannotated are the port buffers of unread register-port bits. They drive no load and so have no wire in the extraction, and the script now sets them aside as it does tie cells.

The partitions close with 0.08 ns of setup margin under sign-off's Liberty and miss by 0.20 ns under the kit's newer revision. That margin is open and belongs to the ECO for the kit update, which reworks the same allocator paths.

Other own checks
----------------

``make own-checks`` then passed in 81 s on this run's results: the scan shift simulation through all 8 partition chains and 36 top chains, the four-state check, flat timing, the clock report, and the targets check (IR drop 0.122 % in the partition and 0.062 % in the top, 0.183 % in all against 3 %, partition utilization 52.4 %, both outlines 2:3, keep-out 277.54 um square, channels 20.16 um).

Not checked
-----------

The top's DRC ran the kit's main deck only. The extra rules were left out (``[decks] extra_rules = false``), and sign-off notes that density was not checked. The partitions were black boxes in the top's DRC and LVS, and their own whole run (run record 006) covers them.
