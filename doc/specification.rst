Specification
=============

Lechlade-DRB is the spill-synchronous hit derandomizer of a readout concentrator, built in IHP SG13G2 for a 120 MHz core clock. During a spill it accepts hits on 32 valid/ready ports, compresses each to 32 bits and stores it in a chain of SRAM pages kept per time slice. Between spills it drains the chains in slice order onto a 16-bit link. The design has two levels. The partition ``ingest`` serves eight ports and owns four SRAMs, and it is hardened once and placed four times. The top ``drb`` holds the partitions, the hit counters, the drain arbiter, the link FIFO, the framer and the register port.

Everything seen at the ports and registers is given in the interface document, which is the reference for verification. This document gives the structure behind it, the derivation of the main sizes and the implementation plan. The targets come from the statement of work, section Targets.

The RTL was frozen at commit 2651f70, after the first whole sign-off runs were read. From then on an RTL change needs a reason from a report, a review or a failing test, named in its commit message. The outlines that the freeze fixes are given in section Floorplan. The partition's write path is reopened after that freeze, because the run bench-boundary fails and design review rows 9, 11 and 13 show that the first revision loses write slots at slice changes and with ports in different slices and strands memory at 32 slices. The sections from Units to End of spill and release of the partition specify the revised write path, which the RTL implements.

Names
-----

.. list-table::
   :header-rows: 1

   * - Item
     - Name
   * - Top level, module and sign-off configuration
     - ``drb``
   * - Partition level, module and sign-off configuration
     - ``ingest``
   * - Partition instances
     - ``u_ingest0`` (northwest), ``u_ingest1`` (southwest), ``u_ingest2`` (northeast), ``u_ingest3`` (southeast)
   * - Clocks, SDC names equal to the ports
     - ``clk_core`` (8.333 ns), ``clk_link`` (12.5 ns), ``clk_reg`` (50 ns)
   * - Modes
     - ``func``, and ``shift`` in which every clock runs at 25 MHz
   * - Sizing parameter
     - ``N_SLICES``, open slices per partition, 16 as built and 32 as the only other value

Partition q serves top ports 8q to 8q + 7.

Hit format and compression
--------------------------

The raw and stored hit formats, the slice number and the compression formula are given in the interface document, sections Hit ports and Compression. ``N_SLICES`` is 16 or 32 and nothing else. At 16 slices the stored hit drops exactly the four slice bits of the timestamp. At 32 slices the slices are half as long and timestamp bit 11 is kept both in the slice number and in the stored hit. Any other count would either drop a timestamp bit or leave part of the timestamp range outside the spill, so ``N_SLICES`` is not used to trade area.

The compressor selects one of ten segments from the position of the amplitude's leading one and evaluates the segment's line in fixed point. This follows the piecewise-linear gamma approximation of Mostafa et al., "FPGA Implementation of Gamma Correction using a Piecewise Linear Approach for a Small Size Endoscopic Camera" (IS&T Electronic Imaging, 2016), with power-of-two breakpoints and a slope and intercept per segment, held here in a table that the register port loads. The 12 x 16 multiply, the add and the clamp take three pipeline stages. The reference model defines the result bit for bit.

Partition ``ingest``
--------------------

Units
~~~~~

The write path below is the second revision. It replaces the first revision's bank allocator, which striped every page over the banks in a fixed order and lost write slots at slice changes and with ports in different slices (design review rows 9 and 13). The cell counts are the plan's estimates for the revised partition at 16 slices. The counts of the first synthesis of the revised RTL replace them, and the planned size and outline are derived again from that netlist. The first revision synthesized to 27,842 cells in the flow, and the revision adds about 5,000 cells at 16 slices and about 9,000 at 32 (estimates).

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
     - Cells (estimate)
   * - ``hit_port`` (x8)
     - input register, skid buffer, ready, accept strobe
     - 1,000
   * - ``compressor`` (x8)
     - segment select, coefficient select, 12 x 16 multiply, add, clamp, three stages
     - 9,800
   * - ``curve_table``
     - ten slopes and ten intercepts, shared by the eight compressors
     - 500
   * - ``port_fifo`` (x8)
     - four compressed hits with their slice numbers
     - 1,600
   * - ``hit_pairing``
     - pairs each slice's hits into words, waiting register and hits in flight of each slice
     - 3,500
   * - ``word_buffer``
     - words waiting for a bank, with their slices and both port numbers, the allocator's window
     - 1,200
   * - ``bank_allocator``
     - bank choice, page use, grant, discard
     - 1,500
   * - ``slice_table``
     - open pages and their fill counts, head, tail and closed pages of each slice
     - 1,200
   * - ``page_allocator``
     - free map, prefetched free pages, free-page count, next-page links
     - 600
   * - ``write_crossbar``, ``bank_port`` (x4)
     - word, mask and address registers at each SRAM's pin edge, read capture
     - 2,000
   * - ``drain_reader``
     - walks one slice's chain, reads each bank of a page up to its count, sends the waiting hit
     - 600
   * - ``partition_regs``
     - curve table and reserve access, reserve rule, ``flush_done``
     - 300
   * - Total
     -
     - 23,800

The word buffer specified below holds 16 words of 75 bits at 16 slices, 1,200 flip-flops before its multiplexers, so its estimate is low by about 1,000 cells.

The first synthesis of the revised RTL (commit 1468014, units kept as modules, counts that cross unit borders moved by the optimizer) gives the figures below. The estimate is far too low. The waiting registers can be written from any of the eight ports and read by any of the eight heads, 35 bits each, and the word buffer takes up to eight new words a cycle into any entry, so both are wide crossbars. The partition held 71,750 cells at 16 slices in that synthesis and about 109,000 at 32.

.. list-table:: Synthesized cells of the revised write path, 16 slices
   :header-rows: 1

   * - Unit
     - Cells
   * - ``hit_pairing``
     - 11,916
   * - ``word_buffer``
     - 11,872
   * - ``slice_table``
     - 8,904
   * - ``page_allocator``
     - 4,037
   * - ``bank_allocator``
     - 1,988
   * - partition level (read multiplexers and crossbar logic that synthesis moved out of the units)
     - 13,742
   * - Partition total
     - 71,750

Planned size
~~~~~~~~~~~~

The statement of work estimates about 16,000 cells a partition and 74,000 placed cells for the whole block. The planned size of the partition is corrected to 67,000 cells at 16 slices, from the netlist of the second RTL freeze (commit bba4448). That netlist holds 72,660 cells, 66,916 of them without buffers and ties, and sign-off's size check allows 1.5 times the planned size. The estimate of the revised write path missed its two crossbars. Each slice's waiting register can be written from any of the eight ports and read by any of the eight heads of a cycle, because eight ports in eight slices form eight words in one cycle, each with its own slice's waiting hit. The word buffer takes up to eight new words a cycle into any of its entries. Together they take about 14,000 cells. Three cuts that kept the function reached 60,897 cells at best (design review row 32), and ``N_SLICES`` stays at 16, since 32 gives about 110,000 cells.

.. list-table:: Synthesized cells of the frozen partition by unit, 16 slices, units kept as modules
   :header-rows: 1

   * - Unit
     - Instances
     - Cells
     - Area (um2)
   * - ``compressor``
     - 8
     - 12,060
     - 171,136
   * - ``word_buffer``
     - 1
     - 11,748
     - 163,724
   * - ``hit_pairing``
     - 1
     - 11,290
     - 161,557
   * - ``slice_table``
     - 1
     - 10,122
     - 156,433
   * - ``page_allocator``
     - 1
     - 4,032
     - 57,071
   * - ``drain_reader``
     - 1
     - 2,296
     - 28,972
   * - ``bank_allocator``
     - 1
     - 2,001
     - 26,117
   * - ``bank_port``
     - 4
     - 1,554
     - 26,150
   * - ``port_fifo``
     - 8
     - 1,397
     - 61,038
   * - ``hit_port``
     - 8
     - 729
     - 31,783
   * - ``curve_table``, ``partition_regs``, clock gates and SRAM wrappers
     - 
     - 995
     - 174,885
   * - partition level (read multiplexers and crossbar logic that synthesis moved out of the units)
     - 1
     - 13,995
     - 122,569
   * - Partition total
     -
     - 72,219
     - 1,181,433

