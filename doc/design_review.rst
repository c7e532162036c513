Bauska-DWT design review
========================

The architecture of Bauska-DWT was reviewed against the specification's
requirements before design work began, by working concrete cases through it
and recomputing its budgets. Each finding below is a fault shown by a failing
case. The fixes are part of the specification, and the last column names the
bench run or flow check that covers each one. Where the specification gives
a figure computed by ``model/completion.py``, that figure replaces the
estimate made during the review.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - The last beat of a 9/7 tile completes nine positions, and ``l1``
       carries one a cycle, so the ninth left at L + 8, which was 42 cycles
       with the latency first planned. At four lanes the flush then makes a
       9/7 tile of 256 take 16,896 cycles instead of 16,384.
     - serious
     - The interior latency is cut to 28 cycles in both filters, and the edge
       offsets are given per position, so no position exceeds 36 cycles. The
       flush stays. No schedule avoids it at four lanes, because the idle
       output cycles of a tile come before its edge bursts. The intake figure
       and the edge wording of the latency requirement stay listed as misses.
     - Bench: latency of every position against the offset table, and the
       intake cycles of a 9/7 tile of 256.
   * - R2
     - Code block (1, 1) of a 9/7 tile of 256 is completed in four parts,
       the last in Z block 12, about 9,000 cycles after the first. Whole code
       blocks cannot be emitted within the latency limit without a result
       store, which the macros do not provide.
     - serious
     - None in the block. Every beat carries its code block and position,
       the specification lists the input block that completes each code
       block and the coders' holding, and the integration notes pass this to
       the coders.
     - Bench: every position of every subband emitted once with its tag, and
       the completing block of every code block checked against the rule.
   * - R3
     - A 9/7 tile of 256 followed by a 5/3 tile of 512. The second tile
       starts while the first tile's last positions are still in level 1 and
       its level-2 and level-3 work is unfinished, so a single steering
       register would finish the first tile as 5/3 with 512 edges.
     - serious
     - Filter, size and edge flags travel as sideband through every level-1
       stage, and levels 2 and 3 take them from a tile marker in their input
       stream. Each stage's copy is cloned for the 32-sink limit.
     - Bench: back-to-back tiles alternating filter and size, against the
       model.
   * - R4
     - A level-2 engine of one lane is fully loaded by the interior LL1 rate
       and has no time for about 1,000 cycles of edge work a tile of 256, so
       it stalls level 1.
     - serious
     - Level 2 has two lanes and runs at about half load behind an 80-entry
       LL1 FIFO. Level 3 keeps one lane at about a quarter load.
     - Bench workload: every cycle with ``s_axis_tready`` low is accounted to
       the flush or to withheld credits, none to levels 2 or 3.
   * - R5
     - A core reset alone in mid-tile discards beats whose credits never
       return and clears credits returned during the reset, so intake is
       throttled or hangs. With a reset shared with the coders, a credit
       returned one cycle before the release is lost.
     - serious
     - ``l1_linkup`` and ``l23_linkup`` rise from a register released by the
       core reset synchroniser. Credits are ignored while they are low, and
       the receiver returns its whole depth after they rise.
     - Bench: each reset alone in mid-traffic, the receiver released a cycle
       before and a cycle after the block, and an access in the first cycle
       after each reset.
   * - R6
     - In a 512 tile, subband rows 126 to 255 of the left seam between block
       columns 3 and 4 are live at once, 130 rows against the 128 words of a
       half-tile map. Block (7, 3) overwrites rows 126 and 127 before block
       (4, 4) reads them, and levels 2 and 3 fail in the same way.
     - serious
     - Full-tile maps, with a word for every column and subband row of every
       level. They fill the macros exactly.
     - Bench: 512 tiles in both filters against the model, which checks the
       seam between the regions.
   * - R7
     - In 5/3 the LL1 stream pairs rows ``2s - 1`` and ``2s``, and in 9/7 the
       LL2 rows 12 and 13 fall in two Z blocks. An engine that lifts fixed
       even-odd pairs computes every 5/3 level-2 coefficient wrongly.
     - serious
     - The serial engines lift one sample at a time and save state after
       either parity. The specification gives the window offsets of the LL1
       and LL2 streams.
     - Bench: 5/3 tiles and 9/7 level-3 seams against the model.
   * - R8
     - The exact 9/7 column state needs five values, 104 bits rather than 96,
       and the row words and level-2 and level-3 words need 120 bits. A
       96-bit word loses exactness at every stripe.
     - serious
     - Words of 104 and 120 bits, which fit the 128-bit words and the paired
       64-bit words.
     - Bench: seams of every level in 9/7 against the model.
   * - R9
     - Two pipeline stages a step leave about 150 ps of slack in lifting
       stages and about 360 ps in scaling stages, a spread of about 210 ps
       against the 120 ps limit. A third stage in one step widens it.
     - serious
     - Each pass is cut into stages of equal delay, about nine, and the
       stage count changes only for a whole pass.
     - Stage-slack spread script after synthesis, placement and routing.
   * - R10
     - The outline arithmetic left out the keep-out (55.4% utilisation
       instead of 54%), and the 190 um macro row leaves no room for the
       default 10 um halo in an outline 198 um wide.
     - minor
     - The core is sized as cell and macro area over 0.54 plus the keep-out,
       about 200 x 160 um. Halos are set explicitly, and the level-3 pair
       has a fallback place on the south edge.
     - Floorplan check in CI.

