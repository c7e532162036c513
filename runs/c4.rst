c4: the closing run and the release run
=======================================

c4 is ``make signoff THREADS=12`` from a clean clone of the repository at
5a686e3 with an empty build folder (a link to a folder under /var/cache),
on a machine of the project's kind (15 cores, 48 GB) with a 40 GB swap file
added by hand before the run, as for c1 to c3 (row ``route-memory``). It
started at 00:00:40 and ran, without a stop and without a hand-run step,
every stage that ``make signoff`` runs: the flow from the RTL of 968d754 to
GDS, the sign-off's extraction of the routed block with its slack, clocks
and electrical checks, the ECO stage with that extraction, then the full
``signoff`` run and the project's own checks on the ECO's database. The code
at 5a686e3 is that of e9478c4, which mends the ECO's swap step that stopped
c3 (runs/c3.rst); the commits between change documents and records only.

Stages up to the detailed route
-------------------------------

Every stage database from synthesis to the final fill has the same SHA-1 as
c3's (the flow's summary table of both runs), so the block is c3's: the
global route gave 1,142,300 um of wire, and the repairs before detailed
routing read c3's figures in each round::

    repair after repair round 2, on its global route: slow setup WNS 6.0 ps, hold WNS 16.0 ps
    repair after repair round 2, on its global route: fast setup WNS 184.7 ps, hold WNS 7.9 ps

.. list-table::
   :header-rows: 1

   * - stage
     - time (12 threads)
     - ended
   * - synthesis
     - 4 min 8 s
     - 00:04:48
   * - floorplan
     - 1 min 41 s
     - 00:06:36
   * - global placement, with pin placement
     - 26 min 35 s
     - 00:33:18
   * - resizer stage
     - 2 min 52 s
     - 00:36:11
   * - detailed placement
     - 6 min 27 s
     - 00:42:39
   * - tree, balance and restitching
     - 6 min 21 s
     - 00:49:03
   * - global route
     - 13 min 34 s
     - 01:02:40
   * - repairs before detailed routing, with the router's setup
     - 22 min 14 s (the route stage's 2 h 52 min 6 s less the router's
       2 h 29 min 52 s)
     - 01:24:55
   * - detailed route
     - 2 h 29 min 52 s
     - 03:54:47
   * - fill, merge and final report of the routed block
     - 9 min 17 s
     - 04:03:56

The e12 experiment (runs/equiv.rst) ran beside synthesis, the floorplan
and the start of global placement (00:01 to 00:10) at 2 threads, and
synthesis and global placement took one and two minutes longer than c3's; the
cause of the difference was not measured apart.

Detailed route
--------------

The router's passes gave c3's counts after each of its eight iterations
(53,801, 7,026, 4,845, 266, 24, 13, 13 and none), 891,963 um of wire and
1,547,163 vias. It took 2 h 29 min 52 s (c3: 2 h 36 min 45 s).

The router's own peak was 47,738 MB and the stage's 48.9 GB resident
(``time``: 48,883,320 kB). Sampled once a minute (``ps -C openroad.bin``),
the router held up to 64.7 GB resident and in swap together (02:30, in
iteration 1), with up to 17.9 GB of the swap file in use. So the route does
not fit 48 GB without swap at 12 threads, as on c1 and c3 (row
``route-memory``).

Sign-off's extraction of the routed block
-----------------------------------------

``signoff --only parasitics,slack,clocks,electrical`` on the routed block
(variant ``base``) passed all four checks, with c3's figures::

    PASS  electrical   13 of 13 items passed, 558 s
    PASS  parasitics   3 of 3 items passed, 564 s
    PASS  slack        36 of 36 items passed, 568 s
    PASS  clocks       16 of 16 items passed, 1066 s

The ECO stage
-------------

The ECO stage made c3's 43 threshold swaps and nothing else, and this time
the swap step read every name::

    eco: routed sign-off slack: pass
    eco: routed sign-off clocks: pass
    eco: routed sign-off electrical: pass
    repair before: slow setup WNS 12.1 ps, hold WNS 16.4 ps
    repair before: fast setup WNS 198.2 ps, hold WNS 1.6 ps
    repair after hold threshold swaps: fast setup WNS 198.2 ps, hold WNS 3.1 ps
    repair: stage spread before, 139.0 ps (12.1 to 151.1)
    repair: stage spread round 0, 9 stages over 117.1 ps, 25 threshold swaps
    repair: stage spread after, 105.0 ps (12.1 to 117.1)
    eco: 43 threshold swaps, no cell moved or added; no routing
    eco swap: 43 cells swapped, 145181 routed nets kept

Full sign-off
-------------

