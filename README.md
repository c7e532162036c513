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

The RTL is frozen at the RTL of commit 59960f0, with the outline fixed from
its scan netlist at 271.134 x 217.080 um (58,858 um2 of die). The RTL
figures come from that RTL, and the flow figures from the runs named beside
each figure (records in `runs/`): run r1 is `make signoff` in a worktree at
1128557, on the frozen RTL, routed to GDS. Nothing is signed off: only a
full `signoff` run with the verdict SIGNOFF PASS signs the block off, and
none has completed.

Closed:

* The RTL is complete at full size with four lanes and matches the reference
  model coefficient for coefficient in both filters and both tile sizes. All
  five bench runs pass, with the interior latency 28 cycles for every
  interior coefficient and at most 36 for any.
* `signoff` passes lock, design, bench, coverage (100% of lines, 99.45% of
  branches) and mutants, and CI runs them. The CI test passed in full at
  cbb9a42 through `.ci/run` (82 minutes), and at 0f9d5e4 as `make test` with
  4 threads in a fresh clone with an empty HOME (47 minutes), with the early
  sign-off (lock, placement, exceptions, constrained, sdc) and the floorplan
  check, which includes the scan chains and the routing layers.
* The floorplan of the plan is built and checked: outline at 54% utilisation
  plus the keep-out at 1.25:1, the memories in facing pairs along the north
  edge, pins by interface and edge, the keep-out as a placement blockage and
  an M1 to M4 routing blockage, and a grid up to M9. It was compared with a
  south-row arrangement at placement and kept (run t2-place).
* Scan flops replace functional flops before placement, nine chains are
  stitched by location, steering registers are cloned to 32 sinks, and a
  netlist simulation shifts a pattern through every chain (run t5).
* Hold is repaired after the tree and after global route: the tree step
  repairs shift paths too, with the HB delay cells, and clocks the memories
  from the root level of the register tree (run r1; run t5 had stopped
  122 ps short with 24,648 buffers). On the routed, extracted block every
  hold check is met in both modes at SS, TT and FF but one, at an input port
  (below).
* Run r1 routed the block with no router violation and streamed the GDS.
  On it, the full `signoff` run passed lock, design, bench, coverage,
  mutants, size, structure, crossings, equiv, gatesim, placement, grid,
  macros, lvs, drc (on the windows it draws), parasitics, corners, power,
  ir, sdc, constrained and exceptions before the session ended; clocks failed (runs/r1.rst).

Open:

* The full `signoff` run on r1 had not finished when the session ended:
  routing, goals and record had not reported, so there is no verdict and no `runs/signoff.csv`.
  The project's own checks on the routed block (stage spread, floorplan
  check, scan shift, SLVT share, steering fanout), `make reports`, `make eco`
  and `make views` were not run on it.
* Timing on the routed block (signoff's slack check): setup at SS misses by
  37.2 ps at 8 of 62,272 endpoints (74 ps in all), worst from a level-2 lane
  valid to the level-2 seam write data; hold misses at one endpoint, from
  `scan_in[1]` to a scan input of the LL1 FIFO (-16.0 ps at SS, -12.4 ps at
  FF). After placement setup WNS is -57.0 ps and TNS -2.3 ns (runs t5 and
  r1), against about -44 ps aimed at.
* Slew: 87 pins exceed the 320 ps limit at SS (worst 525 ps), among them
  clock-gate test enables on the `scan_mode` net.
* Clocks: three port registers are clocked up to 75.8 ps from the mean
  arrival at SS against 44.4 ps, and 8 clock pins reach 64.6 ps of slew at
  TT against 60 ps (signoff clocks, run r1).
* The sign-off's rtl check fails (13,774 registers' next states, six outputs
  and two macro enables differ from the RTL), while equiv and gatesim pass;
  the cause is not found (design review, section Known weaknesses).
* The level-1 stage-slack spread is 170.9 ps at placement against 120 ps.
  R9's equal-delay cut of the level-1 stages is an RTL change, which the
  freeze now admits only with this report as its reason.
* The tile of 256 enters in 16,888 cycles, not 16,384, and the goal of tile
  cycles times lanes (65,536) is missed at 67,552. The flush at the right
  and bottom edges is needed at four lanes, and two lanes are not built.
* The block has 134,805 cells after synthesis against the plan's 48,000
  placed instances.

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
| placed instances | about 48,000 | 134,805 cells after synthesis, 132,040 placed without taps | runs t4, t5 |
| utilisation and outline | 54%, 1.25:1 | 54.3%, 1.249:1 (271.134 x 217.080 um, frozen) | floorplan check, runs t5, r1 |
| level-1 stage-slack spread | 120 ps at most | 170.9 ps | `make stage-spread`, run t5 |
| SLVT share | 35% at most | 8.0% | `make vt-share`, run t5 |
| steering-register fanout | 32 sinks at most | 32 | `make steering-fanout`, run t5 |
| global-route overflow | none | none, 20% of the routing resource; the incremental routes after the repairs reported none | runs t5, r1 |
| static IR drop | 3% at most | within the limit (signoff ir passed; its figure is in the report that the unfinished run did not write) | run r1 |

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
| `make reports` | timing of the final database in both modes at SS and FF, with the sign-off's parasitics read per corner |
| `make eco` | the ECO stage on the routed block (hold and setup repair with the sign-off's parasitics, delay cells at memory inputs, reroute of the changed nets, final report and GDS) as the flow variant `eco`, which `signoff run signoff/dwt.toml -D variant=eco` judges |
| `make hold-profile` | hold misses of a database with a built tree, by endpoint kind, with the worst path of each |
| `make picture` | the routed layout as a small PNG (`runs/layout.png`), scaled from the routing view that the flow's final report saves |
| `make scan-shift`, `reset-x`, `vt-share`, `steering-fanout`, `stage-spread`, `floorplan-check` | the project's own checks, each on the placed database by default |

`make` reads `THREADS` (4 by default) for every tool. Results go to
`build/`. Runs and their records are in `runs/`.
