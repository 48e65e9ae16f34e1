Bench run time
==============

The twelve sign-off runs of ``make bench`` took 41.8 to 46.3 s at commit 3ad292b on the shared machine, with a load average of 3 to 5, which is over the bench's budget of 40 s. Sign-off's own bench check builds the bench with its own settings and ran the same twelve runs in 26.1 s on the same day.

Profile
-------

The runs were profiled by instruction counts in a build whose functions carry their source line. Nearly all of every run is the simulator's evaluation of the design.

.. list-table:: Share of the instructions of a run
   :header-rows: 1

   * - Run
     - Instructions
     - Design
     - Testbench and model
     - Simulator runtime
   * - boundary
     - 2.3 G
     - 96.2 %
     - 1.5 %
     - 2.3 %
   * - workload
     - 9.5 G
     - 98.2 %
     - 0.4 %
     - 1.4 %
   * - mixed
     - 9.3 G
     - 97.9 %
     - 0.6 %
     - 1.5 %
   * - fill
     - 11.0 G
     - 98.2 %
     - 0.5 %
     - 1.4 %
   * - reserve0
     - 18.2 G
     - 97.7 %
     - 0.7 %
     - 1.6 %

The design's share is made of the scheduler's trigger and active-region passes (about 60 %), the kit's clock-gate cell models (19 %) and the RTL's own logic (18 %). The simulator runtime is the timing wheel, the resumption of the clock processes and the bench's waits, and memory allocation. Every run advances 22 to 28 us of simulated time a second whatever its traffic, because the cost follows the clock edges and not the hits. The three clocks never share an edge, so every edge is a time step of its own (11,599 in boundary), and each time step takes four active-region passes. Every pass evaluates 1,875 triggers, and 928 of them are edges of the timing-check notifier registers inside the clock-gate cells, which never change in this simulator.

The testbench's clock-edge block costs 0.3 to 0.4 % of a run and the reference model less than 0.3 %. No loop over large arrays, queue search, string formatting or fine time step was found in a hot path, so a rewrite of the bench could save 1.5 % at most, and none was made.

Change
------

The simulator's C++ is compiled at -O2 in place of its default -Os (commit c5e36bb). Every line that the twelve runs and the six 32-slice runs print, the frame times of ``+verbose`` included, is the same as before. The two builds were run back to back three times at a load average of 3.0 to 4.8. The table gives the median wall time of each run.

.. list-table:: Run times, seconds
   :header-rows: 1

   * - Run
     - -Os
     - -O2
   * - workload
     - 4.40
     - 3.38
   * - boundary
     - 1.20
     - 0.84
   * - mixed
     - 4.29
     - 3.61
   * - fill
     - 5.74
     - 3.31
   * - split
     - 4.42
     - 3.22
   * - fullrange
     - 3.21
     - 2.39
   * - reserve0
     - 7.57
     - 6.48
   * - regs
     - 3.04
     - 2.07
   * - reset_core
     - 1.36
     - 0.99
   * - reset_link
     - 2.46
     - 2.31
   * - reset_reg,resets_all
     - 3.73
     - 3.02
   * - random, seed 1
     - 2.70
     - 1.98
   * - total of the medians
     - 44.1
     - 33.6
   * - total of each run's slowest pass
     - 50.8
     - 36.8
   * - whole passes
     - 41.8 to 46.3
     - 32.3 to 33.8

The build takes about a minute longer. ``make bench-32`` passed its six runs in 32.5 s. The flags do not reach sign-off's own checks. After the change its bench check passed 17 of 17 items with 21.4 s of simulation, and its mutant check caught 26 of 30 mutants (86.7 %) and 17 of 20 in control logic (85 %), as before.

Not changed
-----------

``BENCH_BUDGET_S`` stays at 40 s. With -O2 the slowest pass of each run adds up to 36.8 s on the loaded machine, 3.2 s under the budget, and the medians to 33.6 s.

A copy of the kit's cell models with the notifier registers tied to 0 takes out the unused triggers. It ran the twelve runs in 24.8 to 27.9 s at -Os and in 20.8 to 22.1 s together with -O2, with the same printed lines. The bench would then read other models than the kit's and run faster than sign-off's own check, so the copy was not adopted.
