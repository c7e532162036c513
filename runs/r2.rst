r2: the routed block with constant flip-flops kept and repairs before detailed routing
=====================================================================================

``make signoff`` in a worktree, build folder under ``/var/cache``. Synthesis
(with ``flow/synth_keepdc.tcl``), floorplan, placement, clock tree and global
route ran at a46a9c0, on the frozen RTL of 59960f0 and the outline computed
from its scan netlist (273.240 x 218.700 um). The worktree was then moved to
12ec629 before detailed routing. Between the two, the commits change the stage
before detailed routing (``flow/route_pre.tcl``, new), the ECO scripts, make
reports, records and documents; no stage up to global route reads them, and
make ran only the stages from detailed routing on.

Up to global route
------------------

.. list-table::
   :header-rows: 1

   * - stage
     - time at 4 threads
     - peak memory
     - result
   * - synthesis
     - 4.0 min
     - 0.7 GB
     - 138,560 cells
   * - global placement
     - 33 min
     - 2.1 GB
     -
   * - clock tree and its repair
     - 9.7 min
     - 3.0 GB
     - setup -12.5 ps, hold -20.2 ps at FF, 938 hold cells
   * - global route and its repair
     - 40 min
     - 4.5 GB
     - no overflow, 1,153,400 um; setup -23.6 ps at the level-1 slot-pipe
       clock-gate enable fed from ``s_axis_tvalid``, hold met within its
       10 ps margin

Repairs before detailed routing
-------------------------------

Run r1 left to the sign-off what the flow's own repairs did not see (runs/r1.rst):
nets over the slew limit, port registers clocked late, leaf clock buffers far
from their sinks, an input buffer far from its pin and hold at a scan input
fed from a port. The ECO stage on r1's routed block (runs/eco1.rst) mended
them, but its incremental detailed route could not be finished. The same
repairs now run on the global route, ahead of the full detailed route, as the
``PRE_DETAIL_ROUTE_TCL`` hook ``flow/route_pre.tcl``; its procedures are in
``flow/repairs.tcl``, which the ECO stage shares. Its result is saved as
``5_1_grt_repair.odb``.

Three tries, the first two stopped:

* 9e00abc repaired hold and setup right after the moves, on the placement's
  estimate of the moved cells' nets. Once these were globally routed, scan
  shift hold read -27.2 ps at FF (``column_tail1`` copies moved onto the net
  above their leaf, and seam ``save_pending`` copies). Stopped before the
  router started.
* f8ec2cd moved the cells, routed their nets globally, and then repaired in
  rounds on that global route: setup 0.0 ps and hold 10.0 ps at FF after the
  first round. But ``repair_design`` had left the ``scan_mode`` net alone, since
  the functional constraints hold it constant: one BUFx12 at the south edge
  drove 25 clock-gate test enables over 70 x 60 um, 475 ps of slew at SS.
  Stopped 13 minutes into detailed routing.
* 12ec629 frees ``scan_mode`` for ``repair_design`` only. Its report of slew
  and capacitance violators after the repair (``5_1_grt_repair_electrical.rpt``)
  is empty. The repairs:

  - ``repair_design`` with 25% slew and 20% capacitance margins: 79 slew and 2
    capacitance violations, 82 buffers in 47 nets, 37 cells resized;
  - 13 port registers more than 35 ps after the mean clock arrival at SS
    (level-1 sequencer copies, 36 to 61 ps) moved onto the net above their
    leaf;
  - 9 leaf clock buffers with a sink over 50 ps of slew at SS moved to their
    sinks' centre;
  - the input buffers of ``s_axis_tvalid`` and ``s_axis_tuser[0]`` moved 80 um
    to their pins;
  - on the new global route: setup -25.7 ps, hold -27.2 ps at FF; one round of
    hold and setup repair (103 hold buffers) then gave setup 0.0 ps at SS and
    hold 10.0 ps at FF, 13.5 ps at SS.

  The hook took about 15 minutes at 12 threads.

Detailed route and finish
-------------------------

The detailed route took 3 h 23 min at 12 threads, with a peak of 48.9 GB
(the machine has 47 GB; up to 16 GB went to swap): 49,189 violations after
the first pass, 5,392 after the second, 3,619 after the third and none after
the seventh. 875,678 um of wire and 1,590,604 vias. Fill, the flow's final
report and the GDS followed.

Full sign-off of r2
-------------------

``signoff run signoff/dwt.toml -j 12 --record`` from the worktree at 12ec629
(figures in ``runs/signoff.csv``). Against r1's run:

* electrical passes its items: no pin over the slew or capacitance limit. The
  check fails only because the pending row written for r1 now has nothing
  under it.
