Interface
=========

The decoder has two clock domains. The decoder domain (``clk``) carries
ingress, egress and configuration. The transmit domain (``tx_clk``) carries
the pass-through bus. The two share no path.

Decoder ports
-------------

.. list-table:: ``fec_decoder``
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Description
   * - ``clk``
     - in
     - 1
     -
     - south
     - decoder clock, 941 ps
   * - ``rst_n``
     - in
     - 1
     - clk
     - south
     - synchronous reset of the decoder domain, active low
   * - ``ing_data``
     - in
     - 512
     - clk
     - south
     - coded data, lane ``k`` in bits ``64k+63 .. 64k``
   * - ``ing_valid``
     - in
     - 1
     - clk
     - south
     - a word is present; there is no backpressure
   * - ``ing_frame``
     - in
     - 1
     - clk
     - south
     - the word is a header and carries a packet in bits 63 .. 0
   * - ``egr_data``
     - out
     - 512
     - clk
     - south
     - decoded data, or a response in a header slot; zero when ``egr_valid`` is low
   * - ``egr_valid``
     - out
     - 1
     - clk
     - south
     - a word is present
   * - ``egr_frame``
     - out
     - 1
     - clk
     - south
     - the word is a header slot
   * - ``tx_clk``
     - in
     - 1
     -
     - south
     - transmit clock, asynchronous to ``clk``
   * - ``tx_rst_n``
     - in
     - 1
     - tx_clk
     - south
     - synchronous reset of the transmit domain, active low
   * - ``tx_in_data``, ``tx_in_valid``
     - in
     - 512, 1
     - tx_clk
     - west
     - pass-through in
   * - ``tx_out_data``, ``tx_out_valid``
     - out
     - 512, 1
     - tx_clk
     - east
     - pass-through out
   * - ``scan_en``
     - in
     - 1
     -
     - south
     - scan enable, also the test enable of every clock gate
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     - clk
     - south
     - decoder-domain scan chains
   * - ``tx_scan_in``, ``tx_scan_out``
     - in, out
     - 4
     - tx_clk
     - south
     - transmit-domain scan chains

The scan ports are present in the RTL and unconnected there, with the
outputs driven low. Scan insertion stitches them in the layout.

Tile ports
----------

.. list-table:: ``fec_tile``
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Description
   * - ``clk``, ``rst_n``
     - in
     - 1
     -
     - south
     - decoder clock and reset, straight from the top's ports
   * - ``tx_clk``, ``tx_rst_n``
     - in
     - 1
     -
     - south
     - transmit clock and reset, straight from the top's ports
   * - ``pos_data``
     - in
     - 64
     - clk
     - south
     - the lane's position, zero for a header
   * - ``pos_valid``
     - in
     - 1
     - clk
     - south
     - a position is present
   * - ``pos_first``
     - in
     - 1
     - clk
     - south
     - the position starts a chain
   * - ``pos_header``
     - in
     - 1
     - clk
     - south
     - the position is a header
   * - ``cfg_threshold``
     - in
     - 2
     - clk
     - south
     - flip threshold ``T`` for the cycle after this edge
   * - ``dec_data``
     - out
     - 64
     - clk
     - south
     - decisions of the retired position, zero when ``dec_valid`` is low
   * - ``dec_valid``
     - out
     - 1
     - clk
     - south
     - a position is retired
   * - ``stat_corrected``
     - out
     - 7
     - clk
     - south
     - bits of the retired position whose decision differs from the channel
       bit, zero when ``dec_valid`` is low
   * - ``stat_unsatisfied``
     - out
     - 5
     - clk
     - south
     - unsatisfied checks of the retired row, zero for an erased row and
       when ``dec_valid`` is low
   * - ``tx_in_data``, ``tx_in_valid``
     - in
     - 512, 1
     - tx_clk
     - west
     - pass-through in
   * - ``tx_out_data``, ``tx_out_valid``
     - out
     - 512, 1
     - tx_clk
     - east
     - pass-through out, at the same heights as the inputs
   * - ``scan_en``
     - in
     - 1
     -
     - south
     - scan enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - clk
     - south
     - decoder-domain chains
   * - ``tx_scan_in``, ``tx_scan_out``
     - in, out
     - 1
     - tx_clk
     - south
     - transmit-domain chain

Every data and valid port of the tile is registered inside the tile. Clocks,
resets and ``scan_en`` are not registered at any boundary. The tile's outputs
for a position presented at edge ``e`` are registered at edge ``e + W + 1``.

