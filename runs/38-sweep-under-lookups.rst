Run 38: sweep rounds under lookups, unit simulation
===================================================

The interface reference gave a sweep round as 512 x ``SWEEP_INTERVAL`` core
cycles, or 1,024 for an interval of 1 or 2, and said nothing of the lookups,
which the sequence engine serves ahead of the sweep. Run 38 measured the
round with the engine alone (``tb/unit/run_seq_sweep.sh``, Verilator 5.046,
two threads, about five minutes on this machine), lane requests driven
directly and the region gate of the clock control modelled in the bench.
Each case is compared visit by visit with the same run without lookups:
single lookups of each kind at every phase of the interval, pairs on the two
ring lanes at every separation, back-to-back bursts of 2 to 64 lookups, and
40 seeds of random lookups at 2, 5 and 20% of cycles for two rounds followed
by three quiet rounds.

The script's table::

    interval  round one lookup per lookup   slow cases  longest  random 2 / 5 / 20 %: longest round, seeds left slow
           1   1024          2       2.50     0 of 840       1152  1098 0/40 | 1170 0/40 | 1728 0/40
           2   1024          2       2.00   136 of 1120      2113  1334 0/40 | 2048 3/40 | 2053 10/40
           3   1536          3       3.00     0 of 1400      1665  1608 0/40 | 1700 0/40 | 2250 0/40
           4   2048          1       2.00     0 of 1680      2176  2061 0/40 | 2093 0/40 | 2445 0/40
           8   4096          0       2.00     0 of 2800      4224  4096 0/40 | 4104 0/40 | 4184 0/40

A visit that falls due while the previous one waits is dropped, not
deferred, and so is one due in the cycle in which the previous one issues.
At an interval of 2 a check that takes a visit's cycle, followed within three
cycles by another lookup, pushes the held visit into the last cycle of its
interval. The next visit is dropped, and from then on each visit's own
write-back closes the first cycle of the next interval, so the sweep visits
every fourth cycle. No case left that pace without a later lookup (the
slow cases and the seeds left slow above), and from the RTL it does not end
on its own. Pairs that start with a commit and bursts of commits never
entered it.

The interface reference and the plan now give up to three core cycles a
lookup and the slower pace at an interval of 2. The three cycles rest on
these cases and on a reading of the RTL for intervals of 3 and more, not on a
proof. Not run: the whole-block bench, ``SWEEP_INTERVAL`` 1,024, changes of
the interval while the sweep runs, and the parsers' and queue manager's real
request timing.
