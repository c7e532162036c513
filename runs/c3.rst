c3: the closing run
===================

c3 is ``make signoff THREADS=12`` from a clean clone of the repository at
0742142 with an empty build folder (a link to a folder under /var/cache),
on a machine of the project's kind (15 cores, 48 GB) with a 40 GB swap file
added by hand before the run, as for c1 and c2 (row ``route-memory``). It
started at 17:58 and ran every stage that ``make signoff`` runs: the flow
from the RTL of 968d754 to GDS, the sign-off's extraction of the routed
block with its slack, clocks and electrical checks, the ECO stage with that
extraction, then the full ``signoff`` run and the project's own checks on
the ECO's database.

Stages up to the detailed route
-------------------------------

Every stage up to the detailed route repeated c1 and c2 exactly: the global
route gave 1,142,300 um of wire, and the repairs before detailed routing
read the same figures in each round as c1's (runs/c1.rst)::

    repair after repair round 2, on its global route: slow setup WNS 6.0 ps, hold WNS 16.0 ps
    repair after repair round 2, on its global route: fast setup WNS 184.7 ps, hold WNS 7.9 ps

.. list-table::
   :header-rows: 1

   * - stage
     - time (12 threads)
   * - synthesis
     - 3 min 8 s
   * - floorplan
     - 1 min 2 s
   * - global placement, with pin placement
     - 24 min 19 s
   * - resizer stage
     - 2 min 26 s
   * - detailed placement
     - 5 min 33 s
   * - tree, balance and restitching
     - 6 min 25 s
   * - global route
     - 13 min 14 s
   * - repairs before detailed routing, with the router's setup
     - 22 min 18 s (the route stage's 2 h 59 min 3 s less the router's
       2 h 36 min 45 s); not timed apart

The detailed route started at 19:12, 74 minutes after the run.

Detailed route
--------------

The detailed route ran at 12 threads (``ROUTE_THREADS``) and its passes
gave c1's counts (53,801, 7,026 and 4,845 violations after iterations 0 to
2, 13 after the guide passes and none after the seventh iteration), with
1,547,163 vias. The router took 2 h 36 min 45 s; the stage with the repairs
before it took 2 h 59 min 3 s and ended at 21:53.

The router's own peak was 47,763 MB and the stage's 48.9 GB resident
(``time``: 48,909,120 kB). Sampled once a minute (``ps -C openroad.bin``),
the router held 48.7 GB resident at most, and up to 63.9 GB resident and in
swap together (20:28, in iteration 1, with 17.1 GB of the swap file in
use). So the route does not fit 48 GB without swap at 12 threads, as on c1
(row ``route-memory``).

Sign-off's extraction of the routed block
-----------------------------------------

``signoff --only parasitics,slack,clocks,electrical`` on the routed block
(variant ``base``) passed all four checks, with c1's figures::

    PASS  electrical   13 of 13 items passed, 474 s
    PASS  parasitics   3 of 3 items passed, 476 s
    PASS  slack        36 of 36 items passed, 478 s
    PASS  clocks       16 of 16 items passed, 917 s
    figures: period_ns=0.888 setup_slack_ns=0.011893 hold_slack_ns=0.001604

The ECO stage
-------------

The ECO stage read that run's report and its extraction, judged timing
with ``scan_en`` held low, and, since slack, clocks and electrical had
passed, made threshold swaps alone::

    eco: routed sign-off slack: pass
    eco: routed sign-off clocks: pass
    eco: routed sign-off electrical: pass
    repair before: slow setup WNS 12.1 ps, hold WNS 16.4 ps
    repair before: fast setup WNS 198.2 ps, hold WNS 1.6 ps
    repair: hold pass 0, 20 endpoints under 5 ps, 17 threshold swaps
    repair: hold pass 1, 2 endpoints under 5 ps, 1 threshold swaps
    repair: hold pass 2, 1 endpoints under 5 ps, 0 threshold swaps
    repair after hold threshold swaps: fast setup WNS 198.2 ps, hold WNS 3.1 ps
    repair: stage spread before, 139.0 ps (12.1 to 151.1)
    repair: stage spread round 0, 9 stages over 117.1 ps, 25 threshold swaps
    repair: stage spread after, 105.0 ps (12.1 to 117.1)
    eco: 43 threshold swaps, no cell moved or added; no routing

