Ingest: fenced pin channels and a free central band
===================================================

Each pin channel became an exclusive region that holds the logic of the two banks facing it (about 1,400 cells each), and the central band a placement blockage. Global routing then closed, after three faults in the first attempts were found and mended.

Faults and fixes
----------------

A count of the nets crossing the north mouth in the first fenced run showed 1,265 crossings, of which 282 came from tie cells and 479 from repair buffers standing outside the fence, and the bank flops themselves outside::

   479 sg13g2_buf SIGNAL
   282 sg13g2_tielo SIGNAL
   182 sg13g2_inv SIGNAL
   128 RM_IHPSG13_1P_512x64_c2_bm_bist SIGNAL

* The scan swap builds every flop anew, so flops joined in the floorplan lost their region. Membership is now given in the placement stage, after the swap.
* Ties, repair buffers and tree buffers join no region, so an exclusive fence pushed them out. Before each legalization, a new cell joins a fence where all its neighbours lie in it, a clock buffer joins the fence of its loads, and a buffer behind an SRAM output joins the fence of that pin (``flow/common/fences.tcl``). Joining every cell that merely stood inside a fence took in 1,475 cells and raised the south mouth to 900 nets, so that rule was dropped.
* With the channels fenced, the placer filled the central band, whose mouth then carried 918 nets on 731 tracks. The band is kept free of logic during global placement only. A permanent blockage left the east pins' wires 785 um long without repeaters (-0.98 ns on the ``drain_data`` outputs at global route, TNS -166 ns).

At 160 um the fenced channels passed once and failed on the next placement with 759 to 967 nets on about 640 tracks, too close to judge by one run. They were widened to 240 um, which the core height allows without moving the die outline or the pins. The worst setup path at 160 um ran from an SRAM output through a buffer that legalization had pushed out of the fence, 0.35 pF away from the pin, which the rule for buffers behind SRAM outputs mends.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Overflow
     - Worst mouth (nets / tracks)
     - Setup WNS at global route, slow (ns)
     - Hold WNS, fast (ns)
   * - Fences set in the floorplan, channels 160 um
     - 37,476
     - 1,265 / 635
     - not routed
     - not routed
   * - Members after the scan swap, adoption of new cells
     - 6,114
     - 918 / 731 (band)
     - not routed
     - not routed
   * - Band free for global placement, channels 160 um
     - 3,834
     - none reported
     - -2.202 (TNS -33.1)
     - -0.180
   * - As above, clock buffers and neighbours joined
     - 4,286
     - 759 / 639 (south channel)
     - not routed
     - not routed
   * - Channels 240 um, SRAM output buffers joined
     - 582 (no GRT-9012)
     - none reported
     - -0.585 (TNS -9.9)
     - +0.095

Note that the first routable runs drew their cell area from a netlist synthesized after the gated-clock RTL change, so the die shrank from 1244.16 to 1242.24 um in width by the area rule of the floorplan, not by these changes.
