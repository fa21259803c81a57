==========================
Phoebe-DDQ design review
==========================

The plan was reviewed against the specification before design work, by working
concrete cases through it and recomputing its budgets. The next six rows were
found later by reading the plan, and the last five during design and
verification of the RTL, and all were handled the same way. Each row gives
the failing case, its severity, the change made or the reason for none, and the
test or run that covers it. A bench run is named by its ``+test`` names, as in
the bench entry of ``design.json``, and a unit bench or own script by its
script. A case that no test covers yet says so.

.. list-table::
   :header-rows: 1
   :widths: 36 8 36 20

   * - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - An interlink frame, held until its end for its size field, heads list
       B. A ring A frame queued behind it waits for the whole interlink frame,
       about 65 cycles for a minimum frame and 1,770 for 1,514 bytes, against
       the 14 allowed.
     - high
     - Ring copies are queued only when ready. Interlink and PRP-trailer
       frames are queued at their end, and only the interlink list holds
       pending copies.
     - bench run ``latency,limits`` and ``tests/latency/run.sh``, each with an
       interlink frame started one cycle before the ring frame (12 cycles)
   * - A returning own frame is discarded at its check while words 5 to 7 of
       its first cell are still to come. The cell is freed and reused under
       the writer, and the next cell is allocated with no owner. The late
       interlink copy of a long ring frame leaves its cells counted for ever.
     - high
     - A cell's count is set from the frame's live copies when the writer
       leaves it, and the writer holds the cell it is filling. A frame with no
       live copy is no longer stored. A copy removed after queueing gives its
       cells back by a release walk.
     - bench run ``duplicates,ageing`` and ``duplicates`` with seed 9, with
       returning frames and late duplicates at line rate. Every run ends by
       checking that ``STATUS`` shows 256 free cells and 64 free descriptors.
   * - Copy A of number n ends bad after n was marked at its sequence word.
       The good copy B is then not delivered, and the interlink loses n.
     - high
     - A number is marked only at the end of a good frame. The interlink copy
       is held until then and delivered from the first good copy.
     - bench run ``bad_copies,ring_break``, both orders and overlapped
   * - ``rst_tx_n`` clears the interlink FIFO in mid-frame. The frame never
       ends, stays pending at the head of lists A and B, and both rings stop
       until ``rst_core_n``.
     - high
     - A FIFO cleared under an open frame passes an abort word, and the writer
       closes the frame bad. Its held copies are removed and its cut-through
       copies end with ``tuser``.
     - bench runs ``resets`` (seeds 7 and 10), each reset alone in
       mid-traffic, and ``backpressure,tx_reset_held``
   * - ``txi_tready`` is held low for a pause of up to 33.5 ms. Each ring
       frame's interlink copy holds a descriptor, all 64 are gone in 43 us at
       line rate, and ring-to-ring traffic is refused.
     - high
     - Each port has its own descriptor and cell limits. A copy over its
       port's limit is dropped when queued and counted.
     - bench runs ``backpressure,tx_reset_held`` and ``latency,limits``
   * - Without a byte qualifier a 61-byte frame leaves as 62 bytes, and a PRP
       trailer that starts on an odd byte is never found.
     - high
     - ``tkeep`` is carried on all six streams, through the FIFOs and in the
       link table byte count. The trailer is found by byte offset.
     - bench run ``prp``, odd lengths on every port and trailers at both
       alignments
   * - The TT 100 C view of another sky130 SRAM gives read data 5.9 to 7.8 ns
       after the falling edge, which would miss capture at the next rising
       edge.
     - medium
     - None. That view belongs to a different macro and states a nominal
       25 C, so it is not taken as data for these macros. The half cycle
       leaves about 4 ns beyond the derated typical delay, and SRAM timing is
       reported as an estimate.
     - sign-off timing of the read-data rows. Not covered yet, because the
       flow has not yet reached routed timing.
   * - Enable flops clocked at the trunk (about 2.0 ns) launch 1.3 ns ahead of
       bank0's clock pin (about 3.3 ns), beyond the 0.6 ns skew limit.
     - high
     - Enable flops sit on the ungated branch at leaf latency, beside their
       gates. The enable path absorbs the 1 ns.
     - ``scripts/clock_report.tcl`` and gate enable setup in sign-off
       timing. Not covered yet, because no clock tree result has been
       recorded.
   * - Balanced at the gates, the buffer gate at x 1,800 needs about 1.75 ns
       to reach bank0's read row 1.7 mm away, giving 3.75 ns against 3.5 ns.
       Regions below their gates differ by up to 1 ns.
     - high
     - Balance is set at the sinks, all near 3.2 ns. Far regions have their
       gates tapped early with a spine below, near regions are padded, and the
       other clocks are balanced across their local gates.
     - ``scripts/clock_report.tcl`` at every corner. Not covered yet, as
       above.
   * - About 1,100 counter and setting flops clocked every cycle draw about
       4 mW, so idle power comes to 20 to 25% of full load.
     - medium
     - Counters and settings sit behind local gates opened by a write or an
       increment.
     - not covered. The idle-power script is not yet written. The bench run
       ``workload`` gives the activity it needs.
   * - The ingress gate closes and stops its own write-pointer synchronizers,
       so an arriving frame never opens it. The sweep counter stops the same
       way.
     - medium
     - Read-side synchronizers, empty flags, the sweep counter and the clock
       control run on the ungated branch. Every regional enable comes from
       ungated flops.
     - bench run ``workload``, with an idle stretch of 20 us, long enough for
       every gate to close, before traffic on each port
   * - ``addr0`` and ``wmask0`` of the SRAMs carry a 40 ps transition limit,
       which only a strong inverter within about 40 um of the pin meets at ss.
     - medium
     - Each wrapper drives these pins from a strong inverter that a script
       places beside the pin. A pin that still misses is listed with its
       measured slew.
     - sign-off electrical checks at ss. Not covered yet, because the flow
       has not yet reached a routed design.
   * - At a depth of 48 a plain Gray pointer wraps from 111000 to 000000,
       three bits at once, and a synchronizer can read a false count.
     - medium
     - A depth that is not a power of two uses a Gray sequence centred in the
       next power-of-two code.
     - ``tb/unit/run_async_fifo.sh``, through several wraps at depths 16, 24,
       32, 40 and 48, and ``tb/unit/run_ingress.sh`` at 16, 32 and 48. The
       testbench runs at the chosen depth of 16, which is a power of two.
   * - With minimum frames at line rate, a copy returning after 9 us on a
       24-node ring is outside the 14-number window, counted as not seen and
       sent round again.
     - medium
     - A number older than the window counts as seen on both rings. Storing
       39 address bits would widen the window to 18.
     - bench run ``duplicates,ageing``, with copies older than the window
   * - Two sources share one hash index. With eviction, the returning frames
       of one source are taken as new and circulate.
     - medium
     - A valid entry is never evicted. The new source's frames are dropped and
       counted in ``COLLISION``, so that source loses its frames while the old
       entry lives. A search of alternative indices is not built, and the case
       stays open.
     - bench run ``duplicates,ageing``, with the drop, the count and the
       new source taking the index after the old one ages out, and
       ``tests/hash_pair/run.sh``, which passes on the returning frames of
       both sources and fails on the new source's frames reaching the rings
       (listed as a miss)
   * - A copy delayed by more than 14 numbers behind its twin is discarded as
       old. When the early copy was bad, the only good copy is lost. At line
       rate 14 numbers span 9.4 us, and one 1,518-byte frame ahead of it at
       another node delays it by 12.3 us.
     - medium
     - None. The 14-number window is kept and the case is a known limitation.
     - bench run ``duplicates,ageing`` checks that a copy older than the
       window is discarded. ``tests/late_copy/run.sh`` sends the case and
       fails, since the interlink never gets the frame (listed as a miss).
       A copy 13 numbers behind is lost too when a later number from the
       other ring commits while it is received.
   * - A ring break in mid-frame stops the receive clock without a reset. The
       frame's pending interlink copy then blocks the interlink list.
     - high
     - An open frame whose FIFO stays empty for 64 core cycles is closed bad
       and its remainder discarded.
     - bench run ``bad_copies,ring_break``, with a receive clock stopped in
       mid-frame
   * - A restarted source's discarded frames keep its old entry alive,
       because a hit clears the age. Its new numbers stay discarded as old.
     - medium
     - The age is cleared only when a new number is marked, so the old entry
       ages out after one ageing period.
     - bench run ``duplicates,ageing``
   * - The release walk of a copy that ends before its frame does follows the
       chain past the cells counted for it and frees cells counted only for
       the other copy.
     - high
     - The walk is bounded by the cells counted while the copy was live.
     - bench runs ``resets`` and ``backpressure,tx_reset_held``, with free
       cells back to 256, and ``tb/unit/run_store.sh``
   * - A reset of one domain changes FIFO signals asynchronously under running
       logic in the other domain, and a truncated frame leaves as good.
     - high
     - Each FIFO or handshake side is reset asynchronously only by its own
       domain's reset and cleared synchronously by the other's, synchronized.
     - bench runs ``resets`` and ``reset_all`` at the minimum lengths, and
       the sign-off clock-domain crossing check, which has not yet been run
   * - A good HSR frame is cut short for want of a cell and its interlink
       copy dropped, but its commit goes as good. Its number is marked, the
       good copy from the other ring is not delivered, and the interlink
       loses the frame.
     - high
     - Fixed. The parser sends a frame-end request only after the writer has
       taken the last halfword, and sends it as bad when the writer cut the
       frame short.
     - ``tb/unit/run_parser.sh``, which cuts about one frame in eight and
       checks the good bit of each frame-end request
   * - A receive reset ends while a frame is on the wire. The write side
       takes the next middle word as the first word of a frame and stores
       the rest of the frame as a new one.
     - high
     - Fixed. After its reset the write side takes a frame only from a word
       that follows an idle cycle or a last word.
     - ``tb/unit/run_ingress.sh``, a receive reset in mid-frame, and bench
       runs ``resets``
   * - An HSR frame is dropped at its check for a collision. The entry that
       held the index ages out before the frame ends. The commit finds the
       index free and marks the number for the frame's source, although no
       copy was sent, so the good copy from the other ring is not delivered
       to the interlink.
     - medium
     - Open. A fix would send the commit of a frame dropped for a collision
       as bad.
     - not covered
   * - Oversize frames end on all three ports together. Their release walks
       fill the queue of 8 jobs, a lane stays closed to new frames, and its
       ingress FIFO fills until the receive side cuts a later frame.
     - high
     - Fixed. The queue holds 16 jobs, each open frame reserves two, and a
       lane opens a frame only when two more stay free.
     - bench run ``prp`` with seed 3
   * - A ring copy linked cut-through at its check counts its frame's later
       cells against the port after the limit check, and takes the port up
       to 48 cells over its cell limit.
     - low
     - None, by design. The limits are checked at link time only, and the
       rule is given in the interface reference.
     - bench run ``latency,limits`` checks the limits of copies linked at
       the check. The overshoot itself is not tested.