The stage-spread swaps took the nine stages above 117.1 ps (p03, p04, p07,
p09, p10, p18, p19, p22, p28; p22 from 151.1 to 114.7 ps) down to it, each
by swapping cells on its worst path one threshold up, with the block's
setup and hold unchanged on the ECO's own timing. The FF hold swaps took
18 cells one threshold up where the extraction read under 5 ps; the one
endpoint left under it has no cell between its flops to slow.

``make signoff`` then stopped in the swap step (``flow/eco_swap.tcl``)::

    Error: eco_swap.tcl, 32 eco swap: no cell u_level1.u_column_left.p09_d1[6]$_DFF_P_ or master SDFHx1_ASAP7_75t_R

The list of swaps holds each instance name as the database spells it, with
escaped brackets (``p09_d1\[6\]$_DFF_P_``), and the step read each line as
a Tcl list, which strips the escapes, so it found no such cell. Every swap
list before c3 held only unescaped names. e9478c4 reads each line as words,
and the checkout was moved to e9478c4 (the other changes since 0742142 are
the CI target, the CI flow's floorplan-log guard and documents, which no
stage of ``make signoff`` after the ECO reads). The rest of ``make
signoff``'s recipe was then run by hand in the same build, in its order and
with its arguments: the swap step (``eco swap: 43 cells swapped, 145181
routed nets kept``), ``make eco-final`` (final report and GDS), the full
``signoff run -D variant=eco -j 12 --record`` beside ``make
project-checks``, then the stage spread with the sign-off's extraction. So
c3 is not an uninterrupted ``make signoff`` (row ``closing-run``).

The mended step was run once more afterwards, on a scratch variant linked to
the final database, with a two-line list: the escaped name of
``p09_d1\[6\]$_DFF_P_`` was found, and the same name without its escapes
stopped the step (``eco swap: no cell u_level1.u_column_left.p09_d1[6]$_DFF_P_``,
exit status 2), so a name it cannot find still fails it.

Full sign-off
-------------

``signoff run signoff/dwt.toml -D variant=eco -j 12 --record`` on the ECO's
final database, 40 min (beside the project's checks, the release run and
``make views``), with ``signoff/pending`` as at e9478c4::

    OPEN  rtl          4 of 6 items passed, 1278 s
            fail registers: 12595 of 30650 registers' next states differ from the RTL
            fail macros: 2 of 984 macro inputs differ from the RTL: u_level23.g_level2_sram[1].u_sram.u_macro/ce_in, ...
    PASS  routing      6 of 6 items passed, 1921 s
    OPEN  goals        4 of 5 items passed, 0 s
    SIGNOFF OPEN dwt (not signed off): 26 passed; open: rtl, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed, equiv (6 of 6), slack (36 of 36), clocks, drc,
lvs, ir and power among them. The figures are in ``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - figure
     - c1 (routed block, no ECO)
     - c3 (after the ECO)
   * - setup at SS
     - +11.9 ps
     - +11.9 ps
   * - hold at FF, both modes
     - +1.6 ps
     - +4.3 ps
   * - hold at SS
     - +16.4 ps
     - +18.6 ps
   * - level-1 stage-slack spread (``make stage-spread``, sign-off SS extraction)
     - 139.2 ps
     - 105.2 ps
   * - clock-pin slew at TT
     - 58.2 ps
     - 58.2 ps
   * - port-register skew at SS
     - 20.3 ps
     - 20.3 ps
   * - power at TT, workload
     - 124.9 mW
     - 124.9 mW (1.21 mW leakage)
   * - static IR drop
     - 1.66%
     - 1.66% (11.6 mV, VSS); 1.51% (10.6 mV, VDD)
   * - placed cells
     - 146,913
     - 146,913
   * - SLVT share
     - 3.1%
     - 3.1%

