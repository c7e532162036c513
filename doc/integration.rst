Bauska-DWT integration notes
============================

Bauska-DWT sits between the tile reader and the block coders of one colour
component. It takes tiles on an AXI4-Stream input and sends level-1
coefficients on ``l1`` and level-2 and level-3 coefficients on ``l23``, both
with credits. The chip carries three instances, one for each component. The
instances are independent and may share clocks and resets. Each has its own
stream, its own coders and its own 4 KB APB window. The ports, formats and registers are
defined in the interface specification, and the transform and its schedules
in the specification.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - requirement
   * - ``clk``
     - 1.125 GHz core clock, shared by the tile reader and the coders of the
       instance
   * - ``apb_pclk``
     - 100 MHz register clock, asynchronous to ``clk``
   * - ``rst_n``
     - core reset, active low, held low for at least three ``clk`` cycles.
       The registers behind it enter and leave reset at the third ``clk``
       edge after the pin changes.
   * - ``apb_presetn``
     - register reset, active low, held low for at least three ``apb_pclk``
       cycles. The registers behind it enter and leave reset at the third
       ``apb_pclk`` edge after the pin changes.
   * - ``scan_en``, ``scan_mode``
     - tied low in functional operation

Either reset can be asserted alone at any time. A clock must run while its
reset is asserted and released, because both edges pass through a two-stage
synchroniser. ``apb_pclk`` may stop while ``apb_presetn`` is high. The core
runs on, and the age of a copy is counted in ``apb_pclk`` cycles. When both
resets are asserted together they must overlap by at least four ``apb_pclk``
cycles. The interface specification, section Resets, gives
the full effect of each.

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - ``rst_n`` alone
     - The open tile is abandoned and the beats in flight are lost. Both
       ``*_linkup`` outputs fall and both credit counters clear, so the
       coders must drop their buffers and return their whole depth after
       ``*_linkup`` rises again. The rest of the abandoned tile is accepted
       and dropped until a beat with tile start. ``CTRL`` keeps its value.
   * - ``apb_presetn`` alone
     - ``CTRL`` and the register copies return to their reset values and
       ``apb_pready`` is low. The core runs on, and a tile in progress ends
       with the configuration it started with.

Input stream
------------

The tile reader must send each tile as 64x64 blocks in nested Z order, as the
interface specification gives in section Input stream, with tile start and
the filter and size bits on the first beat. ``s_axis_tready`` does not depend
on ``s_axis_tvalid``. It drops for the flush cycles after edge beats, while
credits are short, and between tiles while ``CTRL.INTAKE_EN`` is clear, so the
reader must not rely on a fixed rate.
At four lanes a 9/7 tile of 256 enters in 16,896 cycles rather than 16,384
(the specification, section Intake and flush).

Outputs, credits and linkup
---------------------------

Each output is a valid-with-credit link with one credit for each beat. A
receiver holds a buffer of some depth and returns one credit a cycle at most.
After a core reset the block's credit counters are zero and ``*_linkup`` is
low, and the block ignores credits until ``*_linkup`` rises. The receiver must
then empty its buffer and return its whole depth. If it sees ``*_linkup``
fall, it must drop its contents. A receiver's reset must overlap the block's
core reset (``rst_n``), since the block has no input that shows a receiver's
reset and cannot recover the credits of a receiver reset alone. A receiver
released after the block, while ``*_linkup`` is already high, returns its whole
depth on leaving its own reset, so the two resets may end in either order.

.. list-table::
   :header-rows: 1

   * - link
     - least depth
     - depth for full intake
     - greatest depth
     - beats per cycle at most
   * - ``l1``
     - 9 (4 with 5/3 tiles only)
     - 40
     - 1,023
     - 1
   * - ``l23``
     - 1
     - 16
     - 255
     - 0.625

The block accepts an input beat only when every level-1 position that the
beat completes has a credit in hand. The last beat of a 9/7 tile completes
nine positions and that of a 5/3 tile four, so an ``l1`` receiver shallower
than that stops the intake for good. An ``l23`` beat leaves with any one
credit. Between the least depth and the depth for full intake the intake
slows but loses nothing. The credit counters are 10 bits wide for ``l1`` and
8 bits for ``l23``, which sets the greatest depth. The bench's workload runs
at depths of 40 and 16 and loses no intake cycle to credits on a 9/7
tile of 256.

