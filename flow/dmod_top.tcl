# FLOORPLAN
# The height is the two tile rows and the spine. The width is the widest on the macro grid inside an
# aspect of 1.65, and the 12.096 um it gained over release 1.2 went to the west column, where the
# feeder filled two thirds of the rows (floorplan notes).
set die_size {385.344 233.712}
set core_margin 1.08
set tap_distance 25
set west_column_width 79.75
set channel_width 2.592
set spine_width 12.0
set east_column_width 45.0
set keepout_size {45 45}

# Rows stop 3 um short of the tiles on their sides, so that no cell lands in a channel, and 1.08 um
# above and below them, so that the spine keeps rows for its taps.
set macro_halo {3.0 1.08}

# PINS
# Each group is spread evenly, in the order given, over its stretch of the edge. The stretches follow
# the macros: APB under the west column, clocks, resets and scan in the channel between u_tile_6 and
# u_tile_5, and the beam port on the 60 um under the dose buffer.
set pin_groups {
  {left M6 {$core_lly $core_ury} {
    s_axis_tvalid s_axis_tready s_axis_tuser s_axis_tlast s_axis_tdata
  }}
  {right M4 {[expr {[edge_of u_dose_buffer/u_ram_0/u_macro lly] - 60}] [edge_of u_dose_buffer/u_ram_0/u_macro lly]} {
    beam_ready beam_valid beam_last beam_data
  }}
  {bottom M5 {$core_llx [edge_of u_tile_7 llx]} {
    pclk apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata apb_prdata apb_pready apb_pslverr
  }}
  {bottom M5 {[edge_of u_tile_6 urx] [edge_of u_tile_5 llx]} {
    rst_core_n preset_n clk_core scan_mode scan_en scan_in scan_out
  }}
}

# POWER GRID
# M8 and M9 carry no signals, so their pairs stand as dense and wide as the rules allow (2 um at most,
# 1 um apart). At pitches of 25.2 and 50 um the top dropped 9.4% of VDD, and at 8.4 and 10 um still
# 3.9% at the dose buffer's south-east SRAM, 50 um from its VDD bump (runs route-5 and route-6,
# against 2.5%). Every eighth M9 pair falls on the 50 um bump grid, power first.
set grid_pin_layers {M9}
set grid_rails {M1 M2}
set rail_width 0.018
# Straps as layer, width, spacing, pitch and offset, in microns.
set grid_straps {
  {M5 0.12 0.072 5.4 0.3}
  {M6 0.288 0.096 5.4 0.513}
  {M7 0.544 0.544 10.8 2.0}
  {M8 2.0 1.15 6.3 5.0}
  {M9 2.0 1.125 6.25 9.42}
}
set v6_cut_pitch 0.078
set v8_cut_pitch 0.114
set grid_connections [list {M1 M2} {M2 M5} {M5 M6} [list M6 M7 $v6_cut_pitch] {M7 M8} [list M8 M9 $v8_cut_pitch]]

# Over each SRAM, dense M5 straps reach its M4 supply pins, and the core's M6 to M9 straps run on above
# them. The core grid leaves out every layer that a macro grid draws on, so an M8 pair of the macros'
# own cut the core's M8 over them, and the dose buffer's SRAMs dropped 41% of VDD (run signoff-5).
set sram_straps {
  {M5 0.12 0.072 2.16 0.5}
}

