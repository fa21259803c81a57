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

A source at its alternative index takes the same edges, because both of its
candidate entries are latched at edge 2 and compared at edge 4.

The latency script (``tests/latency/run.sh``) measures 12 cycles from A to B
and from B to A, each with an interlink frame started one cycle before the
ring frame. The two queue-manager stages at edges 5 and 6 were added for
timing at placement and are not in the budget of 10 edges first planned. The
two spare cycles cover one write-back collision in the engine or one bank
conflict with the writer, and there is no room left for a wire-pipeline
register on the path.


Memories
========

The cell buffer and the link table use port 0 only, and their port 1 is tied
off (``csb1`` high, ``clk1`` low, ``addr1`` zero). ``seq0`` to ``seq2`` also read on
port 1, the read-only port, to fetch a source's alternative index in the
cycle that port 0 fetches its primary. Port 1 has its own ``clk1``, which is
the same gated clock as ``clk0``, and its pins are driven through the same
strong inverters as port 0's. Its read data leaves on the macro's north edge,
so the north row needs rows of standard cells between that edge and the core
edge for the port 1 read-data row. A macro latches its inputs at the rising
edge and its read data is valid after the following falling edge. The data is captured in a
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

An entry is 96 bits across the three macros at one index. It holds the upper
39 bits of the source address. The lower 9 bits are not stored, because each of
the source's two candidate indices (section Candidate indices) is a one-to-one
function of ``sa[8:0]`` once ``sa[47:9]`` is fixed. The upper bits and the
alternative bit therefore identify the source exactly at a given index, and
the bits saved widen the windows to 18 numbers.

=====  ======  ==================================================
Macro  Bits    Field
=====  ======  ==================================================
seq0   31:0    source address [47:16]
seq1   31:25   source address [15:9]
seq1   24      alternative, the entry sits at its alternative index
seq1   23:8    newest sequence number
seq1   7       valid
seq1   6:4     age
seq1   3:0     ``seen_b`` [17:14]
seq2   31:18   ``seen_b`` [13:0]
seq2   17:0    ``seen_a`` [17:0]
=====  ======  ==================================================

Bit k of ``seen_a`` (``seen_b``) is set when number newest minus k was marked on
ring A (B). A write-back writes only the macros whose word changes. The sweep
changes seq1 alone, a new number changes seq1 and seq2, and only a new entry
writes seq0.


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

Candidate indices
-----------------

Every source has two candidate indices, and both entries are read in the same
cycle, the primary on port 0 and the alternative on port 1. The primary index
is the hash of the interface reference (section Duplicate rules). The
alternative index is

``alternative = primary ^ {1'b1, sa[16:9] ^ sa[24:17] ^ sa[32:25] ^ sa[40:33] ^ {1'b0, sa[47:41]}}``

Its top bit is the inverse of the primary's, so the two never coincide. The
upper address bits are folded 8 bits wide here and 9 bits wide in the primary
hash, so two sources that share a primary index usually differ at the
alternative (for example two sources that differ only in ``sa[0]`` and
``sa[9]``). A source still collides whenever both of its candidates are held,
by any two other sources.

A candidate matches a request when its entry is valid, holds ``sa[47:9]`` and
has the alternative bit of the candidate it was read from (0 at the primary, 1
at the alternative). A request uses, in this order:

1. the candidate that matches,
2. the primary, when its entry is free,
3. the alternative, when its entry is free,
4. none, when both entries hold other sources, which is a collision.

Only a mark inserts a source. With both candidates free it goes to the primary,
so a source lives at its alternative only when its primary held another source
at the time of insertion. It stays there until its own entry ages out, even
when the primary frees. At most one candidate can match, because a mark
inserts only when neither does and forwarding (section Pipeline and
forwarding) shows every earlier insertion.

Status
------

For a request with source ``sa``, number ``seq``, own ring r and other ring o,
the status comes from the candidate in use. With no match, or a free candidate,
the number is not seen. With a match, d is newest minus ``seq`` as a signed
16-bit value:

=============  ==================================  ==================================
d              seen on own ring                    seen on other ring
=============  ==================================  ==================================
no match       no                                  no
d < 0          no                                  no
0 to 17        ``seen_r[d]``                       ``seen_o[d]``
d > 17         yes                                 yes
=============  ==================================  ==================================

Skew and window
---------------

The block tolerates a skew of 11.4 us, 17 minimum frames of line time, between
the two copies of a frame, measured between their first words at the two
receive ports. Within it both copies are judged by the window, so a
legitimate copy is never discarded. The window of 18 numbers is derived from
this skew in section Sizes and margins.

A copy more than 17 numbers below the newest counts as seen on both rings. Its
ring copy is dropped, no interlink copy is sent, and it is counted in
``DISCARD_A`` or ``DISCARD_B``. Such a copy lies beyond the stated skew, so its
twin passed the block long before, and a frame that has gone round the ring is
far more likely than a good copy whose twin was lost. Forwarding it would let
a returning frame go round again. An interlink frame marks its number on both
rings, and when it comes back to this node after a ring round trip it is
removed either way, by its bit while the number is in the window and as old
after that.

Decisions
---------

======================  =============================================  ==============================================
Operation               Ring copy                                      Interlink copy
======================  =============================================  ==============================================
check                   dropped on collision or seen on own ring,      pending only if seen on neither ring
                        else forwarded                                 and no collision
commit                  (already decided)                              delivered if the frame is good, its check had
                                                                       no collision, the commit has none, and the
                                                                       number is seen on neither ring as read before
                                                                       this commit's own mark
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

* A free candidate becomes ``{valid, sa[47:9], alternative, newest = seq}``
  with only bit 0 of the marked ring set and age 0.
