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

<img src="runs/layout.png" alt="routed block, run r4: the memory row on the north edge, the keep-out in the south-east corner" width="480">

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

Run r3 is the last block judged by a full sign-off run (runs/r3.rst): r2's synthesis and placement, the
tree step and global route at 3ba5a57, and detailed routing and finish at
f0e50dd, routed to GDS with no router violation. Its full
`signoff` run at 82012fc, with the pending rows written for r3, ended
`SIGNOFF OPEN dwt (not signed off): 23 passed; open: equiv, rtl, slack,
clocks, goals` (figures in `runs/signoff.csv`). The first run at f0e50dd
had also failed gatesim, structure, crossings, power, ir and constrained,
but only on their pending rows, written for r2's unclocked clock gate: the
tree step mended the gate this time, and those checks pass every item.

Run r4 (runs/r4.rst) builds the block again from the RTL on a new machine,
with three changes to the flow: setup repaired on the placement, a leaf
buffer of its own for a register that the tree builder leaves on a trunk
net, and hold repaired to 16 ps before detailed routing. The stage before
detailed routing left setup +15.3 ps at SS and hold +14.6 ps at FF on the
global route, and r4 is routed to GDS at 955779b with no router violation
(885,038 um; the picture above). Only `signoff`'s slack and clocks checks
ran on it in this session (`--only slack,clocks`): hold is met at every
corner in both modes, and setup at SS misses by 10.5 ps at 4 endpoints
from the LL1 FIFO's `fourth_index[2]` (runs/r4.rst); clocks passes every item (clock-pin slew and port skew),
and failed only on r3's pending row, now removed. The full
sign-off run and the project's own checks were not run on r4, so the
figures below are r3's unless they name r4.

Closed:

* The RTL is complete at full size with four lanes and matches the reference
  model coefficient for coefficient in both filters and both tile sizes. All
  five bench runs pass, with the interior latency 28 cycles for every
  interior coefficient and at most 36 for any.
* `signoff` passes lock, design, bench, coverage (100% of lines, 99.5% of
  branches) and mutants (30 of 30, and 18 of 20 in control logic), and CI
  runs them with the flow through global placement, the early sign-off and
  the floorplan check. CI passed through `.ci/run` at 75d2c56 in 23
  minutes at 3 threads, where the flow through the resizer stage had taken
  52 at 6f077a6 (runs/ci.rst).
* On r4's routed block `signoff` clocks passes every item: the registers
  that the tree builder left on trunk nets have leaf buffers of their own,
  and r3's clock pin at 78.4 ps of slew is gone. Hold is met at every
  corner in both modes.
* On r3's routed block `signoff` passes every item of size, placement,
  structure, grid, macros, lvs, drc, routing, parasitics, corners, electrical,
  crossings, gatesim, power, ir, constrained, exceptions and sdc. Setup is
  met at every corner, and every port register lies within 44.4 ps of the
  mean clock arrival.
* Setup after placement: the placement stage repairs setup after detailed
  placement (`flow/place_repair.tcl`). r4's placement reads +11.3 ps WNS
  and no negative slack at SS with ideal clocks, where the same placement
  read -85.9 ps and -4.80 ns before the repair (r2's placement, which r3
  uses, read the same -85.9 ps), against the -44 ps aimed at.
* Repairs before detailed routing (`flow/route_pre.tcl`): slew with margins,
  with `scan_mode` freed from case analysis; late port registers clocked
  from higher up the tree by a leaf buffer of their own, in two passes; far
  leaf clock buffers and input buffers moved; hold and setup repaired on the
  moved cells' global route, setup to a 15 ps margin.
* The tree builder left the same clock gate without a clock in r2 and r3.
  The tree step now mends such a gate, as it did in r3, and stops on any
  other unconnected clock pin.
* On r3's routed block the project's own checks pass the SLVT share (9.7% of
  163,386 cells), the steering fanout (none over 32 sinks) and the scan
  shift (nine chains, 31,228 flops), and the floorplan check passes (53.9%
  utilisation).
