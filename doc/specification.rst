Bauska-DWT specification
========================

Bauska-DWT computes three levels of the forward two-dimensional discrete
wavelet transform of JPEG 2000 tiles that are 256 or 512 samples square. The
reversible 5/3 filter or the irreversible 9/7 filter is chosen for each tile.
The engine is one flat ASAP7 block, ``dwt``, clocked at 1.125 GHz (888 ps),
with a register file on a separate 100 MHz APB clock. The tile arrives in
nested Z order of 64x64 blocks, so that every level can emit its coefficients
as 32x32 code blocks without a frame store. The block scan and the saved seam
state follow the paper "A Multi-Level 2-D 9/7 DWT Architecture with Efficient
Memory", Sections 2.2 and 2.4.

Ports, data formats, tags, credits, intake, registers and resets are defined
in the interface specification, which is the contract for everything seen at
the ports. This document describes how the engine meets it. The reference
model (``model/dwt_model.py``) computes the full-tile transform directly and
decides the value of every coefficient.

Function
--------

Transform
~~~~~~~~~

Each level applies a column pass and then a row pass to its input and splits
it into the four subbands LL, HL, LH and HH. Level 1 works on the tile, level 2
on LL1 and level 3 on LL2. A 256 tile gives subbands of 128, 64 and 32
positions a side, and a 512 tile gives 256, 128 and 64. Code blocks are 32x32
at every level, so a 256 tile has 16, 4 and 1 code blocks in each subband of
levels 1, 2 and 3, and a 512 tile has 64, 16 and 4.

A tile is sent as 64x64 blocks in nested Z order, and each block as 16 stripes
of four rows. A stripe is swept left to right one column pair at a time, with
the upper 2x2 quad of the pair first and the lower quad second. One quad is
one input beat, so a block is 1,024 beats. The order is given exactly in the
interface specification, section Input stream.

Units
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - unit
     - held in
     - function
   * - input sequencer
     - ``dwt_level1``
     - stream handshake, tile start, block, stripe and pair counters of all
       three levels, tile-edge flags, flush schedule and intake admission
   * - level-1 lifting lanes
     - ``dwt_level1``
     - column step, transpose of column results into row pairs, row step
       and scaling, in ``LANES`` lanes of 24 bits
   * - serial engines
     - ``dwt_level23``
     - the same four stages for one sample at a time, two lanes at level 2
       and one lane at level 3, with an 80-entry LL1 FIFO ahead of level 2
   * - seam-state controller
     - ``dwt_level1``, ``dwt_level23``
     - SRAM address maps, prefetch and write-back of seam state, edge
       extension and filter-mode steering
   * - output packers
     - ``dwt_level1``, ``dwt_level23``
     - tags, credit counters and the merge of levels 2 and 3
   * - APB registers
     - ``dwt_apb_regs``
     - register file and its clock-domain crossings
   * - wrappers
     - ``dwt_sram_256x128``, ``dwt_sram_256x64``, ``dwt_clock_gate``,
       ``dwt_sync_bit``, ``dwt_reset_sync``
     - SRAM macros, clock-gating cells and synchronisers

``LANES`` sets the width of level 1. Four lanes take one quad a cycle and are
the planned value. Two lanes would take one quad every two cycles. Only four
lanes are built: the parameter is fixed at 4, and the two-lane datapath, with
the edge hardware that the next section requires of it, does not exist. The
first synthesis gave about 112,000 cells at four lanes, of which the level-1
lanes are about a third, so two lanes would come nearer the planned 48,000
placed instances without reaching them. Three lanes would split a quad across
cycles and are not supported.

Data flow
~~~~~~~~~

The column step lifts both columns of each quad vertically. The lifting state
of every tile column is read from SRAM ahead of the upper quad of a stripe
and written back after the lower quad, so each column is read and written
once a stripe. The transpose regroups the column results into a pair of
vertical low rows and a pair of vertical high rows. The row step lifts them
horizontally and the scaling stage finishes the four coefficients of one
position. In the interior of a tile each beat completes exactly one position
(LL, HL, LH and HH at one subband row and column), because a position's last
input row and last input column arrive in the same quad. The level-1 packer
sends the position on ``l1`` and the LL1 coefficient goes to level 2.

Level 2 takes the LL1 stream through its FIFO and level 3 takes the LL2
stream. Both keep their own column and row state in their own SRAMs, so the
whole tile is transformed without a frame store. The level-2/3 packer merges
their positions on ``l23``.

