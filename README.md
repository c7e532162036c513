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

<img src="runs/layout.png" alt="routed block of run c4: the memory row on the north edge, the keep-out in the south-east corner" width="480">

The documents are in `doc/`: the specification, the interface specification
(the contract at the ports), the integration notes (what the top-level owner
receives) and the design review. `model/` holds the reference model, which
decides every coefficient. `runs/` holds the record of every flow run
(runs/README.rst).

## Release 1.0

The release commit is 5a686e3, and the release run is c4 (runs/c4.rst):
`make signoff THREADS=12` from a clean checkout at 5a686e3 with an empty
build folder, which ran every stage without a stop (5 h 4 min 34 s, exit
status 0), then `make views FLOW_VARIANT=eco`. It routes the RTL of 968d754,
and every stage database is the same as that of the earlier closing run c3.
The commits after 5a686e3 change documents, records, the pending rows, the
limits (tightened after the release, below) and one comment in
`flow/setup.tcl`, and no RTL, constraint or flow setting. The full
sign-off of the final database:

    SIGNOFF OPEN dwt (not signed off): 26 passed; open: rtl, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

and `signoff run signoff/dwt.toml --release` on the same database:

    SIGNOFF FAIL dwt (not signed off): 27 passed; failed: rtl, goals; not applicable: frozen, antenna, rebuilt, levels, faults

(`-j 3 --out build/signoff/release`, beside the full run; under `--release` nothing may be open, so the two open items fail.)

These verdicts were given under the limits at the release. Since then the
IR-drop limit is 2.7% of the sign-off's 0.7 V power run (3% of 0.63 V), and
the goal `l1_latency_spread` reads the largest level-1 latency against the
interior one. Under them the bench's goals read `l1_latency_spread` 8
against 0 (open, row `dwt:goals:l1_latency_spread`) and tile cycles times
lanes 67,552 (open), with `signoff run --only lock,design,bench,goals` at
7e9d551 (runs/c5.rst). The ir item and the layout items of goals were not
run under the new limits, because c4's final database is not on this
machine and run c5, which was to rebuild it, was stopped before the detailed
route, since this machine took about twice c4's time for every stage. c4's drop
(11.6 mV, 1.66% of 0.7 V) is under 2.7% by arithmetic on c4's record only.

**The block is not signed off.** Only SIGNOFF PASS signs it off, and these
items are open, each with its figure:

* rtl: 12,595 of 30,650 next states and the level-2 memories' `ce_in` left
  unproved, because the check leaves an exact register copy without a
  partner (a `tool:` row, with its minimal case in runs/equiv.rst; equiv
  passes 6 of 6, and the clone check and gatesim stand in).
* goals: tile cycles times lanes 67,552 against 65,536; a 9/7 tile of 256
  enters in 16,888 cycles from first to last beat against 16,384, because
  the right- and bottom-edge beats need flush cycles at four lanes (design
  review R1).
* goals: the level-1 latency spread, 8 cycles against 0: 28 cycles in the
  interior and up to 36 at the right and bottom tile edges, where one beat
  completes several positions that leave one a cycle (row
  `dwt:goals:l1_latency_spread`).
* The detailed route needs swap on a 48 GB machine: 48.9 GB resident and
  up to 64.7 GB with swap at 12 threads (row `route-memory`).
* Utilisation 52.9% in the outline frozen at RTL freeze, against 54%.
* The timing models differ from the block by up to 5.7 ps at 4 output
  checks a corner, against a tolerance of 3 ps (row `views-compare`).

The top-level owner receives, from `make views FLOW_VARIANT=eco` on c4's
final database (doc/integration.rst): the GDS, the LEF abstract, late and
early Liberty models at SS and at FF, the netlist, SPEF at SS and FF, the
SDC of each mode, and the reports of the stage spread, the steering fanout,
the timing at SS and FF in both modes, and power and IR drop.

## Targets

Figures from run c4 (runs/c4.rst) unless named: `make signoff THREADS=12`
from a clean checkout at 5a686e3, then `make views`.

