==========================
Phoebe-DDQ design review
==========================

The plan was reviewed against the specification before design work, by working
concrete cases through it and recomputing its budgets. The next six rows were
found later by reading the plan, the following seven during design and
verification of the RTL, and the last eight in a review of the change to two
candidate indices and an 18-number window, and all were handled the same way. Each row gives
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
     - sign-off timing of the read-data rows. Run 08's routed database was
       timed, but its read-data rows were not reported apart from its other
       paths, and the current placement of those rows has not been routed.
   * - Enable flops clocked at the trunk (about 2.0 ns) launch 1.3 ns ahead of
       bank0's clock pin (about 3.3 ns), beyond the 0.6 ns skew limit.
     - high
     - Enable flops sit on the ungated branch at leaf latency, beside their
       gates. The enable path absorbs the 1 ns.
     - ``scripts/clock_report.tcl`` and gate enable setup in sign-off
       timing, met on run 08's routed database and on run 09 c's tree
       (every regional enable at least 4.66 ns of slack at ss)
   * - Balanced at the gates, the buffer gate at x 1,800 needs about 1.75 ns
       to reach bank0's read row 1.7 mm away, giving 3.75 ns against 3.5 ns.
       Regions below their gates differ by up to 1 ns.
     - high
     - Balance is set at the sinks, all near 3.2 ns. Far regions have their
       gates tapped early with a spine below, near regions are padded, and the
       other clocks are balanced across their local gates.
     - ``scripts/clock_report.tcl`` at every corner. The skew limit is met
       on run 09 c's tree (0.39 ns at ss), but every sink is padded to
       6.5 to 6.9 ns, against 3.5 ns, which is listed
   * - About 1,100 counter and setting flops clocked every cycle draw about
       4 mW, so idle power comes to 20 to 25% of full load.
     - medium
     - Counters and settings sit behind local gates opened by a write or an
       increment.
     - ``tests/power/run.sh`` with the activity of bench run ``workload``:
       10.57% at ss and 9.80% at ff on run 08's final database (estimates)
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
     - sign-off electrical checks at ss. Run 08's check failed on other
       pins, and these pins' own slews were not read out of it.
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
     - Fixed. A valid entry is never evicted. Each source has an alternative
       index, read on port 1 in the same cycle as its primary, and a source
       whose primary is held is inserted there, with no added cycle. Its
       frames are dropped and counted in ``COLLISION`` only while both
       candidates hold other sources.
     - ``tests/hash_pair/run.sh`` (both sources reach the rings, a third
       source on the same candidates is dropped and counted, returning
       frames are removed), bench run ``duplicates,ageing``, the pipeline
       model and ``tb/unit/run_seq_engine.sh``
   * - A copy delayed by more than 14 numbers behind its twin is discarded as
       old. When the early copy was bad, the only good copy is lost. At line
       rate 14 numbers span 9.4 us, and one 1,518-byte frame ahead of it at
       another node delays it by 12.3 us.
     - medium
     - Fixed. The specification states a tolerated skew of 11.4 us (17
       minimum frames), and the window derived from it holds 18 numbers. The
       entry makes room by keeping ``sa[47:9]``, since the index restores the
       rest. A copy older than the window is still removed as seen on both
       rings, so returning frames are removed.
     - ``tests/late_copy/run.sh`` at 14 numbers behind, at the stated skew
       and one frame beyond it, and the reference model's test at the stated
       skew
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
     - Fixed. The engine keeps a collision bit per ring lane, set by a check
       that collides, and the lane's next commit then marks nothing.
     - bench run ``duplicates,ageing,collision_ageing``, the message model
       (which fails without the bit) and ``tb/unit/run_seq_engine.sh``
   * - Oversize frames end on all three ports together. Their release walks
       fill the queue of 8 jobs, a lane stays closed to new frames, and its
       ingress FIFO fills until the receive side cuts a later frame.
     - high
     - Fixed. The queue holds 16 jobs and each open frame reserves two. A
       later case, short frames behind the walks of long aborted copies, held
       every lane closed, so the walk now takes the shortest job first and a
       lane opens while at most seven jobs wait (plan, Release walk).
     - bench run ``prp`` with seed 3
   * - A ring copy linked cut-through at its check counts its frame's later
       cells against the port after the limit check, and takes the port up
       to 48 cells over its cell limit.
     - low
     - None, by design. The limits are checked at link time only, and the
       rule is given in the interface reference.
     - bench run ``latency,limits`` checks the limits of copies linked at
       the check. The overshoot itself is not tested.
   * - Ring A and ring B each queue a copy for the interlink port in
       consecutive core cycles, with the port one copy below its descriptor
       limit. Each is compared with a usage that does not yet hold the other,
       so both are queued and the port goes one copy over its limit. The cell
       limit is passed the same way.
     - medium
     - Fixed. The check adds the copy linked in the previous cycle and the
       current leave to the registered usage, so every earlier copy counts.
     - bench run ``latency,limits,limit_exact,no_buffer_both,idle_wake``, whose
       ``limit_exact`` part queues two copies for the last place under each
       limit with their frames up to 20 ns apart
   * - Both copies of an interlink frame, or the ring and interlink copies of
       an HSR frame, find no free descriptor at one decision. ``NO_BUFFER``
       goes up by one, although the register map counts dropped copies.
     - low
     - Fixed. Each dropped copy counts, and a second count from one decision
       is given one cycle later, because a counter takes one pulse per cycle.
     - bench run ``latency,limits,limit_exact,no_buffer_both,idle_wake``, whose
       ``no_buffer_both`` part holds all 64 descriptors and then sends an
       interlink frame and an HSR ring frame
   * - A source collides whenever both of its candidates are held, by any
       two sources. With N sources held, a new one is blocked with a
       probability of about (N / 512)^2, 6% at 128 sources, and every node
       uses the same hashes.
     - high
     - Partly fixed. The capacity is derived in the plan (about 32 sources
       with a blocked source in one network of 25, 64 with one in four). The
       drop is kept, because a source without an entry, or an evicted one,
       would have its returning frames sent round again. More candidates or a
       larger table stay open.
     - ``tests/hash_pair/run.sh`` for the drop and its count. The figures are
       estimates and are not tested.
   * - ``dout1`` of ``seq0`` to ``seq2`` faces the north core edge, with no rows
       for its capture flops or the ``addr1`` drivers, and at least 416 um of
       wire to the channel within half a cycle.
     - high
     - Fixed. The macros stand 27.6 um below the north core edge. The rows
       above them hold ``read_row_alt`` and the port 1 drivers, so ``dout1``
       has the same budget as ``dout0``.
     - sign-off timing of the read-data rows. Not covered yet, because the
       flow has not been run with port 1.
   * - A check, or a commit that goes as bad, is in c3 as the next operation
       on its index reaches c2. As worded, its new entry is forwarded, and a
       mark it never wrote hides the number from the interlink.
     - medium
     - Fixed in the plan. Only a writing operation is forwarded, and a check
       or a bad commit leaves its candidate unchanged. The RTL and the models
       already behaved so.
     - ``tb/unit/run_seq_engine.sh`` (checks and commits one cycle apart on
       one index) and the pipeline model
   * - Plain interlink frames of all sources share ``IL_SEQ``. A source that
       sends every 23 ms sees its number advance by more than 32,767, other
       nodes discard the frame as old, and every second frame is lost beyond
       its own node.
     - medium
     - Open. A fix needs numbers per source behind the interlink, which
       changes the interface and the parser. The limitation is stated in the
       plan.
     - not covered
   * - The model checking notes describe a pipeline without candidate
       indices, and a unit bench could meet its spacing rule with operations
       in one role only.
     - medium
     - Fixed. Both models were rerun with two candidates, crossed roles and a
       sweep at either index. The unit bench requires writes at a lookup's
       alternative index one to five cycles before it, a sweep there and an
       insertion there.
     - ``make model`` and ``tb/unit/run_seq_engine.sh``
   * - With ``SWEEP_INTERVAL`` of 1 sweeps could take every open cycle and hold
       the ring path three cycles beyond its 12.
     - low
     - None in the RTL. A sweep falls due only after the last one has issued,
       so two never issue in consecutive cycles and a lookup waits for at
       most one. The plan now states this and the longer round at intervals of
       1 and 2.
     - ``tb/unit/run_seq_engine.sh`` runs traffic at ``SWEEP_INTERVAL`` 1. The
       ring path with the sweep running is not measured.
   * - Both checks of a new source pass, two other sources then take both of
       its candidates, and both commits find a collision. The interlink loses
       the frame and no counter moves.
     - low
     - Fixed. A good commit that finds a collision after a passing check is
       counted in ``COLLISION``.
     - ``tb/unit/run_seq_engine.sh`` and the reference model's test of the
       case
   * - A sweep issued during the table clear writes a stale entry back after
       the clear has passed its index.
     - low
     - None in the RTL. Nothing is issued during the clear, and its writes go
       through c3. The plan now says so.
     - ``tb/unit/run_seq_engine.sh``, with a reset in mid-traffic and the
       sweep running