The bench also has runs for credit starvation and APB errors, which no
finding names.

Second review
-------------

A second reading of the plan against the requirements raised six further
cases, here S1 to S6. Each was tried on the design as built, by a bench run or
a directed simulation, and the table gives the outcome.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - id
     - failing case
     - severity
     - outcome
     - covered by
   * - S1
     - In the last stripe of a bottom block, level 2 and level 3 complete
       positions faster than ``l23`` can carry them, so the LL1 FIFO of the
       plan (32 entries, most of them reserved for beats in flight) fills
       and intake stops with every credit available.
     - serious
     - Held in part and fixed. The ``l23`` port is busy for up to 320
       cycles and 34 LL1 values back up, not about 60, because the queues in
       levels 2 and 3 and the packer hold the rest. Credits still owed by the
       FIFO raise the need to 76 entries, and the FIFO now has 80.
     - Bench workload and sizes: every cycle with ``s_axis_tready`` low is
       accounted to the flush or to withheld credits.
   * - S2
     - With two lanes the lanes are full in the interior, and the extra
       positions of the bottom and right edges put the engine 128 cycles
       behind in a 9/7 tile, or cost 1,016 intake cycles if intake is held.
     - serious
     - Not built. The design has four lanes. A two-lane build needs edge
       lifting at one position a cycle, and the rule stands in the
       specification, section Level-1 latency.
     - None while two lanes are not built.
   * - S3
     - The plan admits a beat with the credit for one output beat, but a
       9/7 corner beat completes nine positions, so the rest either wait or
       overrun the coder and the LL1 FIFO.
     - serious
     - Already handled. The sequencer reserves ``l1`` credits and LL1 FIFO
       entries for every position a beat completes, and for the next beat
       before it raises ``s_axis_tready``. A receiver needs 9 credits (4 in
       5/3) for progress and 40 for full intake.
     - Bench credit starvation, and a directed run that holds the sender at
       one credit below each edge beat's need for 100 cycles.
   * - S4
     - A reset asserted asynchronously reaches the data inputs of
       synchronous-reset registers at any point of the cycle, so outputs that
       other blocks sample can go metastable.
     - serious
     - Fixed. Both reset synchronisers are plain two-stage synchronisers, so
       assertion and release are synchronous, and a reset pin must stay low
       for three cycles of its clock.
     - Bench reset run, with outputs judged from the third edge after the
       pin falls.
   * - S5
     - Input gaps move a seam read into the cycle of an earlier read's
       write-back in the same single-port macro.
     - serious
     - Partly held and fixed. Column write-backs already waited behind
       reads, but two left-seam saves two slots apart at the bottom edge
       could meet in one row hold. Left-seam words now stay in the row
       lanes until written, after reads and the column write.
     - Bench sizes run (input pauses at every phase), and assertions in the seam controller that each
       macro pair sees one access a cycle and no read passes its own
       pending write.
   * - S6
     - After a core reset in mid-tile, the tile reader still presents the
       rest of the tile without tile start, and the plan leaves its handling
       open.
     - minor
     - Already handled. After the release no tile is open, so the rest of
       the tile is accepted and dropped without credits or output until a
       beat with tile start arrives (interface specification, section
       Resets).
     - Bench reset run: a core reset in mid-tile followed by the rest of
       that tile and a new tile.