The filter, the tile size and the edge flags travel with the data through
every level-1 stage as sideband, and levels 2 and 3 take them from a tile
marker carried in the LL1 and LL2 streams. Two tiles with different filters or
sizes can therefore be in flight at once. The per-stage copies of these
steering signals are cloned after placement so that none drives more than 32
sinks.

Arithmetic
----------

Word format and constants
~~~~~~~~~~~~~~~~~~~~~~~~~

Every datapath word is 24-bit two's complement. In 9/7 a word has four
fraction bits and an input sample enters as the sample shifted left by four.
In 5/3 a word is an integer and the sample enters unchanged. Constants are
16-bit signed with 13 fraction bits (Q2.13). The 9/7 constants are the values
of ITU-T T.800 Annex F rounded to the nearest multiple of 2^-13.

.. list-table::
   :header-rows: 1

   * - constant
     - T.800 value
     - Q2.13
     - 5/3 value
   * - alpha (step 1)
     - -1.586134342059924
     - -12994
     - -4096 (-1/2)
   * - beta (step 2)
     - -0.052980118572961
     - -434
     - 2048 (1/4)
   * - gamma (step 3)
     - 0.882911075530934
     - 7233
     - 0
   * - delta (step 4)
     - 0.443506852043971
     - 3633
     - 0
   * - 1/K (low-pass scaling)
     - 0.812893066115961
     - 6659
     - 8192 (1)
   * - K (high-pass scaling)
     - 1.230174104914001
     - 10078
     - 8192 (1)

Lifting step
~~~~~~~~~~~~

Every lifting step has the same form. Two neighbours ``a`` and ``b`` are
added, the sum is multiplied by the constant ``c``, the product is rounded and
the result is added to ``x``::

    y = x + ((c * (a + b) + 4096) >>> 13)

The shift is arithmetic, so the product is rounded half up to the word's
fraction. The pre-add is 25 bits wide and the product 41 bits. A scaling is
``(c * v + 4096) >>> 13`` with the same rounding.

A 1-D pass over an even-length sequence applies step 1 (alpha) to the odd
samples, step 2 (beta) to the even samples, then step 3 (gamma) and step 4
(delta), and finally scales the low band by 1/K and the high band by K. Each
level runs the column pass first and the row pass second. Tile edges use
whole-sample symmetric extension. In lifting terms, the last step-1 value
takes its last even neighbour twice, the first step-2 value takes the first
step-1 value twice, and steps 3 and 4 mirror in the same way.

The 5/3 path runs through the same steps. Steps 3 and 4 add zero and both
scalings multiply by one, so they pass values unchanged. Step 1 and step 2
give the standard integer lifting with floor exactly. With ``n = a + b``,
step 1 adds ``(-4096 n + 4096) >>> 13``, which is ``floor((1 - n) / 2)``. For
an even ``n = 2t`` this is ``-t``, and for an odd ``n = 2t + 1`` it is also
``-t``, so it equals ``-floor(n / 2)`` and the step computes
``x - floor((a + b) / 2)``. Step 2 adds ``(2048 n + 4096) >>> 13``, which is
``floor((n + 2) / 4)``, so it computes ``x + floor((a + b + 2) / 4)``. Both
constants are exact in Q2.13, so no other rounding enters.

Bit growth
~~~~~~~~~~

``model/bit_growth.py`` bounds the magnitude of every intermediate value of
both filters: the pre-add, the rounded product and the result of every lifting
step, and both scalings, in the column pass and in both row passes of every
level. Each value is a linear function of the input tile plus the rounding
errors of the steps before it. The script computes the linear function exactly
with rational weights, takes its worst-case L1 norm over all positions
(including the mirrored ones at the tile edges), and multiplies it by the
largest input word. Every rounding is given its own error term of at most half
an LSB, and these terms are carried through each pass with exact weights and
from pass to pass by their bound. The linear part and the error bound
together give a magnitude that no input of the full 16-bit range can exceed. The bounds are the same for 256 and 512 tiles,
because the worst positions lie at the tile edges.

The table gives the script's result (``python3 model/bit_growth.py``). Bounds
are in LSBs of the 24-bit word, so a 9/7 bound is sixteen times the value in
sample units. The column-pass and row-pass lines give the largest lifting or
scaling result of that pass, and the pre-add line the largest pre-add of the
level.

