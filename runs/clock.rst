clock: gated-branch skew and scan chains after the tree
=======================================================

The tree step was run again on r4's placement (its ``3_place.odb`` and
``3_place.sdc``, copied) at 4 threads: with the flow of 86efbe1 and no
timing repair (ck0, whose arrivals and hold misses equal those of r4's
tree), with the chains stitched again (ck1) and with the gates balanced as
well (ck2). Each run called the platform flow's ``do-cts`` target in a
variant of its own, because ``make cts`` on a copied placement wants to
build the placement again from synthesis. Runs ck1 and ck2 were made twice,
first without timing repair (``CLOCK_PROFILE_ONLY=1``). Figures come from
``make leaf-latency`` (new), which reads a database with the functional
constraints, ``scan_en`` free as in the tree step and placement parasitics:
clock arrival at the registers at SS (late) and FF (early), and hold
endpoints under the step's 10 ps margin at either corner, by kind.

Cause
-----

On r4's tree the 326 clock gates sit on a tree of their own, and the tree
builder balances it against the free registers with its estimate of each
gate's branch. The gated registers were clocked 27.3 ps ahead of the free
ones on average at SS, and gate by gate from 69.4 ps ahead to 15.9 ps behind.
A gate's clock pin leads its own registers by 99.6 ps (median), up to 194.6
ps for the largest slot-pipe gates.

That offset was not what cost the most hold cells. The scan chains are
stitched by location before the tree exists, and 29,272 of the 31,147 clk
flops lie behind a gate, so 22,592 shift paths joined two clock branches.
Registers in different branches share only the top of their clock path
(about 230 ps of some 520 ps at SS in the data path shown below), so the 5%
derates act on the rest, against a QN-to-SI path of about 60 ps. Before
repair the misses were:

.. list-table:: hold endpoints under 10 ps before repair, r4's tree (run ck0)
   :header-rows: 1

   * - endpoint
     - count
     - worst
   * - scan input, launched in another branch
     - 17,128
     - -83.4 ps
   * - scan input, same branch, another leaf
     - 265
     - -11.5 ps
   * - scan input, same leaf
     - 0
     - none
   * - scan input, from a port
     - 1
     - -16.5 ps
   * - data input
     - 4,109
     - -44.9 ps
   * - memory input
     - 856
     - -49.5 ps

A data path between adjacent level-1 stages behind two slot-pipe gates shows
the same effect (run ck2, SS)::

    480.2 ^ u_level1.u_row_low.p23_step4_x[10]$_DFF_P_/CLK
    563.2 ^ u_level1.u_row_low.p24_step4_x[10]$_DFF_P_/CLK
    -23.2   clock reconvergence pessimism
     -0.4   slack (VIOLATED)

Fix
---

``flow/scan_reorder.tcl`` stitches the clk chains again in the tree step,
before timing repair. Each chain keeps its flops, its first and its last, so
the port buffers keep their wires. Between them, a leaf net's flops follow
one another in nearest-neighbour order, and the next leaf is the one with
the nearest flop, a leaf in another branch counting 10 um further. Shift
paths that leave their leaf net fell from 25,455 to 4,075, of which 1,417 go
to another branch. ``make scan-shift`` on the resulting databases (ck1 and
ck2, with repair) traces nine chains of unchanged length, and the shift
simulation passes on each.

Ahead of the chains, ``flow/clock_balance.tcl`` puts a BUFx4 in front of
each gate whose registers come more than 10 ps ahead of the free registers'
mean at SS, one round at a time. Five rounds took 294 buffers, and every
gate's registers now lie within -9.8 and +19.3 ps of the free mean.

.. list-table:: tree step on r4's placement
   :header-rows: 1

   * - figure
     - r4 (ck0 for the tree)
     - chains stitched again (ck1)
     - and gates balanced (ck2)
   * - gated minus free registers, mean at SS / FF
     - -27.3 / -18.3 ps
     - -27.3 / -18.3 ps
     - +4.8 / -1.5 ps
   * - gated registers at SS, p10 to p90
     - 500.3 to 553.3 ps
     - 500.3 to 553.3 ps
     - 546.6 to 569.7 ps
   * - port registers from the mean at SS
     - as ck1 (the same tree)
     - -32.8 to +42.7 ps (19 beyond 35 ps)
     - -17.0 to +15.6 ps
   * - hold endpoints under 10 ps before repair
     - 22,359
     - 5,968
     - 6,181
   * - hold WNS before repair
     - -83.4 ps
     - -83.4 ps
     - -52.1 ps
   * - hold insertions (RSZ-0032)
     - 7,652
     - 2,396
     - 1,556
   * - hold delay cells in the database
     - 19,254
     - 5,488
     - 5,801
   * - design area after the step, memories included
     - 35,105 um2 (+5.9%)
     - 33,700 um2 (+1.7%)
     - 33,762 um2 (+1.8%)
   * - setup WNS at the end of the step's repair (its log)
     - -3.1 ps
     - -8.1 ps
     - -9.9 ps
   * - setup WNS / TNS at SS after the step (read again)
     - -9.0 ps / -13.4 ps (4 endpoints)
     - -12.7 ps / -17.3 ps (3)
     - -17.8 ps / -17.8 ps (1)
   * - hold WNS after the step, FF / SS
     - -11.4 / -0.4 ps
     - +9.7 / +16.0 ps
     - +9.0 / +17.3 ps
   * - scan wire between flops
     - 55,827 um
     - 96,907 um
     - 96,907 um
   * - step time at 4 threads
     - 10 min (8 threads)
     - 6 min
     - 9 min

