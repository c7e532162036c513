r4e: the ECO stage on r4's routed block, and its full sign-off
==============================================================

Run r4 was routed to GDS at 955779b, and ``signoff --only slack,clocks``
read setup at SS 10.5 ps short at 4 of 63,574 endpoints, from the LL1
FIFO's ``fourth_index[2]`` through a BUFx10 on 85 sinks and an AND2
(``_179254_``) into a level-2 state register and ``pop_data`` copies. r4e
is ``make eco`` on that block with the sign-off's own extractions (the
``parasitics`` folder of that slack run), then the full sign-off and the
project's checks on the ECO's database.

Tries
-----

The first try, with ``flow/eco.tcl`` as it stood, changed two cells (one
threshold swap and a hold buffer for the 4.0 ps at FF, under the ECO's 5 ps
margin) and sent 668 nets, those of every cell within 3 um of them, to the
incremental detailed route at 6 threads. Pin access took 35 minutes, and
the first pass then grew by about 2.5 GB a minute: 37 GB resident and 8.5 GB
in swap at 20% of the pass, 12 minutes in. It was stopped before it took
the machine.

The ECO now takes setup misses by threshold swaps first
(``-sequence vt_swap``), repairs hold and the rest of setup only where the
extraction reads a miss, and routes nothing when no cell moved, was added
or changed its layout. The kit's R, L and SL cells differ only in the
implant layer (their LEF and GDS geometry were compared), so such a swap
keeps every wire. The second try swapped ``_179254_`` from AND2x2 R to SL
and read 0.0 ps at SS, but the sign-off's lvs and parasitics found three
nets open around that cell: the incremental global route, started before
the swaps, had taken the wires off every net on a cell that the resizer
tried. Started after them, the swap crashed in the router's callback::

    2# grt::GlobalRouter::addDirtyNet(odb::dbNet*)
    3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*)
    4# odb::dbInst::swapMaster(odb::dbMaster*)

The repair session now only lists the swaps (``6_0_eco_swaps.txt``), and
``flow/eco_swap.tcl`` makes them with odb alone on the routed database as
it was read. It stops if a swap would change a cell's layout (seen on
``tests/cases/eco_swap/resize.txt``, which asks for AND2x4) or if any net
loses its wire. On r4 it swapped one cell and kept all 167,228 routed nets;
the stage, with the flow's final report and GDS, took 11 minutes.

Sign-off
--------

``signoff run signoff/dwt.toml -D variant=eco -j 6 --record`` at ae44338
(figures in ``runs/signoff.csv``), 38 minutes::

    SIGNOFF OPEN dwt (not signed off): 25 passed; open: equiv, rtl, goals

.. list-table::
   :header-rows: 1

   * - check
     - r4 (``--only slack,clocks``)
     - r4e
   * - slack, setup at SS
     - -10.5 ps at 4 endpoints
     - met, +0.001 ps
   * - slack, hold
     - met, +4.0 ps at FF
     - met, +4.0 ps at FF
   * - clocks
     - passes
     - passes
   * - lvs, parasitics, drc, routing
     - not run
     - pass
   * - equiv
     - not run
     - 627 of 31,269 next states not proved (37 copies without partner)
   * - rtl
     - not run
     - 13,073 of 30,911 next states and two ``ce_in`` not proved
   * - goals
     - not run
     - ``tile256_lane_cycles`` 67,552 against 65,536

Every other check passes: lock, design, bench, coverage, mutants, size,
placement, structure, grid, macros, crossings, gatesim, power (127.3 mW),
ir, electrical, corners, constrained, exceptions and sdc. The outline is
273.240 x 218.700 um (59,758 um2).

``make project-checks FLOW_VARIANT=eco`` on the same database, with the
stage spread read on the sign-off's SS extraction of r4 (the swap changed no
wire):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - stage spread
     - FAIL, 204.5 ps over 28 stages against 120 ps
   * - floorplan check
     - PASS
   * - SLVT share
     - PASS, 9.4% of 169,070 cells (L 25.0%, R 65.6%)
   * - steering fanout
     - PASS, 764 steering registers, 255 cloned, none over 32 sinks
   * - clone check
     - PASS, 1,186 copies take D, clock and scan enable from their
       originals' sources
   * - scan shift
     - SCAN PASS
   * - four-state reset
     - RESET-X PASS

The clone check (``make clone-check``) was written for the rtl check's
limit (runs/equiv.rst). Its first version compared nets through buffers
only and failed four copies of ``p04_slot[42]`` whose D comes through the
clone step's inverters beside two groups of ``p03_slot[42]``; it now follows
inverters too and counts a copy's output as its original's. On a database
in which ``tests/cases/clone_check/miswire.tcl`` moves one copy's D to
another register's output it fails that copy.

Not run on r4e: ``make reports`` and ``make views``.