The project's checks on the same database all passed: floorplan check
(utilisation 52.9% in the frozen outline), SLVT share 3.1%, steering fanout
(none over 32), clone check (1,137 copies), scan shift (30,962 scan flops in
nine chains), four-state reset, and the stage spread::

    stage spread: PASS, 105.2 ps over 28 stages, limit 120 ps

The stage spread with the sign-off's extraction reads 105.2 ps where the
ECO's own timing read 105.0 ps.

Release run and views
---------------------

``signoff run signoff/dwt.toml -D variant=eco -j 3 --release --out
build/signoff/release`` ran on the same database beside the full run, in
1 h 17 min::

    SIGNOFF FAIL dwt (not signed off): 27 passed; failed: rtl, goals; not applicable: frozen, antenna, rebuilt, levels, faults

Under ``--release`` nothing may be open, so rtl and goals fail; record
passed there, 21 of 21 items.

``make views`` ran beside the full run, on the final database through a
variant ``views`` whose results folder is a link to the ECO's, with
``VIEWS_SIGNOFF=build/signoff/routed``: the routed run's extraction, since
the full run's was not yet written. The two extractions differ only in the
date and in the master names of the 43 swapped cells (the SPEF's ``*D``
comments; ``diff`` with those removed reads no line at SS or FF), since the
ECO changed no wire. The power and IR report then failed for want of the
routed run's IR logs, and was made again from the full run
(``scripts/views_power.py build/signoff/dwt``), and the full run's SPEFs were
copied into the views. The abstract check passed (363 signal pins on their
edges, keep-out free below M5, VDD and VSS on M8 and M9). The models'
comparison with the block fails at 4 output checks at each corner (row
``views-compare``)::

    SS: worst output hold: -4.1 ps at s_axis_tready; worst output setup: +4.3 ps at l1_tag[0]
    FF: worst output hold: -5.7 ps at s_axis_tready; worst output setup: +5.3 ps at s_axis_tready
    views compare: FAIL, 4 port checks differ by more than 3 ps

The inputs agree within 0.1 ps at both corners. ``make
views-compare-wrong-corner`` was not run on c3 (it failed the FF model
against the block at SS on r4e, runs/views.rst). The hand-off timing
reports read::

    final func slow: setup WNS 11.9 ps TNS 0.0 ps, hold WNS 18.6 ps TNS 0.0 ps
    final func fast: setup WNS 199.5 ps TNS 0.0 ps, hold WNS 4.3 ps TNS 0.0 ps
    final shift slow: setup WNS 4504.7 ps TNS 0.0 ps, hold WNS 38.8 ps TNS 0.0 ps
    final shift fast: setup WNS 4733.1 ps TNS 0.0 ps, hold WNS 14.5 ps TNS 0.0 ps
    VDD          10.6           2.8    1.51 %      1.68%                    8.3
    VSS          11.6           2.6    1.66 %      1.84%                    7.3

The closure by class
--------------------

* Equivalence: fixed for equiv (6 of 6 items on c3); rtl listed as a
  ``tool:`` row with its minimal case (runs/equiv.rst), 12,595 of 30,650
  next states unproved on c3.
* Setup at SS: fixed, +11.9 ps (runs/r4e.rst).
* Level-1 stage-slack spread: fixed, 105.2 ps against 120 (c1 139.2 ps),
  by the ECO's stage-spread swaps on the routed block (runs/spread.rst).
* Clock tree and hold: fixed, FF hold +4.3 ps, with the 11,228 hold cells of
  c1's stages, which c3 repeated, against r4's 26,163 (runs/clock.rst, runs/c1.rst).
* Clean build on the standard machine: listed, the detailed route needs
  swap (48.9 GB resident, 63.9 GB with swap; row ``route-memory``).
* CI time: fixed, 15 min 46 s (runs/ci.rst).
* What may stand: the goal ``tile256_lane_cycles`` (67,552) and the row
  ``tile-intake`` (16,888 cycles); beside them utilisation (52.9%), the
  views' comparison and the interrupted closing run are listed.