Mutants
-------

The bench catches the mutants that the sign-off draws above both bars. Three
survivors remain, and no legal input reaches them, since each changes only
redundant behaviour:

* A level-2 memory write enable stuck on during a read overwrites a seam word
  that is always written again before it is next read.
* An inverted valid of the LL2 FIFO's second entry: with no second entry the
  next-entry register mirrors the head, so level 3's pairing test fails and a
  real pair is only delayed.
* Entry 0 of the LL2 FIFO written without a push matters only when the FIFO is
  full with its head in entry 0, and the head is then served from the output
  register.

A fourth, a clock gate's test enable stuck low, shows only in scan mode and is
set aside because the functional runs hold ``scan_mode`` low.

Known weaknesses
----------------

These were found while testing and are not covered yet.

* Within one level, the order in which ``l23`` positions leave is not checked,
  only that each leaves once, exact and in time.
* The interface specification gives no largest receiver depth. The registers
  run relies on the RTL's credit counter widths (1,023 on ``l1``, 255 on
  ``l23``).
* The intake accounting of R4 allows a credit four cycles to reach
  ``s_axis_tready``, and it is paused for 1,000 cycles after each withheld
  ``l23`` credit.
* In the 512 tiles the input pauses fall only in regions 0 and 3, so that
  the right and bottom edges see full rate.
* The scan-mode reset bypass is not simulated, and the four-state reset run
  covers the functional mode only.
* The scan-shift simulation is zero-delay and drives both clocks from one
  test clock, so it shows connectivity, not shift timing or hold.
* The longer directed level-1 runs used to settle S3, S5 and S6 (545 runs of
  input gaps, credit clamps at each edge beat, receiver depths and resets at
  five points of a tile) were run outside the repository. The bench keeps
  shorter forms of the same cases.
* The S5 bound (each left-seam word written before the next save of its row
  context) rests on a worked argument and simulation, not a proof.
* A steering-register copy shares its original's D logic, which then drives
  copies spread over their sinks. The worst paths after placement end at
  such copies.
