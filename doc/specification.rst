Specification
=============

Lechlade-DRB is the spill-synchronous hit derandomizer of a readout concentrator, built in IHP SG13G2 for a 120 MHz core clock. During a spill it accepts hits on 32 valid/ready ports, compresses each to 32 bits and stores it in a chain of SRAM pages kept per time slice. Between spills it drains the chains in slice order onto a 16-bit link. The design has two levels. The partition ``ingest`` serves eight ports and owns four SRAMs, and it is hardened once and placed four times. The top ``drb`` holds the partitions, the hit counters, the drain arbiter, the link FIFO, the framer and the register port.

Everything seen at the ports and registers is given in the interface document, which is the reference for verification. This document gives the structure behind it, the derivation of the main sizes and the implementation plan. The targets come from the statement of work, section Targets.

The RTL is frozen at commit 2651f70, after the first whole sign-off runs were read. From then on an RTL change needs a reason from a report, a review or a failing test, named in its commit message. The outlines that the freeze fixes are given in section Floorplan.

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

The estimates below are the plan's. The synthesized counts come from the first synthesis with unit borders kept (the flow optimizes across borders and gives the total in parentheses). The partition's cell area is 462,000 um2, below the estimate, while its count is higher because most cells are small.

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
     - Cells (estimate)
     - Synthesized
   * - ``hit_port`` (x8)
     - input register, skid buffer, ready, accept strobe
     - 1,000
     - 1,565
   * - ``compressor`` (x8)
     - segment select, coefficient select, 12 x 16 multiply, add, clamp, three stages
     - 9,800
     - 11,367
   * - ``curve_table``
     - ten slopes and ten intercepts, shared by the eight compressors
     - 500
     - 375
   * - ``port_fifo`` (x8)
     - four compressed hits with their slice numbers
     - 1,600
     - 3,075
   * - ``bank_allocator``
     - bank grants, tail advance
     - 1,500
     - 3,362
   * - ``slice_table``
     - head page, tail page, tail word, half-word flag and hit count of each slice
     - 1,200
     - 2,237
   * - ``page_allocator``
     - free map, one prefetched free page, next-page links
     - 600
     - 1,526
   * - ``write_crossbar``, ``bank_port`` (x4)
     - word, mask and address registers at each SRAM's pin edge, read capture
     - 2,000
     - 2,445
   * - ``drain_reader``
     - walks one slice's chain, issues reads
     - 600
     - 877
   * - ``partition_regs``
     - curve table and reserve access
     - 300
     - 424
   * - Total
     -
     - 19,100
     - 28,616 (27,842 in the flow)

The statement of work plans about 16,000 cells a partition, and the synthesized partition has 27,842. The planned size is corrected to 28,000 cells. The outline is sized from the synthesized area with scan flops and the layout's buffers in, as the section Floorplan derives.

Pages, chains and tails
~~~~~~~~~~~~~~~~~~~~~~~

Each partition has four ``RM_IHPSG13_1P_512x64_c2_bm_bist`` SRAMs of 512 words of 64 bits with a bit write mask. A bank word holds two stored hits. A page is 32 words striped over the four banks. Word w of page g is in bank w mod 4 at bank address 8g + w / 4. The partition holds 64 pages of 64 hits, 4,096 hits in all.

Each slice has one chain of pages and one open page at its tail. The slice table holds the head page, the tail page, the tail word, a flag for a half-filled tail word and the slice's hit count. The next-page links and the free map are flops in the page allocator. A slice takes its first page with its first hit, so a slice that receives no hit holds no page.

The SRAMs hold nothing but hits. Release clears the free map and the slice table in one cycle, and the SRAM contents are left as they are.

Bank allocator
~~~~~~~~~~~~~~

Each cycle the allocator looks at the eight FIFO heads and serves at most two slices.

