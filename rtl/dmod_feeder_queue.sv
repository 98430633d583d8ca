// Descriptor queue from the free-running front end to the held row engine.
module dmod_feeder_queue
  import dmod_feeder_pkg::*;
(
  input  logic clk,
  input  logic held_clk,
  input  logic rst_n,
  input  logic write,
  input  desc_t write_desc,
  input  logic [INDEX_W-1:0] write_index,
  input  logic write_epoch,
  output logic full,
  input  logic read,
  output logic head_valid,
  output desc_t head_desc,
  output logic head_epoch,
  output logic [INDEX_W-1:0] head_index, // list place of an edge
  output logic follow_valid,             // a second descriptor behind the head
  output desc_t follow_desc,
  output logic follow_epoch
);

  localparam int PTR_W = $clog2(QUEUE_DEPTH);

  desc_t slot_desc [QUEUE_DEPTH];
  logic slot_epoch [QUEUE_DEPTH];
  logic [INDEX_W-1:0] slot_index [QUEUE_DEPTH];
  logic [PTR_W:0] write_ptr;             // free clock
  logic [PTR_W:0] read_ptr;              // held clock

  // The write side sees the read pointer only as a register, so a read that
  // the stall holds back is never counted.
  assign full = write_ptr == {!read_ptr[PTR_W], read_ptr[PTR_W-1:0]};
  assign head_valid = write_ptr != read_ptr;
  assign head_desc = slot_desc[read_ptr[PTR_W-1:0]];
  assign head_epoch = slot_epoch[read_ptr[PTR_W-1:0]];
  assign head_index = slot_index[read_ptr[PTR_W-1:0]];
  assign follow_valid = write_ptr - read_ptr > (PTR_W + 1)'(1);
  assign follow_desc = slot_desc[PTR_W'(read_ptr[PTR_W-1:0] + 1'b1)];
  assign follow_epoch = slot_epoch[PTR_W'(read_ptr[PTR_W-1:0] + 1'b1)];

  // WRITE SIDE
  logic store;

  assign store = write && !full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
    end else if (store) begin
      write_ptr <= write_ptr + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (store) begin
      slot_desc[write_ptr[PTR_W-1:0]] <= write_desc;
      slot_epoch[write_ptr[PTR_W-1:0]] <= write_epoch;
      slot_index[write_ptr[PTR_W-1:0]] <= write_index;
    end
  end

  // READ SIDE
  always_ff @(posedge held_clk) begin
    if (!rst_n) begin
      read_ptr <= '0;
    end else if (read && head_valid) begin
      read_ptr <= read_ptr + 1'b1;
    end
  end

endmodule
