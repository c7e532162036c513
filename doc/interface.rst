Bauska-DWT interface
====================

Bauska-DWT takes tiles of 256 or 512 samples square on an AXI4-Stream input and
emits the three-level forward wavelet transform of each tile on two
valid-with-credit outputs. The core runs on ``clk`` (1.125 GHz). The register
file runs on ``apb_pclk`` (100 MHz), which is asynchronous to ``clk``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - clock
     - description
   * - ``clk``
     - 1
     - in
     -
     - core clock
   * - ``rst_n``
     - 1
     - in
     - async
     - core reset, active low
   * - ``apb_pclk``
     - 1
     - in
     -
     - register clock
   * - ``apb_presetn``
     - 1
     - in
     - async
     - register reset, active low
   * - ``s_axis_tvalid``
     - 1
     - in
     - ``clk``
     - input beat valid
   * - ``s_axis_tready``
     - 1
     - out
     - ``clk``
     - input beat accepted when high with ``s_axis_tvalid``
   * - ``s_axis_tdata``
     - 64
     - in
     - ``clk``
     - one 2x2 quad of 16-bit samples
   * - ``s_axis_tuser``
     - 3
     - in
     - ``clk``
     - tile start (bit 0), filter 9/7 (bit 1), tile size 512 (bit 2)
   * - ``l1_valid``
     - 1
     - out
     - ``clk``
     - level-1 beat valid
   * - ``l1_data``
     - 96
     - out
     - ``clk``
     - LL, HL, LH and HH of one level-1 position
   * - ``l1_tag``
     - 16
     - out
     - ``clk``
     - code block and position of the beat
   * - ``l1_credit``
     - 1
     - in
     - ``clk``
     - one credit returned for ``l1``
   * - ``l1_linkup``
     - 1
     - out
     - ``clk``
     - the ``l1`` sender is out of reset
   * - ``l23_valid``
     - 1
     - out
     - ``clk``
     - level-2 or level-3 beat valid
   * - ``l23_data``
     - 48
     - out
     - ``clk``
     - two subbands of one level-2 or level-3 position
   * - ``l23_tag``
     - 16
     - out
     - ``clk``
     - level, half, code block and position of the beat
   * - ``l23_credit``
     - 1
     - in
     - ``clk``
     - one credit returned for ``l23``
   * - ``l23_linkup``
     - 1
     - out
     - ``clk``
     - the ``l23`` sender is out of reset
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - 1 each
     - in
     - ``apb_pclk``
     - APB4 control
   * - ``apb_paddr``
     - 12
     - in
     - ``apb_pclk``
     - byte address
   * - ``apb_pwdata``
     - 32
     - in
     - ``apb_pclk``
     - write data
   * - ``apb_pstrb``
     - 4
     - in
     - ``apb_pclk``
     - write byte strobes
   * - ``apb_pprot``
     - 3
     - in
     - ``apb_pclk``
     - ignored
   * - ``apb_prdata``
     - 32
     - out
     - ``apb_pclk``
     - read data
   * - ``apb_pready``
     - 1
     - out
     - ``apb_pclk``
     - transfer complete
   * - ``apb_pslverr``
     - 1
     - out
     - ``apb_pclk``
     - transfer error
   * - ``scan_en``
     - 1
     - in
     -
     - scan shift enable, 0 in functional mode
   * - ``scan_mode``
     - 1
     - in
     -
     - test mode, 0 in functional mode
   * - ``scan_in``
     - 9
     - in
     -
     - scan chain inputs
   * - ``scan_out``
     - 9
     - out
     -
     - scan chain outputs, 0 in the RTL

Every output is driven from a register. ``apb_prdata`` and ``apb_pslverr``
are registered at the end of the setup phase.

Input stream
------------

A tile is sent as 64x64 blocks in nested Z order. Inside a 256 region the 16
blocks follow a two-level Z (block row bit above block column bit at each
level), and a 512 tile is four 256 regions in Z order. Block ``z`` (0 to 15 in
a 256 tile, 0 to 63 in a 512 tile) is therefore at block row and block column
given by the odd and even bits of ``z``::

    block_row = {z[5], z[3], z[1]}
    block_col = {z[4], z[2], z[0]}

Inside a block the samples come in 16 stripes of four rows, top to bottom.
Each stripe is swept left to right in 32 column pairs, and each column pair is
two beats: the upper quad (stripe rows 0 and 1) and then the lower quad (rows
2 and 3). A block is 1,024 beats, a 256 tile 16,384 beats and a 512 tile
65,536 beats.

A beat holds four samples, each a 16-bit two's complement value after the DC
level shift:

.. list-table::
   :header-rows: 1

   * - bits
     - sample
   * - 15:0
     - even row, even column
   * - 31:16
     - even row, odd column
   * - 47:32
     - odd row, even column
   * - 63:48
     - odd row, odd column

``s_axis_tuser`` is read only on a beat that has bit 0 (tile start) set, and
only when the engine expects the first beat of a tile. Bit 1 selects the 9/7
filter (0 selects 5/3) and bit 2 the 512 tile (0 selects 256) for the whole
tile. ``s_axis_tready`` does not depend on ``s_axis_tvalid``.

