Registered walk room
====================

Run: ``make place`` with 6 threads on the RTL of the commit that registers each
lane's release-walk room, 66,549 cells at ``FIFO_DEPTH`` 16.

At run 04 the worst path ran from the queue manager's walk job count through
the room sum of a lane, the writer's ready and the parser's accept into the
parser's request registers (-1.19 ns). The room is now computed a cycle ahead
from the queue manager's own flops and registered, assuming the worst for the
cycle in between (every other closed lane opens a frame and an egress abort
pushes a job), so a lane can see less room than there is but never more. The
store bench gained a test that stalls the walk while copies die and a bound
on the queue, which fails on a copy of the RTL with no room check.

Placement now meets setup at ss with 0.60 ns to spare::

    Startpoint: u_queue.ev_lane[1]
    Endpoint: u_queue.head_next[12]
      11.70   data required time
       0.60   slack (MET)

=========  ========  ========  ======  =====================================
Run        WNS (ns)  TNS (ns)  Cells   Worst path
=========  ========  ========  ======  =====================================
04         -1.19     -299.9    66,321  ``u_queue.rec_jobs`` to parser
05         +0.60     0         66,549  ``u_queue.ev_lane`` to ``head_next``
=========  ========  ========  ======  =====================================

The floorplan of this run has a core of 3,653.78 x 1,713.60 um and an
effective utilization of 44.6%. The figure is from placement parasitics with
ideal clocks, before the clock tree, routing and extraction, and it rests on
the SRAMs' typical-only views, so it is an estimate. Hold was not judged.
