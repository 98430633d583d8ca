// Tile with the row-end spacing of the tile notes, checked for a capture without a valid pixel.
module dmod_capture_check
  import dmod_pkg::*;
(
  input logic clk_core,
  input logic rst_n,
  input logic [2:0] tile_index,
  input logic stall,
  input logic seg_valid,
  input logic seg_row_end,
  input logic seg_emit,
  input logic seg_cont,
  input logic seg_dir,
  input logic [3:0] seg_first,
  input logic [3:0] seg_last,
  input logic [SEG_X_BITS-1:0] seg_x,
  input logic cal_we,
  input logic [7:0] cal_beam,
  input logic [9:0] cal_gain,
  input logic [9:0] cal_offset,
  input logic [DOSE_W-1:0] w_dose_i,
  input logic [DOSE_W-1:0] w_prox_i,
  input logic [DOSE_W-1:0] e_dose_i,
  input logic [DOSE_W-1:0] e_prox_i,
  input logic scan_en,
  input logic [3:0] scan_in
);

  dmod_tile dut (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .tile_index(tile_index),
    .stall(stall),
    .seg_valid(seg_valid),
    .seg_row_end(seg_row_end),
    .seg_emit(seg_emit),
    .seg_cont(seg_cont),
    .seg_dir(seg_dir),
    .seg_first(seg_first),
    .seg_last(seg_last),
    .seg_x(seg_x),
    .cal_we(cal_we),
    .cal_beam(cal_beam),
    .cal_gain(cal_gain),
    .cal_offset(cal_offset),
    .dose(),
    .dose_valid(),
    .dose_last(),
    .w_dose_o(),
    .w_prox_o(),
    .e_dose_o(),
    .e_prox_o(),
    .w_dose_i(w_dose_i),
    .w_prox_i(w_prox_i),
    .e_dose_i(e_dose_i),
    .e_prox_i(e_prox_i),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out()
  );

  // ROW-END SPACING
  // Counted in the segment unit's own cycles, so a stall stretches the gap without shortening it.
  logic [5:0] since_row_end;

  always_ff @(posedge dut.u_seg_unit.gclk) begin
    if (!dut.reset_n)
      since_row_end <= 6'd32;
    else if (dut.u_seg_unit.in_row_end)
      since_row_end <= 6'd1;
    else if (since_row_end != 6'd32)
      since_row_end <= since_row_end + 6'd1;
  end

`ifndef FREE_ROW_ENDS
  always_comb
    if (dut.reset_n && dut.u_seg_unit.in_row_end)
      assume (since_row_end == 6'd32);
`endif

  // CAPTURE
  always_comb
    assert (!(dut.u_prox_1.pixel_position == 5'd2 && !dut.u_prox_1.pixel_valid));

  always_comb
    cover (dut.u_prox_1.kernel_active && dut.u_prox_1.pixel_valid && dut.u_prox_1.pixel_position == 5'd31);

endmodule
