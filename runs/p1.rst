p1: level-1 selects decoded a stage ahead
=========================================

Synthesis and timing-driven placement (``make place``) in a worktree of
branch ``issue2-stages`` at commit bb989ec, with the outline frozen in
``flow/config.mk``, then ``make stage-spread`` (placement parasitics, ideal
clocks), the placed report and the floorplan check. Commit b93f1ec after it
passes the row lanes' pick values as separate arguments, which Icarus
Verilog needs for ``make reset-x``. It is the same logic, but synthesis
builds it in 136,149 cells and 28,693 um2 of Yosys chip area against
bb989ec's 136,602 cells and 28,754 um2, so the figures below are bb989ec's.
The figures before the change are run r2's placement (a46a9c0, RTL of
59960f0), read again in the same way. It reads a spread of 195.7 ps, where
run t5's netlist, before synthesis kept the constant flip-flops, read 170.9
ps.

Cause
-----

On r2's placement the worst paths into the low stages were control, not
lifting arithmetic:

* p02 (65.5 ps): stage 1's filter bit, through its 16 loads and the
  tail-pair mask, into the masks of the step-1 tree.
* p01 (87.7 ps): ``s_axis_tvalid`` through the tile-start decode into the
  copies of stage 1's filter bit.
* p23, p17 and p20 (132.5, 182.2, 191.1 ps): the row lanes' compare of a
  pair with the pair ahead, made in the stage that uses it.
* p13 and p14 (139.2, 142.7 ps): the restore bank, decoded from p13's row
  bit and filter, steering 240 bits into both row lanes.
* p09 (175.0 ps): ``column_restore`` (23 loads) through a three-level mux.

Fix
---

A stage register holds its pair until the next valid pair arrives, so the
pair ahead of a pair entering stage N is the one that stands in stage N as
it enters. Every select that compared a pair with the pair ahead is
therefore decoded one stage early and registered one-hot with the pair: the
row lanes' operand selects at stages 13, 16, 19 and 22, with the row
context, and the column lanes' step-4 operand at stage 8. The restore bank
is registered as the pair enters stage 13. Stage 1's filter bit is the
sequencer's ``tile_filter97``, which loads the port bit at the edge that
starts a tile and equals the stage's own copy whenever a pair is in the
stage, and the tail pair's even sample is zeroed as stage 1 registers it.
No stage was added or removed. The bench prints the same figures before and
after::

    FIGURE l1_latency 28
    FIGURE l1_latency_max 36
    FIGURE tile256_cycles 16888
    FIGURE lanes 4

``signoff`` on lock, design, bench, coverage and mutants passes at bb989ec
and at b93f1ec, and ``make reset-x`` passes at b93f1ec. The mutants caught
30 of 30 over all modules and 17 of 20 in control logic (18 of 20 at
1cc1f0d). The new draw adds a third survivor, the inverted valid of the LL2
FIFO's second entry. All three are among the survivors that the design
review lists as unreachable by any legal input.

Result
------

.. list-table:: worst setup slack at D pins of each stage, placement
   :header-rows: 1

   * - stage
     - r2 (ps)
     - p1 (ps)
   * - p01
     - 87.7
     - 131.3
   * - p02
     - 65.5
     - 157.3
   * - p03
     - 255.3
     - 225.0
   * - p04
     - 246.5
     - 212.8
   * - p05
     - 188.3
     - 167.3
   * - p06
     - 231.4
     - 215.4
   * - p07
     - 229.1
     - 217.7
   * - p08
     - 220.1
     - 184.8
   * - p09
     - 175.0
     - 239.8
   * - p10
     - 225.4
     - 214.8
   * - p11
     - 212.7
     - 128.6
   * - p12
     - 229.1
     - 197.1
   * - p13
     - 139.2
     - 119.1
   * - p14
     - 142.7
     - 151.8
   * - p15
     - 225.1
     - 114.7
   * - p16
     - 193.8
     - 140.6
   * - p17
     - 182.2
     - 201.8
   * - p18
     - 241.4
     - 226.4
   * - p19
     - 191.4
     - 160.6
   * - p20
     - 191.1
     - 174.8
   * - p21
     - 231.3
     - 221.6
   * - p22
     - 261.2
     - 201.6
   * - p23
     - 132.5
     - 243.0
   * - p24
     - 241.8
     - 195.6
   * - p25
     - 218.1
     - 181.6
   * - p26
     - 183.3
     - 120.3
   * - p27
     - 174.7
     - 130.9
   * - p28
     - 248.2
     - 213.9

``make stage-spread`` on p1's placement::

    stage spread: FAIL, 128.3 ps over 28 stages, limit 120 ps

The low stages now end data paths: p15 (114.7 ps) at a pre-add fed by
``p14_even`` over a 22 fF net, p13, p26 and p27 (119.1, 120.3, 130.9 ps) in
the scalings, p11 (128.6 ps) at stage 10's filter bit into the step-4 tree,
and p01 (131.3 ps) at the slot decode from ``extension_left``. The same
logic read 110 ps better on r2's placement (p15 at 225.1 ps), so part of
what is left is placement.

