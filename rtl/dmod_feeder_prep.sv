// Transform constants of each slot's job, worked out once by shift and add, in slot order.
module dmod_feeder_prep
  import dmod_pkg::job_t;
  import dmod_pkg::JOB_SLOTS;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [JOB_SLOTS-1:0] job_valid,
  input  job_t [JOB_SLOTS-1:0] job_info,
  output logic [JOB_SLOTS-1:0] prepared,
  output logic [JOB_SLOTS-1:0][25:0] offset_x,     // ox + tx - (rot * oy >>> 20)
  output logic [JOB_SLOTS-1:0][25:0] offset_y,     // oy + ty + (rot * ox >>> 20)
  output logic [JOB_SLOTS-1:0][19:0] low_x,        // low bits of rot * ox
  output logic [JOB_SLOTS-1:0][19:0] low_y         // low bits of rot * oy
);

  // rot * oy and rot * ox are formed side by side in 16 cycles, most
  // significant bit first, and stored in the cycle after their last bit, so a
  // job is prepared in 18 cycles, well inside the 33 beats that the stream
  // takes for a job of one full row. The slot's offset registers take the
  // origins plus the shifts in the first of the 16 cycles, so that the store
  // adds only the products. Slots open in turn, so the unit works on them in
  // turn.
  logic busy;
  logic [1:0] slot;                      // slot worked on, or the next one in turn
  logic [4:0] count;                     // bits still to add, 0 in the store cycle
  logic signed [41:0] product_x;         // rot * ox
  logic signed [41:0] product_y;         // rot * oy

  job_t job;
  logic [3:0] bit_index;
  logic signed [41:0] add_x;
  logic signed [41:0] add_y;
  logic start;
  logic store;
  logic first;

  assign job = job_info[slot];
  assign bit_index = 4'(count - 5'd1);
  assign start = !busy && job_valid[slot] && !prepared[slot];
  assign store = busy && count == '0;
  assign first = busy && count == 5'd16;

  // MULTIPLY
  always_comb begin
    add_x = '0;
    add_y = '0;
    if (job.rot[bit_index] && bit_index == 4'd15) begin
      add_x = -42'(job.origin_x);
      add_y = -42'(job.origin_y);
    end else if (job.rot[bit_index]) begin
      add_x = 42'(job.origin_x);
      add_y = 42'(job.origin_y);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      slot <= '0;
      count <= '0;
      product_x <= '0;
      product_y <= '0;
    end else if (start) begin
      busy <= 1'b1;
      count <= 5'd16;
      product_x <= '0;
      product_y <= '0;
    end else if (busy && !job_valid[slot]) begin
      busy <= 1'b0;
      slot <= slot + 2'd1;
    end else if (store) begin
      busy <= 1'b0;
      slot <= slot + 2'd1;
    end else if (busy) begin
      product_x <= (product_x <<< 1) + add_x;
      product_y <= (product_y <<< 1) + add_y;
      count <= count - 5'd1;
    end
  end

  // PER-SLOT RESULTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prepared <= '0;
    end else begin
      for (int b = 0; b < JOB_SLOTS; b++) begin
        if (!job_valid[b]) begin
          prepared[b] <= 1'b0;
        end else if (store && slot == 2'(b)) begin
          prepared[b] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < JOB_SLOTS; b++) begin
      if (first && slot == 2'(b)) begin
        offset_x[b] <= job.origin_x + job.tx;
        offset_y[b] <= job.origin_y + job.ty;
      end else if (store && slot == 2'(b)) begin
        offset_x[b] <= offset_x[b] - 26'(product_y >>> 20);
        offset_y[b] <= offset_y[b] + 26'(product_x >>> 20);
        low_x[b] <= product_x[19:0];
        low_y[b] <= product_y[19:0];
      end
    end
  end

endmodule