* Slice A is the slice of the head at the rotating priority pointer. It takes the run of consecutive banks from its tail word onward, two hits to a word. When its tail word is half full, its first hit goes into the free half through the bit mask.
* Slice B is the next slice in priority order. It is served only on banks that slice A left free, and its hits that find no free bank wait.
* A new page always starts in bank 0, and at most one page is taken a cycle. One prefetched free page is therefore enough. The prefetch register is empty for the cycle after each take, so pages are in fact taken at most every second cycle, and a slice that needs a page in that cycle waits. A slice at full rate needs a page every eighth cycle.

Eight hits of one slice fill one word in each bank in a single cycle. The grant, the tail advance and the use of the prefetched page close in one cycle, because the next grant depends on all three. No stage can be added to this loop. The free map refills the prefetched page one cycle later, outside the loop.

A hit that finds its slice's page full and no free page is discarded at the allocator and counted in its port's overflow counter, so it does not block the hits behind it. With the reserve at its reset value this does not occur.

Write latency
~~~~~~~~~~~~~

A hit must be written within 8 cycles of the edge that accepts it when no other hit competes for its banks. Counting from the accepting edge (edge 0):

.. list-table::
   :header-rows: 1

   * - Edge
     - Step
   * - 0
     - hit accepted into the input register
   * - 1, 2, 3
     - compressor stage registers
   * - 3 to 4
     - FIFO write or bypass, allocator grant
   * - 4
     - bank register at the SRAM pin edge
   * - 4.5
     - SRAM write at the falling edge of ``clk_core``

The write completes 4.5 cycles after acceptance. This leaves 3.5 cycles of the 8, which are kept for timing repair and are not spent on extra stages in the allocator loop.

Memory and ready
~~~~~~~~~~~~~~~~

A port accepts hits only while the partition has at least R free pages. R is the register ``RESERVE`` and resets to ``N_SLICES`` + 2 (18 as built, 34 at 32 slices). R is derived from the hits that can still arrive after ready falls.

.. list-table:: Hits in flight behind one port
   :header-rows: 1

   * - Stage
     - Hits
   * - skid buffer
     - 2
   * - compressor
     - 3
   * - FIFO
     - 4
   * - Total
     - 9

A partition therefore has at most 72 hits in flight. A slice with h of them needs at most ⌈h / 64⌉ new pages. Summed over at most ``N_SLICES`` slices with 72 hits in all, that is at most ``N_SLICES`` + ⌊72 / 64⌋ = ``N_SLICES`` + 1 pages. One more page can be taken in the cycle in which ready falls, which gives R = ``N_SLICES`` + 2. With R at this value no accepted hit is discarded.

Ready stays high while 64 − R = 46 pages or fewer are in use and falls when the 47th is taken. Up to ``N_SLICES`` of the pages in use are tail pages, each holding at least one hit, and the others are full. A partition therefore stores at least 31 full pages and 16 further hits, 2,000 hits, before ready falls. The 46 pages hold 2,944 hits only when all of them are full, as when a spill falls into one slice. The interface document, section Memory and ready, gives 2,944 hits as the guaranteed figure, which is an open item of the design review. At 32 slices 30 pages are usable, and ready falls as soon as 31 slices have opened a page (also an open review item).

A lower R is configurable for more capacity. Hits that then find no page are discarded and counted, and the flag ``overflow`` is set.

Throughput
~~~~~~~~~~

Hits of one slice are written at eight a cycle, so all eight ports accept one hit a cycle during a burst within a slice. The allocator's peak of eight hits a cycle equals the input rate of a partition, so a cycle in which it writes fewer than eight hits while all ports offer one leaves its backlog in the FIFOs until the burst ends. Cycles of this kind occur where the heads hold two slices whose runs meet on a bank, or where both slices have an odd number of hits at the heads and so need five banks. Traffic in which the eight ports carry hits of different slices for many cycles is not written at eight hits a cycle. Its rate is measured in the run mixed and is not specified. The loss at slice changes in time-ordered traffic is an open item of the design review.

