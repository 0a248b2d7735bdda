Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. They worked concrete cases through it and reported
only faults that they could show. The architecture was reviewed again after
the first round of fixes. Each row below is one fault with its failing case,
its severity, the fix now in the design, and the test or run that covers it.
Rows 1 to 11 come from the first review and rows 12 to 17 from the second.

Testbench cases live in ``tb/cases/``, the Murphi models in ``formal/``, and
the runs behind ``make pnr`` and ``make rate``. Of these, only
``tests/test_pinplan.py`` had been run when this table was written. The other
cases and models are named here so that each fault has exactly one owner test.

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
     - ``tb/cases/syn_options`` (byte-exact SYN with options and timestamps)
   * - 2
     - 48 captured bytes from the destination MAC kept only 14 TCP bytes, 10
       behind a VLAN tag, so the flags were the last field captured.
     - medium
     - 12-byte capture descriptor with a 48-bit timestamp and the VLAN TCI,
       and 52 captured bytes from the IPv4 header for IPv4 frames
     - ``tb/cases/capture_vlan_ts``
   * - 3
     - A same-flow operation two cycles behind read the entry before the
       first one's write and wrote stale progress back. At three cycles the
       read and the write met on one EBR address in one edge. A healthy flow
       lost its release and timed out.
     - high
     - the compute stage compares its flow with all three operations in
       flight and takes the newest match
     - ``formal/engine_loop.m``, ``tb/cases/loop_distance`` (distances 1, 2
       and 3)
   * - 4
     - With one FIFO release queue per port, ten back-to-back released
       segments of flow F held flow G's release about 109 us past its limit,
       and a head waiting on its own flow's stream entry held the queue for
       up to 400 us.
     - high
     - release set with at most one entry per flow, handed over only when the
       flow has no earlier unsent record on the port, served by earliest due
       time. Gated gaps count from the peer segment
     - ``formal/replay_messages.m``, ``tb/cases/release_fg``
   * - 5
     - Two readers running at different distances ahead delivered a SYN-ACK
       about 86 us before its SYN. A closed index discarded it, or an open older generation let
       it leave before its peer.
     - high
     - flow-start flag on each end's first record, a generation opens on its
       first record from either port once the previous one is finished, and
       newer-generation records park until then
     - ``formal/replay_messages.m``, ``tb/cases/unequal_readahead``,
       ``tb/cases/index_reuse``
   * - 6
     - A flow recorded without its handshake had ACK set on both ends' first
       records with neither offset learned, so each end waited for the other
       until the timeout.
     - high
     - a flow-start record without SYN is sent with an offset of 0
     - ``tb/cases/midconnection``
   * - 7
     - With a 10 ms timeout, an old SYN held 15 ms in the DUT arrived after
       its index had been reused, taught the new generation a false offset
       and released its SYN-ACK early with a wrong acknowledgment.
     - medium
     - the client port carries the generation, segments of any other
       generation are dropped, and a closed index stays closed for at least
       the timeout
     - ``tb/cases/late_old_syn``
   * - 8
     - A register write refused during a clk_gate reset was performed at the
       reset's release, and an access in the first cycle after the release
       was lost.
     - medium
     - register accesses cross through request and response FIFOs that hold
       both sides empty until both are out of reset
     - ``tb/cases/reset_tx``, ``reset_mem``, ``reset_gate``, ``reset_host``,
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
     - the specification states the 0.68 ms limit and the eviction beyond it
     - ``make rate`` with ``tb/cases/dut_latency_sweep`` (full-length run,
       DUT latency raised until evictions start)
   * - 11
     - A 64 KB fill block at 400 MB/s filled the 16 KB bridge buffer in about
       79 us while the SDRAM took fill at 193 MB/s, so the device would have
       stopped reading the bridge.
     - low
     - fill credits stand for on-chip buffer space and return only when their
       data is written to SDRAM
     - ``tb/cases/fill_fullrate`` (full-rate fill on one pair, register
       traffic and fill on the other)
   * - 12
     - An unpaced reader filled the slots with gated records whose peers had
       not even been sent yet. Their timers ran, and the engine timed out or
       evicted healthy flows.
     - high
     - a flow's timer runs, and the flow can be evicted, only after its
       parked head's awaited peer has left the other port. If no flow
       qualifies, the reader waits
     - ``tb/cases/readahead_future_gated``
   * - 13
     - Sixteen slow responses filled the 16-entry release set and blocked
       every other flow of the port until one of them fell due.
     - high
     - a timing wheel over all 256 slots of the port, from which a record
       moves into the release set only when it is due within 2 us
     - ``tb/cases/slow_responses_17``
   * - 14
     - The DUT dropped a data segment, a later segment or a cumulative ACK
       moved progress past the awaited value, and the gated segment left
       although its peer had never arrived.
     - high
     - sequence progress advances only over contiguous data, and an
       acknowledgment-kind record needs an exact match
     - ``tb/cases/dropped_peer``
   * - 15
     - A new generation of an index opened while the old one still had
       unread records on one end, which then were discarded or mixed with
       the new flow.
     - high
     - last flag on each end's last record, an empty-end marker for an end
       without records, and the new generation opens only when both ends are
       done or the old one is closed
     - ``tb/cases/generation_unread_end``, ``formal/replay_messages.m``
   * - 16
     - In a connection that was open at capture start, a delayed ACK left
       both ends waiting for an unlearned offset until the timeout.
     - high
     - every record of a no-SYN flow is sent with an acknowledgment offset of
       0 until the opposite offset is learned
     - ``tb/cases/midconnection_delayed_ack``
   * - 17
     - A returned segment that satisfied several parked records stamped only
       the head, so records parked behind it lost their peer's arrival time
       and left late.
     - medium
     - the engine walks the parking list and stamps every record that the
       segment satisfies, stopping at the first that it does not
     - ``tb/cases/parked_stamps``