Clock tree for release 1.1
==========================

The clock tree section of the plan was rewritten as a budget per stage for
release 1.1. The four cases below were found in the plan's outline before
the tree was built, and the eighteen after them in one review of the
rewritten section and its budget document against the specification alone,
by reading.

.. list-table::
   :header-rows: 1
   :widths: 36 8 36 20

   * - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - Two tree levels under a regional gate reach about 200 x 200 um, while
       the queue manager holds about 5,400 flops and the egress strip reaches
       390 um from its gate.
     - high
     - Fixed by the parts. Each region is split into parts of at most 2,000
       flops within 400 um, each under its own copy of the gate.
     - ``make clocks`` on the tree stage and on the extracted final database
   * - One ``clkinv_16`` on a whole trunk stretch is over 150 ps at tt.
     - high
     - Not met. Three inverters stand in parallel, but the timer gives the
       loads the edge of one of them, so the trunk nets read up to 488 ps at
       tt on estimates. Register clock pins are within the limit.
     - ``make clocks`` slew rows, sign-off clocks check
   * - SRAM clock pins and flops without a local gate would arrive about
       0.7 ns early beside gated leaves.
     - high
     - Fixed. Such sinks get leaf buffers, one stage as a local gate copy is,
       and the leaf trim pads any leaf more than 0.25 ns early.
     - ``make clocks`` skew at ss, tt and ff
   * - Taps after an odd number of trunk inversions see an inverted clock.
     - medium
     - Fixed. Parts on those stretches hang on a rail of three more
       inverters. A part on the wrong net would arrive half a period late
       and fail the insertion limit in ``make clocks``.
     - ``make clocks`` insertion, gate-level simulation in sign-off
   * - The margin for extraction is 23 ps, not 0.10 ns, once the padded parts
       are counted, and extraction at max RC adds about 0.05 ns on the trunk.
     - high
     - None in the plan. The target is judged on the extracted final
       database, and the trunk's estimate uses about twice the resistance of
       met3 and met4.
     - ``make clocks`` at ss on the extracted final database
   * - The 3.5 ns limit is judged without the 5% derate, while sign-off times
       with it (3.57 ns for the east-most flop on the budget).
     - high
     - None. The limit is the tree's own latency, as the specification's
       target is stated. ``make clocks`` reports the derated figure beside
       it.
     - ``make clocks`` at ss
   * - The budget walks the east-most part, not the latest one, and a root's
       load is not bounded, so a heavy part on the last stretch could reach
       3.65 ns.
     - high
     - Partly. Parts stay within 400 um, and the balance targets the latest
       part after the tree. The tree stage reports every part's latest sink.
     - ``make clocks`` on the tree stage and the final database
   * - The slew limit on every pin of the clock network cannot hold on the
       trunk without more stages than the insertion limit allows.
     - high
     - Not met, and listed. Sign-off judges register clock pins, which the
       leaves drive.
     - sign-off clocks and electrical checks, ``make clocks`` at tt
   * - The east-most leaf of the budget has 0.237 ns at ss, over the 0.20 ns
       at which a leaf is split.
     - medium
     - Fixed in the flow after the budget's database was taken: a leaf over
       the limit gets a sibling with half its flops.
     - sign-off clocks check at tt
   * - Padding can overshoot the target by one stage.
     - medium
     - Partly. The first round pads short, later rounds use each part's own
       stage delay and round down, and the target stays fixed.
     - ``make clocks`` skew at ss, tt and ff
   * - The rules leave most of the 0.6 ns skew budget to leaves 0.25 ns early
       and overshoot.
     - medium
     - None in the plan. The skew is measured at every corner on the
       extracted database.
     - ``make clocks`` at ss, tt and ff, sign-off hold at ff
   * - The trunk has no layer or width rule, and its drivers' currents are
       not derived.
     - medium
     - None. The router places the trunk like other clock nets. No check
       of electromigration is made.
     - not covered
   * - Three drivers on one net pass the structure check only by its
       ``[[allow]]`` entry, and equivalence and gate-level simulation might
       not trace a clock through them.
     - medium
     - None needed. Sign-off's structure and equivalence checks passed on the
       tree stage's netlist of run 16 (trial 20), and gate-level simulation
       runs in every sign-off run.
     - sign-off structure, equiv and gatesim, ``tests/scan/run.sh``
   * - A part near a stage boundary could be joined to the inverted net, and
       a rail runs beside the trunk in opposite phase.
     - medium
     - Partly. The script joins each part to the net of its own stretch by x.
       A sink on the wrong edge arrives half a period late and fails the
       insertion limit. Crosstalk between rail and trunk is not analysed.
     - ``make clocks`` insertion at ss, gate-level simulation in sign-off
   * - Only the rising edge is budgeted, while the SRAM read data is captured
       half a cycle after the falling edge.
     - low
     - None. Sign-off times both edges.
     - sign-off slack and pulse width
   * - The enable penalty is about 2.6 ns with derate, not about 2 ns.
     - low
     - None needed. The regional enables keep more than 7 ns of slack at ss,
       and every regional enable comes only from ungated flops.
     - ``make clocks`` enable rows, sign-off gating checks
   * - The idle power of the trunk and the part heads is not derived.
     - medium
     - Measured rather than derived, by class of cell.
     - ``tests/power/run.sh``
   * - Many small parts load the trunk (64 heads on the second stretch).
     - medium
     - None. Merging parts lengthens the trees below them by as much as it
       shortens the trunk (run 16, trials 14 and 17).
     - ``make clocks`` at ss
   * - ``clk_tx`` spans the die, and its port registers at both ends must stay
       near their mean for sign-off.
     - medium
     - None in the plan. ``clk_tx`` is balanced across its parts, and its
       insertion at every corner is in the integration notes.
     - sign-off clocks check, ``make clocks`` at ss, tt and ff
   * - The rule for leaving out the trunk of a short clock is not argued.
     - low
     - A trunk is left out when the clock's parts span less than half a
       stage from its port.
     - ``make clocks`` other clocks
   * - In shift mode scan paths could cross between clocks of different
       insertion.
     - high
     - None needed. No chain mixes clocks, and neighbours of one chain in
       different leaves get hold repair in shift mode.
     - sign-off slack in shift mode, ``tests/scan/run.sh``
   * - A copy of a regional gate without its test enable would leave its flops
       unclocked in shift.
     - low
     - None needed. Every copy takes the enable and the test enable of its
       original.
     - ``tests/scan/run.sh``, sign-off equiv