* A newer number (d < 0) shifts both windows by -d (clearing them when -d is 18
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
and round again, through the same pipeline as the lookups and behind them. It
reads port 0 only and treats an entry the same whether it sits at its
source's primary or alternative index. At a valid entry it clears the valid
bit when the age has reached ``MAX_AGE``, and otherwise increments the age,
saturating at 7. ``MAX_AGE`` of 0 disables ageing, and a ``SWEEP_INTERVAL`` of
0 stops the sweep. An entry is invalidated between ``MAX_AGE`` and ``MAX_AGE``
+ 1 sweep rounds after its last new number, where a round is 512 x
``SWEEP_INTERVAL`` cycles (1,024 for an interval of 1) lengthened by the
lookups (Pipeline and forwarding).

Collisions
----------

A valid entry is never evicted. When both candidates of a source hold other
sources, its frames are dropped whole at their first operation and counted
once each in ``COLLISION``, an HSR frame at its check and a PRP or interlink
frame at its end if it is good. The source takes a candidate at its next good
commit after the sweep has aged out one of the holders. Dropping is kept
because a source without an entry has no record of its numbers, so its frames
could not be removed when they return and would go round the ring. Evicting a
holder would do the same to the holder's frames. The number of sources that the
table serves is derived in section Sizes and margins.

The commit of a frame whose check found a collision goes as bad, so it marks
nothing and delivers nothing, even when a candidate has become free since the
check, because no copy of the frame was sent. The engine keeps a collision bit
for each ring lane, written by every check of that lane and read by its next
commit. A lane holds at most one frame in the store, so that commit belongs to
the same frame, and the check leaves c2 before the commit reaches it, so the
bit needs no bypass. A good frame that passed its check but finds both
candidates held at its commit marks nothing, its pending interlink copy is
unlinked, and the commit is counted in ``COLLISION``, because the interlink
has lost the frame. A commit after a check that collided is not counted
again.

Pipeline and forwarding
-----------------------

The engine is a four-stage pipeline on ``seq0`` to ``seq2``:

=====  ==========================================================================
Stage  Action
=====  ==========================================================================
c0     request register drives the primary index on port 0 and the alternative
       index on port 1 for a read
c1     macros read, both read-data rows (``read_row``, ``read_row_alt``)
       registered at the end
c2     both candidates compared, candidate chosen and updated, result, new entry
       and chosen index registered
c3     write-back drives port 0 at the chosen index
=====  ==========================================================================

Requests from the three lanes are taken round robin, ahead of the sweep. A
write-back takes port 0 in its cycle, and no read is issued on either port in a
cycle whose c3 holds a writing operation. Port 1 is therefore never read in the
cycle that port 0 writes. Commits, check-and-commits, interlink commits and
sweeps always reserve their c3 slot, even when the entry is unchanged. A check,
and a commit that goes as bad, leave their chosen candidate unchanged, and a
check reserves no slot.

A sweep falls due once every ``SWEEP_INTERVAL`` cycles and is issued only in a
cycle that no lane requests. The interval counter counts from the cycle in
which a sweep falls due. At the end of an interval it waits, if the last
sweep has not yet issued, until the cycle after that sweep issues, and the
next sweep falls due then. No sweep is skipped, two sweeps never issue in
consecutive cycles, and each closes issue for exactly one cycle, while it is
in c2. A lookup therefore waits for the sweep by at most one cycle, at any
``SWEEP_INTERVAL``. With a ``SWEEP_INTERVAL`` of 1 or 2 the sweep visits every
second cycle, so a round is 1,024 cycles without lookups.

A lookup holds a waiting sweep off for its own cycle and, unless it is a
check, for the cycle its write-back closes. A sweep held off into the cycle
that the previous sweep's c2 closes waits one cycle more. A lookup alone
therefore lengthens its round by up to two cycles, and n lookups that hold
off one sweep by up to 2n + 1 cycles. Once the lookups are over, the sweep
returns to one visit every ``SWEEP_INTERVAL`` cycles.

Every operation must see the effects of all earlier ones, because the copy from
the other ring can follow in the next cycle, at either candidate. An operation
writes one index, which is the candidate it chose, or the visited index for a
sweep. Two bypasses cover the writes that its reads miss:

* The write-back in c3 while the operation is in c1 lands after its reads.
  Each read-data row whose index equals that write-back's index takes the
  written entry instead of the macro data.
* The operation in c3 when this one is in c2 has not yet written. If it is a
  writing operation, a candidate whose index equals its chosen index takes its
  new entry.

The chosen index of the operation ahead is known only at the end of its own
c2. To keep that choice off the compare path, the four equalities between the
two operations' candidate indices are registered as they enter c2, and the
registered choice of the operation ahead selects among them. A sweep has only
its primary candidate, which takes part in both bypasses like a lookup's, so a
sweep and a lookup that meet at either candidate of the lookup see each
other's writes. This read-modify-write loop is the block's hardest timing path.

After ``rst_core_n`` the engine writes zero to all 512 indices (512 cycles)
through c3. Nothing is issued during the clear, the sweep included, and the
ingress sides accept no frame until it has ended.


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

Walks wait in 16 job slots, and the walk always takes the job with the
fewest cells left. After each cell it hands a longer job back to the slot of a
shorter waiting one, so a short job waits at most one cell step (3 core
cycles) plus the shorter jobs ahead of it, and a job of no cells is dropped
before it takes a slot. A job of n cells takes 3n - 1 cycles, 143 for the
48 cells of a maximum frame. Each open ring frame reserves two jobs, one for
its decision and one for its close, and gives the first back at its check
whether or not it pushes a job. An interlink frame, which has no check,
reserves only its close. A lane opens a frame only while at most seven jobs
wait, which leaves room for the reservations of the lower-numbered lanes that
may open in the same cycle. An egress abort, which can wait, is accepted only
while at most one job waits, so aborts hold at most three slots. Minimum
frames on all three lanes push at most six jobs every 52.5 core cycles, which
take at most 21 cycles of walking, so about two short jobs wait at a time.
With three aborts, three long closes, one of these long jobs in the walk and
two short jobs, seven wait, and a lane can still open for a frame 12 idle
cycles after the previous one. The two short jobs rest on that load figure
and on simulation, not on a proof.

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
released), set in ``LIMIT_A``, ``LIMIT_B`` and ``LIMIT_I``. The copy in
service, with any of its cells not yet released, stops counting when the
egress ends it, once its last halfword has entered the egress FIFO. That can
be up to ``FIFO_DEPTH`` words before the halfword leaves the port. The limits
are checked only when a copy is linked. The copy is linked when the port
holds fewer copies than its descriptor limit and when the port's cells plus
the frame's cells that the writer has left (0 or 1 at the check of a ring
copy) are fewer than its cell limit. Otherwise it is dropped and counted in
``DROP_LIMIT``.

The cell limits may add up to more than the 256 cells (384 at their reset
values). Ports held by a low ``tready`` can then keep the cells that frames
for the other ports need, and such frames are truncated for want of a cell.

The port's usage is held in registers (``port_usage``, ``port_desc_usage``)
that take each link and leave one cycle after it. The check adds what is not
yet in them, which is the copy linked by the event being applied and the
leave of the current cycle, so every copy linked before is counted even when
two lanes link to one port in consecutive cycles. Releases are registered once
more before they are taken off, which keeps the adders off the event path. A
copy and its cells therefore count for two cycles after their release, which
can only turn a link into a drop.

Cells counted to a copy after it was linked are not checked. A ring copy
linked cut-through at its check therefore takes its port over the cell limit
by up to one maximum frame (48 cells) while its frame is received.

A copy that finds no free descriptor is dropped and counted in ``NO_BUFFER``,
once per copy. Both copies of a frame can miss at one decision, and the
counter takes one pulse per cycle, so the second count is held and given in a
following cycle. A frame that finds no free cell is closed bad, its last cell
written with err set, and counted once in ``NO_BUFFER``.

Cut-through progress
--------------------

The writer publishes, per lane, the number of halfwords of the current frame
whose bank writes were granted in an earlier cycle, and whether a frame is
open. An egress reading a frame that is not complete never reads a halfword at
or beyond that count, and reads a cell's link entry only after the writer has
left the cell. A granted write reaches its bank and the link table from
registers in the next cycle, and each egress registers the counts once more
on arrival. The earliest read of a newly counted word therefore comes in the
cycle after the write, and a read that meets the write in one cycle waits,
since the writer goes first. If the egress FIFO runs dry in mid-frame, the transmit side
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

The clocks of the domains involved must run while the reset is held, except
that ``rst_core_n`` needs neither ring clock. A ring lane stays closed after
``rst_core_n`` until its write side has seen the core's release level and
answered it, so a ring clock stopped through the reset only delays that
lane.

Reset tests
-----------

The reset bench (``tests/resets/run.sh``) judges the resets from the ports and
the registers alone. Each episode starts from random settings and random
traffic on all three receive ports, with every clock at a random phase and up
to 150 ppm off its nominal frequency. It then asserts one reset, or all five,
each for exactly its minimum length. Once every port takes frames again, two
more frames are sent on each receive port. Every frame is then checked at the
transmit ports, every counter against the range that the reset allows, and
``STATUS`` (256 free cells, 64 free descriptors) and the settings are read
back. The specification gives no figure for three of the bench's margins:

=============================================================  ====================
Margin                                                         Value
=============================================================  ====================
frame end to the reset, beyond which the frame has crossed     250 ns
``rst_core_n`` until a transmit port has ended its frame       80 ns
``rst_core_n`` until a late acknowledge                        3 ``clk_cfg`` cycles
=============================================================  ====================

