=========================
Phoebe-DDQ specification
=========================

Phoebe-DDQ is the duplicate-discard queue manager of a three-port HSR/PRP
redundancy switch. It sits between the receive sides of the switch MACs on its
west edge and their transmit sides on its east edge. Frames from ring port A,
ring port B and the interlink (I) are stored once in a shared cell buffer,
looked up in a sequence table that decides which copies are duplicates, and
queued to the three transmit ports. The block is one flat level,
``phoebe_ddq``, in sky130hd with eight sky130 SRAM macros. The specification
estimates about 35,000 standard cells, and synthesis gives about 75,000
(section Sizes and margins). It runs at 78.125 MHz (12.8 ns) on ``clk_core``. The ports,
the register map and what is seen at the ports are specified in the interface
reference (*Phoebe-DDQ interface*).


Function
========

Each receive port delivers frames as a 16-bit stream without ready, because a
MAC cannot be stalled. A frame crosses into ``clk_core`` through its ingress
FIFO, is parsed for its source address and its sequence number, and is written
into 32-byte cells by the cell writer. The sequence engine decides, per frame,
which of its copies are sent. Each copy is a descriptor in the in-order list of
one egress port. An egress walks the frame's cell chain, inserts or strips the
HSR tag, and sends the frame through its egress FIFO to ``clk_tx``.

A frame has two destinations:

============  ================  =========================
Receive lane  Destinations      Tag on the way out
============  ================  =========================
A             B and I           kept to B, stripped to I
B             A and I           kept to A, stripped to I
I             A and B           inserted on both
============  ================  =========================

Lanes and ports are numbered 0 for ring A, 1 for ring B and 2 for the
interlink, in all units.

An HSR frame from a ring is forwarded to the other ring cut-through, as soon
as its sequence word has been checked. Its interlink copy waits until the frame
has ended, because only a good, first copy may be delivered to the interlink.
PRP frames, plain ring frames and interlink frames are linked when they end.


Units
=====

==================  ======================  ===================================================  ==============
Unit                Modules                 Function                                             Plan (cells)
==================  ======================  ===================================================  ==============
ingress (x3)        ``ddq_ingress``         receive write side, Gray FIFO, abort and timeout     4,500
parser (x3)         ``ddq_parser``          source address, HSR tag, PRP trailer, hash,          2,100
                                            engine requests
cell writer         ``ddq_cell_writer``,    packs halfwords, allocates cells, writes banks and   2,500
                    ``ddq_write_lane``      link table, publishes progress
buffer              ``ddq_buffer``          four bank arbiters, read-data rows, link table       2,000
sequence engine     ``ddq_seq_engine``,     lookup pipeline with forwarding, sweep, table clear  3,500
                    ``ddq_seq_update``
queue manager       ``ddq_queue_manager``,  64 descriptors, three lists, limits, copy counts,    5,500
                    ``ddq_free_map``,       free maps, release walk
                    ``ddq_release_walk``
egress (x3)         ``ddq_egress``          chain walk, tag insert or strip, Gray FIFO,          6,900
                                            transmit control
registers           ``ddq_registers``,      register port handshake, settings, counters          4,500
                    ``ddq_cfg_port``,
                    ``ddq_counter``,
                    ``ddq_setting``
clock and reset     ``ddq_clock_control``,  five regional gates and their enable flops, reset    500
                    ``ddq_reset_control``   synchronizers, cross-domain clear levels
total                                                                                            32,000
==================  ======================  ===================================================  ==============

The cell figures are the plan's estimates, made before the RTL. Synthesis of
the finished RTL (``make synth``, Yosys at the ss corner, ``FIFO_DEPTH`` 16)
gives 65,065 cells, of which about 31,000 are in the queue manager. The
difference is derived in section Sizes and margins.

The top level ``phoebe_ddq`` holds instances and wiring only. SRAMs
(``ddq_sram_512x32``, ``ddq_sram_256x32``), clock gates (``ddq_clock_gate``
around ``sky130_fd_sc_hd__sdlclkp_4``) and synchronizers (``ddq_sync``,
``ddq_reset_sync``, ``ddq_async_fifo``) are used only through their wrappers.


Pipeline and latency
====================

The specification allows 14 core cycles (179.2 ns) from the sequence word of a
ring frame leaving its ingress FIFO to the first halfword of the forwarded copy
written into the opposite ring's egress FIFO, without contention. This is the
ring's per-node delay budget. The path takes 12 edges:

====  ======================================================================
Edge  Event
====  ======================================================================
0     sequence word leaves ingress FIFO A and is registered in the parser
1     lookup request registered, hash ready from the source address
2     ``seq0`` to ``seq2`` latch the index
3     entry registered in the read-data row beside the macros
4     decision and new entry registered in the engine
5     engine result registered on entry to the queue manager
6     decision on the frame's copies registered
7     copy for B linked ready at the head of list B
8     egress B takes the head
9     bank 0 latches the address of word 0
10    word registered in the bank's read-data row
11    word registered in egress B
12    first halfword written into egress FIFO B
====  ======================================================================

The latency script (``tests/latency/run.sh``) measures 12 cycles from A to B
and from B to A, each with an interlink frame started one cycle before the
ring frame. The two queue-manager stages at edges 5 and 6 were added for
timing at placement and are not in the budget of 10 edges first planned. The
two spare cycles cover one write-back collision in the engine or one bank
conflict with the writer, and there is no room left for a wire-pipeline
register on the path.


Memories
========

All eight macros use port 0 only. Port 1 is tied off (``csb1`` high, ``clk1``
low, ``addr1`` zero). A macro latches its inputs at the rising edge and its read
data is valid after the following falling edge. The data is captured in a
flop row beside the macro at the next rising edge. An access whose address is
driven in cycle t gives data in the read-data row in cycle t+2.

==============  ======================================  ============================================
Instances       Macro                                   Content
==============  ======================================  ============================================
bank0 to bank3  ``sky130_sram_2kbyte_1rw1r_32x512_8``   cell buffer, 256 cells of 32 bytes
seq0 to seq2    ``sky130_sram_2kbyte_1rw1r_32x512_8``   sequence table, 512 entries of 96 bits
link            ``sky130_sram_1kbyte_1rw1r_32x256_8``   link table, one entry per cell
==============  ======================================  ============================================

Cell buffer
-----------

A cell holds 8 words of 32 bits (16 halfwords). Word w (0 to 7) of cell c is
placed in bank w mod 4 at address 2c + w/4, and consecutive words of a frame
fall in consecutive banks. A word holds halfword 2j in bits [15:0] and halfword
2j+1 in bits [31:16]. Writers have priority over all reads on a bank and are
never delayed. Reads from the three egresses are granted round robin.

Link table
----------

The link entry of cell c is written by the cell writer when it leaves the cell.

=======  ==================================================
Bits     Field
=======  ==================================================
31       err, the frame ended bad (last cell only)
30       last, the frame's last cell
29:24    bytes in the cell, 1 to 32
23:8     zero
7:0      next cell
=======  ==================================================

The link port is granted to the writer first, then to the release walk, then
to the egresses in round robin.

Sequence table entry
--------------------

An entry is 96 bits across the three macros at one index.

=====  ==========================================================
Macro  Bits [31:0]
=====  ==========================================================
seq0   source address [47:16]
seq1   source address [15:0], newest sequence number [15:0]
seq2   valid, age [2:0], seen_b [13:0], seen_a [13:0]
=====  ==========================================================

Bit k of ``seen_a`` (``seen_b``) is set when number newest minus k was marked on
ring A (B). The entry is indexed by the 9-bit hash of the source address given
in the interface reference, section Duplicate rules.


Sequence table rules
====================

Operations
----------

An HSR frame from a ring gets two operations. The check, at the sequence word
(halfword 8), decides the ring copy and whether an interlink copy is kept
pending. It writes nothing. The commit, at the last word, marks the number if
the frame ended good and decides the interlink copy. A PRP frame from a ring
gets one check-and-commit at its last word with the trailer's number. A plain
ring frame gets no operation and is sent to the interlink only. An interlink
frame gets one interlink commit at its last word, with the trailer's number for
a PRP frame and otherwise the next interlink number (``IL_SEQ``), which is then
advanced for each good plain interlink frame.

A frame-end request (commit, check-and-commit or interlink commit) leaves the
parser only after the cell writer has taken the frame's last halfword. When
the writer cut the frame short for want of a cell, the request goes as bad,
so the frame marks nothing and the good copy from the other ring can still
be delivered to the interlink.

Status
------

For a request with source ``sa``, number ``seq``, own ring r and other ring o,
the entry matches when it is valid and holds ``sa``. A valid entry with another
address is a collision. With a match, d is newest minus ``seq`` as a signed
16-bit value:

=============  ==================================  ==================================
d              seen on own ring                    seen on other ring
=============  ==================================  ==================================
no match       no                                  no
d < 0          no                                  no
0 to 13        ``seen_r[d]``                       ``seen_o[d]``
d > 13         yes                                 yes
=============  ==================================  ==================================

A number older than the window counts as seen on both rings, so a copy that
comes back late is removed rather than sent round the ring again.

Decisions
---------

======================  =============================================  ==============================================
Operation               Ring copy                                      Interlink copy
======================  =============================================  ==============================================
check                   dropped on collision or seen on own ring,      pending only if seen on neither ring
                        else forwarded                                 and no collision
