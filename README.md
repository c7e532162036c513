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

<img src="runs/layout.png" alt="routed block, run r4, which r4e changes by one threshold swap: the memory row on the north edge, the keep-out in the south-east corner" width="480">

The documents are in `doc/`: the specification, the interface specification
(the contract at the ports), the integration notes and the design review.
`model/` holds the reference model, which decides every coefficient.

## Status

The RTL is that of commit 968d754: the RTL frozen at 59960f0 with three
changes that sign-off reports asked for. Level 1 decodes its selects against
the pair ahead a stage earlier (the stage spread, runs/p1.rst), the level-2
lanes fix the control fields that they never set instead of registering them
(equiv, runs/equiv.rst), and the LL1 FIFO reads its storage from registered
row selects (the setup miss of r4, runs/r4e.rst). The outline stays the one
frozen at RTL freeze: 273.240 x 218.700 um (59,758 um2 of die). Nothing is
signed off: only the verdict SIGNOFF PASS signs the block off.

Run r4e is the last block judged by a full sign-off run (runs/r4e.rst). It
is run r4 (runs/r4.rst, RTL of 59960f0, routed to GDS at 955779b with no
router violation, 885,038 um; the picture above) after the ECO stage, which
took setup at SS from -10.5 ps to +0.001 ps by one threshold swap that
needs no new wire. Its `signoff` run at ae44338, with the pending rows
written for it, ended `SIGNOFF OPEN dwt (not signed off): 25 passed; open:
equiv, rtl, goals` (figures in `runs/signoff.csv`). The project's own checks
on the same database pass, except the stage spread (204.5 ps).

The new RTL has been placed twice (runs/spread.rst). On r5's placement
equiv passes every item, so the 37 unpaired copies are gone, and the stage
spread is 138.6 ps. On r5f's placement (with the FIFO change) the new
placement steps, a floor on the level-1 stage inputs and a leakage
recovery, take the spread from 186.9 ps to 70.0 ps, in the flow's own
placement stage too (runs/spread.rst). Through the tree and global route
that placement reads no overflow, setup +29.3 ps at SS and hold +5.9 ps at
FF after the repairs before detailed routing, whose hold margin is 16 ps
(runs/r5f.rst). No block with the new RTL has been routed or judged by
`signoff`.

Closed:

* The RTL is complete at full size with four lanes and matches the reference
  model coefficient for coefficient in both filters and both tile sizes. All
  five bench runs pass, with the interior latency 28 cycles for every
  interior coefficient and at most 36 for any.
* `signoff` passes lock, design, bench, coverage and mutants, and CI runs
  them with the flow through global placement, the early sign-off and the
  floorplan check (runs/ci.rst).
* On r4e's routed block `signoff` passes every item of slack (setup and
  hold at every corner in both modes), clocks, size, placement, structure,
  grid, macros, lvs, drc, routing, parasitics, corners, electrical,
  crossings, gatesim, power, ir, constrained, exceptions and sdc, and the
  project's floorplan check, SLVT share, steering fanout, clone check, scan
  shift and four-state reset pass.
* The ECO stage (`make eco`) is the flow's last stage in `make signoff`. It
  reads the sign-off's own extractions, takes setup misses by threshold
  swaps first, which keep every wire, and routes only when a cell moved,
  was added or changed its layout.
* equiv: the 37 register copies without a partner all copied registers
  that hold a constant in their level-2 lane. A copy of a register that
  changes pairs (runs/equiv.rst). With the lanes' fixed fields no longer
  registered, r5's placement passes equiv in every item.
* The tree step restitches the scan chains along the built tree and brings
  the gated branches to the free registers' insertion delay
  (runs/clock.rst). On r4's placement the hold cells after the tree went
  from 19,254 (+5.9% area) to 5,801 (+1.8%), the gated registers from 27.3
  ps ahead of the free ones to 4.8 ps behind, and every port register to
  within 17 ps of the mean. r5f's tree, with the new RTL, has 6,579 hold
  cells (+2.1%), a third of r4's.

Open:

* rtl: the check cannot pair a single exact copy of a register that
  changes (one copy of level-2 `group_launch[1]` on the floorplan database
  leaves 2,088 next states unmatched, while equiv proves them all). This is
  a fault of the command, listed as a `tool:` row in `signoff/pending`, and
  the project's clone check (`make clone-check`) stands in for it beside
  gatesim on the final netlist. r4e leaves 13,073 of 30,911 next states
  unproved.
* equiv on r4e (RTL of 59960f0): 627 of 31,269 next states, behind the 37
  copies above. The new RTL removes them, but no routed block has it yet.
* The level-1 stage-slack spread is 204.5 ps on r4e's routed block against
  120 ps. The new placement steps read 70.0 ps at placement on r5f, not yet
  after the tree or routed.
* The tile of 256 enters in 16,888 cycles, not 16,384, and the goal of tile
  cycles times lanes (65,536) is missed at 67,552. The flush at the right
  and bottom edges is needed at four lanes, and two lanes are not built.
* The CI test took 20.6 minutes at 3 threads at 55957b7 against the 20
  aimed at, beside a detailed route; the function sign-off's mutants take
  about 8 of them.
* Detailed routing peaked at 48.9 GB at 12 threads on r2 to r4, over the
  48 GB of the machine, and r5f's first pass reached 45.7 GB at 8 threads
  (`ROUTE_THREADS`, which `make route` now pins). Probes at 4 threads
  show the memory following the share of the block routed, not the thread
  count (runs/r5f.rst), so `make signoff` still needs swap here.

* Utilisation is 52.9% at global placement with the new RTL in the outline
  frozen at RTL freeze, against the specification's 54%: the post-freeze
  changes removed 2% of the cell area. The floorplan check passes a figure
  under 54% in that outline, and the miss is listed in `signoff/pending`.

* `make views` on r4e writes every view and hand-off report, but its
  comparison of the timing models with the block fails on outputs: 28
  checks at SS and 42 at FF differ by more than 3 ps, by up to 5.5 ps on
  `l1_data[1]`, whose output buffer drives 2.3 kOhm of wire to its pin
  (runs/views.rst). The models carry no derate, and with the SDC's derates
  the inputs read up to 37.1 ps more slack in the model than in the block.

`signoff/pending` lists every open item with its figure and cause.

## Targets

| target | required | measured | source |
|---|---|---|---|
| clock `clk` | 888 ps at SS | met, +0.001 ps at SS after the ECO (r4e); -10.5 ps at 4 endpoints before it (r4); +0.1 ps placed (r5f) | run r4e (signoff slack), run r4, run r5f (placed report) |
| hold | met at SS and FF | met, +4.0 ps at worst (r4e) | run r4e (signoff slack) |
| port registers | within 44.4 ps of the mean clock arrival | within it (r4e) | run r4e (signoff clocks) |
| clock-pin slew | 60 ps at TT | every pin under (r4e) | run r4e (signoff clocks) |
| level-1 latency, interior | equal for every coefficient | 28 cycles, every interior coefficient | bench `workload` |
| level-1 latency, largest | 36 cycles | 36 cycles | bench, every run |
| 9/7 tile of 256, first to last beat | 16,384 cycles | 16,888 cycles | bench `workload` |
| tile cycles times lanes | 65,536 at most | 67,552 | bench `workload` |
| cells | 140,000 planned (the frozen RTL at four lanes); first estimate about 48,000 placed instances | 138,560 after synthesis (RTL of 59960f0), 169,070 on r4e's routed block; 134,195 after synthesis with the RTL of 968d754 | run r4e (signoff record, `make vt-share`), run r5f; the estimate and why it was left: runs/lanes.rst |
| utilisation and outline | 54%, 1.25:1, fixed at RTL freeze (59,757 to 59,758 um2) | 1.249:1 (273.240 x 218.700 um, 59,758 um2); 53.9% on r4e's routed block (RTL of 59960f0); 52.9% at global placement with the RTL of 968d754, whose changes after the freeze removed 2% of the cell area while the outline stays fixed | floorplan check, run r4e (signoff goals), CI at 55957b7 |
| level-1 stage-slack spread | 120 ps at most | 204.5 ps routed (r4e, sign-off extraction, propagated clocks); 70.0 ps placed with the new placement steps (r5f) | `make stage-spread`, runs r4e, spread |
| SLVT share | 35% at most | 9.4% of r4e's routed block's cells | `make vt-share`, run r4e |
| steering-register fanout | 32 sinks at most | none over 32 on r4e's routed block | `make steering-fanout`, run r4e |
| router violations | none | none; 885,039 um of wire (r4e) | run r4e (signoff routing) |
| static IR drop | 3% at most | met (r4e); 2.4% (16.7 mV on VSS) on r3 | runs r4e and r3 (signoff ir) |
| power | | 127.3 mW on the workload at TT (r4e) | run r4e (signoff power) |

