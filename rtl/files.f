rtl/common/tgen_pkg.sv
rtl/engine/tgen_engine_pkg.sv
rtl/mac/tgen_crc_pkg.sv
rtl/mem/tgen_mem_pkg.sv
rtl/common/tgen_async_fifo.sv
rtl/common/tgen_gray_sync.sv
rtl/common/tgen_io.sv
rtl/common/tgen_pending_store.sv
rtl/common/tgen_ram_sdp.sv
rtl/common/tgen_reg_crossing.sv
rtl/common/tgen_reset_sync.sv
rtl/common/tgen_sync.sv
rtl/engine/tgen_engine_decide.sv
rtl/engine/tgen_engine_fifo.sv
rtl/engine/tgen_engine_free_list.sv
rtl/engine/tgen_engine_prepare.sv
rtl/engine/tgen_engine_ram.sv
rtl/engine/tgen_engine_regs.sv
rtl/engine/tgen_engine_step.sv
rtl/engine/tgen_gate_engine.sv
rtl/host/tgen_host_bridge.sv
rtl/host/tgen_host_flash.sv
rtl/host/tgen_host_global.sv
rtl/host/tgen_host_pins.sv
rtl/host/tgen_host_receiver.sv
rtl/host/tgen_host_reg_master.sv
rtl/host/tgen_host_transmitter.sv
rtl/mac/tgen_mac_rx.sv
rtl/mac/tgen_mac_tx.sv
rtl/mac/tgen_rgmii_rx.sv
rtl/mac/tgen_rgmii_tx.sv
rtl/mac/tgen_rx_stats.sv
rtl/mac/tgen_tx_mac.sv
rtl/mem/tgen_capture_ring_writer.sv
rtl/mem/tgen_drain_engine.sv
rtl/mem/tgen_fill_engine.sv
rtl/mem/tgen_mem_arbiter.sv
rtl/mem/tgen_mem_regs.sv
rtl/mem/tgen_mem_system.sv
rtl/mem/tgen_replay_reader.sv
rtl/mem/tgen_ring_count.sv
rtl/mem/tgen_ring_stager.sv
rtl/mem/tgen_sdram_ctrl.sv
rtl/mem/tgen_stream_crc.sv
rtl/rx/tgen_capture_writer.sv
rtl/rx/tgen_rx_classifier.sv
rtl/rx/tgen_rx_parser.sv
rtl/rx/tgen_rx_port.sv
rtl/top/tgen_clocks.sv
rtl/top/tgen_drain_resync.sv
rtl/top/tgen_link_reporter.sv
rtl/top/tgen_pll.sv
rtl/top/tgen_reset_ctrl.sv
rtl/top/tgen_rx_clock_monitor.sv
rtl/top/tgen_top.sv
rtl/tx/tgen_tx_builder.sv
rtl/tx/tgen_tx_common.sv
rtl/tx/tgen_tx_mdio.sv
rtl/tx/tgen_tx_port.sv
rtl/tx/tgen_tx_schedule.sv