# PLACEMENT
# Global placement holds the units of the west and the east column in their columns. Left free, the
# feeder's edge table and crossing stage drifted along the spine into the east column (run place-9),
# and their wiring overflowed the spine.
# The taps of the two tiles of a column go in the spine between them. Left free, they drifted up to a
# tile's width from their pins, and at the west end of the spine 130 tap nets crossed the middle of
# each tile.
set placement_guides {
  west {u_feeder u_ingest u_regs u_apb_bridge u_edge_store u_stream_reset_sync u_apb_reset_sync
    feeder_rst_n ingest_rst_n regs_rst_n bridge_rst_n store_rst_n}
  east {u_beam_port u_out_pack u_dose_buffer u_beam_reset_sync beam_rst_n pack_rst_n buffer_rst_n return_valid
    return_last}
  column_0 {g_tile[0] g_tile[7] u_tile_0 u_tile_7}
  column_1 {g_tile[1] g_tile[6] u_tile_1 u_tile_6}
  column_2 {g_tile[2] g_tile[5] u_tile_2 u_tile_5}
  column_3 {g_tile[3] g_tile[4] u_tile_3 u_tile_4}
}
set spine_guide_margin 2.0

# The core reset's synchronizer and the stall root sit in the spine beside the channel that the reset
# pin faces. Left free, the synchronizer's scan mux went to the free corner beside the keep-out.
dict set placement_guides centre {u_core_reset_sync u_stall_ctrl stall_rst_n}
set placement_guide_gaps {centre {column_1 column_2}}

# The top's own logic must fit in the west column beside the edge store. At a density of 0.60 it
# did not, and the feeder's edge table and output stage spilled into the east column, 300 um from
# the feeder's front end.
set place_density 0.72
set signal_layers M2-M7
set clock_layers M4-M7

# SCAN
# Chains by clock as clock, first port and count. Each clk_core chain also runs through the two tile
# chains that its scan_in port drives in the netlist.
set scan_clock_chains {{clk_core 0 16} {pclk 16 1}}
set scan_chain_end_barred {*_sync/stage\[0\]*}
set scan_bands_across 1   ;# the spine's strips, so that their links cross the spine
set keep_port_buffers 1
set scan_enable_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L}   ;# root, branch, leaf
set scan_enable_fanout {16 40}   ;# branch, leaf
# Once the tree stands, each chain is ordered again leaf by leaf. On release 1.2's top, 5,333 links
# crossed from one leaf to another and took most of the 5,823 hold cells on SI (run area-1).
set scan_order_on_leaves 1

# CLOCK TREE
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_wire_layer M5
set clock_slew 45

# The tree builder would put the SRAMs on the tiles' tree, which is balanced against the tiles' own
# insertion delay and so reaches them far ahead of the flops. Their clock pins are taken off the net
# while the tree is built and then join the leaf net of the nearest register.
set register_tree_macro_pins {fakeram_256x64/clk}
set macro_clock_buffer BUFx4_ASAP7_75t_L

# TIMING REPAIR
# A net from the spine's centre to both columns, 290 um of wire on one INVx2 that no timed path
# reaches, came to 370 ps of slew at SS in sign-off against 320 (run signoff-10 partial), and the
# layout's timer gives an untimed net no slew. Nets are buffered beyond 120 um.
set max_wire_length 120
# The hold margin covers the layout's extraction against sign-off's. At its default context depth the
# extraction read M2 26% heavier than sign-off and hold on the spine's scan links up to 8.2 ps better
# (run correlation-3). At a depth of one it read hold at most 4.56 ps better on the first layout of
# release 1.3 (run area-8), so the top repairs to 6 ps (constraints notes, Margins and correlation).
set setup_margin 10
set hold_margin 6
set extraction_context_depth 1

# Hold repair takes the kit's delay cells, one of which replaced two to four buffers (run area-2). At
# the ECO it pads only the ends that miss: with padding, 52 such ends took 2,276 cells on release 1.2.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set hold_options {eco -hold_missed_only}

# ROUTING
# The segment bus, its taps and the scan links fill the spine's horizontal tracks. With the feeder
# spilled along the spine, global route overflowed by 24,455 tracks at the tile's adjustment of 0.25
# (run groute-1). Held in their regions, the top's units leave the spine to the bus and the taps, and
# an adjustment of 0.15 routes (run groute-7).
set route_adjustment 0.15
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# FLAT TIMING
set flat_blocks {dmod_tile}
