// Job order and edge-store reads, one word of two records a cycle.
module dmod_feeder_fetch
  import dmod_feeder_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic run,
  input  logic [1:0] job_valid,
  input  logic [1:0] job_closed,
  input  logic [1:0][9:0] job_count,
  input  logic [1:0] job_done,
  input  logic [1:0] prepared,
  input  logic [1:0][15:0] bank_rot,
  output logic rd_req,
  output logic rd_bank,
  output logic [7:0] rd_addr,
  input  logic rd_gnt,
  input  logic [127:0] rd_data,
  input  logic advance,
  input  logic cut,                      // a list ended at setup, younger items are void
  input  logic cut_bank,
  input  logic restart,                  // read again from restart_index, all items are void
  input  logic restart_bank,
  input  logic [INDEX_W-1:0] restart_index,
  output tag_t out_tag,
  output logic [1:0] out_lanes,          // records of the word that belong to the item
  output logic [ADDRESS_W-1:0] out_address,
  output logic [127:0] out_word,
  output logic [15:0] out_rot,            // rotation of the word's bank
  output logic waiting,                  // the next record of a loading bank is not written yet
  output logic fetch_bank,
  output logic [1:0] taken
);

  localparam int ITEMS = 2;

  // JOB ORDER
  logic seq_run;                         // requesting records of seq_bank
  logic seq_bank;                        // bank of the job taken last
  logic [INDEX_W-1:0] seq_index;
  logic [1:0] done_seen;                 // job done, bank not yet released

  logic next_bank;
  logic [INDEX_W-1:0] count;
  logic have_record;
  logic start_ok;
  logic next_ready;
  logic pair;
  logic flush;

  assign next_bank = !seq_bank;
  assign count = job_count[seq_bank];
  assign have_record = seq_index < count;
  assign next_ready = run && job_valid[next_bank] && !taken[next_bank] && !done_seen[next_bank]
                      && prepared[next_bank];
  assign start_ok = !seq_run && next_ready;
  assign pair = !seq_index[0] && (seq_index + 1'b1 < count);
  assign waiting = seq_run && !have_record && !job_closed[seq_bank];
  assign fetch_bank = seq_bank;
  assign flush = restart || cut;

  // REQUEST AND RETURN
  // Word a holds records 2a (lane 0) and 2a + 1 (lane 1). A read at an odd
  // index or of the last written record takes one lane.
  logic req_valid;
  kind_t req_kind;
  logic req_bank;
  logic [INDEX_W-1:0] req_index;
  logic [1:0] req_lanes;
  logic ret_valid;
  kind_t ret_kind;
  logic ret_bank;
  logic [1:0] ret_lanes;
  logic [ADDRESS_W-1:0] ret_address;

  assign rd_req = req_valid && req_kind == KIND_EDGE;
  assign rd_bank = req_bank;
  assign rd_addr = req_index[ADDRESS_W:1];

  // ITEM QUEUE
  kind_t item_kind [ITEMS];
  logic item_bank [ITEMS];
  logic [1:0] item_lanes [ITEMS];
  logic [ADDRESS_W-1:0] item_address [ITEMS];
  logic [127:0] item_word [ITEMS];
  logic item_head;
  logic [1:0] item_count;

  logic req_taken;
  logic stored;
  logic present;
  logic pop;
  logic bypass;
  logic [1:0] items_next;
  logic can_load;
  logic load_word;
  logic load_end;
  logic load_start;
  logic item_tail;

  assign req_taken = req_valid && (req_kind != KIND_EDGE || rd_gnt);
  assign stored = item_count != 2'd0;
  assign present = stored || ret_valid;
  assign pop = advance && present;
  assign bypass = pop && !stored;
  assign items_next = item_count - 2'(pop) + 2'(ret_valid);
  // A word is read only when a slot is free for it, counting the one in
  // flight, because the macro does not hold its output.
  assign can_load = !(req_valid && !req_taken) && (items_next + 2'(req_taken)) < 2'(ITEMS);
  // A list that ends by its count while the next job is ready ends with that
  // job's start item alone.
  assign load_word = can_load && seq_run && have_record;
  assign load_end = can_load && seq_run && !have_record && job_closed[seq_bank] && !next_ready;
  assign load_start = can_load && (start_ok || (seq_run && !have_record && job_closed[seq_bank] && next_ready));
  assign item_tail = item_head ^ item_count[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seq_run <= 1'b0;
      seq_bank <= 1'b1;
      seq_index <= '0;
      taken <= '0;
      done_seen <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (job_done[b]) begin
          done_seen[b] <= 1'b1;
          taken[b] <= 1'b0;
        end else if (!job_valid[b]) begin
          done_seen[b] <= 1'b0;
        end
      end
      if (restart || cut) begin
        // The job after the cut one is taken again once its list has ended
        // again, but only if it was taken after the cut one.
        if (seq_bank != (restart ? restart_bank : cut_bank)) begin
          taken[seq_bank] <= 1'b0;
        end
        seq_bank <= restart ? restart_bank : cut_bank;
        seq_run <= restart;
        seq_index <= restart_index;
      end else if (load_start) begin
        seq_run <= 1'b1;
        seq_bank <= next_bank;
        seq_index <= '0;
        taken[next_bank] <= 1'b1;
      end else if (load_word) begin
        seq_index <= seq_index + (pair ? INDEX_W'(2) : INDEX_W'(1));
      end else if (load_end) begin
        seq_run <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
      req_kind <= KIND_EDGE;
      req_bank <= 1'b0;
      req_index <= '0;
      req_lanes <= '0;
      ret_valid <= 1'b0;
      ret_kind <= KIND_EDGE;
      ret_bank <= 1'b0;
      ret_lanes <= '0;
      ret_address <= '0;
    end else begin
      ret_valid <= req_taken && !flush;
      if (req_taken) begin
        ret_kind <= req_kind;
        ret_bank <= req_bank;
        ret_lanes <= req_lanes;
        ret_address <= req_index[ADDRESS_W:1];
      end
      if (flush) begin
        req_valid <= 1'b0;
      end else if (load_start) begin
        req_valid <= 1'b1;
        req_kind <= KIND_START;
        req_bank <= next_bank;
        req_index <= '0;
        req_lanes <= '0;
      end else if (load_word || load_end) begin
        req_valid <= 1'b1;
        req_kind <= load_word ? KIND_EDGE : KIND_END;
        req_bank <= seq_bank;
        req_index <= seq_index;
        req_lanes[0] <= load_word && !seq_index[0];
        req_lanes[1] <= load_word && (seq_index[0] || pair);
      end else if (req_taken) begin
        req_valid <= 1'b0;
      end
    end
  end

  // The macro does not hold its output, so a returned word that does not go
  // straight on to the record register is written here whatever the
  // pipeline does.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      item_head <= 1'b0;
      item_count <= '0;
    end else if (flush) begin
      item_head <= 1'b0;
      item_count <= '0;
    end else begin
      item_count <= items_next;
      if (pop && stored) begin
        item_head <= !item_head;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ret_valid && !bypass) begin
      item_kind[item_tail] <= ret_kind;
      item_bank[item_tail] <= ret_bank;
      item_lanes[item_tail] <= ret_lanes;
      item_address[item_tail] <= ret_address;
      item_word[item_tail] <= rd_data;
    end
  end

  // RECORD REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_tag.valid <= 1'b0;
    end else if (flush) begin
      out_tag.valid <= 1'b0;
    end else if (advance) begin
      out_tag.valid <= present;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      if (stored) begin
        out_tag.kind <= item_kind[item_head];
        out_tag.bank <= item_bank[item_head];
        out_lanes <= item_lanes[item_head];
        out_address <= item_address[item_head];
        out_word <= item_word[item_head];
        out_rot <= bank_rot[item_bank[item_head]];
      end else begin
        out_tag.kind <= ret_kind;
        out_tag.bank <= ret_bank;
        out_lanes <= ret_lanes;
        out_address <= ret_address;
        out_word <= rd_data;
        out_rot <= bank_rot[ret_bank];
      end
    end
  end

endmodule