Clock tree for release 1.2
==========================

The clock tree section of the plan was revised for release 1.2 (the
clock-path transition limit, root feeds, smaller taps and siblings) and
reviewed once against the specification alone, by reading and with lookups
in the Liberty tables, while release 1.2's release run was already building
its tree. No finding changed that build. Two of the fixes proposed were
tried on the tree stage afterwards (run 26, trials w1 and w2).

.. list-table::
   :header-rows: 1
   :widths: 36 8 36 20

   * - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - The tree is planned to miss the clock-path limit on the trunk, the
       rails and the roots of the latest parts, at 0.38 to 0.46 ns at ss.
     - high
     - Not met, and listed under the README's known issues with its
       figures and cause. The block is not signed off while it stands.
     - ``make clocks CLOCK_LIMITS=slew`` on the final database
   * - Split by location, a rail costs only 0.03 to 0.045 ns by the Liberty
       tables and speeds up the heads behind it, so run 26's penalty of the
       split (trial u1) does not follow. Three inverters in parallel behave
       like one on a third of the load, so the trunk's slew over the limit
       may be the timer's model.
     - high
     - Partly. Trial u1 had also split the last stretch, which moved the
       next stage's inverters along it and raised the trunk net before them
       from 0.420 to 0.564 pF. Trial w2 split the rails alone, with root
       siblings, and did not converge (below). No circuit simulation of an
       extracted stage was run. The project's check, like sign-off's
       timing, uses the timer's model.
     - run 26; not covered by simulation
   * - A sibling root beside the head halves a root's load and makes its part
       earlier, so the latest roots can meet the limit.
     - high
     - Tried in trial w1: the first slew round split 334 roots and buffers,
       the latest sink after the tree moved from 3.52 to 3.73 ns (with the
       derate of the tree stage's report), on a free
       part whose sinks spread over 0.53 ns (cause not analysed), and the
       balance with a padding chain per root overshot to 4.33 ns. Stopped, and not in the
       flow.
     - run 26
   * - The port buffer's net, 0.127 pF on a ``clkbuf_16``, is over the limit
       (0.219 ns at ss) and is not among the listed kinds.
     - medium
     - Not met, and listed with the others under the README's known issues.
     - ``make clocks`` slew rows (class trunk, port buffer)
   * - The other clocks' single-inverter trunks at 850 um break the plan's
       own 660 um pitch for a trunk within the limit.
     - medium
     - Confirmed for ``clk_tx`` and not met: on release 1.2's final database
       11 pins of its tree cells are over 0.210 ns at ss, worst 0.274 ns at a
       head's input on its last trunk stretch (a timer query of the cells
       named for each clock, run by hand). ``clk_rxa``, ``clk_rxb`` and
       ``clk_cfg`` stay within 0.18 ns.
     - ``make clocks`` slew rows (trunk class)
   * - The 150 ps is not the specification's own figure, and the ss to tt
       ratio of the Liberty tables falls to 1.12 at equal table points.
     - medium
     - Fixed in the plan's wording: the figure is sign-off's limit for
       register clock pins at tt, and the 1.45 holds where the input edge
       scales with the output. The check judges 150 ps at tt directly, so a
       pin kinder at ss fails there.
     - ``make clocks`` at tt
   * - A part whose room went to feeds has no padding, so the first ECO round
       takes it as a reference and cannot pull it in if it ends late after
       routing.
     - medium
     - None in the flow. The insertion limit is judged on the extracted final
       database.
     - ``make clocks`` at ss on the final database
   * - Insertion within 3.5 ns holds only without the 5% derate.
     - medium
     - None. The limit is the tree's own latency, as before, and the derated
       figure stands beside it in the report and the README.
     - ``make clocks`` at ss
   * - The growth of the free parts' buffers after the balance makes them
       earlier, not later, and can leave them well before the target.
     - medium
     - Fixed in the plan's wording. The first ECO round pads early parts on
       the extracted wires.
     - ``make clocks`` skew at ss, tt and ff
   * - The report gives no trunk and leaf latency range per region and marks
       no figure as an estimate, though SRAM pins rest on typical views.
     - medium
     - Partly. The report gives each region's stage delays along its latest
       path and its insertion range. The integration notes mark figures that
       rest on the SRAM views as estimates.
     - ``make clocks``, ``doc/integration.rst``
   * - The slew check's walk could miss pins behind cells it does not know,
       such as ECO buffers, diodes or SRAM second clock pins.
     - medium
     - None needed. The walk follows every cell with an output from each
       port, not names, skips only antenna diodes, and fails when a register
       clock pin that the timer clocks is not reached; it reads every load
       pin.
     - ``make clocks CLOCK_LIMITS=slew``
   * - Shift-mode clocking and the insertion between clocks in shift are not
       described.
     - medium
     - None needed. No chain mixes clocks, and sign-off times shift mode at
       every corner.
     - sign-off slack in shift mode, ``tests/scan/run.sh``
   * - The plan's reason for the first padding round is inverted: a
       ``clkbuf_2`` stage takes less than 0.3 ns.
     - low
     - Fixed in the plan's wording. The first round pads short, as intended.
     - ``make clocks`` skew
   * - The tap rule is stated twice, as 16 heads in 300 um and as 12 in
       200 um.
     - low
     - Fixed in the plan: 12 heads within 200 um.
     - ``flow/config.tcl``
   * - The enable path loses about 2.7 ns to the clock, not about 2 ns.
     - low
     - Fixed in the plan's wording. The slack stays above 7 ns at ss.
     - ``make clocks`` enable rows
   * - Coupling on the default-rule trunk beside the heads' enable nets and
       electromigration on the trunk are not analysed.
     - low
     - None. Sign-off's timing has no crosstalk analysis, and no current
       check is made.
     - not covered

