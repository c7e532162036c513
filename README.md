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

<img src="runs/layout.png" alt="routed block, run r2: the memory row on the north edge, the keep-out in the south-east corner" width="480">

The documents are in `doc/`: the specification, the interface specification
(the contract at the ports), the integration notes and the design review.
`model/` holds the reference model, which decides every coefficient.

## Status

The RTL is frozen at the RTL of commit 59960f0. The outline comes from its
scan netlist as synthesis now builds it, with constant flip-flops kept:
273.240 x 218.700 um (59,758 um2 of die, a46a9c0). The RTL figures come
from that RTL, and the flow figures from the runs named beside each figure
(records in `runs/`). Nothing is signed off: only the verdict SIGNOFF PASS
signs the block off.

Run r2 is the current block: `make signoff` in a worktree, synthesis to
global route at a46a9c0 and from detailed routing on at 12ec629, routed to
GDS with no router violation (runs/r2.rst). Its full `signoff` run ended
`SIGNOFF FAIL dwt (not signed off): 16 passed; failed: gatesim, equiv,
structure, crossings, power, ir, electrical, constrained; open: rtl, slack,
clocks, goals` (figures in `runs/signoff.csv`); electrical fails only on a
stale pending row, since removed. One defect explains eight of them: the
clock-tree step left one clock gate's clock pin unconnected, so 109 level-2 registers take no clock. The tree step
now mends and checks this (`flow/clock.tcl`). `make eco-clock` puts the gate
on its neighbour's clock net in r2's routed block, but its detailed route
went through the whole block like a full route (10% after 4 minutes,
18.5 GB), so it was stopped and the ECO is not routed or judged. The next
run from the tree step takes the fix.

Closed:

* The RTL is complete at full size with four lanes and matches the reference
  model coefficient for coefficient in both filters and both tile sizes. All
  five bench runs pass, with the interior latency 28 cycles for every
  interior coefficient and at most 36 for any.
* `signoff` passes lock, design, bench, coverage (100% of lines, 99.5% of
  branches) and mutants (30 of 30, and 18 of 20 in control logic), and CI
  runs them with the flow through placement, the early sign-off and the
  floorplan check. CI passed through `.ci/run` at 64dea8a (39 minutes at 12
  threads, runs/ci.rst); later commits change the README, records, pending rows and flow comments only.
* On r2's routed block `signoff` passes size, placement, grid, macros, lvs,
  drc, parasitics, corners, exceptions and sdc, and electrical's items: no
  pin over the slew or capacitance limit (r1 had 87).
* Repairs before detailed routing (`flow/route_pre.tcl`): slew with margins,
  with `scan_mode` freed from case analysis, which had hidden its 475 ps net
  from the resizer; far leaf clock buffers and input buffers moved; timing
  repaired on the moved cells' global route. r2's setup miss at SS is
  12.5 ps at 8 endpoints (r1: 37.2 ps) and hold 2.3 ps at one (r1: 16.0 ps).
* `make reports` now reads each corner alone with the extraction before the
  constraints, and on r1 equals the sign-off's setup and hold.
* The floorplan of the plan is built and checked: outline at 54% utilisation
  plus the keep-out at 1.25:1, the memories in facing pairs along the north
  edge, pins by interface and edge, the keep-out as a placement blockage and
  an M1 to M4 routing blockage, and a grid up to M9 (run t2-place compared it
  with a south row).
* Scan: nine chains stitched by location, steering registers cloned to 32
  sinks, and a netlist simulation shifts a pattern through every chain of
  r1's routed netlist.

Open:

* r2's unclocked clock gate (above): structure, crossings, equiv, gatesim,
  constrained and rtl fail on it, and power and ir, whose activity comes
  from the workload on the final netlist. rtl also lists the level-2
  memories' `ce_in`, not yet explained.
* slack on r2: setup -12.5 ps at SS (LL1 FIFO `fourth_index`), hold -2.3 ps
  at FF (level-2 column write to the seam write value).
* clocks on r2: the 13 port registers that the stage before detailed
  routing moved onto the net above their leaf sit on a long trunk net;
  the worst is 62.0 ps after the mean arrival (limit 44.4 ps) with 196.6 ps
  of clock slew at TT (limit 60 ps). A leaf buffer of its own for each is
  the next change; the move is still in `flow/repairs.tcl`.
