r4: the whole flow again, with setup repaired at placement
==========================================================

Run r4 builds the block from the RTL on a new machine, whose build folder
under ``/var/cache`` held nothing of r2 or r3. The RTL is that of 59960f0,
as in r1 to r3, with the outline frozen in ``flow/config.mk``. Each stage
ran through ``make`` in the main checkout, with ``THREADS`` pinned for each
stage: synthesis and floorplan at a5df2e4, placement with
``flow/place_repair.tcl`` (committed as a4f9ed8) and the tree step with the
trunk-register change of ``flow/clock.tcl`` (7e51d4b) at 8 threads, global
route at 12 threads, and the stage before detailed routing with its 16 ps
hold margin (6f077a6) and the fix of ``repair_delay_cells`` (955779b), then
detailed routing and finish, at 12 threads. Every commit was made with the
content that its stage ran on.

What changed against r3
-----------------------

* **Setup repaired on the placement** (``flow/place_repair.tcl``, the
  ``POST_DETAIL_PLACE_TCL`` hook). The stock flow repairs only slew and
  capacitance at placement and leaves timing to the tree step. The worst
  endpoints of the placement were copies of steering registers, whose
  shared D logic drives copies spread over their sinks.
* **Registers on a trunk net** get a leaf buffer of their own
  (``flow/clock.tcl``). On r3 the tree builder left a level-1 register on a
  trunk of the slot-pipe gate 2, and its clock pin read 78.4 ps of slew at
  TT against 60 ps.
* **Hold repaired to 16 ps before detailed routing**, not 10 ps
  (``flow/route_pre.tcl``). The sign-off's extraction read level-2
  column-write to seam paths 11.7 ps (r3) and 12.3 ps (r2) worse at FF than
  this stage's global route.

Synthesis and placement
-----------------------

Synthesis took 4.7 minutes and gave 138,560 cells and 30,042 flip-flops, as
for r2. Global placement took 34 minutes at 8 threads (r2: 33 at 4), and
the placement before the new repair read the same worst slack as r2's:

.. list-table:: placement at SS, ideal clocks, placement parasitics
   :header-rows: 1

   * - step
     - setup WNS
     - setup TNS
   * - detailed placement (as r2's placement)
     - -85.9 ps
     - -4.80 ns
   * - after ``place_repair.tcl`` (79 s)
     - +11.3 ps
     - 0
   * - fast corner, after the repair
     - +177.7 ps
     - 0

The repair resized cells on the worst 5% of failing endpoints (138 at the
start) and left none failing. The worst endpoint after it is a level-3
steering copy, ``u_level23.u_level3.vertical_read[1]`` copy 7, fed from the
core reset synchroniser through six buffers. The placed report
(``3_report.log``)::

    cells: other cells               104121
    cells: scan flops                 31228
    cells: taps                        6886
    cells: clock gates                  326
    cells: macros                         8
    Design area 31873 um^2 54% utilization.
    setup slow: worst 11.3 ps, total 0.0 ps
    setup fast: worst 177.7 ps, total 0.0 ps

``make stage-spread`` on the placement (placement parasitics, ideal
clocks) reads 196.7 ps against 120 ps (r2's placement: 195.7 ps), with p02
at 63.6 ps and p22 at 260.3 ps: the repair touched no level-1 path.

Tree step
---------

The tree builder left no clock gate unclocked this time. Three trunk nets
held a register each, and each register got a leaf buffer of its own::

    clock: 1 registers on trunk net clknet_2_2_0_u_level1.u_slot_pipe.g_gate\[2\].u_gate.gated_clk (beside 8 tree buffers) moved to trunk_leaf_buf_1
    clock: 1 registers on trunk net clknet_2_0_0_u_level1.u_seam.g_bank\[1\].data_clock (beside 7 tree buffers) moved to trunk_leaf_buf_2
    clock: 1 registers on trunk net clknet_2_1_0_u_level1.u_seam.g_bank\[1\].column_hold_clock (beside 5 tree buffers) moved to trunk_leaf_buf_3

The first is the net on which r3's register missed the slew limit. The
step took 10.1 minutes (3.1 GB). Its repair took setup from -137.1 ps (the
level-1 slot-pipe gate 1's enable) to -3.1 ps, and hold from -83.4 ps at
22,359 endpoints (scan inputs, with ``scan_en`` free) to -11.2 ps with
7,652 hold buffers (+5.9% area), as the resizer reports them.

Global route and the stage before detailed routing
--------------------------------------------------

Global route took 26.6 minutes at 12 threads (4.6 GB) with no overflow and
1,152,367 um, and its repair ended at setup -14.9 ps on the level-1
slot-pipe gate 1's enable, as in r2 and r3.

The first try of the stage before detailed routing, at 6f077a6, crashed
after 25 minutes in ``repair_delay_cells``: it read a hold search's path
ends after a setup search had freed them, which had not happened before
because at most one pin had come there. The procedure now reads the hold
search in full first (955779b), and the stage ran again from the global
route:

.. list-table::
   :header-rows: 1

   * - step
     - setup at SS
     - hold at FF
   * - global route, constraints of the built tree
     - -18.7 ps
     - 9.3 ps
   * - after ``repair_design`` (80 buffers in 45 nets) and the moves
     - -1.8 ps
     - -16.1 ps
   * - round 1 (hold to 16 ps from 6,181 endpoints under it, +1.7% area;
       setup to 15 ps; the second port pass moved ``u_core_reset``'s first
       stage and the sequencer's ``no_start``, 48.5 and 48.1 ps late)
     - 5.1 ps
     - -5.7 ps
   * - round 2
     - 15.3 ps
     - 14.6 ps

The first port pass gave 19 late port registers seven leaf buffers, and
after round 2 every port register lay within 35 ps of the mean arrival at
SS on the global route. The resizer's closing line counts only the last
hold buffers of its table (60 and 55), so the area is the measure of the
hold repair here.

Equivalence at placement
------------------------

The placed database stood in for the final one (variant ``placedcheck``)
in ``signoff run signoff/dwt.toml --only equiv,rtl``. Both checks read the
same figures as on r3's routed block: equiv leaves 627 registers unproved
(262 differ, 365 unmatched) behind 37 copies without a partner, and rtl
13,073 next states and both level-2 memories' ``ce_in``, with 77 RTL
registers and 1,231 netlist registers (1,149 of them copies) without a
partner. The floorplan database, before the clone step, had passed rtl
(runs/rtl-check.rst), so the clone step's copies are the cause, not the tree,
the repairs or routing.

The copies of the clone step are named ``NAME$SUFFIX_cloneN`` after the
original ``NAME$SUFFIX``. A second variant renamed all 1,186 to
``NAME_cloneN$SUFFIX`` (variant ``clonename``): both checks read exactly the
same figures, so the name is not what leaves them without a partner. Each
of the 37 has the original's D net, its clock net and a buffered
``scan_en``; 375 partnered copies have the same structure (D from an
inverter on a register's QN). Which copies stay unpartnered differs from
lane to lane: lane 0 of level 2 loses its copies of ``stage1``, ``stage3``
and ``stage5`` bits 246 to 248, lane 1 those of bits 259 and 265 (but for
``stage1[265]``), while level 3's copies of the same bits pair.

The bits explain it. Each stage register of a serial lane is a packed
``stage1_t`` (and its like) whose top 48 bits are ``control_t``: bit 265 is
``column_op``, 259 ``forward``, 248 and 247 ``slot[1:0]`` and 246
``half``. Level 2 has two lanes, lane 0 with only the column sequencer
(``HAS_COLUMN``) and lane 1 with only the row dispatch (``HAS_ROW``).
``sequencer_op`` starts from zero and sets neither ``slot`` nor ``half``,
so lane 0's copies of those bits hold 0 once the lane has issued; lane 1's
``issue_column`` is the constant 0 and ``dispatch_op`` never sets
``forward``, so lane 1's ``column_op`` and ``forward`` bits are constant
too. Level 3's single lane carries both kinds of operation, so the same bits
change there. The unpartnered copies are thus copies of registers that
hold a constant in their lane. That fits a partner search by behaviour,
which cannot tell such a copy from other registers that hold a constant;
how the check searches was not read. The registers that read the copies
are left unproved in turn. The constant bits are read from the RTL, not
simulated. The
copies are there only because such a bit fans out to more than 32 sinks.
A lane that does not register the fields it never sets would have neither
the registers nor their copies; that is an RTL change, not made here.

Detailed route and finish
-------------------------

The machine has 47 GB of memory and no swap of its own; a 40 GB swap file
was added by hand under ``/var`` before the route (r2 and r3 peaked at 48.9
and 48.6 GB). The stage before detailed routing took 29 minutes, and the
detailed route 2 h 41 min at 12 threads, with a peak of 48.9 GB (up to
about 19 GB of it in swap): 52,266 violations after the first pass, 6,409
after the second, 4,318, 101, 4, 1 and 1, and none after the eighth. 885,038
um of wire (r3: 876,324) and 1,636,645 vias. Fill, the flow's final report
and the GDS followed in 8 minutes (``make finish``), and ``make picture``
made ``layout.png`` from the final routing view.

.. image:: layout.png
   :alt: r4 routed block
   :width: 360

Sign-off, timing only
---------------------

There was time in the session only for ``signoff run signoff/dwt.toml -j 14
--only slack,clocks --out build/signoff/r4-timing`` on r4's final database,
at 337c760 (the flow's content of 955779b). The full run, the project's own
checks (stage spread with the sign-off's extraction, SLVT share, steering
fanout, scan shift, floorplan check), ``make reports`` and ``make views``
were not run on r4.

slack took 508 s and passed 35 of its 36 items. Hold is met at every corner
in both modes: the 16 ps margin before detailed routing closed r3's miss.
Setup at SS in the functional mode misses by 10.5 ps at 4 of 63,574
endpoints::

    fail setup/func/SS: -0.010479 ns (at least 0), u_level23.u_ll1_fifo.fourth_index[2]$_SDFFE_PN0N_/QN to _232919_/D; 4 of 63574 endpoints miss, by 0.03575 ns in all

The path runs from the LL1 FIFO's ``fourth_index[2]`` through a BUFx10
driving 85 sinks (63.6 fF, 91 ps) and an AND2x2 that takes 146 ps behind it,
into one of six unnamed level-2 state registers and into copies of
``pop_data``. The stage before detailed routing had left +15.3 ps on the
global route there, so the extraction reads these paths about 26 ps worse;
r2's sign-off read the same ``fourth_index`` endpoints 12.5 ps worse than
that stage's estimate. The next step is an ECO on the routed block on this
net (``make eco`` with the sign-off's extraction), or a larger setup margin
on the LL1 FIFO's read paths before detailed routing.

clocks took 977 s and passed every item: no clock pin over the slew limit
at TT and every port register within 44.4 ps of the mean arrival. It
failed only on the pending row written for r3's slew miss, which is
removed. The run's verdict, ``SIGNOFF FAIL dwt (not signed off): 0 passed;
failed: clocks; open: slack``, comes from that row alone; the worst hold
slack over the corners it read is +4.0 ps.
