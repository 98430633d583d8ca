// Rows of the edge in the job, signed slope and the crossing x at the first sub-scanline of its first row.
module dmod_feeder_start
  import dmod_feeder_pkg::*;
  import dmod_pkg::JOB_SLOTS;
(
  input  logic clk,
  input  logic rst_n,
  input  logic advance,                  // the second stage loads
  input  logic flush,
  input  logic [JOB_SLOTS-1:0][11:0] slot_row_count,
  input  tag_t in_tag,
  input  logic [INDEX_W-1:0] in_index,
  input  setup_t in_setup,
  input  logic [31:0] in_quotient,
  input  logic [16:0] in_divisor,
  output desc_t out_desc,
  output logic [INDEX_W-1:0] out_index,
  output tag_t mid_tag,                  // item in the first stage
  output logic [ROW_W-1:0] mid_row_first,
  output logic take                      // the first stage loads
);

  localparam int XF_W = X_W + 2;        // x in 2^-20 pixel

  // STAGE 1, SIGN, FIRST ROW AND THE LAST SUB-SCANLINE
  // With ya taken from the job's first row, the top row is (ya + 1) >>> 6
  // and the last crossing is at m_end - 1 = (ya + dy - 3) >>> 2. At the top
  // row, 4 * m + 2 - ya at its first sub-scanline is 3 - ((ya + 1) mod 64).
  tag_t tag_1;
  logic [INDEX_W-1:0] index_1;
  logic [SLOPE_W-1:0] slope_1;
  logic [ROW_W-1:0] row_first_1;
  logic [3:0] k_first_1;
  logic [18:0] steps_1;
  logic signed [19:0] last_1;            // ya + dy - 3
  logic [18:0] x_start_1;
  logic dir_1;

  logic signed [18:0] ya;
  logic signed [18:0] ya_plus;
  logic above;

  logic load_1;

  assign load_1 = advance || !tag_1.valid;
  assign take = load_1;
  assign ya = in_setup.ya;
  assign ya_plus = ya + 19'sd1;
  assign above = ya_plus[18];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_1.valid <= 1'b0;
    end else if (flush) begin
      tag_1.valid <= 1'b0;
    end else if (load_1) begin
      tag_1.valid <= in_tag.valid;
    end
  end

  always_ff @(posedge clk) begin
    if (load_1) begin
      tag_1.kind <= in_tag.kind;
      tag_1.slot <= in_tag.slot;
      index_1 <= in_index;
      slope_1 <= in_setup.negative ? -in_quotient : in_quotient;
      row_first_1 <= above ? '0 : 12'(ya_plus[18:6]);
      k_first_1 <= above ? 4'd0 : ya_plus[5:2];
      steps_1 <= above ? 19'sd2 - ya : 19'(7'sd3 - $signed({1'b0, ya_plus[5:0]}));
      last_1 <= 20'(ya) + 20'(in_divisor) - 20'sd3;
      x_start_1 <= in_setup.x_start;
      dir_1 <= in_setup.dir;
    end
  end

  // STAGE 2, LAST ROW AND PARTIAL PRODUCTS
  // X = x_start * 2^14 + steps * slope, modulo 2^34. The steps split into
  // 7, 7 and 5 bits, so each product is a short multiply, and x_start joins
  // the product of the top bits.
  tag_t tag_2;
  logic [INDEX_W-1:0] index_2;
  logic [ROW_W-1:0] row_first_2;
  logic [ROW_W-1:0] row_last_2;
  logic no_rows_2;
  logic [3:0] k_first_2;
  logic [3:0] k_last_2;
  logic dir_2;
  logic [SLOPE_W-1:0] slope_2;
  logic [XF_W-1:0] product_0;
  logic [XF_W-8:0] product_1;
  logic [XF_W-15:0] product_2;

  logic [XF_W-1:0] slope_wide;
  logic signed [13:0] row_last;
  logic [ROW_W-1:0] row_count;
  logic past;

  assign slope_wide = XF_W'($signed(slope_1));
  assign row_last = last_1[19:6];
  assign row_count = slot_row_count[tag_1.slot];
  assign past = row_last >= $signed({2'b0, row_count});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_2.valid <= 1'b0;
    end else if (flush) begin
      tag_2.valid <= 1'b0;
    end else if (advance) begin
      tag_2.valid <= tag_1.valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      tag_2.kind <= tag_1.kind;
      tag_2.slot <= tag_1.slot;
      index_2 <= index_1;
      row_first_2 <= row_first_1;
      row_last_2 <= past ? row_count - 1'b1 : row_last[ROW_W-1:0];
      no_rows_2 <= last_1 < 20'sd0;
      k_first_2 <= k_first_1;
      k_last_2 <= past ? 4'd15 : last_1[5:2];
      dir_2 <= dir_1;
      slope_2 <= slope_1;
      product_0 <= XF_W'(slope_wide * XF_W'(steps_1[6:0]));
      product_1 <= (XF_W-7)'(slope_wide[XF_W-8:0] * (XF_W-7)'(steps_1[13:7]));
      product_2 <= (XF_W-14)'(slope_wide[XF_W-15:0] * (XF_W-14)'($signed(steps_1[18:14])))
                   + (XF_W-14)'($signed(x_start_1));
    end
  end

  // DESCRIPTOR, summed on its way into the queue
  logic [XF_W-1:0] x_row;

  assign x_row = product_0 + {product_1, 7'b0} + {product_2, 14'b0};

  always_comb begin
    out_desc.tag = tag_2;
    out_desc.row_first = row_first_2;
    out_desc.row_last = row_last_2;
    out_desc.no_rows = no_rows_2;
    out_desc.k_first = k_first_2;
    out_desc.k_last = k_last_2;
    out_desc.dir = dir_2;
    out_desc.x_row = x_row[XF_W-1:2];
    out_desc.slope = slope_2;
  end

  assign out_index = index_2;
  assign mid_tag = tag_1;
  assign mid_row_first = row_first_1;

endmodule