The area in brackets is the growth over the step's own tree. The r4 log's
``Inserted 7652 hold buffers`` counts insertions: r4's ``4_cts.odb`` holds
19,254 delay cells (HB4xp67) named ``hold*``, and 168,941 instances against
149,687 for the same tree before repair, which is the 5.9% of area.

The setup miss after the step is the enable of slot-pipe gate 1, fed from
``s_axis_tuser[0]``, as on r4 (and on r4's global route, at -14.9 ps). Its
input budget counts from the mean clock arrival, which the balance moved
30 ps later, while the gate's own clock pin moved 24 ps::

    ck1   531.1  clock network delay (input)   300.8  clock network delay (gate)   -12.7 slack
    ck2   563.1  clock network delay (input)   324.8  clock network delay (gate)   -17.8 slack

Global route with its repair (``do-5_1_grt``, 4 threads) was run on both
trees, against r4's at 12 threads. Setup is the repair's own final figure,
at one endpoint in each run, the slot-pipe gate 1 enable:

.. list-table:: global route on the trees above
   :header-rows: 1

   * - figure
     - r4
     - ck1
     - ck2
   * - wirelength, overflow
     - 1,152,367 um, 0
     - 1,154,373 um, 0
     - 1,156,699 um, 0
   * - vias
     - 1,395,557
     - 1,307,542
     - 1,312,467
   * - setup WNS after repair
     - -14.9 ps
     - -19.6 ps
     - -19.1 ps
   * - hold endpoints under 10 ps, then insertions
     - 1,144, 1,044
     - 325, 307
     - 224, 229
   * - hold cells in the database
     - 20,298
     - 5,794
     - 6,030
   * - step time
     - 27 min (12 threads)
     - 27 min
     - 26 min

At global route the longer chains cost 0.2% (ck1) and 0.4% (ck2) more
wire, and the missing hold cells leave 6% fewer vias.

A branch step of 30 um in place of 10, with the balance (run ck3), took
the shift paths into another branch from 1,417 to 882 and the hold
endpoints before repair from 6,181 to 5,649. Repair then made 1,499
insertions with 5,376 delay cells (425 fewer than ck2) at -18.2 ps of setup
WNS, for 6,910 um more scan wire. The step stays at 10 um.

A balance in both directions was tried as well (tree step only, not
kept): every gate and free leaf brought to within -10 and +20 ps of the
mean arrival of all registers, a late one by taking its input a tree level
up. The upper nets took the extra loads and slowed, and after seven rounds
the branches spread from -67.8 to +296.4 ps; the run was stopped.

Not done and not checked
------------------------

* No gate placement is added. The tree builder moves the gates itself: at
  placement a gate lay a median 21.1 um from its registers' centre (p90
  46.8, max 123.4 um), after the tree 2.2 um (p90 15.8, max 41.7 um).
  Moving each gate to that centre before the tree (run ck4, tree only)
  left every gate where r4's tree had put it, and the balance read as in
  ck2. A gate's lead over its registers follows the depth of its own branch
  (register count and lead correlate at 0.88), which moving the gate does
  not change.
* Setup is worse than on r4 at one endpoint, the slot-pipe gate 1 enable:
  by 3.7 ps (ck1) and 8.8 ps (ck2) after the tree step, and by 4.7 and
  4.2 ps at global route. The stage before detailed routing repairs setup
  to 15 ps, and r4 passed it at +15.3 ps; that stage was not run on these
  trees.
* Detailed route and the sign-off were not run. ``signoff run --early`` on
  ck2's tree-step database passes lock, placement (taps), exceptions,
  constrained and sdc (SIGNOFF PARTIAL).
* Equivalence was not run on the restitched chains, whose only change is
  the net at each scan input.
* The remaining misses before repair are mostly data inputs (3,865 in ck1)
  and memory inputs (845), which the chains do not touch.

On the routed block
-------------------

On the closing run c1's routed block (runs/c1.rst, ``make leaf-latency``
on its final database, the placement's estimate of the wires), the gated
registers arrive 4.8 ps after the free ones at SS (late) and 1.9 ps before
them at FF (early), and 1,396 of the shift paths of ``clk`` leave their
clock branch. The block holds 11,228 hold cells (``hold*``), against 26,163
in r4's final database, so the aim of half of r4's is met. The memories
stay on the register tree's root level: the worst hold skew of ``clk``,
-119.5 ps, is from a level-3 memory's clock to a level-3 register.
