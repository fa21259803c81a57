====================
Phoebe-DDQ interface
====================

At its ports ``phoebe_ddq`` receives frames from ring A, ring B and the
interlink on three streams without ready, and sends each frame that is not a
duplicate on the two other ports' transmit streams, which have ready. A
register port on ``clk_cfg`` holds the settings and the counters. This document
gives everything that can be seen at these ports.


Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 12 50

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 78.125 MHz
   * - ``clk_rxa``, ``clk_rxb``
     - in
     - 1
     -
     - ring A and ring B recovered receive clocks, 62.5 MHz
   * - ``clk_tx``
     - in
     - 1
     -
     - local transmit clock, also the interlink receive clock, 62.5 MHz
   * - ``clk_cfg``
     - in
     - 1
     -
     - register port clock, 25 MHz
   * - ``rst_core_n``, ``rst_rxa_n``, ``rst_rxb_n``, ``rst_tx_n``, ``rst_cfg_n``
     - in
     - 1
     - async
     - reset of each clock's domain, active low
   * - ``rxa_tdata``
     - in
     - 16
     - ``clk_rxa``
     - frame bytes, first byte in [7:0]
   * - ``rxa_tkeep``
     - in
     - 2
     - ``clk_rxa``
     - 2'b11, or 2'b01 on a last word with one byte
   * - ``rxa_tvalid``
     - in
     - 1
     - ``clk_rxa``
     - word valid
   * - ``rxa_tlast``
     - in
     - 1
     - ``clk_rxa``
     - last word of the frame
   * - ``rxa_tuser``
     - in
     - 1
     - ``clk_rxa``
     - frame bad, read on the last word only
   * - ``rxb_*``
     - in
     -
     - ``clk_rxb``
     - ring B receive, as ``rxa_*``
   * - ``rxi_*``
     - in
     -
     - ``clk_tx``
     - interlink receive, as ``rxa_*``
   * - ``txa_tdata``
     - out
     - 16
     - ``clk_tx``
     - frame bytes, first byte in [7:0]
   * - ``txa_tkeep``
     - out
     - 2
     - ``clk_tx``
     - 2'b11, or 2'b01 on a last word with one byte
   * - ``txa_tvalid``
     - out
     - 1
     - ``clk_tx``
     - word valid
   * - ``txa_tlast``
     - out
     - 1
     - ``clk_tx``
     - last word of the frame
   * - ``txa_tuser``
     - out
     - 1
     - ``clk_tx``
     - frame bad, on the last word only
   * - ``txa_tready``
     - in
     - 1
     - ``clk_tx``
     - MAC takes the word
   * - ``txb_*``, ``txi_*``
     -
     -
     - ``clk_tx``
     - ring B and interlink transmit, as ``txa_*``
   * - ``cfg_req``
     - in
     - 1
     - ``clk_cfg``
     - register access request
   * - ``cfg_we``
     - in
     - 1
     - ``clk_cfg``
     - access is a write
   * - ``cfg_addr``
     - in
     - 8
     - ``clk_cfg``
     - register address
   * - ``cfg_wdata``
     - in
     - 32
     - ``clk_cfg``
     - write data
   * - ``cfg_ack``
     - out
     - 1
     - ``clk_cfg``
     - access done
   * - ``cfg_rdata``
     - out
     - 32
     - ``clk_cfg``
     - read data, valid with ``cfg_ack``, 0 for a write
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     -
     - forces clock gates on and bypasses reset synchronizers, 0 in functional
       mode
   * - ``scan_in``
     - in
     - 8
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     -
     - scan chain outputs, 0 until the chains are stitched

The block has one parameter, ``FIFO_DEPTH`` (16 to 48, default 16), the depth
in words of all six FIFOs.

Port timing
-----------

All clocks are asynchronous to each other. The budgets in functional mode are:

=========================================  ===========  =====================
Ports                                      Clock        Budget
=========================================  ===========  =====================
``rxa_*``                                  ``clk_rxa``  input 6.4 ns
``rxb_*``                                  ``clk_rxb``  input 6.4 ns
``rxi_*``                                  ``clk_tx``   input 6.4 ns
``txa_*``, ``txb_*``, ``txi_*``            ``clk_tx``   output 7.2 ns,
                                                        ``tready`` input 7.2 ns
