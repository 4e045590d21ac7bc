Currant-MSU interface
=====================

Currant-MSU takes one luma inter candidate at a time, builds the four
interintra predictors from reconstructed neighbors, blends each with the
candidate's inter prediction and returns the best mode and the best wedge with
their costs. This document specifies everything that you can see at the ports,
and the state behind them, so that you can drive the unit and check it.

Ports
-----

Every stream is a 64-bit valid/ready interface. A beat is transferred on a
rising edge of ``clk`` at which both ``PREFIX_valid`` and ``PREFIX_ready`` are
high. A source must hold ``valid`` and ``data`` until the beat is taken, and
``ready`` may depend on anything. Pixels are unsigned 8-bit values, eight to a
beat, with the lowest-numbered pixel in bits 7:0.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - clock, 1.0 GHz in function mode, 100 MHz in scan shift
   * - ``rst_n``
     - in
     - 1
     - reset, active low, synchronous to ``clk``
   * - ``cmd_valid``, ``cmd_ready``, ``cmd_data``
     - in, out, in
     - 1, 1, 64
     - command and configuration packets
   * - ``src_valid``, ``src_ready``, ``src_data``
     - in, out, in
     - 1, 1, 64
     - source pixels of the candidate block
   * - ``inter_valid``, ``inter_ready``, ``inter_data``
     - in, out, in
     - 1, 1, 64
     - inter prediction of the candidate block
   * - ``wb_valid``, ``wb_ready``, ``wb_data``
     - in, out, in
     - 1, 1, 64
     - reconstruction writeback of block edges
   * - ``res_valid``, ``res_ready``, ``res_data``
     - out, in, out
     - 1, 1, 64
     - result records
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, low in function mode
   * - ``scan_in``
     - in
     - 8
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - scan chain outputs, tied low in the RTL

The scan chains are inserted in the layout. In the RTL ``scan_out`` is tied
low, and in the layout each bit carries the last flop of its chain, so in
function mode its value follows the unit's state and has no meaning. Nothing
outside should use it then.

Scan shift overwrites every flop and may write the RAMs, whose enables come from
flops alone. Reset the unit after a shift, and then load the masks and write the
neighbors again.

The RTL has one parameter, ``LANES``, the number of pixels that each blend
lane takes in a cycle. Only 8 is built and tested.

Packets
-------

Every packet starts with a header beat whose bits 63:60 hold its type. The
fields of a header that are not listed below are reserved, must be sent as 0
and are ignored. Block positions and sizes are in luma pixels, and size codes
are 0 for 8x8, 1 for 16x16 and 2 for 32x32. Code 3 is reserved.

.. list-table:: Packet types
   :header-rows: 1

   * - Type
     - Name
     - Port
     - Beats after the header
   * - 1
     - block command
     - cmd
     - 0
   * - 2
     - lambda
     - cmd
     - 0
   * - 3
     - rate table
     - cmd
     - 4
   * - 4
     - mask load
     - cmd
     - 4 for each mask word
   * - 5
     - set writeback record
     - cmd
     - 0
   * - 6
     - writeback
     - wb
     - size / 4 (bottom row, then right column)
   * - 7
     - source block
     - src
     - size x size / 8
   * - 8
     - inter block
     - inter
     - size x size / 8
   * - 9
     - result record
     - res
     - 1

A command packet of any other type (0 or 6 to 15) is one beat long and is
dropped. The type fields of source, inter and writeback headers are not
examined, so these ports count beats only.

Block command
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 15:0
     - ``tag``
     - returned in the result record
   * - 27:16
     - ``x``
     - column of the block's top-left pixel, a multiple of the size
   * - 39:28
     - ``y``
     - row of the block's top-left pixel, a multiple of the size
   * - 47:40
     - ``wait_seq``
     - sequence number of the writeback that the block needs
   * - 48
     - ``wait``
     - 1 if the block must wait for writeback ``wait_seq``
   * - 49
     - ``have_left``
     - the left neighbors are available
   * - 50
     - ``have_above``
     - the above neighbors are available
   * - 52:51
     - ``size``
     - size code
   * - 63:60
     - type
     - 1

The lambda and the rate table in force when the block command is taken are
bound to that block. Packets that change them later never change the costs of
a block whose command was taken before.

Lambda
~~~~~~

