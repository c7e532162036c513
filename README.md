# Bauska-DWT

Bauska-DWT computes three levels of the forward two-dimensional wavelet
transform of JPEG 2000 tiles, 256 or 512 samples square, with the 5/3 or the
9/7 filter chosen for each tile. It takes tiles as 2x2 quads on an
AXI4-Stream input in nested Z order of 64x64 blocks and sends level-1
coefficients on `l1` and level-2 and level-3 coefficients on `l23`, as
32x32 code blocks with credits. Level 1 runs in four lifting lanes, levels 2
and 3 in serial engines, and the seam state between blocks is held in eight
single-port SRAM macros. It is one flat ASAP7 block, `dwt`, clocked at
1.125 GHz (888 ps), with a register file on a 100 MHz APB clock.

<img src="runs/layout.png" alt="routed block, run r1: the memory row on the north edge, the keep-out in the south-east corner" width="480">

The documents are in `doc/`: the specification, the interface specification
(the contract at the ports), the integration notes and the design review.
`model/` holds the reference model, which decides every coefficient.

## Status

The RTL is frozen at the RTL of commit 59960f0. The outline comes from its
scan netlist as synthesis now builds it, with constant flip-flops kept:
273.240 x 218.700 um (59,758 um2 of die, a46a9c0). The RTL figures come
from that RTL, and the flow figures from the runs named beside each figure
(records in `runs/`). Run r1 is `make signoff` in a worktree at 1128557, on
the frozen RTL and the first freeze outline (271.134 x 217.080 um), routed
to GDS; its full `signoff` run was made from the checkout at 2678ef8 on
r1's database. Nothing is signed off: only the verdict SIGNOFF PASS signs
the block off.

The full `signoff` run on r1 ended `SIGNOFF FAIL dwt (not signed off): 23
passed; failed: rtl, slack, clocks, electrical; open: goals`
(runs/r1.rst, figures in `runs/signoff.csv`). Each failure now has its row
in `signoff/pending`.

Closed:

* The RTL is complete at full size with four lanes and matches the reference
  model coefficient for coefficient in both filters and both tile sizes. All
  five bench runs pass, with the interior latency 28 cycles for every
  interior coefficient and at most 36 for any.
* `signoff` passes lock, design, bench, coverage (100% of lines, 99.5% of
  branches) and mutants (30 of 30, and 18 of 20 in control logic), and CI
  runs them with the flow through placement, the early sign-off and the
  floorplan check. CI passed through `.ci/run` at a46a9c0 (49 minutes at 3
  threads, runs/ci.rst); later commits change records, documents and the
  ECO scripts only.
* On r1's routed block `signoff` passes size, structure, crossings, equiv,
  gatesim (synthesised and final netlists), placement, grid, macros, routing
  (no open, short or rule violation, nothing above M7), lvs, drc (on the
  124 windows it draws), parasitics, corners, power (125 mW on the workload
  at TT), ir (1.7% drop), sdc, constrained and exceptions.
* The floorplan of the plan is built and checked: outline at 54% utilisation
  plus the keep-out at 1.25:1, the memories in facing pairs along the north
  edge, pins by interface and edge, the keep-out as a placement blockage and
  an M1 to M4 routing blockage, and a grid up to M9 (run t2-place compared it
  with a south row).
* Scan: nine chains stitched by location, steering registers cloned to 32
  sinks, and a netlist simulation shifts a pattern through every chain of
  r1's routed netlist.
* Hold closes at this size: the tree step repairs shift paths too, with the
  HB delay cells, and clocks the memories from the root level of the
  register tree. On r1's routed block one input-port path misses (below).
* The sign-off's rtl failure is traced to synthesis, which replaced
  flip-flops that can only hold a constant (runs/rtl-check.rst). Synthesis
  now keeps them (`flow/synth_keepdc.tcl`), and the rtl check passes on the
  synthesised scan netlist with it. No routed block has it yet.

Open:

* rtl: r1's netlist predates the synthesis change, so the check fails there.
  A new run from synthesis is needed. Run r2 (`make signoff` at a46a9c0)
  reached global route this session with no overflow (20% of the routing
  resource); its repair met hold within the 10 ps margin with 1,968 cells
  and left setup at -23.6 ps at one clock-gate enable fed from
  `s_axis_tvalid`. Its detailed route was stopped to leave memory to the
  ECO's route; `make signoff` in its build folder goes on from the saved
  global route.
* slack, electrical and clocks on r1: setup at SS misses by 37.2 ps at 8
  endpoints, hold by 16.0 ps at one port path (`scan_in[1]`), 87 pins are
  over the 320 ps slew limit, one port register is clocked 75.8 ps after
  the mean arrival, and 8 clock pins have 64.6 ps of slew at TT against
  60 ps. `make eco` on r1's block (runs/eco1.rst) buffers the
  slow nets, moves the late port registers and two leaf clock buffers, and
  repairs with the sign-off's extractions; its own timer then read setup
  -2.6 ps (one clock-gate enable fed from `s_axis_tvalid`) and hold met.
  Its incremental detailed route stops at pins without an access point
  (DRT-1231) on nets it did not touch: three times in the first pass, and,
  once one such flop was named, in the third pass at another. The ECO's
  result is not routed and `signoff` has not judged it.