Drain and release
~~~~~~~~~~~~~~~~~

At the end of a spill the ports drop ready, the compressors and FIFOs empty into memory and the partition raises ``flush_done``. In DRAIN the top asks each partition for the count of a slice (``count_slice``, ``count_value``) and starts a read with ``drain_start``. The drain reader walks the slice's chain from its head page, word by word, and offers each word with ``drain_valid``. ``drain_half`` marks a word whose upper hit is empty and ``drain_last`` marks the slice's last word. Reads are issued at most every second cycle and read data are captured two rising edges after the read is issued. The SRAM ports are never shared between writes and reads, because the drain runs only between spills. ``release_pages`` frees all pages and clears the slice table.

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

The statement of work plans about 10,000 cells for the top, and the synthesized top has 14,865 of its own, two thirds of them in the hit counters, whose 2,048 flip-flops and incrementers the estimate did not hold. The planned size is corrected to 15,000 cells.

Spill states
~~~~~~~~~~~~

The drain arbiter holds the spill state (IDLE, SPILL, FLUSH, DRAIN, RELEASE) as given in the interface document, section Spill sequence. It drives ``accept_enable`` high in SPILL only. A spill whose rising edge falls outside IDLE is refused for its whole length and flagged.

Drain and framing
~~~~~~~~~~~~~~~~~

In DRAIN the arbiter walks slices 0 to ``N_SLICES`` − 1. For each slice it reads the four partitions' counts, writes the header with their sum and then the hits of partitions 0 to 3 in turn into ``link_fifo``. A partition with no hit in the slice is not started. The framer adds the CRC-16 word and sends the frame on consecutive ``clk_link`` cycles. A slice without hits still gets a frame. The frame format and CRC are in the interface document, section Link.

The link sends one hit per two cycles of ``clk_link`` (40 million hits a second), and the framer does not idle inside a frame. A partition delivers a word of two hits every second ``clk_core`` cycle, which is three times the link rate, so the 16 entries of ``link_fifo`` only have to cover the gap at a change of partition within a slice.

The framer reports each frame whose CRC word it has sent by flipping an acknowledge toggle, which is synchronized into the core domain. Either reset clears the toggle, and the core side's synchronizer and edge detector are cleared by the same reset with asynchronous assertion, so a reset does not produce an acknowledge. The arbiter keeps the oldest slice not yet acknowledged. It may run up to 16 FIFO entries ahead of the link, into the next slice. Release waits for the acknowledge of the last frame.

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

Each reset is low active with asynchronous assertion and synchronized deassertion in every domain it reaches. What each clears and keeps is given in the interface document, section Clocks and resets. Either ``rst_core_n`` or ``rst_link_n`` clears both sides of ``link_fifo`` through a synchronized copy in the other domain. A core reset clears the stored hits, since it clears the free map and the slice tables.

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
     - reg, core
     - ``clk_reg``
     - 4 x 50 ns = 200 ns

A single minimum length of 200 ns is specified for all three, with all clocks running. While ``scan_en`` is high the reset synchronizers' outputs are held inactive.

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

The spine is not a plain channel. Each partition's hit counters, drain pipeline registers and configuration fan-out are placed beside that partition's pins along the spine, the drain arbiter and register block at the centre, and the register port, the framer and the read side of ``link_fifo`` at the north end under their pins. The south band carries the scan pins and clears the keep-out.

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

Scan is full, with rising-edge flops only and 36 chains, one clock domain each. Each partition has eight chains on ``clk_core``. The top has two chains on ``clk_core``, one on ``clk_link`` and one on ``clk_reg``. No chain ends on the first stage of a synchronizer. While ``scan_en`` is high the reset synchronizers' outputs are held inactive and the SRAM enable is held off. The chains are stitched by the layout flow after a first global placement, by location, and the chain numbering is given in the interface document, section Scan.

Power
-----

