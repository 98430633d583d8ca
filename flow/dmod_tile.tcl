# FLOORPLAN
set die_size {61.56 109.608}   ;# both on an M4 or M5 half pitch, so that pins stay on track in R180
set core_margin 0.54
set tap_distance 25
set macro_halo {0 0}

# PINS
# Each group is spread evenly, in the order given, over its stretch of the edge (in microns from the
# die's lower left corner). The exchange pins sit in the lower half, next to the spine in both rows.
set pin_groups {
  {bottom M5 {1.0 60.56} {
    seg_valid seg_row_end seg_emit seg_cont seg_dir seg_first seg_last seg_x
    stall clk_core rst_n tile_index cal_we cal_beam cal_gain cal_offset
    dose_valid dose_last dose scan_en scan_in scan_out
  }}
  {left M4 {8.0 48.0} {w_dose_i w_dose_o w_prox_i w_prox_o}}
  {right M4 {8.0 48.0} {e_dose_o e_dose_i e_prox_o e_prox_i}}
}

# POWER GRID
set grid_pin_layers {M6}
set grid_rails {M1 M2}
set rail_width 0.018
# Straps as layer, width, spacing, pitch and offset, in microns.
set grid_straps {
  {M5 0.12 0.072 5.4 0.3}
  {M6 0.288 0.096 5.4 0.513}
}
set grid_connections {{M1 M2} {M2 M5} {M5 M6}}

# PLACEMENT
set place_density 0.68
set signal_layers M2-M6
set clock_layers M4-M6

# CLOCK TREE
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_wire_layer M5
set clock_slew 45   ;# at the slow corner, so that the typical corner stays well under 60 ps

# TIMING REPAIR
# The hold margin covers the layout's extraction against sign-off's, 4.5 ps at most on route-2 (run
# correlation-1), and as much again for the tile's copies in the top's flat timing, where their clock
# pins see the top's wires.
set setup_margin 10
set hold_margin 10

# ROUTING
set route_adjustment 0.25
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}   ;# each Vt fills beside its own cells

# SCAN
set scan_enable_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L}   ;# root, branch, leaf
set scan_enable_fanout {16 40}   ;# branch, leaf
