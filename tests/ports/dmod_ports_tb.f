rtl/dmod_pkg.sv
rtl/dmod_feeder_pkg.sv
rtl/dmod_clock_gate.sv
rtl/dmod_sync.sv
rtl/dmod_reset_sync.sv
rtl/dmod_sram_256x64.sv
rtl/dmod_regs.sv
rtl/dmod_apb_bridge.sv
rtl/dmod_axis_ingest.sv
rtl/dmod_edge_store.sv
rtl/dmod_stall_ctrl.sv
rtl/dmod_divider.sv
rtl/dmod_transform.sv
rtl/dmod_edge_setup.sv
rtl/dmod_feeder_fetch.sv
rtl/dmod_feeder_prep.sv
rtl/dmod_feeder_queue.sv
rtl/dmod_feeder_start.sv
rtl/dmod_feeder_admit.sv
rtl/dmod_feeder_scan.sv
rtl/dmod_feeder_cross.sv
rtl/dmod_feeder.sv
rtl/dmod_seg_unit.sv
rtl/dmod_accum_row.sv
rtl/dmod_coverage.sv
rtl/dmod_dose_map.sv
rtl/dmod_prox_iter.sv
rtl/dmod_tile_out.sv
rtl/dmod_tile.sv
rtl/dmod_out_pack.sv
rtl/dmod_dose_buffer.sv
rtl/dmod_beam_port.sv
rtl/dmod_top.sv
tb/models/ICGx1_ASAP7_75t_L.v
tb/models/fakeram_256x64.v
tests/ports/dmod_ports_tb.sv