commit                  (already decided)                              delivered if the frame is good, no collision,
                                                                       and the number is seen on neither ring as
                                                                       read before this commit's own mark
check-and-commit (PRP)  forwarded if good, no collision and not seen   delivered under the commit rule
                        on own ring
interlink commit        copies to A and B sent if good and no          (none)
                        collision
======================  =============================================  ==============================================

A pending interlink copy that is not delivered at its commit is unlinked. A bad
frame (``tuser``, oversize, shorter than 18 bytes, aborted or timed out) marks
nothing. Its pending copies are unlinked, and a ring copy already forwarded
cut-through ends with ``tuser``.

Marking
-------

A commit of a good frame without collision marks the number on its ring. The
interlink commit marks it on both rings, so that the frame is discarded when it
returns on either ring.

* An invalid entry becomes ``{valid, sa, newest = seq}`` with only bit 0 of the
  marked ring set and age 0.
* A newer number (d < 0) shifts both windows by -d (clearing them when -d is 14
  or more), becomes the newest and sets bit 0.
* A number in the window sets its bit.
* A number older than the window changes nothing.

The age is cleared only when a mark sets a bit that was clear, that is, when a
new number is marked. A discarded frame, a bad frame or a number older than the
window leaves the age unchanged. A source that restarts its numbering therefore
has its frames discarded as old until its entry ages out, after one ageing
period, and then starts a new entry.

Ageing
------

The sweep visits one index every ``SWEEP_INTERVAL`` core cycles, from 0 to 511
and round again, through the same pipeline as the lookups and behind them. At a
valid entry it clears the valid bit when the age has reached ``MAX_AGE``, and
otherwise increments the age, saturating at 7. ``MAX_AGE`` of 0 disables
ageing, and a ``SWEEP_INTERVAL`` of 0 stops the sweep. An entry is invalidated
between ``MAX_AGE`` and ``MAX_AGE`` + 1 sweep rounds after its last new number,
where a round is 512 x ``SWEEP_INTERVAL`` cycles.

Collisions
----------

A valid entry that holds another source address is never evicted. The frames
of the new source are dropped whole at their first operation and counted once
each in ``COLLISION``, an HSR frame at its check and a PRP or interlink frame at
its end if it is good. The entry becomes free when the sweep ages out the old
source after it stops sending, and the new source then takes the index at its
next good commit. No alternative index is searched.

A commit after a check does not count a collision again. A frame that passed
its check but finds the index held by another source at its commit marks
nothing, and its pending interlink copy is unlinked without a count. The
reverse case is an open fault: when the entry that made a check drop its
frame ages out before the frame's commit, the commit finds the index free and
marks the number for the new source, although no copy of the frame was sent.

Pipeline and forwarding
-----------------------

The engine is a four-stage pipeline on port 0 of ``seq0`` to ``seq2``:

=====  ==========================================================
Stage  Action
=====  ==========================================================
c0     request register drives the macro address for a read
c1     macros read, read-data row registered at the end
c2     compare and update, result and new entry registered
c3     write-back drives the macros
=====  ==========================================================

Requests from the three lanes are taken round robin, ahead of the sweep. A
write-back takes the port in its cycle, and no read is issued in a cycle whose
c3 holds a writing operation. Commits, check-and-commits, interlink commits and
sweeps always reserve their c3 slot, even when the entry is unchanged. At c2
the entry is taken from the operation in c3 when it writes the same index,
else from the operation that wrote in the previous cycle when the index
matches, else from the read-data row. An operation thus sees the effects of
all earlier ones, which matters because the copy from the other ring can
follow in the next cycle. This read-modify-write loop is the block's hardest
timing path.

After ``rst_core_n`` the engine writes zero to all 512 indices (512 cycles).
The ingress sides accept no frame until the clear has ended.


Queue rules
===========

Events
------

The queue manager registers each engine result on entry. It then applies one
event per cycle, a check result first, else the close of one frame chosen
round robin among the lanes that are ready to close. An event is decided in
one cycle and applied in the next, and a close waits while an event of its
own lane is being applied, so a decision never reads a frame record that is
about to change. An egress take waits while an event changes its list.

Copies and live set
-------------------

Each lane has one frame record in the queue manager: whether a frame is open,
its first cell, the number of cells the writer has left, its live copies and
their descriptors. At the first halfword the live set is the lane's two
destinations, or empty when the writer found no cell for it. A copy dies when
it is dropped at its decision, dropped over its list's limits, unlinked, or
aborted by its egress. A leave counts the copies that were live before the
deaths of its own cycle, and a copy that dies in that cycle has the leaving
cell added to its release instead. A frame left with no live copy is no
longer stored. The writer frees its current cell and drops the rest of the
frame.

