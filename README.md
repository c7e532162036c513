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

<img src="runs/layout.png" alt="routed block of the closing run c1: the memory row on the north edge, the keep-out in the south-east corner" width="480">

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

Run c1 (runs/c1.rst) is `make signoff THREADS=12` from a clean clone with an
empty build folder, at 1c30839 (the checkout was moved forward three times
during the run, each time only in files that no stage before that point
reads). It routed the block with no router violation. The sign-off's
extraction of the routed block passed every slack item, with setup +11.9 ps
at SS and hold +1.6 ps at FF. The ECO stage then read a hold miss of
-10.7 ps at one scan input that the sign-off's `shift` mode does not see,
because it judges hold with `scan_en` free, and it sent 3,351 nets to an
incremental detailed route, so it was stopped. The full `signoff` run and
the project's checks were run on the routed block itself at 1c30839:

    SIGNOFF OPEN dwt (not signed off): 26 passed; open: rtl, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's checks on the same database pass (floorplan, SLVT share 3.1%,
steering fanout, clone check, scan shift, four-state reset) except the
level-1 stage-slack spread, 139.2 ps against 120 ps. Figures are in
`runs/signoff.csv` and runs/c1.rst.

Since c1 the ECO stage judges timing with `scan_en` held low, as the
sign-off's `func` mode does, makes threshold swaps alone (hold and setup
margins, and the level-1 stages with most slack brought toward the rest)
unless the sign-off's run on the routed block fails slack, clocks or
electrical, and the project's checks run beside the full sign-off. None of
this has run on a routed block yet. The closing run c2 at 7c03446
(runs/c2.rst) repeated c1's stages on a new machine up to the detailed
route, and was stopped there because the session could not wait for its
last three hours; make signoff has not completed as written.

Closed:

* The RTL is complete at full size with four lanes and matches the reference
  model coefficient for coefficient in both filters and both tile sizes. All
  five bench runs pass, with the interior latency 28 cycles for every
  interior coefficient and at most 36 for any.
* equiv passes every item on c1's routed block. The 37 register copies that
  it had left without a partner all copied registers that hold a constant in
  their level-2 lane, and the RTL no longer registers those fields
  (runs/equiv.rst).
* Setup at SS: r4's miss came from the LL1 FIFO's `fourth_index[2]`, which
  reached its 85 sinks through the read-index multiplexer, so the clone step
  could not split it. The FIFO now registers its row selects, and c1 reads
  +11.9 ps at SS with the sign-off's extraction.
* Clock tree and hold: the tree step restitches the scan chains along the
  built tree and brings the gated branches to the free registers' insertion
  delay (runs/clock.rst). On c1's routed block the gated registers arrive
  4.8 ps after the free ones at SS, and the block holds 11,228 hold cells
  against r4's 26,163.
* The ECO stage takes setup and hold misses by threshold swaps first, which
  keep every wire (runs/r4e.rst, runs/c1.rst).
* CI runs the flow through global placement with the early sign-off and the
  floorplan check (runs/ci.rst), and passed through `.ci/run` at 1e4f737.

Open (each a row in `signoff/pending`):

* The closing run did not complete as `make signoff` runs it: its ECO stage
  judges hold with a constraint that the sign-off does not use (row
  `eco-hold`).
* rtl: the check cannot pair a single exact copy of a register that
  changes (one copy of level-2 `group_launch[1]` on the floorplan database
  leaves 2,088 next states unmatched, while equiv proves them all, also with
  signoff 1.6d). This is a fault of the command, listed as a `tool:` row, and
  the project's clone check (`make clone-check`) stands in for it beside
  gatesim on the final netlist. On c1 rtl leaves 12,595 of 30,650 next
  states unproved.
* The level-1 stage-slack spread is 139.2 ps on c1's routed block against
  120 ps (r4e: 204.5 ps), from p01 at 11.9 ps, the block's worst setup
  path, to p22 at 151.1 ps. The placement's floor on the stage inputs held
  at placement only. The ECO's new threshold swaps took the spread from
  116.9 to 105.0 ps on c2's global route (placement parasitics), not yet on
  a routed block.
* The tile of 256 enters in 16,888 cycles, not 16,384, and the goal of tile
  cycles times lanes (65,536) is missed at 67,552. The flush at the right
  and bottom edges is needed at four lanes, and two lanes are not built.
* Detailed routing does not fit 48 GB without swap: on c1 at 12 threads the
  stage peaked at 48.9 GB resident and up to 59.9 GB with swap. No thread
  count tried brought it under 42 GB (runs/r5f.rst).
* Utilisation is 52.9% in the frozen outline against the specification's
  54%, since the changes after the freeze removed 2% of the cell area.
* The CI test took 21 minutes at 3 threads at 7c03446 on a new machine
  (22.9 at 1e4f737 beside a route stage, 20.6 at 55957b7) against the 20
  aimed at.
* `make views` on r4e writes every view and hand-off report, but its
  comparison of the timing models with the block fails on outputs: 28
  checks at SS and 42 at FF differ by more than 3 ps, by up to 5.5 ps on
  `l1_data[1]`, whose output buffer drives 2.3 kOhm of wire to its pin
  (runs/views.rst). The models carry no derate. c1's views are not made.

## Targets

Figures from run c1 (routed block, sign-off at 1c30839) unless named.

| target | required | measured | source |
|---|---|---|---|
| clock `clk` | 888 ps at SS | met, +11.9 ps at SS with the sign-off's extraction | run c1 (signoff slack) |
| hold | met at SS and FF | met, +1.6 ps at FF, +16.4 ps at SS | run c1 (signoff slack) |
| port registers | within 44.4 ps of the mean clock arrival | within it, 20.3 ps at worst; clock-pin slew 58.2 ps against 60 | run c1 (signoff clocks) |
| level-1 latency, interior | equal for every coefficient | 28 cycles, every interior coefficient | bench `workload` |
| level-1 latency, largest | 36 cycles | 36 cycles | bench, every run |
| 9/7 tile of 256, first to last beat | 16,384 cycles | 16,888 cycles | bench `workload` |
| tile cycles times lanes | 65,536 at most | 67,552 | bench `workload` |
| cells | 140,000 planned (the frozen RTL at four lanes); first estimate about 48,000 placed instances | 130,644 after synthesis with the RTL of 968d754; 146,913 on c1's routed block | run c1 (signoff record); the estimate and why it was left: runs/lanes.rst |
| utilisation and outline | 54%, 1.25:1, fixed at RTL freeze (59,757 to 59,758 um2) | 1.249:1 (273.240 x 218.700 um, 59,758 um2); 52.9% | floorplan check, run c1 |
| level-1 stage-slack spread | 120 ps at most | 139.2 ps (sign-off extraction, propagated clocks); r4e 204.5 ps | `make stage-spread`, run c1 |
| SLVT share | 35% at most | 3.1% of the cells | `make vt-share`, run c1 |
| steering-register fanout | 32 sinks at most | none over 32 | `make steering-fanout`, run c1 |
| router violations | none | none; 891,963 um of wire | run c1 (detailed route) |
| static IR drop | 3% at most | met, 11.6 mV (1.66%) at worst | run c1 (signoff ir) |
| power | | 124.9 mW on the workload at TT, 1.2 mW of it leakage | run c1 (signoff power) |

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

`make` reads `THREADS` (4 by default) for every tool, and `ROUTE_THREADS` (12) for the detailed route. Results go to
`build/`, and `make views` puts the hand-off views and reports in `build/views/`. Runs and their records are in `runs/`.
