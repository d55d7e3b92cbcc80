// ======================================================================
// top_files.f
// Top-level RTL in compile order
// ======================================================================
rtl/xbc_sync.sv
rtl/xbc_reset_sync.sv
rtl/xbc_clock_gate.sv
rtl/xbc_clock_or.sv
rtl/xbc_clock_mux2.sv
rtl/xbc_sram_1p.sv
rtl/xbc_top_clock_mux.sv
rtl/xbc_top_resets.sv
rtl/xbc_top_slot_counter.sv
rtl/xbc_top_input_capture.sv
rtl/xbc_top_beam_align.sv
rtl/xbc_top_beam_mux.sv
rtl/xbc_top_crossbar_slice.sv
rtl/xbc_top_context_table.sv
rtl/xbc_top_counter.sv
rtl/xbc_top_registers.sv
rtl/xbc_top_crossing_core.sv
rtl/xbc_top_register_port.sv
rtl/xbc_top_output_bank.sv
rtl/xbc_top.sv