.. list-table::
   :header-rows: 1

   * - level
     - value
     - 9/7 bound
     - 9/7 bits
     - 5/3 bound
     - 5/3 bits
   * - 1
     - column pass
     - 2,187,520
     - 23
     - 65,536
     - 18
   * - 1
     - row pass
     - 5,677,538
     - 24
     - 131,073
     - 19
   * - 1
     - pre-add
     - 11,355,076
     - 25
     - 262,147
     - 20
   * - 1
     - LL1, HL1, LH1, HH1
     - 998,850, 1,878,205, 1,878,202, 3,531,712
     - 21, 22, 22, 23
     - 73,729, 98,306, 98,305, 131,073
     - 18, 18, 18, 19
   * - 2
     - column pass
     - 3,506,640
     - 23
     - 122,884
     - 18
   * - 2
     - row pass
     - 6,669,654
     - 24
     - 204,809
     - 19
   * - 2
     - pre-add
     - 12,715,976
     - 25
     - 368,658
     - 20
   * - 2
     - LL2, HL2, LH2, HH2
     - 931,118, 1,834,276, 1,834,273, 3,613,468
     - 21, 22, 22, 23
     - 86,534, 133,127, 133,127, 204,809
     - 18, 19, 19, 19
   * - 3
     - column pass
     - 3,206,706
     - 23
     - 146,444
     - 19
   * - 3
     - row pass
     - 6,139,239
     - 24
     - 247,833
     - 19
   * - 3
     - pre-add
     - 11,928,709
     - 25
     - 473,139
     - 20
   * - 3
     - LL3, HL3, LH3, HH3
     - 895,007, 1,747,716, 1,747,713, 3,412,834
     - 21, 22, 22, 23
     - 93,327, 152,084, 152,083, 247,833
     - 18, 19, 19, 19

No lifting or scaling result can saturate a 24-bit word in either filter, so
the datapath has no saturation logic. The largest 9/7 result is step 1 of the
level-2 row pass on the vertical high band, at 80% of the positive range. The
step-2 pre-add at the first position of a row or column adds the first step-1
value to itself and needs 25 bits, so the pre-add must stay one bit wider than
the word. With ``--confirm`` the script runs the reference model on the input
that drives LL3 and HH3 to their most negative values. In 9/7 the model
reaches -894,962 and -3,412,652 against bounds of 895,007 and 3,412,834,
which shows that the bounds are tight.

Seam state
~~~~~~~~~~

At a seam between blocks the lifting is suspended and its state is saved, so
that the transform continues later exactly as if the tile had been processed
in one sweep. After the rows up to ``2n + 1`` of a column have been consumed,
the 9/7 column step still needs five values.

.. list-table::
   :header-rows: 1

   * - value
     - width at level 1
     - still needed as
   * - sample ``x[2n]``
     - 16
     - pre-add operand of step 1 for ``d1[n]``, and ``x`` of step 2 for
       ``s1[n]``
   * - sample ``x[2n+1]``
     - 16
     - ``x`` of step 1 for ``d1[n]``
   * - step-1 value ``d1[n-1]``
     - 24
     - pre-add operand of step 2 for ``s1[n]``, and ``x`` of step 3 for
       ``d2[n-1]``
   * - step-2 value ``s1[n-1]``
     - 24
     - pre-add operand of step 3 for ``d2[n-1]``, and ``x`` of step 4 for
       ``s2[n-1]``
   * - step-3 value ``d2[n-2]``
     - 24
     - pre-add operand of step 4 for ``s2[n-1]``

Each of the five enters a later step beside an operand that has not yet
arrived, and each product is rounded after its pre-add. No rounding or sum
can therefore be formed early, and none of the five values can be derived
from the others, so no word of fewer values is exact. A level-1 column word
is 104 bits, because its two samples are raw 16-bit inputs. A row word, and
every column and row word of levels 2 and 3, holds five 24-bit values (120
bits), because there the samples are coefficients. The 5/3 path needs only
the two samples and ``d1[n-1]`` and uses the same words.

Level-1 latency
---------------

Latency is counted as the interface specification defines it (section Level-1
latency), from the accepted beat that completes a position to the cycle in
which that position is valid on ``l1``. In the interior of a tile it is
L = 28 cycles in both filters, and ``PARAMS.L1_LATENCY`` reports it.

