r3: the routed block from the tree step, with the clock-gate mend and port-register buffers
==========================================================================================

Run r3 starts from r2's placement. Synthesis, floorplan and placement are
r2's databases (a46a9c0, RTL of 59960f0, the outline of 273.240 x 218.700
um), copied into a worktree and its build folder under ``/var/cache``. No
commit since a46a9c0 changes the RTL, the constraints, ``flow/config.mk`` or
any script that those stages read. The tree step and global route ran at
3ba5a57 and the stages from detailed routing on at f0e50dd, each as the
flow's own ``do-`` step at 12 threads.

Tree and global route
---------------------

The tree builder again left the CLK pin of the level-2 vertical register 7's
clock gate unconnected, as in r2. ``flow/clock.tcl`` mended it this time::

    clock: u_level23.u_level2.g_vertical\[7\].u_gate.u_icg had no clock after the tree; put on clknet_leaf_78_clk, whose nearest gate is 0.4 um away

The tree step took 10.0 minutes (3.0 GB) and inserted 936 hold cells. Global
route took 26 minutes (4.5 GB) with no overflow and 1,153,834 um, and ended
at setup -23.6 ps on the level-1 slot-pipe clock-gate enable fed from
``s_axis_tvalid``, as r2 did.

Repairs before detailed routing
-------------------------------

On r2 the 13 port registers that this stage moved onto the net above their
leaf sat on a long trunk once routed (62.0 ps late against 44.4 ps, 196.6 ps
of clock slew at TT). ``repair_port_registers`` now walks from a late
register's leaf buffer up through the tree's buffers, never past a clock
gate, to the first buffer input early enough for a new buffer and its wire.
The late registers of one leaf net get one new BUFx12 at their centre, fed
from that net. Three forms were tried on r2's global route before this one:

.. list-table::
   :header-rows: 1

   * - form
     - result on r2's global route
   * - moved onto the net above the leaf (r2)
     - routed: 62.0 ps late, 196.6 ps of slew at TT
   * - a buffer each, beside the old leaf buffer
     - 13 inputs on that net, 121 to 135 ps of slew there, up to 74.6 ps late
   * - one buffer per tap, beside the tap's buffer
     - 14 registers far apart on one buffer, 166 ps of slew at them
   * - one buffer per leaf net, at its registers' centre
     - moved registers 21 to 31 ps late at about 20 ps of slew, but six
       neighbours on the loaded tap went from under 35 to 47 to 49 ps

A second pass takes those six. Run between the moves' estimate and the first
timing repair, the second pass stopped the stage with ``EST-0104
inconsistent parasitics state`` (first try of r3, 6 minutes in). It now
runs in the first repair round, after that round's timing repairs, and the
stage ran through.

.. list-table::
   :header-rows: 1

   * - step
     - setup at SS
     - hold at FF
   * - global route
     - -35.2 ps
     - 8.5 ps
   * - after ``repair_design`` (84 buffers in 48 nets) and the moves
     - -25.7 ps
     - -14.7 ps
   * - round 1 (105 hold buffers, setup to a 15 ps margin, second port pass)
     - 4.3 ps
     - -15.9 ps
   * - round 2 (7 hold buffers)
     - 15.1 ps
     - 10.0 ps

After each round no port register lay more than 35 ps from the mean arrival
at SS on the global route. The setup margin of 15 ps answers r2, whose
sign-off read the LL1 FIFO's ``fourth_index`` endpoints 12.5 ps worse than
this stage's 0.0 ps on them; only 34 endpoints lay under 15 ps on r2's
repaired global route. Hold keeps the flow's 10 ps margin, since 4,968
endpoints lay under 15 ps at FF there. The stage took 8.6 minutes.

Detailed route and finish
-------------------------

The detailed route took 3 h 1 min at 12 threads, with a peak of 48.6 GB (up
to 16 GB of it in swap): 49,191 violations after the first pass, 5,664 after
the second, 3,537 after the third, 121 after the fourth and none after the
seventh. 876,324 um of wire (r2: 875,678) and 1,593,979 vias. Fill, the
flow's final report and the GDS followed in 9 minutes.

.. image:: layout.png
   :alt: r3 routed block
   :width: 360

Full sign-off of r3
-------------------

``signoff run signoff/dwt.toml -j 12 --record`` from the worktree at f0e50dd
(figures in ``runs/signoff.csv``). Against r2:

