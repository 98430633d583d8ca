// Edge stream ingest that frames jobs into four job slots and loads their records into the two banks.
module dmod_axis_ingest
  import dmod_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               port_rst_n,       // reset synchronizer output

  // EDGE STREAM
  input  logic [127:0]       s_axis_tdata,
  input  logic               s_axis_tvalid,
  output logic               s_axis_tready,
  input  logic               s_axis_tlast,
  input  logic               s_axis_tuser,

  // DIE TABLE LOOKUP
  output logic [3:0]         lookup_die,
  input  logic signed [25:0] lookup_tx,
  input  logic signed [25:0] lookup_ty,
  input  logic signed [15:0] lookup_rot,

  // EDGE STORE WRITE PORT
  output logic               wr_en,
  output logic               wr_bank,          // low bit of the slot written
  output logic [7:0]         wr_addr,
  output logic [127:0]       wr_data,

  // JOBS
  output logic [JOB_SLOTS-1:0]       job_valid,
  output logic [JOB_SLOTS-1:0]       job_closed,
  output logic [JOB_SLOTS-1:0][9:0]  job_count,
  output job_t [JOB_SLOTS-1:0]       job_info,
  input  logic [JOB_SLOTS-1:0]       job_done,
  output logic [JOB_SLOTS-1:0][7:0]  job_base,     // bank word of the job's first two records
  input  logic [JOB_SLOTS-1:0][8:0]  free_words,   // words of its job that the feeder no longer reads
  input  logic [JOB_SLOTS-1:0]       first_reads,  // the feeder reads the job's list the first time

  output logic               framing_event
);

  typedef enum logic [1:0] {
    HEADER_DUE,
    RECORDS,
    DROP,
    OPEN
  } state_t;

  state_t state;
  state_t state_next;
  logic   ready_q;
  logic   take;

  // The synchronizer output asserts asynchronously, so tready falls with the reset pin. On
  // release ready_q stays low until the ingest itself has left reset.
  assign s_axis_tready = ready_q && port_rst_n;

  // A beat taken in the cycle of a reset assertion is discarded by the reset that follows,
  // so the asynchronous path stops at the port.
  assign take = s_axis_tvalid && ready_q;

  // HEADER CHECKS
  logic [11:0] beat_rows;
  logic [9:0]  beat_edges;
  logic        edges_good;        // 1 to 512
  logic        header_good;

  assign beat_rows = s_axis_tdata[103:92];
  assign beat_edges = s_axis_tdata[113:104];
  assign edges_good = (beat_edges != '0) && !(beat_edges[9] && (beat_edges[8:0] != '0));
  assign header_good = (beat_rows != '0) && edges_good && !s_axis_tlast;

  // JOB IN LOADING
  logic [1:0] cur_slot;
  logic [1:0] next_slot;
  logic [9:0] issued;          // records sent to the write stage
  logic [9:0] edges_due;
  logic [9:0] issued_next;
  logic       reach_count;

  assign issued_next = reach_count ? edges_due : issued + 10'd2;
  assign reach_count = (issued + 10'd2) >= edges_due;

  // NEXT STATE
  logic open_slot;
  logic capture_header;
  logic write_beat;
  logic close_slot;
  logic framing;

  always_comb begin
    state_next = state;
    open_slot = 1'b0;
    capture_header = 1'b0;
    write_beat = 1'b0;
    close_slot = 1'b0;
    framing = 1'b0;
    case (state)
      HEADER_DUE, DROP: begin
        if (take && s_axis_tuser) begin
          capture_header = header_good;
          framing = !header_good;
          state_next = header_good ? OPEN : DROP;
        end else if (take && (state == HEADER_DUE)) begin
          framing = 1'b1;
          state_next = DROP;
        end
      end
      OPEN: begin
        if (!job_valid[next_slot]) begin
          open_slot = 1'b1;
          state_next = RECORDS;
        end
      end
      RECORDS: begin
        if (take && s_axis_tuser) begin
          framing = 1'b1;
          close_slot = 1'b1;
          capture_header = header_good;
          state_next = header_good ? OPEN : DROP;
        end else if (take) begin
          write_beat = 1'b1;
          if (reach_count || s_axis_tlast) begin
            close_slot = 1'b1;
            framing = !reach_count;
            state_next = HEADER_DUE;
          end
        end
      end
      default: begin
        state_next = HEADER_DUE;
      end
    endcase
  end

  // SLOT STATE AHEAD OF TREADY
  // tready is a register, so it is computed from the next cycle's state. A header due while
  // the next slot is busy is refused until the feeder frees that slot. Each bank is a ring of
  // 256 words: a job starts at the word after the last one of the job before it in the bank,
  // which is the job two slots back. A record beat is refused while its word is one of that
  // job's words that the feeder may still read: beat w of the job reaches the older job's n
  // words once w + n passes 256, and may then go only below the older job's free words. No
  // beat is written while the feeder reads the older job's list the first time, since the
  // write would take the bank from those reads.
  logic [JOB_SLOTS-1:0] valid_next;
  logic [1:0] next_slot_next;
  logic [1:0] slot_next;
  logic [1:0] older_slot;
  logic [8:0] word_next;
  logic [8:0] older_words;
  logic       write_ok_next;
  logic       ready_next;

  always_comb begin
    valid_next = job_valid & ~job_done;
    if (open_slot) begin
      valid_next[next_slot] = 1'b1;
    end
  end

  assign next_slot_next = open_slot ? next_slot + 2'd1 : next_slot;
  assign slot_next = open_slot ? next_slot : cur_slot;
  assign older_slot = slot_next ^ 2'd2;
  assign word_next = open_slot ? 9'd0 : write_beat ? issued_next[9:1] : issued[9:1];
  assign older_words = 9'((job_count[older_slot] + 10'd1) >> 1);
  assign write_ok_next = !valid_next[older_slot]
                         || (!first_reads[older_slot] && {1'b0, word_next} + {1'b0, older_words} < {1'b0, free_words[older_slot]} + 10'd256);
  assign ready_next = ((state_next == RECORDS) && write_ok_next)
                      || ((state_next != OPEN) && (state_next != RECORDS) && !valid_next[next_slot_next]);

  // FRAMING REGISTERS
  logic [118:0] header;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= HEADER_DUE;
      ready_q <= 1'b0;
      cur_slot <= '0;
      next_slot <= '0;
      issued <= '0;
      edges_due <= '0;
      framing_event <= 1'b0;
    end else begin
      state <= state_next;
      ready_q <= ready_next;
      next_slot <= next_slot_next;
      framing_event <= framing;
      if (open_slot) begin
        cur_slot <= next_slot;
        issued <= '0;
        edges_due <= header[113:104];
      end else if (write_beat) begin
        issued <= issued_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (capture_header) begin
      header <= s_axis_tdata[118:0];
    end
  end

  assign lookup_die = header[117:114];

  // WRITE STAGE
  // Counts and the closed flag follow the write into the macros, so the feeder never sees a
  // record counted before it is in the bank.
  logic       stage_update;
  logic       stage_close;
  logic [1:0] stage_slot;
  logic [9:0] stage_count;
  logic [1:0][7:0] bank_next;      // word after the last one written into each bank

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_en <= 1'b0;
      stage_update <= 1'b0;
      stage_close <= 1'b0;
    end else begin
      wr_en <= write_beat;
      stage_update <= write_beat || close_slot;
      stage_close <= close_slot;
    end
  end

  assign wr_bank = stage_slot[0];

  always_ff @(posedge clk) begin
    if (write_beat || close_slot) begin
      stage_slot <= cur_slot;
      wr_addr <= job_base[cur_slot] + issued[8:1];
      wr_data <= s_axis_tdata;
      stage_count <= write_beat ? issued_next : issued;
    end
  end

  // JOB DESCRIPTORS
  job_t opened_job;

  always_comb begin
    opened_job.origin_x = header[25:0];
    opened_job.origin_y = header[51:26];
    opened_job.swath_x = header[71:52];
    opened_job.first_row = header[91:72];
    opened_job.row_count = header[103:92];
    opened_job.edge_count = header[113:104];
    opened_job.die = header[117:114];
    opened_job.last_job = header[118];
    opened_job.tx = lookup_tx;
    opened_job.ty = lookup_ty;
    opened_job.rot = lookup_rot;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_valid <= '0;
      job_closed <= '0;
      job_count <= '0;
    end else begin
      job_valid <= valid_next;
      for (int b = 0; b < JOB_SLOTS; b++) begin
        if (open_slot && (next_slot == 2'(b))) begin
          job_closed[b] <= 1'b0;
          job_count[b] <= '0;
        end else if (stage_update && (stage_slot == 2'(b))) begin
          job_count[b] <= stage_count;
          job_closed[b] <= job_closed[b] || stage_close;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < JOB_SLOTS; b++) begin
      if (open_slot && (next_slot == 2'(b))) begin
        job_info[b] <= opened_job;
      end
    end
  end

  // BANK RINGS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_next <= '0;
      job_base <= '0;
    end else begin
      if (wr_en) begin
        bank_next[wr_bank] <= wr_addr + 8'd1;
      end
      for (int b = 0; b < JOB_SLOTS; b++) begin
        if (open_slot && (next_slot == 2'(b))) begin
          job_base[b] <= bank_next[b % 2];
        end
      end
    end
  end

endmodule