* The level-1 stage-slack spread is 134.8 ps on r1's routed block (170.9 ps
  at placement) against 120 ps. R9's equal-delay cut of the level-1 stages
  is an RTL change, which the freeze admits with this report as its reason.
* Setup after placement is -57.0 ps (runs t5, r1) against about -44 ps.
* The tile of 256 enters in 16,888 cycles, not 16,384, and the goal of tile
  cycles times lanes (65,536) is missed at 67,552. The flush at the right
  and bottom edges is needed at four lanes, and two lanes are not built.
* The block has 134,805 cells after synthesis (138,560 with the constant
  flip-flops kept) against the plan's 48,000 placed instances.

`signoff/pending` lists every open item with its figure and cause.

## Targets

| target | required | measured | source |
|---|---|---|---|
| clock `clk` | 888 ps at SS | setup WNS -37.2 ps on the routed block (8 endpoints); -57.0 ps placed | run r1 (signoff slack), runs t5, r1 |
| hold | met at SS and FF | met but at one endpoint from `scan_in[1]`: -16.0 ps at SS, -12.4 ps at FF | run r1 (signoff slack) |
| level-1 latency, interior | equal for every coefficient | 28 cycles, every interior coefficient | bench `workload` |
| level-1 latency, largest | 36 cycles | 36 cycles | bench, every run |
| 9/7 tile of 256, first to last beat | 16,384 cycles | 16,888 cycles | bench `workload` |
| tile cycles times lanes | 65,536 at most | 67,552 | bench `workload` |
| placed instances | about 48,000 | 134,805 cells after synthesis; 162,923 placed on the routed block | runs t4, r1 |
| utilisation and outline | 54%, 1.25:1 | 54.0% at the floorplan and 54.3% after placement, 1.249:1 (273.240 x 218.700 um) | floorplan check, r2 and CI at a46a9c0 |
| level-1 stage-slack spread | 120 ps at most | 134.8 ps routed, 170.9 ps placed | `make stage-spread`, runs r1, t5 |
| SLVT share | 35% at most | 7.3% of the routed block's cells | `make vt-share`, run r1 |
| steering-register fanout | 32 sinks at most | none over 32 on the routed block | `make steering-fanout`, run r1 |
| router violations | none | none; 852,985 um of wire, none above M7 | run r1 (signoff routing) |
| static IR drop | 3% at most | 1.7% (11.9 mV on VSS, 10.5 mV on VDD) | run r1 (signoff ir) |
| power | | 125 mW on the workload at TT, 44.5 mW of it in the memories | run r1 (signoff power) |

## Tools

The project needs `signoff`, the sign-off command of this design
environment, which judges everything built here. Only its verdict SIGNOFF
PASS signs the block off, and no project script stands in for one of its
checks. The rest is OpenROAD-flow-scripts with the asap7 platform (in
`$FLOW_HOME`), OpenROAD, Yosys with its slang front end, Verilator, Icarus
Verilog, KLayout and Python 3.

## Building and testing

| command | what it does |
|---|---|
| `make test` | the CI test: lint, the vectors against the model, the four-state reset simulation, `signoff` on lock, design, bench, coverage and mutants, the flow through placement and its repair with its gates (unconstrained endpoints, unmatched constraints, misplaced memories, floating supplies), `signoff run --early` on the placed database and the floorplan check |
| `make bench` | the bench alone, one line a run |
| `make place` | synthesis, floorplan and placement, with the placed report |
| `make signoff` | the block from the RTL to GDS, then the full `signoff` run and the project's own checks |
| `make views` | the hand-off views: GDS, LEF, netlist, SDC, parasitics and a timing model a corner |
| `make reports` | timing of the final database in both modes at SS and FF, one corner a session with the sign-off's extraction read before the constraints, as the sign-off reads them |
| `make eco` | the ECO stage on the routed block as the flow variant `eco`: buffer trees for nets over the slew limit, late port registers and far leaf clock buffers moved, input buffers moved beside their pins, hold and setup repair with the sign-off's extractions (`flow/eco.tcl`), then `make eco-route` (`flow/eco_route.tcl`: detailed route, fill, final report and GDS, with `ECO_NO_ACCESS` naming cells whose pins the incremental router stops at); `signoff run signoff/dwt.toml -D variant=eco` judges it |
| `make hold-profile` | hold misses of a database with a built tree, by endpoint kind, with the worst path of each |
| `make picture` | the routed layout as a small PNG (`runs/layout.png`), scaled from the routing view that the flow's final report saves |
| `make scan-shift`, `reset-x`, `vt-share`, `steering-fanout`, `stage-spread`, `floorplan-check` | the project's own checks, each on the placed database by default |

`make` reads `THREADS` (4 by default) for every tool. Results go to
`build/`. Runs and their records are in `runs/`.
