rtl/smr_clock_gate.sv
rtl/smr_sram_256x256.sv
rtl/smr_sram_64x256.sv
rtl/smr_sync.sv
rtl/smr_reset_sync.sv
rtl/smr_axi.sv
rtl/smr_regs.sv
rtl/smr_pose_table.sv
rtl/smr_transform.sv
rtl/smr_deskew.sv
rtl/smr_point_buffer.sv
rtl/smr_issue.sv
rtl/smr_inflight.sv
rtl/smr_row_hash.sv
rtl/smr_voxel.sv
rtl/smr_map_bank.sv
rtl/smr_probe.sv
rtl/smr_jacobian.sv
rtl/smr_accum.sv
rtl/smr_map_mgr.sv
rtl/smr.sv
