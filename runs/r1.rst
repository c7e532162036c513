r1: the first whole run to the routed block
===========================================

``make place THREADS=11`` and then ``make signoff THREADS=10`` in a worktree,
build folder under ``/var/cache``. Synthesis, floorplan and placement ran at
commit 049db25 (the RTL of 59960f0); the worktree was moved to 1128557 before
the clock tree, which changes only the tree step's script and settings, the
sign-off configuration, documents and checks (no stage before the tree reads
them). Synthesis gave 134,805 cells again and the outline script the same
271.134 x 217.080 um die, and placement repeated t5 to the picosecond: setup
WNS -57.0 ps at the same steering copies, 132,040 cells without taps.

Clock tree
----------

The first tree step ran by mistake at 39e5666, whose tree script is t5's, and
gave t5's result (24,650 BUFx2 hold buffers, hold WNS -121.6 ps at a memory
write-data pin, RSZ-0064). It was stopped in global routing and not used.

``make hold-profile`` (a new project script) counted the hold misses of a
trial tree on the r1 placement by endpoint kind, before any repair, with
``scan_en`` free:

.. list-table::
   :header-rows: 1

   * - endpoint kind
     - failing at FF
     - worst at FF
     - failing at SS
     - worst at SS
   * - scan flop D
     - 1,867
     - -38.3 ps
     - 779
     - -47.6 ps
   * - scan flop SI
     - 7,793
     - -76.2 ps
     - 5,067
     - -99.8 ps
   * - memory write data
     - 840
     - -138.9 ps
     - 839
     - -145.6 ps
   * - memory address, enables
     - 60
     - -65.4 ps
     - 14
     - -27.3 ps

Both kinds of register miss come from skew between clock-gated branches: the
worst D path runs from a register whose gated branch is clocked at 453 ps (SS)
to one clocked at 594 ps, two pipeline stages behind different gates. The
memories missed most because each was clocked about 196 ps after the gated
register that writes it: its clock buffer hung on the parent of the nearest
register leaf, whose arrival was already later than the gated branches, and
the buffer and its 57 um of wire added 102 ps. A tree built with
``-balance_levels`` (trial ctsB) left the same misses and was not adopted.

Two changes went into the tree step (commits d2960e3 and 1128557):

* the repair now sees the shift paths (``scan_en`` free after the constraints
  are read again) and may use the HB delay cells, which the platform's
  weak-cell pattern bars. A trial with only this change ended with 5,243 hold
  buffers (t5: 24,648) and hold WNS -51.3 ps at a memory input;
* each memory's clock buffer hangs five tree levels higher
  (``MEMORY_CLOCK_LEVELS = 5``), on the net after ``clkbuf_0_clk_regs``.

The step took 9.5 minutes. The repair inserted 10,544 hold buffers (+6.3%
area) and stopped at hold WNS -49.4 ps at FF, again at a memory write-data
pin (RSZ-0064). Read again with ``make hold-profile``, 729 endpoints missed
hold at FF (490 SI pins to -44.1 ps, 237 memory write-data pins to -49.4 ps,
2 D pins to -3.1 ps) and 19 SI pins at SS (to -12.0 ps). The memory clock now
leaves the root level at 215 ps (FF), but its buffer and the long wire from
the centre to the north row take 176 ps, so it still arrives after its
writers. Setup after the tree was -33.2 ps, at one level-1 clock-gate enable.

Global route
------------

No overflow, 20% of the routing resource (M2 35.3%, M3 35.3%, M4 20.1%, M5
10.8%, M6 8.2%, M7 1.0%), 1,119,903 um. Pin access took 10.5 minutes.

