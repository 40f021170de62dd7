pucch_pkg.sv
rx_default_pkg.sv
host/host_pkg.sv
sequencer/sequencer_pkg.sv
common/async_fifo.sv
common/ebr_primitive.sv
common/dsp_multiply.sv
common/io_primitive.sv
common/ebr_registered_ram.sv
common/pulse_sync.sv
common/reset_sync.sv
common/sync_bits.sv
detector/detector_pkg.sv
detector/detector_weight.sv
engine/engine_block_ram.sv
engine/engine_hazard_check.sv
engine/engine_lut_ram.sv
host/host_mac_rx.sv
host/host_mac_tx.sv
host/host_parser.sv
host/host_reply_source.sv
host/host_request_engine.sv
host/host_result_framer.sv
host/host_rgmii_rx.sv
host/host_rgmii_tx.sv
host/host_tx_arbiter.sv
link/link_control.sv
link/link_core.sv
link/link_framer.sv
link/link_lane.sv
link/link_train.sv
sequencer/sequencer_commit.sv
sequencer/sequencer_dual_ram.sv
sequencer/sequencer_issue.sv
sequencer/sequencer_link.sv
sequencer/sequencer_ram_fifo.sv
sequencer/sequencer_scan.sv
sequencer/sequencer_simple_ram.sv
sequencer/sequencer_small_fifo.sv
flash/flash_spi.sv
flash/flash_control.sv
flash/flash_port.sv
capture/capture_fifo.sv
capture/capture_lane.sv
capture/capture_merge.sv
capture/capture_bridge.sv
capture/capture_registers.sv
capture/capture_stream.sv
capture/capture_sdram.sv
accumulator_bank.sv
alignment_buffer.sv
capture_controller.sv
management/phy_management.sv
clock_reset.sv
correlation_engine.sv
detector.sv
host_port.sv
link_receiver.sv
pucch_top.sv
register_file.sv
slot_sequencer.sv