==============================  ==============================================================
Check                           Asserts
==============================  ==============================================================
``alone_rst_rxa_n``             A frame in progress on the port is truncated (ring copy, if
                                sent, ends with ``tuser``, no interlink copy, ``RX_BAD``).
                                The port takes nothing while in reset, and the other ports
                                lose nothing.
``alone_rst_rxb_n``             As ``alone_rst_rxa_n``, for ring B.
``alone_rst_tx_n``              All ``tx*`` outputs are 0 while asserted. The copy in service
                                and the copies wholly in the egress FIFO are cut or lost and
                                counted in ``TX_ABORT``. With ``FIFO_DEPTH`` 16 and the
                                bench's frames of 60 bytes or more that is at most two copies
                                per port. Queued copies are sent whole afterwards.
                                A copy whose last word left less than 51.2 ns before the
                                reset is counted once, in ``TX_FRAMES`` or ``TX_ABORT``,
                                and every other whole copy in ``TX_FRAMES``. The interlink
                                port behaves as a receive port in reset.
``alone_rst_cfg_n``             ``cfg_ack`` and ``cfg_rdata`` are 0 while asserted. No frame
                                is lost and settings and counters are kept.
``alone_rst_core_n``            Frames in flight are lost or end with ``tuser``, no port
                                starts a frame while asserted, counters and settings return
                                to their reset values, and a register read in flight returns
                                valid data.
``all_together``                All five at their minimum lengths, with the outcomes above.
``first_cycle_rst_*``           After each reset alone, a frame starts on every
                                receive port in the first cycle after the release, a register
                                write is requested in that cycle and every ``tready`` rises in
                                it. Frames behind the reset are dropped whole, all others and
                                the next frame are taken, the write lands (after
                                ``rst_core_n`` with ``STATUS[0]`` still 0), copies held by
                                ``tready`` leave whole and a held word never changes.
``first_cycle_all``             As ``first_cycle_rst_*``, after all five resets together.
``sweep_ingress_*``             One frame on each receive port from a quiet start. The reset
                                (``rst_rxa_n``, ``rst_rxb_n``, ``rst_tx_n``, ``rst_core_n``
                                or all) is asserted every 5.3 ns across the first-word and
                                the last-word crossings of the three ingress FIFOs.
``sweep_egress_*``              As above, with ``rst_tx_n``, ``rst_core_n`` or all swept
                                across the egress FIFO crossings of the first and the last
                                words of the first copy on each transmit port. One episode
                                without a reset (``sweep_egress_calibration``) finds them.
``sweep_register_*``            ``rst_cfg_n``, ``rst_core_n`` or all swept every 5.3 ns
                                across one register read or write, both toggles included.
                                The access is either done or not done as the interface
                                reference allows, a request raised in reset is not performed,
                                and the next access returns settled data.
==============================  ==============================================================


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

The link table is flush with the north core edge and the bank row with the
south core edge. seq0 to seq2 stand 27.6 um (four steps of the 6.9 um grid)
below the north core edge, because their port 1 reads the alternative index
and its address drivers and read-data registers need rows beside the north
edge of each macro. Port 0 pins of both macro types lie on the macro's south edge and on the lower
part of its west edge, and port 1 faces north and east. In R0 the north row
turns port 0 towards the channel, and the mirrored south row does the same, so
port 1 faces the die edge, where only seq0 to seq2 use it. The 60 um gaps carry the west-edge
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

Placement
---------

The floorplan plans an area of the channel for each unit. A cell belongs to
the unit whose module path its name carries (registers, clock gates and pin
drivers).

=========  ==================================  ==================================
Unit       Modules                             Areas (x0, y0, x1, y1 in um)
=========  ==================================  ==================================
ingress    ingress sides, parsers              30, 466, 300, 856 and
                                               30, 896, 300, 1,258
egress     egress sides                        3,160, 466, 3,530, 856 and
                                               3,160, 896, 3,530, 1,258
seq        sequence engine                     800, 1,170, 2,000, 1,258
writer     cell writer, buffer arbiters        900, 466, 2,300, 540
queue      queue manager                       1,500, 580, 2,900, 856 and
                                               1,500, 896, 2,900, 1,140
registers  registers, register port            2,520, 1,160, 2,700, 1,720 and
                                               2,150, 1,160, 2,520, 1,258
=========  ==================================  ==================================

The areas follow the data flow. Ingress sits at the receive ports, the
sequence engine under the port-0 pins of seq0 to seq2, the writer above
banks 1 and 2, the queue manager between the writer, egress and the
registers (its busiest neighbours, with 204, 339 and 233 nets), the registers
at the register port's gap and egress at the transmit ports. No area crosses
the band from y 856 to 896 along the channel centre line, which is kept for
the clock trunk and the clock control, and every area keeps 20 um from its
neighbours and from the macro halos for port, repair and clock buffers. Each
area holds its unit's cells at 32 to 47% of its area.

The channel as a whole is less than a fifth full (0.187 of the free core area
after synthesis of the current RTL), so global placement runs at that density
plus 0.10 and spreads the units towards their pins and macros instead of
packing them into one cluster in its middle. With ``PLACE_UNITS=1`` each
unit is fenced in its areas instead (``flow/place_units.tcl``), at the
fullest area's utilization plus 0.10, with the placement blockages lifted
while the fences hold, and every cell without a module path joins the unit
that most of its neighbours belong to (run 16). A third attempt, in commit
``7c2fd48`` and not in the flow, followed the spread placement with a fenced
second pass: a unit's registers split between its areas by position, every
other cell joining the area that takes the largest share of its fanout when
its unit takes at least nine tenths of it, cells whose cones end in several
units or in none left free, and repair inside the fenced pass undone. In
run 27 this held every unit and read -2.62 ns at ss after placement
against -2.77 ns for the spread one, but -430 ns of total negative slack
against -179 ns, and global routing on estimates began with four times the
spread placement's overflow, because the placer keeps the free cells out of
every fenced area and they crowd the gaps and the trunk band. Run 16's fences
by neighbours held every unit at -11.94 ns. The flow keeps the spread
placement. The floorplan check measures the units against their areas
(``scripts/check_floorplan.py --unit-areas``), and the miss is listed.

Read data leaves each macro after the falling edge of its clock and has the
rest of the cycle to reach its register. Each ``dout0`` and ``dout1`` pin drives
only its capture register (``rd_data``, ``lk_data``, ``read_row``, ``read_row_alt``) and the
cells between, which stand in a column just outside the halo at the pin, and
the register's output runs to the logic. The SRAM pin drivers are placed
beside their pins in the same way.


Clock tree
==========

The tree is built by ``flow/cts.tcl`` from the placed database, with its
settings in the clock tree block of ``flow/config.tcl``. Every cell is placed
by the script from the placed loads, so the tree follows the placement of the
units. Balance comes from the structure: every flop and SRAM clock pin of
``clk_core`` sits behind the same chain of stage kinds, and padding makes up
only the difference in trunk delay and wire between the parts.

Structure
---------

The ``clk_core`` port drives one ``clkbuf_16`` at its pin. The trunk runs east
along the channel centre line from there, one stage every 850 um, and each
stage is three ``clkinv_16`` in parallel on one input net and one output net.
A stretch of the trunk after an odd number of inversions feeds its parts
through a rail, three more ``clkinv_16`` beside the stage, so that every part
sees the clock the right way up. The parallel inverters are listed under
``[[allow]]`` in the sign-off configuration. A stretch after an even number of
inversions that also drives the next stage (stretch 1, from x 855 to
1,705 um) carries its parts' heads on tap buffers, a ``clkbuf_16`` for each run
of at most 12 heads within 200 um, so that the next stage's input sees six
buffer inputs instead of 64 heads. The last stretch and the rails carry their
heads directly, since nothing downstream waits on them. In run 18's trials on
run 15's placement the taps brought the latest ``clk_core`` sink on estimates
from 3.57 to 3.39 ns at ss (``make clocks`` on the tree stage). In the tree
stage's own report, with the derate, taps on every stretch and rail made it
0.38 ns later, since the rail stretches then pay a stage, and so did one
inverter a stage (0.27 ns: STA times each parallel inverter with the whole
net, but the three together still beat one), four in parallel (0.06 ns) and
a pitch of 1,100 um with three stages (0.05 ns).