Clock tree for release 1.3
==========================

The clock tree section of the plan was revised for release 1.3 (root feeds
along the wire where their measured cost fits, the simulation of parallel
drivers and its calibration, the budget's longest-root-wire path) and
reviewed once against the specification and the generated budget alone, by
reading and with calculations on the Liberty tables, before release 1.3's
release run. Findings 2 and 1 led to trials (run 33); none changed the
release build, which had been routed by then (run 32).

.. list-table::
   :header-rows: 1
   :widths: 36 8 36 20

   * - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - The port buffer's net of ``clk_core`` (three trunk-0 inverter inputs,
       0.127 pF) reads 0.215 to 0.219 ns at ss and is missing from the list
       of nets that stay over.
     - high
     - Listed now in the plan and under the README's known issues. It is
       judged by the timer, since it has one driver.
     - ``make clocks CLOCK_LIMITS=slew``
   * - The claim that every fix costs insertion fails for the roots that keep
       their wire: a ``clkinv_8`` at the root and a ``clkinv_16`` partway
       along the wire cost about 0.03 ns and bring ``clk_core_seq_28``'s root
       from 0.411 to about 0.21 ns at ss.
     - high
     - Tried on the tree stage (run 33, trial p1): the latest sink stayed at
       3.433 ns and the pins over the limit on root and feed nets fell from
       239 to 131. Not in release 1.3, whose build was routed by then; listed
       as the next step.
     - run 33
   * - Trunk and rail nets switch opposite to each other along the same
       stretch, and the simulation grounds their coupling, as the timer does.
     - medium
     - None. The coupling between the simulated nets was not extracted or
       kept. Sign-off's timing has no crosstalk analysis either.
     - not covered
   * - The calibration on single-driver nets is not shown to hold for three
       drivers on one net, where the cells' missing parasitics weigh more.
     - medium
     - None. The net's own ratio against one inverter with the whole load was
       not simulated. The rule is the plan's, and the parallel nets fail by it
       anyway.
     - not covered
   * - A single ramp would judge only one edge, while ``clkinv_16`` falls
       slower than it rises at ss and ``clkbuf_16`` rises slower.
     - medium
     - None needed. The port buffer's input rises at 0.1 ns and falls at
       5.1 ns, and both edges are read at every pin and paired with the
       timer's figure of the same edge.
     - ``scripts/clock_spice.py``
   * - The cached simulation is not keyed by the constraints, the kit files
       or the mode.
     - low
     - Partly. The key holds the database, the SPEF, the request (which
       carries the timer's slew at every driven input, so a changed port
       transition runs again) and the script. A changed model or netlist file
       in the PDK would reuse an old result.
     - not covered for the PDK files
   * - The budget's second path is chosen by distance, and no budget path
       reaches the latest sink (``clk_core_buffer_4``, 3.433 ns).
     - medium
     - None in the budget. The latest sink and its stages are read by
       ``make clocks``, which judges the insertion.
     - ``make clocks`` at ss
   * - The balance overshoots its target (``clk_core_buffer_4``), and no later
       step judges 3.5 ns.
     - medium
     - None in the flow. The first ECO round takes padding off parts more than
       0.1 ns after the latest unpadded part, and the insertion limit is
       judged on the extracted final database.
     - ``make clocks`` at ss on the final database
   * - Feeds are decided on estimates and never revisited on the routed wires,
       and a feed spaced onto an SRAM is legalised to its edge.
     - medium
     - None. The routed root slews are judged on the final database. Run 31's
       trial t1 showed the legalised feeds of the sequence table parts.
     - ``make clocks CLOCK_LIMITS=slew``, run 31
   * - The room before a clock's target is not defined.
     - low
     - Fixed in the plan's wording: the target is the latest part of the
       clock after the tree, on the tree stage's own measure. The tree
       stage's log lists each part's cost and room.
     - ``logs/5_1_cts.log``
   * - The shift-mode clock path is not described.
     - low
     - None needed, as for release 1.2. The clock ports carry the shift clocks
       and no mux is on the clock paths. The walk runs in both modes.
     - ``make clocks`` in shift mode, sign-off timing in shift mode
   * - The factor at ff comes from the port class, which decides the ff
       verdict of three parallel nets.
     - low
     - None. The rule takes the largest ratio over every class so that it is
       never kinder than the timer. With the factors of their own cell's
       classes (trunk 1.790, rail 1.725) the three would read 206, 207 and
       173 ps at ff.
     - ``make clocks`` at ff
   * - The report gives no trunk and leaf latency range per region and no
       estimate mark.
     - low
     - Partly, as for release 1.2. The report gives each region's stage
       delays along its latest path; the integration notes mark SRAM figures
       as estimates.
     - ``doc/integration.rst``
   * - 3.5 ns is read without derate, and the budget calls 150 ps the
       specification's limit.
     - low
     - The derated figure stands beside every insertion. The 150 ps at tt is
       the figure of sign-off's clocks check for register clock pins, which
       the budget text now names.
     - ``make clocks``, ``doc/clock_budget.rst``