The partition's grid uses Metal5 straps, which cross the SRAMs' Metal4 supply pins, and TopMetal1 straps, which carry the partition's supply pins. Partition signals stay on Metal1 to Metal5. The top's grid uses TopMetal1 and TopMetal2, joins the partitions from TopMetal2 and is fed at its TopMetal2 pins. Top signals stay at or below TopMetal1.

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

Technology change and ECO
-------------------------

After the frozen design is signed off, a script makes a copy of the installed kit outside the repository with the following changes:

* the cells ``sg13g2_inv_1``, ``sg13g2_buf_1``, ``sg13g2_dlygate4sd1_1``, ``sg13g2_dlygate4sd2_1``, ``sg13g2_dlygate4sd3_1`` and ``sg13g2_a221oi_1`` removed
* wire capacitance on Metal1 to Metal5 raised by 10% in the technology LEF, in the layout tool's RC settings and in the extraction rules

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
   * - mixed
     - the eight ports of a partition carry hits of different slices for many cycles
     - frames against the model, ``FIGURE mixed_hits_per_cycle`` reported
   * - fill
     - 4,200 hits into one partition
     - ``flush_done`` rises, frame counts plus overflow equal the accepted counters, no discard at the reset reserve
   * - split
     - one slice of 600 hits and thirteen of 100, at 16 slices
     - drained hits equal offered hits
   * - fullrange
     - timestamps over the whole range
     - drained hits equal offered hits
   * - reserve0
     - reserve set to 0, memory overfilled
     - discards counted, accepted equals drained plus overflow
   * - regs
     - all registers, reset values, write-1-to-clear, ``CLEAR`` against a counting port, unused addresses
     - read-back against the interface document
   * - reset_core
     - core reset alone, in mid-traffic, mid-drain and at each cycle of a crossing transfer
     - effect as specified, access in the first cycle after the reset
   * - reset_link
     - link reset alone during a drain, at each cycle of a Gray pointer update and of an acknowledge
     - all slices sent completely, link stream against the model
   * - reset_reg
     - register reset alone during an access
     - effect as specified, access in the first cycle after the reset
   * - resets_all
     - all three resets together at their minimum length from a random start state
     - clean restart
   * - random
     - random traffic, spills and register accesses
     - frames and counters against the model

The runs use ``N_SLICES`` = 16. The runs fill, split and fullrange are also made at 32 slices (32 slices of 8 hits for split). They are outside sign-off's bench and are run by make.

The protocol of pages, chains and tails is model-checked in Murphi before the allocator's RTL is written. One model covers the messages between ports, allocator, banks and drain, with an unexpected message treated as an error. The other follows the allocator cycle by cycle with its tables and only the stalls and bypasses stated here. Both run at two ports, two banks, three slices and two pages, so that open slices outnumber pages. They check page ownership, that every accepted hit is either drained or counted as overflow exactly once, the order within a chain, and freedom from deadlock with full memory, a spill during a drain and a link reset during a drain. ``make model`` runs them outside CI. Each counterexample becomes a testbench run. The cases, their results, what the models leave out and the decisions taken while writing them are given in ``model/README.rst``. At the smallest size the scaled reserve exceeds the two pages, so the reserve rule itself is checked at four and five pages, where a reserve two pages below the rule is seen to overflow. The models show that the hits in flight can open at most ``N_SLICES`` pages, because only one page can be taken between the count that ready is computed from and the last accepting cycle, so the built reserve of ``N_SLICES`` + 2 keeps one spare page.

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
   * - the core side of the register handshake not reset by ``rst_reg_n`` (top)
     - the first access after a register reset is acknowledged two ``clk_reg`` cycles early with the right data, and the interface gives no lower bound on an access's latency
   * - the choice of the second slice in a cycle stuck (top, two mutants)
     - only the cost of a slice change grows, which the interface leaves unspecified, and every hit is still stored
   * - one bit of the allocator's priority pointer inverted (top)
     - one port gets the lowest priority, and neither fairness nor the rate of mixed-slice traffic is specified