The trunk routes at the default rule. In run 19 the trunk nets that carry
only stages and taps had double width and spacing on met3 and met4, and
``clk_core`` read 2.90 to 3.45 ns at ss after routing, but the part heads'
enable and test-enable nets, which run along the same row, could then not be
routed in the ECO rounds (3,541 violations after the first, ``DRT-0206`` in
the second).

The loads of each regional gate, and the loads that ``clk_core`` drives
without one (region ``ungated``), are first turned into leaves:

- a local gate is copied for each cluster of at most 12 of its flops within
  50 um, on the same enable, test enable and clock, and each copy drives its
  cluster;
- flops without a local gate get a ``clkbuf_16`` leaf buffer for each cluster
  of at most 16 within 60 um, and each SRAM clock pin a leaf buffer of its own.

The leaves of a region are then split by location into parts of at most
2,000 flops within a box of at most 400 um, half perimeter. Each part has a
head on the trunk line at its x, a copy of the regional gate on the same
enable flop (a ``clkbuf_4`` in the ungated region), and a ``clkbuf_16`` root
beside the head. The root drives one level of ``clkbuf_16`` at the centres of
the part's leaf groups, and these drive the leaves. The enable flops stay five,
and the report counts the copies under their region. A tree buffer, leaf
buffer or local gate copy whose loads see more than 0.18 ns of slew at ss gets
a sibling on the same input and gives it half of its loads by location. The
0.18 ns stands for the constraints' clock-path limit of 0.210 ns at ss with
room for the routed wires.

A part far from the trunk line, or a large one, gives its root a long net.
Where the root's loads see more than 0.18 ns at ss and the part's latest sink
lies early enough before its clock's target (the latest part of the clock
after the tree, on the tree stage's own measure), the root drives a chain of
``clkbuf_16`` feeds, one every 400 um on the way and the last at the middle of
the part, which then drives the part's tree buffers. A feed is counted at
0.35 ns, and a part takes only as many feeds as its room before the target
holds, so the feeds take the place of padding and the latest sink does not
move. A last feed still over 0.18 ns gets a sibling. A part with room for one
feed therefore has it at the part, and its root still drives the whole wire.
Where the room takes no feed, the root becomes an inverter pair: a
``clkinv_8`` in its place drives a ``clkinv_16`` placed 35% of the way along
the wire, which drives the part's tree buffers. The pair takes about as long
as the ``clkbuf_16`` it replaces, so the latest sink does not move, and each
inverter drives only its share of the wire.

Feeds spaced evenly along the wire instead, one for every 400 um after the
first and kept where their cost read from the part's latest sink fits its
room, took the pins over 0.210 ns at ss on root nets from 333 to 224 on the
tree stage's estimates with the latest sink 0.045 ns later (run 31). Each
feed cost its part 0.19 to 0.27 ns at ss, since a ``clkbuf_16`` takes about
0.2 ns at ss and the wire delay that it saves on a few hundred um is small,
so the 29 latest parts kept their wire. The routed build of that rule
(run 32) missed setup by 0.168 ns at ss, because the ECO rounds' timing
repair stopped on a net whose global route reached only one of its pins
(``RSZ-0074``) in the second and third rounds, and release 1.3 keeps release
1.2's rule. Moving a part's head and root toward the part instead (run 31,
trial t2) hung the head's input on a long stub of a trunk, rail or tap net,
which put up to 0.82 ns of slew at ss on head clock pins. The inverter
pair was first tried on release 1.2's placement (run 33, trial p1). On release
1.4's placement it took the pins over 0.210 ns at ss on the tree stage's
estimates from 571 to 270 (root-driven pins from 394 to 92) with the latest
sink unchanged (run 37).

The parts without a regional gate, the ungated region of ``clk_core`` and
every part of the other clocks, run with no traffic. Their roots, tree buffers
and leaf buffers therefore start as a ``clkbuf_4`` and grow to ``clkbuf_8`` and
``clkbuf_16`` only while their loads see more than 0.18 ns at ss, once after
the tree and once more after the balance, whose padding and trimmed leaves
change their loads. The smaller buffers are slower, and their delay replaces
padding where the part stands early. With the clocks at their rates and inputs
at 0.1, the static power of these parts on placement estimates fell from
6.95 to 4.49 mW in run 18.

The other four clocks are built the same way without regional gates, each
from a ``clkbuf_16`` at its port, with one ``clkinv_16`` a trunk stage, since
their insertion has no limit. ``clk_tx`` enters on the east edge and reaches
the interlink ingress FIFO on the west, so its trunk runs west. The trunks of
``clk_rxb`` and ``clk_cfg`` are shorter than half a stage and are left out.

Balance
-------

