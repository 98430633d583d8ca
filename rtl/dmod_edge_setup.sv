// Edge setup of two records a cycle, removal of edges without crossings and the queue in front of the divider.
module dmod_edge_setup
  import dmod_feeder_pkg::*;
  import dmod_pkg::JOB_SLOTS;
(
  input  logic clk,
  input  logic rst_n,
  input  logic flush,
  input  logic [JOB_SLOTS-1:0][19:0] slot_swath_x,
  input  logic [JOB_SLOTS-1:0][19:0] slot_first_row,
  input  logic [JOB_SLOTS-1:0][11:0] slot_row_count,
  output logic accept,                       // the stages up to this one advance
  input  tag_t in_tag,
  input  logic [1:0] in_lanes,
  input  logic [ADDRESS_W-1:0] in_address,
  input  logic [1:0][25:0] in_x0,
  input  logic [1:0][25:0] in_y0,
  input  logic [1:0][25:0] in_x1,
  input  logic [1:0][25:0] in_y1,
  output logic cut,                          // list end found, every younger item is void
  output logic [SLOT_W-1:0] cut_slot,
  input  logic read,                         // the divider takes the head
  input  logic read_early,                   // a take known early, counted in the room
  output tag_t out_tag,
  output logic [INDEX_W-1:0] out_index,      // list place of an edge
  output setup_t out_setup,
  output logic [16:0] out_dividend,          // |dx|
  output logic [16:0] out_divisor,           // dy
  output logic filled                        // the queue is nearly full
);

  localparam int SLOTS = 60;

  typedef struct packed {
    kind_t kind;
    logic [SLOT_W-1:0] job;
    logic [INDEX_W-1:0] index;
    setup_t setup;
    logic [16:0] dividend;
    logic [16:0] divisor;
  } division_t;

  // Within a record both differences stay below 2^17, so dx and dy are exact
  // in 18 bits and yb = ya + dy.

  // ORIENTATION, MAGNITUDES AND POSITION IN THE JOB
  tag_t tag;
  logic [1:0] lanes;
  logic [ADDRESS_W-1:0] address;
  logic horizontal [2];
  logic dir [2];
  logic negative [2];
  logic [16:0] dx [2];
  logic [16:0] dy [2];
  logic signed [26:0] ya [2];                // ya - 64 * first_row
  logic signed [26:0] x_rel [2];             // xa - 64 * swath_x

  logic up [2];
  logic [17:0] dx_forward [2];               // x1 - x0
  logic [17:0] dx_back [2];
  logic [17:0] dy_forward [2];               // y1 - y0
  logic [17:0] dy_back [2];
  logic signed [25:0] xa [2];
  logic signed [25:0] ya_in [2];
  logic signed [19:0] swath_x;
  logic signed [19:0] first_row;

  assign swath_x = slot_swath_x[in_tag.slot];
  assign first_row = slot_first_row[in_tag.slot];

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      up[lane] = $signed(in_y1[lane]) > $signed(in_y0[lane]);
      dx_forward[lane] = 18'(in_x1[lane] - in_x0[lane]);
      dx_back[lane] = 18'(in_x0[lane] - in_x1[lane]);
      dy_forward[lane] = 18'(in_y1[lane] - in_y0[lane]);
      dy_back[lane] = 18'(in_y0[lane] - in_y1[lane]);
      xa[lane] = up[lane] ? in_x0[lane] : in_x1[lane];
      ya_in[lane] = up[lane] ? in_y0[lane] : in_y1[lane];
    end
  end

  // The item found to end the list moves on into the queue and the one
  // behind it is void.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag.valid <= 1'b0;
    end else if (flush || cut) begin
      tag.valid <= 1'b0;
    end else if (accept) begin
      tag.valid <= in_tag.valid;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      tag.kind <= in_tag.kind;
      tag.slot <= in_tag.slot;
      lanes <= in_lanes;
      address <= in_address;
      for (int lane = 0; lane < 2; lane++) begin
        horizontal[lane] <= in_y0[lane] == in_y1[lane];
        dir[lane] <= up[lane];
        negative[lane] <= dx_forward[lane] != '0 && dx_forward[lane][17] == up[lane];
        dx[lane] <= 17'(dx_forward[lane][17] ? dx_back[lane] : dx_forward[lane]);
        dy[lane] <= 17'(up[lane] ? dy_forward[lane] : dy_back[lane]);
        ya[lane] <= 27'(ya_in[lane]) - 27'($signed({first_row, 6'b0}));
        x_rel[lane] <= 27'(xa[lane]) - 27'($signed({swath_x, 6'b0}));
      end
    end
  end

  // CROSSINGS, CLAMPS AND ROW CHECKS
  // The edge crosses (((ya + 1) mod 4) + dy) / 4 sub-scanlines, and its top
  // row (ya + 1) >>> 6 is past the job when ya >= 64 * row_count - 1.
  // An edge that starts more than 2^18 below the first row's top ends above
  // the job, and one that starts 2^18 or more past it lies past the last
  // row, so clamping ya there changes no row of the job. An edge spans less
  // than 2^17 in x, so a clamped x_start leaves it wholly on one side of the
  // swath.
  logic [ROW_W-1:0] row_count;
  logic signed [26:0] last_ya;
  logic drop [2];
  logic beyond [2];
  division_t lane_entry [2];

  assign row_count = slot_row_count[tag.slot];
  assign last_ya = 27'($signed({3'b0, row_count - 1'b1, 6'b111111}));

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      logic [1:0] first_phase;
      logic [2:0] low_crossings;
      first_phase = ya[lane][1:0] + 2'd1;
      low_crossings = {1'b0, first_phase} + {1'b0, dy[lane][1:0]};
      drop[lane] = horizontal[lane] || (dy[lane][16:2] == '0 && !low_crossings[2]);
      beyond[lane] = ya[lane] >= last_ya;

      lane_entry[lane].kind = beyond[lane] ? KIND_END : KIND_EDGE;
      lane_entry[lane].job = tag.slot;
      lane_entry[lane].index = INDEX_W'({address, 1'(lane)});
      if (ya[lane] < -27'sd262144) begin
        lane_entry[lane].setup.ya = 19'h40000;
      end else if (ya[lane] > 27'sd262143) begin
        lane_entry[lane].setup.ya = 19'h3FFFF;
      end else begin
        lane_entry[lane].setup.ya = 19'(ya[lane]);
      end
      if (x_rel[lane] < -27'sd262144) begin
        lane_entry[lane].setup.x_start = 19'h40000;
      end else if (x_rel[lane] > 27'sd262143) begin
        lane_entry[lane].setup.x_start = 19'h3FFFF;
      end else begin
        lane_entry[lane].setup.x_start = 19'(x_rel[lane]);
      end
      lane_entry[lane].setup.dir = dir[lane];
      lane_entry[lane].setup.negative = negative[lane];
      lane_entry[lane].dividend = dx[lane];
      lane_entry[lane].divisor = dy[lane];
    end
  end

  // ITEMS INTO THE QUEUE
  // An edge without crossings neither emits nor stops the admission, so it
  // goes no further. The first edge past the job's last row stops the
  // admission for good, so it goes in as the job's end item and the items
  // behind it are void. Start and end items take the place of lane 0.
  logic is_edge;
  logic live [2];
  logic first_in;
  logic second_in;
  logic [1:0] need;
  division_t first_entry;

  assign is_edge = tag.kind == KIND_EDGE;
  assign live[0] = is_edge && lanes[0] && !drop[0];
  assign live[1] = is_edge && lanes[1] && !drop[1];
  assign first_in = tag.valid && (!is_edge || live[0]);
  assign second_in = tag.valid && live[1] && !(live[0] && beyond[0]);
  // The room asked for leaves out the end of the list in lane 0, which keeps
  // the row checks off the enable of the stages before.
  assign need = 2'(tag.valid && (!is_edge || live[0])) + 2'(tag.valid && live[1]);

  always_comb begin
    first_entry = lane_entry[0];
    if (!is_edge) begin
      first_entry.kind = tag.kind;
    end
  end

  assign cut = accept && tag.valid && ((live[0] && beyond[0]) || (live[1] && beyond[1]));
  assign cut_slot = tag.slot;

  // QUEUE
  localparam int PTR_W = $clog2(SLOTS);
  localparam int COUNT_W = $clog2(SLOTS + 1);

  division_t slot [SLOTS];
  logic [PTR_W-1:0] write_ptr;
  logic [PTR_W-1:0] write_next;
  logic [PTR_W-1:0] read_ptr;
  logic [COUNT_W-1:0] count;
  logic take;
  logic take_early;
  logic [COUNT_W-1:0] room;
  logic [1:0] written;

  function automatic logic [PTR_W-1:0] wrap(input logic [PTR_W:0] place);
    return PTR_W'(place >= (PTR_W + 1)'(SLOTS) ? place - (PTR_W + 1)'(SLOTS) : place);
  endfunction

  // The room counts only the takes that the stages behind the divider allow,
  // not those into an empty divider stage, which keeps the divider's loads
  // off the enable of the stages before. A take left out frees its entry a
  // cycle later.
  assign take = read && count != '0;
  assign take_early = read_early && count != '0;
  assign room = COUNT_W'(SLOTS) - count + COUNT_W'(take_early);
  assign accept = room >= COUNT_W'(need);
  assign written = accept ? 2'(first_in) + 2'(second_in) : 2'd0;
  assign write_next = wrap(write_ptr + 1'b1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
    end else if (flush) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
    end else begin
      write_ptr <= wrap(write_ptr + (PTR_W + 1)'(written));
      read_ptr <= wrap(read_ptr + (PTR_W + 1)'(take));
      count <= count + COUNT_W'(written) - COUNT_W'(take);
    end
  end

  always_ff @(posedge clk) begin
    if (accept && (first_in || second_in)) begin
      slot[write_ptr] <= (first_in ? first_entry : lane_entry[1]);
    end
    if (accept && first_in && second_in) begin
      slot[write_next] <= lane_entry[1];
    end
  end

  assign out_tag.valid = count != '0;
  assign filled = count >= COUNT_W'(SLOTS - 2);
  assign out_tag.kind = slot[read_ptr].kind;
  assign out_tag.slot = slot[read_ptr].job;
  assign out_index = slot[read_ptr].index;
  assign out_setup = slot[read_ptr].setup;
  assign out_dividend = slot[read_ptr].dividend;
  assign out_divisor = slot[read_ptr].divisor;

endmodule
