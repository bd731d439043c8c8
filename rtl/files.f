rtl/fkf_clock_gate.sv
rtl/fkf_sync.sv
rtl/fkf_reset_sync.sv
rtl/fkf_sram.sv
rtl/fkf_input_buffer.sv
rtl/fkf_work_memory.sv
rtl/fkf_skid.sv
rtl/fkf_ingress.sv
rtl/fkf_egress.sv
rtl/fkf_twiddle_rom.sv
rtl/fkf_regfile.sv
rtl/fkf_regfile_port.sv
rtl/fkf_lane.sv
rtl/fkf_mask.sv
rtl/fkf_load_path.sv
rtl/fkf_store_path.sv
rtl/fkf_issue.sv
rtl/fkf_sequencer.sv
rtl/fkf_control.sv
rtl/fkf.sv