A frame is closed when the writer has reported its end and, for every frame
except a plain ring frame, the result of its frame-end request has been
registered. A lane takes the first halfword of its next frame only after the
store has closed the previous one and the release-walk queue has room for
it (section Release walk).

Copy counts
-----------

The writer leaves a cell when it allocates the frame's next cell (link entry
with next, 32 bytes, not last) or when the frame ends (link entry with last,
its byte count and err). At the leave, the cell's copy count is set to the
number of live copies, and a cell with a count of 0 returns to the free map at
once. Each linked live copy then records the number of cells counted for it
(``counted``). The writer holds the cell it is filling, and no cell is freed or
reused under it. Leaves are reported one per cycle, and the lanes are
serialized for it.

An egress decrements a cell's count once it has read the cell's words and its
link entry. A cell returns to the free map when its count reaches zero.

Release walk
------------

A copy that dies after a cell was counted for it gives back its share by a
release walk. The walk starts at the frame's first cell, or at an aborted
copy's next unread cell, and decrements exactly the cells counted for the
copy and not yet done, reading the link table for each next cell. Because the
walk is bounded by the cells counted while the copy was live, it never
decrements a cell counted only for other copies, even when the copy ends
before its frame does.

Walks wait in a queue of 16 jobs. Each open frame reserves two jobs, one for
its decision and one for its close, and a lane opens a frame only when the
queue keeps two jobs free beyond every reservation, including those of the
lower-numbered lanes that may open in the same cycle. An egress abort is
accepted only while two jobs are free. An earlier queue of 8 jobs filled when
oversize frames ended on all three lanes at once, which held a lane closed
until its ingress FIFO overflowed (bench run ``prp``).

Descriptors and lists
---------------------

The queue manager holds 64 descriptors in flops. A descriptor holds its
previous and next links, a ready flag, the first cell, the lane, whether the
frame is complete, the sequence number for an inserted tag, the frame length
and the kind (forward as is, strip the HSR tag, insert the HSR tag). Its
fields sit behind clock gates that open only when the copy is linked or its
frame completes. Each egress port has one doubly linked list in order of
linking. A ring copy is linked ready at its check, an interlink copy of an
HSR ring frame pending at its check, and all other copies ready when their
frame closes. Only the interlink list can hold pending copies, and a pending
copy never delays ring-to-ring forwarding. A pending copy is unlinked from
wherever it stands in the list. The egress takes only a ready head, and a
taken copy leaves the list and is in service.

A copy that is linked at its frame's close is linked only if the frame ended
good and was not cut short for want of a cell. A bad PRP, plain or interlink
frame is therefore sent nowhere, and only a cut-through ring copy of an HSR
frame can leave with ``tuser``.

Limits
------

Each list has its own descriptor limit (copies in the list plus the one in
service) and cell limit (cells counted for the port's live copies and not yet
released), set in ``LIMIT_A``, ``LIMIT_B`` and ``LIMIT_I``. They are checked
only when a copy is linked. The copy is linked when the port holds fewer
copies than its descriptor limit and when the port's cells plus the cells
counted so far for the frame are fewer than its cell limit. Otherwise it is
dropped and counted in ``DROP_LIMIT``, so a port held by ``tready`` cannot
starve the others.

Cells counted to a copy after it was linked are not checked. A ring copy
linked cut-through at its check therefore takes its port over the cell limit
by up to one maximum frame (48 cells) while its frame is received. The usage
that a link is compared with is registered to keep the adders off the event
path, and a link to the same port in the previous two cycles (descriptors) or
three cycles (cells) is not yet in it. Two lanes feed each port, so when both
link a copy to one port that close together, the port can exceed a limit by
one copy.

A copy that finds no free descriptor is dropped and counted in
``NO_BUFFER``. A frame that finds no free cell is closed bad, its last cell
written with err set, and counted in ``NO_BUFFER``.

Cut-through progress
--------------------

The writer publishes, per lane, the number of halfwords of the current frame
whose bank writes were issued in an earlier cycle, and whether a frame is
open. An egress reading a frame that is not complete never reads a halfword at
or beyond that count, and reads a cell's link entry only after the writer has
left the cell. If the egress FIFO runs dry in mid-frame, the transmit side
ends the frame with ``tuser`` and the copy is aborted and released.


Ingress and egress
==================

A receive write side registers the port and accepts a frame only from its
first word, only when it and the core side are out of reset and the core side
reports ready, and only when the FIFO has at least two free words. A first
word is one that follows an idle cycle or a last word sampled after the write
side's own reset, because that reset can end in the middle of a frame on the
wire, and a middle word must not be taken as the start of a frame. When one free word is left in
mid-frame, it writes an abort word (last and bad) in place of the data word and
drops the rest of the frame. The core side passes one abort word when the
other side's reset clears the FIFO under an open frame.