Each part is padded between its head and its root with ``clkbuf_2`` stages
until its latest sink reaches the latest part of its clock after the tree.
The target stays fixed, so that an overshoot drags nothing up, and the
padding goes below the head so that the trunk sees the same loads whatever the
padding. A first round counts 0.3 ns a stage, more than a ``clkbuf_2``
stage takes (0.15 to 0.19 ns at ss on the tree stage's estimates), so it pads
no part past the target, and later rounds use the delay that each part's own
stages gave. A leaf whose latest sink is then still more than
0.25 ns before the target gets stages of its own at its input. Regions
nearer the pin are therefore delayed once, at the root of each part.

The routed wires move the parts against their estimates, so the first ECO
round (``flow/eco.tcl``) balances them again on the extracted wires. A padded
part whose latest sink is more than 0.1 ns after the latest part without
padding first loses padding stages next to its root, one for each 0.3 ns
started. Then a part whose latest sink is more than 0.1 ns before the latest
part of its clock gets ``clkbuf_2`` stages before its root, at 0.2 ns a
stage rounded down. In run 17 the second step took ``clk_core`` from 0.92 ns
of skew at ss after routing to 0.39 ns with 273 stages. In run 20, without
the first step, the latest sink after routing (3.521 ns) sat behind the
padding of a part near the pin whose root net ran to the sequence table, and
the final database read 3.14 to 3.54 ns. On the same routed database the
first step took 5 stages off 5 parts and the final database read 2.95 to
3.39 ns (run 21).

Transition limit
----------------

The constraints of both modes hold every pin of the clock network to 0.210 ns
at ss (``set_max_transition -clock_path``). The figure is the 150 ps at tt
that sign-off's clocks check sets for register clock pins, scaled by about
1.45, the smallest ratio of ss to tt output transition in the Liberty tables
of the clock cells where the input slew scales between the corners as the
output does, and rounded down because the wire's share of a slew scales less.
Where an input edge scales less, a pin can be within 0.210 ns at ss and over
150 ps at tt, so the check judges tt against 150 ps directly. The flow builds leaves,
local gate copies, padding, taps, feeds and tree buffers to 0.18 ns at ss on
placement estimates.

Parallel drivers
~~~~~~~~~~~~~~~~

The timer gives each of several cells that drive one net the whole load of
that net, so on the trunk and rail nets of ``clk_core``, three ``clkinv_16``
in parallel, it gives the loads the edge of one inverter alone. The pins of
every clock network net with more than one driving pin are therefore judged by
circuit simulation, and every other pin by the timer. The nets are found by
that rule. In releases 1.2 and 1.3 they are the four trunk nets and the two
rails of ``clk_core`` (165 pins).

``scripts/clock_report.tcl`` hands these nets to ``scripts/clock_spice.py``,
which simulates them with ngspice as one circuit together with the port
buffer's net that feeds them, so that the input edge of every stage is
simulated. Only the port buffer's input is a ramp, with the timer's slew at
that pin. The circuit has the kit's transistor netlists of the cells and its
device models, read from the PDK, at the section, supply and temperature of
each Liberty corner (ss at 1.60 V and 100 C, tt at 1.80 V and 25 C, ff at
1.95 V and -40 C), each net's RC network from the corner's SPEF (coupling
capacitors to ground), the drivers and the buffer and inverter loads at
transistor level, and the other loads as their Liberty pin capacitance. On an
unrouted database the flow's wire estimates are written to a SPEF first.
The ramp rises at 0.1 ns and falls at 5.1 ns, and both edges are read at
every pin between the Liberty thresholds (20% and 80%), each against the
timer's figure for the same edge.
A missing tool, model, netlist or parasitic, a failed simulation, a pin that
does not cross both thresholds and a pin without a simulated slew each fail
the check.

The cell netlists carry no layout parasitics, so they switch faster than the
Liberty tables. The same setup is therefore run on single-driver clock nets of
every class at each corner, with the driver's input ramp taken from the timer,
and the figure used on a parallel net is the simulated slew times the largest
ratio of the timer's slew to the simulated slew seen there, never less than
one. The method is then never kinder than the timer except where drivers are
in parallel. Ratios at the loads of 83 single-driver nets of release 1.2
(min / mean / max; the trunk and rail classes are the single-inverter stages
of the other clocks):

==========  ====  ======================  ======================  ======================
Class       Nets  ss                      tt                      ff
==========  ====  ======================  ======================  ======================
port        5     1.349 / 1.521 / 1.727   1.462 / 1.663 / 1.916   1.502 / 1.779 / 2.107
trunk       4     1.138 / 1.399 / 1.656   1.175 / 1.470 / 1.755   1.220 / 1.526 / 1.790
rail        3     1.307 / 1.363 / 1.486   1.317 / 1.442 / 1.626   1.302 / 1.490 / 1.725
tap         6     1.308 / 1.419 / 1.530   1.421 / 1.551 / 1.670   1.413 / 1.616 / 1.757
head        8     1.303 / 1.360 / 1.456   1.237 / 1.363 / 1.585   1.231 / 1.365 / 1.631
padding     8     1.187 / 1.297 / 1.552   1.218 / 1.343 / 1.618   1.273 / 1.399 / 1.692
root        8     1.204 / 1.393 / 1.656   1.281 / 1.532 / 1.812   1.320 / 1.621 / 1.926
feed        8     1.292 / 1.479 / 1.740   1.461 / 1.640 / 1.878   1.557 / 1.744 / 1.978
tree        8     1.113 / 1.362 / 1.796   1.176 / 1.543 / 1.917   1.344 / 1.647 / 1.961
leaf        8     1.128 / 1.296 / 1.769   1.166 / 1.376 / 1.805   1.178 / 1.504 / 1.881
local gate  8     1.186 / 1.230 / 1.472   1.248 / 1.296 / 1.495   1.287 / 1.322 / 1.521
other       8     1.404 / 1.524 / 1.734   1.498 / 1.663 / 1.837   1.541 / 1.758 / 1.997
factor            1.796                   1.917                   2.107
==========  ====  ======================  ======================  ======================

A class of up to ten nets is taken whole, and a larger one gives the four
nets with the highest slew at a load and four spread over the rest. The
simulation depends only on the corner, so its result is kept in the build's
reports folder, keyed by the content of the database, the SPEF and the
script, and the shift mode reads it back.

On release 1.2's final database the parallel nets read, in ps (timer,
simulation, calibrated figure):

========================  =====  =====================  =====================  =====================
Net                       Loads  ss                     tt                     ff
========================  =====  =====================  =====================  =====================
``clk_core_trunk_0``      6      424.4 / 151.2 / 271.5  283.1 / 92.7 / 177.6   212.2 / 68.7 / 144.8
``clk_core_trunk_1``      9      405.2 / 151.3 / 271.7  265.7 / 100.3 / 192.2  195.6 / 71.3 / 150.2
``clk_core_rail_0``       33     418.9 / 209.3 / 375.9  297.9 / 155.7 / 298.5  226.3 / 119.6 / 252.0
``clk_core_trunk_2``      6      465.8 / 171.3 / 307.6  306.8 / 109.4 / 209.8  228.4 / 77.8 / 164.0
``clk_core_trunk_3``      44     445.7 / 201.8 / 362.4  319.4 / 148.4 / 284.4  249.6 / 115.7 / 243.7
``clk_core_rail_2``       49     470.7 / 187.2 / 336.2  322.1 / 132.2 / 253.4  245.3 / 100.4 / 211.4
========================  =====  =====================  =====================  =====================

The parallel nets miss both limits at every corner by this measure too. The
rails, with up to 49 heads along 900 um, are the worst even before
calibration (209 ps at ss). At ss the calibrated figure at the inverters'
own outputs lies above the timer's, so 467 pins of release 1.2 are over
0.210 ns as judged, against 457 by the timer alone.

What stays over
~~~~~~~~~~~~~~~

Three kinds of net stay over the limit, and every fix found costs insertion
that the 3.5 ns target does not have:

- the trunk nets and rails of ``clk_core`` (above), and the port buffer's
  net before them, which carries the inputs of the first stage's three
  inverters (0.124 pF) and reads 0.211 ns at ss by the timer in release 1.5;
- the feed nets, most of them the second inverters of pairs on the longest
  root wires, which drive 65% of the wire and the tree buffers (70 pins in
  release 1.5, up to 511.7 ps);
- the root nets of parts whose one feed stands at the part, and of a few
  pairs (16 pins in release 1.5).

Run 26 tried the alternatives on run 24's placement. A trunk of single
inverters at a pitch that meets the limit, with its heads on taps, put the
latest sink after the tree at 4.30 to 4.47 ns on estimates with the 5% derate
of the tree stage's own report, and an express
line of single inverters with no loads to two or three zones of the channel
at 4.42 to 4.45 ns. Rails and last stretch split into single inverters, each
with a third of the heads, lost the timer's credit for parallel drivers and
read 3.64 ns after the tree and 3.79 ns after the leaves, against 3.52 and
3.56 ns for the tree that the flow keeps, all with the derate. Run 31 placed
the root feeds along the wire and measured their cost (above).

The sign-off command's electrical check reads the slew limits of the
constraints through the timer, which keeps the clock-path limit but does not
apply it to clock network pins, so the project's own ``clock_slew`` check is
the only one that judges the limit, and ``make signoff`` fails where a pin
is over. The README lists the pins over under its known issues.

Latency budget
--------------

The budget is computed by ``scripts/clock_budget.py`` from the ss and tt
Liberty tables, with each stage's input slew taken from the stage before and
each stage's load read from the tree stage's database (``5_1_cts_tree.odb``)
under the flow's wire estimate. It picks four parts by rule, the east-most
part without padding, the part with the longest root wire, the part with the
sinks farthest south of the trunk line and the latest part on a tap, walks
each to its latest sink, and compares every stage with STA on the same
database. Its tables are in the clock tree budget document
(``doc/clock_budget.rst``), generated from the tree stage of release 1.3,
which is the same database as release 1.2's (run 29). The four paths' totals
agree with STA within 10 ps and every stage within 17 ps. For the east-most
part at ss, without derate:

=================  ===================================  =========  ===========
Stage              Cells                                Load, pF   Delay, ns
=================  ===================================  =========  ===========
port               ``clkbuf_16`` at the pin             0.127      0.39
trunk              four stages of three ``clkinv_16``   0.37-0.42  1.21
head               regional gate copy ``sdlclkp_4``     0.009      0.42
tree               root ``clkbuf_16``, one level        0.15       0.76
leaf               local gate copy                      0.025      0.40
total                                                              3.19
with 5% derate                                                     3.35
=================  ===================================  =========  ===========

The south part (3.39 ns, with two feeds and four padding stages) and the
latest part on a tap (3.37 ns) are over the 3.3 ns that the tree stage aims
for on estimates and within 3.5 ns, and the part with the longest root wire
(863 um from the root to the middle of its tree buffers, 1,074 um of net, no
feed) reads 3.26 ns. On the whole tree stage's database ``make clocks`` reads
3.030 to 3.388 ns at ss without the derate (3.557 ns derated), so the 3.3 ns
aim is missed as in release 1.1, and the ECO rounds' balance on the extracted
wires decides the final figure. The specification's 3.5 ns is judged without
the derate, as the tree's own latency.

STA times each parallel inverter of a trunk stage with the whole net and
puts only the load-dependent part of their delays in parallel, so a stage
takes 0.28 to 0.32 ns and the slew at its loads is that of one inverter
alone, 0.38 to 0.46 ns at ss. The budget document gives a trunk of single
``clkinv_16`` within the limit at a pitch of at most 660 um, at 0.426 ns a
millimetre against 0.355 ns, which puts its east-most head 0.155 ns later
with nothing hung on the trunk. Run 26's trials, which hang the heads on
such a trunk through taps and rails, put the latest sink 0.8 to 1.0 ns
later.

Enables
-------

The enable of a regional gate is launched by its flop on the ungated branch
at leaf latency and is captured by each copy of the gate at the next rising
edge at that copy, a trunk delay after the pin. The enable flops sit behind
the padded ungated parts, so the path loses up to about 2.7 ns of the period
to the clock, and it meets setup with no exception. The report gives each
region's worst enable slack over its copies.

Checks
------

``make clocks`` reports, one corner and mode a session, each region's sinks, the
delay of each stage along its latest sink's path (trunk, head, padding, tree,
leaf), its insertion range without derate and its latest insertion with the
constraints' 5% late derate, its skew, the padding stages of each clock, the
other clocks' insertion and skew, each region's worst enable slack, and the
worst slew on the clock network with the pins over the limit by driving cell
and stage. ``DATABASE`` selects the checkpoint (the final database by
default, or ``5_1_cts.odb`` on placement estimates). Corners without a SPEF
from the flow are extracted in the report's own session. Insertion is judged
without the derate. The target fails when one of these limits is missed:

=============================================  ==========  ==============
Check                                          Limit       Corners
=============================================  ==========  ==============
``clk_core`` insertion, every flop and SRAM    3.5 ns      ss
``clk_core`` skew across all regions           0.6 ns      ss, tt, ff
skew of ``clk_rxa``, ``clk_rxb``, ``clk_tx``,  0.5 ns      ss, tt, ff
``clk_cfg``
setup slack of each regional gate's enable     0 ns        ss, tt, ff
slew at every pin of the clock network, func   0.210 ns    ss, tt, ff
and shift, against the constraints' limit
slew at every pin of the clock network, func   150 ps      tt
and shift
=============================================  ==========  ==============

The stage budget above is reported at ss, and a stage over it is noted
without failing the target. The pins of the slew rows are found by walking
each clock's network from its port through every stage cell to the register
and SRAM clock pins, and the limit is read back from the timer for each clock;
a missing limit fails. The pins of nets with parallel drivers are judged by
the calibrated simulation, every other pin by the timer. The shift mode is read for the slew rows only. The own
checks run the report twice: ``clock_tree`` judges the first four rows, which
are the specification's clock targets (``CLOCK_LIMITS=targets``), and
``clock_slew`` the last two (``CLOCK_LIMITS=slew``). ``make clocks`` alone
judges all six.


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

The shift clocks share one waveform, but their trees reach the domains up to
about 4 ns apart. A path from one clock to another ends at a functional input,
which takes no shifted bit while ``scan_en`` is 1, so the shift constraints
bound such paths by one shift period (40 ns) without a hold check, as the
functional constraints bound their crossings. Paths into scan inputs stay
within one clock and are timed for setup and hold. ``tests/scan/scan_timing.tcl``
traces every chain on the final database and fails when a scan input after the
first flop of a chain has no timed hold path or misses setup or hold at either
corner.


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
Minimum frames (2 cells, 2 copies) give 3 x 6 / 52.5, or 0.34. The sequence table takes a read on both ports for each lookup, a
read on port 0 for a sweep, and a write-back on port 0 for each writing
operation. An HSR ring frame needs two reads and a write and an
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

Sequence window and skew
------------------------

The window is sized from the skew between the two copies of a frame that the
block must tolerate. A port carries at most one frame every 672 ns (52.5 core
cycles), and each ring keeps the order of one source's frames. Let the late
copy of number n start S after the early copy, and let both be L long. On the
early ring, frame n is followed by 192 ns of preamble, FCS and gap, every later
number takes at least 672 ns of line time, and a frame ends at least 480 ns
after it starts. Frame n + k therefore ends at least L + k x 672 ns after the
early copy of n starts, while the late copy ends S + L after that start and is
checked earlier still. The number can thus be at most S / 672 ns below the
newest at the late copy's check and at its commit, and a window of W numbers
tolerates a skew of (W - 1) x 672 ns.

The entry keeps 36 bits for the two windows (96 bits less 39 address bits, the
alternative bit, 16 bits of newest number, the valid bit and 3 bits of age), so
W is 18 and the tolerated skew is 17 x 672 ns = 11,424 ns. The two lanes'
crossing and arbitration differ by a few core cycles, well inside the 672 ns
that a distance of 18 would need. The skew covers a difference of 63 nodes
between the two ring paths when each node forwards within the specification's
14 cycles (63 x 179.2 ns = 11.3 us). A copy held behind a maximum-size frame at
another node is delayed by up to 12.3 us and can fall outside the window. It is
then removed as old, and is lost to the interlink only when its twin was bad.
At the reset values (``SWEEP_INTERVAL`` of 1,024, ``MAX_AGE`` of 4) a sweep
round is 512 x 1,024 x 12.8 ns, about 6.7 ms, and an idle source ages out after
27 to 34 ms.

Plain interlink frames of every source behind the interlink take their numbers
from one counter (``IL_SEQ``). A source that sends rarely can see the counter
advance by more than 32,767 between two of its frames, which takes 22 ms of
minimum frames from other sources. The other nodes then take its frame as
older than the window and discard it until its entry ages out. This remains
open, because a fix needs numbers per source behind the interlink.

Sequence table capacity
-----------------------

A source is dropped while both of its candidates hold other sources. With N
sources held in the 512 entries, a new source finds both held with a
probability of about (N / 512)^2, against N / 512 with a single candidate. The
figures below assume that the hashes spread sources evenly. The last column
is the expected number of sources left without an entry once N have arrived
one after another, about N^3 / (3 x 512^2).

=============  ==============  ===============  =================
Sources held   Two candidates  One candidate    Sources blocked
=============  ==============  ===============  =================
32             0.4%            6.3%             0.04
64             1.6%            12.5%            0.33
128            6.3%            25%              2.7
=============  ==============  ===============  =================

The table therefore serves up to about 32 active sources with a blocked source
in about one network of 25, and 64 with one in four. Every node uses the same
hashes, so a blocked source is blocked at every node and recovers only when one
of its holders stops sending for an ageing period. A network with more sources
needs more candidates per source or a larger table.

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
Port 1 of ``seq0`` to ``seq2`` has the same budget. Its ``dout1`` is captured
in ``read_row_alt``, in the rows between the macros' north edge and the core
edge, and ``addr1`` and ``csb1`` are driven like the port 0 pins.