* `make reports` reads each corner alone with the extraction before the
  constraints, and on r1 equals the sign-off's setup and hold.
* The floorplan of the plan is built and checked: outline at 54% utilisation
  plus the keep-out at 1.25:1, the memories in facing pairs along the north
  edge, pins by interface and edge, the keep-out as a placement blockage and
  an M1 to M4 routing blockage, and a grid up to M9 (run t2-place compared it
  with a south row).

Open:

* slack on r4: setup at SS misses by 10.5 ps at 4 endpoints from the LL1
  FIFO's `fourth_index[2]`, which the global route had read at +15.3 ps;
  hold is met (r3 missed hold by 1.7 ps at FF). An ECO on the routed block
  is next.
* equiv on r3: 627 of 31,269 registers of level 2 are not proved equal to
  the synthesised netlist. 37 copies of level-2 lane registers that the
  clone step made have no partner there, and the registers they feed are
  not proved. gatesim passes on the final netlist. r4's placement reads
  the same, so the clone step is the cause; the 37 copy registers that
  hold a constant in their lane (read from the RTL, runs/r4.rst).
* rtl on r3: 13,073 of 30,911 registers' next states and both level-2
  memories' `ce_in` are not proved equal to the RTL. 1,149 register copies
  and 83 level-2 and level-3 state registers have no partner. The unclocked
  gate of r2 was not the cause. r4's placement reads the same 13,073, and
  the floorplan database before the clone step passed, so the copies are
  the cause; renaming them changed nothing.
* The level-1 stage-slack spread is 204.2 ps on r3's routed block with the
  sign-off's extraction and propagated clocks (p02 at 46.4 ps, p22 at
  250.6 ps), against 120 ps, and 196.7 ps on r4's placement. A change that
  decodes level 1's selects a stage earlier (run p1) read 128.3 ps at
  placement against 195.7 ps on r2's placement, but placed setup got worse
  (-112.8 ps against -85.9 ps, before the placement's setup repair
  existed), so it was not merged; its branch did not land with the
  repository, and runs/p1.rst describes the change.
* The tile of 256 enters in 16,888 cycles, not 16,384, and the goal of tile
  cycles times lanes (65,536) is missed at 67,552. The flush at the right
  and bottom edges is needed at four lanes, and two lanes are not built.
* The block has 138,560 cells after synthesis (r2's and r4's netlist)
  against the plan's 48,000 placed instances.
* The CI test takes 23 minutes at 3 threads against the 20 aimed at. The
  function sign-off takes 10.5 of them, 8.5 in mutants, and synthesis
  and the early sign-off about 4 each.
* Clock-gated branches are balanced coarsely; the skew is covered by hold
  cells, not removed.

Not run on r4: the full `signoff` run (only slack and clocks ran), the
project's own checks on the routed block, `make reports`, `make views` and
`make eco`. Not run on r3: `make reports`, `make views` and `make eco`,
which has not run since its port-register step changed. `signoff/pending` lists every
open item with its figure and cause.

## Targets

