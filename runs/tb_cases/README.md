# Top-level testbench cases

We ran every directed case with `flow/tb_cases.sh` on commit 7b2cef5, in
five streams side by side after one Verilator build. Each case is generated
by the reference model, simulated against tgen_top with the PHY, DUT, SDRAM
and bridge models, and then checked by `python3 -m tgen_model.check`. A case
passes only when the testbench reports PASS and the checker finds no
violation. Simulation ran at 12 to 16 us of device time per second, so a
2 ms case takes two to three minutes.

| Case | Result |
|---|---|
| ack_clocked_bulk | pass |
| capture_vlan_ts | pass |
| dropped_peer | pass |
| fill_fullrate | pass |
| generation_unread_end | pass |
| index_reuse | pass |
| late_old_syn | pass |
| link_pull | pass |
| loop_distance | pass |
| midconnection | pass |
| midconnection_delayed_ack | pass |
| parked_stamps | pass |
| readahead_future_gated | pass |
| release_fg | pass |
| reset_gate | pass |
| reset_host | pass |
| reset_mem | fail (listed miss) |
| reset_rx0 | pass |
| reset_tx | pass |
| slow_responses_17 | pass |
| smoke | pass |
| syn_options | pass |
| syn_proxy | fail (listed miss) |
| unequal_readahead | pass |
| window_update | pass |

23 of 25 cases pass. The two listed misses are in tests/known_misses.txt.

reset_mem fails because a clk_mem reset loses the capture records and the
abort reports that had not yet been drained, and because the first capture
block of port 0 after the reset held records that no write had reached.
The checker reports three missing timed-out reports and four capture
records that match no frame.

syn_proxy fails because the engine does not yet hold a segment that arrives
before its direction's first transmit report (learning before sending). The
client's acknowledgment of the proxy's SYN-ACK never leaves, and the flow
times out (two never-sent records and two timeout reports).

Earlier runs of the same cases found faults that are now fixed: the memory
session ended when replay started, no unit wrote link reports, a re-arm
cleared undrained capture rings (reset_gate, reset_tx), and the bridge wrote
a word while in reset and sent an interrupted drain block as a malformed one
(reset_host). The host model's credit count at arm was also wrong, which had
delayed the replay by about 70 us and failed the release latency check in
five cases.

Not run here: the full-length rate runs, a sweep of DUT latency up to the
eviction limit, and the cases eviction_rate, dut_reorder and reset_rx1 to
reset_rx3, which are not written yet.