At the right and bottom tile edges, symmetric extension lets one beat complete
several positions. A right-edge beat or a bottom-edge beat completes three
positions in 9/7 (two in 5/3), and the last beat of the tile completes nine
(four in 5/3). They leave one a cycle in row-major order, so each has an
offset added to L. The offsets below are keyed by the position's subband row
and column, where Q is the number of level-1 positions a side (128 or 256).
``model/completion.py`` derives them from the block scan and prints them for
both tile sizes.

.. list-table:: 9/7 offsets, by row (down) and column (across)
   :header-rows: 1
   :stub-columns: 1

   * -
     - column below Q-3
     - Q-3
     - Q-2
     - Q-1
   * - row below Q-3
     - 0
     - 0
     - 1
     - 2
   * - Q-3
     - 0
     - 0
     - 1
     - 2
   * - Q-2
     - 1
     - 3
     - 4
     - 5
   * - Q-1
     - 2
     - 6
     - 7
     - 8

.. list-table:: 5/3 offsets, by row (down) and column (across)
   :header-rows: 1
   :stub-columns: 1

   * -
     - column below Q-2
     - Q-2
     - Q-1
   * - row below Q-2
     - 0
     - 0
     - 1
   * - Q-2
     - 0
     - 0
     - 1
   * - Q-1
     - 1
     - 2
     - 3

The largest latency is therefore 36 cycles in 9/7 and 31 in 5/3. The
interior latency is fixed and equal in both filters, but the edge positions
are not. This part of the specification's latency requirement stays listed
as a miss, with these offsets as its figures.

Both filters have the same latency because they use the same pipeline stages.
A 9/7 position ``m`` depends on input rows up to ``2m + 4``, so it is
completed by quad row ``m + 2`` (a reach of 2). A 5/3 position depends on rows
up to ``2m + 2`` and is completed by quad row ``m + 1`` (a reach of 1). When a
quad arrives, the 9/7 path finishes steps 3 and 4 for the position two quads
back, while the 5/3 path has its result for the position one quad back at the
output of step 2. An operand select passes the 5/3 values through steps 3 and
4 and the scalings unchanged, so both filters reach the output after the same
number of cycles from the completing beat.

With two lanes a quad arrives every two cycles and each position takes two
lane-cycles, so the lanes are full in the interior and have no time for the
extra positions of the right and bottom edges. In the last stripe of a bottom
9/7 block the lower quad completes three positions, the engine falls 128
cycles behind over a block row, and holding the intake instead costs about
1,016 cycles a tile of 256 (33,784 cycles, or 67,568 times two lanes). A
two-lane build must therefore compute the edge positions in separate edge
lifting hardware at one position a cycle, and its latency bound must be
checked again with that hardware counted. The figures in this document are
for four lanes.

Intake and flush
----------------

Each input beat can complete 0, 1, 3 or 9 positions in 9/7, and 0, 1, 2 or 4
in 5/3. ``l1`` carries one position a cycle, so a beat that completes ``n``
positions is followed by ``n - 1`` flush cycles in which ``s_axis_tready`` is
low (the interface specification, section Intake). A beat in the bottom quad
row also holds the lanes for the column extension of its quad, so it is
followed by at least R flush cycles, where R is the reach (2 in 9/7, 1 in
5/3), even where it completes fewer positions. With Q quads a side, the
``Q - 1 - R`` right-edge beats each add R cycles, the ``Q`` bottom-row beats
add R cycles each, and the last beat adds ``(R + 1)^2 - 1``.

.. list-table::
   :header-rows: 1

   * - filter
     - tile
     - beats
     - flush cycles
     - intake cycles
     - first to last beat
   * - 9/7
     - 256
     - 16,384
     - 512
     - 16,896
     - 16,888
   * - 9/7
     - 512
     - 65,536
     - 1,024
     - 66,560
     - 66,552
   * - 5/3
     - 256
     - 16,384
     - 256
     - 16,640
     - 16,637
   * - 5/3
     - 512
     - 65,536
     - 512
     - 66,048
     - 66,045

The intake cycles include the closing flush of the last beat (8 cycles in 9/7,
3 in 5/3). At four lanes a 9/7 tile of 256 therefore enters in 16,896 cycles,
against the specification's 16,384. No schedule can avoid this. The empty
output cycles of a tile come from beats at its top and left edges, which
arrive in Z order blocks ahead of the bursts at the right and bottom edges,
and a position cannot leave before it is complete. Without the flush, the output
backlog grows to 385 positions in a 9/7 256 tile and a position waits up to
384 cycles, far beyond the latency limit (``python3 model/completion.py``
models this). The intake stays listed as a miss at 16,896 cycles, and the
goal on tile cycles times lanes (at most 65,536) is missed at
16,888 x 4 = 67,552.