Bits 15:0 hold the 16-bit lambda. The value after reset is 0.

Rate table
~~~~~~~~~~

The header carries the size code in bits 52:51. The four beats that follow
hold the 20 rates of that size, five to a beat: candidate ``5k + i`` of beat
``k`` is in bits ``12i + 11`` to ``12i``. Candidates 0 to 3 are the modes DC,
V, H and SMOOTH, and candidate ``4 + w`` is wedge ``w``. Rates are unsigned
12-bit values, and every rate is 0 after reset.

Mask load
~~~~~~~~~

The header holds the first word address in bits 9:0 and the number of words
in bits 19:10. Each word takes four beats. Beat ``b`` of a word holds the
weights of wedge slot ``b`` for eight pixels, the weight of pixel column ``k``
of the slot in bits ``7k + 6`` to ``7k``. Weights run from 0 to 64. Word
addresses run from 0 to 671, and a load must not run past 671.

The words of a size are read in pass order, then in tile order, then by row
within the tile (see `Block processing`_). The word that pass ``p`` (1 to 4) reads for row ``r`` of tile ``t`` is
``base + (p - 1) x T x 4 + t x 4 + r``, where ``T`` is the number of tiles in
the block. Slot ``c`` of that word is wedge ``4 (p - 1) + c``.

.. list-table:: Mask word bases
   :header-rows: 1

   * - Size
     - Tiles
     - Base
     - Words
   * - 32x32
     - 32
     - 0
     - 512
   * - 16x16
     - 8
     - 512
     - 128
   * - 8x8
     - 2
     - 640
     - 32

The weights are the wedge masks of AV1 interintra prediction (wedge sign 0),
which the encoder loads once. The content of the mask memory is unknown until
it is loaded, and a reset does not change it.

Set writeback record
~~~~~~~~~~~~~~~~~~~~

Bits 7:0 hold a sequence number. The packet sets the writeback record to it
only if no writeback has completed since the last reset. Otherwise it is
dropped, because a writeback that completed is newer than anything the
encoder could have queued before the reset.

Command packets take effect in order, so a packet behind a third block command
or a mask load waits until they move on. After a reset, send set writeback
record ahead of every block command that waits. A block that needs the record
would otherwise hold up the third block command or the mask data in front of
the packet for good.

Writeback
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 7:0
     - ``seq``
     - sequence number
   * - 19:8
     - ``x``
     - column of the reconstructed block's top-left pixel
   * - 31:20
     - ``y``
     - row of the reconstructed block's top-left pixel
   * - 33:32
     - ``size``
     - size code
   * - 63:60
     - type
     - 6

The header is followed by ``size / 8`` beats of the block's bottom row
(row ``y + size - 1``, columns from ``x`` upward) and then ``size / 8`` beats
of its right column (column ``x + size - 1``, rows from ``y`` downward). ``x``
and ``y`` are multiples of the size. A writeback completes when its last beat
is taken, and the writeback record then holds its ``seq``. The encoder sends
writebacks with consecutive sequence numbers, modulo 256.

Source and inter blocks
~~~~~~~~~~~~~~~~~~~~~~~

A header beat, then the block's pixels in raster order, eight to a beat. Beat
``j`` holds row ``j / (size / 8)`` and columns ``8 (j mod (size / 8))`` to
``8 (j mod (size / 8)) + 7``. The n-th source packet and the n-th inter packet
belong to the n-th block command since reset, and their length follows from
that command's size.

Result record
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Beat
     - Bits
     - Field
   * - 0
     - 15:0
     - ``tag`` of the block command
   * - 0
     - 17:16
     - ``size`` code
   * - 0
     - 19:18
     - ``best_mode``: 0 DC, 1 V, 2 H, 3 SMOOTH
   * - 0
     - 23:20
     - ``best_wedge``, 0 to 15
   * - 0
     - 27:24
     - ``revision`` of the unit: 1
   * - 0
     - 63:60
     - type 9
   * - 1
     - 24:0
     - ``mode_cost``, the cost of ``best_mode``
   * - 1
     - 56:32
     - ``wedge_cost``, the cost of ``best_wedge`` with ``best_mode``

All other bits are 0. Records leave in the order of the block commands.

