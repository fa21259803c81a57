Counter and register-write paths
================================

Runs: ``make place`` on the RTL after the store rework at ``FIFO_DEPTH`` 16,
before and after the changes below, each with 6 threads pinned to 4 cores.

At run 02 c the worst paths ended in the 32-bit counters. A counter increment
pulse came from deep in the store, and the register write decode and the
adder lay on the same path::

    Startpoint: u_writer.first_lane[0]
    Endpoint: u_registers.counter_value[383]
    -1.26   slack (VIOLATED)
    Startpoint: u_registers.request_seen
    Endpoint: u_registers.counter_value[382]
    -1.14   slack (VIOLATED)

Every counter and ``IL_SEQ`` pulse is now registered once at the register
block, the write select of each setting and counter is decoded one cycle
before the access, and the write select follows the adder. An increment that
meets a write is held one cycle and added, so the rule at the ports stands (the
written value plus every increment). A first placement showed the three-source
``RX_TIMEOUT`` counter at -1.73 ns through its carry chain, so the counters add
their low byte and choose the upper bits by its carry. The writer's leave
report is registered as well, which takes its lane arbitration off the queue
manager's copy-count and descriptor updates.

=====================  ========  ========  ======  ================================
Run                    WNS (ns)  TNS (ns)  Cells   Worst path
=====================  ========  ========  ======  ================================
02 c (depth 32)        -1.26     -425.5    75,089  counters, ``cell_count``
first version          -1.73     -39.4     66,184  ``RX_TIMEOUT`` carry chain
final                  -1.19     -299.9    66,321  ``u_queue.rec_jobs`` to parser
=====================  ========  ========  ======  ================================

The counter and copy-count paths are gone. The worst path is now older: the
release-walk room of a lane (``rec_jobs`` and its reservations) passes through
the writer's ready and the parser's accept into the parser's request
registers. The same parser path read -0.34 ns in the first placement and
-1.19 ns in the final one, so placement moves it by more than the margin. The
target of -0.64 ns is not met.