The sequencer accepts a beat only when the ``l1`` credits for all its
positions are reserved and level 2 has room for its LL1 coefficients, so a
level-1 beat never waits once its input is in and L stays fixed. For full
intake a receiver must hold at least 40 credits on ``l1``, which cover the
28-cycle latency, the eight extra positions of the last 9/7 beat and four
cycles for a credit to return to the sequencer. ``l23`` carries at most 0.625
beats a cycle (two beats for each level-2 position and each level-3
position), and 16 credits keep it from slowing the intake. The credit
protocol is defined in the interface specification, section Credits and
linkup.

Code-block completion
---------------------

A position is complete when its last input sample has arrived, so the
positions completed by an input block lie up and to the left of the block's
own positions, by the reach of the levels above. Every code block is
therefore emitted in parts, while its own input blocks and the blocks to the
right of, below and diagonally below them are processed. Every beat carries
its code block and position in its tag, and no coefficients are held back.
With an ``l23`` receiver of depth 16 or more that returns credits at once,
every level-2 and level-3 code block has left within 1,024 cycles after the
last beat of the input block that completes it.

``model/completion.py`` derives the last input row and column of every
position from the lifting itself and follows each through the block scan. It
gives one rule for both filters and both tile sizes. Code block
``(cr, cc)`` of level ``j``, in a tile of B blocks a side (4 or 8), is
completed by the input block at block row ``min(2^(j-1) (cr + 1), B - 1)``
and block column ``min(2^(j-1) (cc + 1), B - 1)``. The tables give the Z
index of that block (bits from the block row and column as in the interface
specification, section Input stream), by code-block row down and code-block
column across.

.. list-table:: 256 tile
   :header-rows: 1

   * - level 1
     - level 2
     - level 3
   * - ::

          3  6  7  7
          9 12 13 13
         11 14 15 15
         11 14 15 15

     - ::

         12 13
         14 15

     - ::

         15

.. list-table:: 512 tile
   :header-rows: 1

   * - level 1
     - level 2
     - level 3
   * - ::

          3  6  7 18 19 22 23 23
          9 12 13 24 25 28 29 29
         11 14 15 26 27 30 31 31
         33 36 37 48 49 52 53 53
         35 38 39 50 51 54 55 55
         41 44 45 56 57 60 61 61
         43 46 47 58 59 62 63 63
         43 46 47 58 59 62 63 63

     - ::

         12 24 28 29
         36 48 52 53
         44 56 60 61
         46 58 62 63

     - ::

         48 53
         58 63

The parts of a code block follow from the window offsets below. The table
gives how many rows of a code block away from the tile edge are completed by
each input block row that it touches, from the first. Columns split in the
same way, and a part is the product of a row share and a column share. In the
last block row or column of the tile there is no block beyond, so the final
share is completed together with the one before it.

.. list-table::
   :header-rows: 1

   * - level
     - 9/7
     - 5/3
   * - 1
     - 30, 2
     - 31, 1
   * - 2
     - 13, 16, 3
     - 15, 16, 1
   * - 3
     - 5, 8, 8, 8, 3
     - 7, 8, 8, 8, 1

A coder must hold the parts of every code block that is not yet complete. The
table gives the peak number of positions held, counted at the completing
input beat, with four 24-bit coefficients (96 bits) a position. The longest
hold is code block (0, 0) of level 3 in a 512 tile, whose first part comes
from Z block 0 and whose last from Z block 48.

.. list-table::
   :header-rows: 1

   * - filter
     - tile
     - level 1
     - level 2
     - level 3
     - all levels
     - all levels (kbit)
   * - 9/7
     - 256
     - 5,823
     - 2,905
     - 1,015
     - 9,203
     - 883.5
   * - 9/7
     - 512
     - 11,583
     - 5,689
     - 2,889
     - 19,651
     - 1,886.5
   * - 5/3
     - 256
     - 5,983
     - 3,007
     - 1,020
     - 9,614
     - 922.9
   * - 5/3
     - 512
     - 11,935
     - 5,983
     - 3,007
     - 20,542
     - 1,972.0

Levels 2 and 3
--------------

