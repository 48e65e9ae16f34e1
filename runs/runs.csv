run,level,stage,commit,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
001,ingest,groute,3b573a1,,,,12673,,627115,baseline floorplan: north channel mouth 753 nets on 415 tracks
002,ingest,groute,3b573a1,,,,22498,,,channels 200 um capped at 30%: band mouth 1380 nets on 619 tracks
003,ingest,groute,3b573a1,,,,27487,,,channels and band capped: south pocket 1123 nets on 809 tracks
004,ingest,groute,3b573a1,,,,6499,,,baseline floorplan with Metal3 and Metal5 adjustments 0.3 and 0.1: 753 nets on 482 tracks
005,ingest,groute,3b573a1,,,,37476,,,exclusive channel fences set before the scan swap: 1265 nets at the north mouth
006,ingest,groute,3b573a1,,,,6114,,,fence members after the swap and new cells adopted: band mouth 918 nets on 731 tracks
007,ingest,groute,2651f70,-2.202,-33.108,-0.180,3834,,653679,band free of logic for global placement only: routes
008,ingest,groute,2651f70,,,,4286,,,clock buffers and neighbours adopted: south channel 759 nets on 639 tracks
009,ingest,groute,2651f70,-0.585,-9.931,0.095,582,,,channels 240 um and SRAM output buffers adopted
010,ingest,finish,2651f70,-0.451,-17.181,0.084,0,0,,first routed layout without repair after global route
011,ingest,finish,2651f70,0.078,0.000,0.106,0,0,,routed repair: sign-off slack -0.279 on the SRAM read path
012,ingest,finish,2651f70,0.107,0.000,0.104,0,0,,late wires derated 1.17 in the flow: sign-off slack -0.038 and two slews over
013,ingest,finish,2651f70,-0.171,-14.793,0.102,0,0,670553,slew and load margins of 20% in repair: flow slack fell back
014,ingest,finish,2651f70,0.078,0.000,0.102,0,0,,routed repair with slew and load margins: sign-off slack -0.062 and four limit items
015,ingest,finish,2651f70,-0.026,-0.046,0.104,0,0,,flow slew limit of 2.0 ns: sign-off slack -0.237 and SRAM BIST pin slews over
016,ingest,signoff,2651f70,-0.038,-0.050,0.101,0,0,683301,"whole sign-off FAIL in slack, electrical, structure, coverage, mutants and record"
017,ingest,finish,2651f70,0.111,0.000,0.104,0,0,,flow slew limit of 2.2 ns in the route stage alone: sign-off slack -0.080 and the same two slews
018,ingest,repair,e415633,-0.559,-1.393,0.102,,0,683361,"routed repair on sign-off's parasitics, one repeater in the central band on each slow pocket net: the halves ran 4.2 and 5.1 mm round the column, slews 3.92 ns"
019,ingest,repair,e415633,0.084,0.000,0.103,,0,683521,"repeaters at the SRAM column's west corners on four pocket nets, eight cells upsized: sign-off slack, electrical and clocks pass"
020,drb,finish,e415633,0.370,0.000,0.078,0,0,397551,"rebuilt on the finished partition's views with a scan budget of 1.0 ns: flow slack positive at both corners"
021,drb,signoff,e415633,0.246,0.000,0.085,0,,397551,"whole sign-off: slack fails only on the removed scan row, lvs stops on the partition GDS without a clean run, stopped in the DRC decks before a verdict"
022,ingest,signoff,79358ad,0.084,0.000,0.103,0,0,683520,"whole sign-off on the routed repair's layout with twelve bench runs and --record: every check passes but record, which waits on its own pending row"
023,ingest,signoff,79358ad,0.084,0.000,0.103,0,0,683520,"whole sign-off repeated without the record row: SIGNOFF PASS"
024,drb,finish,07f114a,0.709,0.000,0.076,0,0,396198,"rebuilt on the partition's views after its routed repair: flow slack positive at both corners"
025,drb,signoff,07f114a,0.796,0.000,0.100,0,0,396198,"whole sign-off with --record on the partition's repaired views: SIGNOFF PASS; flat timing passes with sign-off's Liberty and misses -0.202 ns with the kit's"
026,all,signoff,0284404,0.084,0.000,0.100,0,0,,"make signoff from a clean checkout: SIGNOFF PASS at both levels, own checks pass, layouts identical to records 004 and 006"
027,all,signoff,72180b1,0.084,0.000,0.100,0,0,,"make signoff from a clean checkout with the top's views: SIGNOFF PASS at both levels, own checks pass"
028,ingest,eco,0a5b595,-0.361,-8.758,0.102,,,,"frozen layout timed by sign-off at the kit update's capacitance: 96 ends miss, two pins over their capacitance limit"
029,ingest,eco,0a5b595,-0.319,-5.466,0.095,,0,706776,"kit-update ECO on the trial layout: 10746 cells sized up, 424 split by their least-slack input, 16 hold buffers; drain reader pocket nets and crossbar still miss"
030,drb,eco,0a5b595,0.775,0.000,0.098,,,,"frozen top timed by sign-off at the new capacitance with the partition views it was built with: slack passes"
031,drb,eco,0a5b595,0.873,0.000,0.107,,0,,"kit-update ECO on the trial layout: 3032 cells sized up, 114 split, 19 hold buffers; the partition views' minimum period misses by 0.236 ns, flat setup -0.333 ns inside the partitions"
032,ingest,place,6ec4636,0.254,0.000,0.199,,,1197684,"revised write path, first layout: outline derived again at 52% to 1575.36 x 2362.50 um, 51.1% after global placement"
033,ingest,route,6ec4636,0.155,0.000,0.080,16,0,1197684,"revised write path routed with no violation; allocator loop ends keep +0.50 ns after global route"
034,ingest,repair,6ec4636,0.157,0.000,0.096,,0,1197684,"revised write path, routed repair on sign-off's parasitics: -0.070 to +0.157 ns with 13 cells added"
035,ingest,repair,72b428a,-3.106,-749.086,0.093,1656,,1441729,"revised write path as merged: count query summed behind its multiplexer misses after placement, central band overflows horizontally, global-route repair collapses"
036,ingest,repair,ecbe957,-0.002,-0.002,0.087,164,0,1382312,"count query summed ahead of the multiplexer, central band 260 um: routed clean, rst_n into the curve table's gate enables misses"
037,ingest,repair,53d81c4,0.186,0.000,0.113,140,0,1376890,"clock gate enables on a reset buffer of their own: routed clean, setup and hold met on sign-off's parasitics"
038,ingest,eco,c032f4a,0.095,0.000,0.112,,,1376890,"second-freeze partition timed on the flow's extraction at the kit update's capacitance, func mode only; sign-off had read +0.022 at the old capacitance"
039,ingest,eco,c032f4a,-0.013,-0.032,0.084,,0,1439833,"kit-update ECO at the second freeze: 25831 cells swapped in place, 2256 split, 269 resized by the routed repair, 3 hold buffers; rst_n into three curve table gate enables misses and one SRAM output is 0.13 fF over its load limit"
040,drb,eco,c032f4a,0.341,0.000,0.111,,,452691,"second-freeze top timed on the flow's extraction at the new capacitance with the partition views it was built with; sign-off had read -0.298 and two slews over at the old capacitance"
041,drb,eco,c032f4a,-0.248,-0.338,0.118,,0,462541,"kit-update ECO at the second freeze: 2736 cells swapped in place, 164 split, 27 resized and 400 hold buffers on sign-off's wires; slews clear, link FIFO read pointer misses on clk_link"
042,drb,repair,23ebced,0.188,0.000,0.104,,0,,"route stage extracted with the LEF's via resistance, routed repair on sign-off's parasitics: sign-off slack and electrical pass (were -0.298 ns and two slews)"
043,ingest,eco,7a9e0a1,0.027,0.000,0.076,,0,,"kit-update ECO extracted with the LEF's resistance: sign-off slack and electrical pass (were -0.013 ns and one SRAM output over its load)"
044,drb,eco,7a9e0a1,0.122,0.000,0.103,,0,,"kit-update ECO of the repaired top with the LEF's resistance: sign-off slack and electrical pass (was -0.248 ns)"
045,ingest,repair,51a0ac1,-0.279,-4.599,0.080,,0,,"trial, not kept: scan_en tree rebuilt by location at the clock tree, sized down by the repairs; flat shift -8.27 ns, cfg_addr read-back misses"
046,drb,repair,1bbaab2,-0.781,-10.2,,,,,"partition views at the LEF's resistance: the reset AND gate placed in the south band, register-port reset recovery misses on sign-off's parasitics"
047,drb,repair,b6e1195,0.509,0.000,0.127,,0,,"handshake reset in the north group: sign-off slack and electrical pass, flat timing passes in func"
048,ingest,signoff,b6e1195,0.022,0.000,0.081,,0,1376890,"whole sign-off with --record: OPEN on size alone, 27 passed"
049,drb,signoff,b6e1195,0.509,0.000,0.127,,0,449120,"whole sign-off with --record: OPEN on the level check alone, 29 passed; own checks pass but flat timing in shift (-2.908 ns)"
050,ingest,eco,b6e1195,0.027,0.000,0.076,,0,,"whole ECO sign-off with --record: OPEN on size alone, 28 passed, frozen check passes"
051,drb,eco,b6e1195,0.372,0.000,0.116,,0,,"whole ECO sign-off with --record: OPEN on the level check alone, 30 passed; own checks pass but flat timing in shift (-2.991 ns)"
052,ingest,repair,8ff289a,-0.966,-6.323,-0.014,,0,,"trial, not kept: scan_en branch for the SRAM enables made at placement and the partition placed again; rst_n recovery misses 0.97 ns after the routed repair (flow's figures)"
053,ingest,repair,8ff289a,0.054,0.000,0.090,,0,,"trial, not kept: branch made ahead of the routed timing repair with the enables timed; 571 buffers and 1527 resizes, sign-off finds a buf_1 at 355 fF and the branch net unextracted"
054,ingest,repair,da45719,0.022,0.000,0.082,,0,,"SRAM enable gates on their own scan_en branch, added after the routed timing repair: 2 cells added, 90 nets rerouted; sign-off slack and electrical pass"
055,drb,repair,da45719,0.159,0.000,0.118,,0,,"top built again on the new partition views: sign-off slack passes, flat timing misses 0.315 ns in func to scan_out[1] (view 0.45 ns early); shift passes +3.602 ns"
056,drb,repair,c28e753,0.213,0.000,0.097,,0,,"partition views on sign-off's extraction: top sign-off slack and electrical pass, flat timing passes in func and shift (+4.531 ns into the partitions)"
057,ingest,signoff,a1bad28,0.022,0.000,0.082,,0,,"clean-checkout make signoff with --release, stopped after the partition: equiv and rtl fail on A_MEN of banks 2 and 3 (branch moved an inverter's input), and the top's routed repair lacked the partition's typical view"
058,ingest,repair,64d92bf,0.022,0.000,0.082,,0,,"branch found through inverters with each tree net's polarity: sign-off equiv, rtl, structure, slack and electrical pass"
059,drb,repair,a463742,0.156,0.000,0.128,,0,466660,"top built again on the corrected partition: sign-off slack, electrical and routing pass; flat timing passes in both modes (shift into partitions +4.829 ns)"
060,ingest,eco,a463742,0.020,0.000,0.092,,0,1440300,"kit-update ECO of the corrected partition: sign-off slack, electrical, placement and routing pass; flat timing of the ECO levels passes in both modes (shift into partitions +4.685 ns)"
061,drb,eco,a463742,0.163,0.000,0.126,,0,472800,"kit-update ECO of the rebuilt top: 27 hold buffers on sign-off's parasitics; sign-off slack, electrical, placement and routing pass"
062,ingest,signoff,a463742,0.022,0.000,0.082,,0,1376935,"whole sign-off with the release bars: FAIL on size alone, 28 passed; own checks pass"
063,drb,signoff,a463742,0.156,0.000,0.128,,0,466662,"whole sign-off with the release bars: FAIL on the level check alone, 30 passed, record passes; own checks pass, flat timing in both modes"
064,ingest,eco,a463742,0.020,0.000,0.092,,0,,"whole ECO sign-off with the release bars: FAIL on size alone, 29 passed, frozen check passes; own ECO checks pass but the targets check, which lacks the top's IR figure"
065,ingest,repair,ae6b666,-0.042,-0.045,0.082,,0,1384500,"trial, not kept: rst_n rebuilt as a tree from the placed loads (depth 5 after placement), rebuilt again to depth 27 by the global-route repair; recovery +0.172 ns against +0.123; the new placement draw misses setup at 3 ends (sign-off)"
066,ingest,repair,9044b11,-0.623,-2.035,0.121,,,,"trial, not kept: placement draw of the kept flow, reset trees held through the global-route repair; the repairs on extracted wires rebuild them to depth 34 and recovery misses 0.623 ns (flow's figures)"
067,ingest,signoff,32456eb,0.022,0.000,0.082,,0,1376935,"whole sign-off with --record from a clean checkout: SIGNOFF PASS, 29 passed; own checks pass"
068,drb,signoff,32456eb,0.156,0.000,0.128,,0,466662,"whole sign-off with --record from a clean checkout: SIGNOFF PASS, 30 passed"
069,ingest,eco,32456eb,0.020,0.000,0.092,,0,1440332,"whole ECO sign-off with --record from a clean checkout: SIGNOFF PASS, 30 passed, frozen check passes"
070,drb,eco,32456eb,0.163,0.000,0.126,,0,472798,"whole ECO sign-off with --record from a clean checkout: SIGNOFF PASS, 31 passed; own ECO checks pass, targets check with the top's IR figure"
071,ingest,signoff,185592f,0.022,0.000,0.082,,0,1376935,"whole sign-off with --release from a clean checkout (release 1.0): SIGNOFF PASS, 31 passed, lock and record pass; own checks pass"
072,drb,signoff,185592f,0.156,0.000,0.128,,0,466662,"whole sign-off with --release from a clean checkout (release 1.0): SIGNOFF PASS, 32 passed, levels passes"
073,ingest,eco,185592f,0.020,0.000,0.092,,0,1440332,"whole ECO sign-off with --release from a clean checkout (release 1.0): SIGNOFF PASS, 32 passed, frozen check passes"
074,drb,eco,185592f,0.163,0.000,0.126,,0,472798,"whole ECO sign-off with --release from a clean checkout (release 1.0): SIGNOFF PASS, 33 passed; own ECO checks pass"
075,ingest,repair,3027538,-0.283,-4.013,0.074,,,,"local reset registers placed among their loads, rst_n with half the period, placer seed 1: sign-off misses setup at 23 ends (cfg_addr to cfg_rdata) and slew on SRAM mask tie nets"
076,ingest,repair,3027538,-0.257,-3.405,0.055,,,,"the same, placer seed 2: sign-off misses setup at 61 ends (SRAM read to drain_data); recovery from rst_n to the local registers +0.410 ns"
077,ingest,repair,3027538,-0.136,-0.543,0.066,,,,"trial, not kept: local reset registers held beside the rst_n pin, seed 1: their nets 46 buffers deep, recovery -0.017 ns"
078,ingest,repair,3027538,-0.131,-0.674,0.067,,,,"trial, not kept: the same, seed 2: recovery +1.156 ns, setup misses at 15 ends (count_slice to count_value)"
079,ingest,repair,667459c,-0.052,-0.298,0.064,,,,"rst_n budgeted 2.5 ns from the top, ties held in the route repair, seed 1 (second draw): recovery +1.268 ns, setup misses at 11 ends (read_slice to bank address)"
080,ingest,repair,667459c,0.082,0.000,0.099,,,,"the same, seed 2, kept: sign-off slack and electrical pass, recovery +1.312 ns slow, removal +0.258 ns fast"
081,ingest,signoff,667459c,0.082,0.000,0.099,,0,,"whole sign-off of run 080 with --record: FAIL on the die-area goal alone (3,678,800 um2, die width derived from the new netlist), 29 passed"
082,ingest,repair,7229c43,0.076,0.000,0.097,,,,"die width held at the frozen 1,565.76 um, seed 2, kept: sign-off slack and electrical pass, recovery +1.722 ns slow, removal +0.246 ns fast"
083,ingest,repair,7229c43,-0.190,-1.225,0.086,,,,"the same, seed 1 (second draw): setup misses at 13 ends (cfg_addr to cfg_rdata), recovery +0.094 ns from rst_n (hold padding on a 1.3 mm route)"
084,ingest,signoff,cad11f5,0.076,0.000,0.097,,0,1369500,"whole sign-off with --record: FAIL on the clock skew at 2 port registers alone (0.559 ns against 0.5), 29 passed; IR 0.090%, 26.2 mW, mutants 28 of 30 and 20 of 20"
085,drb,signoff,cad11f5,-0.143,-1.159,0.079,,0,450090,"whole sign-off with --record: FAIL on slack (28 hit inputs into the partitions), gate simulation (an RTL assertion in the partition from one random start) and levels, 28 passed; IR 0.049%, 113.8 mW, mutants 90.0% and 85.0%"
086,drb,signoff,79effd6,-0.061,-0.103,0.098,,,453988,"whole sign-off with --record of the top of commit f700b01 with the register reset change, before the partition had a run of its own on this machine: FAIL on DRC (16,384 off-grid Metal1 pin shapes inside the SRAM cells of the flattened partitions) and LVS (partition not signed off), open on slack (2 hit inputs) and levels, 27 passed; gate simulation 24 of 24 with the power-on edge; mutants 28 of 30 and 16 of 20"
087,ingest,signoff,ca2216c,0.076,0.000,0.097,,0,1369500,"whole sign-off with --record of the partition of commit cad11f5, rebuilt unchanged on this machine, with the testbench as the working tree held it while the one of commit 01f8bb0 was being written: OPEN on the clock skew at 2 port registers (0.559 ns), 29 passed; IR and power as run 084, mutants 28 of 30 and 20 of 20"
088,drb,signoff,58c18eb,-0.061,-0.103,0.098,,0,453988,"whole sign-off with --record of the top of commit f700b01 after run 087, testbench of commit 01f8bb0: OPEN on slack (2 hit inputs, -0.061 ns) and levels (the partition is open on its port skew), 29 passed; DRC and LVS clean with the partition judged, IR 0.053%, 113.7 mW, mutants 30 of 30 and 18 of 20"
089,ingest,eco,9ad7f2c,0.083,0.000,0.098,,0,1434296,"whole sign-off with --record of the kit-update ECO of the partition of commit cad11f5: FAIL on the clock skew at 2 port registers alone (0.548 ns, kept from the frozen tree), 30 passed, frozen check 0 changes; IR 0.092%, 26.5 mW, mutants 28 of 30 and 20 of 20"
090,drb,eco,743f70a,0.029,0.000,0.111,,0,463176,"whole sign-off with --record of the kit-update ECO of the top of commit f700b01 on the partition ECO level of run 089: FAIL on levels alone (the partition ECO level failed on its port skew; the pending row was added after the run started), 31 passed, setup and hold met, frozen check 0 changes; IR 0.054%, 115.4 mW, mutants 30 of 30 and 18 of 20"
091,drb,signoff,36cf280,-0.123,-0.656,0.067,,0,452027,"whole sign-off with --record of the top laid out again on the RTL of commit 9a2bcef (synchronizer of rst_reg_n without reset): FAIL on gate simulation, power and IR (every gate run: reg_ack stays high, a race of the testbench's host at the clk_reg edge), open on slack (16 hit inputs, -0.123 ns) and levels (the partition's run predates the RTL change), 26 passed; DRC and LVS clean, mutants 30 of 30 and 18 of 20"
092,ingest,signoff,22a0a47,0.076,0.000,0.097,,0,1369536,"whole sign-off with --record of the partition of commit cad11f5 with the RTL of commit 9a2bcef and the testbench of commit 22a0a47 (host 1 ns after the clk_reg edge): OPEN on the clock skew at 2 port registers (0.559 ns), 29 passed; IR 0.090%, 26.2 mW, mutants 28 of 30 and 20 of 20"
093,drb,signoff,35d8b23,-0.123,-0.656,0.067,,0,452027,"whole sign-off with --record of the top laid out again on the RTL of commit 9a2bcef, testbench of commit 22a0a47: OPEN on slack (16 hit inputs into the partitions, -0.123 ns) and levels, 29 passed; gate simulation 24 of 24, DRC and LVS clean, IR 0.066%, 113.6 mW, mutants 30 of 30 and 18 of 20"
094,ingest,eco,35d8b23,0.083,0.000,0.098,,0,1434296,"whole sign-off with --record of the kit-update ECO of the partition of commit cad11f5, testbench of commit 22a0a47: OPEN on the clock skew at 2 port registers (0.548 ns, kept from the frozen tree), 30 passed, frozen check 0 changes; IR 0.092%, 26.5 mW, mutants 28 of 30 and 20 of 20"
095,drb,eco,35d8b23,-0.174,-0.549,0.115,,0,462329,"whole sign-off with --record of the kit-update ECO of the top laid out again on the RTL of commit 9a2bcef, on the partition ECO level of run 094: OPEN on slack (4 hit inputs into the pin hit_data[14] of each partition, -0.174 ns) and levels, 30 passed, frozen check 0 changes; IR 0.067%, 115.2 mW, mutants 30 of 30 and 18 of 20"
096,drb,signoff,5d7689b,-0.061,-0.103,0.098,,0,454003,"whole sign-off with --record of the top laid out on the RTL of commit f700b01 with the register port change of commit 9a2bcef taken by ECO on its routed database, testbench of commit 22a0a47: OPEN on slack (2 hit inputs, -0.061 ns) and levels, 29 passed; gate simulation 24 of 24, equivalence and RTL checks passed, DRC and LVS clean, IR 0.053%, 113.8 mW, mutants 30 of 30 and 18 of 20"
097,drb,eco,c72bc15,0.029,0.000,0.111,,0,463191,"whole sign-off with --record of the kit-update ECO of the top of run 096, on the partition ECO level of run 094: OPEN on levels alone (the partition ECO level is open on its port skew), 31 passed, setup and hold met, frozen check with no change outside the ECO; IR 0.054%, 115.4 mW, mutants 30 of 30 and 18 of 20"
098,ingest,signoff,bb70419,0.076,0.000,0.097,,0,1369536,"make signoff from a clean checkout: OPEN on the clock skew at 2 port registers (0.559 ns), 30 passed, lock check run, hand-off views equal to the committed ones; IR 0.090%, 26.2 mW, mutants 28 of 30 and 20 of 20"
099,drb,signoff,bb70419,-0.061,-0.103,0.098,,0,454003,"make signoff from a clean checkout, with the top's netlist of the current RTL built by make drb: OPEN on slack (2 hit inputs, -0.061 ns) and levels, 30 passed, size, equiv and gatesim passed; IR 0.053%, 113.8 mW, mutants 30 of 30 and 18 of 20; own checks pass"
100,ingest,eco,bb70419,0.083,0.000,0.098,,0,1434296,"make signoff from a clean checkout: OPEN on the clock skew at 2 port registers (0.548 ns), 31 passed, frozen check passes; IR 0.092%, 26.5 mW"
101,drb,eco,bb70419,0.029,0.000,0.111,,0,463191,"make signoff from a clean checkout: OPEN on levels alone, 32 passed, size, equiv, gatesim and frozen checks pass; IR 0.054%, 115.4 mW; own ECO checks pass; make signoff exited 0 after 156.5 minutes"
102,ingest,signoff,e9fe694,0.076,0.000,0.097,,0,1369536,"whole sign-off with --record of the partition of commit cad11f5, unchanged: OPEN on the clock skew at 2 port registers (0.559 ns), 29 passed, same figures as run 098; IR 0.090%, 26.2 mW, mutants 28 of 30 and 20 of 20"
103,drb,signoff,0c3a24d,-0.066,-0.113,0.104,,0,453491,"whole sign-off with --record of the top with its own TopMetal2 pair in the south band, a new draw of its clock tree and routing: OPEN on slack (2 hit inputs, -0.066 ns) and levels, 29 passed; DRC and LVS clean, IR 0.054%, 113.8 mW, mutants 30 of 30 and 18 of 20; own checks pass, flat setup +0.074 ns, hold +0.042 ns"
104,ingest,eco,afae931,0.083,0.000,0.098,,0,1434296,"whole sign-off with --record of the partition's kit-update ECO, unchanged: OPEN on the clock skew at 2 port registers (0.548 ns), 30 passed, frozen check passes; same figures as run 100"
105,drb,eco,231514d,0.023,0.000,0.108,,0,463182,"whole sign-off with --record of the kit-update ECO of the top of run 103, with the port-path rules of the ECO's repair on sign-off's wires (7 cells sized up): OPEN on levels alone, 31 passed, frozen check passes; IR 0.055%, 115.5 mW, mutants 30 of 30 and 18 of 20; own ECO checks pass, flat setup +0.135 ns, hold +0.075 ns"
106,ingest,signoff,501eb5a,0.076,0.000,0.097,,0,1369536,"whole sign-off with --record of the partition of commit cad11f5, rebuilt from an empty build folder on a new machine with the committed checksum: OPEN on the clock skew at 2 port registers (0.559 ns), 29 passed, same figures as run 102"
107,drb,signoff,5b15bc4,-0.061,-0.103,0.098,,0,454003,"whole sign-off with --record of the top of commit bdff422's placement, tree and routing with the south band's TopMetal2 pair, its vias and pin shapes moved apart on the routed database: OPEN on slack (2 hit inputs, -0.061 ns) and levels, 29 passed; DRC and LVS clean, IR 0.053%, 113.8 mW"
108,ingest,eco,501eb5a,0.083,0.000,0.098,,0,1434296,"whole sign-off with --record of the partition's kit-update ECO, rebuilt on a new machine with the committed checksum: OPEN on the clock skew at 2 port registers (0.548 ns), 30 passed, frozen check passes; same figures as run 104"
109,drb,eco,5b15bc4,0.029,0.000,0.111,,0,463253,"whole sign-off with --record of the kit-update ECO of the top of run 107, its repair on sign-off's wires sizing two hit port buffers to sg13g2_buf_16: OPEN on levels alone, 31 passed, frozen check passes; IR 0.054%, 115.4 mW"
