Design review
=============

The design was reviewed by working concrete cases through it step by step and recomputing its budgets. Each row is a fault shown by such a case. Rows 1 to 7 come from the review of the first plan, rows 8 to 10 from a second review of the drain, the throughput and the memory limit, rows 11 to 16 from a review of the specification, rows 17 and 18 from the layout of the top and the protocol models, rows 19 to 24 from a review of the revised write path and of the throughput figure, rows 25 to 31 from a review of the revised specification by working the required traffic cases through it cycle by cycle, row 32 from the first synthesis of the revised RTL, and rows 33 to 38 from a review of the plan for the second release, which times every level with the kit's cell Liberty revision 0.1.4 and rebuilds the partition's reset network. A fix marked open is proposed and not yet applied. Rows 9, 11 and 13 are fixed by the revised write path of the specification, whose RTL replaces the first revision's allocator.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 32 16

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - 1
     - Chains kept per slice and per bank gave each slice four open pages. At 32 slices, 16 slices of 8 hits took all 64 pages with 3% of the memory used, and slice 16 was refused. At 16 slices, one slice of 600 hits and thirteen of 100 used up the pages at 46% of the memory.
     - high
     - Pages of 32 words striped over the four banks, with one chain and one open page per slice. A new page starts in bank 0, so at most one page is taken a cycle.
     - split at 16 slices, fill and split at 32 slices (outside sign-off's bench), Murphi model with more open slices than pages
   * - 2
     - With the memory full, the last page was taken while about 40 accepted hits were still in the compressors and FIFOs. They had nowhere to go, ``flush_done`` never rose and every later spill was refused.
     - high
     - An accepted hit that finds no page is discarded at the allocator and counted as overflow by port, so accepted equals drained plus overflow. Ready falls at the reserve (row 10).
     - fill, reserve0
   * - 3
     - A slice count other than 16 or 32 loses part of the timestamp. At 8 slices every hit with timestamp bit 15 set falls outside the spill, and longer slices would need a 33-bit stored hit.
     - high
     - ``N_SLICES`` is 16 or 32 and is not used to trade area. The planned size is corrected from synthesis instead.
     - fullrange at 16 and at 32 slices
   * - 4
     - A core reset alone in mid-drain cleared only the write pointer of ``link_fifo``. The link side then saw 25 words and sent 23 old hits again under a good CRC. A link reset alone let the core side overwrite entries not yet read.
     - medium
     - Either reset clears both sides of ``link_fifo`` through a synchronized copy and cuts the frame in progress. The minimum reset length covers both synchronizers.
     - reset_link, reset_core
   * - 5
     - West of the 784 um SRAM column and between the pin channels, 151,000 um2 would have to hold 94,000 um2 of allocator logic and 64,000 um2 of port lanes, over 100% density. The one-cycle allocator loop would spread over several hundred microns.
     - high
     - A full-width band of about 185 um between banks 1 and 2 holds the allocator, the slice table and the page allocator.
     - density of the band after global placement, placed tail-to-tail loop path at the slow corner
   * - 6
     - Without an adder cell in the library a compressor takes about 1,230 cells, which puts the partition near 19,500 cells and 515,000 um2 rather than 18,400 cells and 481,000 um2.
     - medium
     - Outlines derived from 515,000 um2, and from the synthesized area once it exists.
     - per-unit cell counts of the first synthesis against the estimate
   * - 7
     - The 2:3 outline and the keep-out band leave a spine of about 190 um. With top logic only at the centre and the north end, about 1,750 um of it would hold no cells, a plain channel wider than 40 um.
     - medium
     - Each partition's hit counters, drain pipeline and configuration fan-out are placed beside its pins along the spine, so the spine carries logic over its length.
     - floorplan check of the longest stretch of spine without cells
   * - 8
     - A link reset loses slices that the arbiter has finished but the link has not sent. The arbiter runs up to 16 FIFO entries ahead, so restarting the current slice loses the end of the previous one, and after the last frame the partitions may already be released.
     - high
     - The framer acknowledges each completed frame. After a link reset the arbiter restarts at the oldest slice not acknowledged, and release waits for the last acknowledge.
     - reset_link, repeated on the revised write path, where a slice's part of a frame ends with a half word
   * - 9
     - The full input rate cannot be reached when the eight ports of a partition carry hits of different slices for many cycles. Three hits of one slice need two bank words and five need three, and eight different slices give one hit a word.
     - medium
     - Fixed by the revised write path. Hits are paired by slice before bank allocation, with one waiting hit per slice in a register, any word may go to any bank, each open page keeps a fill count per bank, a slice can hold a second open page, and the word buffer is sized from the bound of ``N_SLICES`` / 2 excess words.
     - mixed at 16 and 32 slices (locked goal ``bench_mixed_hits_per_cycle``), protocol model of the revised allocator cycle
   * - 10
     - With ready falling only when no free page remains, accepted hits still in flight find no page and are discarded.
     - high
     - Ready falls while the free pages are fewer than the reserve R = ``N_SLICES`` + 2. A lower R can be set, and discards are then counted. The revised write path replaces R by a margin plus the pages that the hits in flight can open, counted by slice (row 11).
     - fill, reserve0, both repeated on the revised write path, protocol model below and at the reserve
   * - 11
     - At 32 slices the reserve is 34 pages, so ready falls once 31 pages are in use. A time-ordered spill of 32 slices of 60 hits (1,920 hits, 32 pages) into one partition opens one page per slice. When slice 30 takes the 31st page, ready falls with 33 pages free, and at most 30 x 60 + 1 + 72 = 1,873 hits are stored. The split run at 32 slices (32 slices of 8 hits) passes only because its last hits are already in flight.
     - high
     - Fixed by the revised write path. Each slice's hits in flight are counted, and ready falls while the free pages are fewer than a margin of 20 pages (24 at 32 slices) for the hits not yet counted, plus [h ≥ 2] + [h ≥ 18] + [h ≥ 82] pages for each slice with h hits in flight. The 32 slices of 60 hits then keep ready high with at least 32 pages free.
     - fill and split at 32 slices with 60 hits a slice (``make bench-32``)
   * - 12
     - The interface document, section Memory and ready, guarantees 2,944 hits (46 full pages) before ready falls. Up to ``N_SLICES`` pages in use are tail pages that can hold a single hit. With 16 slices of 129 hits in time order each slice takes three pages, the third with one hit. The 47th page is taken at hit 15 x 129 + 65 = 2,000, and ready falls with about 2,000 hits stored.
     - medium
     - Fixed in the interface document, which now guarantees at least 2,000 hits, as the specification derives it.
     - fill with 16 slices of 129 hits
   * - 13
     - Time-ordered traffic loses write slots at slice changes, and at the full input rate they are never made up, because the allocator's peak of eight hits a cycle equals the input rate. With slices of 153 hits, slice 0's last hit (port 0) needs bank 0 for word 12 of its third page in the same cycle in which slice 1's first seven hits (ports 1 to 7) need a new page, which starts in bank 0. One of them waits, and its ports keep one more FIFO entry for the rest of the burst. A split of 3 and 5 hits between two word-aligned slices needs five banks and loses in the same way. Over the 15 changes of a 16-slice spill, a port charged at a few of them runs out of FIFO room and drops ready while every port still offers one hit a cycle.
     - medium
     - Fixed by the revised write path, as row 9. Words of the old and the new slice take any free banks, so no write slot is lost at a slice change, and a time-ordered slice of w words uses exactly ⌈w / 32⌉ pages.
     - boundary at 16 and 32 slices (``make bench-boundary``, locked goal ``bench_boundary_hits_per_cycle``), with ready watched until the reserve; mixed
   * - 14
     - The hit inputs have a minimum input delay of 0 ns, while the clock reaches the partition's input registers only after the top's trunk down the spine (about 1,830 um), the branch to the partition's clock pin (about 1,010 um) and the partition's own tree across its 1,195 um width. The data path from the die edge is one port buffer and 20 um of wire. Each of the 1,312 hit inputs (``hit_valid`` and ``hit_data``) therefore fails hold at the fast corner by about the clock's insertion delay less one buffer delay. A partition closed with its port budgets taken from its own clock pin misses the top's part of that delay, and the ECO has no delay cells to repair it.
     - medium
     - No hold miss. The top's tree reaches the partitions' clock pins early by the partitions' own insertion delay, so the partitions' registers are clocked together with the top's, and the hit budgets count from that mean arrival. Flat timing of the signed-off levels reads +0.150 ns of hold into the partitions at the fast corner (run record 004-drb-signoff). The ECO must keep that margin without delay cells.
     - flat timing at the fast corner, hold buffer count in the ECO record
   * - 15
     - ``hit_counters`` holds 64 counters of 32 bits, 2,048 flops. Without an adder cell each counter's increment needs at least 32 XOR and 31 AND cells, 4,032 cells for all 64. That is at least 6,080 cells before the read-back multiplexer, against 3,800 estimated, and puts the top near 11,000 cells against the 10,000 planned.
     - low
     - Fixed. The synthesized hit counters take 10,547 cells and the top 14,865. The specification corrects the planned size to 15,000 cells.
     - per-unit cell counts of the first synthesis, floorplan check of the spine
   * - 16
     - The partition's unit estimates add up to 19,100 cells, not the 19,500 given as their total.
     - low
     - Corrected in the specification. The outlines are derived from the synthesized area.
     - per-unit cell counts of the first synthesis
   * - 17
     - A spine of 190 um cannot be routed. Global routing of the placed top overflowed by 171,266 tracks (Metal2 at 102%, TopMetal1 at 116%). The link FIFO's 544 stored bits sat at the centre while its read side sat at the north end, the scan enable was built as chains of large buffers down the spine, and the top's glue spread into the channel and the south band. With those three fixed, 19,000 tracks still overflowed.
     - high
     - Fixed. The spine is 250 um wide, the link FIFO's storage sits with its read side at the north end, and the die grows to 2,775.36 x 4,163.04 um, still 2:3.
     - run records 001-drb-spine and 002-drb-routed, floorplan check
   * - 18
     - After a link reset, a frame acknowledge toggled before the reset must not be counted after the restart. The arbiter does not clear its synchronizer with the link reset. It delays each acknowledge by two cycles and counts it only while its synchronized link-up signal is high, which is safe only if link-up falls before the cleared toggle reaches the arbiter.
     - medium
     - None needed while the link reset's synchronizer is no longer than the acknowledge's, which holds in the RTL (both are two-flop synchronizers on ``clk_core``, and the acknowledge is delayed two more cycles). The protocol model found the hazard with a toggle kept across the reset.
     - reset_link, with the reset swept over the cycles of a frame's end
   * - 19
     - The throughput figure of the first revision came from a burst of 48 cycles whose slices changed only at page ends, so it could not show the write slots lost at slice changes (row 13).
     - medium
     - The workload run offers one hit a cycle on all 32 ports in time order until the reserve, with slice changes wherever the traffic puts them.
     - workload, ``FIGURE ingest_hits_per_cycle``
   * - 20
     - A half word written during the spill cannot be told from stale data. A slice's last five hits form two words and a lone hit, which would be written alone a few cycles later into the least full bank. The fill count says that one word is half empty but not which, and its empty half holds a hit of an earlier spill.
     - high
     - Fixed by the revised write path. A lone hit waits in its slice's register during the spill and pairs whenever the slice's next hit comes, so only whole words are written. The drain sends the last waiting hit of each slice from its register as a half word, and reads each bank of an open page only up to its count.
     - fill with the memory first filled by an earlier spill, checking that no drained hit was not accepted in that spill
   * - 21
     - Writing lone hits at a deadline loses the full rate when slices recur slowly. At 32 slices, ports carrying slices 0 to 7, then 8 to 15 and so on give each slice one hit every four cycles, so every hit would be written alone, eight lone hits a cycle against four banks.
     - high
     - Fixed by the revised write path. A waiting hit costs no write slot, so the words exceed the four banks by at most ``N_SLICES`` / 2 over a spill, and the word buffer of ``N_SLICES`` / 2 + 8 words takes that excess.
     - mixed at 32 slices with the rotating groups (``make bench-32``)
   * - 22
     - The new state does not fit the central band. The slice table, waiting hits, hit counts and a word buffer of about 12 words add about 120,000 um2 at 16 slices and 225,000 um2 at 32, against a band sized for 94,000 um2 of logic.
     - high
     - Only the loop state (open pages, fill counts, the window's slices and the prefetched pages) sits in the central band. The pairing stage, waiting registers, hits-in-flight counters and word data sit beside the lanes. The outline is derived again from the revised netlist.
     - density of the band and placed loop path at the slow corner, at 16 and 32 slices
   * - 23
     - A waiting hit at the end of the spill may have no page. A slice's page closes exactly full and its 65th hit waits. Later slices use up the reserve, so at the end of the spill the half word would have no row and be counted as overflow.
     - medium
     - Fixed by the revised write path. The drain sends waiting hits from their registers, so they need no row or page.
     - fill to the reserve with an odd hit count in a slice whose page closed full
   * - 24
     - One overflow strobe per port cannot count a discarded pair. Port 5's hits of two cycles form one word, and if that word finds no page, two of port 5's hits are discarded in one cycle while a single strobe counts one.
     - medium
     - Fixed by the revised write path. Each word carries both its hits' port numbers, and the partition sends a count of 0 to 8 discarded hits per port and cycle (``hit_discard_count``), which the port's overflow counter adds.
     - reserve0 with one port in a slice of its own
   * - 25
     - The need counted every slice as if its open pages had no free row. At 32 slices, with the ports carrying slices 0 to 7, then 8 to 15 and so on, every slice has two or three hits in flight from about the eighth cycle, so the need is 32 and ready falls with 16 pages in use, while every open page has 31 free rows. After that ready is high in about 12 of every 32 cycles. At 16 slices with two groups of eight slices in alternate cycles ready falls with 32 pages in use.
     - high
     - The need credits the rows left in each slice's open pages (r), so a slice counts only when its hits in flight exceed them, and the free count leaves out the pages opened in the cycle whose record is not yet applied. The fill counts are one cycle newer than the counters, which errs on the safe side.
     - mixed at 16 and 32 slices with the rotating groups, ready checked against the rule with the reference model's free rows
   * - 26
     - Ports that keep time order but change slice in different cycles can block words. With port p carrying slice ⌊(c + 6p) / 17⌋ in cycle c, one slice's word is the youngest of the window in every cycle, always takes the bank that the older words leave, and its levels drift from one apart to [7, 8, 8, 16] until a word is blocked after about 160 cycles. Repeated blocks fill the word buffer and lower ready before the reserve.
     - medium
     - Open. Proposed: a flag per slice, registered outside the loop, that lets the word of the most unbalanced slice choose first. Until then the specification and the interface document state this order as a limit of the rate.
     - skew at 16 and 32 slices
   * - 27
     - The loop depth was estimated below provable bounds. Comparing two 16-bit thermometer codes depends on all 32 bits, so it needs at least five two-input levels, not three, and the slice-table read needs at least five at 16 slices and six at 32. The loop is then at least 30 and 31 levels, about 8.0 and 8.25 ns with the flip-flop's own delays, against 8.08 ns.
     - medium
     - The estimate is corrected to 30 and 31 levels. The synthesized loop path at 16 and 32 slices decides. If it does not close, each slice keeps the six pairwise order bits of its banks as state, updated from the count advance, which takes the comparison out of the loop.
     - synthesis timing of the loop at 16 and 32 slices, placed loop path at the slow corner
   * - 28
     - With ``RESERVE`` at 0 the rule reads free ≥ 0, which always holds, while the documents said that ready stays high until no page is free.
     - low
     - The documents state that ``RESERVE`` at 0 never lowers ready, and words that then find no page are discarded.
     - reserve0
   * - 29
     - The table of hits in flight left out the compressors' 24 hits, which puts the partition at 136 and 168 hits and one slice at 121 and 137.
     - low
     - Corrected. The three-term need still holds, since a fourth term would start at 146 hits.
     - derivation only
   * - 30
     - The margin at 16 slices counted words, not pages. The need steps 16 hits apart after its first step, so 24 uncounted hits over 16 slices raise it by at most 16 pages, not 20.
     - low
     - The margin after reset is min(24, ``N_SLICES``), 16 at 16 slices (``RESERVE`` 0x90) and 24 at 32, which gives back 256 hits of capacity a partition.
     - regs (reset value), fill and boundary to the reserve
   * - 31
     - A slice with one hit holds no page, while the drain was said to walk the slice's chain from its head page.
     - low
     - The drain reads no SRAM for such a slice and offers the waiting hit as its first and last word.
     - mixed with slice lengths from 1 hit
   * - 32
     - The revised write path is far larger than planned. The plan estimated about 5,000 more cells at 16 slices. The waiting registers are written from any of eight ports and read by any of eight heads, 35 bits each, and the word buffer writes up to eight words a cycle into any entry, so the first synthesis gives 71,750 cells for the partition (65,959 without buffers and ties) against 48,000 allowed by sign-off's size check, and the outline grows from 1,242 x 1,864 um to 1,575 x 2,363 um at 52%.
     - high
     - Fixed by correcting the planned size of the partition to 67,000 cells at 16 slices (specification, section Planned size). The outlines of the second freeze join the limits as die-area goals of both levels, and no function is removed. The RTL as first written gave 74,051 cells in all, and 75,355 with the corrected need. Two cuts since missed the limit by far: the window read by columns with the slices decoded in the allocator (to 71,750), and the pairing slices decoded after the stage register (71,091, not merged). The frozen netlist, with the count query summed ahead of its multiplexer again for timing, has 72,664 cells, 66,916 without buffers and ties. Proposed: pair hits per port pair ahead of the crossbar, write the buffer's words compactly into a shifting queue, and share the waiting-register reads among the heads of one slice. Any change keeps the allocator loop as it is. A third cut, synthesized on a branch that is not merged, keeps the crossbars and removes what surrounds them. The count query reads a word count kept per slice, the drain reads P, Q and the waiting hit through the allocator's front entry and the first head's read, the closed pages need no count and the tail no register of its own, the fill codes advance and close without multiplexers, and the pairing decodes its slices after the stage register. It gives 60,897 cells without buffers and ties (65,962 in all), 12,897 over the limit. Its loop path to the fill registers has three cells fewer than the frozen netlist's. The paths from the pairing's second stage through the write decision to the FIFOs and the buffer's occupancy lose about 0.5 ns of synthesized slack, to -0.59 ns, because the head slices are decoded after the stage register, and keeping them one-hot costs about 700 cells. Synthesized again with one part removed at a time, that netlist loses about 4,600 cells in all without the waiting registers' write, 9,300 without the waiting hits altogether (write, registers and read) and 5,200 without the word buffer's column write. The proposals do not lower these. Eight ports in eight slices still form eight words in one cycle, each with its own slice's waiting hit, and only the first head of a slice already reads its waiting register. A shifting queue would give each of the 16 entries 13 sources, against 8 for each of the eight columns now. The limit was therefore out of reach of the write path's RTL alone, and the frozen netlist's 66,916 cells stand against the corrected planned size.
     - synthesis per-unit counts, size check and die-area goals of the whole sign-off at both levels
   * - 33
     - Local reset registers assigned by floorplan region leave one large net. The slice table holds about 1,600 reset flip-flops and the page and bank allocators about 260, all placed together around the allocator loop, so a register for the central band would drive about 1,850 loads and placement would chain them again. Removing the resets of data registers frees far fewer pins than that.
     - high
     - The local reset registers are assigned by load count, one for each four slices of the slice table among them, and no net has more than 366 loads at 16 slices. The specification lists each register with its load count.
     - floorplan check of each local reset net's load count on the placed partition, recovery and removal at both corners on two placement draws (partition run record "Ingest: local reset registers on the installed kit's Liberty")
   * - 34
     - A local reset register built from the reset synchronizer wrapper adds two cycles, not one, because that wrapper has two flip-flops, so the specification would state the wrong release.
     - medium
     - The local reset register is a single flip-flop behind a wrapper of its own (``reset_local``), since ``rst_n`` is already synchronous to ``clk_core``. The specification states the one added cycle.
     - reset runs of the bench with an access in the first cycle after the reset, and a simulation of the partition alone in which ``hit_ready`` first rises at the second edge after ``rst_n`` rises
   * - 35
     - Inputs without a handshake are lost in the added cycle. A ``cfg_write`` at the first edge after ``rst_n`` rises is dropped, because the curve table is still held in reset.
     - medium
     - The interface document states that ``cfg_write``, ``drain_start``, ``release_pages`` and ``count_slice`` are ignored in that cycle. The top never drives them then, because its register requests and the spill reach the core domain through synchronizers that the same reset clears.
     - reset runs of the bench
   * - 36
     - The allocator loop met +0.118 ns on revision 0.1.3 of the cell Liberty and missed by 0.070 ns on 0.1.4, mainly from larger input capacitance at setup. The loop cannot take a stage and the outline is fixed.
     - medium
     - The loop and the bank and SRAM read paths are judged on 0.1.4 first, at placement and after the routed repair, on two placement draws, and every repair stage reads 0.1.4.
     - placed and routed timing at the slow corner on two draws (partition run record "Ingest: local reset registers on the installed kit's Liberty")
   * - 37
     - Hold margin shrinks on 0.1.4, where smaller input capacitance at hold gave +0.068 ns in flat timing of the first release against +0.082 ns, and the kit-update ECO then removes every delay cell.
     - medium
     - Hold is repaired with buffers at both levels, since the flow bars the delay cells from hold repair, and the ECO repairs hold on the variant kit with buffers alone.
     - hold at the fast corner in the whole sign-off runs of all four levels and in flat timing
   * - 38
     - The Liberty of the removed cells, by which sign-off reads the ECO's start, was cut from the platform's revision 0.1.3.
     - low
     - It is cut from the kit's 0.1.4 files, as every other Liberty that the flow and sign-off read.
     - sign-off's timing scripts of the ECO levels, which name only 0.1.4 cell Liberty files
   * - 39
     - A register reset alone in the ``clk_core`` cycle in which the core side of the register handshake presents a write. ``rst_reg_n`` cleared that side asynchronously while the register block, cleared only by the core reset, samples its request, address and data through the address decode at the next edge, so skew on the clear could write ``RESERVE`` 0 into every partition or a curve entry at another index.
     - high
     - No register that one reset clears asynchronously is sampled by a register that the same reset leaves alone (specification, section Resets). ``rst_reg_n`` reaches the register port's state machine through a two-flop synchronizer, the handshake is cleared by the core reset alone, and an access handed to the core domain completes there. The link FIFO's read pointer, cleared in several bits at once by a link reset, passes one more register before the write side's full comparison.
     - the ``reset_reg`` run with 16 writes cut around the request cycle and, in the make builds, the check that no input of the register block changes between ``clk_core`` edges (top run record "Top: register reset kept off what the core domain samples")

Checked and found sound in the review of the specification: the falling-edge SRAM write (half a cycle of setup and about 3.3 ns of hold margin), the two-cycle read capture (about 6 ns of setup margin, with the hold multicycle), the write latency of 4.5 cycles, the link rate against the drain rate, the derivation of R = ``N_SLICES`` + 2, the pin pitch on every edge including the 169 pins in the central band, the die size and keep-out band, the IR-drop split, the 8.0 ns crossing bound against the 8.333 ns shortest period, the reset lengths, and the 36 scan chains.

Checked and found sound in the review of the revised write path: the bound on the excess words, no lost write slot at slice changes and with ports split between two slices, at most one new page per slice a cycle, two open pages per slice, the drain by per-bank counts, and a write latency of 6.5 to 7.5 cycles. The review of the revised specification also found sound the word buffer's depth (12 and 20 words at most, reaching D exactly with the rotating groups at 32 slices), time-ordered traffic with slice lengths from 1 to 2,047 hits at every start offset within a word and a page, ports split between two slices at every split, fixed and rotating slices, 32 slices of 60 hits stored whole, the prefetch queue's four pages a cycle, the drain count and order, and discard counts of 0 to 8 in four bits.

Checked and found sound in the review of the second release: the added cycle is not seen at the top's ports, recovery from the top's synchronizer to the farthest local reset register leaves about 3.3 ns, shift mode holds the local registers' outputs inactive, the clock gates that open during reset still clear their flip-flops from a random start, and the minimum reset length of 200 ns still holds.
