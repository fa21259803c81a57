Models
======

The duplicate-discard protocol and the sequence engine pipeline are checked with two
Murphi models under ``model/murphi``, run by ``make model`` through ``run.sh`` with rumur.
A frame-level reference model in Python, ``model/ddq_model.py``, gives the expected
output frames and counters for the testbench.

Message model
-------------

``ddq_messages.m`` holds the three receive lanes, the engine, the queue manager's frame
records, the copy descriptors with their doubly linked lists per egress port, the cell
counts and free map, and the three egresses. The engine op and the queue manager's
handling of its result are one step, because results are taken in engine order and the
pipeline model shows that the engine behaves as if ops were applied one at a time.

Each frame is stored in one cell, which the writer holds until the last word and then
leaves. Lane A sends an HSR frame, lane B an HSR or a PRP frame, and the interlink a
plain frame. A ring frame picks its source and number from (0, 0), (0, 1) and (1, 0),
so that two copies of one number, a returning interlink frame, a newer number, a number
older than the window and a collision on the one table index can all occur. The index
stands for both candidates of a source, so a collision there means that both are held.
The engine keeps a collision bit per ring lane, set by a check that collides and read by
the lane's commit, which then marks nothing. Any frame may end bad. The sweep may visit the index at any time and ages an entry out on its
second visit without a new number. The interlink egress may abort its copy at any time.
Two cells, a descriptor limit of 2 and a cell limit of 3 per port make the limit drop
and the no-buffer case reachable.

A message that a record does not expect is an error: a check result for a frame that is
not an HSR ring frame or was already checked, a commit without its check, a copy still
provisional at the commit, a link of a copy that is not provisional, and a release of a
free cell or a cell with count 0.

.. list-table::
   :header-rows: 1

   * - Check
     - How
   * - ownership
     - a linked copy is reachable in exactly one list of its own port, list ends are
       consistent, ring lists hold no pending copy, a cell is freed only when no live
       copy counts it and the writer does not hold it
   * - data
     - the interlink receives a number at most once, and once the model is quiescent it
       has received every number that a good ring copy marked exactly once, unless a
       copy of that number was dropped for a limit or for no buffer or was older than the
       window, or its source was aged out. A collision excuses nothing, because a
       collided copy marks nothing.
   * - order
     - copies from one lane leave a port in the order they were linked
   * - deadlock
     - from every state a state is reachable in which every frame is closed, every copy
       has left or died and every cell is free (liveness), and a pending copy never
       outlives its frame's commit

Pipeline model
--------------

``ddq_seq_pipeline.m`` is the engine cycle by cycle: the request register (c0), the
reads of both candidates (c1), the compare, candidate choice and update (c2) and the
write-back at the chosen index (c3), the three macros as one table of two indices, both
read rows and the per-lane collision bits. Three sources share the two indices. Sources 0
and 1 have index 0 as primary and index 1 as alternative, and source 2 has them swapped
and the stored address bits of source 1, so an entry is told apart only by its
alternative bit. A ghost owner field, which the design does not store, checks that a
match finds the requesting source. Each index starts empty or held by one source and due
to age out at its next visit, and the sweep starts at either index. Lane A raises up to
two ops (CHECK, COMMIT), lane B one (CHECK, COMMIT, COMMIT_I), and the sweep one visit, at
any cycle. Lanes are served round robin ahead of the sweep. The stalls and bypasses are
exactly those of the specification: no read issues in a cycle whose c3 holds a writing
op, a read row takes the write-back that lands after its read when the indices match,
and at c2 each candidate takes the new entry of the writing op in c3 when its index is
that op's chosen one.

A reference table applies each op at issue, one at a time in issue order. Every op's
result at c2 must equal the reference's, the table must equal the reference whenever
the pipeline is empty, a source must never hold both of its candidates, the port must
never take a read and a write in one cycle, and from every state the pipeline must be
able to issue every request and drain.

Results
-------

Both models are run by ``model/murphi/run.sh`` on two threads. It also builds the
pipeline model five more times with one bypass, the bypasses at the alternative
candidate, the stall or the alternative bit of the match removed, and the message model
once without the collision bit, and fails unless each gives its counterexample.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
   * - ddq_messages
     - 549,564
     - 2,358,646
     - 45 s
   * - ddq_seq_pipeline
     - 2,154,775
     - 4,184,145
     - 84 s

The whole script, with the six runs that must fail, takes about 230 s.

