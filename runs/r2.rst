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
