rtl/monazite_sync.sv
rtl/monazite_reset_sync.sv
rtl/monazite_clock_gate.sv
rtl/monazite_clk_ctrl.sv
rtl/monazite_sincos_rom.sv
rtl/monazite_atan_rom.sv
rtl/monazite_recip_rom.sv
rtl/monazite_amp_rom.sv
rtl/monazite_regs.sv
rtl/monazite_loader.sv
rtl/monazite_bbuf.sv
rtl/monazite_angle.sv
rtl/monazite_seed.sv
rtl/monazite_sched.sv
rtl/monazite_gain.sv
rtl/monazite_lane_control.sv
rtl/monazite_lane.sv
rtl/monazite_smem.sv
rtl/monazite_trace.sv
rtl/monazite_track_writer.sv
rtl/monazite_frame_live.sv
rtl/monazite_frame_stream.sv
rtl/monazite_frame_decoder.sv
rtl/monazite_frame.sv
rtl/monazite_axis_fifo.sv
rtl/monazite_dem.sv