An input block completes level-``j`` positions in a window of 32, 16 or 8
positions a side (levels 1, 2 and 3) that starts a fixed distance up and to
the left of the block's own positions. The first window of a row or column of
blocks is shorter by that distance and the last is longer by it. The LL1
stream that level 2 receives is the level-1 window, and the LL2 stream that
level 3 receives is the level-2 window.

.. list-table::
   :header-rows: 1

   * - level
     - window side
     - 9/7 offset
     - 5/3 offset
   * - 1 (LL1 stream)
     - 32
     - 2
     - 1
   * - 2 (LL2 stream)
     - 16
     - 3
     - 1
   * - 3
     - 8
     - 3
     - 1

In 9/7 the LL1 windows start on even rows and columns and the LL2 windows on
odd ones. In 5/3 both start on odd rows and columns. A lifting pair can
therefore be split between two windows, as LL2 rows 12 and 13 are in 9/7. The serial engines therefore lift one sample at a
time and save and restore their state after either an even or an odd row or
column.

A serial lane takes one input sample a cycle and emits one coefficient a
cycle. In the interior a level receives one sample for each coefficient it
emits, and at its own right and bottom edges each position that a quad of its
input completes beyond the first costs four more lane-cycles, as at level 1.
The LL1 stream arrives at up to one sample a cycle and the LL2 stream at up to
one every four cycles. Level 2 has two lanes and level 3 one, so their loads
in the interior are one half and one quarter. The table gives the loads over
the intake cycles of a whole tile at four lanes (section Intake and flush),
edges included, from ``model/completion.py``.

.. list-table::
   :header-rows: 1

   * - filter
     - tile
     - level-2 edge lane-cycles
     - level-2 load
     - level-3 edge lane-cycles
     - level-3 load
   * - 9/7
     - 256
     - 1,008
     - 51.5%
     - 496
     - 27.2%
   * - 9/7
     - 512
     - 2,032
     - 50.8%
     - 1,008
     - 26.1%
   * - 5/3
     - 256
     - 508
     - 50.8%
     - 252
     - 26.1%
   * - 5/3
     - 512
     - 1,020
     - 50.4%
     - 508
     - 25.6%

Levels 2 and 3 keep up on average, since a 9/7 tile of 256 carries 10,240
``l23`` beats in 16,888 intake cycles (61%). In the bottom stripes of 9/7
blocks, however, the ``l23`` port is busy every cycle for up to 320 cycles and
up to 34 LL1 values back up ahead of level 2. The LL1 FIFO returns one credit
a cycle while level 2 can take two entries, so up to 33 credits are still owed
when the next beats arrive. At the last beat of a 9/7 tile about 30 entries
are reserved for values still in level 1, 33 credits are owed and the next
two beats need 12, 76 in all. The FIFO therefore holds 80 entries, and levels
2 and 3 never hold back level 1 while ``l23`` has credits (measured with the
bench tiles back to back, 74 entries being the smallest that never stalls).

Memories
--------

Eight single-port macros of the ASAP7 platform hold the seam state, each
behind its wrapper. Every map has a word for each column and each subband row
of a 512 tile, and the maps fill the macros exactly.

.. list-table::
   :header-rows: 1

   * - level
     - macros
     - addresses 0 to 127
     - addresses 128 to 255
   * - 1
     - four ``fakeram_256x128``, numbered 0 to 3
     - column word of tile column ``c`` (0 to 511) in macro ``c mod 4`` at
       ``c div 4``
     - the two words of subband row ``r`` (0 to 255) in the macro pair
       ``(r mod 2) xor f``, where ``f`` is 1 in 9/7 and 0 in 5/3 and pair 0
       is macros 0 and 1, at ``128 + r div 2``
   * - 2
     - two ``fakeram_256x128``, numbered 0 and 1
     - column word of LL1 column ``c`` (0 to 255) in macro ``c mod 2`` at
       ``c div 2``
     - row word ``w = 2r + b`` for ``r`` from 0 to 127 in macro ``w mod 2``
       at ``128 + w div 2``
   * - 3
     - two ``fakeram_256x64``, numbered 0 and 1
     - low 64 bits of the column word of LL2 column ``c`` (0 to 127) in
       macro 0 and high bits in macro 1, both at ``c``
     - row word ``w = 2r + b`` for ``r`` from 0 to 63, split the same way,
       at ``128 + w``