Resets
------

Both resets are synchronous and active low, and each acts on its own domain
alone.

* From the first ``clk`` edge at which ``rst_n`` is sampled low, no ingress
  word is accepted and ``egr_valid`` is low. Every word in flight is
  dropped, the aligner unlocks, the thresholds return to 2, the frame length
  to 1024 and all counters to zero. The word presented in the first cycle
  with ``rst_n`` high is accepted and starts a new chain. Its egress word
  is driven from ``W + 6`` edges later, and ``egr_valid`` stays low until
  then.
* From the first ``tx_clk`` edge at which ``tx_rst_n`` is sampled low, no
  pass-through word is accepted and ``tx_out_valid`` is low. Words in flight
  are dropped. The word in the first cycle with ``tx_rst_n`` high is
  accepted, and ``tx_out_valid`` rises for it eight edges later.

A reset of one domain leaves the other running without a lost or repeated
word.

Pass-through
------------

The top registers the 513-bit bus once at the west edge, and each tile
registers it once more. A word sampled at the top's input at edge ``n`` is
driven on ``tx_out_data`` and ``tx_out_valid`` from edge ``n + 8`` and
sampled by the next stage at ``n + 9``, a latency of nine ``tx_clk``
cycles. The data registers have no reset, so ``tx_out_data``
follows ``tx_in_data`` in every cycle, valid or not.

Packets
-------

Every header word carries one packet in bits 63 .. 0 of ``ing_data`` (lane 0).
Bits 511 .. 64 of a header word are ignored.

.. list-table:: Packet fields
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 3 .. 0
     - ``opcode``
     - 0 no operation, 1 write threshold, 2 write frame length, 3 read
       counters, 4 read and clear counters
   * - 7 .. 4
     - ``address``
     - tile 0 to 7, or 15 for every tile; used by opcode 1 alone
   * - 23 .. 8
     - ``value``
     - threshold in bits 9 .. 8, or the frame length
   * - 47 .. 24
     - reserved
     - ignored, but covered by the CRC
   * - 63 .. 48
     - ``crc``
     - CRC-16 over bits 47 .. 0

The CRC uses the polynomial x^16 + x^12 + x^5 + 1 (0x1021) with an initial
value of 0xFFFF, no reflection and no final XOR. Bits 47 .. 0 are shifted in
from bit 47 down to bit 0. A packet is rejected, and changes nothing, when
its CRC does not match, its opcode is above 4, a threshold write names
address 8 to 14, or a frame length write carries a value below 16. Each
rejected packet counts one in the rejected-packet counter. Every other packet
is accepted, and a field that its opcode does not use is ignored. An all-zero
header is rejected, so a header with nothing to say carries a no-operation
packet.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Register
     - Width
     - Reset
     - Written by
     - Takes effect
   * - threshold, one per tile
     - 2
     - 2
     - opcode 1
     - from the cycle in which the header position is in the tiles' port
       registers, in every tile at once
   * - frame length ``L``
     - 16
     - 1024
     - opcode 2
     - for the frame whose header carries the write
   * - corrected bits, one per tile
     - 24
     - 0
     - counting; cleared by opcode 4
     - saturates at 2^24 - 1
   * - unsatisfied checks, one per tile
     - 24
     - 0
     - counting; cleared by opcode 4
     - saturates at 2^24 - 1
   * - alignment errors
     - 16
     - 0
     - counting; cleared by opcode 4
     - saturates at 65535
   * - rejected packets
     - 16
     - 0
     - counting; cleared by opcode 4
     - saturates at 65535

Positions of the previous frame that are still in the window use the new
threshold for their remaining iterations, in every tile alike, and the model
does the same.

Counters and responses
~~~~~~~~~~~~~~~~~~~~~~

Each counter event belongs to one cycle of the ingress stream and is counted
when that cycle reaches the egress stage:

* corrected bits and unsatisfied checks belong to the retired position of
  each valid egress word, header slots included (a header has no corrected
  bits, but its row has checks);
* a misplaced header belongs to that header, a missing header to the data
  word at the header's place, and an idle cycle inside a frame to that idle
  cycle;
* a rejected packet belongs to its header.

