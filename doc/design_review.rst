Design review
=============

The design was reviewed by working concrete cases through it step by step and recomputing its budgets. Each row is a fault shown by such a case. Rows 1 to 7 come from the review of the first plan, rows 8 to 10 from a second review of the drain, the throughput and the memory limit, rows 11 to 16 from a review of the specification, and rows 17 and 18 from the layout of the top and the protocol models. A fix marked open is proposed and not yet applied.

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
     - reset_link
   * - 9
     - The full input rate cannot be reached when the eight ports of a partition carry hits of different slices for many cycles. Three hits of one slice need two bank words and five need three, and eight different slices give one hit a word.
     - medium
     - None in this revision. The rate for such traffic is measured (``FIGURE mixed_hits_per_cycle``) and not specified. A fix would pair hits by slice before bank allocation and let a word go to any free bank, which changes the page structure and is left for a later revision.
     - mixed
   * - 10
     - With ready falling only when no free page remains, accepted hits still in flight find no page and are discarded.
     - high
     - Ready falls while the free pages are fewer than the reserve R = ``N_SLICES`` + 2. A lower R can be set, and discards are then counted.
     - fill, reserve0
   * - 11
     - At 32 slices the reserve is 34 pages, so ready falls once 31 pages are in use. A time-ordered spill of 32 slices of 60 hits (1,920 hits, 32 pages) into one partition opens one page per slice. When slice 30 takes the 31st page, ready falls with 33 pages free, and at most 30 x 60 + 1 + 72 = 1,873 hits are stored. The split run at 32 slices (32 slices of 8 hits) passes only because its last hits are already in flight.
     - high
     - Open. Size the reserve from the slices actually in flight: keep a count of hits in flight per slice and drop ready when the free pages fall below the pages those hits can need beyond their tail room, plus the pages that hits accepted before ready falls can open. Otherwise build 32 slices with a small reserve and counted discards, and state the limit in the interface document.
     - fill and split at 32 slices with 60 hits a slice
   * - 12
     - The interface document, section Memory and ready, guarantees 2,944 hits (46 full pages) before ready falls. Up to ``N_SLICES`` pages in use are tail pages that can hold a single hit. With 16 slices of 129 hits in time order each slice takes three pages, the third with one hit. The 47th page is taken at hit 15 x 129 + 65 = 2,000, and ready falls with about 2,000 hits stored.
     - medium
     - Fixed in the interface document, which now guarantees at least 2,000 hits, as the specification derives it.
     - fill with 16 slices of 129 hits
   * - 13
     - Time-ordered traffic loses write slots at slice changes, and at the full input rate they are never made up, because the allocator's peak of eight hits a cycle equals the input rate. With slices of 153 hits, slice 0's last hit (port 0) needs bank 0 for word 12 of its third page in the same cycle in which slice 1's first seven hits (ports 1 to 7) need a new page, which starts in bank 0. One of them waits, and its ports keep one more FIFO entry for the rest of the burst. A split of 3 and 5 hits between two word-aligned slices needs five banks and loses in the same way. Over the 15 changes of a 16-slice spill, a port charged at a few of them runs out of FIFO room and drops ready while every port still offers one hit a cycle.
     - medium
     - Open. The interface document now states the rate within a slice and leaves the cost of a slice change unspecified. Serving the older slice first and letting a new page start in the first free bank (a 2-bit start bank kept per page) would reduce the loss without removing it.
     - ``make bench-boundary``, which fails and is listed as open; mixed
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

Checked and found sound in the review of the specification: the falling-edge SRAM write (half a cycle of setup and about 3.3 ns of hold margin), the two-cycle read capture (about 6 ns of setup margin, with the hold multicycle), the write latency of 4.5 cycles, the link rate against the drain rate, the derivation of R = ``N_SLICES`` + 2, the pin pitch on every edge including the 169 pins in the central band, the die size and keep-out band, the IR-drop split, the 8.0 ns crossing bound against the 8.333 ns shortest period, the reset lengths, and the 36 scan chains.