| target | required | measured | source |
|---|---|---|---|
| clock `clk` | 888 ps at SS | -10.5 ps at SS at 4 endpoints on r4's routed block; met, +9.2 ps, on r3's; +11.3 ps placed after the placement's setup repair, -85.9 ps before it (r4) | runs r4 and r3 (signoff slack), run r4 (placed report) |
| hold | met at SS and FF | met, +4.0 ps at worst (r4); r3 missed at two endpoints by 1.7 ps at FF | run r4 (signoff slack), run r3 |
| port registers | within 44.4 ps of the mean clock arrival | within it (r4); 43.2 ps at worst on r3 | run r4 (signoff clocks), run r3 |
| clock-pin slew | 60 ps at TT | every pin under (r4); 78.4 ps at one pin on r3 | run r4 (signoff clocks), run r3 |
| level-1 latency, interior | equal for every coefficient | 28 cycles, every interior coefficient | bench `workload` |
| level-1 latency, largest | 36 cycles | 36 cycles | bench, every run |
| 9/7 tile of 256, first to last beat | 16,384 cycles | 16,888 cycles | bench `workload` |
| tile cycles times lanes | 65,536 at most | 67,552 | bench `workload` |
| placed instances | about 48,000 | 138,560 cells after synthesis; 163,386 on r3's routed block | runs r3 (signoff record, `make vt-share`) |
| utilisation and outline | 54%, 1.25:1 | 54.0% at the floorplan, 53.9% on r3's routed block, 1.249:1 (273.240 x 218.700 um) | floorplan check, run r3 |
| level-1 stage-slack spread | 120 ps at most | 204.2 ps routed (sign-off extraction, propagated clocks, r3); 196.7 ps placed (r4) | `make stage-spread`, runs r3, r4 |
| SLVT share | 35% at most | 9.7% of r3's routed block's cells | `make vt-share`, run r3 |
| steering-register fanout | 32 sinks at most | none over 32 on r3's routed block | `make steering-fanout`, run r3 |
| router violations | none | none; 876,325 um of wire, none above M7 (r3); none after the router's eighth pass, 885,038 um (r4) | run r3 (signoff routing), run r4 (router log) |
| static IR drop | 3% at most | 2.4% (16.7 mV on VSS), 1.5% (10.8 mV on VDD) | run r3 (signoff ir) |
| power | | 126.8 mW on the workload at TT, 44.5 mW of it in the memories | run r3 (signoff power) |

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
| `make test` | the CI test: lint, the vectors against the model, the four-state reset simulation, `signoff` on lock, design, bench, coverage and mutants, the flow through global placement with its gates (unconstrained endpoints, unmatched constraints, misplaced memories, floating supplies), `signoff run --early` on the globally placed database and the floorplan check without its scan-chain item. The resizer stage, which clones registers and stitches the chains, and detailed placement run only in `make place`. |
| `make bench` | the bench alone, one line a run |
| `make place` | synthesis, floorplan and placement, with the placed report |
| `make signoff` | the block from the RTL to GDS, then the full `signoff` run and the project's own checks |
| `make views` | the hand-off views: GDS, LEF, netlist, SDC, parasitics and a timing model a corner |
| `make reports` | timing of the final database in both modes at SS and FF, one corner a session with the sign-off's extraction read before the constraints, as the sign-off reads them |
| `make eco-clock` | the ECO variant `eco` for clock gates that the tree builder left without a clock: each goes on its nearest gate's clock net (`flow/eco_clock.tcl`), then `make eco-route` |
| `make eco` | the ECO stage on the routed block as the flow variant `eco`: buffer trees for nets over the slew limit, a leaf buffer for late port registers, far leaf clock buffers moved, input buffers moved beside their pins, hold and setup repair with the sign-off's extractions (`flow/eco.tcl`), then `make eco-route` (`flow/eco_route.tcl`: detailed route, fill, final report and GDS, with `ECO_NO_ACCESS` naming cells whose pins the incremental router stops at); `signoff run signoff/dwt.toml -D variant=eco` judges it |
| `make hold-profile` | hold misses of a database with a built tree, by endpoint kind, with the worst path of each |
| `make leaf-latency` | clock arrival at gated and free registers, each gate's lead over its registers, scan-shift paths by clock branch and hold endpoints under the margin by kind, on a database with a built tree (`LATENCY_DB`) |
| `make picture` | the routed layout as a small PNG (`runs/layout.png`), scaled from the routing view that the flow's final report saves |
| `make scan-shift`, `reset-x`, `vt-share`, `steering-fanout`, `stage-spread`, `floorplan-check` | the project's own checks, each on the placed database by default |

`make` reads `THREADS` (4 by default) for every tool. Results go to
`build/`. Runs and their records are in `runs/`.