* The level-1 stage-slack spread is 226.5 ps on r2's routed block and
  199.0 ps on r1's, with the sign-off's extraction and propagated clocks,
  against 120 ps (the 134.8 ps given before for r1 came from placement
  parasitics and ideal clocks). The worst low stages end paths from the sequencer's and slot pipe's selects, behind
  other clock gates; R9's cut of the lifting stages alone will not meet it.
* Setup after placement is -57.0 ps (runs t5, r1) against about -44 ps.
* The tile of 256 enters in 16,888 cycles, not 16,384, and the goal of tile
  cycles times lanes (65,536) is missed at 67,552. The flush at the right
  and bottom edges is needed at four lanes, and two lanes are not built.
* The block has 138,552 cells after synthesis (r2) against the plan's
  48,000 placed instances.

`signoff/pending` lists every open item with its figure and cause.

## Targets

| target | required | measured | source |
|---|---|---|---|
| clock `clk` | 888 ps at SS | setup WNS -12.5 ps on the routed block (8 endpoints; 109 registers untimed there); -57.0 ps placed | run r2 (signoff slack), runs t5, r1 |
| hold | met at SS and FF | met but at one endpoint: -2.3 ps at FF | run r2 (signoff slack) |
| level-1 latency, interior | equal for every coefficient | 28 cycles, every interior coefficient | bench `workload` |
| level-1 latency, largest | 36 cycles | 36 cycles | bench, every run |
| 9/7 tile of 256, first to last beat | 16,384 cycles | 16,888 cycles | bench `workload` |
| tile cycles times lanes | 65,536 at most | 67,552 | bench `workload` |
| placed instances | about 48,000 | 138,552 cells after synthesis (r2); 162,923 placed on r1's routed block | runs r2 (signoff record), r1 |
| utilisation and outline | 54%, 1.25:1 | 54.0% at the floorplan and 54.3% after placement, 1.249:1 (273.240 x 218.700 um) | floorplan check, r2 and CI at a46a9c0 |
| level-1 stage-slack spread | 120 ps at most | 226.5 ps routed (sign-off extraction, propagated clocks; r1: 199.0 ps), 170.9 ps placed | `make stage-spread`, runs r2, r1, t5 |
| SLVT share | 35% at most | 7.3% of r1's routed block's cells (not run on r2) | `make vt-share`, run r1 |
| steering-register fanout | 32 sinks at most | none over 32 on r1's routed block (not run on r2) | `make steering-fanout`, run r1 |
| router violations | none | none; 875,679 um of wire, none above M7 | run r2 (signoff routing) |
| static IR drop | 3% at most | 1.7% (11.9 mV on VSS, 10.5 mV on VDD) on r1; not computed on r2 (its activity run fails) | run r1 (signoff ir) |
| power | | 125 mW on the workload at TT, 44.5 mW of it in the memories, on r1; not computed on r2 | run r1 (signoff power) |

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
| `make eco-clock` | the ECO variant `eco` for clock gates that the tree builder left without a clock: each goes on its nearest gate's clock net (`flow/eco_clock.tcl`), then `make eco-route` |
| `make eco` | the ECO stage on the routed block as the flow variant `eco`: buffer trees for nets over the slew limit, late port registers and far leaf clock buffers moved, input buffers moved beside their pins, hold and setup repair with the sign-off's extractions (`flow/eco.tcl`), then `make eco-route` (`flow/eco_route.tcl`: detailed route, fill, final report and GDS, with `ECO_NO_ACCESS` naming cells whose pins the incremental router stops at); `signoff run signoff/dwt.toml -D variant=eco` judges it |
| `make hold-profile` | hold misses of a database with a built tree, by endpoint kind, with the worst path of each |
| `make picture` | the routed layout as a small PNG (`runs/layout.png`), scaled from the routing view that the flow's final report saves |
| `make scan-shift`, `reset-x`, `vt-share`, `steering-fanout`, `stage-spread`, `floorplan-check` | the project's own checks, each on the placed database by default |

`make` reads `THREADS` (4 by default) for every tool. Results go to
`build/`. Runs and their records are in `runs/`.