An open frame whose FIFO stays empty for 64 consecutive core cycles is closed
as bad by an abort word, and its remainder is discarded up to its last word.
It is counted in ``RX_TIMEOUT``. A ring break in mid-frame stops the recovered
clock without a reset, and without the timeout the frame's pending interlink
copy would block the interlink list for good. A healthy frame leaves its FIFO
empty for at most about two core cycles at a time, since a word arrives each
16 ns.

An egress transmit side starts a frame when its FIFO holds 8 halfwords or a
last halfword, and keeps ``tvalid`` high to the last word. The FIFO words of
both directions are 19 bits: data, last, bad and one-byte.


Clocks and crossings
====================

==============  ====================  ========  ===========================================
Clock           Source                Period    Logic
==============  ====================  ========  ===========================================
``clk_core``    chip PLL              12.8 ns   everything between the FIFOs
``clk_rxa``     ring A MAC            16 ns     write side and storage of ingress FIFO A
``clk_rxb``     ring B MAC            16 ns     write side and storage of ingress FIFO B
``clk_tx``      transmit reference    16 ns     interlink ingress write side, egress read
                                                sides, transmit registers
``clk_cfg``     processor             40 ns     register port handshake
==============  ====================  ========  ===========================================

All five clocks are asynchronous to each other. Setup uncertainty is 3% of each
period (0.384 ns, 0.48 ns, 1.2 ns) and hold uncertainty 50 ps.

Six Gray-pointer FIFOs carry the data: three ingress FIFOs into ``clk_core``
and three egress FIFOs out to ``clk_tx``. Their pointers pass through two-flop
synchronizers, and a data word is read only after the synchronized pointer
covers it. A depth that is not a power of two uses a Gray sequence centred in
the next power-of-two code, so that the wrap also changes one bit. The register
port uses a toggle request from ``clk_cfg`` and a toggle acknowledge back, with
the address and data held stable for the whole access. The other crossings are
single levels through ``ddq_sync``: the receive drop toggles, the egress
underrun flags, and the "in reset" levels between domains.


Resets
======

Each clock has one active-low reset, asserted asynchronously and released
through a two-flop synchronizer in its own domain. A FIFO or handshake side is
reset asynchronously only by its own domain's reset. The other side's reset
reaches it through a synchronizer and acts as a synchronous clear. A reset in
one domain therefore never changes a signal asynchronously under running logic
in another.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset alone
     - Effect
   * - ``rst_rxa_n``, ``rst_rxb_n``
     - The ring ingress write side is reset. The core side sees the clear and
       passes one abort word if a frame was open. The lane accepts again from
       the first word of a new frame once both sides are out of reset.
   * - ``rst_tx_n``
     - The interlink ingress write side, the three egress read sides and the
       transmit registers are reset. The interlink ingress aborts an open
       frame. Each egress core side aborts its copy in service, releases its
       cells, counts it in ``TX_ABORT`` and takes no copy until the transmit
       side is out of reset. Copies queued in the lists stay.
   * - ``rst_cfg_n``
     - The ``clk_cfg`` side of the register port is reset. Settings and
       counters are kept. A request already seen by the core completes there,
       and its acknowledge is lost.
   * - ``rst_core_n``
     - All core logic, settings and counters are reset. Receive sides stop
       accepting, transmit sides end a frame in progress with ``tlast`` and
       ``tuser`` set, and the ``clk_cfg`` side repeats an access in flight
       once the core is out of reset, unless the core had performed it just
       before the reset (*Phoebe-DDQ interface*, section Resets). The table
       clear follows the release.

Minimum lengths
---------------

A reset must be seen by each domain whose logic it clears, through that
domain's synchronizer. The level that the other domain samples has to span two
of its rising edges with setup to spare, so that one clean sample is taken even
when the first edge goes metastable, and one more edge is needed for the
synchronous clear to act. One further period covers the unknown phase between
the clocks. Each reset is therefore held for at least four periods of the
slowest clock that must see it:

================================================  =====================  ==========
Reset                                             Slowest clock seeing   Minimum
================================================  =====================  ==========
``rst_core_n``                                    ``clk_cfg``            160 ns
``rst_cfg_n``                                     ``clk_cfg``            160 ns
``rst_rxa_n``, ``rst_rxb_n``, ``rst_tx_n``        own clock, 16 ns       64 ns
================================================  =====================  ==========

The clocks of the domains involved must run while the reset is held.


Clock gating
============