The table comes from ``make ingest-synth`` (``synth_units.txt`` of the partition's build), in which synthesis keeps the units as modules. The flat netlist that the layout takes holds 72,660 cells. The area includes the four SRAMs (600,410 um2).

The whole block therefore holds four partitions of 72,660 synthesized cells and a top of 15,245, about 305,900 cells with its 16 SRAMs, four times the statement's estimate. The routed layouts hold more, since the tree, the repairs, the ties and the tap cells add to the netlist. No function is removed to close the gap, and the planned size of the top stays at 10,000 cells.

Only the loop state (the open pages and fill counts of the slice table, the allocator's window of slices, the prefetched pages) sits in the central band. The pairing stage, the waiting registers, the hits-in-flight counters and the word data of the buffer sit beside the lanes, outside the loop.

Pages, chains and open pages
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each partition has four ``RM_IHPSG13_1P_512x64_c2_bm_bist`` SRAMs of 512 words of 64 bits. A bank word holds two stored hits of one slice, and only whole words are written. A page is eight rows in each of the four banks, row r of page g in bank b at bank address 8g + r. The partition holds 64 pages of 32 words, 4,096 hits in all.

Every slice has one chain of pages, linked in the order they were opened. All pages of a chain are full except its last one or two, which are the slice's open pages:

* the older open page P, which is not full
* the newer open page Q, opened when a word of the slice was given a bank in which P is full

Each open page has a fill count per bank, 0 to 8, kept as an 8-bit thermometer code. Row r of bank b of an open page holds a word exactly when r is below that bank's count. When P becomes full in all four banks it is closed at the next edge, and Q, if open, becomes P. Until then the slice's level in every bank is 8 plus Q's count, so the choice, the rows and the pages are as if P had closed at once. Closing one edge late keeps the close out of the loop. The slice table also keeps the head page, the tail page (the last page opened), the number of closed pages and the valid flags of P and Q. The next-page links and the free map are flip-flops in the page allocator. A slice takes its first page with its first word, so a slice whose hits never form a word holds no page.

The SRAMs hold nothing but whole words written in the current spill up to the counts. Release clears the free map, the slice table and the waiting registers in one cycle, and the SRAM contents are left as they are.

Hit pairing
~~~~~~~~~~~

Each slice has one waiting register in ``hit_pairing``, which holds at most one compressed hit with its port number. Each cycle the stage takes the eight FIFO heads together, or none of them. It forms words from the heads and the waiting registers as follows, for every slice independently:

* the slice's hits of the cycle are ordered by port number, with the waiting hit, if any, in front
* consecutive pairs in that order form words, the first hit of a pair in bits 31:0 and the second in bits 63:32
* a hit left over at the end becomes the slice's new waiting hit, and a slice without a left-over hit has an empty waiting register afterwards

Up to eight hits of up to eight slices are paired in one cycle, and a cycle forms at most eight words (eight hits in eight slices that each had a waiting hit). The words of a cycle enter the word buffer in the order of the port number of their second hit. Each word carries its slice number and the port numbers of both its hits.

A waiting hit is never written alone during the spill. It pairs with its slice's next hit whenever that comes, and the one left at the end of the spill is sent by the drain from its register (section Drain). It therefore needs no row and no page.

The stage has two register stages. In the first (P1) the heads are registered with the equality of their slices and, for each head, the number of lower-numbered heads of the same slice. In the second (P2) each head reads its slice's waiting flag, which with that number decides whether it completes a word, and the words are written into the buffer and the waiting registers at the end of the cycle. P2 writes only if the buffer can take its words (section Word buffer). Otherwise P2 and P1 hold, and the FIFOs are not popped.

The stage also keeps the hits in flight of each slice (section Memory and ready).

Word buffer
~~~~~~~~~~~

The word buffer is a queue of D words. Its four oldest entries are the allocator's window, which the allocator reads at the start of each cycle. The allocator removes a run of 0 to 4 words from the front (section Bank allocator), and P2's words are appended behind the remaining ones at the same clock edge, into the window if there is room.

The depth follows from the number of words formed. Over any run of m cycles at most 8m hits enter the pairing stage. With W\ :sub:`0` waiting hits at the start and W\ :sub:`1` at the end, the words formed are (8m + W\ :sub:`0` − W\ :sub:`1`) / 2, at most 4m + ``N_SLICES`` / 2 because W\ :sub:`0` ≤ ``N_SLICES`` and W\ :sub:`1` ≥ 0. So the words exceed the four banks by at most ``N_SLICES`` / 2 over any interval, however long. When the allocator removes min(4, B) words a cycle from a queue of B words, the occupancy after each cycle is at most the largest excess over any interval ending there plus the four words of the last cycle, so B ≤ ``N_SLICES`` / 2 + 4.

P2 must decide whether to write before the grant of the same cycle is known, so it checks B + a ≤ D, where B is the registered occupancy at the start of the cycle (the words granted in that cycle still counted) and a the number of words it forms. With no lost write slot, B + a = B\ :sub:`next` + min(4, B) ≤ ``N_SLICES`` / 2 + 8, so D = ``N_SLICES`` / 2 + 8 never holds P2.

.. list-table::
   :header-rows: 1

   * - ``N_SLICES``
     - Excess words
     - Occupancy after a cycle
     - Depth D
     - Entry width
   * - 16
     - 8
     - at most 12
     - 16
     - 64 + 4 + 2 x 3 = 74 bits
   * - 32
     - 16
     - at most 20
     - 24
     - 64 + 5 + 2 x 3 = 75 bits

If the buffer is full because write slots were lost (a blocked word, section Bank allocator), P2 holds, the FIFOs fill, the compressors stop taking hits and ready falls at the ports whose skid buffers fill. No hit is lost, and the ports resume as the buffer drains.

Bank allocator
~~~~~~~~~~~~~~

Each cycle the allocator gives the words of the window distinct banks, oldest word first. A word may go to any bank. For each word the level of a bank is its slice's fill count of P in that bank, or 8 plus the count of Q where P is full, as one 16-bit thermometer code (P's code, then Q's, which is empty unless P is full in that bank). The words are served in age order, and each takes, among the banks not taken by an older word of the window, the one with the lowest level for its slice. Ties go to the lowest-numbered bank. Four words in the window therefore fill the four banks in every cycle.

The word is written at row c of the chosen bank, where c is the count of P in that bank if P is not full there, and otherwise of Q. It then has one of the outcomes below.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - P has a free row in the bank, or Q is open and has one
     - granted, written at that row
   * - P is full in the bank and Q is not open (or the slice has no open page), and a free page is available
     - granted, the page is opened as Q (as P for a slice without an open page) and linked after the tail, the word written at row 0
   * - P and Q are both full in the bank, or a page is needed and the prefetch queue has none left for the word while the free map is not empty or the slice's P is still open
     - blocked
   * - a page is needed, the slice has no open page, and the prefetch queue and the free map are both empty
     - discarded

The block condition is read from the fill counts registered at the start of the cycle. The queue counts as empty for a word when the older words of the window have taken all its entries. A discarded word takes its bank in the mask of taken banks, and that bank is not written in the cycle.

Words are removed only as a run from the front of the window. The first blocked word and every younger word stay in the window. A blocked word is the oldest in the next cycle, where it takes its slice's lowest bank, in which P has a free row, or the front page of the refilled queue if its slice has no open page, so it is granted then. The one exception is at the end of memory and is given below. A discarded word is removed, its bank is not written, and it counts as overflow (section Overflow).

At most one page is opened for a slice in a cycle. A second word of the same slice in the window that also needs a page uses the page that the first opened. The four words of a cycle open at most four pages.

Two open pages are enough for every slice, because the guard above never lets a word need a third. A word would need a third page only in a bank where P and Q are both full, and that case is blocked. The oldest word of the window is blocked only where it needs a page that the queue does not hold, because its slice's lowest bank has a free row in P while P is open and not yet full in all four banks: in a cycle that starts with an empty prefetch queue and pages left in the map, or at the end of memory in the cycle before a full P closes (see below). For the traffic of the requirement the guard never acts, as follows. A slice's levels differ between banks only where another slice's older word took the slice's lowest bank. In time-ordered traffic the window holds words of the slice that ends, then of the slice that starts. The ending slice takes its lowest banks first. The starting slice has all levels at 0 when its first words take what is left, so its levels differ by at most one, and a window of four words of one slice adds one to every bank, which keeps that difference. Every slice's levels therefore differ by at most one, so Q is opened only when P has fewer free rows than the slice has words in the window, and a slice of w words uses exactly ⌈w / 32⌉ pages. With ports carrying fixed or rotating slices the window repeats the same slices in the same order, and the levels differ by at most one again. For an arbitrary order the rule alone does not bound the difference. A block needs a slice whose levels differ by at least nine between two banks, and costs at most three write slots. Such an order arises where each port keeps time order but the ports are skewed against each other, so that they carry three or four consecutive slices at once and change slice in different cycles: a slice whose word is always the youngest of the window is always given the bank that the older words leave, and its levels drift apart until a word is blocked (for example, port p carrying slice ⌊(c + 6p) / 17⌋ in cycle c blocks a word after about 160 cycles). Enough blocks fill the word buffer and lower ready before the reserve. This order is not covered by the rate of the interface document, and the bench's run skew measures it.

Pages are taken from a queue of eight prefetched free pages in the page allocator. The first word of the window that opens a page takes the front entry, the next one the entry behind it, and the queue shifts by the number taken. A one-hot pointer that moves one place at each opening word selects the entry, so no count is formed in the loop. The refill is outside the loop. In each cycle it adds f = min(4, 8 − q) pages, where q is the registered number of entries, and it takes them one each from four quarters of the free map (pages 16k to 16k + 15), in rotation, with a 16-bit priority encoder per quarter. Because the quarters are dealt in rotation their free counts differ by at most one, so any four free pages left in the map lie in four quarters. With q ≥ 4 at the start of a cycle, q − 4 + min(4, 8 − q) ≥ 4 at the end, so four pages are available in every cycle while the map holds four. A word that needs a page when the queue has none left for it is blocked while the map is not empty or its slice's P is still open, and is discarded only when the queue and the map are both empty and its slice has no open page. The queue holds fewer than four pages at the start of a cycle only after a refill that found fewer pages in the map than it could take, which leaves the map empty. A word therefore waits for a page at the end of memory only once fewer than four of the partition's pages are free.

A word waits at most two cycles there. With the map empty no refill follows, so a word that finds no page is blocked only because its slice's P is still open. If P has a free row in another bank, the word is the oldest in the next cycle and is granted in that bank. If older words of its own slice filled P's last rows in the cycle of the block, P is full in all four banks in the next cycle and closes only at the edge after it. The word, now the oldest, is blocked a second time, and in the third cycle its slice has no open page and the word is discarded. The oldest word is blocked in no other case, so a cycle that removes no word is followed by one that removes at least the discarded word. Two cycles that remove no word are therefore at least two cycles apart, or one cycle apart where the cycle between removes two words or more (the discard and a grant that filled the next waiting word's page).

The lost write slots reach the ports through the word buffer. P2 holds while B + a > D (section Word buffer), and during a hold its a words stay in P2, so a hold that starts with B + a − D = e ends once the allocator has removed e words. Since B ≤ D and a ≤ 8, e ≤ 8, and a run of k holds needs fewer than eight words removed in its first k − 1 cycles. While no word waits, the allocator removes four words a cycle from a buffer that holds more than D − 8 words, so P2 holds for one or two cycles at a time. It holds longer only while words keep waiting during the hold, which needs the open pages of several slices to fill within a few cycles of each other. By the rules above, at most seven words removed can stretch over eleven cycles (removals of 0, 1, 1, 0, 1, 1, 0, 1, 1, 0, 1), so P2 holds for at most 12 cycles in a row. Where every port of the partition offers a hit in every cycle, ready falls at all eight ports together two cycles after each cycle in which P2 holds, because a port at full rate has no room to spare for the hit that its FIFO did not pass on. Ready then stays low for as many cycles in a row as P2 holds, one or two at a time and at most 12.

At the end of the cycle the allocator writes a retirement record (granted and discarded words with their slices and ports, the pages opened). The free-page count, the hits-in-flight counters, the head, tail and closed-page count of each slice, the links and the overflow counts are updated from that record one cycle later, outside the loop.

Allocator loop
~~~~~~~~~~~~~~

The grant, the advance of the fill counts and the use of prefetched pages close in one cycle, because the next grant depends on all of them. The page close follows at the next edge (section Pages, chains and open pages). No pipeline stage can be added to this loop. The count advance is a shift of a thermometer code, the bank choice compares thermometer codes, and the page pointer is one-hot, so the loop holds no adder. Its depth is estimated below in cell levels of two-input equivalents, before synthesis.

.. list-table::
   :header-rows: 1

   * - Step
     - Levels at 16 slices
     - Levels at 32 slices
   * - read the window's four slices' counts from the slice table (multiplexer on the registered slice number, 20 and 37 inputs a bit)
     - 5
     - 6
   * - compare the 16-bit levels of each word's banks in pairs (six comparisons a word, in parallel; every bit of both codes decides the result, so at least five levels)
     - 5
     - 5
   * - choose a bank for each word in age order, with the mask of banks taken
     - 11
     - 11
   * - blocked, discarded and the granted run
     - 2
     - 2
   * - page selection and one-hot page pointer
     - 2
     - 2
   * - count advance, window and queue shift
     - 5
     - 5
   * - Total
     - 30
     - 31

At the slow corner this is about 7.5 ns at 0.25 ns a level, plus about 0.5 ns of clock-to-output time and setup of the slice-table flip-flops, against 8.08 ns after uncertainty. The estimate leaves no room for wire, so the synthesized and the placed loop paths replace it once they are known. The slice-table read at 32 slices adds one level.

Write latency
~~~~~~~~~~~~~

A hit must be written within 8 cycles of the edge that accepts it when no other hit competes for its bank. A waiting hit counts as written when it enters its waiting register. Counting from the accepting edge (edge 0):

.. list-table::
   :header-rows: 1

   * - Edge or cycle
     - Step
   * - edge 0
     - hit accepted into the input register
   * - edges 1, 2, 3
     - compressor stage registers
   * - cycle 3, edge 4
     - FIFO write or bypass, P1 register of the pairing stage
   * - cycle 4, edge 5
     - P2 pairing, word into the buffer's window, or hit into its waiting register
   * - cycle 5, edge 6
     - grant, bank register at the SRAM pin edge
   * - 6.5
     - SRAM write at the falling edge of ``clk_core``

The write completes 6.5 cycles after acceptance, and a waiting hit is in its register after 5. The 1.5 cycles left of the 8 are for timing repair. At most one register stage may be added outside the loop (for example on the word data from the buffer to the bank registers, which cross the central band), which gives 7.5 cycles.

Memory and ready
~~~~~~~~~~~~~~~~

Ready falls while the free pages no longer cover the pages that the hits in flight can open. The hits in flight of slice s, h\ :sub:`s`, are its hits accepted and not yet granted or discarded, including its waiting hit. ``hit_pairing`` keeps h\ :sub:`s` in an 8-bit counter per slice. It adds the slice's hits accepted at the edge before (from a register of each port's accepted slice), and subtracts two for every word of the slice in the retirement record.

A page is opened for a slice only where its open pages have at most 24 free rows: a slice without an open page has none, Q is opened only where P is full in a bank, and a new page follows Q only after P has closed and Q, as the new P, is full in a bank. With F free rows at the start and w words written, the slice opens n pages, and before the last opening F + 32(n − 1) − (w − 1) ≤ 24, so n ≤ 1 + ⌊(w + 23 − F) / 32⌋ for w ≥ 1. A slice's open pages give it r\ :sub:`s` words that it can write before any of them can need a new page, whichever banks the allocator gives them:

* 0 for a slice without an open page
* the fewest free rows of P in any bank while Q is not open
* the free rows of P over all four banks plus the fewest free rows of Q in any bank while Q is open

The first new page can be needed by word r\ :sub:`s` + 1, the next by word r\ :sub:`s` + 9 (the new page, opened where a bank was full, has at least 24 free rows after eight more words at most), and the third by word r\ :sub:`s` + 41. With w ≤ ⌊h\ :sub:`s` / 2⌋, the pages that the hits in flight of a slice can open are

  n\ :sub:`s` = [h\ :sub:`s` ≥ 2r\ :sub:`s` + 2] + [h\ :sub:`s` ≥ 2r\ :sub:`s` + 18] + [h\ :sub:`s` ≥ 2r\ :sub:`s` + 82]

A fourth term would start at 146 hits, above the 137 hits that one slice can have in flight. The flags are formed from the counter's next value and the fill counts registered at the same edge, so both include the same grants. The three flags of each slice are registered with its counter, and the minimum over the banks of a thermometer code is the bitwise AND of the codes, so r\ :sub:`s` costs no comparison across banks. The need is the sum of the flags over all slices.

Ready is registered. It is high in a cycle when ``accept_enable`` is high, the port's skid buffer has room, and

  free pages ≥ margin + need (or free pages ≥ margin, with the slice term off)

where the free pages are those neither in a chain nor open (the free map and the prefetch queue), counted in a register that the retirement record updates at the same edge as the counters, less the pages opened in the cycle whose record is not yet applied (at most four). Those pages already count as open in the fill counts, so they must not count as free too. The margin and the switch of the slice term are the register ``RESERVE``.

The margin covers the hits that are accepted but not yet in the counters. A hit accepted at edge a is in its counter at edge a + 1. The sum and the comparison take cycle a + 1, and ready is registered at edge a + 2. An acceptance at edge y is therefore decided on the counts of the hits accepted up to edge y − 3, and the hits accepted at edges y − 2, y − 1 and y are not yet counted, 24 at most. A slice's flags step at hit counts 16 or more apart after the first, so δ ≤ 24 uncounted hits of one slice raise its need by one, or by two only when δ ≥ 17. Over the slices the uncounted hits can therefore raise the need by at most min(24, ``N_SLICES``) pages, 16 at 16 slices and 24 at 32. The margin after reset is that figure.

With the margin at its reset value no accepted hit is discarded. At the last edge at which any port accepts, the register values satisfy free ≥ margin + need. Every page opened later is opened by a hit accepted by then, and those hits can open at most need + margin pages, so a free page exists for every opening, and a word is discarded only when none does.

.. list-table:: Reserve figures (derived, not measured)
   :header-rows: 1

   * - Item
     - 16 slices
     - 32 slices
   * - Hits in flight of a partition: skid 16, compressors 24, FIFOs 32, P1 8, buffer 2D, waiting registers, one retirement record 8
     - 136
     - 168
   * - Hits in flight of one slice
     - 121
     - 137
   * - Margin after reset
     - 16
     - 24
   * - ``RESERVE`` after reset
     - 0x90
     - 0x98
   * - Need while slices of at least 60 hits arrive in time order (at most three slices in flight)
     - at most 5
     - at most 5
   * - Pages in use before ready can fall, in that traffic
     - at least 43
     - at least 35

In time-ordered traffic at 32 slices, a spill of 32 slices of 60 hits (30 words each) into one partition takes one page per slice, because each slice's levels differ by at most one (section Bank allocator). While slice 31 is accepted at most 32 pages are in use, so at least 32 are free. The hits in flight then belong to slices 29 to 31 and number at most 72, which gives a need of at most 1 + 2 + 2 = 5, and 5 + 24 = 29 ≤ 32. Ready stays high, and all 1,920 hits are stored. The first revision stopped at about 1,873 (design review row 11).

Because the need credits the free rows of the open pages, a slice adds to it only when its hits in flight exceed the rows left in its pages. Ports that spread over many slices therefore keep ready high while those slices' pages have room, as when each of 32 slices recurs every fourth cycle. The need approaches the number of slices only where many slices are near the end of a page at once.

A lower margin, or the slice term switched off, is configurable for more capacity and to exercise overflow. With ``RESERVE`` at 0 the rule never lowers ready, since free ≥ 0 always holds, and the words that then find no page are discarded and counted.

Throughput
~~~~~~~~~~

The banks take four words a cycle, which is the eight hits a cycle of the ports. The allocator retires min(4, B) words in every cycle in which no word is blocked, so the buffer never exceeds ``N_SLICES`` / 2 + 4 words, P2 never holds, the FIFOs pass every hit on in the cycle it arrives, and ready stays high at every port until the reserve. No write slot is lost at a slice change, wherever it falls within a word or a page, because the words of the old and the new slice take any free banks, and none is lost with ports in different slices, because a waiting hit costs no write slot and the excess words over a spill are bounded. The case of the first revision with ports 0 to 2 in slice 3 and ports 3 to 7 in slice 4 forms three and five words in alternate cycles, four on average, because each slice's odd hit waits one cycle for its partner. With eight ports in eight slices, a cycle forms no word and the next one eight, which the buffer takes.

Overflow
~~~~~~~~

A word is discarded when its slice has no open page and no free page exists (section Bank allocator). Both its hits are counted as overflow in their ports' counters. Up to four words are discarded in a cycle, and a word can hold two hits of one port, so a port can lose up to eight hits in one cycle. From the retirement record the partition forms, for each port, the number of its hits discarded in the cycle (0 to 8) and sends it to the top on ``hit_discard_count``. The top's overflow counter of the port adds that number, and a non-zero count sets the flag ``overflow``. A waiting hit is never discarded.

Drain
~~~~~

In DRAIN the top asks each partition for the count of a slice (``count_slice``, ``count_value``) and starts a read with ``drain_start``. The count is 64 times the closed pages, plus twice the fill counts of P and Q over the four banks, plus one for a waiting hit. The drain reader walks the slice's chain from its head page. For a closed page it reads rows 0 to 7 of every bank. For P and for Q it reads rows 0 to c − 1 of bank b, where c is that page's count in bank b, row by row and within a row bank by bank. After the last page it offers the waiting hit, if any, from its register as a half word (``drain_half``, the hit in bits 31:0), marked with ``drain_last``. A slice with a single hit holds no page, so the reader reads no SRAM for it and offers the waiting hit as its first and last word. Without a waiting hit the last word read from SRAM carries ``drain_last``. No other word is a half word.

The drain reads only rows that were written in the current spill: a closed page was full, and an open page's count covers exactly the rows written since it was opened. Stale SRAM contents are therefore never drained. Reads are issued at most every second cycle and read data are captured two rising edges after the read is issued. The SRAM ports are never shared between writes and reads, because the drain runs only between spills.

End of spill and release
~~~~~~~~~~~~~~~~~~~~~~~~

At the end of a spill the ports drop ready, and the skid buffers, compressors, FIFOs, P1, P2, the word buffer and the allocator empty into memory, while the waiting registers keep their hits. The partition raises ``flush_done`` when all of these are empty except the waiting registers, every bank register has written its SRAM and the last retirement record has been applied. The flush takes at most 15 ``clk_core`` cycles from the fall of ``spill`` at 16 slices and 17 at 32. ``spill`` passes its synchronizer at the second edge, FLUSH begins at the third and the ports accept for the last time at the fourth. A hit accepted then is granted 6 edges later (section Write latency), behind at most ``N_SLICES`` / 2 + 4 words in the buffer, which take 2 more cycles at 16 slices and 4 at 32. The write and the retirement record, ``flush_done`` and the change to DRAIN take one edge each. Each cycle in which a word is blocked adds one, which near the end of memory happens only once fewer than four pages are free (section Bank allocator). ``release_pages`` frees all pages, clears the slice table, the waiting registers and the hits-in-flight counters, and empties the prefetch queue, which the refill fills again within two cycles.

Top ``drb``
-----------

Units
~~~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
     - Domain
     - Cells (estimate)
     - Synthesized
   * - port buffers
     - a buffer on each top port
     - all
     - 1,450
     - placed by the layout flow
   * - ``reg_port``
     - four-phase request/acknowledge, handshake into the core domain
     - reg
     - 300
     - 407
   * - ``reg_block``
     - address decode, control and status, read-back
     - core
     - 600
     - 464
   * - ``hit_counters``
     - one 32-bit accepted and one 32-bit overflow counter per port
     - core
     - 3,800
     - 10,547
   * - ``drain_arbiter``
     - spill state, slice walk, header counts, acknowledge tracking, release
     - core
     - 600
     - 1,022
   * - drain pipeline
     - registers on the drain path from each partition
     - core
     - 700
     - 912
   * - ``link_fifo``
     - asynchronous FIFO of 16 entries, Gray-coded pointers
     - core to link
     - 800
     - 1,251
   * - ``framer``
     - slice headers, hit words, CRC-16, link output registers, frame acknowledge
     - link
     - 400
     - 359
   * - synchronizers
     - resets, ``spill``, handshakes, acknowledge toggle
     - all
     - 50
     - about 50
   * - Total
     -
     -
     - 8,700
     - 15,076 (14,865 in the flow)

The statement of work plans about 10,000 cells for the top, and the synthesized top has 14,865 of its own (15,245 in the present netlist), two thirds of them in the hit counters, whose 2,048 flip-flops and incrementers the estimate did not hold. The planned size stays at 10,000 cells, and the top's limits allow 20,000 cells, which sign-off's size check takes 1.5 times.

Spill states
~~~~~~~~~~~~

The drain arbiter holds the spill state (IDLE, SPILL, FLUSH, DRAIN, RELEASE) as given in the interface document, section Spill sequence. It drives ``accept_enable`` high in SPILL only. A spill whose rising edge falls outside IDLE is refused for its whole length and flagged.

Drain and framing
~~~~~~~~~~~~~~~~~

In DRAIN the arbiter walks slices 0 to ``N_SLICES`` − 1. For each slice it reads the four partitions' counts, writes the header with their sum and then the hits of partitions 0 to 3 in turn into ``link_fifo``. A partition with no hit in the slice is not started. The framer adds the CRC-16 word and sends the frame on consecutive ``clk_link`` cycles. A slice without hits still gets a frame. The frame format and CRC are in the interface document, section Link.

The link sends one hit per two cycles of ``clk_link`` (40 million hits a second), and the framer does not idle inside a frame. It starts a frame of up to 10 hits once the whole frame is in ``link_fifo``, and a longer one once its header and first 11 hits are. Within a partition's part of a slice the arbiter writes a word of two hits every third ``clk_core`` cycle, one cycle for each half and one for the drain pipeline register to load the next word, which is twice the link rate. For parts of more than a few words the 16 entries of ``link_fifo`` therefore only have to cover the gap at a change of partition within a slice. Small parts cost the arbiter more than the link time of their hits, and the link then idles between frames. The drain time that results is derived below.

The arbiter spends 6 ``clk_core`` cycles on each slice for the count query (three cycles), the header, the last selection and the trailer. For each partition with hits in the slice it spends 6 cycles from the selection through the start pulse, the reader's start, the read and its capture to the reader's output register and the drain pipeline register, and 3 cycles for each word, one less where the last word is the half word of a waiting hit. Where the first word of an open page is not in bank 0, the reader steps over the empty banks of row 0 first, which costs up to 3 cycles more. A partition whose only hit in the slice is its waiting hit reads no SRAM and takes 8 cycles. No part overlaps the next. For a slice of n hits in k partitions, m of which hold two hits or more and h of which hold an odd number, the arbiter therefore takes at most

  6 + 6k + 3m + (3n + h) / 2 ``clk_core`` cycles = 4 + 4k + 2m + n + h / 3 ``clk_link`` cycles

at the ratio of 80 MHz to 120 MHz, 2/3, rounded up to a whole ``clk_link`` cycle. The frame and the idle cycle after it take 2n + 4 ``clk_link`` cycles, and the link sends one frame while the arbiter queues the next, so a slice adds

  t = max(2n + 4, 4 + 4k + 2m + n + ⌈h / 3⌉)

``clk_link`` cycles to the drain: 26 for one hit in each partition, 36 for two, 42 for three, and 2n + 4 for six or more in each. These are shares of the drain as a whole. The interval between two CRC words can be longer where a frame that waits to be queued whole follows a shorter one.

A frame of 11 hits or more waits for its header and first 11 hits. Where ``link_fifo`` was full as the arbiter finished the frame before, it still holds at least 14 hits of that frame, 16 as the write side sees them less at most two reads that the read pointer's synchronizer and the register after it have not yet passed. With the CRC word, the idle cycle and the next header they take the link at least 30 cycles. The arbiter's q ``clk_core`` cycles for the header and the 11 hits reach the link at most 4 ``clk_link`` cycles later, one ``clk_core`` cycle for the write, two ``clk_link`` cycles through the write pointer's synchronizer and one to start the frame. Such a slice therefore adds up to 2q/3 − 26 ``clk_link`` cycles more than 2n + 4. From the figures above this is at most 14 where the first 11 hits lie in three or four partitions, 1 where they lie in two and 0 where they lie in one.

From the fall of ``spill`` to the last CRC word the drain takes at most the sum of t over the slices, with these additions, plus 38 ``clk_link`` cycles at 16 slices and 40 at 32. These cover the flush, at most 15 ``clk_core`` cycles at 16 slices and 17 at 32 (section End of spill and release), and 28 ``clk_link`` cycles for the one frame at which the link takes over from the arbiter, the first frame at the latest. A frame queued whole adds at most its own 24 cycles and 5 for the crossing there, a longer frame at most the 30 cycles above, each less the 2 cycles after the last CRC word that the sum counts. The figures hold where the bank levels of each slice differ by at most one, as in the traffic of the interface document, section Throughput. In the skewed order, a page can hold several rows with a word in one bank only, and the reader then takes a fourth ``clk_core`` cycle for each such word. The resulting drain times are given in the integration notes, section Spill timing.

The framer reports each frame whose CRC word it has sent by flipping an acknowledge toggle, which is synchronized into the core domain. A core reset clears the toggle and the core side's synchronizer and edge detector together. A link reset alone clears only the toggle, and its edge can pass the synchronizer in the cycle in which ``link_up`` falls, so the arbiter takes an acknowledge two cycles after its edge and only while ``link_up`` is high. A reset therefore never produces an acknowledge. The arbiter keeps the oldest slice not yet acknowledged. It may run up to 16 FIFO entries ahead of the link, into the next slice. Release waits for the acknowledge of the last frame.

Link reset during a drain
~~~~~~~~~~~~~~~~~~~~~~~~~

A link reset cuts the frame in progress and clears both sides of ``link_fifo``. The arbiter then restarts at the oldest slice that was not acknowledged and sends the later slices again. A partition read that is still in progress has no abort input, so the arbiter takes its remaining words with ``drain_ready`` and drops them before it restarts. Restarting at the arbiter's current slice would not do, because the end of the previous slice may still have been in the FIFO, and after the last frame the partitions may already have been released.

Clocks and crossings
--------------------

The three functional clocks are asynchronous to each other. Each crossing goes through a synchronizer wrapper, and the wrapped two-flop synchronizer is the only cell that samples another domain's signal.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signals
     - Method
   * - ``clk_reg``
     - ``clk_core``
     - register request, address, write data
     - four-phase handshake, request synchronized, data held stable
   * - ``clk_core``
     - ``clk_reg``
     - register acknowledge, read data
     - four-phase handshake, acknowledge synchronized, data held stable
   * - ``clk_core``
     - ``clk_link``
     - frame words
     - ``link_fifo``, Gray-coded pointers synchronized both ways
   * - ``clk_link``
     - ``clk_core``
     - frame acknowledge
     - toggle, two-flop synchronizer, edge detect
   * - ``spill``, resets
     - the domains that use them
     - level
     - two-flop synchronizer

The paths into synchronizers and the buses held stable by a handshake are bounded by a maximum delay of 8.0 ns, which is below the shortest receiving period (8.333 ns). This keeps the Gray pointer bits and the handshake data within one cycle of each other at the receiving side.

Resets
------

Each reset is low active with asynchronous assertion and synchronized deassertion in every domain it reaches, with one exception in the register port given below. What each clears and keeps is given in the interface document, section Clocks and resets. Either ``rst_core_n`` or ``rst_link_n`` clears both sides of ``link_fifo`` through a synchronized copy in the other domain. A core reset clears the stored hits, since it clears the free map and the slice tables.

A register that one reset clears asynchronously is never sampled by a register that the same reset leaves alone, except by the first stage of a synchronizer whose output is then held off until the reset has reached the sampling side:

* ``rst_reg_n`` clears ``reg_ack`` and ``reg_rdata`` asynchronously, but reaches the port's state machine only through a two-flop synchronizer (``reg_up``), at the third or fourth ``clk_reg`` edge after it falls. That synchronizer has no reset, because ``rst_reg_n`` stays high in a core reset alone and the core reset holds the state machine by itself. After either reset the state machine therefore takes a request at the first ``clk_reg`` edge after that reset's own synchronizer has released. The request toggle, the held request and the core side of the handshake are cleared by the core reset alone. The core domain samples the toggle and the held request, and an asynchronous clear between two ``clk_core`` edges would reach the register block's address decode and write data at different times, so that a write could land partly cleared or at another address. An access already handed to the core domain therefore completes there, and the port starts the next one only once the response toggle matches the request toggle.
* ``rst_link_n`` clears the read pointer of ``link_fifo`` in several bits at once, and a mix of old and new bits can pass its synchronizer one cycle before ``link_up`` falls. The write side takes the synchronized pointer through one more register, so ``link_up`` blocks writes before such a value reaches the full comparison. The 8.0 ns bound on the reset input keeps ``link_up``'s synchronizer at most one cycle behind the pointer's.

The minimum length is set so that the reset's copy in the slowest domain it reaches is asserted (two periods of that clock) and that domain's own deassertion synchronizer has cleared (two more periods).

.. list-table::
   :header-rows: 1

   * - Reset
     - Domains reached
     - Slowest clock
     - Length needed
   * - ``rst_core_n``
     - core, link, reg
     - ``clk_reg``
     - 4 x 50 ns = 200 ns
   * - ``rst_link_n``
     - link, core
     - ``clk_link``
     - 4 x 12.5 ns = 50 ns
   * - ``rst_reg_n``
     - reg
     - ``clk_reg``
     - 4 x 50 ns = 200 ns

A single minimum length of 200 ns is specified for all three, with all clocks running. While ``scan_en`` is high the outputs of the reset synchronizers and of the partitions' local reset registers are held inactive.

Partition reset network
~~~~~~~~~~~~~~~~~~~~~~~

The partition's ``rst_n`` comes from the top's core reset synchronizer and is already synchronous to ``clk_core``, so one more stage is enough to re-time it. It drives only the partition's local reset registers (``reset_local``), and each of them drives the reset pins and clock-gate enables of one group of units. A local reset register is a single flip-flop that ``rst_n`` clears asynchronously and that loads 1 at every ``clk_core`` edge while ``rst_n`` is high. Assertion therefore stays asynchronous, and every group is released at the same edge, one ``clk_core`` cycle after ``rst_n`` rises. While ``scan_en`` is high the register's output is held inactive, as a synchronizer's is. The effect at the partition's ports is given in the interface document, section Partition ``ingest``.

As a single net to all 2,625 reset pins and the clock-gate enables, ``rst_n`` was buffered by the placer into a chain 26 deep, with marginal recovery timing. The groups are therefore formed by load count rather than by place, with at most about 400 reset pins each. The counts below are flip-flop bits with an asynchronous reset in the RTL, and a clock-gate enable counts as one load.

.. list-table:: Local reset registers
   :header-rows: 1

   * - Register
     - Resets
     - Reset pins, 16 slices
     - Clock-gate enables
     - Reset pins, 32 slices
   * - ``u_reset_lanes01``
     - ``hit_port``, ``compressor`` and ``port_fifo`` of ports 0 and 1
     - 32
     - 0
     - 32
   * - ``u_reset_lanes23``
     - the same units of ports 2 and 3
     - 32
     - 0
     - 32
   * - ``u_reset_lanes45``
     - the same units of ports 4 and 5
     - 32
     - 0
     - 32
   * - ``u_reset_lanes67``
     - the same units of ports 6 and 7
     - 32
     - 0
     - 32
   * - ``u_reset_pairing``
     - ``hit_pairing``
     - 200
     - 0
     - 392
   * - ``u_reset_allocator``
     - ``word_buffer``, ``bank_allocator``, ``page_allocator``, ``drain_reader`` and the four ``bank_port`` units
     - 258
     - 0
     - 324
   * - ``u_reset_curve``
     - ``curve_table`` and ``partition_regs``
     - 346
     - 20
     - 346
   * - ``g_reset_slices[0].u_reset``
     - slices 0 to 3 of ``slice_table`` and its ``count_value`` register
     - 313
     - 8
     - 313
   * - ``g_reset_slices[k].u_reset``, k from 1 to 3 (to 7 at 32 slices)
     - slices 4k to 4k + 3 of ``slice_table``
     - 300 each
     - 8 each
     - 300 each
   * - Total
     - 11 registers at 16 slices, 15 at 32
     - 2,145
     - 52 (84 at 32 slices)
     - 3,603

Each slice's reset pins are its open-page flags and fill counts (66), its ``has_chain`` flag and closed-page count (8) and its bit of ``closed_last_cycle``. ``rst_n`` itself has one load in each local register, 11 at 16 slices and 15 at 32. The local registers are placed among their loads, so that their own nets stay inside their groups, and ``rst_n`` carries the distance from the pin. ``rst_n`` leaves the top's core reset synchronizer at the centre of the spine, at most about 1.7 mm from a partition's pin, so its budget gives the top 2.5 ns and the partition the rest of the period. The floorplan check on the placed partition holds each register's net, through the buffers that placement adds, to the sum of its reset pins and clock-gate enables at 16 slices, and ``rst_n`` to the local registers alone.

Registers whose reset value is never observed have no reset. Each is read only behind a valid bit or after a write that always comes first, and none of them reaches a partition output or a control decision before that. They are listed in the table below. Data registers that never had a reset are not listed.

.. list-table:: Registers without reset
   :header-rows: 1

   * - Register
     - Bits, 16 slices (32 slices)
     - Reason
   * - ``slice_table``, P and Q page numbers of each slice
     - 192 (384)
     - The bank allocator and the drain reader read a page number only while its valid bit is set. A page number moves from Q to P together with Q's valid bit, and a release already leaves both page numbers as they are.
   * - ``slice_table``, tail page of each slice
     - 96 (192)
     - The tail is read only to write a link, which needs ``has_chain``. The edge that sets ``has_chain`` also writes the tail.
   * - ``slice_table``, head page of each slice
     - 96 (192)
     - The drain reader reads the head only for a slice with closed pages. The head is written with ``has_chain``, and a page closes at least eight cycles after it was opened.
   * - ``page_allocator``, ``queue_page``
     - 48 (48)
     - The refill takes only the valid entries, and the bank allocator uses an entry only for a page that it opens, which needs ``queue_valid`` at its pointer.
   * - ``bank_allocator``, ``window_slice``
     - 16 (20)
     - Read only for window words whose ``window_valid`` bit is set, and copied into the retirement record, which is read only with ``record_valid`` or ``record_open``. The one-hot copy ``window_select`` keeps its reset, because it drives the slice table's clock-gate enables.
   * - ``hit_port``, ``accept_slice`` of each port
     - 32 (40)
     - Read only with the port's ``hit_accept`` strobe.

SRAM timing
-----------

The SRAMs are clocked on the inverted ``clk_core``, through an inverter in the SRAM wrapper, so the SRAM clock rises at the falling edge of ``clk_core``. At the slow corner the SRAM's clock-to-output time is 6.45 ns and its data and mask inputs need 1.05 ns of hold.

Writes are launched from rising-edge bank registers at the SRAM pin edge. The SRAM samples them half a cycle (4.167 ns) later, which is the setup window. The registers change again half a cycle after the SRAM edge, so the hold margin is 4.167 − 1.05 = 3.1 ns plus the register's clock-to-output time, about 3.3 ns, less the delay of the wrapper's inverter. No delay cell is needed for hold into the SRAM.

A read is issued from the bank registers at a rising edge (t = 0). The SRAM clock rises at 4.167 ns and the data are valid at 10.62 ns. The read capture registers take them at the second rising edge, at 16.667 ns, which leaves about 6 ns for wire, setup and uncertainty. The constraints give this path a setup multicycle of 2 from the SRAM clock and the matching hold multicycle of 1. Without the hold multicycle the hold check would move to 8.333 ns and fail by about 4 ns. Reads are issued at most every second cycle, so the output is stable at the capture edge. An assertion in the RTL checks the read spacing and the capture enable.

Floorplan
---------

Utilization is the standard-cell and macro area over the core area, measured after global placement with the scan flops in. The estimate tables below give the plan's derivation. The outlines as built are derived the same way from the synthesized netlist, and the layout flow computes them from its input rather than from fixed numbers.

.. list-table:: Outlines at RTL freeze (RTL of commit 2651f70, layout of commit 8a99a67)
   :header-rows: 1

   * - Item
     - Value
   * - Partition cell area, flops counted at their scan size
     - 531,581 um2
   * - Growth from synthesis to global placement (tie cells, buffers), from the first placement
     - 10%
   * - Partition core, (531,581 x 1.10 + 600,410) / 0.52, at 2:3
     - 1,232.64 x 1,848.42 um
   * - Partition die, with rings of 4.8 and 7.56 um
     - 1,242.24 x 1,863.54 um (2:3)
   * - Partition utilization after global placement
     - 52.0% expected, 52.1% measured
   * - SRAM column, with pin channels of 240 um
     - 784.48 x 1,430.36 um, against the east edge
   * - Top die, from two partitions, a 250 um spine and 20 um margins, height 1.5 times the width
     - 2,775.36 x 4,163.04 um (2:3)
   * - Spine, plain channel, south band, keep-out
     - 249.60 um, 20.16 um, 375.90 um, 277.54 um square

The pin channels were widened from the planned 125 um to 240 um, because global routing could reach the channels only from their west ends and overflowed there (run records 001 and 002 of the partition). The spine was widened from 190 um to 250 um, because the top's global routing overflowed at 190 um (run record 001 of the top, design review row 17).

The revised write path (section Partition ``ingest``) was frozen a second time with the RTL of commit bba4448. Its outlines are derived by the same rule from that netlist, which is 2.2 times the first one's cell area.

.. list-table:: Outlines at the second RTL freeze (RTL of commit bba4448, layout of commit 53d81c4 for the partition and 22f490a for the top)
   :header-rows: 1

   * - Item
     - Value
   * - Partition cell area, flops counted at their scan size
     - 1,171,369 um2
   * - Partition core, (1,171,369 x 1.10 + 600,410) / 0.52, at 2:3
     - 1,556.16 x 2,332.26 um
   * - Partition die, with rings of 4.8 and 7.56 um
     - 1,565.76 x 2,347.38 um (2:3)
   * - Partition utilization after global placement
     - 52.0% expected, 51.0% measured
   * - SRAM column, with pin channels of 240 um and a central band of 260 um
     - 784.48 x 1,505.36 um, against the east edge
   * - Top die, from two partitions, a 250 um spine and 20 um margins, height 1.5 times the width
     - 3,422.40 x 5,133.60 um (2:3)
   * - Spine, plain channel, south band, keep-out
     - 249.60 um, 20.16 um, 378.84 um, 342.24 um square

The partition's die width is held at 1,565.76 um from then on, since the die-area goal of each level holds the outlines of this freeze. The flow still derives the width from each netlist's area and reports it. The netlist of the reset network (section Partition reset network) gives 1,567.36 um, three sites more, and 52.1% expected utilization in the frozen outline.

The central band was widened from 185 um to 260 um for the revised write path, because 1,498 of the partition's 1,656 overflowing global-route edges were horizontal and lay in the band and at its west mouth. The core had about 900 um of height to spare beside the column, so the outline did not change (run record "Ingest: layout of the revised write path at the second freeze").

Partition
~~~~~~~~~

.. list-table:: Partition core (estimate)
   :header-rows: 1

   * - Item
     - Value
   * - Standard cells
     - 515,000 um2
   * - SRAMs, 4 x 784.48 x 191.34 um
     - 600,400 um2
   * - Core at 52% utilization
     - 1,115,400 / 0.52 = 2,145,000 um2
   * - Outline at 2:3, width x 1.5 width = 2,145,000 um2
     - 1,195 x 1,790 um

The hit pins run along the west edge, one group per port in port order from north to south, and each port's input register, compressor and FIFO form a lane beside its pins. With eight lanes over 1,790 um each lane is about 224 um high.

The four SRAMs stand unrotated in one column against the east edge, because their pins are on Metal2 along one long edge. The column is centred on the height. From north to south it holds bank 0 with pins down, a pin channel, bank 1 mirrored with pins up, the central band, bank 2 with pins down, a second pin channel and bank 3 mirrored with pins up.

.. list-table:: SRAM column
   :header-rows: 1

   * - Item
     - Estimate
     - As built (run 009)
   * - Four SRAMs, 4 x 191.34 um
     - 765 um
     - 765.36 um
   * - Central band, full width
     - 185 um
     - 185 um
   * - Two pin channels
     - 2 x 125 um, (1,200 − 765 − 185) / 2 each
     - 2 x 240 um
   * - Column
     - about 1,200 um
     - 1,430.36 um
   * - Free height above and below the column
     - 2 x 295 um
     - about 2 x 209 um in a core 1,848.42 um high
   * - Partition outline
     - 1,195 x 1,790 um (core)
     - 1,242.24 x 1,863.54 um (die)

The pin channels were widened from 160 um to 240 um in run 009 (run record "Ingest: fenced pin channels and a free central band"), when the fenced channels overflowed at their mouths. The core height had room for the wider channels, so the die outline and the pins did not move. The die is 1.92 um narrower than in the outlines as built above because the netlist after the gated-clock change is smaller.

West of the column 1,195 − 784 = 411 um of width is left for the lanes in the estimate, and 447.84 um as built. Each pin channel holds the bank registers and read capture registers of the two banks that face it. The plan put the allocator, slice table and page allocator in the central band. As built, the band is kept free of logic during global placement, because logic placed there filled its mouth with more nets than it has tracks (run 006). In the final layout the band east of the lanes holds 739 cells: 522 repeaters and buffers of the east pins, placed by repair and legalization, and about 200 cells of the drain reader and the bank ports. The placer puts the slice table and the page allocator north of the column, west of the north pin channel, and the bank allocator beside that channel, so the one-cycle loop lies between the lanes and the north pin channel. It closes with +0.084 ns of setup at sign-off (run record "Ingest: whole sign-off after the ECO").

The partition's pins toward the top are placed in the middle of the east edge, where the central band meets it, because the SRAMs block Metal1 to Metal4 along the rest of the column.

.. list-table:: Partition pin pitch (estimate)
   :header-rows: 1

   * - Edge
     - Pins
     - Length
     - Pitch
   * - West, hit ports (8 x (40 + 1 + 1))
     - 336
     - 1,790 um
     - 5.3 um
   * - East, toward the top, within the central band
     - 169
     - 185 um
     - 1.1 um

Pins on a vertical edge use the horizontal layers Metal3 and Metal5, with a track pitch of 0.42 um. The east group therefore takes about 85 pins a layer, one every 2.2 um, or one pin in five tracks.

Top
~~~

The top is 2:3 and taller than wide, with the partitions two by two. The west pair is placed unmirrored and the east pair mirrored about the y axis, so the hit pins of all four partitions face the die edge and the pins toward the top face the spine. Both orientations keep port order from north to south.

The height must hold the north margin, two partitions, the plain channel between them and a south band that clears the keep-out. The keep-out is a square of a tenth of the die width at the southeast corner. With H = 1.5 W, a margin of 20 um and a band about 28 um taller than the keep-out:

  1.5 W = 20 + 2 x 1,790 + 40 + (W / 10 + 28), so 1.4 W = 3,668 and W = 2,620 um.

.. list-table:: Top die (estimate)
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 2,620 x 3,930 um
   * - Partitions, two by two
     - 1,195 x 1,790 um each
   * - Plain channel between north and south partitions
     - 40 um
   * - Keep-out at the southeast corner
     - 262 x 262 um
   * - South band
     - 290 um
   * - West and east margins
     - 20 um each
   * - Spine, 2,620 − 2 x 1,195 − 2 x 20
     - 190 um

The spine is not a plain channel. Each partition's hit counters, drain pipeline registers and configuration fan-out are placed beside that partition's pins along the spine, the drain arbiter and register block at the centre, and the register port with its reset synchronizers, the framer and the read side of ``link_fifo`` at the north end under their pins. The south band carries the scan pins and clears the keep-out.

.. list-table:: Top pin pitch (estimate)
   :header-rows: 1

   * - Edge
     - Pins
     - Length
     - Pitch
   * - West, ports 0 to 15
     - 672
     - 3,930 um (3,620 um beside the partitions)
     - 5.8 um (5.4 um)
   * - East, ports 16 to 31
     - 672
     - 3,930 um (3,620 um beside the partitions)
     - 5.8 um (5.4 um)
   * - North, link, register port, clocks, resets, ``spill``
     - 104
     - 2,620 um
     -
   * - South, scan
     - 73
     - 2,358 um beside the keep-out
     -

Clock plan
----------

``clk_core`` enters at the north end of the spine and runs down it for about 1,830 um to the point where the spine crosses the plain channel. From there the four partitions' clock pins, in the middle of their inner edges, are equidistant at about 1,010 um each (an estimate). The top's own core flops along the spine are clocked from the same trunk. Inside a partition the SRAM clock pins are reached through the inverter in the SRAM wrapper. ``clk_link`` and ``clk_reg`` serve the units at the north end only.

Clock gates are ``sg13g2_slgcp_1`` cells instantiated in a wrapper, with ``scan_en`` as test enable, on the curve table, the FIFO entries, the slice table and the counters. The cell is marked don't-use in the Liberty, so it is only instantiated.

Test
----

Scan is full, with rising-edge flops only and 36 chains, one clock domain each. Each partition has eight chains on ``clk_core``. The top has two chains on ``clk_core``, one on ``clk_link`` and one on ``clk_reg``. No chain ends on the first stage of a synchronizer. While ``scan_en`` is high the outputs of the reset synchronizers and of the partitions' local reset registers are held inactive and the SRAM enable is held off. The chains are stitched by the layout flow after a first global placement, by location, and the chain numbering is given in the interface document, section Scan.

Power
-----

The partition's grid uses Metal5 straps, which cross the SRAMs' Metal4 supply pins, and TopMetal1 straps, which carry the partition's supply pins. Partition signals stay on Metal1 to Metal5. The top's grid uses TopMetal1 and TopMetal2, joins the partitions from TopMetal2 and is fed at its TopMetal2 pins. Top signals stay at or below TopMetal1.

The top's TopMetal2 straps are 10 um wide at a pitch of 100 um. In the south band, between the keep-out and the first regular strap above it, the TopMetal1 straps above the keep-out meet no regular TopMetal2 strap, and the grid generator joins them with a TopMetal2 pair of its own, 10 um wide, from x 3028.52 to 3412.77 um, at the layer's least spacing. A stage after the routed repair moves that pair apart on the routed database, to VDD at 347.4 to 357.4 um and VSS at 362.4 to 372.4 um, 5 um apart and 5.16 um clear of the keep-out and of the strap above. Each via moves with its line and keeps as many cut rows as fit where the line still crosses its TopMetal1 strap, four of five on ten of the twelve. Only supply wires on TopMetal2 and their vias change, so the placement, clock tree and routing are those of the grid generator's pair. The grid then keeps the kit's recommended 5.0 um beside a TopMetal2 line wider than 5.0 um over a parallel run of more than 50.0 um, and the stage stops on a supply pair that breaks it.

The static IR drop limit of 3% per rail is shared between the levels, because a partition's drop adds to the top's. The partition is allowed 2.0% and the top 1.0%.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - Item
     - Budget
   * - Setup uncertainty, hold uncertainty
     - 250 ps, 50 ps
   * - On-chip variation
     - 5%
   * - ``hit_valid``, ``hit_data`` input delay
     - 3.75 ns of 8.333 ns
   * - ``hit_ready`` output delay
     - 3.75 ns of 8.333 ns
   * - Link output delay
     - 5.0 ns of 12.5 ns
   * - Register port input and output delay
     - 25 ns of 50 ns
   * - Scan ports in ``shift``
     - 10 ns of 40 ns
   * - Each crossing and asynchronous input
     - 8.0 ns maximum delay
   * - Port drivers and loads
     - ``sg13g2_buf_4``, 20 fF
   * - Static IR drop
     - 2.0% partition, 1.0% top

Setup is checked at the slow corner (1.08 V, 125 C) and hold at the slow and fast corners, in both modes. The constraints set no slew limit of their own on clock paths. The clock pins are held to the Liberty's limits and to sign-off's own bar on clock slew (at the top, 70.5 ps at worst against 150 ps in run record 004).

The partition's budgets are derived from the top. The hit ports get 4.0 ns outside the partition, the top's 3.75 ns plus up to 0.25 ns for the top's port buffer and the 20 um of wire from the die edge. The ports toward the top face registers in the spine. Every partition output is registered, so the top is given 55% of the period (4.58 ns) outside the partition on these ports for its spine wiring. Flat timing across the hierarchy checks both splits.

In ``shift``, ``scan_en`` has 10 ns outside the top and reaches every scan flop, clock gate and reset bypass with a whole shift period, but the SRAM enables with half of it, since the SRAMs capture on the falling edge of ``clk_core``. That leaves about 10 ns from the top's pin to an SRAM's ``A_MEN``, of which the top's spine takes about 4.5 ns. The partition therefore drives the four gates that hold the SRAM enables off from a branch of their own at the root of its ``scan_en`` tree, a buffer, or an inverter for a gate that sits on an inverted net of the tree. The layout flow adds that branch after its last timing repair and reports it at the functional period, half a cycle from the launching edge, which is stricter than ``shift``. The layout flow checks the rest of the tree for hold only, and flat timing checks every ``scan_en`` path in ``shift``.

Technology change and ECO
-------------------------

After the frozen design is signed off, ``make kit`` builds an updated copy of the installed kit in ``build/kit`` from the views that the flow and sign-off read for the frozen design: the layout platform (``build/kit/platform``), the kit's cell and SRAM views (``build/kit/libs.ref``) and the extraction rules that sign-off reads for every corner (``build/kit/libs.tech/librelane/openrcx``). It differs from the installed kit in two ways only:

* the cells ``sg13g2_inv_1``, ``sg13g2_buf_1``, ``sg13g2_dlygate4sd1_1``, ``sg13g2_dlygate4sd2_1``, ``sg13g2_dlygate4sd3_1`` and ``sg13g2_a221oi_1`` are removed from the Liberty of every corner and from the cell LEF, so no tool can pick them and a design that keeps one cannot be read
* the wire capacitance of Metal1 to Metal5 is 10% higher in the technology LEF (area and edge capacitance), in the layout tool's RC settings (each layer, and the average signal and clock wire, which runs on those layers) and in every capacitance table of those layers in the extraction rules, while resistance and the TopMetal1 and TopMetal2 values are unchanged

``make kit-check``, one of the project's own checks, compares the copy with the installed kit and fails on any other difference. The cells' layouts, netlists and simulation models are left as they are, because the frozen netlists still need them.

The flow takes its platform as a make variable from the start, so the ECO configurations point it at the copy. The ECO runs as a script on the routed database of each level. It swaps and adds cells and moves no macro or pin. ``sg13g2_a221oi_1`` has no other size, so each instance is replaced by two cells. Hold repair at the ECO level uses buffers in place of the removed delay cells. The frozen RTL and scripts stay unchanged, so make still rebuilds the frozen database, and any RTL or test change for the ECO is a patch that make applies to a copy. The ECO record counts the instances swapped and added.

Verification
------------

The reference model defines the compressed amplitude bit for bit and the expected frames of a spill, with the order within each partition's part of a frame left free. The self-checking testbench drives the top from the interface document and compares each frame against the model. It is written by someone other than the RTL's author.

.. list-table:: Testbench runs
   :header-rows: 1

   * - Run
     - Stimulus
     - Checks
   * - workload
     - all 32 ports offer one hit a cycle in time order, then a full drain
     - ``FIGURE ingest_hits_per_cycle`` is 32, ``FIGURE link_cycles_per_hit`` is at most 2.0, activity for power
   * - boundary
     - all 32 ports offer one hit a cycle in time order to the reserve, with slice changes at every hit position within a word and a page
     - ``FIGURE boundary_hits_per_cycle`` is 32, ready high at every port until the reserve, no blocked word
   * - mixed
     - the eight ports of a partition carry different slices at one hit a cycle: ports 0 to 2 in one slice and 3 to 7 in the next, each port in its own slice, and at 32 slices the groups of slices 0 to 7, 8 to 15 and so on in rotation
     - ``FIGURE mixed_hits_per_cycle`` is 32, frames against the model, no blocked word
   * - fill
     - 4,200 hits into one partition, after an earlier spill has filled the memory with other hits, and with an odd hit count in a slice whose page closed full
     - ``flush_done`` rises, frame counts plus overflow equal the accepted counters, no discard at the reset reserve, no drained hit that was not accepted in that spill, the waiting hit drained as a half word
   * - split
     - one slice of 600 hits (slice 12, nine closed pages) and thirteen of 100 at 16 slices, 32 slices of 60 hits in time order into one partition at 32 slices, then a 40-cycle spill whose ports 0 to 5 carry one slice and ports 6 and 7 two others, so that the second open page of a slice fills beside a part-full first page, then a spill in which a slice fills both open pages in two banks and its next word is blocked, in partition 0 in the middle of the window with a new slice's first word behind it and in partitions 1 and 3 as the youngest word, after a waiting hit in every slice and followed by two cycles of eight ports in eight slices, so that the word buffer fills and P2 holds for a cycle. At 16 slices the first spill also chains one slice of partition 2 through sixteen pages above fifteen one-word slices
     - drained hits equal offered hits, no discard, every hit of the second and third spills taken at one hit a port a cycle (the second in exactly 40 cycles), frames of the third spill against the model
   * - fullrange
     - timestamps over the whole range
     - drained hits equal offered hits
   * - reserve0
     - ``RESERVE`` set to 0, memory overfilled, one port in a slice of its own, and two slices that chain side by side so that every second page is linked
     - discards counted, a port's overflow counter advancing by more than one in a cycle, accepted equals drained plus overflow
   * - regs
     - all registers, reset values, write-1-to-clear, ``CLEAR`` against a counting port, unused addresses
     - read-back against the interface document
   * - reset_core
     - core reset alone with the port idle, released between ``clk_reg`` edges, and in mid-traffic, mid-drain and at each cycle of a crossing transfer, and in a spill after which every slice of every partition holds a chain and half of them both open pages, followed by a spill of 80 to 120 hits in every slice of every partition
     - effect as specified, access in the first cycle after the reset acknowledged within 7 ``clk_reg`` cycles of its request, frames of the spill after the reset against the model
   * - reset_link
     - link reset alone during a drain, at each cycle of a Gray pointer update and of an acknowledge
     - all slices sent completely, link stream against the model
   * - reset_reg
     - register reset alone with the port idle, released between ``clk_reg`` edges, and during an access, and 16 writes to ``RESERVE`` and curve entries cut by it in eighths of a ``clk_core`` period around the cycle in which the core side presents the request
     - effect as specified, access in the first cycle after the reset acknowledged within 7 ``clk_reg`` cycles of its request, each cut write whole or lost and no other register changed; in the make builds no input of the register block changes between ``clk_core`` edges outside a core reset
   * - resets_all
     - all three resets together at their minimum length from a random start state
     - clean restart
   * - random
     - random traffic, spills and register accesses
     - frames and counters against the model

The runs use ``N_SLICES`` = 16. The runs boundary, mixed, fill, split and fullrange are also made at 32 slices by ``make bench-32``, outside sign-off's bench. The bank allocator has a cover point on a blocked word, which the bench cannot read under sign-off's rules. The runs boundary, mixed and workload fail when a port's ready falls before the reserve rule lowers it, which lost write slots cause once the word buffer is full. The run skew drives ports that keep time order but change slice in different cycles, the order in which words can be blocked (section Bank allocator).

The protocol of pages, chains and tails is model-checked in Murphi. One model covers the messages between ports, allocator, banks and drain, with an unexpected message treated as an error. The other follows the allocator cycle by cycle with its tables and only the stalls and bypasses stated here. Both run at two ports, two banks, three slices and two pages, so that open slices outnumber pages. They check page ownership, that every accepted hit is either drained or counted as overflow exactly once, the order within a chain, and freedom from deadlock with full memory, a spill during a drain and a link reset during a drain. ``make model`` runs them outside CI. Each counterexample becomes a testbench run. The cases, their results, what the models leave out and the decisions taken while writing them are given in the document Protocol models. At the smallest size the scaled reserve exceeds the two pages, so the reserve rule itself is checked at four and five pages, where a reserve two pages below the rule is seen to overflow. The models show that the hits in flight can open at most ``N_SLICES`` pages, because only one page can be taken between the count that ready is computed from and the last accepting cycle, so the built reserve of ``N_SLICES`` + 2 keeps one spare page.

The allocator model follows the first revision, whose striped allocator the revised write path replaced. A third model follows the revised write path, which is the RTL, cycle by cycle with the waiting registers, the word buffer and window, the fill counts per bank, two open pages per slice, the blocked and discarded cases, the prefetch queue and the reserve rule with its counters and lag, at the smallest size at which slices compete for banks and pages. It checks that no slice needs a third page, that no row is read by the drain that was not written in the spill, that every accepted hit is drained or counted as overflow exactly once, and that no hit is discarded with the margin at its derived value.

Sign-off adds coverage and mutants on the testbench. An equivalence check proves each synthesized and routed netlist equal to the RTL. The project's own checks cover the rest:

* a scan shift simulation through each chain
* a short four-state simulation in which no control output is unknown after reset
* flat timing across the hierarchy, including the partition port budgets
* a floorplan check of the placed design against the floorplan and scan targets (utilization, keep-out, pin sides, macro orientation, chains, routing layers), the density of the central band after global placement and the longest stretch of the spine without cells.

Surviving mutants
~~~~~~~~~~~~~~~~~

The mutant runs of commit c36382b catch 28 of 30 mutants over all modules and 20 of 20 in control logic at the partition, and 29 of 30 and 17 of 20 at the top. Each survivor was traced, and none can be seen at the ports as the interface document specifies them:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no specified behaviour shows it
   * - a link register's clock gate on the inverted clock (partition)
     - the link takes the same value half a cycle earlier and is read only in DRAIN
   * - slice 7's tail register without reset (partition)
     - a tail is written with the slice's first page before it is read, and release clears the slice
   * - the held request's write bit cleared by the register reset (top, RTL of commit a53779f)
     - the clear acts at a ``clk_reg`` edge at least 50 ns after the edge that loaded the request and flipped the toggle, while the core domain copies the held request within 41.3 ns of that edge (8.0 ns into the synchronizer and three ``clk_core`` periods, one of them for a late synchronizer), and nothing else reads it before the next request loads it again
   * - the choice of the second slice in a cycle stuck (top, two mutants)
     - only the cost of a slice change grows, which the interface leaves unspecified, and every hit is still stored
   * - one bit of the allocator's priority pointer inverted (top)
     - one port gets the lowest priority, and neither fairness nor the rate of mixed-slice traffic is specified

The runs of the revised write path (RTL of commit bba4448) catch 27 of 30 mutants over all modules and 18 of 20 in control logic at the partition. The link register's clock gate on the inverted clock survives again, for the reason given above. Two other survivors can be seen at the ports, but no run of the sign-off list reaches them:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Where it shows
   * - the free-row credit of slice 3's open pages two rows low while Q is open (partition)
     - the need is then at most one page high, so ready falls early only where the free pages equal the margin plus the need exactly, and the testbench checks ready against a bound of the need rather than its exact value
   * - P1's flag of a slice's last head reloaded while P2 holds (partition)
     - P2 holds only while the word buffer is full, which takes blocked words. No run filled the buffer then. The split run of the testbench of commit 01f8bb0 fills it, and the partition's mutant runs have not been repeated on that testbench

The runs of the RTL with the partition's local reset registers (RTL of commit c57aa68, testbench of commit 7229c43) catch 28 of 30 mutants over all modules and 20 of 20 in control logic at the partition (whole sign-off run of the layout of commit cad11f5). The core reset run now resets the partitions over open chains and second open pages, which catches a slice's chain flag or second-page flag left out of reset, and the split run blocks a word of a slice with both pages full. The two survivors are the link register's clock gate on the inverted clock, for the reason given above, and a change of the free-row credit of one slice's open pages, which shows as above.

The top's runs of the RTL with the register reset change (RTL of commit a53779f, testbench of commit 0dbaafc) catch 28 of 30 mutants over all modules and 16 of 20 in control logic (whole sign-off run of the top's layout of commit f700b01). Of the six survivors, the held request's write bit is given in the table above. The other five lie in the partitions and can be seen at the ports. The testbench of commit 01f8bb0 catches each of them when it is applied by hand: a link register whose clock gate is always open (page 38 of partition 2) and a dropped link write (page 42 of partition 0) in the runs split and reserve0, which now drain links that differ from those of the spill before, a stuck bit in a port FIFO entry and P1 loaded while P2 holds in the run split, which now fills the word buffer, and the bank allocator's full-page term, which five runs already caught in the form the mutant's description gives, so the mutant run's own form of it was not reproduced. With that testbench the top's runs catch 30 of 30 mutants over all modules and 18 of 20 in control logic (whole sign-off run of the same layout). The two survivors are the held request's write bit and the full-page term, which the runs still do not catch in the mutant run's form and which stays untraced. The RTL of commit 9a2bcef with the testbench of commit 22a0a47 gives the same figures and the same two survivors (whole sign-off run of the top's layout of commit 9a2bcef).