The ``revision`` field lets the mode-decision unit and the encoder firmware tell the
revisions of the unit apart. The unit sends 1 there in every record. Release 1.0's layout
sends 0, and the layouts of releases 1.1 to 1.3 (revision 1 and the fast grades) send 1 as
well. For a stream that those layouts complete, each record equals theirs, but for the field
in release 1.0's, while the cycles differ: the unit's blocks can start a few cycles earlier, it
meets the neighbor loop below, and a block that waits starts however far the record runs on
(the release notes list the older layouts' limits).

Block processing
----------------

Stored neighbors
~~~~~~~~~~~~~~~~

The unit keeps an above line and a left column. The above line holds one
pixel for every column from 0 to 4095, the bottom-row pixel of the latest
completed writeback that covers the column. The left column holds one pixel
for every row modulo 64, the right-column pixel of the latest completed
writeback that covers the row. Frames are coded in 64x64 superblocks, so the
left column always holds the column to the left of the current block. Neither
store is cleared by a reset, so a block must not use a neighbor that no
writeback has written since power-up.

A block of size ``s`` at ``(x, y)`` uses the above pixels of columns ``x`` to
``x + s - 1`` and the left pixels of rows ``y`` to ``y + s - 1`` (modulo 64).
These are the block's neighbors.

Order of neighbors and writebacks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A block that waits for writeback ``n`` starts only once the record has reached
``n``, comparing modulo 256: the record has reached ``n`` when
``(record - n) mod 256`` is below 128. After a reset the record is empty, and a
waiting block starts only after a writeback completes or a set writeback
record packet takes effect. A block that does not wait needs nothing from the
record. Once the record has reached ``n``, the block starts however far the
record runs on afterwards: the modulo comparison decides whether the record has
reached ``n`` only when the block's command is taken and each time the record
changes, as a writeback completes or a set writeback record packet takes
effect.

A block reads its neighbors as they stand once every writeback up to and
including the one it waits for is complete, and every pixel of those
writebacks is taken into account, whether the writeback was complete before
the block's command or arrived while the block waited, and whether some beats
came before the block became the active block.

The encoder must not send a writeback that writes any neighbor of a block
whose command was taken and whose result record has not been taken yet,
unless that block waits for that writeback or a later one. The testbench
checks this rule on its stimulus.

Substitution
~~~~~~~~~~~~

Unavailable neighbors are replaced as AV1 does for intra edges. With
``have_above`` low and ``have_left`` high every above pixel is the first left
pixel, and with ``have_left`` low and ``have_above`` high every left pixel is
the first above pixel. With neither, the above pixels are 127 and the left
pixels 129.

Predictors and blend
~~~~~~~~~~~~~~~~~~~~

The four predictors are AV1's DC, V, H and SMOOTH intra predictors for a
square block of size ``s``. DC averages the available edges with rounding, and
is 128 when neither is available. SMOOTH uses the AV1 smooth weights of size
``s``.

The blend of predictor pixel ``P``, inter pixel ``I`` and weight ``m`` is
``(m x P + (64 - m) x I + 32) >> 6``. In the smooth pass the weight of row
``i`` and column ``j`` is 32 for DC, ``W[i x 128 / s]`` for V,
``W[j x 128 / s]`` for H and ``W[min(i, j) x 128 / s]`` for SMOOTH, where
``W`` is AV1's interintra weight table ``Ii_Weights_1d``. In a wedge pass it
is the loaded mask weight.

Passes and ranking
~~~~~~~~~~~~~~~~~~

A block is walked in tiles of eight columns by four rows. Tiles run left to
right and then top to bottom, tile ``t`` covering rows ``4 (t / (s / 8))`` to
``4 (t / (s / 8)) + 3`` and columns ``8 (t mod (s / 8))`` to
``8 (t mod (s / 8)) + 7``.

The smooth pass scores candidate ``c`` as mode ``c``. Wedge pass ``p`` (1 to
4) scores candidate ``c`` as wedge ``4 (p - 1) + c`` with the predictor of
``best_mode``.

The residual is source minus blend. Every 4x4 group of a tile (columns 0 to 3
and 4 to 7) is transformed by the unnormalized 4x4 Hadamard transform,
``H R H`` with ``H`` the 4x4 matrix of +1 and -1 in sequency order. The SATD of
a candidate is the sum of the absolute values of all coefficients of all
groups in the block, which fits in 24 bits.

The cost of a candidate is ``SATD + ((lambda x rate + 128) >> 8)``, with the
rate of the candidate's index in the block's bound table (mode ``c`` or
``4 + w`` for wedge ``w``). ``best_mode`` is the mode of least cost and
``best_wedge`` the wedge of least cost, ties going to the lower index.

Timing
------

Blocks are processed in the order of their commands, one at a time through
the neighbor registers and the lanes. A pass takes ``s x s / 8`` cycles. The
unit holds two blocks at most. A third block command waits in the input stage
of ``cmd`` until the older of the two has finished its passes, whether or not
that block has entered the lanes, and ``cmd`` takes at most one more beat
meanwhile. The source and inter buffers have a half for each of the two
blocks, and a block's source and inter beats are taken at a later edge than
its block command, and only once its half is free.

A block's half of each buffer is free at the latest at the edge at which the
result record of the block two commands earlier is taken (the second beat).
For the first two blocks after reset it is free from the start. A header on
``src`` or ``inter`` is taken at most 3 cycles after the latest of three edges:
the edge at which its block command is taken, the first edge at which the
header is offered, and the edge at which its half is free as above.

The sustained figures are measured on a stream of blocks of one size with
every input ready and ``res_ready`` high. They are at most 700 cycles a block
for 32x32 and 200 for 16x16. A 32x32 block that follows an 8x8 block must wait
for its buffer half to fill, 129 beats, so a mixed stream can be slower; the
workload reports it as a separate figure.

With ``res_ready`` high, a block sends its first result beat at most
``F + 10`` cycles after the latest of the edges at which these are taken: its
block command, its last source and inter beats, the last beat of the writeback
that it waits for, and the second result beat of the block ahead. ``F`` is the
constant of `Neighbor loop`_. For a block that waits for a writeback sent
before the last reset, that writeback drops out of the list, because the set
writeback record packet ahead of the block command has already met its wait.

Neighbor loop
~~~~~~~~~~~~~

For a block that waits for a writeback, with its command, source and inter
packets taken before the writeback's last beat, the first blended pixel is
registered in the lanes at most 8 cycles after the cycle in which that beat is
taken, provided that, when another block is ahead of it, that beat is taken no
earlier than 12 cycles before the first result beat of the block ahead, with
``res_ready`` high. The first blended pixel is followed by the result record's
first beat on ``res_data`` after a fixed number of cycles ``F``, when
``res_ready`` is high:

.. list-table::
   :header-rows: 1

   * - Size
     - ``F`` (cycles)
   * - 8x8
     - 57
   * - 16x16
     - 177
   * - 32x32
     - 657

You can therefore measure the loop at the ports as the cycle of the first
result beat, less the cycle of the writeback's last beat, less ``F``.

Configuration and masks between blocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Lambda and rate beats, mask load headers and block commands are taken in the
cycle in which they are first offered, as long as no third block command and
no mask data waits ahead of them. The words of a mask load are written only
once the result record of every block whose command came before it has been
taken on ``res``, so that no wedge pass reads a word while it changes. Up to
and including the edge at which the second beat of the last of those records
is taken, ``cmd`` takes at most two data beats of the load, which wait in its
input stage. Commands behind the mask load wait for it.

Reset
-----

``rst_n`` resets the whole unit, synchronously. While ``rst_n`` is low, and in
the first two cycles with ``rst_n`` high, every ``ready`` output and
``res_valid`` are low, so that nothing is taken or offered while the logic is
in reset. ``cmd_ready`` and ``wb_ready`` rise in the third cycle with ``rst_n``
high, and from then on the unit takes beats on every input port as soon as
``ready`` shows.

A reset drops every packet in flight, every block and every queued result.
Partners must restart at a packet boundary after a reset. It sets lambda and
every rate to 0 and empties the writeback record. It changes neither the mask
memory nor the stored neighbors. A mask load cut short by a reset keeps every
word whose fourth beat was taken, and the rest of the load is dropped.

Idle
----

The unit is idle when no block, packet or result is in flight. An idle unit
holds ``cmd_ready`` and ``wb_ready`` high. Only the port input stages, the
block sequencer, the command decoder's state, the control registers of the
pixel buffers and the neighbor unit, and the clock-gate enable registers are
clocked then.