``clk_core`` feeds five regional gates (``ddq_clock_gate``), each with its own
enable flop:

=========  ============================================  ==============
Region     Contents                                      Gate output
=========  ============================================  ==============
ingress    ingress core sides, parsers                   ``gclk_ingress``
seq        sequence engine                               ``gclk_seq``
buffer     cell writer, buffer                           ``gclk_buffer``
queue      queue manager                                 ``gclk_queue``
egress     egress core sides                             ``gclk_egress``
=========  ============================================  ==============

Each region exports a registered busy level. Every enable except that of the
seq region is the OR of all regions' busy levels, the ingress FIFOs' not-empty
flags, the open-frame levels and a pending register access. All regions that
hand signals to each other are therefore awake together. The seq region's share
of that OR counts only frame lookups, so a sweep visit in its pipeline wakes no
other region. The seq region is also opened by its own sweep work, by a due
sweep visit and by the table clear. A gate opens in the cycle after its
enable flop sets and closes only after 8 consecutive cycles with nothing to do.
With no traffic only the seq region runs, once per sweep interval.

An ungated branch (``clk_free``), balanced with the leaves, clocks what must run
while a region sleeps: the read-side pointer synchronizers and empty flags of
the ingress FIFOs, the sweep interval counter, the register handshake and the
clock control with its enable flops. The regional enables come only from flops
on this branch, which keeps a closed gate able to see its wake-up. Settings and
counters sit behind local gates that open only on a write or an increment, and
the words of every FIFO behind a local gate that opens only on a push, on the
FIFO's write clock. In scan shift the gates are forced on through their test
enables.


Floorplan
=========

The outline follows from 46% starting utilization, counted as standard cells
plus macros over the core, at an aspect ratio of 2.2:1 with the long axis east
to west:

.. list-table::
   :header-rows: 1

   * - Item
     - Size
     - Area
   * - 7 x ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - 683.1 x 416.54 um
     - 1.992 mm2
   * - 1 x ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - 479.78 x 397.5 um
     - 0.191 mm2
   * - standard cells before scan, 65,065 cells
     -
     - 0.53 mm2
   * - total
     -
     - 2.71 mm2
   * - core at 46%
     -
     - 5.90 mm2

The outline was sized from that cell area when the RTL was first frozen and is
fixed since. The core is 3,542.00 x 1,713.60 um (630 rows, 2.07:1) and the die
3,562.24 x 1,751.68 um, or 6.24 mm2 against the specification's limit of
6.25 mm2. The core height puts the top edge of each macro row on the grid that
lets global routing reach the macro pins on met3 and met4. Later RTL changes
therefore move the measured utilization a little above 46% and leave the die
as it is. The floorplan run (``make floorplan``) prints the utilization of the
netlist it reads, and the floorplan script stops when a macro row edge leaves
the routing grid or the die grows past the limit.

Macros stand in two rows, 60 um apart, each with a placement halo:

=====  ============================================  ========  ===========
Row    Macros, west to east                          Width     Orientation
=====  ============================================  ========  ===========
north  seq0, seq1, seq2, 200 um register port gap,   2,849 um  R0
       link
south  bank0, bank1, bank2, bank3                    2,912 um  MX
=====  ============================================  ========  ===========

The north row is flush with the north core edge and the south row with the
south core edge. Port 0 pins of both macro types lie on the macro's south edge and on the lower
part of its west edge, and port 1 faces north and east. In R0 the north row
turns port 0 towards the channel, and the mirrored south row does the same, so
only unused port 1 pins face the die edge. The 60 um gaps carry the west-edge
``clk0``, ``csb0``, ``web0`` and upper address pins. The channel between the rows
is 1,713.60 - 2 x 416.54, about 880 um tall, and holds the logic. The
3,542.00 - 2,912 um of core width beside the bank row is split 330 to 300
between west and east, as planned for the first outline, so both rows start
about 415 um from the west core edge. The west strip holds the ingress sides
and parsers, and the east strip the egress sides. The sequence engine sits below seq0 to seq2, the cell
writer above the bank row, the registers below the north gap and the queue
manager beside the link table.

=====  =========================================================================
Edge   Pins
=====  =========================================================================
west   ``rxa_*``, ``rxb_*``, ``rxi_*``, ``clk_core`` at mid-west, ``clk_rxa``,
       ``clk_rxb``, ``rst_core_n``, ``rst_rxa_n``, ``rst_rxb_n``
east   ``txa_*``, ``txb_*``, ``txi_*``, ``clk_tx``, ``rst_tx_n``
north  ``cfg_*``, ``clk_cfg``, ``rst_cfg_n``, in the 200 um gap of the north row
south  ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``, west of the bank row
=====  =========================================================================