| target | required | measured | source |
|---|---|---|---|
| clock `clk` | 888 ps at SS | met, +11.9 ps at SS with the sign-off's extraction | signoff slack |
| hold | met at SS and FF | met, +4.3 ps at FF, +18.6 ps at SS, in both modes | signoff slack |
| port registers | within 44.4 ps of the mean clock arrival | 20.3 ps at worst; clock-pin slew 58.2 ps against 60 at TT | signoff clocks |
| level-1 latency fixed, at most 36, equal in both filters | one latency for every position, 36 cycles at most, the same in 5/3 and 9/7 | 28 cycles in the interior in both filters; **up to 36 at the right and bottom edges** (missed: edge offsets of up to 8 cycles in 9/7 and 3 in 5/3; goal `l1_latency_spread` 8 against 0) | bench, signoff goals |
| 9/7 tile of 256, first to last beat | 16,384 cycles | **16,888 cycles** (missed) | bench `workload` |
| tile cycles times lanes | 65,536 at most | **67,552** (missed) | signoff goals |
| cells | 140,000 planned (the frozen RTL at four lanes); first estimate about 48,000 placed instances | 130,644 after synthesis; 146,913 placed on the final block | signoff size; the estimate and why it was left: runs/lanes.rst |
| utilisation and outline | 54%, 1.25:1, fixed at RTL freeze (59,757 to 59,758 um2) | 1.249:1 (273.240 x 218.700 um, 59,757.6 um2); **52.9%** (missed) | floorplan check, signoff goals |
| level-1 stage-slack spread | 120 ps at most | 105.2 ps (sign-off extraction, propagated clocks); c1 139.2 ps | `make stage-spread` |
| SLVT share | 35% at most | 3.1% of the cells | `make vt-share` |
| steering-register fanout | 32 sinks at most | 32 at most (741 steering registers, 244 copies) | `make steering-fanout` |
| router violations | none | none; 891,963 um of wire, 1,547,163 vias | signoff routing |
| static IR drop | 3% of 0.63 V (18.9 mV) on each rail | 11.6 mV (1.84%) on VSS, 10.6 mV (1.68%) on VDD | signoff ir (2.7% of its 0.7 V power run) |
| power | | 124.9 mW on the workload at TT, 1.2 mW of it leakage | signoff power |
| CI time | 20 minutes | 17 min 1 s at 3 threads at 6192454, the release commit's code, beside the release run (16 min 4 s at 9bc08c8); **27 min 36 s** at e38bab2 beside c5's 12-thread stages on a slower machine, and **23 min 49 s** at the landing of 4657942 (missed, row `ci-time`) | runs/ci.rst |

## Open

Each is a row in `signoff/pending`, with its figure (from c4 unless named)
and its cause.

* rtl (`tool:`), the tile intake and the tile-cycles goal, the level-1
  latency at the tile edges (goal `l1_latency_spread`), the route's memory,
  utilisation and the timing models, as listed under Release 1.0 above.
* CI time (row `ci-time`): 17 min 1 s at the release commit's code, but
  27 min 36 s at e38bab2 on a slower machine and 23 min 49 s at the landing
  of 4657942, against the 20 minutes aimed at (runs/ci.rst).

Not judged under the tightened limits, and not a row of its own: ir and the
layout items of goals, which need a final database (runs/c5.rst).

Closed by the closure work, each with its record: equiv (runs/equiv.rst),
setup at SS (runs/r4e.rst), the level-1 stage spread (105.2 ps; the ECO's
stage-spread swaps on the routed block, runs/c4.rst, runs/c3.rst and runs/spread.rst),
the clock tree and hold (runs/clock.rst), and the closing run itself:
`make signoff` from a clean checkout without a stop (c4, runs/c4.rst).

## Building and testing

| command | what it does |
|---|---|
| `make test` | the CI test (`.ci/run` calls it): lint, the vectors against the model, the four-state reset simulation, then side by side the function sign-off (`signoff` on lock, design, bench, coverage and mutants) and the flow through global placement with its gates, then `signoff run --early` on the globally placed database and the floorplan check without its scan-chain item (runs/ci.rst) |
| `make bench` | the bench alone, one line a run |
| `make place` | synthesis, floorplan and placement, with the placed report |
| `make signoff` | the block from the RTL to GDS, the sign-off's extraction of it, the ECO stage with that extraction, then the full `signoff` run on the ECO's database and the project's own checks on it |
| `make views FLOW_VARIANT=eco` | the hand-off views and reports from the final database and its sign-off run as they are, in `build/views/` (doc/integration.rst) |
| `make eco` | the ECO stage on the routed block as the flow variant `eco` (`flow/eco.tcl`): threshold swaps on the routed database, and only where the sign-off's run on the routed block fails slack, clocks or electrical, buffers, moved cells and an incremental detailed route |
| `make reports` | timing of the final database in both modes at SS and FF with the sign-off's extraction |
| `make picture` | the routed layout as a small PNG (`runs/layout.png`) |
| `make project-checks` | the project's own checks on a final database: stage spread, floorplan, SLVT share, steering fanout, clone check, scan shift, four-state reset (each also a target of its own) |
| `make hold-profile`, `leaf-latency` | hold misses by endpoint kind, and clock arrival at gated and free registers, on a database with a built tree |

`make` reads `THREADS` (4 by default) for every tool, and `ROUTE_THREADS`
(12) for the detailed route, which needs a 48 GB machine with swap (row
`route-memory`). Results go to `build/`.

## Tools

The project needs `signoff`, the sign-off command of this design
environment, which judges everything built here. Only its verdict SIGNOFF
PASS signs the block off. One of its checks cannot serve this block: rtl
leaves an exact register copy without a partner (runs/equiv.rst, e12). It
stays open as a `tool:` row in `signoff/pending`, and the project's clone
check (`make clone-check`: every copy takes D, clock and scan enable from
its original's sources) stands in for it, beside the sign-off's gatesim on
the final netlist. The rest is OpenROAD-flow-scripts with the asap7 platform
(in `$FLOW_HOME`), OpenROAD, Yosys with its slang front end, Verilator,
Icarus Verilog, KLayout, ImageMagick and Python 3.
