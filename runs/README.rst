Runs
====

``runs.csv`` is the table of every flow run that decided something, failed
ones included: the stage it reached, setup WNS and TNS at the slow corner, hold
WNS at the fast corner, global-route overflow, router DRC count and standard-cell
area. An empty field was not measured at that stage. Each run has a short record
in this folder under the first part of its name (``t5-cts`` in ``t5.rst``,
``t2-south`` in ``t2-place.rst``). ``lanes.rst`` records the cell counts and the
lane decision, ``ci.rst`` the CI runs, and ``t2-cts.rst`` also the clock-gate
cloning trial. ``signoff.csv`` holds the figures that ``signoff run --record`` wrote
for the full run on c4's final database (``c4.rst``), the same bytes as
c3's (``c3.rst``; c1's are in ``c1.rst``); r4e's are in ``r4e.rst``, and r3's,
r2's and r1's main figures are in ``r3.rst``, ``r2.rst`` and ``r1.rst``. ``rtl-check.rst`` records the cause of
the rtl failure and its fix in synthesis, ``eco1.rst`` the ECO stage on
r1's block, and ``r2.rst`` run r2 with the repairs before detailed routing,
its sign-off and the ECO for its unclocked clock gate. ``p1.rst`` records
the level-1 select change tried at placement on branch ``issue2-stages``,
not merged (the branch did not land with the repository), and the same
change made again on main's RTL, ``r3.rst`` run r3 from the tree step, ``r4.rst`` run r4, the whole
flow again with setup repaired at placement, and ``clock.rst`` the tree step
on r4's placement with the scan chains stitched again and the clock gates
balanced (runs clock-ck1 and clock-ck2).
``equiv.rst`` records the experiments that found why equiv and rtl fail
after the clone step (runs e1 to e25), ``r4e.rst`` the ECO stage on r4's
routed block and its full sign-off, ``spread.rst`` the stage spread on the
new RTL's placements (r5, r5f) with the stage floor and the leakage
recovery, and ``r5f.rst`` run r5f through the tree, global route and its
repairs, with the detailed route's memory. ``views.rst`` records the
hand-off views of r4e's block and the comparison of its timing models with
the block. ``c1.rst``
records the closing run: ``make signoff`` from a clean clone, its repairs
before detailed routing, the detailed route's memory, the ECO stage that was
stopped and the full sign-off of the routed block.
``c3.rst`` records the closing run c3: the whole flow from a clean clone,
the ECO stage's threshold swaps on the routed block, the full sign-off and
the project's checks on its final database, the release run and the views.
``c4.rst`` records the closing and release run c4: ``make signoff`` from a
clean clone without a stop, its full sign-off and project checks, the
release run and the views.
``c5.rst`` records run c5, the flow again after the limits were tightened,
stopped before the detailed route, and the function items run under the
new limits.
