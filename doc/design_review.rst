Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. They worked concrete cases through it and reported
only faults that they could show. The architecture was reviewed again after
the first round of fixes, the gating rules were then model-checked, and the
revised plan was reviewed a third time and its rules model-checked again,
with the loop modelled in six stages. Each row below is one fault with its
failing case, its severity, the fix now in the design or the reason for
none, and the test or run that covers it. Rows 1 to 11 come from the first
review, rows 12 to 17 from the second, row 18 from the first model check,
rows 19 to 28 from the review of the revised plan, rows 29 to 34 from the
model check of the revised rules, rows 35 to 38 from the top-level
testbench, row 39 from the review of the loop rebuilt without bypasses and
row 40 from the model check of that loop. Rows 48 to 66 come from top-level
simulations and a reading of the budgets after the whole design had been
placed and routed. Where a later row changed an earlier fix,
the earlier row says so.

Testbench cases are named as the reference model defines them in
``model/tgen_model/cases.py`` and are run on the top-level testbench with
``flow/tb_cases.sh``. Each ``tests/cases/formal_*`` directory describes one
model-check counterexample as a case for the engine's unit testbench. Model
runs are named by file and, for a variant that must fail, by the variant name
of the formal models document (for example ``engine_loop.m`` variant nohold).

When rows 1 to 34 were written, the top-level cases had been checked only
against the reference model's own run (``python3 -m pytest tests``), the pin
plan by ``tests/test_pinplan.py``, and the gating rules by ``make model`` and
``make -C formal mutants`` with the six-stage loop model, whose results are
in the formal models document. No top-level case had run against the whole
RTL. The engine's unit testbench carried the no-SYN, reorder and supersede
counterexamples, and the other ``formal_*`` cases were described but not yet
written into it. Rows 35 to 38 come from runs of the top-level cases against
the whole RTL. Since then every case named below has been written and run
against the RTL (``flow/tb_cases.sh all`` and ``make rate``), and the
loop counterexamples run in the engine's unit testbench. A case listed in
``tests/known_misses.txt`` is expected to fail and is reported by
``flow/tb_cases.sh`` as a listed miss.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A data segment with the timestamp option needs 52 header bytes and a
       SYN up to 60, but a 16-byte descriptor left 48. TSecr, window scale
       and SACK-permitted were lost, and a DUT that tracks windows dropped
       the first full segment.
     - high
     - 12-byte descriptor with 52 header bytes, and a header-extension record
       after a SYN whose options do not fit
     - ``syn_options`` (byte-exact SYN with options and timestamps)
   * - 2
     - 48 captured bytes from the destination MAC kept only 14 TCP bytes, 10
       behind a VLAN tag, so the flags were the last field captured.
     - medium
     - 12-byte capture descriptor with a 48-bit timestamp and the VLAN TCI,
       and 52 captured bytes from the IPv4 header for IPv4 frames
     - ``capture_vlan_ts``
   * - 3
     - A same-flow operation two cycles behind read the entry before the
       first one's write and wrote stale progress back. At three cycles the
       read and the write met on one EBR address in one edge. A healthy flow
       lost its release and timed out.
     - high
     - a short hold and three forwards. The arbiter holds an operation while
       another operation of its flow is in stages 1 to 3 of the seven-stage
       loop, and an operation issued 4, 5 or 6 cycles after one of its flow
       takes that operation's entry from the output register or its copy,
       with the slot stamp and next pointer forwarded at 4 (row 45). Before
       that, a hold of stages 1 to 6 without forwarding stood in for the
       bypasses (row 39)
     - ``formal/engine_loop.m`` and its variants short, gap2, d4, d5, d6 and
       slot, the engine unit testbench's tests "loop distance, variant 0" to
       "variant 2" (distances 1 to 8), "loop pointer hold" and the forward
       tests, and ``make -C tb/unit/engine mutants`` (hold one stage short,
       each forward dropped)
   * - 4
     - With one FIFO release queue per port, ten back-to-back released
       segments of flow F held flow G's release about 109 us past its limit,
       and a head waiting on its own flow's stream entry held the queue for
       up to 400 us.
     - high
     - release set with at most one entry per flow, handed over only when the
       flow has no earlier unsent record on the port, served by earliest due
       time. Gated gaps count from the peer segment
     - ``formal/replay_messages.m``, ``release_fg``
   * - 5
     - Two readers running at different distances ahead delivered a SYN-ACK
       about 86 us before its SYN. A closed index discarded it, or an open older generation let
       it leave before its peer.
     - high
     - flow-start flag on each end's first record, a generation opens on its
       first record from either port once the previous one is finished, and
       newer-generation records park until then
     - ``formal/replay_messages.m``, ``unequal_readahead``,
       ``index_reuse``
   * - 6
     - A flow recorded without its handshake had ACK set on both ends' first
       records with neither offset learned, so each end waited for the other
       until the timeout.
     - high
     - a flow-start record without SYN is sent with an offset of 0
     - ``midconnection``
   * - 7
     - With a 10 ms timeout, an old SYN held 15 ms in the DUT arrived after
       its index had been reused, taught the new generation a false offset
       and released its SYN-ACK early with a wrong acknowledgment.
     - medium
     - the client port carries the generation, segments of any other
       generation are dropped, and a closed index stays closed for at least
       the timeout. Changed by row 22
     - ``late_old_syn``
   * - 8
     - A register write refused during a clk_gate reset was performed at the
       reset's release, and an access in the first cycle after the release
       was lost.
     - medium
     - register accesses cross through request and response FIFOs that hold
       both sides empty until both are out of reset
     - ``reset_tx``, ``reset_mem``, ``reset_gate``, ``reset_host``,
       ``reset_rx0`` to ``reset_rx3``, each alone in mid-traffic with an
       access in the first cycle after release
   * - 9
     - The 20 shared SDRAM address, bank and command signals need 20 pins,
       and bank 4 has 14.
     - high
     - six of them (CS_N, RAS_N, CAS_N, WE_N, BA0, BA1) sit in bank 3, which
       then uses 43 of its 48 balls
     - ``tests/test_pinplan.py`` (pin plan checked against the package
       database)
   * - 10
     - 160 parked slots at 234,962 gated records a second last 0.68 ms, not
       the 1 ms of extra DUT latency that the plan claimed.
     - medium
     - the specification states the 0.68 ms limit and the eviction beyond it.
       The eviction order was changed by row 23
     - ``make rate`` with ``dut_latency_sweep`` (full-length run,
       DUT latency raised until evictions start)
   * - 11
     - A 64 KB fill block at 400 MB/s filled the 16 KB bridge buffer in about
       79 us while the SDRAM took fill at 193 MB/s, so the device would have
       stopped reading the bridge.
     - low
     - fill credits stand for on-chip buffer space and return only when their
       data is written to SDRAM. Changed by row 25
     - ``fill_fullrate`` (full-rate fill on one pair, register
       traffic and fill on the other)
   * - 12
     - An unpaced reader filled the slots with gated records whose peers had
       not even been sent yet. Their timers ran, and the engine timed out or
       evicted healthy flows.
     - high
     - a flow's timer runs, and the flow can be evicted, only after its
       parked head's awaited peer has left the other port. If no flow
       qualifies, the reader waits
     - ``readahead_future_gated``
   * - 13
     - Sixteen slow responses filled the 16-entry release set and blocked
       every other flow of the port until one of them fell due.
     - high
     - a timing wheel over all 256 slots of the port, from which a record
       moves into the release set only when it is due within 2 us
     - ``slow_responses_17``
   * - 14
     - The DUT dropped a data segment, a later segment or a cumulative ACK
       moved progress past the awaited value, and the gated segment left
       although its peer had never arrived.
     - high
     - sequence progress advances only over contiguous data, and an
       acknowledgment-kind record needs an exact match. Changed by row 20
     - ``dropped_peer``
   * - 15
     - A new generation of an index opened while the old one still had
       unread records on one end, which then were discarded or mixed with
       the new flow.
     - high
     - last flag on each end's last record, an empty-end marker for an end
       without records, and the new generation opens only when both ends are
       done or the old one is closed
     - ``generation_unread_end``, ``formal/replay_messages.m``
   * - 16
     - In a connection that was open at capture start, a delayed ACK left
       both ends waiting for an unlearned offset until the timeout.
     - high
     - every record of a no-SYN flow is sent with an acknowledgment offset of
       0 until the opposite offset is learned
     - ``midconnection_delayed_ack``
   * - 17
     - A returned segment that satisfied several parked records stamped only
       the head, so records parked behind it lost their peer's arrival time
       and left late.
     - medium
     - the engine walks the parking list and stamps every record that the
       segment satisfies, stopping at the first that it does not. Changed by
       row 19
     - ``parked_stamps``
   * - 18
     - In a flow recorded without its handshake, the DUT dropped or delayed
       the first data segment of one direction and delivered the second. The
       engine learned that direction's offset from the second segment, off
       by the first one's length, and released the acknowledgment that
       waited for the lost segment.
     - high
     - a direction whose first sent segment has no SYN takes offset 0 and is
       learned at that segment's transmit report, with progress starting at
       its sequence number. A DUT that translates the sequence numbers of
       such a connection makes the flow time out, which the specification
       lists as a limit
     - ``formal/replay_messages.m`` and its mutant with the fix switched
       off, ``midconnection``, ``tests/cases/formal_nosyn_offset``
   * - 19
     - Receive events were checked only against the head of the parking
       list. In an ack-clocked bulk transfer with the server 5 ms away, the
       client's ACK A4 came back while D5, stamped by A2, was still waiting
       out its 5 ms gap. A4 met D5 at the head and was lost, and D7, which
       waited for A4, timed out although the DUT had lost nothing.
     - high
     - a stamp cursor per flow and port on the first gated record not yet
       stamped. Every receive event is checked against the cursor record and
       stamps onward from it. The cursor costs 9 bits per port in the flow
       entry
     - ``ack_clocked_bulk``
   * - 20
     - An acknowledgment-kind record named only a value, and pure ACKs
       repeat values. A zero-window ACK and the window update sent 200 ms
       later carry the same acknowledgment, so a server segment recorded
       30 us after the update left 200 ms early on the first one and a DUT
       that tracks windows dropped it. A fast retransmission gated on the
       third duplicate ACK left on the first.
     - high
     - the record also carries an ordinal, the n-th segment with that
       acknowledgment, in its recorded IPv4 header checksum field, and the
       engine counts per direction the segments that repeat the current
       acknowledgment progress
     - ``window_update``
   * - 21
     - The gating check needs the record's kind and awaited value from the
       slot metadata, whose address comes from the flow entry, so the loop
       reads two tables. In a four-stage loop with a bypass on the entry
       only, a transmit report moved the head to D6 and a receive event that
       satisfied D6 followed one cycle later. The event read the metadata of
       the old head, D6 was never stamped, and the flow timed out.
     - high
     - a six-stage loop (entry read and register, metadata read and
       register, compute, write-back of both) with a bypass on each table,
       keyed by its address and covering every stage up to the landed write,
       newest match first. The release path grows by two clk_gate cycles
       (22 ns). Changed by row 39, which replaces the bypasses with the
       same-flow hold
     - ``formal/engine_loop.m`` (a six-stage model with its bypasses when
       this row was written, the seven-stage loop of row 39 now),
       ``tests/cases/formal_loop_bypass``
   * - 22
     - With a 100 ms timeout, generation G of an index stalled on a dropped
       segment and G + 1 started 20 ms later and parked behind it. The
       timeout discarded G + 1's parked records with G's, and the closing
       hold then discarded every G + 1 record for another 100 ms. A pulled
       cable did the same to every open index, and after a session abort a
       stale generation in the EBR made the next session's generation 0 look
       older and be discarded.
     - high
     - the closing hold covers only the closed generation, G + 1 opens as
       soon as G is closed, a G + 1 flow start supersedes a G whose timer
       runs, parked G + 1 records survive G's discard, and the abort sweep
       leaves every entry free with no hold. Changed by row 32
     - ``index_reuse``, ``link_pull``
   * - 23
     - The sweep found one eviction candidate per port per millisecond.
       With short flows at the 512-byte average and the DUT dropping 10 % of
       the SYNs, 4.7 blocked flows a millisecond appeared on a pair and at
       most 2 could be evicted. The parking slots ran out after about 13 ms,
       and the pair fell to 43 % of its flow rate.
     - high
     - a FIFO per port of the flows in the order their timers started,
       evicted from its head in one operation once a port whose reader waits
       has fewer than 16 free slots. The specification derives the eviction
       rate. Changed by row 34
     - ``eviction_rate`` (listed miss: every blocked flow is evicted and no
       healthy one, but healthy records leave late)
   * - 24
     - The slot metadata, about 155 bits, was planned at 3 EBR per port,
       but an EBR gives at most 36 bits per access. The distributed-RAM
       fallback costs about 4,400 LUTs per port, not 1,000, which would take
       the upgrade to about 91 % of the LUTs.
     - medium
     - one metadata table per engine of 512 slots in 5 EBR (512 x 36 mode),
       read in one access. Changed by rows 31 and 34, after which the
       resource table counts 198 EBR for the shipping image and 226 for the
       upgrade, 18 more than the device has
     - the resource table of the specification, ``make synth``
   * - 25
     - Credits returned only for bytes written to SDRAM, so the 64-byte
       header of every block leaked a quarter of a credit and the 32-credit
       window was gone after 128 blocks, about 0.28 s at full rate. A
       dropped block leaked all of its credits. Separately, a status packet
       could wait 164 us behind one whole drain block, more than half of the
       272 us credit loop.
     - medium
     - a credit returns when its 256 bytes leave the fill buffer for any
       reason, ring room gates the buffer on its own, and drain data goes in
       packets of at most 256 words with status packets between them. The
       host turnaround that is left, at most 254 us, is an assumed figure
     - ``fill_fullrate``
   * - 26
     - A DUT swapped two server segments. The second arrived first and was
       ignored, because progress moves only over contiguous data, and the
       first then filled only its own range. An acknowledgment that
       overtook an earlier one was lost the same way. The flow timed out and
       was reported as if the DUT had dropped a segment.
     - medium
     - none. The result is a reported close and never an early release, and
       remembering out-of-order ranges needs a further table and loop
       change. The specification lists the false timeout as a limit
     - ``dut_reorder`` (expected to time out and be reported),
       ``tests/cases/formal_reorder_timeout``
   * - 27
     - A firewall SYN proxy answered the client's SYN with its own SYN-ACK
       before the server's SYN-ACK record had left port 1. The engine
       learned that direction's offset against a placeholder that held no
       sent sequence number, so the client's ACK never matched and the
       proxy timed out the handshake.
     - medium
     - a segment that arrives before its direction's first transmit report
       is kept with a pending flag, and learning finishes once that end's
       flow-start record has been read. Records that await the direction
       are checked only after that
     - ``syn_proxy``
   * - 28
     - The gap field allowed 34 s, but times are compared modulo 2^32 and a
       difference of 2^31 ticks (17.18 s) or more reads as past. A long-poll
       reply recorded 20 s after its request left about 300 ns after it.
     - low
     - the gap holds at most 2^31 - 1 byte times. The host splits longer
       idles, and the fill engine drops a block with a larger gap as a block
       error
     - the record decoder test in ``tests/test_model_formats.py``
   * - 29
     - In the six-stage loop a stream decision parked a gated record as the
       flow's new cursor, and a receive event of the same flow entered one
       cycle later. It formed its slot address at the metadata read from the
       entry before the decision, which had no cursor, so no bypass could
       repair the read and the record was never stamped (8,279 states). A
       hold that compared with stages 2 and 3 was one stage late and failed
       the same way, and once transmit reports could move the cursor, a walk
       step one cycle behind a report failed again (704,462 states).
     - high
     - no operation of a flow is issued while another of the same flow is
       one or two cycles ahead (the engine holds every kind). A receive event
       also waits while an event or walk step of its flow is in the loop or
       queued, so one walk ends before the next event looks at the cursor.
       No variant removes this second rule, so the model has not shown that
       it is needed
     - ``formal/engine_loop.m`` and its variant nohold,
       ``tests/cases/formal_loop_pointer_hold``
   * - 30
     - A receive event stamped the head and moved the cursor onto a record
       parked only for order, leaving a walk step to step over it. The
       head's transmit report handed that record over first and emptied the
       list, and a new gated record was parked. The walk then read the
       departed record's next pointer, found the list ended and cleared the
       cursor, so the new record was never stamped and the flow timed out
       (deadlock after about 4.2 million states).
     - high
     - a transmit report that hands over the record under the cursor moves
       the cursor on with the head
     - ``formal/engine_loop.m`` and its variant nopop,
       ``tests/cases/formal_loop_cursor_pop``
   * - 31
     - A stream decision that parks R2 behind the tail R1 writes two slots
       in one write-back, R2's metadata and R1's next pointer. With one
       metadata RAM and one write address, one of the two writes is lost
       unless the loop stalls a cycle. Without R1's pointer, R2 never
       becomes the head and its flow times out.
     - medium
     - next pointers in their own RAM with their own write address and
       bypass (1 EBR per engine). The stamp and the flow index have their
       own RAMs too, so the slot tables take 9 EBR per engine
     - ``formal/engine_loop.m`` (three tables) and its variant link3, the
       resource table of the specification, ``make synth``
   * - 32
     - With a G + 1 flow start superseding G at once while G's timer ran,
       the odd port read generation 1's SYN-ACK ahead while generation 0's
       SYN-ACK waited for a SYN still in the DUT. A timer runs during every
       round trip, so the healthy generation 0 was closed and its SYN-ACK
       discarded under a lossless DUT (1,449 states).
     - high
     - G + 1 waits until G completes or is closed, and a parked G + 1 flow
       start supersedes G only when G's timer expires
     - ``formal/replay_messages.m`` and its variant supersede,
       ``tests/cases/formal_supersede_healthy``, ``index_reuse``
   * - 33
     - A DUT that delivered a segment twice raised the acknowledgment count
       with the copy, and an acknowledgment-kind record with ordinal 2 left
       before the second segment had come back (148,664 states).
     - medium
     - a repeat counts only for a pure ACK or a segment that moves sequence
       progress, so a copied data segment no longer counts. A DUT that
       duplicates a pure ACK stays a limit that the specification states.
       The fix itself has not been model-checked
     - ``formal/replay_messages.m`` variant duplicate (shows the case),
       ``tests/cases/formal_duplicate_ack``
   * - 34
     - The eviction FIFO took one entry per timer start and held 256. A
       timer starts on every round trip, and entries leave only while a port
       is short of slots, so in normal running the FIFO was full of stale
       entries after the first 256 round trips. A flow that stalled later
       found no room and could never be evicted, and the port's reader waited
       for slots until that flow timed out.
     - medium
     - one eviction list per port with a queued bit per flow, at most one
       entry per flow (2,048 entries, 2 EBR per port). Eviction runs while
       the port has fewer than 16 free slots
     - the eviction-order check of ``formal/replay_messages.m`` (every flow
       with a running timer is in its port's list), ``eviction_rate`` (not
       written yet)
   * - 35
     - A clk_gate or clk_tx reset in mid-traffic was followed by a re-arm.
       The arm cleared the capture rings and the drain engines with the
       replay state, so capture records not yet drained and the timed-out
       reports of the aborted session never reached the host.
     - high
     - the capture rings and drain engines run from the first arm after a
       clk_mem reset until the next clk_mem reset, and an arm clears only the
       replay rings, the replay readers and the fill credits. The capture
       ring base and size must be written before that first arm
     - ``reset_gate``, ``reset_tx``
   * - 36
     - During a clk_host reset in mid-traffic a word was written to the
       bridge, because the bridge's pin registers reset synchronously and
       clk_host stops with usb_clk. After the release the drain engine sent
       the rest of the capture block it had been sending, and the host
       received a malformed block.
     - high
     - the rst_host level forces RD_N, WR_N and OE_N high and turns off the
       data and byte-enable drivers, asynchronously. After a clk_host reset
       the drain stream is dropped up to the next block header, so every
       block that the reset cut is lost whole (every drain word not yet at
       the pins is lost, which can be more than one block)
     - ``reset_host``
   * - 37
     - After a pulled cable on port 1 and a lost receive clock on port 2, no
       unit produced link down or link up reports (kinds 6 and 7).
     - medium
     - a link reporter per pair in clk_mem merges a report into the engine's
       report stream when a port's synchronized link state differs from the
       last one reported. A drop shorter than the wait to be served is not
       reported
     - ``link_pull``
   * - 38
     - A clk_mem reset in mid-traffic loses the SDRAM content, and with it
       the capture records not yet drained and the abort reports that had not
       reached a ring.
     - medium
     - the capture rings start again only at the first arm that follows a
       write of a capture ring register, and the engine's abort reports wait
       in its report queue until then. The undrained capture records are
       still lost with the SDRAM content, as the specification states
     - ``reset_mem``
   * - 39
     - The loop was rebuilt in seven stages without bypasses, and the arbiter
       holds an operation for up to six cycles while another of its flow is
       in the loop. We tried one flow's back-to-back 64-byte segments on both
       ports of a pair, 60.5 clk_gate cycles apart at 1.49 million a second.
       In every segment time that flow has two receive events, two walk
       steps, two transmit reports and two head steps, which the hold spaces
       seven cycles apart (56 cycles), and the decisions for the burst's
       records were made before it. The flow keeps up with 4.5 cycles to
       spare. Its receive events wait at most 6 cycles for the hold and 21
       behind earlier work of the flow, and the release path stays at 713 ns
       plus 233 ns of the 2 us. Decisions read during the burst lag by up to
       the burst's length and hold other flows' decisions in the shared
       candidate for up to one segment time each. No fault
     - low
     - none needed. The specification's engine operations budget and
       release path record the arithmetic
     - ``burst_one_flow`` (see row 44). It runs one flow's 64
       back-to-back 64-byte segments on both ports of pair A, each released
       by the other end's, with the checker's gap and release-latency checks
       and a claim of 1.45 million frames a second. ``formal/engine_loop.m``
       covers the hold and the order rules at every spacing of its size
   * - 40
     - The model check of the rebuilt loop found that a receive event can pass
       the late walk queued by the decision that finishes learning before
       sending. The walk check is registered while that decision is in stage
       6 and counts only receive events and walk steps there, so the next
       segment of the direction enters in the cycle after and stamps the
       cursor record with its own time. The record is due later than the rule
       gives, never earlier
     - medium
     - the walk check also counts a decision of the flow in stage 6, which
       holds a receive event one cycle longer behind every decision of its
       flow. The loop model checks the narrower term (a stage-6 result that
       queues a walk step), which the RTL's term covers
     - ``formal/engine_loop.m`` (passes with the fix; variant latewalk, the
       old check, fails as expected), and the engine unit test "late walk"
       (``tests/cases/formal_late_walk``), which fails in the
       ``make mutant-late-walk`` build without the fix
   * - 41
     - The long case ``rate_line`` (12 ping-pong flows per pair at line rate,
       every record gated) failed in the reference model, and on the design
       the long cases ran at about 106,000 to 145,000 frames a second against
       230,000. The read-ahead limit counted only records not yet decided, so
       a reader parked gated records whose peers had not been sent until all
       256 slots were taken. The free slots sat at the eviction watermark, a
       sweep listed flows caught in an ordinary 2 us round trip, and eviction
       closed them.
     - high
     - a record counts against the read-ahead until it is handed over, freed
       or stamped, or is found waiting for a peer that has left the other port
       (at its decision, by a check step that the peer's transmit report
       queues, where a walk of the stamp cursor stops, or at a sweep step).
       A stalled flow now holds the read-ahead rather than the slots, so a
       sweep pass that begins with a read-ahead full also evicts flows whose
       head has waited beyond the 0.68 ms parking limit. The specification's
       Read-ahead section states the rule
     - engine unit tests "read-ahead, peer sent" and "eviction, read-ahead
       full", which both fail on the engine without the rule; ``rate_line``
       passes in the model's own run, and ``make rate`` runs it on the design
       at 222,750 frames a second per port with no eviction (listed miss for
       a release and a stream head due in the same byte time).
       ``dut_latency_sweep`` stays listed: its 160 ping-pong flows per pair
       park about 160 records per port whatever the DUT's latency
   * - 42
     - With the read-ahead rule in place the reference model still sent
       ``rate_line`` at about 214,000 frames a second. The recording's path
       returned a frame's last byte its one-way delay after the frame's last
       byte left, so a 960-byte frame began to come back before it had been
       sent. The testbench's DUT stores and forwards and queues frames on the
       receiving wire, so every gated record whose peer was long came back
       later than recorded, and each hop of a ping-pong chain added the
       difference to the replay's lag.
     - medium
     - the recording's path now behaves as the DUT does: the one-way delay
       runs from first byte to first byte, a frame starts back no sooner than
       2 byte times after its own last byte, and frames queue on the far end's
       receive wire
     - ``rate_line`` in the model's own run (no lag), and every directed
       case's own model run (``python3 -m pytest tests``)
   * - 43
     - ``eviction_rate`` left healthy records up to 295 us after the model's
       times, from about 18 us into the run with slots still free. The host
       set run 20 us after it queued the fill, and the fill of about 140 KB on
       channel 0 reached the rings at about 230 MB/s, so a port's records from
       its third block on were read up to 30 us into the run. The model reads
       every record from the arm on, and its timing classes trusted these
       records' gaps.
     - medium
     - the host sets run only after the fill has had time to reach the rings
       at 200 MB/s, and the model evicts a stalled flow when the engine's pass
       would reach it. The engine's passes now count from the rise of the
       transmit run level, as the model's do, so each blocked flow is
       evicted at the model's pass to within 3.3 us. The replay after the
       evictions, which latencies that the specification leaves open pace,
       still drifts from the model
     - ``eviction_rate`` (listed miss for the catch-up after the evictions)
   * - 44
     - One flow's 64-byte burst on both ports of pair A left port 1 at 1.41
       million frames a second against the 1.45 million claimed, because the
       round trip from a transmit report to the next hand-over of the flow
       (median 664 to 680 ns) does not fit in the 672 ns frame time. The
       engine's share is 20 to 35 clk_gate cycles, most of them same-flow
       holds, since the flow has eight operations in every frame time.
     - medium
     - a hand-over that is already due enters the release set in the cycle
       it is taken (4 clk_tx less), and the loop forwards the flow entry, so
       a same-flow operation costs four cycles instead of seven (row 45).
       Both ports then send 40 frames in the window, back to back
     - ``burst_one_flow``, and the transmit unit testbench's limit of 16
       cycles for an already-due release
   * - 45
     - With the hold cut to stages 1 to 3 and the entry forwarded, a receive
       event issued four cycles after a flow-start decision of its flow took
       the learned entry through the forward and stamped the parked record
       ahead of the walk that the decision queues from its output register.
       The loop model stopped on it at 110,327 states (record stamped by a
       segment other than its peer).
     - high
     - the walk check counts a decision of the flow in every stage from 1 to
       6, not only one in stage 6 that queues a walk, so a receive event
       stays at least eight cycles behind a decision of its flow
     - ``formal/engine_loop.m`` variant latewalk, the unit testbench's late
       walk and forward late walk tests, and
       ``make -C tb/unit/engine mutant-late-walk``
   * - 46
     - A recording of 240 flows on one port, each with one segment early
       and one about 1 ms later in the stream. The stream queue was a list
       that took up to 255 records, and a record stopped counting against
       the read-ahead once handed over, so the reader ran 240 records ahead.
       Each flow's second segment found its first one still queued, was
       parked for order and left right behind it, up to 238 records and
       166 us ahead of its place.
     - high
     - the scheduler reports a full stream queue (16 records behind its
       head) to the engine through a level synchronizer, and the engine
       grants the port no slot while it is full. The checker's stream order
       rule takes 48 as the queue's bound, which a simulation assertion in
       the transmit port checks
     - ``stream_queue_depth``, the transmit port and engine unit tests of
       the stream queue bound and their mutants
   * - 47
     - A clk_gate reset 60 us into a session whose port 1 ring still held
       raw records. Each replay reader restarted with its buffer count from
       before the restart, copied 32 stale records twice round into fresh
       slots, and every hog record left twice after the reset. The
       schedulers kept their queues through a clk_gate or clk_mem abort, so
       records of the aborted session also left up to 162 us after it.
     - high
     - a reader restart clears the buffer count and waits for the ring count
       to settle, and the abort holds each scheduler's lists in reset once
       its committed frame has left
     - ``reset_gate``, ``reset_tx``, the checker's rule against records sent
       after an abort, and the memory and transmit unit tests of a re-arm
       and of an abort in mid-frame
   * - 48
     - After power-up, a read of an rx counter and then a read of BASE of
       the same unit. The counter sequencer started a read whenever the
       request was high, and the port dropped the request only in the cycle
       after ``read_done``, so one counter read started twice and was
       answered twice. Every later access of that unit timed out.
     - high
     - a counter read starts only while ``read_done`` is low
     - the receive port unit test of one response per request
   * - 49
     - A soft reset of one receive domain in the middle of a stream of
       short ungated frames, with its clock running, and a receive clock
       stopped for 220 us. The link was a register in rx_clk that the
       port's reset cleared, so the soft reset discarded frames and
       reported a link down, and a stopped clock left the link up.
     - high
     - the port's link is the in-band status AND the clock monitor's
       clock-present level, registered in clk_tx, and the in-band status
       has its own reset, which a soft reset of the port does not assert
     - ``link_rx_clock``
   * - 50
     - A 2 KB capture ring and the host holding TXE_N high for 240 us
       while 230 frames arrive. The ring writer dropped a record or report
       that found the ring full and counted it in CAPTURE_DROPPED, so the
       capture FIFO never filled, no capture overflow report was made, and
       engine reports were lost.
     - high
     - a record or report that finds the ring full waits at the writer,
       so the capture FIFO fills and the capture writer makes the overflow
       report. Engine reports back up into the engine's report queue, whose
       room flag stops the operations that make reports
     - ``capture_ring_full`` and the memory unit test of a small capture
       ring
   * - 51
     - 270 flows whose SYNs the DUT holds, with the replies taking two
       slots each. A flow joined its port's eviction list only at a sweep
       step, so a port short of slots evicted nothing until the first sweep
       pass, up to 1 ms later.
     - medium
     - every operation that starts a flow's timer also queues the flow on
       that port's eviction list
     - ``eviction_slots`` and the engine unit test of eviction order from
       timer start
   * - 52
     - A raw record and then a SYN with data offset 5 as the last record
       filled. The reader waited for a second record after every SYN, so
       the SYN stayed in the reader until another record was filled behind
       it.
     - medium
     - the reader waits only after a SYN whose data offset is above 8
     - the memory unit test of a SYN as the last record filled
   * - 53
     - A pure ACK with a 28-byte TCP header recorded with length 64, sent
       as 66 bytes, and a data segment of the same flow read while the ACK
       was unsent. The due time of the record parked for order counted from
       the recorded length, so the segment started up to 9 byte times early.
     - medium
     - the transmit report carries the end of the frame as built, and the
       next record's gap counts from it
     - ``order_gap_sent``
   * - 54
     - READ_AHEAD_LIMIT 1 and SYNs with extension records. The reader held
       the SYN's slot and waited for a second, which the engine never
       granted at the limit, so both ports of the pair stopped for good.
     - high
     - the limit takes 2 to 256, and a write below 2 is taken as 2
     - ``read_ahead_one`` and the engine unit test of the read-ahead floor
   * - 55
     - One flow index with generation G+1's SYN read in the middle of G on
       both ports. G's later records were parked behind G+1's SYN, which
       waited for G to finish, and no timer ran, so the index stayed stuck.
       With the index free, records of a generation waiting for its opening
       were discarded, and a walk stopped at a record of an older
       generation.
     - high
     - a record of the open generation that would park behind a newer one
       closes its generation as superseded, a free entry parks a record
       behind the records already parked on its port, and a walk steps over
       a record of an older generation
     - ``generation_overlap``, the engine unit tests of two generations in
       one list, and ``formal/replay_messages.m`` variant generation
   * - 56
     - ACK segments with data offset 9 to 15 and no extension record. The
       builder sent TCP header bytes 32 onward from a buffer that still held
       an earlier frame's bytes, while the checksum counted them as zeros.
     - high
     - those bytes are sent as zeros, which the checksum already covered
     - ``long_header`` and the transmit unit test of long TCP headers
   * - 57
     - The fill engine loads its cumulative credit count with 32 at an arm
       and clears it at a clk_mem reset, and the count crossed to clk_host
       as a Gray-coded bus. From 0 to 32 two bits change at once, so
       clk_host could decode 63 and grant the host more credits than the
       fill buffer holds.
     - high
     - the count crosses through a one-entry asynchronous FIFO, so clk_host
       sees only values that the fill engine held. A simulation check in
       ``tgen_gray_sync`` fails any Gray source that moves by more than one
       count in a cycle
     - the Gray synchronizer's unit tests of a skewed jump and of the check,
       and the check itself in every testbench run
   * - 58
     - A clk_mem reset just after the first packet of a capture block had
       reached the host. The drain realigners and the transmitter's gather
       were reset only with clk_host, so the interrupted block went on with
       words of the next block and reached the host with a bad CRC.
     - high
     - the memory reset, already synchronized into clk_host by the register
       crossing, resets the realigners and cuts the gather, and the host
       drops a block cut by a clk_mem reset
     - ``reset_mem_drain``
   * - 59
     - The bridge inputs with the routed delays of the whole design. The
       usb_clk pad reaches PLL_HOST through about 3 ns of routing that the
       PLL does not compensate, so clk_host reached the bridge flops 2.4 to
       2.7 ns after the pin edge and the input hold was -1.6 ns against the
       bridge's minimum output delay of 1.0 ns.
     - high
     - clk_host is taken from PLL_HOST CLKOS, 2.292 ns ahead of CLKOP, which
       leaves about 0.7 ns on both input sides
     - ``make bridge-timing`` on the routed run, and the bridge unit test of
       the data enable's two cycles
   * - 60
     - A clk_tx reset alone with the replay idle. The engine rebuilt its free
       list with all 256 slots at the abort, but the slot FIFO toward the
       reader still held the 18 slots granted ahead of the idle reader, so
       FREE_SLOTS read 255 and READ_AHEAD 1, the reader took the stale slots
       in the next session while the engine granted the same numbers again,
       and frames left with another record's content.
     - high
     - the four crossings that carry slot numbers (granted slots, record
       messages, hand-overs, transmit reports) take the engine's abort as
       their reset, and each reader drops the record that it is copying and
       its slots while the abort lasts. A simulation check in the free list
       fails a slot that enters it twice
     - ``abort_tx_slots``, ``reset_tx_slots``, and the free list's check in
       every run
   * - 61
     - A clk_host reset in mid-replay. The clk_host copy of each credit count
       was reset to 0 and the first status packet went out at once, before
       the count had crossed again, so a host following the count modulo
       2^16 read 65,483 credits granted.
     - high
     - the bridge starts no status packet until both counts have arrived
       since its reset, or the memory domain is in reset, when the count is
       0 by rule
     - ``reset_host_credits`` and ``reset_host`` with the checker's credit
       rule, and the bridge unit test of a status packet held until both
       counts are known
   * - 62
     - A flow recorded from one side, with the other end's empty-end marker
       only. Its ACK records waited for an opposite offset that could never
       be learned, and the head counted as waiting only once the opposite
       direction had sent, so no timer started and the flow never timed out.
       A gated head whose peer was never recorded had the same gap.
     - high
     - a head also counts as waiting once the other end is done in its
       generation, so its timer runs and the flow is listed for eviction. A
       gated head then also stops counting as read-ahead
     - ``one_sided_flow``, the engine unit tests of one-sided flows, and
       ``formal/replay_messages.m`` scenarios 7 and 8 with variant done
   * - 63
     - A SYN-ACK lost in the DUT, with the server's ungated FIN forwarded
       after it. A direction whose flow-start record carries SYN learned from
       its first received segment whatever it carried, so the FIN taught
       offset 1 and progress past the SYN-ACK, and the client's records gated
       on the SYN-ACK left acknowledging f694ffab.
     - high
     - the receive operation carries the segment's SYN flag, and such a
       direction learns only from a received SYN. Only a SYN is kept as
       pending ahead of the flow-start record, and any other segment before
       it moves neither offset nor sequence progress
     - ``lost_syn_ack``, the engine unit tests of SYN learning with mutant
       syn-ignored, and ``formal/replay_messages.m`` scenario 9 and the loop
       model's lost-SYN run, each with variant synloss
   * - 64
     - A clk_host reset while the host fills. Both fill buffers are reset
       with the bridge, so the fill data in them is lost and the fill engine
       never returns its credits, and the host's window shrinks until the
       next arm.
     - medium
     - none in the design, because a clk_host reset comes only from a
       stopped bridge clock. The specification states the limit, and a host
       that was filling stops and arms again
     - none; no case fills across a clk_host reset
   * - 65
     - A zero-window ACK Z and a window update W 1.5 ms later with the same
       acknowledgment, and the server's data S awaiting the second
       occurrence (ordinal 2), under a timeout of 1 ms. An
       acknowledgment-kind peer counted as sent once the sent
       acknowledgment reached the awaited value, so S's flow aged from Z on
       and was closed as timed out at the first pass, before W had been
       sent. With a full read-ahead the sweep evicted such a flow instead.
     - high
     - each direction keeps a sent acknowledgment count, and the peer of an
       acknowledgment-kind record with ordinal n has left only at the n-th
       sent occurrence of its value (row 66), beyond it, or with the other
       end done.
       A report that repeats the sent acknowledgment queues the check step
     - ``ack_ordinal_timer``, ``ack_ordinal_eviction``, the engine unit
       tests of ordinals with mutants decide-ordinal-tail and
       repeat-no-check, the reference model's fault sent_ack_any, and
       ``formal/replay_messages.m`` scenario 4 with variant sentordinal
   * - 66
     - A client sends data D, its retransmission D' and a pure ACK W, all
       with acknowledgment A, and the server's data S awaits W, under a
       timeout of 1 ms with W 1.5 ms after D'. The sent count took every
       sent segment with A, the received count only a pure ACK or a segment
       that moved sequence progress. With ordinal 2 S's flow aged from D'
       and was closed before W was sent. With ordinal 3 the received count
       never reached 3, and the flow timed out although W came back.
     - high
     - an occurrence of A is the first segment with A, a pure ACK, or a
       segment with sequence space beyond every earlier one of its
       direction. The host's ordinal, the sent count (against the sent
       sequence end) and the received count (against sequence progress)
       all count occurrences, so S carries ordinal 2
     - ``ack_ordinal_retransmit``, the engine unit tests of retransmissions
       with mutant sent-repeat-any, the reference model's fault
       sent_every_repeat, and ``formal/replay_messages.m`` scenario 10 with
       variants retransmit and received