On the west and east edges the pins lie within the channel, ring A in its
upper part, the interlink in the middle and ring B in its lower part, facing
the same order on both sides. Horizontal pins are on met3 and vertical pins on
met2.

Signals route on li1 to met4, around the macros, which block met1 to met4.
The floorplan, macro placement and pin placement are made by scripts that find
the macros and ports by name.


Clock tree
==========

``clk_core`` enters at mid-west. A trunk of placed buffers runs along the
channel's centre line and feeds the five regional gates at about these
positions:

========  ============  ==================================================
Region    Gate x (um)   Sinks
========  ============  ==================================================
ingress   170           ingress core sides, parsers
seq       1,400         engine, seq0 to seq2 clock pins and read rows
buffer    1,800         writer, arbiters, bank and link clock pins and
                        read rows, the bank row spanning 2.9 mm
queue     2,900         queue manager
egress    3,400         egress core sides
========  ============  ==================================================

Balance is set at the sinks, not at the gates. All flops and SRAM clock pins on
``clk_core`` aims at one insertion delay near 3.2 ns at the slow corner, inside
the specification's 3.5 ns, with skew across all regions within 0.6 ns. A region
whose sinks lie far from its gate, such as the bank row, has its gate tapped
early from the trunk and a buffered spine below it. A near region is padded.
The leaves below each gate, local gates from the RTL included, are built to
that region's target. The enable flop of each gate sits beside it on the
ungated branch at leaf latency. Its enable launches about 1 ns after the gate
sees the clock and still meets setup within the cycle, with no exception. The
other four clocks get trees balanced across their local gates, with skew within
0.5 ns. ``clk_tx`` spans the die, from the interlink ingress on the west to the
egress sides on the east.


Power plan
==========

The grid has met1 rails, met4 vertical stripes over the standard-cell area and
met5 horizontal straps across the whole die. The met5 straps stand for the
chip's straps and are the block's supply pins. They cross the macros and join
the macros' met4 ring bars. Static IR drop is analysed with 5 mW for each
active SRAM and must stay within 3% per rail.

Standard-cell idle power, with no traffic and the sweep running, must stay
within 15% of full load. A regional gate closes when its region has
nothing to do, and settings and counter flops sit behind local gates opened
only by a write or an increment.


Scan
====

All flops are scan flops. There are eight chains, and no chain mixes clocks:

======  ==============
Chains  Clock
======  ==============
4       ``clk_core``
1       ``clk_rxa``
1       ``clk_rxb``
1       ``clk_tx``
1       ``clk_cfg``
======  ==============

In shift mode all clock ports carry the 25 MHz shift clock, ``scan_en`` and
``test_mode`` are 1, the clock gates are forced on, and reset synchronizers
pass their reset straight through. No chain ends on the first stage of a
synchronizer. ``scan_out`` is tied to 0 in the RTL and the flow stitches the
chains.


Sizes and margins
=================

Line rate
---------

A minimum frame of 60 bytes carries 24 more bytes on the line for preamble,
FCS and inter-frame gap, 84 bytes or 672 ns at 1 Gb/s. That is 52.5 core cycles
or 42 receive cycles. The stream carries the 60 bytes as 30 halfwords, and a
receive port has at least 12 idle cycles between minimum frames. A frame of
1,518 bytes occupies 1,538 bytes of line time, 12.3 us.

Bank and link-table load
------------------------

Stored data is heaviest with long frames, where 1,514 of every 1,538 line bytes
are stored. Three ports at line rate then write 3 x 125 MB/s x 1,514 / 1,538 x
12.8 ns, or 4.7 bytes and so 1.2 words per core cycle. The egresses read at
most the same, since each sends at most line rate. The four banks offer four
accesses per cycle, which keeps each bank's port about 60% busy.

The link table takes one write per cell and one read per cell for every linked
copy, made either by its egress or by its release walk. Long frames load it
most. A 1,514-byte frame fills 48 cells in 961 core cycles of line time, and
with two copies three ports give 3 x 48 x 3 / 961, or 0.45 accesses per cycle.
Minimum frames (2 cells, 2 copies) give 3 x 6 / 52.5, or 0.34. The sequence table takes a read for each operation and a write-back
for each writing one. An HSR ring frame needs two reads and a write and an
interlink frame a read and a write. Three ports of minimum frames load it
with 8 / 52.5, about 0.15 per cycle, plus one read and write per sweep
interval.

FIFO depth
----------

