c1: the closing run
===================

c1 is ``make signoff THREADS=12`` from a clean clone of the repository with
an empty build folder: the flow from the RTL of 968d754 to GDS, the
sign-off's extraction of the routed block, the ECO stage with it, then the
full ``signoff`` run and the project's own checks on the ECO's database. It
started at 7c0dc20. The checkout was moved forward three times while it
ran, each time only in files that no stage before that point reads, so the
run is that of a clean checkout at 1c30839:

.. list-table::
   :header-rows: 1

   * - when
     - commit
     - change
     - stage running
   * - start
     - 7c0dc20
     -
     - synthesis
   * - 0 h 47 min
     - 8aa7f03
     - ``flow/route_pre.tcl``: the loop's unit slip mended, hold repaired
       after setup and to 20 ps
     - global route
   * - 1 h 45 min
     - b9183c5
     - ``flow/route_pre.tcl``: hold back to 16 ps. The route stage was
       stopped in its hold repair and ``make signoff`` started again in the
       same checkout, which went on from the stored global route.
     - repairs before detailed routing
   * - 2 h 39 min
     - 1c30839
     - ``flow/repairs.tcl`` and ``flow/eco.tcl``: the ECO's hold swaps;
       ``signoff/pending`` without the equiv row
     - detailed route

Every stage up to global route repeated run r5f-vp exactly (the same 6,522
hold cells after the tree and the same 1,142,300 um of global route), since
the inputs and the thread count were the same.

.. list-table::
   :header-rows: 1

   * - stage
     - time (12 threads)
   * - synthesis
     - 3 min
   * - floorplan
     - 2 min
   * - global placement
     - 24 min
   * - resizer stage and detailed placement, with the stage floor and the
       leakage recovery
     - 9 min
   * - tree, balance and restitching
     - 6 min
   * - global route
     - 15 min
   * - repairs before detailed routing
     - 15 min

Repairs before detailed routing
-------------------------------

Read on r5f-vp's global route before the run, the repair loop had always
stopped after its first round unless something was negative: it passed
``worst_slack``, already in picoseconds, through ``time_sta_ui``. With hold
repaired after setup, whose unbuffering had taken back hold buffers, the
first round read FF hold +11.7 ps on the global route against +7.4 ps in the
old order. The global route of the new buffers' nets read 4.3 ps worse than
the repair's estimate of them.

Repairing hold to 20 ps to cover that gap found 22,145 endpoints under it,
against 4,357 under 16 ps, and had added 4.3% of cell area when the route
stage was stopped (row ``c1-pre20``). At 16 ps, both rounds ran:

.. code-block:: text

   repair after the moves, on their global route: slow setup WNS -13.6 ps, hold WNS 10.2 ps
   repair after the moves, on their global route: fast setup WNS 147.9 ps, hold WNS -6.1 ps
   repair after repair round 1, on its global route: slow setup WNS 12.8 ps, hold WNS 13.4 ps
   repair after repair round 1, on its global route: fast setup WNS 184.7 ps, hold WNS 11.7 ps
   repair after repair round 2, on its global route: slow setup WNS 6.0 ps, hold WNS 16.0 ps
   repair after repair round 2, on its global route: fast setup WNS 184.7 ps, hold WNS 7.9 ps

In round 2 the repairs read setup +28.7 ps and hold +16.0 ps on their own
estimate, and the global route of the nets they changed took 22.7 ps of
setup and 8.1 ps of FF hold from that. So the block went to detailed
routing under both margins, and the ECO stage was given hold swaps that
need no wire (below).

Detailed route
--------------

The detailed route ran at 12 threads (``ROUTE_THREADS``) in 2 h 43 min and
left no violation after its seventh iteration, with 891,963 um of wire and
1,547,163 vias. Its passes followed r4's closely:

.. list-table::
   :header-rows: 1

   * - iteration
     - violations, c1
     - violations, r4
   * - 0
     - 53,801
     - 52,266
   * - 1
     - 7,026
     - 6,409
   * - 2
     - 4,845
     - 4,318
   * - 3
     - 266
     - 101
   * - 4
     - 24
     - 4
   * - 5 and 6 (guides)
     - 13
     - 1
   * - 7 (stubborn tiles)
     - 0
     - 0

The router's own peak was 47,731 MB, and the stage's 48.9 GB resident
(``time``). Sampled every 30 s, the router held up to 59.9 GB resident and
in swap together, and the machine's swap file held up to 19 GB while it ran,
so the route does not fit 48 GB without swap at 12 threads either
(row ``route-memory``). The first two passes took 37 and 50 min (r4: 40 and
57), and passes 5 to 7 took about 20 min on the last 24 to 13 violations.

Sign-off extraction and the ECO stage
-------------------------------------

``signoff --only parasitics,slack`` on the routed block passed every slack
item (16 min): setup +11.9 ps at SS, hold +1.6 ps at FF and +16.4 ps at SS,
in both modes. The global route had read setup +6.0 ps and FF hold +7.9 ps,
so the extraction read setup 5.9 ps better and FF hold 6.3 ps worse.

The ECO stage then read the same extraction with the repairs' constraints,
the ``func`` SDC with ``scan_en`` left free, and found FF hold at -10.7 ps
at one scan input, ``u_level23.u_ll1_fifo.g_entry[40].value[14]/SI``,
where the sign-off's ``shift`` mode reads no miss. Its hold swaps took 18
cells on 20 endpoints under 5 ps, but that scan input has no cell to slow
between its flops. The hold repair then added one buffer, and with a leaf
clock buffer moved, the stage sent 3,351 nets to the incremental detailed
route. That route costs about as much as the whole detailed route on this
block (runs/r4e.rst), so it was stopped after 5 minutes, and the full
sign-off and the project's checks ran on the routed block itself (variant
``base``, the database that the slack run passed). So the closing run did
not complete as ``make signoff`` runs it: the ECO stage judges hold with a
constraint that the sign-off does not use, and that is the next fix.

Full sign-off
-------------

``signoff run signoff/dwt.toml -j 12 --record`` at 1c30839 on the routed
block (variant ``base``), 33 min, with ``signoff/pending`` as committed
there::

    SIGNOFF OPEN dwt (not signed off): 26 passed; open: rtl, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - r4e (RTL of 59960f0)
     - c1
   * - setup at SS
     - +0.001 ps
     - +11.9 ps
   * - hold at FF
     - +4.0 ps
     - +1.6 ps
   * - equiv
     - 627 of 31,269 next states open
     - every item passed
   * - rtl (``tool:`` row)
     - 13,073 of 30,911 next states open
     - 12,595 of 30,650 next states open
   * - router violations, wire
     - none, 885,039 um
     - none, 891,963 um
   * - cells in the routed block
     - 169,070
     - 146,913
   * - hold cells (``hold*``)
     - 26,163 (r4)
     - 11,228
   * - static IR drop, worst rail
     - met
     - 11.6 mV (1.66%)
   * - power on the workload at TT
     - 127.3 mW
     - 124.9 mW

The project's checks (``make project-checks FLOW_VARIANT=base``, with the
slack run's SS extraction for the stage spread) ran beside it on the same
database. All pass but the stage spread::

    stage spread: FAIL, 139.2 ps over 28 stages, limit 120 ps
    floorplan check: PASS
    vt share: PASS, SLVT is 3.1% of 146913 cells, limit 35.0%
    steering fanout: PASS, none over 32 sinks
    clone check: PASS, 1137 copies take D, CLK and SE from their originals' sources
    chains: PASS, 30962 scan flops in 9 chains
    RESET-X PASS (400 cycles of clk after release)

Not run on c1: the ECO stage to its end (above), ``make views`` and ``make
reports``.
