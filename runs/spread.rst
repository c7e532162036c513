spread: the level-1 stage-slack spread at placement
===================================================

The specification bounds the spread of the level-1 stages' worst setup
slack at 120 ps (``make stage-spread``). Run r4's placement read 196.7 ps
and its routed block 204.5 ps (r4e). Three steps were judged at placement
this time, on two new placements from the RTL: r5 (the level-1 selects
decoded a stage earlier, 3f34dbc, and the level-2 lanes' fixed fields,
106dda3) and r5f (r5 with the LL1 FIFO's read selects from registers,
499ca2c). Both placed with 6 and 4 threads beside other runs; the figures
are from placement parasitics and ideal clocks.

Selects decoded a stage earlier
-------------------------------

On r5's placement the spread is 138.6 ps: the low stages are p27 at 106.7
ps, p20 at 115.6 and p23 at 117.6, the high ones p03 at 245.3, p07 at
236.4 and p21 at 232.6. The control selects that set r4's low stages no
longer appear. Setup after the placement's repair is -2.4 ps (r4: +11.3).

r5f reads 186.9 ps, with two stages far under the rest: p14 at 57.0 ps and
p25 at 70.1 ps::

    u_level1.u_row_low.p13_even_pick[3]/QN   25 loads, 28.3 fF, 184 ps slew, 181.9 ps
    ...                                       57.0 slack (MET)
    u_level1.u_slot_pipe.p24_slot[42]/QN ... _148606_/Y (XNOR2x2, 15.6 fF)
    ...                                       70.1 slack (MET)

The first is one of the new one-hot select registers, under the clone
limit of 32 sinks and spread over its lane; the second is an adder's last
gate on a long wire. The repair leaves both alone because their slack is
positive, and the placement decides which stage gets such a path.

Floor on the stage registers
----------------------------

``flow/stage_margin.tcl`` gives the placement's repair a floor of 110 ps on
the 9,422 level-1 stage register inputs, as a max-delay from ``clk`` that
is taken off again after the repair (a tightening only, in the flow's own
session; the sign-off's constraints are not touched). On r5f's placement
five endpoints lay under it, and six threshold swaps lifted p14 to 125.4 ps
and p25 to 113.0 ps.

Leakage recovery
----------------

``flow/power_recover.tcl`` moves a cell one threshold up (SL to L, L to R)
where every path through it keeps 190 ps of setup slack at SS, and puts a
swapped cell back if a path through it falls under 100 ps. No cell needed
putting back. On r5f's placement (``report_power -corner slow``):

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - cells one threshold up
     -
     - 7,454
   * - leakage at SS
     - 2.50 mW
     - 2.27 mW
   * - total power at SS
     - 155 mW
     - 150 mW
   * - setup WNS at SS
     - 0.1 ps
     - 2.1 ps
   * - highest stage
     - p06 at 243.8 ps
     - p03 at 178.3 ps
   * - spread
     - 186.9 ps
     - 121.6 ps

Both steps
----------

With the floor and then the recovery, r5f's placement reads a spread of
70.0 ps (p01 at 108.4 ps to p03 at 178.3 ps), which meets the limit. Both
steps now run in ``flow/place_repair.tcl`` after the setup repair. They
were first applied to r5f's finished placement by a script outside the
flow. The flow's detailed placement stage at 79b6d4a, run again from
r5f's resized placement (variant ``vp``, 4 threads), gave the same: -93.7 ps
before the repair, +2.1 ps after it, 7,461 cells one threshold up, and a
spread of 70.0 ps. Nothing has been judged after the tree or on a routed
block: the routed figure adds propagated clocks and the extraction (r4e read
204.5 ps routed against 196.7 placed).

On the routed block
-------------------

The closing run c1 (runs/c1.rst) placed the same RTL with both steps and
reads, on its routed block with the sign-off's SS extraction and propagated
clocks, a spread of 139.2 ps::

    p01           460               11.9
    p22           182              151.1
    p23           169               52.8
    stage spread: FAIL, 139.2 ps over 28 stages, limit 120 ps

The floor is a placement constraint only, and p01 now carries the block's
worst setup path (11.9 ps, the same margin as the whole block). The tree
and the repairs before detailed routing took p01's endpoints down from the
110 ps floor: they were the endpoints that the setup repair worked on at
global route (``p01_odd``, ``p01_last_odd``). Holding the floor through the
tree and global route, or lifting p01 by the same recovery in reverse, was
not tried. The spread stays listed with this figure (row ``stage-spread``).