.. list-table::
   :header-rows: 1

   * - check
     - r2
     - r3
   * - structure, crossings, gatesim, constrained, power, ir
     - fail on the unclocked clock gate
     - every item passes; each fails only on its r2 pending row, now removed
   * - electrical
     - items pass
     - pass
   * - slack, setup at SS
     - -12.5 ps at 8 endpoints
     - met at every corner
   * - slack, hold at FF
     - -2.3 ps at one endpoint
     - -1.7 ps at two endpoints (both modes)
   * - clocks, port skew
     - 14 of 409 over 44.4 ps, worst 62.0 ps
     - every port register within 44.4 ps
   * - clocks, clock-pin slew at TT
     - 11 pins, worst 196.6 ps
     - one pin, 78.4 ps
   * - equiv
     - 109 clocks and 627 next states differ
     - 627 next states not proved
   * - rtl
     - 13,075 next states, 109 clocks, two macro enables
     - 13,073 next states, two macro enables

The hold miss runs from ``u_level23.u_level2.column_write_column[4]`` to
the level-2 seam's ``bank_address[11]``::

    fail hold/func/FF: -0.001689 ns (at least 0), u_level23.u_level2.column_write_column[4]$_DFF_P_/QN to u_level23.u_level2.u_seam.bank_address[11]$_DFF_P_/D; 2 of 63566 endpoints miss

The stage before detailed routing left 10.0 ps at FF there, and r2 missed
a neighbouring path by 2.3 ps, so the global route reads these paths about
12 ps better than the extraction. The slew miss is a level-1 register that
the tree builder put on a trunk net of the slot-pipe gate 2
(``clknet_2_2_0``), beside eight leaf buffers and a dummy load::

    fail slew/func/TT: 78.414 ps (at most 60), u_level1.u_column_left.p02_word_s1[19]$_DFF_P_/CLK; 1 of 31228 pins over

The stage before detailed routing moved that trunk's buffer to its sinks'
centre, which did not help the register. Both need a change to the flow
before the tree or global route, since an ECO costs about a full detailed
route here.

equiv finds 37 copies of level-2 lane registers (``stage1``, ``stage3`` and
``stage5`` bits 246 to 248, 259 and 265) without a partner in the
synthesised netlist, and leaves 627 registers that they feed unproved
(262 differ, 365 unmatched), as r2 did. In the final netlist each copy has
the original's D, a leaf of the same gate's clock and a scan input. rtl
finds 1,149 copies and 83 level-2 and level-3 state registers without a
partner and leaves 13,073 unproved. The unclocked gate of r2 was therefore
not the cause of either. gatesim passes on the final netlist.

The verdict: ``SIGNOFF FAIL dwt (not signed off): 17 passed; failed:
gatesim, structure, crossings, power, ir, constrained; open: equiv, rtl,
slack, clocks, goals``. The six that fail pass every item and fail only on
their r2 pending rows, which are removed. The full run again at 82012fc,
with the rows written for r3 and the same routed block, ended ``SIGNOFF
OPEN dwt (not signed off): 23 passed; open: equiv, rtl, slack, clocks,
goals``, with the same figures; its record is in ``runs/signoff.csv``. Other figures: 126.8 mW on the
workload at TT (44.5 mW in the memories), static drop 2.4% on VSS and 1.5%
on VDD, the worst port register 43.2 ps after the mean arrival at SS, setup
+9.2 ps at SS, and the tile goal open at 67,552 against 65,536.

Project checks
--------------

After the sign-off, on r3's final database:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - floorplan check
     - PASS, 53.9% utilisation, 31,228 scan flops in nine chains
   * - SLVT share
     - PASS, 9.7% of 163,386 cells
   * - steering fanout
     - PASS, 764 steering registers (255 cloned), worst 32 sinks
   * - scan shift on the routed netlist
     - PASS, every chain shifts its pattern
   * - stage spread (SS extraction, propagated clocks)
     - FAIL, 204.2 ps (p02 46.4 ps, p23 58.8 ps, p22 250.6 ps)

The checks ran at f0e50dd, the floorplan check at 82012fc, whose scripts
are the same. The stage spread read the SS extraction of the first sign-off
run; the second run emptied that folder as the step started, after its file
had been opened, and its extraction gave the same sign-off figures.

``make reports``, ``make views`` and ``make eco`` were not run on r3.
