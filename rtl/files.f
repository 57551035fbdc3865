rtl/cabac_pkg.sv
rtl/bac.sv
rtl/binarizer.sv
rtl/cabac_engine.sv
rtl/cabac_top.sv
rtl/clock_gate.sv
rtl/coef_buffer.sv
rtl/ctx_init.sv
rtl/ctx_store.sv
rtl/mb_block_request.sv
rtl/mb_intra_mode.sv
rtl/mb_neighbour.sv
rtl/mb_packet_buffer.sv
rtl/mb_syntax.sv
rtl/mv_predictor.sv
rtl/packer.sv
rtl/packer_bits.sv
rtl/packer_emulation.sv
rtl/packer_header.sv
rtl/packer_output.sv
rtl/regfile_64x64.sv
rtl/regs.sv
rtl/reset_tree.sv
rtl/residual_coder.sv
rtl/size_proj.sv
rtl/slice_ctrl.sv
rtl/sram_128x64.sv
rtl/sram_256x128.sv
rtl/sram_256x64.sv
rtl/syn_in.sv