``cfg_*``                                  ``clk_cfg``  20 ns each way
=========================================  ===========  =====================

In scan shift every clock port carries the 25 MHz shift clock.


Streams
=======

A stream carries a frame without preamble and FCS. Byte 2k of a frame is in
``tdata[7:0]`` of word k and byte 2k+1 in ``tdata[15:8]``. ``tkeep`` is 2'b11 on
every word except a last word with a single byte, which has 2'b01 and the byte
in ``tdata[7:0]``. ``tuser`` is read only on the last word and marks the frame
bad. ``tkeep``, ``tlast`` and ``tuser`` are 0 wherever they have no meaning.

A receive stream has no idle cycle between the first and the last word of a
frame, and it is never throttled. Frames are separated by idle cycles, at least
12 of them on a 1 Gb/s line.

On a transmit stream a word is transferred in a cycle where ``tvalid`` and
``tready`` are both high. ``tready`` may fall at any time and the word is then
held. Once ``tvalid`` rises for a first word it stays high until the last word
has been transferred. A frame that cannot be completed, because its copy ran
out of data or was cut off by a reset, is ended with one word carrying
``tlast`` and ``tuser`` set, ``tdata`` 0 and ``tkeep`` 2'b11. It is never paused
to wait for data.


Frames
======

Halfword k below is word k of the stream.

==========  =============================================================
Halfwords   Content
==========  =============================================================
0 to 2      destination address
3 to 5      source address, byte 6 is the most significant byte
6           EtherType, 16'h2F89 (bytes 0x89, 0x2F) for an HSR tag
7           HSR tag: byte 14 = {path[3:0], size[11:8]}, byte 15 = size[7:0]
8           HSR tag: byte 16 = seq[15:8], byte 17 = seq[7:0]
9           EtherType of the encapsulated frame
==========  =============================================================

The HSR size field is the frame length in bytes minus 14. A PRP trailer is the
last six bytes of a frame: seq[15:8], seq[7:0], {lan[3:0], size[11:8]},
size[7:0], 0x88, 0xFB. It is valid when the suffix is 0x88FB and its size is the
frame length minus 14. Because a frame may end on an odd byte, the trailer may
start on an odd byte.

A frame is classified as:

* HSR, when halfword 6 is 16'h2F89 and the frame reaches halfword 8 (a frame
  closed at the receive side in place of halfword 8 does not reach it),
* PRP, when it carries a valid trailer and no HSR tag,
* plain, otherwise.

The interlink port never uses an HSR tag found in its frames and classifies
them only as PRP or plain.

A frame is bad when ``tuser`` is set on its last word, when it is shorter than
18 bytes, or when it is longer than 1,536 bytes (768 halfwords). An oversize
frame is stored as halfwords 0 to 767, the last of them ended bad, and the
rest of it is dropped. An HSR frame of 17 bytes, whose halfword 8 carries one
byte, is bad but still checked. The low byte of the number that its check
uses is free, and so is whether its ring copy is sent.


Forwarding
==========

Destinations
------------

==============  ==========================  ======================================
Received on     Sent on                     Change on the way out
==============  ==========================  ======================================
ring A          ring B, interlink           as received to B, HSR tag stripped to I
ring B          ring A, interlink           as received to A, HSR tag stripped to I
interlink       ring A, ring B              HSR tag inserted
==============  ==========================  ======================================

Stripping removes halfwords 6 to 8, so the frame is 6 bytes shorter. Only HSR
frames have their tag stripped. PRP and plain frames are sent as received.
Insertion places three halfwords after halfword 5: 16'h2F89, the path 0 with
the size (transmitted length in bytes minus 14) in network order, and the
sequence number in network order. The frame is 6 bytes longer.

Duplicate rules
---------------

The block keeps, for each source address, the newest sequence number seen and
which of the 18 numbers up to it (the newest and the 17 before it) have been
seen on ring A and on ring B. A number is marked as seen on a ring when a good
HSR or PRP frame with that number, not dropped for a collision, ends on that
ring. A good interlink frame marks its number on both rings. Relative to the
newest number of its source, a number is:

* seen on a ring, when it lies in the window and is marked on that ring,
* seen on both rings, when it is older than the window (more than 17 below the
  newest, in 16-bit arithmetic),
* not seen, when it is newer than the newest number, or when the source has no
  entry.

A frame is then handled as follows. "At the check" means when its sequence word
(halfword 8) is processed, and "at the end" when its last word is.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Frame
     - Ring copy
     - Interlink copy
   * - HSR from ring A or B, good
     - sent cut-through unless, at the check, the number is seen on the
       receiving ring
     - sent, after the end, only if the number is seen on neither ring both at
       the check and at the end
   * - HSR from ring A or B, bad
     - sent as at the check, ended with ``tuser``
     - not sent
   * - PRP from ring A or B, good
     - sent, after the end, unless the number is seen on the receiving ring at
       the end
     - sent, after the end, if the number is seen on neither ring at the end
   * - PRP from ring A or B, bad
     - not sent
     - not sent
   * - plain from ring A or B
     - not sent
     - sent after the end if good
   * - interlink, good
     - sent on both rings after the end, tag inserted with the trailer's
       number for a PRP frame, else with ``IL_SEQ``
     - (none)
   * - interlink, bad
     - not sent
     - (none)

For a good plain interlink frame, ``IL_SEQ`` is advanced by one after its
number is taken. Only the ring copy of an HSR frame is sent before its frame
has ended. The counters that record each frame or copy not sent are described
with the registers.

A source keeps its entry while new numbers arrive. An entry is removed when no
new number has been marked for between ``MAX_AGE`` and ``MAX_AGE`` + 1 sweep
rounds. Without lookups a round is 512 x ``SWEEP_INTERVAL`` core cycles, or
1,024 cycles for a ``SWEEP_INTERVAL`` of 1. Lookups go ahead of the sweep and
can lengthen the round in which they fall, at any ``SWEEP_INTERVAL``. A
lookup alone lengthens it by up to two core cycles, and n lookups that hold
off the same sweep visit by up to 2n + 1 cycles together. Once the lookups
are over, the sweep keeps the pace that ``SWEEP_INTERVAL`` sets. An HSR ring frame makes two lookups (its check and its
end), a PRP ring frame and an interlink frame one, and a plain ring frame
none. A discarded frame,
a bad frame or a number older than the window does not keep the entry alive,
so a source that restarts its numbering has its frames discarded as old until
its entry is removed.

The two copies of a frame may arrive up to 11.4 us apart (17 minimum frames of
line time, measured between their first words at the two receive ports). Within
that skew each copy is handled by the window above. A copy that arrives later
and finds its number more than 17 below the newest is handled as seen on both
rings, so it is not sent and is counted in ``DISCARD_A`` or ``DISCARD_B``.

Sources are held in 512 entries. Each source has two candidate entries, at its
primary index and at its alternative index, both 9-bit hashes of the source
address ``sa``:

``primary = sa[8:0] ^ sa[17:9] ^ sa[26:18] ^ sa[35:27] ^ sa[44:36] ^ {6'b0, sa[47:45]}``

``alternative = primary ^ {1'b1, sa[16:9] ^ sa[24:17] ^ sa[32:25] ^ sa[40:33] ^ {1'b0, sa[47:41]}}``

A source uses the candidate that holds it, else its primary if that is free,
else its alternative if that is free. A new source takes an entry when a good
frame of it ends, at the primary when both are free, and keeps that entry until
the entry is removed. While both candidates hold other sources, every frame of
the source is dropped whole (no copy is sent) and counted once in
``COLLISION``, an HSR frame at its check and a PRP or interlink frame at its end
if it is good. A bad PRP or interlink frame of that source is counted in
``RX_BAD`` only. This lasts until one of the holders' entries is removed. An
HSR frame dropped at its check marks nothing at its end, even when a candidate
has become free in between. A good HSR frame that passed its check but finds
both candidates held at its end marks nothing, its interlink copy is not sent,
and it is counted in ``COLLISION``.

Queues and order
----------------