Tile start in the wrong place
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* A beat without tile start while no tile is open is accepted and dropped. It
  sets ``ERRORS.NO_START`` and counts in ``DROPPED``. Nothing is emitted for it.
* A beat with tile start in the middle of a tile is taken as the next beat of
  the open tile and sets ``ERRORS.MID_START``. Its ``s_axis_tuser`` bits 1 and
  2 are ignored.

Level-1 output
--------------

Every ``l1`` beat carries one level-1 position, that is one subband row ``m``
and subband column ``k`` (0 to 127 in a 256 tile, 0 to 255 in a 512 tile):

.. list-table::
   :header-rows: 1

   * - ``l1_data`` bits
     - subband
   * - 23:0
     - LL (vertical low, horizontal low)
   * - 47:24
     - HL (vertical low, horizontal high)
   * - 71:48
     - LH (vertical high, horizontal low)
   * - 95:72
     - HH (vertical high, horizontal high)

Coefficients are 24-bit two's complement. In 9/7 they have four fraction bits.
In 5/3 they are integers.

.. list-table::
   :header-rows: 1

   * - ``l1_tag`` bits
     - field
   * - 15:13
     - code-block row, ``m / 32``
   * - 12:10
     - code-block column, ``k / 32``
   * - 9:5
     - row in the code block, ``m mod 32``
   * - 4:0
     - column in the code block, ``k mod 32``

Every position of every tile is emitted exactly once on ``l1``.

Level-2 and level-3 output
--------------------------

Every level-2 or level-3 position is emitted as two ``l23`` beats, back to back
on consecutive ``l23`` beats (not necessarily consecutive cycles). The first
beat holds LL (bits 23:0) and HL (bits 47:24), the second LH (bits 23:0) and
HH (bits 47:24).

.. list-table::
   :header-rows: 1

   * - ``l23_tag`` bits
     - field
   * - 15
     - level 3 (0 for level 2)
   * - 14
     - second half
   * - 13:12
     - code-block row
   * - 11:10
     - code-block column
   * - 9:5
     - row in the code block
   * - 4:0
     - column in the code block

Within one level the order of positions is free. A receiver places each by
its tag. How level-2 and level-3 positions interleave on ``l23`` is free too,
except that the two beats of a position are never separated.

Tiles leave both outputs in the order in which they entered. All ``l1`` beats
of a tile come before any ``l1`` beat of the next tile, and likewise on ``l23``.

Credits and linkup
------------------

Both outputs use the same credit protocol, with one credit for one beat.

* The sender's credit counter is zero after a core reset.
* ``*_linkup`` falls and rises at the third ``clk`` edge after ``rst_n``
  falls and rises, the edge at which the core enters and leaves reset. While
  it is low every ``*_credit`` pulse is ignored.
* After it sees ``*_linkup`` rise, or on leaving its own reset if ``*_linkup``
  is already high, the receiver must empty its buffer and return its whole
  depth, at most one credit a cycle. A receiver that sees ``*_linkup`` fall
  must drop its contents.
* A beat is sent only with a credit in hand. ``*_valid`` is high for one cycle
  a beat.

The level-1 sender reserves every credit that an input beat needs when it
accepts the beat, so a level-1 beat is never held back once its input beat is
in. For full intake on ``l1``, a receiver needs at least 40 credits (the
interior latency of 28 cycles, the credit loop and the eight extra positions of
the last beat of a 9/7 tile). ``l23`` carries at most 0.625 beats a cycle, and
16 credits keep it from throttling the intake.

Intake
------

The engine accepts a beat in a cycle where ``s_axis_tready`` is high, which
requires all of these:

* the core is out of reset and both ``*_linkup`` outputs are high,
* the beat's positions have ``l1`` credits (see the completion table in the
  specification, 0, 1, 2, 3, 4 or 9 positions a beat),
* level 2 has room for the beat's LL1 coefficients,
* no flush cycle is due (below),
* between tiles, ``CTRL.INTAKE_EN`` is set.

``s_axis_tready`` is high in every cycle in which all of these hold, except
the first cycle with ``*_linkup`` high after a core reset. A credit or LL1
entry returned in one cycle counts from the next.

A beat that completes ``n`` level-1 positions is followed by ``n - 1`` flush
cycles with ``s_axis_tready`` low, because ``l1`` carries one position a cycle.
A beat in the last quad row of a tile is followed by at least ``R`` flush
cycles (the reach defined under Level-1 latency), even where it completes fewer
positions, because the column extension of its two columns takes ``R + 1``
pipeline slots. A 9/7 tile therefore has 512 flush cycles at 256 and 1,024 at
512, and a 5/3 tile 256 and 512.

Level-1 latency
---------------