The two ``l23`` beats of a position are always adjacent, but level-2 and
level-3 positions interleave in an order that is not specified. Within one
level the order of positions is free. A receiver places each by its tag
(bit 15 for the level and bit 14 for the half). Tiles leave in the order in
which they entered.

What the coders must hold
-------------------------

Coefficients leave as soon as they are complete, so each code block arrives
in parts. Code block ``(cr, cc)`` of level ``j`` is complete after the input
block at block row ``min(2^(j-1) (cr + 1), B - 1)`` and block column
``min(2^(j-1) (cc + 1), B - 1)`` has been processed, where B is 4 for a tile
of 256 and 8 for a tile of 512. Each beat's tag gives its code block and its
row and column in it, so a coder can place every coefficient directly. The
specification gives the completing block of every code block and the parts
(section Code-block completion).

The coders must hold the parts of every code block that is not yet complete.
At four coefficients of 24 bits a position, a 9/7 tile needs up to about
0.9 Mbit for a tile of 256 and about 1.9 Mbit for a tile of 512, counted over
all three levels (the specification, section Code-block completion, gives the
figures per level and filter). Code block (0, 0) of level 3 in a 512 tile is
held longest, from the first input block to the 49th.

The level-1 latency is 28 cycles for interior positions and up to 36 cycles
at the right and bottom tile edges. A coder that keeps rate-control sideband
in a matched delay must apply the edge offsets of the specification, section
Level-1 latency.

APB
---

Every APB output comes from a register. The block samples the address and
control at the end of the setup phase, and the chip's paths to and from the
block each have one ``apb_pclk`` period with the 5 ns budgets and no
exception.

Floorplan
---------

The block is a rectangle of 273.240 x 218.700 um (1.25:1), fixed at RTL
freeze, with the eight SRAM macros in a row along the north edge. The pins
are placed by edge, on M4 on the west and east edges and on M5 on the
north and south edges. The positions below are those of the release run
c4, read from its final database (``dwt_pins.tsv`` of ``make views``), and
move with each layout. On the east edge the ``l1`` and ``l23`` pins are
interleaved.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - layer
     - span along the edge (um, c4)
   * - west
     - ``s_axis_tvalid``, ``s_axis_tready``, ``s_axis_tuser``,
       ``s_axis_tdata``
     - 69
     - M4
     - y 49.7 to 97.7
   * - east
     - ``l1_valid``, ``l1_data``, ``l1_tag``, ``l1_credit``, ``l1_linkup``
     - 115
     - M4
     - y 40.2 to 174.9
   * - east
     - ``l23_valid``, ``l23_data``, ``l23_tag``, ``l23_credit``,
       ``l23_linkup``
     - 67
     - M4
     - y 49.3 to 98.6
   * - north
     - the APB ports, ``clk``, ``rst_n``
     - 92
     - M5
     - x 95.7 to 272.5, ``clk`` at 253.3, ``apb_pclk`` at 114.8
   * - south
     - ``scan_in``, ``scan_out``, ``scan_en``, ``scan_mode``
     - 20
     - M5
     - x 0.8 to 95.8

A 30 x 30 um keep-out in the south-east corner (x 243.240 to 273.240, y 0 to
30.000 um) is left for the chip's process and thermal monitor. The block
places no cells there and routes nothing below M5 over it, and the abstract
leaves M1 to M4 and the threshold-implant layers free there, so the chip can
place the monitor and reach it from the south or the east. The block routes
signals on M1 to M7 and carries power on M5 to M9. On r4e only power straps
cross the keep-out, on M5 to M9, and the abstract obstructs M5 to M9 over
the whole outline. The chip may therefore route nothing across the block,
and nothing above M4 over the keep-out.

Power
-----

``VDD`` and ``VSS`` are pins on the block's top straps, 1.6 um wide at a
21.6 um pitch: 13 upright straps a net on M9 and 10 level straps a net on
M8. The chip's grid joins them on either layer. The specification limits
static IR drop to 3% of 0.63 V (18.9 mV) on each rail. Fed over its own
supply pins, the release run c4's final block drops 10.6 mV on ``VDD`` and
11.6 mV on ``VSS`` with the workload's power at TT (124.9 mW), so the
chip's grid may drop at most 8.3 mV on ``VDD`` and 7.3 mV on ``VSS`` up to
the pins (r4e: 10.1 and 10.8 mV). The sign-off run states the drop as a share
of 0.7 V, the supply of its power run, and judges it against 2.7% of that,
which is the specification's 18.9 mV.

