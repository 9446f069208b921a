rtl/crc_pkg.sv
rtl/engine_pkg.sv
rtl/clock_gate.sv
rtl/sync_cell.sv
rtl/regfile_128x64.sv
rtl/ram_64x256.sv
rtl/reset_control.sv
rtl/ring_stop.sv
rtl/ring_bridge.sv
rtl/register_chain_node.sv
rtl/top_registers.sv
rtl/engine_registers.sv
rtl/memory_bist.sv
rtl/dispatcher.sv
rtl/descriptor_intake.sv
rtl/ingress_buffer.sv
rtl/digest_crc.sv
rtl/guard_crc.sv
rtl/pdu_parser.sv
rtl/cursor.sv
rtl/descriptor_pool.sv
rtl/tuple_builder.sv
rtl/packer.sv
rtl/metadata_stage.sv
rtl/completion_tracker.sv
rtl/burst_merge.sv
rtl/data_merge.sv
rtl/metadata_merge.sv
rtl/engine.sv
rtl/buckram_dix.sv