.. list-table::
   :header-rows: 1

   * - Change
     - Counterexample
   * - no forward of the previous result
     - COMMIT then CHECK of the same number on the other ring in the next cycle. The
       check reads the empty entry, reports not seen and asks for a second pending
       interlink copy.
   * - no forward of the previous write-back
     - COMMIT, then the CHECK two cycles later. The check's read is latched before the
       write-back and the commit has left c3, so the check again reports not seen.
   * - no write-back stall
     - COMMIT, then a CHECK that issues three cycles later, in the commit's write-back
       cycle. The port takes a read and a write at one edge.
   * - no forward at the alternative candidate
     - Index 1 holds source 1 at its alternative. A COMMIT of source 0 inserts at index 0,
       and a CHECK of source 2 (alternative 0) follows in the next cycle. It reads index 0
       as free, reports no collision and asks for a pending interlink copy.
   * - match without the alternative bit
     - Index 1 holds source 1 at its alternative. A CHECK of source 2, whose primary is
       index 1, takes source 1's entry as its own.
   * - no collision bit (message model)
     - A ring B check collides with the entry of source 0, the sweep ages source 0 out, and
       the commit marks the number, which is then never delivered to the interlink.
   * - provisional copy dies without a release
     - a frame whose copies are still undecided when its cell is left, then dropped. The
       cell keeps its count for ever and the liveness check fails.

Each counterexample is a directed test, described in ``model/murphi/cases.txt``.

Rules found
-----------

Writing the models required these decisions, which the specification follows:

- A copy that dies while still undecided releases every cell that the writer has left
  since the frame's first halfword, because those leaves counted it.
- A frame truncated for no free cell is committed as bad, so it marks nothing. Otherwise
  its number is marked seen, the good copy from the other ring is not delivered, and the
  interlink receives only the truncated copy with tuser.
- A plain ring frame or an interlink frame that ends bad is not linked at all.
- The cell limit is compared at link time with the cells counted then. A ring copy
  linked at the check can take its port up to one maximum frame (48 cells) over the
  limit before its frame completes.
- A pending copy at the head of the interlink list holds the copies behind it until its
  commit. Ring lists never hold a pending copy.
- Ageing out an entry can let a late copy of an old number reach the interlink a second
  time, and a number older than the window is never delivered. Both are accepted
  outcomes, not errors.
- A frame dropped for a collision at its check marks nothing at its commit, even when
  the holder has aged out in between.
- Forwarding at c2 must compare every candidate of the op with the index that the op
  ahead chose, since a source's alternative can be another source's primary.

What the models leave out
-------------------------

The first versions, with two cells per frame, two frames on lane A and a window of two
numbers, ran past five minutes (more than 18 million states) and were cut down. The
message model therefore leaves out frames of more than one cell (a copy reading part of
a frame when it dies), two frames on one lane (order within a lane is checked only
through the list structure), plain ring frames, a PRP frame on lane A, transmit aborts
on the ring ports, and the interlink frame's choice of number. Its window holds one
number, so in-window older numbers are covered only by the pipeline model. The pipeline
model leaves out CHECK_COMMIT and bad ops, which use the same write path as COMMIT, and
takes source and number from (0, 0), (0, 1), (1, 0) and (2, 0) only, with a window of two
numbers. Neither model covers sequence number wrap, the
table clear after reset, resets of single domains, or egress cut-through timing.

Frame-level model
-----------------

``ddq_model.py`` takes the frames of each receive port (bytes, tuser, arrival time of
the first word in ns), the register settings and, optionally, ports whose tready is held
low. It returns the frames sent on each port with their tuser and the counters of the
register map. Events are applied in time order, with 16 ns per receive word: the check
of an HSR ring frame at its sequence word (the ninth word), and the commit or the single
decision of every other frame at its last word. Events at one time are taken in lane
order (A, B, I). The sequence table follows the specification's two candidate indices,
18-number window and per-lane collision bit. A port that is not held sends its copies in link order at 1 Gb/s, which
sets the occupancy that the limits see. The model does not track the cell pool, so it
never reports NO_BUFFER, and it has no ingress FIFO, timeout or reset. RX_FRAMES counts
every frame that reaches its last word, good or bad.

``model/test_ddq_model.py`` (pytest) covers a duplicate pair, a returning frame, a bad
first copy, a PRP frame of odd length and an interlink frame with tag insertion and its
return. It also covers the candidate indices of three sources that share a primary, a
second source inserted at its alternative and a third one dropped, a late copy at the
stated skew and one frame beyond it, a collided frame whose holders age out before its
end, and a commit that finds both candidates held after a passing check.
