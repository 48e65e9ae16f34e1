Sign-off from a clean checkout at the second freeze
====================================================

``make signoff`` was run in a fresh clone of commit c032f4a, with its own empty build folder and an empty home folder, at the default of four threads for the layout tools. It rebuilt both levels from the RTL to GDS, ran the whole sign-off of the partition and of the top with eight jobs each and the project's own checks, and then went on to the kit-update ECO of both levels and their sign-off. CI's test command passed on the same commit in another fresh clone (5 steps passed, 24 minutes).

::

   SIGNOFF FAIL ingest (not signed off): 26 passed; failed: record; open: size; not applicable: lock, frozen, rebuilt, levels, goals, faults
   SIGNOFF FAIL drb (not signed off): 26 passed; failed: levels, record; open: slack, electrical; not applicable: lock, frozen, rebuilt, faults
   scan-shift: pass
   x-check: pass
   flat-timing: FAIL
   targets-check: pass
   clock-report: pass
   kit-check: pass

The record check failed at both levels because ``runs/signoff.csv`` still held the first frozen design's figures (27,417 synthesized cells in the partition, for example). The figures were renewed afterwards on the same layouts in the project's checkout, by sign-off runs limited to the checks that give them, with ``--record``. The top's level check fails only because the partition's report says FAIL for that record. Everything else that failed stands in the pending list: the partition's size, the top's setup and slew on long spine nets, and flat timing.

.. list-table:: Figures of the whole runs
   :header-rows: 1

   * - Figure
     - ``ingest``
     - ``drb``
   * - Setup slack, slow corner
     - +0.022 ns
     - -0.298 ns
   * - Hold slack, fast corner
     - +0.081 ns
     - +0.065 ns
   * - Cells without buffers and ties
     - 66,916
     - 14,193
   * - Mutants caught
     - 90.0%
     - 86.7%
   * - Static IR drop
     - 0.099%
     - 0.061%
   * - Power on the workload run, typical corner
     - 25.65 mW
     - 111.50 mW (the partitions included)
   * - DRC violations
     - 0
     - 0

Flat timing read both levels' final netlists and sign-off's parasitics, one mode and corner a session::

   func  slow setup clk_core                        -0.299 ns       6 failing  MISS
   func  slow setup clk_link                        -0.205 ns       1 failing  MISS
   func  slow setup out of partitions               -0.147 ns       2 failing  MISS
   shift slow setup into partitions                 -3.921 ns       4 failing  MISS
   func  slow unannotated drivers, ties and unloaded aside                   18 drivers  MISS

The 18 drivers without parasitics are the top's unread register-port inputs, which are left unbuffered. Run again with the kit's cell Liberty of revision 0.1.4 on the same netlists and parasitics, flat timing misses setup by 0.497 ns at 186 ``clk_core`` ends and by 0.463 ns on ``clk_link`` at the slow corner, and hold by 0.006 ns at 3 ends at the fast corner.

The ECO stages then rebuilt both levels on the variant kit, and the partition's ECO level was signed off as a whole::

   SIGNOFF FAIL ingest_eco (not signed off): 25 passed; failed: slack, electrical, record; open: size; not applicable: lock, rebuilt, levels, goals, faults
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst g_bank[2].u_bank_port/u_sram/u_memory/A_DOUT[23] 64.13 fF (at most 64)
   fail setup/func/slow_1p08V_125C: -0.013256 ns (at least 0), rst_n to u_curve_table/g_entry[8].u_clock_gate/u_cell/GATE; 3 of 18292 endpoints miss

Its frozen check passed, with the logic, pins, pin order and outline kept and no macro moved, and so did DRC, LVS, IR drop, the mutants and the bench. The slack and load misses were listed in the pending list after this run, and its figures recorded, so at the next run they stand as open. The top's ECO level followed::

   SIGNOFF FAIL drb_eco (not signed off): 28 passed; failed: slack, levels, record; not applicable: lock, rebuilt, faults
   fail setup/func/slow_1p08V_125C: -0.24789 ns (at least 0), u_link_fifo/read_binary[2]$_DFF_PP0_/Q to u_link_fifo/read_gray[1]$_DFF_PP0_/D; 2 of 8482 endpoints miss

Its frozen check, DRC, LVS, IR drop and every electrical limit passed. The setup miss was listed before this run's end in the project's checkout, and the level check fails because the partition's ECO report says FAIL.

The ECO level's own checks ended the run after 190 minutes, and ``make signoff`` exited with an error::

   scan-shift-eco: pass
   x-check-eco: pass
   flat-timing-eco: FAIL
   targets-check-eco: pass

Flat timing of the ECO levels misses setup by 0.597 ns on 6 ``clk_core`` ends out of the partitions and 0.248 ns on ``clk_link`` in ``func``, and by 5.201 ns on 4 ends into the partitions in ``shift``. The targets check found no banned cell at either ECO level.

Not run: ``signoff run --release``, since every open item fails it.
