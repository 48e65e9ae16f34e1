Interface
=========

Lechlade-DRB takes hits on 32 valid/ready ports during a spill, stores them by time slice and sends them between spills on a 16-bit link, slice by slice. This document gives everything seen at the ports and registers of the top `drb` and of the partition `ingest`. All numbers that verification needs are given here once.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk_core``
     - in
     - 120 MHz. Hit ports, partitions, register block, drain.
   * - ``clk_link``
     - in
     - 80 MHz, asynchronous to the others. Link output.
   * - ``clk_reg``
     - in
     - 20 MHz, asynchronous to the others. Register port.
   * - ``rst_core_n``
     - in
     - Core reset, low active, asynchronous assertion.
   * - ``rst_link_n``
     - in
     - Link reset, low active, asynchronous assertion.
   * - ``rst_reg_n``
     - in
     - Register port reset, low active. It clears ``reg_ack`` and ``reg_rdata`` asynchronously and the port's state machine at a ``clk_reg`` edge.
   * - ``spill``
     - in
     - High during a spill. Asynchronous, synchronized to ``clk_core``.

Every reset is held low for at least 200 ns, with all three clocks running. This covers four ``clk_reg`` periods, which is the two-flop synchronizer into the slowest domain that the reset must reach plus its own deassertion synchronizer. All three resets may be asserted together or in any order.

.. list-table:: Effect of each reset alone
   :header-rows: 1

   * - Reset
     - Clears
     - Keeps
   * - ``rst_core_n``
     - Partitions (stored hits, slice tables, free maps, curve tables), hit counters, register block, drain arbiter, both sides of the link FIFO, the framer (the frame in progress is cut), the core side of the register handshake (an access in progress is not acknowledged; the register port side is reset too).
     - Nothing in the core domain.
   * - ``rst_link_n``
     - Framer (the frame in progress is cut), both sides of the link FIFO. The drain restarts at the oldest slice whose frame was not completed on the link (see Link reset during a drain).
     - Stored hits, counters, configuration, spill state.
   * - ``rst_reg_n``
     - The register port: ``reg_ack`` and ``reg_rdata`` at once, its state machine at the third or fourth ``clk_reg`` edge, before which a request can still start an access. An access in progress is lost. It is not acknowledged, and a write takes effect whole or not at all. A request still high when the reset ends starts a new access.
     - All registers of the register block, all core and link state. A reset alone starts no access of its own.

While a reset is asserted and until its synchronized copies have been released, no port behind it accepts a transfer: ``hit_ready`` is low during a core reset, ``reg_ack`` stays low during a register or core reset, and ``link_valid`` is low during a link or core reset. The partitions leave a core reset one ``clk_core`` cycle after the top's core synchronizer, so ``hit_ready`` stays low for that cycle as well (see Partition ``ingest``). The added cycle follows the release and does not change the minimum length of 200 ns. After reset, ``hit_ready`` rises only in a spill. The first register access may start in the first ``clk_reg`` cycle after ``rst_reg_n`` (and ``rst_core_n``) rises. It is acknowledged once the synchronizers have released, within 400 ns of ``reg_req`` rising.

Hit ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``hit_valid``
     - in
     - 32
     - One bit a port
   * - ``hit_ready``
     - out
     - 32
     - One bit a port, registered
   * - ``hit_data``
     - in
     - 1280
     - Port p uses bits ``40p+39`` to ``40p``

A hit is accepted at a rising edge of ``clk_core`` where both ``hit_valid[p]`` and ``hit_ready[p]`` are high. Each port accepts at most one hit a cycle. ``hit_ready[p]`` is high only while a spill is accepted (see Spill sequence), the port has room and the partition's reserve rule allows it (see Memory and ready). A sender must hold ``hit_valid`` and ``hit_data`` until the hit is accepted, but ``hit_ready`` may be high while ``hit_valid`` is low and may fall without a hit having been accepted.

.. list-table:: Raw hit, 40 bits
   :header-rows: 1

   * - Bits
     - Field
   * - 39:32
     - channel
   * - 31:16
     - timestamp
   * - 15:4
     - amplitude, unsigned
   * - 3:0
     - flags

The slice number is ``timestamp[15:12]`` at 16 slices (``N_SLICES`` = 16, the built value) and ``timestamp[15:11]`` at 32 slices.

