// Edge feeder: turns each job's edge list into one row segment a cycle on the segment bus.
module dmod_feeder
  import dmod_feeder_pkg::*;
  import dmod_pkg::job_t;
  import dmod_pkg::JOB_SLOTS;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic stall_tap,
  input  logic run,
  input  logic [JOB_SLOTS-1:0] job_valid,
  input  logic [JOB_SLOTS-1:0] job_closed,
  input  logic [JOB_SLOTS-1:0][9:0] job_count,
  input  job_t [JOB_SLOTS-1:0] job_info,
  input  logic [JOB_SLOTS-1:0][7:0] job_base,
  output logic [JOB_SLOTS-1:0] job_done,
  output logic [JOB_SLOTS-1:0][8:0] free_words,
  output logic [JOB_SLOTS-1:0] first_reads,   // the fetch unit reads the slot's list the first time
  output logic rd_req,
  output logic rd_bank,
  output logic [7:0] rd_addr,
  input  logic rd_gnt,
  input  logic [127:0] rd_data,
  output logic seg_valid,
  output logic seg_row_end,
  output logic seg_emit,
  output logic seg_cont,
  output logic seg_dir,
  output logic [3:0] seg_first,
  output logic [3:0] seg_last,
  output logic [223:0] seg_x,
  output logic starve_q,
  output logic late_edge,
  output logic busy
);

  // STALL
  logic stall_q;
  logic advanced;                        // the held part took the last clock edge
  logic held_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stall_q <= 1'b0;
      advanced <= 1'b0;
    end else begin
      stall_q <= stall_tap;
      advanced <= !stall_q || scan_en;
    end
  end

  dmod_clock_gate u_held_gate (
    .clk     (clk),
    .en      (!stall_q),
    .test_en (scan_en),
    .gclk    (held_clk)
  );

  // FRONT END, FREE CLOCK
  logic [JOB_SLOTS-1:0] prepared;
  logic [JOB_SLOTS-1:0][25:0] offset_x;
  logic [JOB_SLOTS-1:0][25:0] offset_y;
  logic [JOB_SLOTS-1:0][19:0] low_x;
  logic [JOB_SLOTS-1:0][19:0] low_y;
  logic [JOB_SLOTS-1:0][15:0] slot_rot;
  logic [JOB_SLOTS-1:0][19:0] slot_swath_x;
  logic [JOB_SLOTS-1:0][19:0] slot_first_row;
  logic [JOB_SLOTS-1:0][11:0] slot_row_count;
  logic accept;
  logic advance;
  logic cut;
  logic [SLOT_W-1:0] cut_slot;
  logic restart;
  logic restart_seen;
  logic restart_toggle;
  logic [SLOT_W-1:0] restart_slot;
  logic [INDEX_W-1:0] restart_index;
  logic fetch_waiting;
  logic [SLOT_W-1:0] fetch_slot;
  logic fetch_reading;
  logic [INDEX_W-1:0] fetch_index;
  logic [JOB_SLOTS-1:0] taken;
  tag_t fetch_tag;
  logic [1:0] fetch_lanes;
  logic [ADDRESS_W-1:0] fetch_address;
  logic [127:0] fetch_word;
  logic [15:0] fetch_rot;
  tag_t record_tag;
  logic [1:0] record_lanes;
  logic [ADDRESS_W-1:0] record_address;
  logic [1:0][25:0] x0;
  logic [1:0][25:0] y0;
  logic [1:0][25:0] x1;
  logic [1:0][25:0] y1;
  tag_t setup_tag;
  logic [INDEX_W-1:0] setup_index;
  setup_t setup;
  logic [16:0] dividend;
  logic [16:0] divisor;
  logic quotient_valid;
  logic [31:0] quotient;
  logic [16:0] quotient_divisor;
  side_t quotient_side;
  tag_t quotient_tag;
  tag_t mid_tag;
  logic [ROW_W-1:0] mid_row_first;
  desc_t desc;
  logic [INDEX_W-1:0] desc_index;
  logic queue_full;
  logic division_filled;
  logic division_take;
  logic start_take;

  // The held side asks for a re-read by toggling restart_toggle, and every
  // descriptor carries the toggle value that it was read under.
  assign restart = restart_toggle != restart_seen;
  assign advance = !(desc.tag.valid && queue_full);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restart_seen <= 1'b0;
    end else begin
      restart_seen <= restart_toggle;
    end
  end

  dmod_feeder_prep u_prep (
    .clk       (clk),
    .rst_n     (rst_n),
    .job_valid (job_valid),
    .job_info  (job_info),
    .prepared  (prepared),
    .offset_x  (offset_x),
    .offset_y  (offset_y),
    .low_x     (low_x),
    .low_y     (low_y)
  );

  // The ingest holds a slot's header until the slot is released.
  always_comb begin
    for (int b = 0; b < JOB_SLOTS; b++) begin
      slot_rot[b] = job_info[b].rot;
      slot_swath_x[b] = job_info[b].swath_x;
      slot_first_row[b] = job_info[b].first_row;
      slot_row_count[b] = job_info[b].row_count;
    end
  end

  dmod_feeder_fetch u_fetch (
    .clk           (clk),
    .rst_n         (rst_n),
    .run           (run),
    .job_valid     (job_valid),
    .job_closed    (job_closed),
    .job_count     (job_count),
    .job_done      (job_done),
    .prepared      (prepared),
    .slot_rot      (slot_rot),
    .job_base      (job_base),
    .rd_req        (rd_req),
    .rd_bank       (rd_bank),
    .rd_addr       (rd_addr),
    .rd_gnt        (rd_gnt),
    .rd_data       (rd_data),
    .advance       (accept),
    .cut           (cut),
    .cut_slot      (cut_slot),
    .restart       (restart),
    .restart_slot  (restart_slot),
    .restart_index (restart_index),
    .out_tag       (fetch_tag),
    .out_lanes     (fetch_lanes),
    .out_address   (fetch_address),
    .out_word      (fetch_word),
    .out_rot       (fetch_rot),
    .waiting       (fetch_waiting),
    .fetch_slot    (fetch_slot),
    .reading       (fetch_reading),
    .read_index    (fetch_index),
    .taken         (taken)
  );

  dmod_transform u_transform (
    .clk         (clk),
    .rst_n       (rst_n),
    .advance     (accept),
    .flush       (restart || cut),
    .offset_x    (offset_x),
    .offset_y    (offset_y),
    .low_x       (low_x),
    .low_y       (low_y),
    .in_tag      (fetch_tag),
    .in_lanes    (fetch_lanes),
    .in_address  (fetch_address),
    .in_word     (fetch_word),
    .in_rot      (fetch_rot),
    .out_tag     (record_tag),
    .out_lanes   (record_lanes),
    .out_address (record_address),
    .out_x0      (x0),
    .out_y0      (y0),
    .out_x1      (x1),
    .out_y1      (y1)
  );

  dmod_edge_setup u_setup (
    .clk            (clk),
    .rst_n          (rst_n),
    .flush          (restart),
    .slot_swath_x   (slot_swath_x),
    .slot_first_row (slot_first_row),
    .slot_row_count (slot_row_count),
    .accept         (accept),
    .in_tag         (record_tag),
    .in_lanes       (record_lanes),
    .in_address     (record_address),
    .in_x0          (x0),
    .in_y0          (y0),
    .in_x1          (x1),
    .in_y1          (y1),
    .cut            (cut),
    .cut_slot       (cut_slot),
    .read           (division_take),
    .read_early     (advance),
    .out_tag        (setup_tag),
    .out_index      (setup_index),
    .out_setup      (setup),
    .out_dividend   (dividend),
    .out_divisor    (divisor),
    .filled         (division_filled)
  );

  dmod_divider #(
    .SIDE_W ($bits(side_t))
  ) u_divider (
    .clk          (clk),
    .rst_n        (rst_n),
    .out_ready    (start_take),
    .flush        (restart),
    .in_valid     (setup_tag.valid),
    .in_dividend  (dividend),
    .in_divisor   (divisor),
    .in_side      ({setup_tag.kind, setup_tag.slot, setup_index, setup}),
    .out_valid    (quotient_valid),
    .out_quotient (quotient),
    .out_divisor  (quotient_divisor),
    .out_side     (quotient_side),
    .in_ready     (division_take)
  );

  assign quotient_tag.valid = quotient_valid;
  assign quotient_tag.kind = quotient_side.kind;
  assign quotient_tag.slot = quotient_side.slot;

  dmod_feeder_start u_start (
    .clk            (clk),
    .rst_n          (rst_n),
    .advance        (advance),
    .flush          (restart),
    .slot_row_count (slot_row_count),
    .in_tag         (quotient_tag),
    .in_index       (quotient_side.index),
    .in_setup       (quotient_side.setup),
    .in_quotient    (quotient),
    .in_divisor     (quotient_divisor),
    .out_desc       (desc),
    .out_index      (desc_index),
    .mid_tag        (mid_tag),
    .mid_row_first  (mid_row_first),
    .take           (start_take)
  );

  // QUEUE, WRITTEN ON THE FREE CLOCK AND READ ON THE HELD CLOCK
  logic head_valid;
  desc_t head_desc;
  logic head_epoch;
  logic [INDEX_W-1:0] head_index;
  logic follow_valid;
  desc_t follow_desc;
  logic follow_epoch;
  logic head_read;

  dmod_feeder_queue u_queue (
    .clk           (clk),
    .held_clk      (held_clk),
    .rst_n         (rst_n),
    .write         (desc.tag.valid),
    .write_desc    (desc),
    .write_index   (desc_index),
    .write_epoch   (restart_seen),
    .full          (queue_full),
    .read          (head_read),
    .head_valid    (head_valid),
    .head_desc     (head_desc),
    .head_epoch    (head_epoch),
    .head_index    (head_index),
    .follow_valid  (follow_valid),
    .follow_desc   (follow_desc),
    .follow_epoch  (follow_epoch)
  );

  // ITEM BEHIND THE QUEUE
  // The admission ends a row as soon as the item after the row's last edge
  // is in sight, so a start or end item costs no cycle of the row. Behind a
  // queue of one this is the first row unit's oldest item, registered here
  // without the descriptor that the queue takes in the same cycle.
  logic peek_valid;
  kind_t peek_kind;
  logic [ROW_W-1:0] peek_row_first;
  logic peek_epoch;
  logic desc_waits;

  assign desc_waits = desc.tag.valid && queue_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      peek_valid <= 1'b0;
    end else if (restart) begin
      peek_valid <= 1'b0;
    end else begin
      peek_valid <= desc_waits || mid_tag.valid;
    end
  end

  always_ff @(posedge clk) begin
    peek_kind <= desc_waits ? desc.tag.kind : mid_tag.kind;
    peek_row_first <= desc_waits ? desc.row_first : mid_row_first;
    peek_epoch <= restart_seen;
  end

  // ROW ENGINE, HELD CLOCK
  logic [1:0] admit_tag;
  logic room;
  logic room_next;
  logic push_ready;
  logic pops_done;
  logic push;
  entry_t push_entry;
  logic push_more;
  logic push_more2;
  logic emit;
  entry_t emit_entry;
  logic ticket_valid;
  logic ticket_emit;
  logic ticket_cont;
  logic ticket_last;
  logic ticket_first;
  logic [SLOT_W-1:0] ticket_slot;
  logic ticket_pass;
  logic ticket_take;
  logic pass_done;
  logic late;
  logic in_job;
  logic admit_waiting;
  logic [SLOT_W-1:0] job_slot;
  logic job_open;
  logic [INDEX_W-1:0] keep_from;
  logic scan_active;
  logic [JOB_SLOTS-1:0] job_finished;
  logic scan_valid;
  entry_t scan_entry;
  logic scan_row_end;
  logic scan_emit;
  logic scan_cont;

  dmod_feeder_admit u_admit (
    .clk            (held_clk),
    .rst_n          (rst_n),
    .job_info       (job_info),
    .head_valid     (head_valid),
    .head_desc      (head_desc),
    .head_epoch     (head_epoch),
    .head_index     (head_index),
    .head_read      (head_read),
    .follow_valid   (follow_valid),
    .follow_desc    (follow_desc),
    .follow_epoch   (follow_epoch),
    .peek_valid     (peek_valid),
    .peek_kind      (peek_kind),
    .peek_row_first (peek_row_first),
    .peek_epoch     (peek_epoch),
    .row_tag        (admit_tag),
    .room           (room),
    .room_next      (room_next),
    .push_ready     (push_ready),
    .pops_done      (pops_done),
    .push           (push),
    .push_entry     (push_entry),
    .push_more      (push_more),
    .push_more2     (push_more2),
    .emit           (emit),
    .emit_entry     (emit_entry),
    .ticket_valid   (ticket_valid),
    .ticket_emit    (ticket_emit),
    .ticket_cont    (ticket_cont),
    .ticket_last    (ticket_last),
    .ticket_first   (ticket_first),
    .ticket_slot    (ticket_slot),
    .ticket_pass    (ticket_pass),
    .ticket_take    (ticket_take),
    .pass_done      (pass_done),
    .restart_toggle (restart_toggle),
    .restart_slot   (restart_slot),
    .restart_index  (restart_index),
    .late           (late),
    .in_job         (in_job),
    .waiting        (admit_waiting),
    .job_slot       (job_slot),
    .job_open       (job_open),
    .keep_from      (keep_from)
  );

  // LEAD AT A JOB'S FIRST ROW
  // The first row of a job waits for its ticket until the front end runs far enough ahead of the
  // rows, so that a later run of records without crossings drains the division queue instead of
  // stopping the scan. The row waits while the fetch unit reads the ticket's job and has asked for
  // fewer than LEAD_RECORDS of its records. That is the first row's 64, the 63 that may stand before
  // the next row's first edge and the 50 asked for in the 25 cycles from a request to the
  // admission, 177 in all, with 15 to spare. After idle the row also waits LEAD_IDLE_CYCLES held
  // cycles from its issue, and LEAD_CYCLES at most. A job of more than 64 records a row cannot keep
  // the rate, so behind another job it does not wait. Every wait ends once the division queue is
  // nearly full or the fetch unit waits for the stream.
  localparam logic [6:0] LEAD_CYCLES = 7'd64;
  localparam logic [6:0] LEAD_IDLE_CYCLES = 7'd32;
  localparam logic [INDEX_W-1:0] LEAD_RECORDS = INDEX_W'(192);

  logic lead_idle;                       // the first row after idle is still to be taken
  logic lead_ahead;                      // the fetch unit has read far enough into the ticket's job
  logic [6:0] lead_count;
  logic lead_wait;
  logic [JOB_SLOTS-1:0] slot_wide;       // more than 64 records a row on average

  always_comb begin
    for (int b = 0; b < JOB_SLOTS; b++) begin
      slot_wide[b] = {8'b0, job_info[b].edge_count} > {job_info[b].row_count, 6'b0};
    end
  end

  // The ticket's own slot is compared, since the admission may already work on the next job
  // when the ticket's job has one row.
  assign lead_ahead = slot_wide[ticket_slot] || !(fetch_reading && fetch_slot == ticket_slot)
                      || fetch_index >= LEAD_RECORDS;
  assign lead_wait = ticket_valid && ticket_first && lead_count != LEAD_CYCLES && !division_filled && !fetch_waiting
                     && (lead_idle ? !scan_active && (lead_count < LEAD_IDLE_CYCLES || !lead_ahead) : !lead_ahead);

  always_ff @(posedge held_clk) begin
    if (!rst_n) begin
      lead_idle <= 1'b1;
      lead_count <= '0;
    end else begin
      if (!busy) begin
        lead_idle <= 1'b1;
      end else if (ticket_take && ticket_first) begin
        lead_idle <= 1'b0;
      end
      if (!(ticket_valid && ticket_first)) begin
        lead_count <= '0;
      end else if (division_filled || fetch_waiting) begin
        lead_count <= LEAD_CYCLES;
      end else if (lead_wait && !scan_active) begin
        lead_count <= lead_count + 7'd1;
      end
    end
  end

  dmod_feeder_scan u_scan (
    .clk          (held_clk),
    .rst_n        (rst_n),
    .push         (push),
    .push_entry   (push_entry),
    .push_more    (push_more),
    .push_more2   (push_more2),
    .emit         (emit),
    .emit_entry   (emit_entry),
    .ticket_valid (ticket_valid && !lead_wait),
    .ticket_emit  (ticket_emit),
    .ticket_cont  (ticket_cont),
    .ticket_last  (ticket_last),
    .ticket_slot  (ticket_slot),
    .ticket_pass  (ticket_pass),
    .ticket_take  (ticket_take),
    .pass_done    (pass_done),
    .admit_tag    (admit_tag),
    .room         (room),
    .room_next    (room_next),
    .push_ready   (push_ready),
    .pops_done    (pops_done),
    .active       (scan_active),
    .job_finished (job_finished),
    .out_valid    (scan_valid),
    .out_entry    (scan_entry),
    .out_row_end  (scan_row_end),
    .out_emit     (scan_emit),
    .out_cont     (scan_cont)
  );

  dmod_feeder_cross u_cross (
    .clk         (held_clk),
    .rst_n       (rst_n),
    .in_valid    (scan_valid),
    .in_entry    (scan_entry),
    .in_row_end  (scan_row_end),
    .in_emit     (scan_emit),
    .in_cont     (scan_cont),
    .seg_valid   (seg_valid),
    .seg_row_end (seg_row_end),
    .seg_emit    (seg_emit),
    .seg_cont    (seg_cont),
    .seg_dir     (seg_dir),
    .seg_first   (seg_first),
    .seg_last    (seg_last),
    .seg_x       (seg_x)
  );

  // PULSES AND CONDITIONS ON THE FREE CLOCK
  // A held register keeps its value through a stall, so a pulse from the
  // held part counts only in the cycle right after the edge that set it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_done <= '0;
      late_edge <= 1'b0;
      starve_q <= 1'b0;
      busy <= 1'b0;
    end else begin
      job_done <= job_finished & {JOB_SLOTS{advanced}};
      late_edge <= late && advanced;
      starve_q <= admit_waiting && fetch_waiting && fetch_slot == job_slot;
      busy <= taken != '0 || in_job || scan_active;
    end
  end

  // WORDS THAT THE INGEST MAY WRITE AGAIN
  // Slot s keeps its records in bank s mod 2, and the ingest writes the job of slot s + 2 into
  // the same bank's ring after it, reaching the older job's words from its first one up. Until
  // the admission takes a job, all its words stay live. While the admission works on it, they
  // stay live from the first record that an overflow pass may read again. Once the admission
  // has left a job, no record of it is read again. A slot that the ingest frees clears its
  // flag before it is opened again. While the fetch unit reads a job's list the first time,
  // the ingest writes nothing into that bank for the job two slots on, since a write takes the
  // bank from a read.
  logic admit_open_q;
  logic [SLOT_W-1:0] admit_slot_q;
  logic [JOB_SLOTS-1:0] left;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      admit_open_q <= 1'b0;
      admit_slot_q <= '0;
      left <= '0;
      free_words <= '0;
      first_reads <= '0;
    end else begin
      admit_open_q <= job_open;
      admit_slot_q <= job_slot;
      for (int b = 0; b < JOB_SLOTS; b++) begin
        first_reads[b] <= fetch_reading && fetch_slot == SLOT_W'(b);
        if (!job_valid[b]) begin
          left[b] <= 1'b0;
        end else if (admit_open_q && admit_slot_q == SLOT_W'(b) && !(job_open && job_slot == SLOT_W'(b))) begin
          left[b] <= 1'b1;
        end
        if (left[b]) begin
          free_words[b] <= 9'd256;
        end else if (job_open && job_slot == SLOT_W'(b)) begin
          free_words[b] <= keep_from[9:1];
        end else begin
          free_words[b] <= '0;
        end
      end
    end
  end

endmodule
