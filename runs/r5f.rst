r5f: the new RTL through the tree, global route and its repairs
===============================================================

Run r5f builds the block from the RTL of 968d754 (the three post-freeze
changes) with the flow of 34a6fed: branch ``r5f``, which merges main at that
point with the FIFO change. That flow has the new tree step (chains
restitched, gates balanced) and setup repaired to 30 ps before detailed
routing, but not yet the placement's stage floor and leakage recovery,
which were tried on its placement afterwards (runs/spread.rst). Placement
ran at 4 threads and the rest at 6, beside other runs; the detailed route
ran at 8 threads to measure its memory.

.. list-table::
   :header-rows: 1

   * - stage
     - r4 (RTL of 59960f0)
     - r5f
   * - cells after synthesis
     - 138,560
     - 130,652 (yosys 3.5 minutes)
   * - global placement
     - 34 minutes at 8 threads
     - 25 minutes at 4 threads
   * - register copies
     - 1,186
     - 1,137 of 244 registers
   * - setup at SS after the placement's repair
     - +11.3 ps (-85.9 before)
     - +0.1 ps (-93.7 before)
   * - hold cells after the tree
     - 19,254 (+5.9% area)
     - 6,579 (+2.1% area)
   * - global route
     - 26.6 minutes, no overflow, 1,152,367 um
     - 15.5 minutes, no overflow, 1,142,838 um
   * - hold cells before detailed routing
     - +1.7% area
     - 2,624 buffers and 16 delay cells
   * - setup at SS / hold at FF on the repaired global route
     - +15.3 / +14.6 ps
     - +18.0 / +6.5 ps

The tree step's balance took five rounds and 379 buffers in front of clock
gates, and left every gated branch from 10.0 ps ahead of the free registers
to 40.0 ps behind (the LL2 pack queue's entries). The restitched chains
leave their leaf net on 3,936 shift paths. Read before the step's repair
(``make leaf-latency`` on a tree built with ``CLOCK_PROFILE_ONLY=1``),
6,604 endpoints lay under the 10 ps hold margin: 4,310 D pins (worst -89.0
ps), 863 memory pins, 1,230 scan inputs fed from another branch and 191 from
another leaf of the same branch. The gates' clock pins lead their registers
by 103.5 ps at the median, 206.8 ps at most.

The stage before detailed routing stopped after its first round, because
nothing was negative, with hold at FF at +6.5 ps against its 16 ps margin.
The loop now runs its second round unless both margins are met (526a8a6);
r5f did not run with that.

Detailed route memory
---------------------

Runs r2 to r4 routed at 12 threads and peaked at 48.6 to 48.9 GB, over the
machine's 47 GB, with up to 19 GB in a swap file made by hand. r5f routed at
8 threads (``ROUTE_THREADS``), sampled every 30 seconds:

.. list-table::
   :header-rows: 1

   * - first pass
     - r4, 12 threads (router's own figure)
     - r5f, 8 threads (router's own figure)
   * - 10%
     -
     - 17.0 GB
   * - 20%
     -
     - 30.6 GB
   * - 30%
     -
     - 38.1 GB
   * - 50%
     -
     - 41.7 GB
   * - 70%
     -
     - 42.0 GB
   * - end of the pass
     - 46.1 GB (peak 47.7)
     - not reached

The sampled resident size reached 45.7 GB past 70%, with 0.5 GB in swap,
28 minutes into the pass, and the route was stopped there to free the
machine for the rest of the session. At 8 threads the first pass holds
nearly as much as at 12, so the thread count alone does not bring the
route under about 42 GB on a 48 GB machine.

Two probes ran the detailed route alone (first pass only) on r5f's
database after its repairs, ``5_1_grt_repair.odb``:

* ``MALLOC_ARENA_MAX=2`` at 8 threads, to test whether the growth is the C
  library's per-thread heaps: pin access ran several times slower (10,000
  of 82,217 pin groups in 16 minutes, where the flow's run did all of them
  in 8), so it was stopped before the pass began. It says nothing of the
  pass's memory.
* 4 threads, to test whether the growth follows the thread count: 13.4 GB
  at 10% of the pass (8 threads: 17.0), 27.0 GB at 20% (30.6) and 34.5 GB
  at 30% (38.1), when it was stopped, 30 minutes in. The memory grows with
  the share of the block routed, not with the threads, and 4 threads would
  not keep the pass under 42 GB either.

``ROUTE_THREADS`` stays at 8, which is within 4 GB of 12 threads' memory at
two thirds of the time per pass. A detailed route that fits a 48 GB
machine without swap needs the router's first-pass memory itself lowered
(what it keeps of each routed region), which has not been found; r5f was
not routed to the end and ``make signoff`` has not been run on a machine
without swap.

The placement steps through the tree and global route
-----------------------------------------------------

From the placement that the flow's own placement stage wrote with the
stage floor and the leakage recovery (r5f-vp, runs/spread.rst), the tree
step and global route with its repairs ran at 7fae5e4 (8 threads), and the
stage before detailed routing by itself (``flow/route_pre.tcl`` sourced on
the global route, with the second round of 526a8a6):

.. list-table::
   :header-rows: 1

   * - figure
     - r5f
     - r5f-vp
   * - hold cells after the tree
     - 6,579
     - 6,522
   * - global route
     - no overflow, 1,142,838 um
     - no overflow, 1,142,300 um (19 minutes)
   * - hold buffers before detailed routing
     - 2,624 and 16 delay cells, one round
     - 3,042 and 64, then 7 delay cells, two rounds
   * - setup at SS after the repairs
     - +18.0 ps
     - +29.3 ps
   * - hold at FF / SS after the repairs
     - +6.5 / +12.9 ps
     - +5.9 / +16.0 ps

The second round lifted setup to its 30 ps margin, but hold at FF stayed at
+5.9 ps against 16 ps after both rounds, where r4 had reached +14.6 ps; the
global route read r2's and r3's misses about 12 ps better than the
extraction, so this block would need hold mended after routing. Which
endpoints the hold repair stops at was not read. The detailed route, the
stage spread after the tree and on a routed block, and the sign-off were
not run on r5f-vp.