.. list-table:: Stored hit, 32 bits
   :header-rows: 1

   * - Bits
     - Field
   * - 31:24
     - channel
   * - 23:12
     - ``timestamp[11:0]``
   * - 11:4
     - compressed amplitude
   * - 3:0
     - flags

Compression
-----------

The segment k of an amplitude a is 0 for a below 8, and otherwise the position of its leading one minus 2, so that segment 1 covers 8 to 15 and segment 9 covers 2048 to 4095. Each segment has a 16-bit slope S\ :sub:`k` (unsigned, 12 fraction bits) and a 16-bit intercept C\ :sub:`k` (two's complement, 6 fraction bits). The compressed amplitude is

  y = clamp(0, 255, (a × S\ :sub:`k` + 64 × C\ :sub:`k` + 2048) >> 12)

where the sum is exact (at least 30 bits with its sign) and ``>>`` is an arithmetic shift, so that the result is rounded half up and then clamped. Each partition has its own curve table. After core reset every slope and intercept is 0, so every hit compresses to 0 until the table is written.

Each hit takes its slope and intercept from the table as it stands when the hit enters the compressor, one cycle after it is accepted. A curve-table write takes effect before its ``reg_ack`` rises. A table written during a spill therefore gives a hit either the old or the new value of each entry, and slope and intercept are separate entries, so write the tables between spills.

Spill sequence
--------------

.. list-table::
   :header-rows: 1

   * - State
     - Entered when
     - Hit ports
   * - IDLE
     - after core reset, and after RELEASE
     - ready low
   * - SPILL
     - ``spill`` rises (as synchronized) in IDLE
     - ready high where there is room
   * - FLUSH
     - ``spill`` falls
     - ready low; pipelines and FIFOs empty into memory
   * - DRAIN
     - every partition reports its flush complete
     - ready low; frames are sent for slices 0 to ``N_SLICES`` - 1
   * - RELEASE
     - the last frame has been completed on the link
     - ready low; memory is freed in one cycle, then IDLE. A spill that rises 12 ``clk_core`` cycles or more after the last frame's CRC word is accepted.

``hit_ready`` rises within 5 ``clk_core`` cycles of ``spill`` rising in IDLE and falls within 5 of its fall. Hits accepted in between belong to the spill that ends. A spill already high when the core reset ends counts as rising in IDLE. A spill whose rising edge falls outside IDLE is refused: the ports keep ready low for that whole spill, and the status flag ``spill_refused`` is set. The next spill that starts in IDLE is accepted normally. ``spill`` must stay high for at least three ``clk_core`` cycles and low for at least three between spills to be seen.

Memory and ready
----------------

Each partition stores up to 64 pages of 32 words, two hits of one slice to a word, 4,096 hits in all. The hits in flight of a slice, h, are its hits accepted at the partition's ports and not yet written to an SRAM or discarded, including a hit that waits in the partition for a partner of its slice. The words that a slice can still write into its open pages before any of them can need a new page, r, are 0 for a slice without an open page, the fewest free rows in any bank of its older open page while it has one open page, and the free rows of the older page over all four banks plus the fewest free rows in any bank of the newer page while it has two. Each slice adds to the partition's need

  [h ≥ 2r + 2] + [h ≥ 2r + 18] + [h ≥ 2r + 82]

pages, which bounds the pages that its hits in flight can still open. A port's ready is high only while

  free pages ≥ margin + need

where the free pages are those that hold no hit and are not open for a slice. The margin and a switch for the need are the register ``RESERVE``. Ready is registered, and it is decided on the hits accepted up to three edges before the acceptance: for an acceptance at edge y, the hits accepted at edges y − 2, y − 1 and y are not yet in the need, and the margin covers them. After reset the margin is 16 at 16 slices and 24 at 32, the most by which 24 such hits can raise the need, and the need is switched on.

With the margin at least at its reset value and the need switched on, every accepted hit is stored. In time-ordered traffic whose slices hold at least 60 hits each, ready stays high at every port while fewer than 43 pages are in use at 16 slices and fewer than 35 at 32, where a slice with n accepted hits uses ⌈⌊n / 2⌋ / 32⌉ pages. A time-ordered spill of 32 slices of 60 hits into one partition at 32 slices is therefore stored whole. A slice adds to the need only when its hits in flight exceed the rows left in its open pages, so ports that spread over many slices keep ready high while those slices' pages have room.

A lower margin, or the need switched off, trades that guarantee for capacity. With ``RESERVE`` at 0 the rule never lowers ready (ready can still fall for one or two cycles at a time at the end of memory, and for up to 12 where the open pages of several slices fill within a few cycles of each other, see Throughput). A word of two hits that then finds no page for its slice is discarded, both hits are counted in their ports' overflow counters, and the flag ``overflow`` is set. Several hits of one port can be discarded in one cycle, up to eight, and its counter advances by their number. Every accepted hit is either sent on the link exactly once in its slice's frame or counted as overflow exactly once, and every hit sent was accepted in the spill whose frames carry it.

Throughput
----------

Every port accepts one hit a cycle, in any mix of slices, until its partition's reserve rule lowers ready. This covers time-ordered traffic with slice changes at any hit position within a word and a page, and traffic in which the eight ports of a partition carry different slices, up to eight in a cycle, whether each port keeps its slice or the slices rotate over the ports. Once fewer than 4 of a partition's pages are free, a word can wait up to two cycles for a page, so with a margin below 4 ready can then fall at all eight ports of the partition for one or two cycles at a time, and for up to 12 cycles in a row where the open pages of several slices fill within a few cycles of each other (specification, section Bank allocator). A write slot can be lost only in a slice order that makes one slice's words fill one bank at least nine rows further than another, as when each port keeps time order but the ports are skewed so that they change slice in different cycles (specification, section Bank allocator). The rate is not guaranteed for such an order.

A hit accepted at a port is written to its SRAM within 8 ``clk_core`` cycles, counted from the accepting edge, when no other hit competes for its bank. A hit that waits for a partner of its slice is held in a register of the partition instead and counts as written when it enters it, 5 cycles after the accepting edge. It is sent at the end of its slice's part of the frame.

Link
----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``link_data``
     - out
     - 16
     - Frame word, registered on ``clk_link``
   * - ``link_valid``
     - out
     - 1
     - High on every cycle that carries a word
   * - ``link_control``
     - out
     - 1
     - High on header and CRC words, low on hit words

One frame is sent for every slice, in slice order 0 to ``N_SLICES`` - 1, also when the slice holds no hit. A frame is sent on consecutive ``clk_link`` cycles with ``link_valid`` high throughout, and ``link_valid`` is low for at least one cycle between frames.

.. list-table:: Frame
   :header-rows: 1

   * - Word
     - ``link_control``
     - ``link_data``
   * - header 0
     - 1
     - ``{8'hA5, 3'b000, slice[4:0]}``
   * - header 1
     - 1
     - ``{1'b0, count[14:0]}``, the number of hits in the frame
   * - hit, first word
     - 0
     - stored hit bits 31:16
   * - hit, second word
     - 0
     - stored hit bits 15:0
   * - CRC
     - 1
     - CRC-16 of all earlier words of the frame

The CRC-16 has the polynomial 0x1021, initial value 0xFFFF, no reflection and no final XOR, and covers each 16-bit word from header 0 to the last hit word, most significant bit first. A slice of n hits therefore takes 2n + 3 link cycles.

The frame of a slice holds the hits of partition 0 first, then of partitions 1, 2 and 3. The order of the hits within one partition's part of a frame is free. Header 1 holds the sum of the four partitions' counts for that slice.

Link reset during a drain
~~~~~~~~~~~~~~~~~~~~~~~~~

The framer reports each frame whose CRC word it has sent back to the drain arbiter. When ``rst_link_n`` is asserted during DRAIN, the frame in progress is cut, and after the reset the drain restarts at the oldest slice whose frame was not reported and sends every later slice again. A frame whose CRC word was sent less than 100 ns before the reset was asserted may be sent twice, so a receiver keeps the last complete frame of each slice. A receiver drops a frame that ends without its CRC word. The partitions are released only after the last frame is reported, so no hit is lost. A link reset outside DRAIN has no effect beyond the link.

Register port
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``reg_req``
     - in
     - 1
     - Request
   * - ``reg_write``
     - in
     - 1
     - 1 for a write
   * - ``reg_addr``
     - in
     - 12
     - Byte address, bits 1:0 are ignored
   * - ``reg_wdata``
     - in
     - 32
     - Write data
   * - ``reg_ack``
     - out
     - 1
     - Acknowledge, registered on ``clk_reg``
   * - ``reg_rdata``
     - out
     - 32
     - Read data, valid while ``reg_ack`` is high

The port is synchronous to ``clk_reg`` and uses a four-phase handshake. The host raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable. The block performs the access in the core domain and raises ``reg_ack``, with ``reg_rdata`` valid for a read. The host then lowers ``reg_req``, and the block lowers ``reg_ack``. The next request may be raised once ``reg_ack`` is low. Outside the first access after a reset (see Clocks and resets), ``reg_ack`` rises within 8 ``clk_reg`` cycles of ``reg_req`` and falls at the first ``clk_reg`` edge at which ``reg_req`` is low.

.. list-table:: Registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Description
   * - 0x000
     - ``ID``
     - R
     - 0x44524201
   * - 0x004
     - ``STATUS``
     - R
     - Bits 2:0 state (0 IDLE, 1 SPILL, 2 FLUSH, 3 DRAIN, 4 RELEASE). Bits 7:4 the reserve comparison of each partition (``below_reserve``, bit 4 is partition 0), made in every state, so that a margin above 64 reads 0xF in IDLE. Bits 11:8 the ``flush_done`` of each partition, high whenever the partition is not accepting and holds no hit on its way to memory (a waiting hit excepted), so 0xF in IDLE. Bits 16:12 in DRAIN the slice that the drain arbiter reads, and outside DRAIN the last slice drained (0 after core reset).
   * - 0x008
     - ``FLAGS``
     - R, write 1 to clear
     - bit 0 ``spill_refused``, bit 1 ``overflow``
   * - 0x00C
     - ``RESERVE``
     - R/W
     - bits 6:0 margin in pages, bit 7 need switched on (see Memory and ready), written to all four partitions; 0x90 after reset at 16 slices, 0x98 at 32
   * - 0x010
     - ``CLEAR``
     - W, reads 0
     - writing bit 0 as 1 clears every hit counter
   * - 0x100 + 0x80p + 4k
     - ``SLOPE`` p, k
     - R/W
     - bits 15:0 slope of segment k (0 to 9) in partition p (0 to 3)
   * - 0x128 + 0x80p + 4k
     - ``INTERCEPT`` p, k
     - R/W
     - bits 15:0 intercept of segment k in partition p
   * - 0x400 + 4n
     - ``ACCEPTED`` n
     - R
     - hits accepted at port n (0 to 31), modulo 2\ :sup:`32`
   * - 0x480 + 4n
     - ``OVERFLOW`` n
     - R
     - hits of port n discarded for lack of memory, modulo 2\ :sup:`32`; advances by up to 8 in a cycle

Reads of unused addresses return 0, and writes to them and to read-only registers have no effect. The counters count from core reset and are cleared by ``CLEAR``. A counter read returns its value at one core cycle during the access, so a read while the port counts may return the value before or after any hit of that access's cycles. A hit counted in the same cycle as a ``CLEAR`` is lost to the counter. The counters count every cycle, including outside a spill.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two or more hits of one slice in one cycle, at one or several ports
     - All are stored. Their order within the slice's frame is free.
   * - A curve-table write during a spill
     - Each hit uses the old or the new value of each entry, see Compression.
   * - A counter read while the counter counts
     - The value at one cycle of the access, see Registers.
   * - ``CLEAR`` in the cycle of a hit
     - The counter is cleared and that hit is not counted.
   * - A spill that starts during FLUSH, DRAIN or RELEASE
     - Refused for its whole length and flagged, see Spill sequence.
   * - ``RESERVE`` written during a spill
     - Takes effect before its ``reg_ack`` rises. A margin below its reset value, or the need switched off, can discard hits.
   * - Two or more hits of one port discarded in one cycle
     - All are counted, see Memory and ready.
   * - Hits of one slice at several ports in a cycle, with an odd number in the slice
     - One of them waits for the next hit of its slice. Which one is free, and it is sent in the same frame as the others.
   * - A link reset during DRAIN
     - Frames are repeated from the oldest frame not completed, see Link.

Scan
----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``scan_en``
     - in
     - 1
     - Shift enable. Held low in function mode.
   * - ``scan_in``
     - in
     - 36
     - Chain inputs
   * - ``scan_out``
     - out
     - 36
     - Chain outputs

Chains 0 to 31 are the partitions' (partition p has chains 8p to 8p + 7, all on ``clk_core``). Chains 32 and 33 are the top's ``clk_core`` flops, chain 34 its ``clk_link`` flops and chain 35 its ``clk_reg`` flops. In shift mode every clock runs at 25 MHz. While ``scan_en`` is high, the outputs of the reset synchronizers and of the partitions' local reset registers are held inactive and the SRAMs are disabled. The resets must be held high during shift, because the synchronizer flops are on the top's chains. The chains are stitched by the layout flow, so the RTL ties ``scan_out`` low.

Partition ``ingest``
--------------------

The partition runs on ``clk_core`` alone. All its outputs are registered.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``clk_core``
     - in
     - 1
     - Clock
   * - ``rst_n``
     - in
     - 1
     - Reset, low active, from the top's synchronized core reset, released inside the partition one cycle later (see below)
   * - ``hit_valid``, ``hit_ready``, ``hit_data``
     - in, out, in
     - 8, 8, 320
     - The partition's eight hit ports, as at the top
   * - ``accept_enable``
     - in
     - 1
     - High in SPILL. Ready is low while it is low.
   * - ``flush_done``
     - out
     - 1
     - High while ``accept_enable`` is low, no hit is left in the ports, compressors, FIFOs, pairing stage, word buffer and allocator (hits waiting for a partner excepted), and every write has reached its SRAM
   * - ``below_reserve``
     - out
     - 1
     - The reserve rule holds ready low (free pages below margin plus need)
   * - ``hit_accept``
     - out
     - 8
     - One-cycle strobe for each accepted hit, one cycle after the accepting edge
   * - ``hit_discard_count``
     - out
     - 32
     - Bits 4p + 3 to 4p: the number of port p's hits discarded in this cycle, 0 to 8. Zero in every cycle without a discard.
   * - ``count_slice``
     - in
     - 5
     - Slice whose count is asked for
   * - ``count_value``
     - out
     - 13
     - Hits of that slice to be drained, a waiting hit included, one cycle after ``count_slice``
   * - ``drain_start``
     - in
     - 1
     - One-cycle pulse that starts reading slice ``drain_slice``. Only in DRAIN, only for a slice with a nonzero count, and only when no read is in progress.
   * - ``drain_slice``
     - in
     - 5
     - Slice to read, stable from ``drain_start`` until ``drain_last``
   * - ``drain_data``
     - out
     - 64
     - Two stored hits, the first in bits 31:0
   * - ``drain_valid``
     - out
     - 1
     - A word is offered
   * - ``drain_half``
     - out
     - 1
     - Only bits 31:0 hold a hit. Set only on the slice's last word, which then carries the slice's hit that waited for a partner.
   * - ``drain_last``
     - out
     - 1
     - Last word of the slice
   * - ``drain_ready``
     - in
     - 1
     - The word is taken at this edge
   * - ``release_pages``
     - in
     - 1
     - One-cycle pulse that frees every page and clears every slice
   * - ``cfg_write``
     - in
     - 1
     - Write ``cfg_wdata`` to entry ``cfg_addr``
   * - ``cfg_addr``
     - in
     - 5
     - 0 to 9 slopes, 10 to 19 intercepts, 20 reserve (bits 7:0 as in ``RESERVE``)
   * - ``cfg_wdata``
     - in
     - 16
     - Write data
   * - ``cfg_rdata``
     - out
     - 16
     - Entry ``cfg_addr``, one cycle later
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 8, 8
     - Scan

The partition asserts its reset asynchronously with ``rst_n`` and releases it one ``clk_core`` cycle after ``rst_n`` rises, through local reset registers. ``hit_ready`` stays low until the first edge after that release. ``cfg_write``, ``drain_start``, ``release_pages`` and ``count_slice`` are ignored in the added cycle, because the registers they act on are still held in reset. The top issues none of them in that cycle, since its register block and drain arbiter act only on a register request or a spill, each of which reaches them through a two-flop synchronizer that the same core reset clears.

Hits of port p of partition q are hits of top port 8q + p. The partition's reserve entry after reset is 0x90 at 16 slices and 0x98 at 32. The top's overflow counter of port 8q + p adds bits 4p + 3 to 4p of ``hit_discard_count`` in every cycle, and any non-zero count sets the flag ``overflow``.