All six FIFOs have ``FIFO_DEPTH`` words of 19 bits, which the specification
allows between 16 and 48. The lower end is set by the egress side. Its transmit
side starts at 8 halfwords, the core fills at up to one halfword per 12.8 ns
against a drain of one per 16 ns, and each cell change waits for a link read
two cycles deep. The pointer round trip through two synchronizers each way
adds about three cycles per side. Sixteen words hold the start threshold with
room for these. The ingress side needs less, because the core drains faster
than the port fills, and only the close of the previous frame and engine
arbitration hold it. The upper end is set by area, and the depth is the one
that brings the cell count nearest the specification's 35,000.

The first synthesis (``make synth``, Yosys at the ss corner) of the complete
RTL at a depth of 32 gave 82,701 cells and 13,253 flops. A step of 8 words
moves about 1,800 cells over the six FIFOs, so no depth in the range reaches
35,000, and the depth is set to 16, the nearest. After the queue manager was
reworked for timing, synthesis at 32 gave 75,089 cells and 13,314 flops
(0.605 mm2 before scan), and synthesis at 16 gives 65,065 cells and 11,409
flops. The total is about 1.9 times the specification's
estimate. Most of the difference lies in the queue manager, about 31,000 cells
against the 5,500 planned, because its 64 descriptors (53 bits each, with
their link, head and unlink multiplexers) and the copy counts of 256 cells
(2 bits each, with their per-cell update) are all held in flops. Every bench
run and every unit bench passes at a depth of 16, and the workload run holds
line rate on all ports.

Sequence window in time
-----------------------

One source sends at most one number per minimum frame, and the 14 numbers of
the window span at least 14 x 672 ns, about 9.4 us. A copy delayed by more than
that behind its twin can fall outside the window and is then discarded, even
when it is the only good copy. This is a known limitation of the 14-number
window. Storing only the upper 39 address bits, which the index and the hash
restore, would widen the window to 18 numbers. At the reset values (``SWEEP_INTERVAL`` of 1,024, ``MAX_AGE`` of 4) a
sweep round is 512 x 1,024 x 12.8 ns, about 6.7 ms, and an idle source ages out
after 27 to 34 ms.

SRAM read data
--------------

The read data of port 0 leaves the macro after the falling edge, which leaves
half a cycle to the capture flop beside the pins. The macros ship with a
typical-only Liberty view (TT, 1.8 V, 25 C), and the figures below are
estimates:

==================================================  ===========
Item                                                ns
==================================================  ===========
half cycle                                          6.4
``dout0`` after the falling edge, typical, +10%     0.58
capture flop setup at ss                            0.5
setup uncertainty                                   0.38
clock skew allowance                                0.6
margin                                              4.3
==================================================  ===========

The margin covers the typical delay growing about eight times at the slow
corner. ``addr0`` and ``wmask0`` carry a 40 ps transition limit, and each
wrapper drives them from a strong inverter that is placed beside the pin.


Model checking
==============

The duplicate-discard protocol and the engine pipeline were checked with two
Murphi models before the RTL was written (``make model``, described in
*Phoebe-DDQ models*). The message model holds the three lanes, the engine, the
frame records, the descriptor lists, the cell counts and the egresses, and
treats every message that a record does not expect as an error. It checks
that a linked copy is in exactly one list, that a cell is freed only when no
live copy counts it, that the interlink receives each number at most once and
every deliverable number exactly once, that a lane's copies leave in link
order, and that every state can return to an empty store. It explores 529,252
states in 41 s. The pipeline model runs the engine cycle by cycle against a
reference that applies each operation alone, and explores 931,808 states in
58 s. Each of its bypasses and its write-back stall, when removed, gives a
counterexample two or three cycles long. The engine's unit bench
(``tb/unit/run_seq_engine.sh``) must see operations on one index at every
spacing from one to five cycles, which includes those of the
counterexamples, and compares every result with a reference table.

Writing the models fixed these rules, which the sections above follow. A copy
that dies while still undecided releases every cell left since its frame's
first halfword. A frame cut short for want of a cell is committed as bad. A
plain ring frame or an interlink frame that ends bad is not linked. The cell
limit is compared only at link time, so a cut-through copy can take its port
one frame over it. A pending copy at the head of the interlink list holds the
copies behind it until its commit, and ring lists never hold one. An entry
that ages out can let a late copy of an old number reach the interlink a
second time, and a number older than the window is never delivered. Both are
accepted outcomes.

To stay within five minutes the models use frames of one cell, one frame on
each lane, a window of one number in the message model and three pairs of
source and number. They leave out sequence number wrap, the table clear after a
reset, single-domain resets and cut-through timing, which the testbench
covers.


RTL freeze
==========

The RTL is frozen at commit ``798a2cc``, the change that keeps an idle block to
the seq region and gates the FIFO words. A later change to ``rtl/`` needs a
reason from a report, a review finding or a failing test, and the commit that
makes it names that reason. Changes to the flow, constraints, testbench and
scripts are not covered by the freeze.
