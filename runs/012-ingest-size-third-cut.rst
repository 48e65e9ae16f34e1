Ingest: a third cut at the partition's size
===========================================

The frozen partition synthesizes to 72,664 cells, 66,916 without buffers and ties, against the 48,000 that sign-off's size check allows (1.5 times the planned 32,000). Two earlier cuts of the revised write path missed by far (design review row 32). A third cut was made on a branch from commit 8ff289a, synthesized with the project's script at 16 slices, and measured with ``signoff run signoff/ingest.toml --only size`` after each step. The branch is not merged.

The cut keeps the crossbars of the waiting registers and the word buffer, and removes the logic around them:

* the count query reads a word count kept for each slice and updated from the retirement record, in place of a sum of 16 sets of fill codes ahead of its multiplexer
* fill codes advance by OR-ing in the shifted code, and at a page close Q's code moves into P through an AND, so neither needs a multiplexer
* the drain reads P and Q through the allocator's front window entry, which selects the drained slice between spills, and the waiting hit through the first head's read
* closed pages need no count, since the drain walks the chain to P, or to the tail for a slice without an open page, and P's page register keeps the tail
* the pairing stage holds each head's slice in 4 bits and decodes it after the stage register

.. list-table:: Size check after each step
   :header-rows: 1

   * - Step
     - Cells without buffers and ties
     - Cells in all
   * - frozen netlist
     - 66,916
     - 72,664
   * - fill codes advance by OR
     - 66,248
     - 71,970
   * - count query from a word count per slice
     - 65,200
     - 70,945
   * - head slices decoded after the stage register
     - 64,498
     - 70,055
   * - drain reads P and Q through the front window entry
     - 63,921
     - 69,054
   * - drain reads the waiting hit through the first head's read
     - 62,791
     - 67,838
   * - Q moves into P through an AND
     - 61,920
     - 66,886
   * - closed pages without a count
     - 61,574
     - 66,470
   * - tail kept in P's page register
     - 60,897
     - 65,962

The cut saves 6,019 cells and still misses the limit by 12,897. The same netlist, synthesized again with one part removed at a time, loses about 4,600 cells in all without the waiting registers' write, about 9,300 without the waiting hits altogether (write, registers and read), and about 5,200 without the word buffer's column write. The row 32 proposals do not lower these. Eight ports in eight slices still form eight words in one cycle, each with its own slice's waiting hit, and only the first head of a slice already reads its waiting register. A shifting queue would give each of the 16 buffer entries 13 sources, against 8 for each of the eight columns now. Rewriting the reserve comparison without a subtraction saved 116 cells, and sharing the four link-write ports through a FIFO came out even, so neither was kept.

On the branch the bench passed every run: ``make bench`` (12 runs, 38.6 s), ``make bench-32`` (6 runs), ``make bench-boundary`` and ``make bench-skew``, with 32.00 hits a cycle in the workload, boundary and mixed runs at 16 and 32 slices and 2.000 link cycles a hit. Synthesis gave the allocator loop to the fill registers -0.143 ns over 34 cells, against -0.303 ns over 37 in the frozen netlist. The paths from the pairing's second stage through the write decision to the FIFO pointers and the buffer's occupancy fell to -0.59 ns, from about -0.01 ns, because of the late slice decode, which costs about 700 cells to undo. Synthesized slack on unchanged paths moved by 0.3 to 0.7 ns between runs, so these figures are approximate.

Not run on the branch: mutants, coverage, the protocol models, equivalence, gate-level simulation, synthesis at 32 slices and any layout. The word count runs one cycle behind the fill codes during a spill, which no test reads, since the top queries counts only in DRAIN.

After three cuts the size stays an open item in the pending list with the frozen netlist's figure, and the layout, the ECO and the hand-off go on from the frozen netlist. The limit is out of reach of the write path's RTL alone.