## Tools

The project needs `signoff`, the sign-off command of this design
environment, which judges everything built here. Only its verdict SIGNOFF
PASS signs the block off. One of its checks cannot serve this block: rtl
leaves an exact register copy without a partner (runs/equiv.rst, e12). It
stays open as a `tool:` row in `signoff/pending`, and the project's clone
check (`make clone-check`: every copy takes D, clock and scan enable from
its original's sources) stands in for it, beside the sign-off's gatesim on
the final netlist. The rest is OpenROAD-flow-scripts with the asap7 platform (in
`$FLOW_HOME`), OpenROAD, Yosys with its slang front end, Verilator, Icarus
Verilog, KLayout and Python 3.

## Building and testing

| command | what it does |
|---|---|
| `make test` | the CI test: lint, the vectors against the model, the four-state reset simulation, `signoff` on lock, design, bench, coverage and mutants, the flow through global placement with its gates (unconstrained endpoints, unmatched constraints, misplaced memories, floating supplies), `signoff run --early` on the globally placed database and the floorplan check without its scan-chain item. The resizer stage, which clones registers and stitches the chains, and detailed placement run only in `make place`. |
| `make bench` | the bench alone, one line a run |
| `make place` | synthesis, floorplan and placement, with the placed report |
| `make signoff` | the block from the RTL to GDS, the sign-off's extraction of it, the ECO stage with that extraction, then the full `signoff` run on the ECO's database and the project's own checks on it (`make project-checks`) |
| `make views` | the hand-off views from the final database and its sign-off run as they are (`FLOW_VARIANT=eco` for the ECO's): GDS, the abstract and its check, late and early timing models at SS and FF with their comparison against the block, netlist, SDC of each mode, the sign-off's parasitics, and the hand-off reports (doc/integration.rst) |
| `make reports` | timing of the final database in both modes at SS and FF, one corner a session with the sign-off's extraction read before the constraints, as the sign-off reads them |
| `make eco-clock` | the ECO variant `eco` for clock gates that the tree builder left without a clock: each goes on its nearest gate's clock net (`flow/eco_clock.tcl`), then `make eco-route` |
| `make eco` | the ECO stage on the routed block as the flow variant `eco`: threshold swaps for setup, made on the routed database without new wires (`flow/eco_swap.tcl`), then, only where needed, buffer trees for nets over the slew limit, a leaf buffer for late port registers, far leaf clock buffers moved, input buffers moved beside their pins, hold and setup repair with the sign-off's extractions (`flow/eco.tcl`), then `make eco-route` (`flow/eco_route.tcl`: detailed route, fill, final report and GDS, with `ECO_NO_ACCESS` naming cells whose pins the incremental router stops at); `signoff run signoff/dwt.toml -D variant=eco` judges it |
| `make hold-profile` | hold misses of a database with a built tree, by endpoint kind, with the worst path of each |
| `make leaf-latency` | clock arrival at gated and free registers, each gate's lead over its registers, scan-shift paths by clock branch and hold endpoints under the margin by kind, on a database with a built tree (`LATENCY_DB`) |
| `make picture` | the routed layout as a small PNG (`runs/layout.png`), scaled from the routing view that the flow's final report saves |
| `make scan-shift`, `reset-x`, `vt-share`, `steering-fanout`, `clone-check`, `stage-spread`, `floorplan-check` | the project's own checks, each on the placed database by default; `make project-checks` runs them all on a final database |

`make` reads `THREADS` (4 by default) for every tool, and `ROUTE_THREADS` (8) for the detailed route. Results go to
`build/`, and `make views` puts the hand-off views and reports in `build/views/`. Runs and their records are in `runs/`.