Each transmit port sends its copies in the order they were queued. The ring
copy of an HSR frame is queued at its check. The interlink copy of an HSR ring
frame is also queued at its check, held until the end, and then either sent
from its place or removed. Every other copy is queued at the end of its frame.
The copies that one receive port sends to one transmit port therefore leave in
the order they were received. The interleaving of different receive ports on
one transmit port follows the queueing order and is not otherwise defined.

Each transmit port has a descriptor limit and a cell limit (``LIMIT_A``,
``LIMIT_B``, ``LIMIT_I``), checked only when a copy is queued. A port's usage
is its copies queued or being sent, and the cells counted for them that have
not yet been released. A copy being sent stops counting, with its cells, when
its last word has entered the port's transmit FIFO, which can be up to
``FIFO_DEPTH`` words before that word leaves the port. A copy is queued when
the port holds fewer copies than its descriptor limit and when the port's
cells plus the cells that the copy's frame has filled so far, not counting
the one being filled (0 or 1 at the check of a ring copy), are fewer than its
cell limit. Otherwise it is not sent and is counted in ``DROP_LIMIT`` of that
port. A limit of 0 drops every copy for that port.

The cell limits may add up to more than the 256 cells (384 at their reset
values). Ports held by a low ``tready`` can then keep the cells that frames
for the other ports need, and such frames are truncated for want of a cell.

The usage that a copy is compared with includes every copy queued for the
port before it, with the cells counted for those copies, even when two
receive ports queue copies for one transmit port in consecutive core cycles.
A port therefore never holds more copies than its descriptor limit. The
release of a copy and its cells reaches the usage two core cycles late, so a
copy queued in that time can be dropped although the port has just made
room.

Cells stored after a copy was queued are not checked, so a ring copy queued
at its check can take its port over the cell limit by up to one maximum frame
(48 cells) while the frame is received.

A copy that finds none of the 64 descriptors free is not sent and is counted
in ``NO_BUFFER``, once for each such copy. When both copies of a frame find no
descriptor, ``NO_BUFFER`` goes up by 2, the second time one core cycle after
the first. A frame whose receive port finds no free cell, or waits more than
four core cycles for one while the cells that come back go to the ports in
turn, is truncated and ended bad, and counted once in ``NO_BUFFER``. Because each receive port holds
one free cell ready for its next frame, a frame can be cut while ``STATUS``
counts up to two free cells. Such a frame marks no number, its ring copy, if
sent, ends with ``tuser``, and its interlink copy is not sent.

Without contention, the first halfword of a forwarded ring copy is written into
its transmit FIFO at most 14 core cycles after the sequence word has left the
receive FIFO. At the ports, with ``tready`` high and without contention, the
first word of the copy is transferred at most 444.8 ns after the receive clock
edge that samples halfword 8. A transmit port starts a frame once 8 halfwords
or a last halfword are queued in its FIFO, and with copies waiting it sends
them with at most 4 idle ``clk_tx`` cycles between them on ``txA`` and
``txB`` and at most 11 on ``txI``, subject to ``tready``. If a transmit FIFO runs dry in
mid-frame, as when the reception of a frame stalls under its cut-through copy,
the copy is ended with ``tuser`` and counted in ``TX_ABORT``.

An open receive frame whose receive FIFO stays empty for 64 consecutive core
cycles, because its words stopped, is closed as bad and counted in
``RX_TIMEOUT`` and ``RX_BAD``. Its ring copy, if sent, ends with ``tuser``, and the
rest of the frame is dropped when its words resume.