The placed report reads setup -112.8 ps WNS and -5.5 ns TNS at SS
(r2's placement: -85.9 ps and -4.8 ns). The 20 worst endpoints are copies
of level-2 and level-3 steering registers (``u_seam.store_slot``,
``dispatch_op``), none in level 1::

    u_level23.u_level2.u_seam.store_slot[1]$_SDFF_PP0__clone15/D  825.1  938.0 -112.8 (VIOLATED)
    u_level23.u_level3.dispatch_op[30]$_DFF_P__clone13/D          824.1  920.5  -96.5 (VIOLATED)

The floorplan check passes with 53.7% utilisation after placement (21,245
um2 of cells and 9,831 um2 of macros over 57,863 um2), and the floorplan
step computes 53.8% for the frozen core from the new netlist's 21,319.5 um2
of cells.

Steering copies with a D gate of their own
------------------------------------------

Yosys merges equal registers, even with ``keep``, so copies cannot be
written in the RTL. A trial in the clone step gave each copy its own copy
of the single gate that drove the original's D. p1's first placement (RTL
of 1cc1f0d) ran its resize step with the trial in place and read -135.4 ps
WNS and -9.5 ns TNS (stage spread 163.0 ps). The same global placement,
resized again with the committed clone step, read -87.1 ps and -3.2 ns.
The copied gates load their own inputs across the copies' spread, which is
the likely cause. The trial was dropped.

Not run
-------

b93f1ec was placed at the end of the session (variant ``synthcheck``) and
read a stage spread of 120.7 ps, but every stage lower (p26 75.1 ps, p14
78.6 ps, p15 195.8 ps), and setup -217.5 ps WNS and -14.3 ns TNS at level-2
``u_seam.store_slot`` copies. Its paths were not examined, and the floorplan
check was not run on it. The clock tree, routing, the sign-off's stage
spread on extracted parasitics with propagated clocks, gatesim, equiv and
the rest of ``signoff``, the scan shift, SLVT share and steering fanout
checks were not run. The placed WNS misses the -44 ps aimed at, and the
spread misses 120 ps.

Decision
--------

The change is not merged into main. It moves level 1's low stages up, but
the spread still misses 120 ps, placed setup is worse than on r2's
placement (-112.8 against -85.9 ps), and a second synthesis of the same
logic placed at -217.5 ps. Its commits were on branch ``issue2-stages``,
which did not land with the repository. Run r3 and main keep the RTL of
59960f0.

On main's RTL
-------------

The change was made again from this record on main's RTL (that of 59960f0),
in commit 3f34dbc on branch ``wip-stages``. The row lanes register their
operand selects at stages 13, 16, 19 and 22 as the pair enters, decoded
from the slot of the stage before and the slot that stands in the stage.
Each select is one-hot over the restore value, the pair ahead and the
history of the four row contexts, and the pick takes the values as separate
arguments. At stages 19 and 22 the restore value is still read from the
restore registers by the pair's own row context. The column lanes register
the step-4 select one-hot at stage 8, the seam controller registers the
restore bank as the pair enters stage 13, and stage 1 runs on
``tile_filter97`` with the tail pair's even sample zeroed as stage 1
registers it.

At 3f34dbc ``make lint``, ``make vectors-check`` and ``make reset-x`` pass.
``make bench`` passes its five runs, and each run's log equals that of main
(86efbe1) apart from the simulator's wall and CPU times::

    FIGURE l1_latency 28
    FIGURE l1_latency_max 36
    FIGURE tile256_cycles 16888
    FIGURE lanes 4

``signoff`` on lock, design, bench, coverage and mutants (two threads)
passes all five::

    PASS  coverage     3 of 3 items passed, 128 s
    PASS  mutants      2 of 2 items passed, 954 s
    SIGNOFF PARTIAL dwt (not signed off): 5 passed; not run: gatesim, size, ...

Coverage reads 100% of 1,438 lines and 584 of 587 branches (99.5%). The
mutants caught 30 of 30 over all modules and 17 of 20 in control logic,
against main's 18 of 20. The three survivors are the three that the
design review lists as unreachable by any legal input: the level-2 seam's
write enable stuck at 1, entry 0 of the LL2 FIFO written without a push,
and the inverted next valid of the LL2 FIFO.

``make synth THREADS=2`` (``synth_stat.txt``):

.. list-table:: synthesis
   :header-rows: 1

   * - netlist
     - cells
     - flip-flops
   * - main (r4)
     - 138,560
     - 30,042
   * - 3f34dbc
     - 138,322
     - 30,094

The new select registers are 55 flip-flops (24 in each row lane, 3 in each
column lane and the restore bank), which synthesis keeps apart for each
lane.

Placement, ``make stage-spread``, the placed report, the floorplan check
and every later stage were not run on 3f34dbc. Its stage spread is
therefore not known, and p1's 128.3 ps was read before the placement's
setup repair existed.