* slack: setup at SS misses by 12.5 ps at 8 of 63,250 endpoints (r1: 37.2 ps),
  worst from the LL1 FIFO's ``fourth_index``; hold at FF misses by 2.3 ps at
  one endpoint, a level-2 column-write register to the level-2 seam's write
  value (r1: 16.0 ps at ``scan_in[1]``).
* clocks: worse than r1. The 13 port registers that the stage before
  detailed routing moved onto the net above their leaf now sit on a trunk
  net: ``column_tail1`` copy 2 is clocked 62.0 ps after the mean arrival at
  SS (14 of 409 port registers over 44.4 ps) and its clock pin sees 196.6 ps
  of slew at TT (11 pins over 60 ps). The move had been judged only on the
  flow's estimates (eco1 on r1, and this stage on the global route); the
  routed trunk net is long and its buffer drives it weakly at the far end. A leaf
  buffer of its own for such a register, fed from the net above, as the
  memories have, is the fix that follows from this.
* structure, crossings, equiv, gatesim, constrained and rtl fail on one
  defect: the clock-tree step left the CLK pin of the clock gate of the
  level-2 vertical register 7 (``u_level23.u_level2.g_vertical[7]``)
  unconnected. Its 109 registers take no clock, so gatesim's final netlist
  returns wrong ``l23`` data from cycle 330 on, equiv and rtl find their
  clocks and the next states that read them (627 and 13,075 registers)
  different, and constrained finds 324 unconstrained endpoints. The pin is
  connected in ``3_place.odb`` and open in ``4_1_cts.odb``, and only this
  one of the 326 gates, in r2 alone (r1's tree database has none). The tree
  builder's log names no error. ``flow/clock.tcl`` now puts such a gate on
  the clock net of the nearest gate that took the same clock before the
  tree, and stops on any other unconnected clock pin; both were tried on
  r2's tree database (the gate went on ``clknet_leaf_78_clk``, 0.4 um away;
  with no record of the gates' clocks it stopped, naming the pin).
* power and ir fail for the same reason: their activity comes from the
  workload on the final netlist, which sends an ``l23`` tag outside level 2
  at cycle 410.
* rtl also still lists the level-2 macros' ``ce_in``; whether that follows
  from the same gate is not known until a netlist without the defect is
  compared.
* structure also listed eight allowed constant read-data outputs that no
  longer exist, since synthesis keeps the constant flip-flops behind them;
  the allowance is taken out of ``signoff/dwt.toml``.
* lock, size, placement, design, bench, grid, coverage, mutants, lvs, macros,
  parasitics, corners, drc, exceptions, sdc and routing pass, and goals is
  open at the tile goal (67,552 against 65,536).

The verdict: ``SIGNOFF FAIL dwt (not signed off): 16 passed; failed:
gatesim, equiv, structure, crossings, power, ir, electrical, constrained;
open: rtl, slack, clocks, goals``.

Stage spread
------------

``make stage-spread`` with r2's SS extraction (``SPREAD_SPEF``, propagated
clocks, slow corner alone; commit 80ddc50's script) reads 226.5 ps over 28
stages against 120 ps: p01 at 25.4 ps, p02 at 46.7 ps and p23 at 56.1 ps
against p22 at 251.9 ps. r1's block reads 199.0 ps by the same script. On
r1 the low stages' worst paths start at the sequencer's ``column_tail1``
(on the ungated register tree, 18 loads, through the edge-extension select
into p01) and at slot-pipe slot registers (into p14, p23 and p24), each
launched behind one clock gate and captured behind another. The 109
unclocked registers of r2 are level-2 registers and do not enter these
stages.

ECO for the unclocked gate
--------------------------

``make eco-clock`` (``flow/eco_clock.tcl``, commit 813030e) on r2's final
database: of 326 clock gates one had no clock, and it went on
``clknet_leaf_78_clk``, the leaf net of the level-2 vertical gate 5, 0.4 um
away, traced back to the ``clk`` port. Only that net's wire was destroyed.
``flow/eco_route.tcl`` then ran the detailed route, which redid pin access
for the whole block (about 18 minutes at 6 threads beside the sign-off) and
then went through it like a full route: 10% after 3.7 minutes and 18.5 GB.
It was stopped there, so the ECO is neither routed nor judged. As with eco1
on r1, this router's incremental mode costs about a full route here; the fix
in the tree step needs a run from the tree on.

Project checks
--------------

After the sign-off, ``make signoff`` ran the project's own checks on r2's
final database. The floorplan check passed every item: utilisation 53.9%
against 54%, routing layers, pins, macros, and 31,228 of 31,228 scan flops
in nine chains. The stage-spread step of that checkout (12ec629) still used
placement parasitics and ideal clocks and read 164.3 ps; the figure above
(226.5 ps) is the later script's, with the sign-off's extraction. The SLVT
share, steering fanout and scan shift checks, make reports and make views
were not run on r2.
