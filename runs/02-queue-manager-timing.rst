Placement timing and the queue manager
======================================

Runs: ``make place`` (timing-driven global placement, detailed placement) on
three successive versions of the RTL, timed at ss with placement parasitics,
ideal clocks, 5% derates and the specified uncertainty.

The first placed run missed by 6.52 ns. The worst path ran from the engine
result register through the queue manager's event selection, link decision,
copy deaths and live set into the descriptor fields (55 gates)::

    Startpoint: u_queue.rec_class ...
    Endpoint: u_queue.head_length ...
    -6.52   slack (VIOLATED)

The queue manager was reworked: engine results are registered on entry, each
event is decided in one cycle and applied in the next, a leave counts copies
from the registered live set, per-port usage and free-map releases are
registered, and descriptor fields sit behind clock gates. The second run, part
way through that work, still missed by 4.14 ns on a 57-gate path from
``u_writer.first_lane`` into ``u_queue.cell_free_count``. The third, on the
finished rework (synthesized at ``FIFO_DEPTH`` 32, see the first record), missed by 1.26 ns, on counter increments
and register writes into the 32-bit counters and on the copy-count update.

====  ==========================  ========  ===========  ========
Run   RTL                         WNS (ns)  TNS (ns)     Cells
====  ==========================  ========  ===========  ========
a     first complete RTL          -6.52     -14,339.5    82,701
b     store rework, part way      -4.14     -2,570.9     not kept
c     store rework, depth 32      -1.26     -425.5       75,089
====  ==========================  ========  ===========  ========

The two extra queue-manager stages cost two cycles of ring-to-ring latency,
which ``tests/latency/run.sh`` measures at 12 core cycles against 14.
Hold was not judged at placement.