With global-route parasitics the repair found 191 setup and 1,778 hold
misses. Setup stayed at -34.0 ps at the same level-1 clock-gate enable
(RSZ-0062). The hold repair, with BUFx2 only (the flow's global-route step
sets the platform's list again, which bars the delay cells), took 47 minutes
and 3,985 buffers and ended with no hold miss within the 10 ps margin: the
memory write-data pins, where the tree step's repair had stalled at -49 ps,
were mended here one buffer at a time. The design then had 162,923 cells
with taps. Antenna repair found nothing, since ASAP7 has no antenna rules.
The whole step took 63 minutes, at 10 threads.

A second global route without the repair (trial grtb, 5 threads) was
started from the same tree as a fallback while the repair ran, and stopped
unused when the repair ended.

Detailed route
--------------

From the global route, ``make signoff`` went on at 14 threads. The router
took 47 GB, the whole memory, and went on in a swap file of 32 GB made for
it (up to 16 GB used). Pin access took about 8 minutes. Violations by
iteration:

.. list-table::
   :header-rows: 1

   * - iteration
     - violations after it
     - minutes
   * - 0
     - 46,993 (most on M2: end-of-line keep-out 12,087, recheck 9,787,
       shorts 4,156)
     - 39
   * - 1
     - 5,472
     - 49
   * - 2
     - 3,554
     - 36
   * - 3
     - 66
     - 18
   * - 4 to 7
     - 16, then 10, then 0
     - about 30 together

Detailed routing ended with no violation after 2 h 44 min (peak 48.9 GB with
the swap). Wire after iteration 0: 858,855 um and 1,616,941 vias, none on M1,
M8 or M9. Fill cells, the final report (extraction with the platform's RCX
rules and the flow's own drop analysis) and the GDS followed.

The routed block
----------------

The layout picture (``runs/layout.png``, ``make picture``) is the flow's
routing view: the cells gather at the memory row and in the centre at the
placement density of 0.65, and leave the south-west of the core nearly empty.

The flow's own drop analysis, with its own power estimate, read a worst drop
of 34.9 mV on VDD; the sign-off's ir check, at the workload's power, passed
(below).

``make signoff`` then started the full ``signoff`` run in both modes at 14
threads, which the end of that session stopped with 22 checks judged.

Full signoff run
----------------

The full run was made again in the next session, from the main checkout at
2678ef8 with ``-D variant=r1`` pointing the configuration at r1's final
database and GDS (the synthesised netlist in the base folder has the same
checksum as r1's), at 7 cores and with ``--record``. It
took 50 minutes and ended:

.. code-block:: text

   SIGNOFF FAIL dwt (not signed off): 23 passed; failed: rtl, slack, clocks,
   electrical; open: goals; not applicable: frozen, antenna, rebuilt,
   levels, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - verdict
   * - lock, design, bench, coverage, mutants, size, structure, crossings,
       equiv, gatesim, placement, grid, macros, routing, lvs, parasitics,
       corners, power, ir, sdc, constrained, exceptions
     - PASS
   * - drc
     - PASS, on 124 of the die's 616 windows, which the check draws; the
       memories are taken as their LEF pins, having no layout
   * - goals
     - OPEN: ``tile256_lane_cycles`` is 67,552 against 65,536 (listed)
   * - electrical
     - FAIL: 87 pins over the 320 ps slew limit at SS, 64 at TT and 75 at
       FF, in both modes; worst 525 ps at ``_127928_/A`` and 513 ps at a
       level-1 seam clock gate's test enable
   * - slack
     - FAIL: setup at SS -37.2 ps, 8 of 62,272 endpoints, 74 ps in all, worst
       from a level-2 lane valid to the level-2 seam write data; hold
       -16.0 ps at SS, -12.3 ps at TT and -12.4 ps at FF at one endpoint in
       both modes, from ``scan_in[1]`` to a scan input of the LL1 FIFO
   * - clocks
     - FAIL: port skew 75.8 ps at SS (3 of 409 port registers over 44.4 ps),
       66.2 ps at TT and 62.0 ps at FF (one register), all at the level-3
       seam's ``bank_address[3]``, which ends the sixth core scan chain;
       clock-pin slew 64.6 ps at TT on 8 pins against 60 ps, at a level-1
       row register and the level-1 sequencer's beat counters
   * - rtl
     - FAIL: 13,774 of 30,490 registers' next states, 6 outputs
       (``l1_linkup`` and five read-data bits) and the enables of both
       level-2 macros differ from the RTL; 427 RTL and 1,164 netlist
       registers have no partner
   * - antenna, frozen, rebuilt, levels, faults
     - N/A (no antenna rules in the kit; nothing frozen, rebuilt, hardened
       or planted listed)
   * - record
     - N/A: the 19 figures were written to ``runs/signoff.csv``

Its figures: setup slack -0.03716 ns, hold slack -0.015987 ns, cell area
24,896 um2, wire 852,985 um, power 125.0 mW, 124,974 timed endpoints. The
mutants check again left the two survivors in redundant logic that the
design review lists.

The rtl failure was traced (runs/rtl-check.rst): synthesis removes flip-flops
that can only hold a constant, which the check's register-by-register
comparison does not follow.

Project checks on the routed block
----------------------------------

Run on r1's ``6_final.odb`` with one thread each:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make stage-spread``
     - FAIL, 134.8 ps over 28 level-1 stages against 120 ps (170.9 ps at
       placement)
   * - ``make vt-share``
     - PASS, SLVT is 7.3% of 162,923 cells
   * - ``make steering-fanout``
     - PASS, none over 32 sinks
   * - ``make scan-shift``
     - PASS, a pattern shifts through all nine chains of the routed netlist
       (3,806 or 3,807 flops in the core chains, 67 in the register chain)
   * - ``make floorplan-check``
     - FAIL at first: chains 2, 5, 6 and 7 read as broken, because the
       tracer followed at most six buffers in a link and hold repair had put
       more there. With the limit at 64 it passes: every item, and 30,517 of
       30,517 scan flops in chains, utilisation 53.8%

Reports and views
-----------------

``make reports`` read r1's final database with the sign-off's SS and FF
extractions, one session a mode:

.. code-block:: text

   final func slow: setup WNS -37.2 ps TNS -69.5 ps, hold WNS -22.1 ps TNS -22.1 ps
   final func fast: setup WNS 180.0 ps TNS 0.0 ps, hold WNS -19.0 ps TNS -19.0 ps
   final shift slow: setup WNS 4376.7 ps TNS 0.0 ps, hold WNS 28.8 ps TNS 0.0 ps
   final shift fast: setup WNS 4679.0 ps TNS 0.0 ps, hold WNS 8.0 ps TNS 0.0 ps

Setup agrees with the sign-off to the tenth of a picosecond. The hold miss
is the same endpoint (``scan_in[1]`` to the LL1 FIFO), read about 6 ps worse
than the sign-off's -16.0 and -12.4 ps. The cause: the script read the SDC
before the extractions and with both corners loaded, and ``at_mean_arrival``
in the SDC chooses the register nearest the mean clock arrival from what is
loaded then, so the port budgets counted from another register than the
sign-off's. With the extraction read first and one corner a session (commit
after f8ec2cd), the same database reads:

.. code-block:: text

   final func slow: setup WNS -37.2 ps TNS -74.2 ps, hold WNS -16.0 ps TNS -16.0 ps
   final func fast: setup WNS 186.8 ps TNS 0.0 ps, hold WNS -12.4 ps TNS -12.4 ps
   final shift slow: setup WNS 4378.9 ps TNS 0.0 ps, hold WNS 28.8 ps TNS 0.0 ps
   final shift fast: setup WNS 4681.5 ps TNS 0.0 ps, hold WNS 8.0 ps TNS 0.0 ps

which equals the sign-off's setup and hold slack. ``make views`` then wrote the LEF, the netlist, the SDC, the
GDS, the SPEF and a Liberty model for each corner, each from a session of
its own (SS at 0.63 V and 100 C, FF at 0.77 V and 0 C). They are build
results and were not checked further.

Frozen outline
--------------

After the freeze put the outline in ``flow/config.mk``, the floorplan step
was run again on r1's synthesised database with the committed configuration
(variant frz): the die (271.134 x 217.080 um), the core (1.08, 1.08 to
270.054, 216.0) and the 796 rows equal r1's, and the outline script reports
54.0% utilisation of the frozen core.
