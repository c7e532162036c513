equiv: why equiv and rtl fail after the clone step
==================================================

On r4's placement, as on r3's routed block, equiv leaves 627 of 31,269
registers' next states unproved behind 37 copies without a partner, and rtl
13,073 of 30,911 behind 1,149 copies, 6 unnamed netlist registers and 77 RTL
state registers without a partner. The floorplan database, before the clone
step, had passed rtl. The clone step's edits were therefore made one at a
time on r4's databases, to find which of them the checks cannot follow.

Most copies pass both checks. equiv fails only behind copies of registers
that hold a constant in their lane. rtl fails behind a single exact copy of
a register that changes, such as a bit of a group queue's launch pointer
(``group_launch``) when the copy drives the pointer's own next state, and
copies of other registers with a reset do the same. Such a copy also costs
rtl the pairing of the other copies. Where the proof passes, rtl's random
runs still differ behind a copy of the intake register, which the reset does
not reach.

Method
------

``scripts/equiv_experiment.tcl`` reads a database in
``openroad -exit -no_init``, makes one of the clone step's edits with odb
calls and writes the result as a variant's final database. A copy is made as
``flow/clone_steering.tcl`` makes it: the same master, named
``NAME_clone1``, with the original's CLK, D and SE nets, QN on a new net and
SI tied to its own QN. The experiments were:

.. list-table::
   :header-rows: 1

   * - experiment
     - edit
   * - ``copy``
     - one copy, the buffer tree kept, the loads of the register's own net
       split in two halves (the copy takes the second, or the first with
       ``LOADS=first``)
   * - ``tree``
     - one copy, the buffer tree taken out and its leaf sinks split in two
       halves
   * - ``inverter``
     - as ``tree``, with an inverter beside each half that has sinks behind
       an inverter
   * - ``several``
     - one copy each of the registers in the file that ``REGISTERS`` names,
       made as in ``tree``, with inverters where sinks need them
   * - ``stitch``
     - ``flow/scan_stitch.tcl``
   * - ``clone``
     - the whole of ``flow/clone_steering.tcl``, stitching included

The port buffers and the lifted case analysis of ``flow/place_post.tcl``
need the timing libraries and change no logic, so ``clone`` leaves them out.
For an experiment NAME:

.. code-block:: text

   EXPERIMENT=copy REGISTER='u_level23.u_level2.group_launch\[1\]$_SDFFE_PN0P_' \
     INPUT=build/flow/base/results/asap7/dwt/base/2_floorplan.odb \
     OUTPUT=build/flow/NAME/results/asap7/dwt/NAME/6_final.odb \
     openroad -exit -no_init scripts/equiv_experiment.tcl
   signoff run signoff/dwt.toml -D variant=NAME -j 2 --only equiv,rtl --out build/signoff/NAME

Each run's pending items fail when nothing fails under the rows for equiv and
rtl, so the registers and macros items were read, not the verdict. The
databases of e2, e8 and e12, made again with the script as committed, are
byte-identical to those that were judged.

Results
-------

Every register copied here is one that the clone step copies on r4 (its
``clone:`` lines). e10 copies all 255 of them, e11 leaves out the 13 whose
copies e8's equiv left without a partner, and e13 keeps those of e11 without
a reset (no ``$_SDFF`` in the name).

