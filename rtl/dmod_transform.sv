// Die transform of both records of a word in two stages.
module dmod_transform
  import dmod_feeder_pkg::*;
  import dmod_pkg::JOB_SLOTS;
(
  input  logic clk,
  input  logic rst_n,
  input  logic advance,
  input  logic flush,
  input  logic [JOB_SLOTS-1:0][25:0] offset_x,
  input  logic [JOB_SLOTS-1:0][25:0] offset_y,
  input  logic [JOB_SLOTS-1:0][19:0] low_x,
  input  logic [JOB_SLOTS-1:0][19:0] low_y,
  input  tag_t in_tag,
  input  logic [1:0] in_lanes,
  input  logic [ADDRESS_W-1:0] in_address,
  input  logic [127:0] in_word,
  input  logic [15:0] in_rot,
  output tag_t out_tag,
  output logic [1:0] out_lanes,
  output logic [ADDRESS_W-1:0] out_address,
  output logic [1:0][25:0] out_x0,
  output logic [1:0][25:0] out_y0,
  output logic [1:0][25:0] out_x1,
  output logic [1:0][25:0] out_y1
);

  // Coordinates are x0, y0, x1, y1 of record 2a, then those of record
  // 2a + 1, from the low bits of the word up, so coordinate i is x for even
  // i and y for odd i.
  tag_t tag_1;
  logic [1:0] lanes_1;
  logic [ADDRESS_W-1:0] address_1;
  logic signed [15:0] coord_1 [8];
  logic [11:0] term [8];                 // (low bits of the job's product + rot * coordinate) >>> 20

  logic signed [15:0] rot;
  logic signed [15:0] coord_in [8];
  logic [31:0] sum [8];

  // The rotation comes registered beside the word, so the slot select stays off the products.
  assign rot = in_rot;

  // STAGE 1, ROTATION TERMS
  // x takes the product of y and the other way round:
  // xg = ox + tx - (rot * oy >>> 20) + x - ((low_y + rot * y) >>> 20),
  // and yg likewise with plus signs and the product of x.
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      coord_in[i] = in_word[16*i +: 16];
      sum[i] = 32'(rot * coord_in[i]) + 32'(i % 2 == 0 ? low_x[in_tag.slot] : low_y[in_tag.slot]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_1.valid <= 1'b0;
    end else if (flush) begin
      tag_1.valid <= 1'b0;
    end else if (advance) begin
      tag_1.valid <= in_tag.valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      tag_1.kind <= in_tag.kind;
      tag_1.slot <= in_tag.slot;
      lanes_1 <= in_lanes;
      address_1 <= in_address;
      for (int i = 0; i < 8; i++) begin
        coord_1[i] <= coord_in[i];
        term[i] <= sum[i][31:20];
      end
    end
  end

  // STAGE 2, PANEL COORDINATES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_tag.valid <= 1'b0;
    end else if (flush) begin
      out_tag.valid <= 1'b0;
    end else if (advance) begin
      out_tag.valid <= tag_1.valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      out_tag.kind <= tag_1.kind;
      out_tag.slot <= tag_1.slot;
      out_lanes <= lanes_1;
      out_address <= address_1;
      for (int lane = 0; lane < 2; lane++) begin
        out_x0[lane] <= offset_x[tag_1.slot] + 26'(coord_1[4*lane]) - 26'($signed(term[4*lane+1]));
        out_y0[lane] <= offset_y[tag_1.slot] + 26'(coord_1[4*lane+1]) + 26'($signed(term[4*lane]));
        out_x1[lane] <= offset_x[tag_1.slot] + 26'(coord_1[4*lane+2]) - 26'($signed(term[4*lane+3]));
        out_y1[lane] <= offset_y[tag_1.slot] + 26'(coord_1[4*lane+3]) + 26'($signed(term[4*lane+2]));
      end
    end
  end

endmodule