Directed tests
==============

The top-level testbench (``tb/phoebe_ddq_tb.sv``) drives only the ports and
the register port, and its runs are listed in ``design.json``. Most of its
tests load a behaviour with traffic. Two directed tests build states that
ordinary traffic does not reach:

===============  ==============================================================
Test             Asserts
===============  ==============================================================
``idle_wake``    A one-word frame followed one idle word later by a 60-byte HSR
                 frame on ring A is sent once after every regional gate has
                 closed and once while a frame on the disabled ring B holds the
                 gates open, at four offsets of ``clk_rxa`` against
                 ``clk_core``. After the idle period the HSR frame's first
                 word on port B leaves one ``clk_tx`` cycle later at three or
                 four offsets, and at the same time at the others.
``walk_full``    After ``rst_core_n``, four copies over the limit of port B, two
                 long bad frames, short bad frames and five ``rst_tx_n`` pulses
                 against held copies load the release walk with long and short
                 jobs. Every cell and descriptor returns (``STATUS``) and later
                 traffic is delivered.
===============  ==============================================================

Both tests rely on properties that the specification leaves free.
``idle_wake`` relies on a closed gate delaying the first ingress read by
exactly one core cycle, and on a lane taking no frame before its previous
frame is closed, which passes that delay on to the frame behind a one-word
frame. A longer first frame would catch up before its check, so the delay
would not reach the port. ``walk_full`` was written for a walk that took its
jobs in arrival order and filled all 16 slots. With the walk taking the
shortest job first it still checks that every cell returns, but it no longer
fills the slots.


Model checking
==============

The duplicate-discard protocol and the engine pipeline were checked with two
Murphi models before the RTL was written (``make model``, described in
*Phoebe-DDQ models*), and again before the change to two candidate indices.
The message model holds the three lanes, the engine, the frame records, the
descriptor lists, the cell counts and the egresses, and treats every message
that a record does not expect as an error. It checks that a linked copy is in
exactly one list, that a cell is freed only when no live copy counts it, that
the interlink receives each number at most once and every deliverable number
exactly once, that a lane's copies leave in link order, and that every state
can return to an empty store. It explores 549,564 states in 45 s. Without the
per-lane collision bit it fails the delivery check: a check collides, the
holder ages out, and the commit marks a number that no copy delivered.

The pipeline model runs the engine cycle by cycle, with both candidate reads,
both bypasses at each candidate, the write-back stall and the collision bits,
against a reference that applies each operation alone. Three sources use two
indices: two share both candidates, and the third has them swapped and the
first one's stored address bits, so that a match that ignored the alternative
bit would find the wrong source. Each index starts empty or held and due to
age out, and the sweep starts at either index. It explores 2,154,775 states in
84 s. Each bypass, the bypasses at the alternative candidate, the write-back
stall and the alternative bit in the match, when removed, gives a
counterexample. The engine's unit bench (``tb/unit/run_seq_engine.sh``) must
see operations on one index at every spacing from one to five cycles, a write
at a lookup's alternative index one, two, four and five cycles before it, a
sweep at an alternative index, an insertion at an alternative index and a
commit held back by its lane's collision bit, and compares every result with
a reference table.

Writing the models fixed these rules, which the sections above follow. A copy
that dies while still undecided releases every cell left since its frame's
first halfword. A frame cut short for want of a cell is committed as bad. A
plain ring frame or an interlink frame that ends bad is not linked. The cell
limit is compared only at link time, so a cut-through copy can take its port
one frame over it. A pending copy at the head of the interlink list holds the
copies behind it until its commit, and ring lists never hold one. An entry
that ages out can let a late copy of an old number reach the interlink a
second time, and a number older than the window is never delivered. Both are
accepted outcomes. A frame dropped for a collision at its check marks nothing
at its commit.

To stay within five minutes the models use frames of one cell, one frame on
each lane, a window of one number in the message model and a window of two in
the pipeline model, and few pairs of source and number. The message model has
one table index, which stands for both candidates of its sources, so a
collision there means that both are held. They leave out sequence number wrap,
the table clear after a reset, single-domain resets and cut-through timing,
which the testbench covers.


RTL freeze
==========

The RTL is frozen at commit ``798a2cc``, the change that keeps an idle block to
the seq region and gates the FIFO words. A later change to ``rtl/`` needs a
reason from a report, a review finding or a failing test, and the commit that
makes it names that reason. Changes to the flow, constraints, testbench and
scripts are not covered by the freeze.