The latency of a level-1 position is counted from the cycle in which the input
beat that completes it is accepted to the cycle in which its ``l1`` beat has
``l1_valid`` high. Position ``(m, k)`` of a tile with ``Q`` quads a side
(128 or 256) is completed by the quad at quad row ``min(m + R, Q - 1)`` and
quad column ``min(k + R, Q - 1)``, where the reach ``R`` is 2 in 9/7 and 1 in
5/3. The beat at quad row ``qr`` completes no row if ``qr < R``, the row
``qr - R`` if ``R <= qr < Q - 1``, and the ``R + 1`` rows from ``Q - 1 - R`` to
``Q - 1`` if ``qr = Q - 1``. Its columns follow from its quad column ``qc`` in
the same way, and it completes every pair of such a row and column. Its
positions leave one a cycle in row-major order, the first at the interior
latency of 28 cycles, so the ``i``-th (from 0) leaves at ``28 + i``. The last
beat of a tile has the largest offset (8 in 9/7, 3 in 5/3), so no level-1
position leaves later than 36 cycles after its last input.

Registers
---------

Registers are 32 bits wide at word addresses. ``apb_paddr[1:0]`` is ignored.
Every transfer completes in the access phase with no wait states while the
register clock is out of reset. ``apb_pready`` is low from the third
``apb_pclk`` edge after ``apb_presetn`` falls to the third edge after it rises.
A transfer under way then waits, and its read data is loaded at that edge.
``apb_pprot`` is ignored.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4457_5401
     - identification
   * - 0x004
     - ``PARAMS``
     - RO
     - see fields
     - ``LANES`` [3:0], ``L1_LATENCY`` [15:8] (28), ``MAX_TILE_LOG2`` [19:16] (9)
   * - 0x008
     - ``CTRL``
     - RW
     - 0x0000_0001
     - ``INTAKE_EN`` [0]
   * - 0x00C
     - ``STATUS``
     - RO
     - 0
     - ``BUSY`` [0], ``L1_LINKUP`` [1], ``L23_LINKUP`` [2]
   * - 0x010
     - ``ERRORS``
     - RW1C
     - 0
     - ``NO_START`` [0], ``MID_START`` [1]
   * - 0x014
     - ``TILES``
     - RO
     - 0
     - tiles whose last input beat was accepted, modulo 2^16 [15:0]
   * - 0x018
     - ``DROPPED``
     - RO
     - 0
     - beats dropped for a missing tile start, modulo 2^16 [15:0]

Bits that the table does not name read as 0, and writes to them are ignored.
A read or write of any other offset, and a write to a read-only register,
completes with ``apb_pslverr`` high and changes nothing. A write changes only
the bytes whose ``apb_pstrb`` bit is set. A 1 written to a flag of ``ERRORS``
clears it as the register showed it when the write was made. A flag that the
core sets after that copy was taken stays set, and shows again within eight
register-clock cycles.

``BUSY`` is 1 while a tile is open, from the acceptance of its first beat to
that of its last. Outputs of the tile can still be owed after it clears.

``CTRL.INTAKE_EN`` is carried to the core clock and takes effect at the next
tile start. A change of ``INTAKE_EN`` reaches the intake within four ``clk``
cycles after the write's access phase ends. A tile already open runs to its
end. With ``INTAKE_EN`` clear, the engine finishes the open tile and then holds
``s_axis_tready`` low.

``STATUS``, ``ERRORS``, ``TILES`` and ``DROPPED`` are held in the core clock
and copied to the register clock. A read returns a copy that is at most
eight register-clock cycles old. A core reset alone clears the copies during
the reset. A clear written to ``ERRORS`` less than about three register-clock
cycles before ``apb_presetn`` falls can be lost, and the flag then shows again
after the reset.

Resets
------

Each reset pin is sampled by a two-stage synchroniser in its own clock domain,
so the registers behind it enter and leave reset at the third edge of its clock
after the pin changes. Every register behind a synchroniser uses a synchronous
reset, and an asynchronous assertion would reach their data inputs at an
arbitrary point of the cycle. A reset pin must stay low for at least three
cycles of its clock, and that clock must run during the reset. In scan mode
both synchronisers are bypassed.

.. list-table::
   :header-rows: 1

   * - event
     - effect
   * - ``rst_n`` low alone
     - The open tile is abandoned and every beat in flight is lost. After the
       release no tile is open, so the rest of the abandoned tile is accepted
       and dropped, with no credit used and no output, until a beat with tile
       start arrives.
       ``s_axis_tready``, ``l1_valid``, ``l23_valid`` and both ``*_linkup``
       outputs go low, and both credit counters clear. ``TILES``, ``DROPPED``,
       ``ERRORS`` and ``STATUS`` clear in the core clock and the cleared copies
       reach the registers. ``CTRL`` keeps its value.
   * - ``apb_presetn`` low alone
     - ``CTRL`` and the register copies return to their reset values and
       ``apb_pready`` is low. The core runs on, and a tile in progress ends
       with the configuration it started with. The copies are refreshed from
       the core within about six register-clock cycles after the release.
   * - both low
     - both of the above. The two resets must overlap by at least four
       ``apb_pclk`` cycles, so that the register copies restart cleanly.

After the release of either reset the first transfer on that port is served: an
APB access in the first ``apb_pclk`` cycle after ``apb_presetn`` is released
completes with one wait state, and a tile start in the first ``clk`` cycle in
which ``s_axis_tready`` is high is accepted.