Full-tile maps are needed because the Z order leaves seam state live for a
long time. In a 512 tile the left seam between block columns 3 and 4 is
written by the first and third regions and read by the second and fourth,
and with a map of half the tile 130 subband rows of it would be live at once
against 128 words. With a word for every column and row, no word is
overwritten before it is read, whatever the block order.

At level 1, column pair ``p`` uses macros 0 and 1 when ``p`` is even and
macros 2 and 3 when it is odd. Its two column words are read ahead of its
upper beat and written back after its lower beat, so in every four cycles
each macro has one read, one write and two free cycles. A write-back must not
fall in the cycle of the next read of its macro pair. The row words of a
stripe's two subband rows lie in different macro pairs, so that two restores
of one pair are at least two slots apart and each pair holds exactly 128
rows. Reads are never delayed by a write. A column write-back waits in a
one-word hold, which drains within four cycles, and a left-seam word stays
in the row lanes until it is written in a cycle left after reads and column
writes. Levels 2 and 3 follow the same pattern at their lower rates.

A read is issued a cycle ahead of the beat that needs it, because the macro's
clock-to-output time leaves no room for logic in the same cycle. SRAM outputs
are registered before use and SRAM inputs come straight from registers.

Floorplan
---------

The outline is a 1.25:1 rectangle at 54% utilisation, where utilisation is
the standard-cell and macro area of the scan netlist over the core area less
the keep-out. The macros take 9,831 um2 (six of 16.72 x 84 um and two of
16.72 x 42 um). With an estimate of 7,000 um2 of cells, the core is
16,831 / 0.54 + 900 = 32,069 um2, about 200 x 160 um. That estimate was
made before the RTL was written; the outline is fixed at RTL freeze from the
scan netlist.

The RTL is frozen at the RTL of commit 59960f0. Synthesis keeps every
flip-flop of the RTL, those whose input is constant too, and the scan
netlist then has 21,387.2 um2 of cells, with each flop counted as its scan
twin, and the macros 9,831.4 um2, so the core is 31,218.5 / 0.54 + 836.4 um2
of keep-out = 58,648.5 um2. At 1.25:1, snapped to sites and rows and inset
1.08 um, the die is 273.240 x 218.700 um (59,758 um2) and the core
271.080 x 216.540 um, from (1.08, 1.08) to (272.16, 217.62). Run r1 was
built on the outline of the first freeze netlist, before synthesis kept the
constant flip-flops: 271.134 x 217.080 um. From the freeze on, an RTL change
needs a reason from a report, a review or a failing test.

The eight macros stand in a row along the north edge, in facing pairs that
share a pin channel of about 14 um. Each macro has its pins on one long side
on M4, so the western macro of each pair is mirrored. Level 1 is to the west,
level 2 in the middle and the shorter level-3 pair to the east. The row is
8 x 16.72 + 4 x 14 = 190 um long, which leaves no room for the platform's
default halo of 10 um, so halos are set explicitly, near zero on the back
sides and the channel width on the pin sides. The outline is narrower than
the row below about 5,240 um2 of cells, and the level-3 pair then moves to the
south edge, west of the keep-out. A rotated arrangement is compared with this
one at placement before the outline is frozen.

The level-1 lanes fill the south-west and the channels between the level-1
pairs, level 2 the centre, and level 3, the packers and the output registers
the east.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
   * - west
     - ``s_axis_*``
     - 69
   * - east
     - ``l1_*``, ``l23_*``
     - 182
   * - north
     - ``apb_*``, ``clk``, ``rst_n``, ``apb_pclk``, ``apb_presetn``
     - 92
   * - south
     - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - 20

The input pins sit on the west edge at the height of the lanes. The output
pins sit on the east edge between the keep-out and the level-3 macros, where
about 88 um of edge gives them a pitch near 0.48 um. The north pins are
routed over the macros on M5 and above, and the scan pins sit on the south
edge west of the keep-out.

A 30 x 30 um keep-out in the south-east corner holds the chip's process and
thermal monitor. It holds no cells and no routing below M5. Signals route on
M1 to M7, and M8 and M9 carry power only. The grid uses M1 and M2 rails, M5
and M6 straps and an M8 and M9 mesh, with the SRAM supplies joined on M5.

Static IR drop must stay within 3% of 0.63 V (18.9 mV) on each rail. Each
256x128 macro is taken at 2.5 mW and each 256x64 macro at 1.5 mW, 18 mW in
all. The cell power comes from the activity of the bench workload and is
fixed later by the flow.

Clocks, modes and timing
------------------------