Changes after the freeze:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Change
     - Reason
   * - The cell writer registers its bank and link writes, which reach the
       macros a cycle after the grant, and resolves its lane order with fixed
       indices. The buffer's bank and link arbiters do the same.
     - Run 08 missed setup by 7.46 ns after placement and 0.92 ns routed on
       paths of 40 to 50 cells from the writer's lane choice through the bank
       arbiters to ``addr0`` of the banks and to the egress read state.
   * - Each egress registers the writer's progress counts on arrival, keeps
       its read limit in a register formed from the next state, and forms
       both of its in-flight counts before the grant selects one.
     - The same run, on the egress endpoints ``inflight`` and the word
       counters (``rd_addr``, ``rd_bank``). With the writer taken off the
       path, run 08's placement still gave -3.06 ns from an egress's lane
       flop through its read request to ``addr0`` of bank 0.
   * - The queue manager chooses the head to load from flops alone and lets
       an event on the same list cancel the load. The walk room for a new
       frame is summed as one expression.
     - Run 08's placement, with the writer's paths left out, gave -1.47 ns
       from the event lane through the head load multiplexers to
       ``head_first_cell`` and -1.62 ns through the chained sums to
       ``room_ok``.
   * - A limit check adds the copy linked in the previous cycle and the
       current leave to the port's registered usage.
     - Review finding: two lanes that link to one port in consecutive cycles
       could take it one copy over a limit.
   * - ``NO_BUFFER`` counts each copy that finds no descriptor.
     - Review finding: both copies of a frame dropped at one decision counted
       once, against the register map.
   * - The sequence engine reads a source's alternative index on port 1 of
       ``seq0`` to ``seq2`` in the cycle that port 0 reads its primary, and
       inserts a source at the alternative when the primary holds another.
       The entry keeps ``sa[47:9]`` and an alternative bit. The table wrapper
       gains the read port (``READ_PORT``).
     - Review case and failing test: a second source on a live entry's index
       lost every frame (``tests/hash_pair/run.sh``, 0 of 3 sent).
   * - The window holds 18 numbers in place of 14.
     - Review case and failing test: a good copy 14 numbers behind its bad
       twin was discarded (``tests/late_copy/run.sh``).
   * - The commit of a frame whose check collided marks nothing, and a commit
       that finds both candidates held after a passing check is counted in
       ``COLLISION``.
     - Review findings: a collided frame marked its number when the holder
       aged out before its end, and a frame could be lost to the interlink
       with no count.
   * - The read data held for the ``clk_cfg`` side (``ack_data`` in
       ``ddq_registers``) has no reset and is loaded with every access.
     - Failing test: a read that the core performed just before
       ``rst_core_n`` was acknowledged within the 3 ``clk_cfg`` cycles that
       the interface allows, but the reset had already cleared its data, so
       ``cfg_rdata`` was 0 (``tests/resets/run.sh``, checks
       ``alone_rst_core_n`` and ``sweep_register_rst_core_n``).
   * - An egress counts ``TX_FRAMES`` when its transmit side reports a last
       word sent (a toggle back to the core), not when the last word enters
       the egress FIFO. A copy whose words are all in the FIFO when
       ``rst_tx_n`` is seen is counted in ``TX_ABORT``, as is one cut by an
       underrun after its last word was written. The egress region stays
       awake until every such copy has been reported.
     - Failing test: a copy cut by ``rst_tx_n`` after its last word had
       entered the FIFO was counted in ``TX_FRAMES`` and not in
       ``TX_ABORT`` (``tests/resets/run.sh``, check
       ``sweep_egress_rst_tx_n``).
   * - The descriptor free map prefetches 8 descriptors in place of 4.
     - Failing test: after a core reset the frames of all three lanes ended
       together. Three decisions that each linked two copies came in
       consecutive cycles, the prefetch held one descriptor for the third
       while 57 were free, and the interlink frame lost its copy to B and
       counted ``NO_BUFFER`` (``tests/resets/run.sh``, check
       ``sweep_ingress_all``).
   * - A limit check sums the registered usage, the cells of the copy
       linked in the previous cycle (``link_cells``, registered with the
       decision) and the frame's cells, compares the sum for each number of
       cells the current leave can add, and lets the leave select the
       result. The descriptor free map forms its next queue, count and free
       count for each pop count, and the link decision selects one. Every
       port keeps its cycle behaviour.
     - Run 09 missed setup at ss by 10.56 ns after placement and 6.40 ns
       after the clock tree and global routing, on paths of about 60 cells
       from the writer's leave flops (``leave_lane``) through the limit
       adders, the link decision and the descriptor choice to the free map's
       queue and map (``u_queue.u_desc_map.queue``). After synthesis, with
       no wire load, the worst path into the queue manager went from 55
       cells and 15.73 ns (from ``leave_lane``) to 50 cells and 12.98 ns
       (from ``choice_check``, through the frame's cell count and the
       limit adder to ``u_queue.u_desc_map.map``), still 0.74 ns short.
   * - The limit compares are formed for every lane that the event choice
       can take, and the choice selects one result. The descriptor map takes
       the previous decision's links in the cycle after it (the pop count
       comes from ``link_ok``) and offers the decision the two heads behind
       them. The interlink descriptor that a close unlinks is registered
       with the decision, also one-hot, so the pointer reads behind it
       start from flops. The port usage update selects among sums formed
       from flops. In the sequence engine the forward flags are registered
       after the candidate choice in place of four equalities and the c3
       alternative bit. No port changes its cycle behaviour; the free
       descriptor count reads one cycle later.
     - Run 10 missed setup at ss by 3.77 ns after the clock tree and global
       routing, with 837 of 1,199 failing endpoints in the queue manager:
       from the close choice through the frame's cell count, the limit
       adders and the link decision to the descriptor map (``map``,
       ``queue``, ``free_count``), and from ``ev_lane`` through the
       interlink descriptor and the pointer arrays to the pointer gate
       enables (-3.77 ns, 128 gates) and the pointer fields (-1.02 ns, 585
       flops). The sequence engine's c3 entry missed by 2.82 ns from the
       c3 alternative bit, and the port usage by 2.53 ns from the writer's
       ``leave_lane``.
   * - A transmit reset counts every copy whose last word is in the egress
       FIFO and not yet sent, except the copy in service, which its abort
       counts. The counts are owed and given one a cycle, and the egress
       region stays awake until they are given. The core's abort of a copy
       is not counted once the copy has been reported sent.
     - Failing tests: a copy cut by ``rst_tx_n`` with its last word in the
       FIFO was counted twice in ``TX_ABORT``, once as cut and once as
       aborted (``tests/resets/run.sh``, check ``sweep_egress_rst_tx_n``, 8
       and 11 of 192 episodes). The egress unit bench then showed a copy
       already counted in ``TX_FRAMES`` that a reset also counted in
       ``TX_ABORT``, and two unsent copies of 18 bytes that a reset counted
       once.
   * - An egress takes the lane's progress as the frame's length in the
       cycle that ``svc_complete`` rises, and a complete copy takes its read
       limit from that length.
     - Failing test: a cut-through ring copy whose frame completed while it
       was read lost its read limit, waited for every cell's link entry, ran
       its egress FIFO dry at a cell boundary and was ended with ``tuser``
       (``tb/unit/run_egress.sh``, the two cut-through copies that complete
       while read and after the take).
   * - A stripped copy of 9 halfwords ends with ``tlast`` on halfword 5 and
       drops halfwords 6 to 8, and a copy leaves service only once its word
       queue and reads in flight are drained.
     - Failing test: the interlink copy of an 18-byte HSR frame left as
       14 bytes with its sequence halfword last (bench run
       ``prp,pool_dry,hsr_shortest``, test ``hsr_shortest``).
   * - A transmit side that ``rst_core_n`` finds with a word held by
       ``tready`` owes the end of the frame and sends it once the slot frees,
       after the release too, without a skip or an abort report, and a held
       last word is not reported sent.
     - Failing test: after ``rst_core_n`` ended a copy to port B held by
       ``tready``, the first of the next three copies to port B was lost
       without a count (bench run
       ``backpressure,tx_reset_held,core_reset_held``, test
       ``core_reset_held``).
   * - The release walk keeps its jobs in 16 slots, walks the one with the
       fewest cells left and hands a longer job back after each cell, and
       drops a job of no cells before it takes a slot. A ring frame's check
       gives back its reservation whether or not it pushes a job, an
       interlink frame reserves only its close, and an egress abort is taken
       only while at most one job waits.
     - Failing test: short ring frames at line rate behind long bad frames
       that ended on all three lanes at once were cut at the receive side
       (``RX_DROP_A``) while the walk queue held every lane closed (bench
       run ``duplicates,walk_backlog``, test ``walk_backlog``).
   * - Lanes without a spare cell are refilled in turn, and a write lane that
       waits four cycles for a cell truncates its frame as finding none.
     - Failing test: with the cell pool dry, the ring lanes took every cell
       that came back and the interlink lane waited at its cell boundary
       until its receive FIFO overflowed (``RX_DROP_I``; bench run
       ``prp,pool_dry,hsr_shortest``, test ``pool_dry``).
   * - A ring write side sees the core reset as a release level that the
       core holds from its reset until the write side answers, and the core
       keeps the lane in reset until the answer shows the write side running
       again.
     - Failing test: ``rst_core_n`` while ``clk_rxa`` was stopped sent the
       ring FIFO's old words to the interlink as a good frame (bench run
       ``reset_all,break_core_reset``, test ``break_core_reset``).
   * - The ingress marks every word that it adds to close a frame
       (``out_abort``), and one added for want of FIFO room is stored as bad
       without last. The parser takes no tag and no sequence check from such
       a word.
     - Failing test: a ring B frame cut just before its sequence word was
       checked with number 0 and counted in ``DISCARD_B`` (bench run
       ``resets,cut_before_sequence``, test ``cut_before_sequence``).
   * - The held register request (``req_write``, ``req_address``,
       ``req_data``) has no reset and loads only outside ``rst_cfg_n``.
     - Check at the cause (``tests/cfg_capture/run.sh``): ``rst_cfg_n``
       cleared these flops asynchronously while the core could be taking
       them into a setting, which can leave a setting with some bits 0.
   * - At the end of an interval the sweep interval counter waits until the
       last sweep has issued, and the next sweep falls due in the cycle
       after. No sweep is skipped. The change is an ECO on release 1.5's
       layout: ``rtl/`` keeps the frozen counter, and the patch in ``eco/``
       carries the change and the ``sweep_pace`` run.
     - Failing test: at a ``SWEEP_INTERVAL`` of 2 the lookups of an HSR pair
       left the sweep at one visit every fourth cycle with no lookup after
       them, and at ``MAX_AGE`` 4 a bad copy 80 us after its pair still
       found the entry (bench run ``registers,sweep_pace``, test
       ``sweep_pace``, 8 of 13 pairs).