Timing at the ports
-------------------

The port budgets count from the mean clock arrival at the block's
registers, so the chip must balance its own registers on ``clk`` and
``apb_pclk`` to that arrival. The table gives the sign-off's mean
arrivals on the release run c4's final block, with its extraction,
propagated clocks and the 5% derates, and the earliest and latest register
arrivals that the timing models of c4 carry as clock-tree paths, without
derates; the chip balances to the mean arrivals.

.. list-table::
   :header-rows: 1

   * - clock
     - mean arrival at SS (ps, c4)
     - at TT
     - at FF
     - earliest to latest register, model, SS (ps, c4)
     - at FF
   * - ``clk``
     - 517.7
     - 386.0
     - 311.9
     - 369.1 to 532.6
     - 233.6 to 332.0
   * - ``apb_pclk``
     - 68.2
     - 50.7
     - 40.9
     - 53.7 to 67.5
     - 32.4 to 43.3

Each input delay is the time the chip takes after that arrival to bring a
signal to the pin, and each output delay the time it needs from the pin to
its own register. The ``func`` mode runs ``clk`` at 888 ps and ``apb_pclk``
at 10 ns, with 27 ps of uncertainty for setup and 8 ps for hold, a
BUFx2_ASAP7_75t_R driving each input and 5 fF on each output.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay, max and min (ps)
     - output delay, max and min (ps)
   * - ``s_axis_tvalid``, ``s_axis_tdata``, ``s_axis_tuser``,
       ``s_axis_tready``
     - ``clk``
     - 355, 0
     - 400, 0
   * - ``l1_*`` and ``l23_*``
     - ``clk``
     - 355, 0 (credits)
     - 400, 0
   * - APB
     - ``apb_pclk``
     - 5,000, 0
     - 5,000, 0
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``clk``
     - 355, 0
     - 400, 0
   * - ``scan_in[8]``, ``scan_out[8]``
     - ``apb_pclk``
     - 5,000, 0
     - 5,000, 0

``rst_n`` and ``apb_presetn`` reach only the first stage of their
synchronisers. Each is bounded to one period of its clock (888 ps and
10 ns) from the pin, without clock latency, and has no hold check. In the
``shift`` mode both clocks run at 10 ns, the scan ports have 5,000 ps each
way and ``scan_en`` and ``scan_mode`` are held high.

Hand-off views
--------------

``make views`` writes every view from the final database and the sign-off
run that are there, without running the flow again, and stops if either is
missing. The views land in ``build/views/``.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``dwt.gds``
     - layout of the routed block
   * - ``dwt.lef``
     - abstract: pins as placed, obstructions over the outline on every
       layer in use, with the keep-out cut out below M5, and the supply pins
       on M8 and M9
   * - ``dwt_SS.lib``, ``dwt_SS_early.lib``
     - timing model at SS (0.63 V, 100 C), late and early
   * - ``dwt_FF.lib``, ``dwt_FF_early.lib``
     - timing model at FF, late and early
   * - ``dwt.v``
     - Verilog netlist after scan insertion, with the macros as instances
   * - ``dwt_SS.spef``, ``dwt_FF.spef``
     - the sign-off's extraction of the routed block at SS and FF
   * - ``dwt_func.sdc``, ``dwt_shift.sdc``
     - constraints of the ``func`` and ``shift`` modes
   * - ``reports/``
     - the hand-off reports below

The abstract is OpenROAD's ``write_abstract_lef`` with its obstructions
bloated to the outline. A step of the project's own then cuts the keep-out
out of every obstruction below M5 and adds the M8 straps to the supply pins,
which the grid generator puts on M9 only. ``reports/abstract_check.rpt``
checks the written abstract: the pins of each edge against the database,
the keep-out free below M5 and obstructed above, and both supply pins on M8
and M9.

Each model is written by ``write_timing_model`` in an OpenROAD session with
only its corner loaded, from the sign-off's extraction of that corner, with
propagated clocks, so the block's clock latency is inside every arc. Its SDC
is the ``func`` SDC without ``set_driving_cell``, which the command would
count into every arc, and without ``set_load``, which it would count twice
into each clock-to-output arc. The command writes the latest arrival into
every clock-to-output arc, so an early model is made beside each one, with
each clock-to-output table moved to the earliest arrival at that output
(by up to 38.0 ps at SS on r4e). The chip reads the late model for setup
and the early one for hold, for instance with ``read_liberty -max`` and
``read_liberty -min`` at each corner, and with propagated clocks: with an
ideal clock the timer takes the model's clock-tree paths out of its arcs.