.. list-table::
   :header-rows: 1

   * - mode
     - clock
     - period
     - notes
   * - ``func``
     - ``clk``
     - 888 ps
     - every unit except the register file
   * - ``func``
     - ``apb_pclk``
     - 10 ns
     - register file, asynchronous to ``clk``
   * - ``shift``
     - both
     - 10 ns
     - ``scan_en`` and ``scan_mode`` at 1

Setup is checked at SS, 0.63 V and 100 C, and hold at SS and FF. Every clock
has 27 ps of setup uncertainty and 8 ps of hold uncertainty, and every path a
5% on-chip variation derate. Port delays are taken from the mean clock
arrival.

The stream and output ports (``s_axis_*``, ``l1_*``, ``l23_*``) have an input
delay of 355 ps and an output delay of 400 ps. An input therefore has
888 - 355 - 27 = 506 ps, about 480 ps after the derate, to reach its first
register and meet setup. An output has 888 - 400 - 27 = 461 ps, about 440 ps
after the derate, for the clock-to-output of its register, the wire and the
buffers. Each of these ports is joined to a register placed near its pin,
with at most a load enable in between, and these registers must be clocked
close to the mean arrival, because the budgets are taken from it.

The APB ports have 5 ns input and output delays on the 10 ns ``apb_pclk``,
which leaves each path about 4.97 ns. Every APB output comes from a register,
because the two 5 ns budgets fill the whole period and leave no time for a
decode between an input and an output. The read data, ``apb_pready`` and
``apb_pslverr`` are captured in the setup phase and presented in the access
phase, so no multicycle path is needed.

The SRAM Liberty views are characterised at the typical corner only, so the
macro timing carries a 10% derate and every figure that rests on it is an
estimate. The clock-to-output time is 218 ps, 240 ps with the derate, and the
setup and hold times of the macro inputs are 50 ps each.

SLVT cells are limited to 35% of all cells.

Among the level-1 pipeline stages, the worst setup slack must not spread by
more than 120 ps. Each lifting step takes about 1.1 ns at SS and each scaling
about 0.7 ns, so a pass of about 5 ns is cut into about nine stages of equal
delay rather than at step boundaries. The stage count is changed only for a
whole pass. The stage registers are named by stage so that the spread can be
measured.

Registers that steer seam state, edge extension and filter mode are cloned
after global placement, by location, until none drives more than 32 sinks.

Clock-domain crossings
~~~~~~~~~~~~~~~~~~~~~~

Only the register file crosses between ``clk`` and ``apb_pclk``, and each
crossing has one scheme, which the sign-off's crossings check holds the
netlist to.

.. list-table::
   :header-rows: 1

   * - signal
     - direction
     - scheme
   * - ``CTRL`` intake enable
     - ``apb_pclk`` to ``clk``
     - a static level through a two-stage synchroniser
   * - snapshot request
     - ``clk`` to ``apb_pclk``
     - a toggle through a two-stage synchroniser
   * - snapshot acknowledge
     - ``apb_pclk`` to ``clk``
     - a toggle through a two-stage synchroniser
   * - snapshot (status, errors, tile and drop counts)
     - ``clk`` to ``apb_pclk``
     - held from the request toggle until the acknowledge returns, and
       captured on the synchronised toggle
   * - error clears
     - ``apb_pclk`` to ``clk``
     - held from one capture to the next, and read by the core only on the
       synchronised acknowledge
   * - synchronised APB reset
     - ``apb_pclk`` to ``clk``
     - a two-stage synchroniser, which restarts the handshake only while both
       resets are low

Reset and test
~~~~~~~~~~~~~~

Each reset pin passes through its own ``dwt_reset_sync``, a plain two-stage
synchroniser in its clock domain, so both assertion and release are
synchronous. Functional flip-flops use a synchronous reset or none, because
the ASAP7 library has no scan flip-flop with an asynchronous reset, and an
asynchronously asserted reset would reach their data inputs at any point of
the cycle. The effect of each reset is defined in the interface
specification, section Resets. ``scan_mode`` bypasses both synchronisers, and
no scan chain ends on a synchroniser's first stage.

The design has full scan with nine chains. Eight are on ``clk`` and are
balanced by location, and one is on ``apb_pclk``. They shift at 100 MHz in
the ``shift`` mode. Datapath registers sit behind clock gates enabled by the
valid of their stage, and the test enable of every clock gate is tied to
``scan_mode``.