* The sign-off's rtl check fails on run r1's placed and routed netlists
  (13,774 registers' next states, six outputs and the enables of both
  level-2 macros), while equiv (final against synthesised netlist) and
  gatesim (the bench on both netlists) pass. Synthesis replaces flip-flops
  that can only hold a constant (Yosys's opt_dff and wreduce) and merges
  equal read-data registers, and the check compares registers from matching
  start states, where those RTL registers are free. Synthesis now keeps
  them (``flow/synth_keepdc.tcl``), which is not yet through a whole run.
  With it, a one-step comparison outside the sign-off still differs at the
  level-3 group plans, and until that is explained a difference between the
  netlist and the RTL in cases that the bench does not reach is not ruled
  out.
* The placer leaves some input buffers by their loads, up to 91.5 um from
  their pins, so that the board's driver takes the long wire. On r1 this put
  74 ps on ``s_axis_tvalid``, whose path ends at a level-1 clock-gate
  enable and misses setup. The stage before detailed routing
  (``flow/route_pre.tcl``) and the ECO stage move such buffers beside their
  pins; the flow's placement does not.
* The resizer leaves alone a net that case analysis holds constant. The
  functional constraints hold ``scan_mode`` at 0, so its net to 25
  clock-gate test enables kept one BUFx12 at the south edge through
  placement and both repairs, and read 475 ps of slew at SS on run r2's
  global route against the 320 ps limit. The stage before detailed routing
  frees ``scan_mode`` for its ``repair_design``; the placement and tree
  steps still do not.
* The clock-tree step can leave a clock gate's clock pin unconnected without
  an error: on run r2 one level-2 gate lost its clock there, and 109
  registers went unclocked through routing and into the sign-off. The tree
  step now mends such a gate and stops on any other unconnected clock pin.
  The tree builder dropped the same pin again in run r3, whose tree step
  mended it.
* Moving a late port register onto the net above its leaf buffer puts its
  clock pin on a trunk net. On run r2's routed block the worst of the 13
  moved registers was 62.0 ps late and saw 196.6 ps of clock slew at TT.
  The stage before detailed routing now gives the late registers of each
  leaf net a buffer of their own, fed from higher up the tree, and every
  port register of run r3 lies within 44.4 ps of the mean arrival.
* The tree builder can put a register on a trunk net beside leaf buffers.
  On run r3 one level-1 register on a slot-pipe gate's trunk saw 78.4 ps of
  clock slew at TT against 60 ps; moving the trunk's buffer to its sinks'
  centre did not mend it.
* The global route reads the level-2 column-write to seam paths about 12 ps
  better at FF than the extraction: with 10 ps of hold margin there, r2
  missed hold by 2.3 ps and r3 by 1.7 ps on two such paths.
* The sign-off's equivalence checks find no partner for some register
  copies that the clone step makes: 37 level-2 lane copies against the
  synthesised netlist and 1,149 against the RTL on run r3, which leaves 627
  and 13,073 registers downstream unproved. The cause is not known.
* The router's incremental mode costs about a full detailed route on this
  block (eco1 on r1; the clock-gate ECO on r2), so ECOs on the routed block
  are not a cheap way to close here.
* The level-1 stage-slack spread is 199.0 ps on run r1's routed block with
  the sign-off's SS extraction and propagated clocks, against 120 ps. The
  figure of 134.8 ps given before for the same block came from placement
  parasitics and ideal clocks. Run r2 reads 226.5 ps. The low stages' worst
  paths start at the sequencer's and slot pipe's select registers, behind
  other clock gates, so R9's cut of the lifting stages alone will not meet
  the limit.
* The memories' clocks come from the register tree's root level through one
  buffer each and a wire of up to about 150 um, and still arrive after the
  gated registers that write them (run r1). The resizer then stalls about
  50 ps short of hold at the write-data pins.
* Clock-gated branches of the tree are balanced only coarsely: two adjacent
  level-1 stages behind different gates were clocked 141 ps apart at SS
  before repair (run r1), and the hold repair covers the difference with
  about 10,000 delay cells.
* The register copies that equiv left without a partner all copied
  registers that hold a constant in their level-2 lane. A copy of a register
  that changes pairs. The lanes now fix those fields instead of registering
  them, and r5's placement passes equiv.
* The sign-off's rtl check leaves a single exact copy of a register that
  changes without a partner when the copy feeds its own register's next
  state (level-2 ``group_launch[1]``, runs/equiv.rst). Copies of registers
  without a reset, such as the LL1 FIFO's ``push_entry``, start from their
  own value where the RTL has X, so rtl's random runs would differ behind
  them even with the pairing mended. The clone check stands in.
* The clone step counts a register's sinks through buffers and inverters
  only. The LL1 FIFO's ``fourth_index[2]`` reached its 85 sinks through the
  read-index multiplexer, so no copy split it, and r4 missed setup there by
  10.5 ps. The FIFO now registers its row selects.
* In the ECO, the incremental global route took the wires off every net on
  a cell that the resizer tried, and three nets were open at lvs. Swaps are
  now made on the routed database by odb alone. Incremental detailed
  routing of 668 nets on this block grew by about 2.5 GB a minute at 6
  threads, so an ECO that needs new wires is not yet affordable here.
* The scan chains were stitched by location before the tree existed, and
  17,128 of r4's 22,359 hold misses after the tree were scan inputs fed from
  another clock branch. r4's record counted 7,652 hold insertions, which
  left 19,254 delay cells in the database. The tree step now restitches the
  chains.
* The resizer's count of inserted hold buffers is not a count of cells: r4's
  7,652 insertions left 19,254 delay cells, and the tree step's 1,556 on r4's
  placement left 5,801. Runs are compared by the delay cells in the database
  (r5f: 6,579).
* The placement decides which level-1 stage gets a slow path: r5 and r5f
  differ only in the LL1 FIFO, yet r5f's p14 and p25 read 57.0 and 70.1 ps
  against r5's 156.5 and 177.8 ps. The placement's repair now holds the
  stage inputs to a floor of 110 ps.
* The bench never pops the LL2 FIFO twice in one cycle, so that path of the
  FIFO is checked only by a bounded equivalence run at depth 8 outside the
  repository.
* The hold repair before detailed routing stops short of its 16 ps margin at
  FF on the new RTL: +6.5 ps after one round on r5f and +5.9 ps after two on
  r5f-vp, where r4 reached +14.6 ps. With the global route reading about 12
  ps better than the extraction, such a block would miss hold after routing
  and need an ECO with new wires, which this block cannot yet afford.
* The repair loop before detailed routing passed ``worst_slack``, which is
  already in picoseconds, through ``time_sta_ui``, so it ended after one
  round whenever nothing was negative, and r5f-vp's second round ran only
  because setup was. The loop now reads the figure as it is, and hold is
  repaired after setup, whose unbuffering had taken back hold buffers.
* The repairs before detailed routing judge their new and changed nets on
  an estimate that the global route then corrects by far more than the
  margins allow for. In the closing run's second round setup read +28.7 ps
  and FF hold +16.0 ps on the repair's estimate and +6.0 and +7.9 ps once
  the nets were globally routed. Repairing hold to 20 ps instead of 16 ps
  found 22,145 endpoints under it against 4,357, so raising the margin is no
  remedy.
* After threshold swaps made by odb or ``replace_cell``, OpenSTA's
  incremental worst slack kept a setup miss of -593.4 ps at SS that no path
  had (r4e). The ECO's hold swaps now have arrivals and delays found again in
  full before any decision reads the worst slack.
* The timing models' clock-to-output arcs miss by up to 5.5 ps where an
  output buffer sits far from its pin (``l1_data[1]``, 2.3 kOhm of wire on
  r4e), and the models carry no on-chip-variation derate
  (runs/views.rst).
* The ECO stage judges hold with the ``func`` SDC and ``scan_en`` free. On
  c1's routed block it read -10.7 ps at FF at a scan input where the
  sign-off's ``shift`` mode reads no miss, added a buffer and sent 3,351
  nets to an incremental detailed route, which was stopped. Until it judges
  each mode as the sign-off does, ``make signoff`` cannot finish on this
  block.
* The memories stay on the register tree's root level. On c1 the worst
  hold skew of ``clk``, -119.5 ps, runs from a level-3 memory's clock to a
  level-3 register.
* The ECO stage moved a leaf clock buffer whose clock-pin slew at SS was
  over its own margin of 55 ps while the sign-off read 58.2 ps at TT
  against 60, a change that needs the incremental detailed route. It now
  moves or adds cells only where the sign-off's run on the routed block
  fails slack, clocks or electrical, and it takes shift paths as the
  sign-off's ``shift`` mode does only through that run: the flow's timer
  can't time a clock gate whose SE is held high. Neither change has run on
  a routed block (runs/c2.rst).
* A sampler of the router's memory looked for the process name
  ``openroad`` while the router runs as ``openroad.bin``, and read zero
  through c2 without failing.
* The CI flow's gate on constraints that match nothing grepped the
  floorplan log with ``! grep``, which passes when the log is missing. It
  now fails first on a missing or empty log (seen with a stand-in flow,
  runs/ci.rst).
* The ECO's swap step read each line of its swap list as a Tcl list, which
  strips the escaped brackets of a flop's name (``p09_d1\[6\]``), so the
  closing run c3 stopped there after its 43 swaps had been chosen. No
  earlier swap list had held an escaped name, and no test of the step
  used one. The step now reads each line as words (runs/c3.rst).
* The views of c3 were made from the routed run's extraction while the
  full run's was being written; they differ only in the swapped cells'
  names in comments, and the power and IR report was made again from the
  full run.
* Three rows of ``runs/runs.csv`` (r4-timing, r5f-route, c1-pre20) held
  commas in their unquoted notes, so a CSV reader split them into 12 or 13
  fields against the header's 11. Their notes are now quoted, and every row
  reads 11 fields (Python's ``csv`` module).