A read (opcode 3 or 4) in header ``H`` returns the counts of all events that
belong to cycles ahead of ``H`` since the last clear or reset. Events of ``H``
itself are not in its response. A read and clear then clears every counter,
and ``H``'s own events are the first ones counted after the clear.
Saturated counters stay at their maximum until cleared.

The response is placed in ``H``'s own egress slot (``egr_frame`` high):

.. list-table:: Response, lane ``k`` = bits ``64k+63 .. 64k``
   :header-rows: 1

   * - Bits of the lane
     - Content
   * - 23 .. 0
     - corrected bits of tile ``k``
   * - 47 .. 24
     - unsatisfied checks of tile ``k``
   * - 63 .. 48
     - lane 0: alignment errors; lane 1: rejected packets; lane 2: frame
       length ``L`` (release 1.1); lane 3: the eight thresholds, tile ``k``'s
       in bits ``48 + 2k + 1 .. 48 + 2k`` (release 1.1); other lanes zero

A header slot whose packet is not an accepted read carries zeros. In release
1.0, bits 63 .. 48 of lanes 2 to 7 are zero in every response. Release 1.1
returns the configuration in lanes 2 and 3, so that the host can read back
its writes, and leaves every other bit, the latency and the throughput as in
1.0.

Read-back
~~~~~~~~~

The frame length and the thresholds in a response are the values that the
top's registers hold when the response is formed, in the cycle before its
egress edge. For a write in a header sampled at the ingress port at edge
``m``, the top's threshold or frame length register loads at edge ``m + 3``
(the tile's own threshold register follows one edge later, as the Registers
table gives it). The response of a header sampled at edge ``n`` reads the
top's registers as they stand after edge ``n + W + 5``. A read in header ``H``
therefore returns every accepted write in a header sampled before ``H``, and
also a write in a header sampled up to ``W + 2`` cycles after ``H``, which is
possible only for an early header. With the window of this design (``W = 5``) that
is up to 7 cycles after ``H``. The counters in the same response stop at
``H``, so a host that wants the configuration as of ``H`` sends no write in
the ``W + 2`` cycles after a read.

In release 1.1 the frame length in lane 2 of an accepted read is 16 or more,
and in release 1.0 it is zero, so a host can tell the two releases apart by
one read.

.. list-table:: What a read in header ``H`` returns
   :header-rows: 1

   * - Case
     - Frame length (lane 2)
     - Thresholds (lane 3)
   * - write in an earlier header, read in ``H``
     - the written length
     - the written threshold in the addressed tile's field
   * - write in the header just before ``H``, in place or early
     - the written length
     - the written threshold
   * - threshold write to address 15
     - unchanged
     - the written threshold in all eight fields (1 gives 0x5555)
   * - read and clear (opcode 4)
     - unchanged, returned
     - unchanged, returned
   * - rejected write (CRC, opcode, address 8 to 14, length below 16)
     - the value before the write
     - the values before the write
   * - write in a header sampled 1 to ``W + 2`` cycles after ``H`` (early)
     - the later write's length
     - the later write's threshold
   * - write in a header sampled ``W + 3`` or more cycles after ``H``
     - not in ``H``'s response
     - not in ``H``'s response
   * - read in the first header after ``rst_n``, with no write in the
       ``W + 2`` cycles after it
     - 1024 (0x0400)
     - 2 in every field (0xAAAA)
   * - ``rst_n`` low between ``H`` and its egress slot
     - no response (the slot is dropped with every word in flight)
     - no response
   * - ``tx_rst_n`` low at any time
     - no effect
     - no effect

A write and a read can't share a header, since each header carries one
packet. A write made before ``rst_n`` is lost: the first read after the reset
returns the reset values unless a write has been accepted since.

Frame alignment cases
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Alignment error
     - Chain
     - Packet
   * - header in place
     - no
     - continues, unless the cycle before had no word
     - obeyed
   * - first header after reset
     - no
     - continues, unless it is the first word
     - obeyed
   * - header early or late
     - one (a late header follows a missing one, so two in all)
     - restarts at the header
     - obeyed
   * - header missing
     - one, at the data word in the header's place
     - restarts at that word
     -
   * - idle cycle inside a frame
     - one
     - restarts at the next word
     -
   * - idle cycle between frames
     - no
     - restarts at the next word
     -

A frame length write applies to the frame whose header carries it, so the
next header is expected after the new number of data words. After
``rst_n`` the length returns to 1024 and the aligner unlocks, so the first
header after the reset is taken as it comes and its packet can restore the
length.
