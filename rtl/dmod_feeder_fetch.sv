// Job order and edge-store reads, one word of two records a cycle.
module dmod_feeder_fetch
  import dmod_feeder_pkg::*;
  import dmod_pkg::JOB_SLOTS;
(
  input  logic clk,
  input  logic rst_n,
  input  logic run,
  input  logic [JOB_SLOTS-1:0] job_valid,
  input  logic [JOB_SLOTS-1:0] job_closed,
  input  logic [JOB_SLOTS-1:0][9:0] job_count,
  input  logic [JOB_SLOTS-1:0] job_done,
  input  logic [JOB_SLOTS-1:0] prepared,
  input  logic [JOB_SLOTS-1:0][15:0] slot_rot,
  input  logic [JOB_SLOTS-1:0][7:0] job_base,
  output logic rd_req,
  output logic rd_bank,
  output logic [7:0] rd_addr,
  input  logic rd_gnt,
  input  logic [127:0] rd_data,
  input  logic advance,
  input  logic cut,                      // a list ended at setup, younger items are void
  input  logic [SLOT_W-1:0] cut_slot,
  input  logic restart,                  // read again from restart_index, all items are void
  input  logic [SLOT_W-1:0] restart_slot,
  input  logic [INDEX_W-1:0] restart_index,
  output tag_t out_tag,
  output logic [1:0] out_lanes,          // records of the word that belong to the item
  output logic [ADDRESS_W-1:0] out_address,
  output logic [127:0] out_word,
  output logic [15:0] out_rot,            // rotation of the word's job
  output logic waiting,                  // the next record of a loading job is not written yet
  output logic [SLOT_W-1:0] fetch_slot,
  output logic reading,                  // first reads of fetch_slot's list
  output logic [INDEX_W-1:0] read_index, // next record of fetch_slot to request
  output logic [JOB_SLOTS-1:0] taken
);

  localparam int ITEMS = 2;

  // JOB ORDER
  logic seq_run;                         // requesting records of seq_slot
  logic [SLOT_W-1:0] seq_slot;           // slot of the job taken last
  logic [INDEX_W-1:0] seq_index;
  logic [JOB_SLOTS-1:0] done_seen;       // job done, slot not yet released

  logic [SLOT_W-1:0] next_slot;
  logic [INDEX_W-1:0] count;
  logic have_record;
  logic start_ok;
  logic next_ready;
  logic pair;
  logic flush;

  assign next_slot = seq_slot + 1'b1;
  assign count = job_count[seq_slot];
  assign have_record = seq_index < count;
  assign next_ready = run && job_valid[next_slot] && !taken[next_slot] && !done_seen[next_slot]
                      && prepared[next_slot];
  assign start_ok = !seq_run && next_ready;
  assign pair = !seq_index[0] && (seq_index + 1'b1 < count);
  assign waiting = seq_run && !have_record && !job_closed[seq_slot];
  assign fetch_slot = seq_slot;
  assign reading = seq_run;
  assign read_index = seq_index;
  assign flush = restart || cut;

  logic [SLOT_W-1:0] back_slot;           // slot that a restart or cut returns to

  assign back_slot = restart ? restart_slot : cut_slot;

  // REQUEST AND RETURN
  // Word a holds records 2a (lane 0) and 2a + 1 (lane 1). A read at an odd
  // index or of the last written record takes one lane.
  logic req_valid;
  kind_t req_kind;
  logic [SLOT_W-1:0] req_slot;
  logic [7:0] req_word;                  // bank word, the list's word after the job's base
  logic [INDEX_W-1:0] req_index;
  logic [1:0] req_lanes;
  logic ret_valid;
  kind_t ret_kind;
  logic [SLOT_W-1:0] ret_slot;
  logic [1:0] ret_lanes;
  logic [ADDRESS_W-1:0] ret_address;

  assign rd_req = req_valid && req_kind == KIND_EDGE;
  assign rd_bank = req_slot[0];
  assign rd_addr = req_word;

  // ITEM QUEUE
  kind_t item_kind [ITEMS];
  logic [SLOT_W-1:0] item_slot [ITEMS];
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
  assign load_end = can_load && seq_run && !have_record && job_closed[seq_slot] && !next_ready;
  assign load_start = can_load && (start_ok || (seq_run && !have_record && job_closed[seq_slot] && next_ready));
  assign item_tail = item_head ^ item_count[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seq_run <= 1'b0;
      seq_slot <= SLOT_W'(JOB_SLOTS - 1);
      seq_index <= '0;
      taken <= '0;
      done_seen <= '0;
    end else begin
      for (int b = 0; b < JOB_SLOTS; b++) begin
        if (job_done[b]) begin
          done_seen[b] <= 1'b1;
          taken[b] <= 1'b0;
        end else if (!job_valid[b]) begin
          done_seen[b] <= 1'b0;
        end
      end
      if (restart || cut) begin
        // The jobs after the cut one are taken again once its list has ended
        // again, but only those taken after the cut one: the slots from the
        // one after it up to seq_slot.
        for (int d = 1; d < JOB_SLOTS; d++) begin
          if (SLOT_W'(d) <= SLOT_W'(seq_slot - back_slot)) begin
            taken[SLOT_W'(back_slot + SLOT_W'(d))] <= 1'b0;
          end
        end
        seq_slot <= back_slot;
        seq_run <= restart;
        seq_index <= restart_index;
      end else if (load_start) begin
        seq_run <= 1'b1;
        seq_slot <= next_slot;
        seq_index <= '0;
        taken[next_slot] <= 1'b1;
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
      req_slot <= '0;
      req_index <= '0;
      req_word <= '0;
      req_lanes <= '0;
      ret_valid <= 1'b0;
      ret_kind <= KIND_EDGE;
      ret_slot <= '0;
      ret_lanes <= '0;
      ret_address <= '0;
    end else begin
      ret_valid <= req_taken && !flush;
      if (req_taken) begin
        ret_kind <= req_kind;
        ret_slot <= req_slot;
        ret_lanes <= req_lanes;
        ret_address <= req_index[ADDRESS_W:1];
      end
      if (flush) begin
        req_valid <= 1'b0;
      end else if (load_start) begin
        req_valid <= 1'b1;
        req_kind <= KIND_START;
        req_slot <= next_slot;
        req_index <= '0;
        req_lanes <= '0;
      end else if (load_word || load_end) begin
        req_valid <= 1'b1;
        req_kind <= load_word ? KIND_EDGE : KIND_END;
        req_slot <= seq_slot;
        req_index <= seq_index;
        req_word <= job_base[seq_slot] + seq_index[ADDRESS_W:1];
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
      item_slot[item_tail] <= ret_slot;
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
        out_tag.slot <= item_slot[item_head];
        out_lanes <= item_lanes[item_head];
        out_address <= item_address[item_head];
        out_word <= item_word[item_head];
        out_rot <= slot_rot[item_slot[item_head]];
      end else begin
        out_tag.kind <= ret_kind;
        out_tag.slot <= ret_slot;
        out_lanes <= ret_lanes;
        out_address <= ret_address;
        out_word <= rd_data;
        out_rot <= slot_rot[ret_slot];
      end
    end
  end

endmodule
