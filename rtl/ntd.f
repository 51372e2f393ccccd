rtl/ntd_pkg.sv
rtl/ntd_clock_gate.sv
rtl/ntd_sync.sv
rtl/ntd_reset_sync.sv
rtl/ntd_sram_256x32.sv
rtl/ntd_sram_256x64.sv
rtl/ntd_sram_256x128.sv
rtl/ntd_ctrl.sv
rtl/ntd_fill_cdc.sv
rtl/ntd_cfg.sv
rtl/ntd_sched.sv
rtl/ntd_addr.sv
rtl/ntd_index_fetch.sv
rtl/ntd_bank_arb.sv
rtl/ntd_cb_fetch.sv
rtl/ntd_weight_seq.sv
rtl/ntd_booth_encode.sv
rtl/ntd_booth_mul.sv
rtl/ntd_csa.sv
rtl/ntd_csa_tree.sv
rtl/ntd_interp.sv
rtl/ntd_dot.sv
rtl/ntd_activate.sv
rtl/ntd_lane.sv
rtl/ntd_return.sv
rtl/ntd.sv