.. list-table::
   :header-rows: 1

   * - run
     - database and edit
     - equiv next states
     - rtl next states
   * - e1
     - floorplan, none
     - all 30,042 proved
     - proved, 287 points on the random runs
   * - e2
     - floorplan, ``copy`` of ``u_level1.u_sequencer.restore_select[1]`` (2
       of 3 loads)
     - all 30,069 proved
     - proved, 282 on the random runs
   * - e3
     - floorplan, ``copy`` of ``u_level23.u_level2.g_lane[0].stage1[248]``,
       which holds a constant in lane 0 (4 of 8 loads)
     - 25 unmatched, the copy without a partner
     - proved, 283 on the random runs (the copy among them)
   * - e4
     - floorplan, ``tree`` for ``restore_select[1]`` (129 sinks, 14 buffers
       removed)
     - all proved
     - proved
   * - e5
     - e4 and ``inverter`` for ``u_level23.u_level2.column_out_ordinal[0]``
       (100 sinks, 51 behind an inverter, 2 inverters added)
     - all proved
     - proved
   * - e6
     - e5 and ``stitch`` (30,044 flops in 9 chains)
     - all proved
     - proved
   * - e7
     - global placement, ``tree`` for ``restore_select[1]`` (6 buffers
       removed)
     - all proved
     - proved
   * - e8
     - global placement, ``clone`` (1,186 copies of 255 registers)
     - 627 of 31,269, 37 copies without a partner
     - 13,073 of 30,911, both ``ce_in``
   * - e9
     - floorplan, ``copy`` of ``u_level23.u_level2.launch`` (1 of 2 loads)
     - all proved
     - proved
   * - e10
     - floorplan, ``several`` for all 255 registers
     - 140 of 30,341, 13 copies without a partner
     - 12,424 of 30,019
   * - e11
     - floorplan, ``several`` for the 242 registers whose copies e8's equiv
       did not leave without a partner
     - 20 of 30,334 differ
     - 12,410 of 30,012
   * - e12
     - floorplan, ``copy`` of ``u_level23.u_level2.group_launch[1]`` (2 of 4
       loads)
     - all 30,069 proved
     - 2,088 of 30,034 unmatched
   * - e13
     - floorplan, ``several`` for the 184 of e11's registers that have no
       reset
     - 20 of 30,273 differ
     - proved, but 44 differences in the random runs
   * - e14
     - as e12 with ``LOADS=first``
     - all proved
     - proved, 266 on the random runs
   * - e15
     - floorplan, ``several`` for the three ``pop_data[45]`` and
       ``pop_data[46]`` registers of the LL1 and LL2 FIFOs
     - all proved
     - proved, 277 on the random runs
   * - e16
     - floorplan, ``several`` for ``u_level23.u_level2.push_entry[0]``
     - all proved
     - proved, but 1 difference in the random runs
   * - e17
     - floorplan, ``copy`` of ``u_level23.u_pack.g_queue[0].read_index[3]``
       (2 of 4 loads, the copy reaching its own D)
     - all proved
     - proved
   * - e18
     - floorplan, ``copy`` of ``u_level23.u_level3.group_launch[1]`` (4 of 7
       loads, the copy reaching its own D)
     - all proved
     - 1,927 of 30,037 unmatched
   * - e19
     - floorplan, ``copy`` of ``u_level23.u_level2.vertical_read[3]`` (2 of 3
       loads, the copy reaching its own D)
     - all proved
     - proved
   * - e20
     - floorplan, ``several`` for e11's registers but the four
       ``group_launch`` bits and ``g_lane[1].stage1[265]`` (237)
     - all 30,342 proved
     - 12,388 of 30,014
   * - e21
     - as e20 without ``push_entry[0]`` to ``[43]`` (193)
     - all proved
     - 10,629 of 30,016
   * - e22
     - floorplan, ``several`` for the first 27 of the 54 registers with a
       reset in e20 (level 1 and level 2 up to ``store_slot``)
     - all proved
     - proved, but 2 differences in the random runs
   * - e23
     - floorplan, ``several`` for the other 27 (level 2's ``vertical_read``,
       level 3, the FIFOs' ``third_index``, the pack queues' ``read_index``)
     - all proved
     - 3,072 of 30,028
   * - e24
     - floorplan, ``several`` for the first 14 of e23's registers (level 2's
       ``vertical_read``, level 3's issue and launch control)
     - all proved
     - 2,599 of 30,034
   * - e25
     - floorplan, ``several`` for the other 13 (level 3's seam slots and
       ``vertical_read``, ``third_index``, ``read_index``)
     - all proved
     - 2,261 of 30,034

e8 reads exactly the figures of r4's placement, so the clone step alone, on
the global placement, reproduces both failures, and the repair after it and
the later stages take no part. The single edits on the floorplan (e2, e4 to
e6) and the same copy on the global placement (e7) pass both checks.

Cause in equiv
--------------

In equiv a copy is left unproved only when its register holds a constant in
its lane. e2 and e9 copy registers that change, and pair, while e3's copy of a
lane-0 slot bit is left alone and the 25 lane-0 ``stage2`` registers that read
it are not proved:

.. code-block:: text

   OPEN  equiv        5 of 6 items passed, 399 s
           fail registers: 25 of 30042 registers' next states differ from the synthesised netlist: u_level23.u_level2.g_lane[0].stage2[120], ...
           note: 1 registers of the final netlist have no partner: u_level23.u_level2.g_lane[0].stage1[248]$_DFF_P__clone1

The same holds with the clone step's other edits. e11 leaves out the 13
registers whose 37 copies e8's equiv left without a partner, and equiv then
fails only behind the copy of ``g_lane[1].stage1[265]``, the forward bit
that lane 1 never sets. That copy is undecided and its 20 ``stage2`` readers
differ. Equiv pairs copies by their behaviour in random cycles from reset,
and a register that never changes gives it nothing to tell the copy from
other constant registers. signoff's code suggests that in equiv the named
original, having no reset, is then released from its constant guess while
its copy is not. This was read, not tested.

Cause in rtl
------------

rtl fails on one exact copy of a register that changes, a bit of
``group_launch``, the launch pointer of a level's group queue (level 2 in
e12, level 3 in e18), when the copy drives the pointer's own next state. The
same copy with the other half of the loads, which reaches no
``group_launch`` input within 12 cells, passes (e14). Copies of other
registers pass whether they sit inside a counter's loop or not
(``restore_select[1]``, ``launch``, ``vertical_read[3]`` of level 2 and
``read_index[3]`` of the first pack queue in e2, e9, e19 and e17). Under e12
the copy, both bits of ``group_launch`` in both designs and registers that
rtl pairs in e1 lose their partners, and 2,088 next states follow:

.. code-block:: text

   OPEN  rtl          5 of 6 items passed, 382 s
           fail registers: 2088 of 30034 registers' next states differ from the RTL: u_level23.u_level2.g_group[0].plan[0], ...
           note: 11 registers of the RTL have no partner: u_level23.u_level2.group_launch[0], u_level23.u_level3.group_write[0], u_level23.u_level2.group_launch[1], u_level23.u_level2.g_lane[1].issue[139], u_level23.u_level3.group_write[1] and 6 more
           note: 17 registers of the final netlist have no partner: _232917_, _232918_, _232919_, _232920_, _232921_ and 12 more

In every run where rtl fails (e8, e10 to e12, e18, e20, e21, e23 to e25) the
6 unnamed netlist registers and level 3's ``group_write`` lose their
partners, and every run that passes pairs them, although e12 copies nothing
of level 3. Copies of registers without a reset never broke the proof (e13,
184 copies). Of the 54 registers with a reset that e20 copies besides
``group_launch``, one half broke it (e23) and the other did not (e22), and
both quarters of the first half broke it again (e24, e25), so
``group_launch`` is not the only such register. Which others are was not
narrowed further, and what sets them apart from ``read_index[3]`` and
``vertical_read[3]`` was not found.

signoff's code shows that rtl, unlike equiv, searches for state registers
that synthesis may have recoded or renamed, and that it keeps its pairing of
copies by behaviour only if no such register then differs. That fits the
spread, as nearly every copy goes without a partner once one such copy is in
(1,149 of 1,186 on r4, 239 of 242 in e11). This is a weakness of the check,
since each copy has the original's D and clock and holds the same value
whenever ``scan_en`` is low.

e12 was run again with signoff 1.6d, whose notes on the closing traps ask
for every ``tool:`` row to be tried again (the same database, ``-j 2 --only
equiv,rtl``). rtl read the same 2,088 of 30,034 next states unmatched in
391 s, with the same 11 RTL and 17 netlist registers without a partner, so
the row stands. Its new note suggests keeping the names of registers that
synthesis moved or recoded, or listing them as retimed; the 6 unnamed
netlist registers pair in e1 and e14, so naming them was not tried.

The session notes asked again for every ``tool:`` row to be tried, and e12
was run once more with signoff 1.6d, now on the floorplan database of the
RTL of 968d754 (the closing run c3's, the same RTL as c4's), with the script
and the register as above (``-j 2 --only equiv,rtl``). On this RTL the
register has three loads, and the copy took two of them. equiv proved every
point, and rtl left 2,082 of 29,813 next states unmatched in 524 s, with 17
RTL and 23 netlist registers without a partner (``group_launch[0]``, the
level-2 FIFO's ``credits_due``, level 3's ``group_write[0]`` among the
first; the 6 unnamed netlist registers among the second), so the row
stands::

    OPEN  rtl          5 of 6 items passed, 524 s
            fail registers: 2082 of 29813 registers' next states differ from the RTL

The 6 unnamed netlist registers are plain flip-flops that share their D net
with the FIFOs' ``pop_data[45]`` and ``pop_data[46]`` (traced in the
synthesised netlist: the LL2 FIFO's bit 45 twice, the LL1 FIFO's bits 45
and 46 twice each); which RTL registers synthesis made them from was not
traced further.

Cause in rtl's random runs
--------------------------

rtl compares the points that it cannot prove over random runs, and there a
copy of a register without a reset can differ from the RTL. e13 proves every
next state but fails its random runs at 44 ``u_ll1_fifo.pop_data`` bits in
cycle 0. The 44 copies of ``u_level2.push_entry[0]`` to ``[43]`` reach those
bits, and a single one fails the same way (e16):

.. code-block:: text

   OPEN  rtl          6 of 7 items passed, 166 s
           fail random: 1 differences from the RTL in 64 random runs of 20000 cycles: u_level23.u_ll1_fifo.pop_data[0] in cycle 0

``push_entry`` is the intake register, clocked through the intake clock
gate and never reset, and the LL1 FIFO's ``pop_data`` takes it while the FIFO
is empty. The copy starts from a value of its own, while the RTL register
follows the original, so ``pop_data`` differs until the first beat loads
both. In the RTL that value is X. e22, which copies ``push_entry[45]`` and
``[46]`` among others, differs the same way at ``pop_data[45]`` and
``[46]``. Synthesis mapped those two bits with a synchronous reset, which
acts only through the same gated clock. r4 does not show this, because its
proof fails first, but it would remain once the copies pair.

Not checked
-----------

Which registers exactly carry the constant lane fields was read from the RTL
for r4's record and not checked again. The number of copies for each
register was not varied apart from e8 against e10, placement only in e7 and
e8, and ``place_post.tcl``'s port buffers were not applied. The registers
with a reset whose copies break rtl were narrowed to two sets of 14 and 13
(e24, e25) and no further, and e22's random differences were not isolated
to single copies.

On the routed block
-------------------

With the RTL of 968d754, the closing run c1's routed block passes equiv in
every item (``PASS  equiv  6 of 6 items passed``), after the clone step made
1,137 copies of 244 registers. On its global-routed database rtl left 12,595
of 30,648 next states and the level-2 memories' ``ce_in`` unproved, with
112 RTL registers and 1,238 netlist registers without a partner, under the
``tool:`` row (runs/c1.rst).
