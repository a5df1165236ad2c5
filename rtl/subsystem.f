rtl/common/clock_gate.sv
rtl/common/mem_dp.sv
rtl/common/mem_tdp.sv
rtl/common/mem_dp_2clk.sv
rtl/common/mem_rom.sv
rtl/common/reset_copy.sv
rtl/fft/fft_sdf.sv
rtl/fft/fft_rx.sv
rtl/core/tone_buffer.sv
rtl/core/correlator.sv
rtl/core/denoiser.sv
rtl/core/coef_average.sv
rtl/core/canceller.sv
rtl/core/coef_ctrl.sv
rtl/core/fdx_core.sv