Each model is compared with the routed block, port by port, at its corner:
the setup and hold slack of every input and output under the ``func``
budgets, in the model inside an empty top and in the block itself, without
derates, since the models carry none. The comparison fails where the two
differ by more than 3 ps, and ``make views`` then writes the remaining
views and reports and exits with an error. It fails on the FF model against
the block at SS,
as it must (``make views-compare-wrong-corner``: 617 of 640 port checks
over, by up to 342 ps).

.. list-table::
   :header-rows: 1

   * - report in ``build/views/reports/``
     - content
   * - ``model_SS_against_block_SS.rpt``, ``model_FF_against_block_FF.rpt``
     - the comparison of each model with the block
   * - ``abstract_check.rpt``
     - the check of the abstract
   * - ``stage_spread.rpt``
     - the level-1 stage-slack spread at SS with the sign-off's extraction
       and propagated clocks (``make stage-spread``)
   * - ``steering_fanout.rpt``
     - the fanout of the steering registers (``make steering-fanout``)
   * - ``timing_func_slow.rpt`` and the other three
     - timing in both modes at SS and FF with the sign-off's extraction
       (``make reports``)
   * - ``power_ir.rpt``
     - power and static IR drop from the sign-off run

Timing that passes through the SRAM macros rests on typical-only views with a
10% derate and is an estimate.

Known misses
------------

Every figure above that is marked r4e is that of the routed block of the
RTL of commit 59960f0. The views handed over are those of the release run
c4 (RTL of 968d754, runs/c4.rst), made by ``make views`` from its final
database, from which the pin positions, the clock arrivals, the IR drop and
the figures below marked c4 were read.

* The block is not signed off: the sign-off leaves rtl open (a fault of the
  check, which the project's clone check and gatesim stand in for) and two
  goals, tile cycles times lanes (67,552 against 65,536) and the level-1
  latency spread (8 cycles against 0: up to 36 cycles at the right and
  bottom tile edges against 28 in the interior).
* On c4, as on c3, the comparison fails at 4 output checks at each corner, on
  ``l1_tag[0]`` and ``s_axis_tready``, by up to 4.3 ps at SS and 5.7 ps at
  FF (``s_axis_tready`` hold); the inputs agree within 0.1 ps.
* The comparison failed on outputs at both corners on r4e: 28 checks at SS
  and 42 at FF, on ``l1_data``, ``l1_tag``, ``l1_linkup`` and
  ``s_axis_tready``. There the model's clock-to-output arrival is early by
  up to 4.5 ps at SS and 5.5 ps at FF (``l1_data[1]``), for setup and hold
  alike. The output buffer of ``l1_data[1]`` drives 9.5 fF and 2.3 kOhm of
  wire to its pin, and a model's table sees the chip's load at the buffer,
  not at the far end of that wire. The inputs agree within 0.1 ps.
* The models carry no on-chip-variation derate. The chip's cell derates
  reach the model's clock-to-output arcs but not its setup and hold values.
  With the ``func`` SDC's derates on both sides (``make views-compare
  VIEWS_DERATES=1``), the model reads up to 37.1 ps more setup slack and
  32.6 ps more hold slack at the inputs than the block at SS on r4e, while
  the outputs stay within 4.7 ps.
* ``rst_n`` and ``apb_presetn`` are bounded without clock latency, which an
  arc counted from the model's clock pin cannot express: on c4 their model
  arcs read 489.6 ps (SS) and 309.7 ps (FF) more setup slack on ``rst_n``
  than the block has (r4e: 411.5 and 261.6 ps). The comparison lists them without judging them, and the
  chip must bound them by its own constraints.
* The ``func`` and ``shift`` SDCs place the port budgets with the sign-off
  command's ``at_mean_arrival``, which the chip must supply or replace by
  the arrivals above.
* The least ``l1`` depths (9 and 4) follow from the RTL, and no bench run
  uses them.
* ASAP7 has one set of extraction rules, so the SS and FF extractions are
  the same file.
* The level-1 stage-slack spread was 204.5 ps against 120 ps on r4e; on c4
  (as on c3) it is 105.2 ps, within the limit, as ``stage_spread.rpt``
  shows.
