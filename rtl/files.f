+incdir+rtl
rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/clock_gate.sv
rtl/clock_mux.sv
rtl/metal_revision.sv
rtl/sram_sp_256x32.sv
rtl/sram_sp_256x48.sv
rtl/sram_2p_512x32.sv
rtl/nco_mixer.sv
rtl/decimator.sv
rtl/corr_lane.sv
rtl/corr_array.sv
rtl/equalizer.sv
rtl/eq_table.sv
rtl/cfg_ring.sv
rtl/cfg_regs.sv
rtl/sweep_ctrl.sv
rtl/align_buffer.sv
rtl/blender.sv
rtl/jerez_chn.sv
