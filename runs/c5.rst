c5: the flow again under the tightened limits, stopped before the detailed route
================================================================================

After the release the locked limits were tightened: the IR-drop limit is
2.7% of the 0.7 V power run (3% of 0.63 V, 18.9 mV), and the goal
``l1_latency_spread`` reads the largest level-1 latency of any position
against the interior one. Judging the goals and ir items under them needs
a final database, and c4's was not on this machine (a new machine with an
empty build cache). c5 is ``make signoff THREADS=12`` from a clean clone at
7e9d551 with an empty build folder and a 40 GB swap file added by hand. The
code at 7e9d551 is that of the release commit 5a686e3, with the new limits
and the pending row ``dwt:goals:l1_latency_spread``.

This machine runs every stage about twice as long as c4's did, single- and
multi-threaded alike. At that rate ``make signoff`` needs about ten hours,
more than the session holds, so c5 was stopped by hand at 22:21 after the
repairs before detailed routing, while the router was reading the design
and before its first iteration. There is no routed or final database of
c5, so ir, power and the layout items of goals were not run under the new
limits.

.. list-table::
   :header-rows: 1

   * - stage
     - c5 (12 threads)
     - c4 (12 threads)
     - c5 ended
     - SHA-1 of the database, first 20 digits
   * - synthesis
     - 8 min 15 s
     - 4 min 8 s
     - 19:42:43
     - ddd5fafb2cf58aa4be3d
   * - floorplan
     - 3 min 5 s
     - 1 min 41 s
     - 19:45:58
     - a7595fcf614eca703c19
   * - global placement, with pin placement
     - 53 min 5 s
     - 26 min 35 s
     - 20:39:14
     - 8d853d015a6b09ce083a
   * - resizer stage
     - 5 min 37 s
     - 2 min 52 s
     - 20:44:53
     - 46aba3fe17d16745c64d
   * - detailed placement
     - 13 min 1 s
     - 6 min 27 s
     - 20:57:57
     - b2d997bec772823a978a
   * - tree, balance and restitching
     - 13 min 8 s
     - 6 min 21 s
     - 21:11:10
     - b9cd8f1b56abd2610421
   * - global route
     - 26 min 25 s
     - 13 min 34 s
     - 21:37:39
     - 3cfd0d5d678a288f1730
   * - repairs before detailed routing (``route_pre.tcl``)
     - 34 min 22 s
     - not timed apart
     - about 22:12
     - not written (the route stage writes its database after the router)

CI ran beside synthesis and global placement (19:44 to 20:12, 3 threads,
runs/ci.rst), so global placement's time is not the machine's alone; the
stages after it ran alone and took 2.0 to 2.1 times c4's. The floorplan
row gives the last of its four steps' databases.

c4's stage databases were not kept and their SHA-1 values are not in the
records, so the table above cannot be compared with c4 digit by digit. The
global route gave c4's 1,142,300 um of wire. Of the repairs before detailed
routing, the two round-2 lines below are those that runs/c4.rst gives for
c4, and all six are those that runs/c1.rst gives for c1. The lines that
neither record holds (the clock and input buffer steps) were not compared::

    repair after the moves, on their global route: slow setup WNS -13.6 ps, hold WNS 10.2 ps
    repair after the moves, on their global route: fast setup WNS 147.9 ps, hold WNS -6.1 ps
    repair after repair round 1, on its global route: slow setup WNS 12.8 ps, hold WNS 13.4 ps
    repair after repair round 1, on its global route: fast setup WNS 184.7 ps, hold WNS 11.7 ps
    repair after repair round 2, on its global route: slow setup WNS 6.0 ps, hold WNS 16.0 ps
    repair after repair round 2, on its global route: fast setup WNS 184.7 ps, hold WNS 7.9 ps

The function items under the new limits
---------------------------------------

``signoff run signoff/dwt.toml -j 2 --only lock,design,bench,goals`` ran at
7e9d551 beside the start of c5::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 13 s
    PASS  bench        9 of 9 items passed, 89 s
    ERROR goals        1 of 4 items passed, 0 s
            error die_area_um2: this run measured no figure die_area_um2
            fail l1_latency_spread: 8 (at most 0) [open: ...]
            fail tile256_lane_cycles: 67552 (at most 65536) [open: ...]
    SIGNOFF FAIL dwt (not signed off): 3 passed; failed: goals; not run: ...

``bench_max_l1_latency_max`` passed (36, at most 36). ``l1_latency_spread``
reads 8 (36 against the interior 28) and fails, open on its new pending
row, as ``tile256_lane_cycles`` is on its old one. ``die_area_um2`` is an
error only because this run has no layout to measure. On c4's final block
it passed at 59,757.6 um2, but that was not judged again here, so the goals
item stands unjudged as a whole under the new limits.

ir under the new limit
----------------------

Not run. c4's sign-off gives 11.6 mV (1.66% of 0.7 V) on VSS and 10.6 mV
(1.51%) on VDD, under 2.7% (18.9 mV) by arithmetic on that record. That is
not a run of the item, and the verdict of ir under 2.7% waits for a final
database on a machine that can build one within a session.
