rtl/common/mem_dp.sv
rtl/common/mem_dp_2clk.sv
rtl/common/mem_tdp.sv
rtl/common/mem_rom.sv
rtl/common/clock_gate.sv
rtl/common/sync_bits.sv
rtl/common/reset_sync.sv
rtl/common/reset_copy.sv
rtl/common/async_fifo.sv
rtl/common/fifo_head_stage.sv
rtl/link/link_code_pkg.sv
rtl/link/link_rx_lane.sv
rtl/link/link_rx.sv
rtl/link/port_aligner.sv
rtl/link/link_tx_release.sv
rtl/link/link_tx_serializer.sv
rtl/link/link_tx_port.sv
rtl/link/link_tx.sv
rtl/fft/fft_sdf.sv
rtl/fft/fft_rx.sv
rtl/core/tone_buffer.sv
rtl/core/correlator.sv
rtl/core/denoiser.sv
rtl/core/coef_average.sv
rtl/core/canceller.sv
rtl/core/coef_ctrl.sv
rtl/core/fdx_core.sv
rtl/eth/eth_crc32.sv
rtl/eth/eth_mac_rx.sv
rtl/eth/eth_mac_tx.sv
rtl/eth/eth_mac_core.sv
rtl/eth/eth_mac.sv
rtl/eth/mdio_master.sv
rtl/eth/eth_host_rx.sv
rtl/eth/eth_host_tx.sv
rtl/eth/eth_request.sv
rtl/eth/eth_host.sv
rtl/host/bus_target.sv
rtl/host/regs_rx.sv
rtl/host/regs_core.sv
rtl/host/regs_tx.sv
rtl/host/soft_reset_ctrl.sv
rtl/host/status_sync.sv
rtl/host/host_regs.sv
rtl/trace/sdram_io.sv
rtl/trace/sdram_ctrl.sv
rtl/trace/trace_capture.sv
rtl/trace/trace.sv
rtl/top/gearing_sync.sv
rtl/top/supervisor.sv
rtl/top/diabase_fdx_top.sv