``signoff run signoff/dwt.toml -D variant=eco -j 12 --record`` on the ECO's
final database took 31 min (04:34 to 05:05), beside the project's checks
and the release run, with ``signoff/pending`` as at 5a686e3::

    OPEN  rtl          4 of 6 items passed, 1143 s
            fail registers: 12595 of 30650 registers' next states differ from the RTL
            fail macros: 2 of 984 macro inputs differ from the RTL: u_level23.g_level2_sram[1].u_sram.u_macro/ce_in, ...
    PASS  routing      6 of 6 items passed, 1765 s
    OPEN  goals        4 of 5 items passed, 0 s
            fail tile256_lane_cycles: 67552 (at most 65536)
    SIGNOFF OPEN dwt (not signed off): 26 passed; open: rtl, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed, equiv (6 of 6), slack (36 of 36), clocks, drc,
lvs, ir and power among them. ``--record`` rewrote ``runs/signoff.csv``
with the same bytes as c3's, so every figure there is c4's too: setup
+11.9 ps at SS, hold +4.3 ps at FF and +18.6 ps at SS in both modes,
clock-pin slew 58.2 ps at TT, port-register skew 20.3 ps at SS, 124.9 mW on
the workload at TT (1.21 mW leakage), static IR drop 11.6 mV (1.66%) on
VSS, 146,913 placed cells, 130,644 after synthesis, 891,963 um of wire and
no router or DRC violation.

The project's checks on the same database all passed::

    floorplan check: PASS                   (utilisation 52.9% in the frozen outline; 30,962 scan flops in chains)
    vt share: PASS, SLVT is 3.1% of 146913 cells, limit 35.0%
    steering fanout: PASS, none over 32 sinks
    clone check: PASS, 1137 copies take D, CLK and SE from their originals' sources
    chains: PASS, 30962 scan flops in 9 chains
    SCAN PASS
    RESET-X PASS (400 cycles of clk after release)
    stage spread: PASS, 105.2 ps over 28 stages, limit 120 ps

The last is the stage spread with the sign-off's SS extraction and
propagated clocks. ``make signoff`` ended with exit status 0 after
5 h 4 min 34 s (``time``: 48,883,320 kB at most, in the detailed route).

Release run and views
---------------------

``signoff run signoff/dwt.toml -D variant=eco -j 3 --release --out
build/signoff/release`` ran on the same database, started beside the full
run at 04:34, in 1 h 15 min 6 s::

    SIGNOFF FAIL dwt (not signed off): 27 passed; failed: rtl, goals; not applicable: frozen, antenna, rebuilt, levels, faults

Under ``--release`` nothing may be open, so rtl and goals fail; record
passed there, 21 of 21 items.

``make views FLOW_VARIANT=eco THREADS=4`` ran after ``make signoff`` had
ended, from the full run's extraction and report, without the links that
c3 needed, in 16 min 16 s beside the release run. The abstract check
passed, and the models' comparison with the block failed at c3's 4 output
checks at each corner (up to 4.3 ps at SS, 5.7 ps at FF on
``s_axis_tready`` hold; row ``views-compare``); the wrong-corner comparison
failed the FF model against the block at SS at 628 port checks, as it must.
The hand-off reports read c3's figures (runs/views.rst, the section on c4).

The layout picture made from c4's final database (``make picture
FLOW_VARIANT=eco``) has the same bytes as the committed ``runs/layout.png``.

Beside the release run, ``.ci/run`` ran from a fresh clone at 6192454 (code
of 5a686e3) with an empty HOME at ``CI_THREADS=3``: every step passed in 17 min 1 s (runs/ci.rst).

The closure by class
--------------------

* Equivalence: fixed for equiv (6 of 6 items on c4); rtl listed as a
  ``tool:`` row with its minimal case (runs/equiv.rst, e12, tried again on
  the RTL of 968d754 in this session: 2,082 of 29,813 next states from one
  exact copy), 12,595 of 30,650 next states unproved on c4.
* Setup at SS: fixed, +11.9 ps (runs/r4e.rst).
* Level-1 stage-slack spread: fixed, 105.2 ps against 120 (139.2 ps before
  the ECO's stage-spread swaps, runs/spread.rst).
* Clock tree and hold: fixed, FF hold +4.3 ps, with the 11,228 hold cells of
  c1's stages, which c3 and c4 repeated, against r4's 26,163
  (runs/clock.rst, runs/c1.rst).
* Clean build on the standard machine: listed, the detailed route needs
  swap (48.9 GB resident, 64.7 GB with swap; row ``route-memory``).
* CI time: fixed, 17 min 1 s at 6192454, the release commit's code (runs/ci.rst).
* What may stand: the goal ``tile256_lane_cycles`` (67,552) and the row
  ``tile-intake`` (16,888 cycles); beside them utilisation (52.9%) and the
  views' comparison are listed. The row ``closing-run`` is removed, since
  c4 ran ``make signoff`` without a stop.