The ring copy of a frame cut short for want of a cell carries ``tuser`` on its
last stored halfword. When the timeout, a receive reset or a lack of receive
FIFO room cuts the frame, the copy ends with an added word of 0 (``tkeep``
2'b11) that carries ``tuser``. Where a receive reset, FIFO room or a missing
cell cuts the frame is free.

Line rate
---------

All three receive ports at 1 Gb/s take frames of any length from 18 to
1,536 bytes without loss at the receive side when each frame follows the
previous one by 12 idle cycles or more. With minimum frames (60 bytes,
30 halfwords) that is one frame every 672 ns per port. A frame taken this way
can still be truncated for want of a cell (Queues and order). With fewer idle
cycles between frames a receive port may drop frames, which are counted in
``RX_DROP``.


Register port
=============

Handshake
---------

An access is a four-phase handshake on ``clk_cfg``:

1. The processor raises ``cfg_req`` with ``cfg_we``, ``cfg_addr`` and, for a
   write, ``cfg_wdata``. These stay stable until ``cfg_ack`` rises.
2. The block performs the access and raises ``cfg_ack``, with ``cfg_rdata``
   valid for a read and 0 for a write.
3. The processor drops ``cfg_req``.
4. The block drops ``cfg_ack``. A new access may then start.

The delay from ``cfg_req`` to ``cfg_ack`` covers two crossings and is not fixed.
Addresses that are not in the map read 0 and ignore writes. A setting takes
effect in the core cycle after the access.

Registers
---------

Bits outside the fields given below read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 10 18 7 12 53

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x00
     - ``ID``
     - RO
     - 0x50444451
     -
   * - 0x01
     - ``CONTROL``
     - RW
     - 0x00000007
     - [0] accept ring A, [1] accept ring B, [2] accept interlink. A frame that
       starts while its port is disabled is dropped and counted in
       ``RX_DROP``.
   * - 0x02
     - ``SWEEP_INTERVAL``
     - RW
     - 0x00000400
     - [15:0] core cycles between sweep visits, 0 stops the sweep
   * - 0x03
     - ``MAX_AGE``
     - RW
     - 0x00000004
     - [2:0] sweep visits after the last new number before an entry is
       removed, 0 never
   * - 0x04
     - ``LIMIT_A``
     - RW
     - 0x00008020
     - [5:0] descriptor limit, [15:8] cell limit
   * - 0x05
     - ``LIMIT_B``
     - RW
     - 0x00008020
     - as ``LIMIT_A``
   * - 0x06
     - ``LIMIT_I``
     - RW
     - 0x00008020
     - as ``LIMIT_A``
   * - 0x07
     - ``IL_SEQ``
     - RW
     - 0x00000000
     - [15:0] next interlink sequence number
   * - 0x08
     - ``STATUS``
     - RO
     -
     - [0] table clear done, [16:8] free cells (0 to 256), the cells that
       the receive ports hold ready included, [30:24] free descriptors (0 to
       64)
   * - 0x10 to 0x12
     - ``RX_FRAMES_A``, ``_B``, ``_I``
     - RW
     - 0
     - frames closed good: ended without ``tuser``, 18 to 1,536 bytes long,
       and not cut short at the receive side or for want of a cell.
       Discarded duplicates and frames whose copies were all dropped are
       included.
   * - 0x13 to 0x15
     - ``RX_BAD_A``, ``_B``, ``_I``
     - RW
     - 0
     - frames closed bad: ``tuser``, oversize, shorter than 18 bytes, cut
       short at the receive side or by a receive reset, or closed by the
       timeout. A frame cut short for want of a cell is counted here only
       if it was also bad for one of these reasons.
   * - 0x16 to 0x18
     - ``RX_DROP_A``, ``_B``, ``_I``
     - RW
     - 0
     - frames dropped whole at the receive side (logic behind the port not
       ready, table clear, fewer than two free FIFO words at the first
       word), frames cut short there for want of FIFO room, and frames that
       start while the port is disabled
   * - 0x19, 0x1A
     - ``DISCARD_A``, ``_B``
     - RW
     - 0
     - ring frames whose number was seen on the receiving ring, at the check
       for an HSR frame and at the end for a PRP frame, bad PRP frames
       included
   * - 0x1B
     - ``DISCARD_I``
     - RW
     - 0
     - interlink copies of good HSR ring frames held until the end and then
       removed because the number had been seen by then. A held copy removed
       because its frame was bad, or because its entry was taken by another
       source, is not counted.
   * - 0x1C to 0x1E
     - ``TX_FRAMES_A``, ``_B``, ``_I``
     - RW
     - 0
     - copies sent to their last word without underrun or reset, including
       those that end with ``tuser`` because their frame was bad or was cut
       short at the receive side or for want of a cell
   * - 0x1F to 0x21
     - ``DROP_LIMIT_A``, ``_B``, ``_I``
     - RW
     - 0
     - copies dropped when queued over the port's descriptor or cell limit,
       also when no descriptor was free, since the limits are checked first
   * - 0x22
     - ``COLLISION``
     - RW
     - 0
     - frames dropped because other sources hold both candidate entries:
       HSR ring frames at their check, good PRP and interlink frames at their
       end, and good HSR ring frames that passed their check at their end
   * - 0x23
     - ``NO_BUFFER``
     - RW
     - 0
     - frames cut short for want of a cell, counted when they close, and
       copies dropped because they found no free descriptor, one count for
       each copy
   * - 0x24
     - ``RX_TIMEOUT``
     - RW
     - 0
     - open frames closed by the receive timeout, all ports
   * - 0x25
     - ``TX_ABORT``
     - RW
     - 0
     - copies ended with ``tuser`` because of underrun or reset, all ports

Counters are 32 bits wide, wrap, and are reset only by ``rst_core_n``. A write
sets a counter. ``IL_SEQ`` advances like a counter, once for each good plain
interlink frame when its last word is parsed. Counters and ``IL_SEQ`` count
every event, including events of one cycle from several ports. An event
reaches its counter a few core cycles after it is seen at the ports. A write
and an increment that reach the counter in the same core cycle give the
written value plus one, so no event is lost. A read returns the counter as it
stands when the core performs the access, so whether an event close to the
access is included is free.


Resets
======

Every reset is asynchronous and active low. No port accepts a transfer while
the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - Reset
     - Minimum
     - At the ports
   * - ``rst_rxa_n``, ``rst_rxb_n``
     - 64 ns
     - The port takes no frame, and a frame wholly within the reset is not
       counted. A frame in progress is truncated, its ring copy if sent ends
       with ``tuser``, and it is counted in ``RX_BAD``. After the reset the
       port takes frames again from the first word of a frame that starts with
       both sides out of reset. Other ports are not affected.
   * - ``rst_tx_n``
     - 64 ns
     - All ``tx*`` outputs are 0 while it is asserted. The interlink port
       behaves as a receive port in reset. A copy being sent is aborted, and
       every copy whose words are all in the transmit FIFO is lost with the
       FIFO. Each of them is counted in ``TX_ABORT``. Copies queued stay and
       are sent after the reset. A copy whose last word was transferred less
       than 4 ``clk_core`` cycles (51.2 ns) before the reset asserts may be
       counted in ``TX_ABORT`` in place of ``TX_FRAMES``, because the transmit
       side reports each frame sent to the core through a synchronizer, and the
       reset clears that report before the core can see it.
   * - ``rst_cfg_n``
     - 160 ns
     - ``cfg_ack`` and ``cfg_rdata`` are 0. Settings and counters are kept. An
       access in flight may or may not have taken place, and its acknowledge
       is lost.
   * - ``rst_core_n``
     - 160 ns
     - Settings, counters, queues and the sequence table are reset. Receive
       ports take no frame, and a frame in progress is dropped. A transmit
       frame in progress is ended with ``tlast`` and ``tuser`` set once
       ``tready`` takes the word that it holds, after the release if need be,
       then the ports stay idle. Whether ``TX_ABORT`` counts such a frame is free. A
       frame whose held word is its last leaves as it is, without ``tuser``, and
       is counted in neither ``TX_FRAMES`` nor ``TX_ABORT``. A
       register access in flight that the core has not performed is held and
       repeated after the reset, so ``cfg_ack`` rises only then. An access that
       the core performed just before the reset asserted may still be
       acknowledged up to about 3 ``clk_cfg`` cycles after it, and its effect
       is then cleared by the reset. After the release the sequence table is
       cleared in 512 core cycles (``STATUS[0]`` is 0 until then), and a frame
       whose first word arrives during the clear is dropped whole and counted
       in ``RX_DROP``.

The minimum length holds with all clocks running. ``rst_core_n`` may also be
asserted while ``clk_rxa`` or ``clk_rxb`` is stopped, as on a ring break, and
its 160 ns then need only ``clk_core``, ``clk_tx`` and ``clk_cfg`` to run. A
ring port whose clock is stopped takes nothing until the clock runs again. It
then takes frames again within 20 cycles of its clock after the restart, and
not before the table clear has ended. The rest of a frame cut by the stop is
dropped without a count.

After its reset a receive
port takes a frame only from a first word that follows an idle cycle or a last
word, and the rest of a frame in progress at the release is dropped. A
receive port takes frames again within 20 of its clock cycles after its reset
ends, or after the end of the table clear that follows ``rst_core_n``. A frame
whose first word comes in the first cycle after its port's reset ends, or
before the port takes frames again, is dropped whole and counted at most once
in ``RX_DROP``. A register access started in the first cycle after ``rst_cfg_n``
or ``rst_core_n`` ends completes normally, with ``cfg_ack`` later than usual.
Frames dropped while ``rst_core_n`` is asserted are not counted.


Meeting requests
================

These are the cases in which two requests meet on one address or resource, and
their outcome at the ports.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Both copies of one HSR frame, from ring A and ring B, reach the table
       in consecutive cycles or in one cycle
     - Requests of one cycle are served round robin between the ports, and
       each sees the effect of every earlier one. Neither check sees a mark,
       so both ring copies are sent and both interlink copies are held. The
       first good frame to end delivers the interlink copy. The other's
       interlink copy is removed and counted in ``DISCARD_I``. Exactly one copy
       reaches the interlink. When both end in one cycle, which one is sent is
       free.
   * - Check of one copy and commit of the other on one entry
     - The later request sees the earlier one. A check after the commit finds
       the number seen on the other ring, so the ring copy is sent and no
       interlink copy is held. A check before the commit holds an interlink
       copy, which is removed at its own end. The interlink gets one copy
       either way, and ``DISCARD_I`` counts 1 or 0 with the order, which is
       free for requests of one cycle.
   * - Sweep and a lookup on one entry
     - Lookups requested in the cycle of a sweep visit go first, and each
       request sees every earlier one. A frame whose source is removed by the
       sweep just before its lookup is treated as from a new source.
   * - Register write and counter increment reaching one counter in one core
       cycle
     - The counter takes the written value plus the increments of that cycle
       (written value plus one for a single event). The same holds for
       ``IL_SEQ``. No event is lost.
   * - Register read and an event of the same counter at about the same time
     - The read returns the value before the increments that reach the
       counter in the cycle of the access. Because an event takes a few core
       cycles to reach its counter, whether an event near the access is
       included is free.
   * - Reset during a register access
     - ``rst_cfg_n``: a write that the core had taken is done, one that it had
       not is not, and ``cfg_ack`` does not rise for it. Repeating the access
       is safe. ``rst_core_n``: an access that the core had not performed is
       repeated after the core's reset and acknowledged then, so a write lands
       in the reset registers and a read returns the state after the reset.
       An access that the core performed just before the reset may be
       acknowledged up to about 3 ``clk_cfg`` cycles after the reset asserts,
       and its write is then cleared by the reset. A write acknowledged that
       close to a core reset must be repeated after it.
   * - Two receive ports leaving cells in one cycle
     - The leaves are taken one per cycle, in an order that is free. Nothing
       is seen at the ports.
   * - A copy aborted by its transmit port and the writer leaving a cell of
       that frame in one cycle
     - The aborted copy is not counted on the cell, and its release covers
       exactly the cells counted for it before. The frame ends with ``tuser``
       on that port, the other copy is unaffected, and all cells return
       (``STATUS`` free cells 256 once idle).
   * - A copy removed while its transmit port takes it
     - Cannot happen. A transmit port takes only a copy that is ready, and
       only held interlink copies are removed. The end of a frame makes its
       held copy either ready or removed in one step.
   * - Two copies queued for the last free descriptor in one cycle
     - One is queued, the other is dropped and counted in ``NO_BUFFER``. Which
       one is free.
   * - Two receive ports queueing copies for one transmit port in
       consecutive core cycles
     - The later copy is checked against a usage that includes the earlier
       one, so the port never goes over its descriptor limit.
   * - Writer and a transmit port on one bank
     - The writer goes first and the transmit port waits. Only the copy's
       timing changes.
   * - Settings written during traffic
     - A change of ``CONTROL`` applies to frames that start after the access.
       A change of a limit applies to copies queued after it.
