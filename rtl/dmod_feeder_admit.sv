// Admission of edges into the active edge table, row tickets and overflow passes.
module dmod_feeder_admit
  import dmod_feeder_pkg::*;
  import dmod_pkg::job_t;
  import dmod_pkg::JOB_SLOTS;
(
  input  logic clk,                      // held clock
  input  logic rst_n,
  input  job_t [JOB_SLOTS-1:0] job_info,
  input  logic head_valid,
  input  desc_t head_desc,
  input  logic head_epoch,
  input  logic [INDEX_W-1:0] head_index, // list place of an edge
  output logic head_read,
  input  logic follow_valid,             // the queue holds a second descriptor
  input  desc_t follow_desc,
  input  logic follow_epoch,
  input  logic peek_valid,               // oldest item on its way behind the queue
  input  kind_t peek_kind,
  input  logic [ROW_W-1:0] peek_row_first,
  input  logic peek_epoch,
  output logic [1:0] row_tag,            // tag of the next row ticket
  input  logic room,                     // the row of row_tag can take one more entry
  input  logic room_next,                // the row after it can
  input  logic push_ready,
  input  logic pops_done,                // the scanned row has no entry left to read
  output logic push,
  output entry_t push_entry,
  output logic push_more,                // the entry has a row after its own
  output logic push_more2,               // and one more
  output logic emit,                     // a segment of the overflow pass
  output entry_t emit_entry,
  output logic ticket_valid,
  output logic ticket_emit,
  output logic ticket_cont,
  output logic ticket_last,
  output logic ticket_first,             // the job's first row
  output logic [SLOT_W-1:0] ticket_slot,
  output logic ticket_pass,
  input  logic ticket_take,
  output logic pass_done,
  output logic restart_toggle,
  output logic [SLOT_W-1:0] restart_slot,
  output logic [INDEX_W-1:0] restart_index,
  output logic late,
  output logic in_job,
  output logic waiting,                  // an unfinished row needs a descriptor
  output logic [SLOT_W-1:0] job_slot,
  output logic job_open,                 // admitting job_slot's rows, passes included
  output logic [INDEX_W-1:0] keep_from   // first record of job_slot that may be read again
);

  typedef enum logic [2:0] {
    IDLE,                                // waiting for a job's start
    ADMIT,                               // admitting edges for the row
    ADMIT_STEP,                          // stepping a late edge down to the row
    PASS_HOLD,                           // ticket of an overflow row issued, not yet taken
    PASS_WAIT,                           // overflow pass, waiting for the re-read
    PASS,                                // overflow pass, re-read edges
    PASS_STEP,                           // overflow pass, closed form of one edge
    FLUSH                                // flush rows after the last job
  } state_t;

  state_t state;

  // JOB
  logic [ROW_W-1:0] row;                 // row being admitted, or the row of the pass
  logic [ROW_W-1:0] row_count;
  logic last_job;
  logic first_cont;
  logic list_done;
  logic flush_left;
  logic prev_valid;
  logic signed [19:0] prev_swath;
  logic signed [20:0] prev_end;          // first_row + row_count of the previous job

  // NEXT JOB, taken from its start item once this job's list has ended
  logic next_valid;
  logic [SLOT_W-1:0] next_slot;
  logic [ROW_W-1:0] next_row_count;
  logic next_last_job;
  logic next_cont;

  // SPILL RANGE, admitted edges that found no room in the table
  logic [INDEX_W-1:0] next_index;
  logic [INDEX_W-1:0] spill_start;
  logic [INDEX_W-1:0] pass_end;
  logic front_clear;                     // every re-read edge so far is finished or moved

  // STEP UNIT, x_row + count * 16 * slope by shift and add
  logic [X_W-1:0] step_x;
  logic [X_W-1:0] step_add;
  logic [ROW_W-1:0] step_count;
  logic step_move;                       // second step of a pass edge, to the next row

  // HEAD OF THE QUEUE
  logic current;
  logic stale;
  logic is_edge;
  logic is_end;
  logic is_start;
  logic [ROW_W-1:0] row_plus;
  logic due;
  logic due_next;
  logic late_edge;
  logic emits;
  logic emits_next;
  logic spill_any;
  logic step_done;
  logic last_row;
  job_t start_job;
  logic start_cont;
  logic [X_W-1:0] slope_step;

  assign current = head_valid && head_epoch == restart_toggle;
  assign stale = head_valid && head_epoch != restart_toggle;
  assign is_edge = current && head_desc.tag.kind == KIND_EDGE;
  assign is_end = current && head_desc.tag.kind == KIND_END;
  assign is_start = current && head_desc.tag.kind == KIND_START;
  assign row_plus = row + 1'b1;
  assign due = head_desc.row_first <= row;
  assign due_next = head_desc.row_first <= row_plus;
  assign late_edge = head_desc.row_first < row;
  assign emits = !head_desc.no_rows && head_desc.row_last >= row;
  assign emits_next = !head_desc.no_rows && head_desc.row_last > row;
  assign spill_any = spill_start != next_index;
  assign step_done = step_count == '0;
  assign last_row = row == row_count - 1'b1;
  assign start_job = job_info[head_desc.tag.slot];
  assign start_cont = prev_valid && prev_swath == start_job.swath_x && prev_end == 21'(start_job.first_row);
  assign slope_step = {head_desc.slope[X_W-5:0], 4'b0};

  // LOOKAHEAD
  // An edge that is not due for the row ends the row wherever it is seen,
  // behind an empty queue or right behind the head. Behind the head an end
  // or start item does the same, and the head is then the row's last
  // descriptor and takes the ticket out with it.
  logic after_valid;
  kind_t after_kind;
  logic [ROW_W-1:0] after_row_first;
  logic after_epoch;
  logic peek_ends;
  logic after_ends;

  assign after_valid = follow_valid || peek_valid;
  assign after_kind = follow_valid ? follow_desc.tag.kind : peek_kind;
  assign after_row_first = follow_valid ? follow_desc.row_first : peek_row_first;
  assign after_epoch = follow_valid ? follow_epoch : peek_epoch;
  assign peek_ends = !head_valid && peek_valid && peek_epoch == restart_toggle && peek_kind == KIND_EDGE
                     && peek_row_first > row;
  assign after_ends = after_valid && after_epoch == restart_toggle
                      && (after_kind != KIND_EDGE || after_row_first > row);

  // ROW END AND THE NEXT ROW IN ONE CYCLE
  // When the head is not due for the row, the row's ticket goes out and the
  // head is taken for the next row at once, also where that row is the first
  // of the next job, unless the row needs an overflow pass. Once the list has
  // ended, the head belongs to the next job, and once that job's start has
  // been taken, so does an end item.
  logic complete;
  logic issue;
  logic close;
  logic switch_job;
  logic ahead;
  logic take_head;
  logic capture;
  logic [ROW_W-1:0] target_row;
  logic [1:0] target_tag;
  logic target_due;
  logic target_late;
  logic target_emits;
  logic target_room;
  logic admit_drop;
  logic admit_step;
  logic admit_push;
  logic admit_spill;

  assign complete = list_done || is_start || is_end || (is_edge && !due) || peek_ends;
  assign issue = state == ADMIT && complete && !ticket_valid;
  assign switch_job = issue && last_row && !last_job && !spill_any && (next_valid || is_start);
  assign ahead = issue && !spill_any && (!last_row || switch_job);
  assign take_head = state == ADMIT && is_edge && (issue ? ahead && target_due && (switch_job || !list_done)
                                                          : due && !list_done);
  // A re-read for an overflow pass brings the start item again, so it is
  // taken early only when no pass can follow in this job.
  assign capture = is_start && !next_valid && !spill_any && !switch_job && (state == FLUSH || state == ADMIT);

  always_comb begin
    if (!issue) begin
      target_row = row;
      target_tag = row_tag;
      target_due = due;
      target_late = late_edge;
      target_emits = emits;
      target_room = room;
    end else if (switch_job) begin
      target_row = '0;
      target_tag = row_tag + 1'b1;
      target_due = head_desc.row_first == '0;
      target_late = 1'b0;
      target_emits = !head_desc.no_rows;
      target_room = room_next;
    end else begin
      target_row = row_plus;
      target_tag = row_tag + 1'b1;
      target_due = due_next;
      target_late = due;
      target_emits = emits_next;
      target_room = room_next;
    end
  end
  assign admit_drop = take_head && (!target_emits || spill_any);
  assign admit_step = take_head && !admit_drop && target_late;
  assign admit_push = take_head && !admit_drop && !target_late && target_room && push_ready;
  assign admit_spill = take_head && !admit_drop && !target_late && !target_room;
  assign close = state == ADMIT && !issue && !ticket_valid && !spill_any && after_ends && (admit_push || admit_drop);

  assign in_job = state != IDLE;
  assign job_open = state != IDLE && state != FLUSH;
  // Every record before the spill range is admitted and never read again, and
  // the range starts at the next unadmitted record when it is empty.
  assign keep_from = spill_start;
  assign waiting = !head_valid && ((state == ADMIT && !list_done) || state == PASS_WAIT || state == PASS);

  // TABLE WRITES AND PASS SEGMENTS
  logic [ROW_W-1:0] row_plus2;

  assign row_plus2 = row + 12'd2;

  always_comb begin
    if (state == PASS_STEP) begin
      push_more = head_desc.row_last > row_plus;
      push_more2 = head_desc.row_last > row_plus2;
    end else if (state == ADMIT && switch_job) begin
      push_more = head_desc.row_last > 12'd0;
      push_more2 = head_desc.row_last > 12'd1;
    end else if (state == ADMIT && issue) begin
      push_more = head_desc.row_last > row_plus;
      push_more2 = head_desc.row_last > row_plus2;
    end else begin
      push_more = head_desc.row_last > row;
      push_more2 = head_desc.row_last > row_plus;
    end
  end

  always_comb begin
    push_entry.row_tag = target_tag;
    push_entry.rows_left = head_desc.row_last - target_row;
    push_entry.k_first = head_desc.k_first;
    push_entry.k_last = head_desc.k_last;
    push_entry.dir = head_desc.dir;
    push_entry.x_row = head_desc.x_row;
    push_entry.slope = head_desc.slope;
    if (state == ADMIT_STEP) begin
      push_entry.k_first = '0;
      push_entry.x_row = step_x;
    end else if (state == PASS_STEP) begin
      push_entry.rows_left = head_desc.row_last - row_plus;
      push_entry.k_first = '0;
      push_entry.x_row = step_x;
    end
    emit_entry = push_entry;
    emit_entry.rows_left = head_desc.row_last - row;
    emit_entry.k_first = head_desc.row_first == row ? head_desc.k_first : 4'd0;
  end

  always_comb begin
    head_read = 1'b0;
    push = 1'b0;
    emit = 1'b0;
    case (state)
      IDLE: head_read = head_valid && !next_valid;
      ADMIT: begin
        head_read = stale || (is_end && !next_valid) || capture || (switch_job && !next_valid)
                    || admit_drop || admit_push || admit_spill;
        push = admit_push;
      end
      ADMIT_STEP: begin
        head_read = step_done && ((room && push_ready) || !room);
        push = step_done && room && push_ready;
      end
      PASS_WAIT: head_read = stale;
      FLUSH: head_read = stale || (is_end && !next_valid) || capture;
      PASS: head_read = is_edge && head_index < pass_end && !emits;
      PASS_STEP: begin
        if (step_done && !step_move) begin
          emit = 1'b1;
          head_read = !(front_clear && emits_next && room);
        end else if (step_done && step_move) begin
          head_read = (room && push_ready) || !room;
          push = room && push_ready;
        end
      end
      default: ;
    endcase
  end

  // STEP UNIT
  // A late or re-read edge is stepped down from its first row by
  // x_row + count * 16 * slope, one bit of the count a cycle. A pass edge
  // that moves into the table takes one more step, to the next row.
  logic step_load;
  logic step_next;
  logic [X_W-1:0] step_sum;

  assign step_load = admit_step || (state == PASS && is_edge && head_index < pass_end && emits);
  assign step_next = state == PASS_STEP && step_done && !step_move && front_clear && emits_next && room;
  assign step_sum = step_x + step_add;

  always_ff @(posedge clk) begin
    if (step_load || step_next) begin
      step_add <= slope_step;
    end else if (!step_done) begin
      step_add <= {step_add[X_W-2:0], 1'b0};
    end
    if (step_load) begin
      step_x <= head_desc.x_row;
    end else if (!step_done && step_count[0]) begin
      step_x <= step_sum;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_count <= '0;
      step_move <= 1'b0;
    end else if (step_load) begin
      step_count <= target_row - head_desc.row_first;
      step_move <= 1'b0;
    end else if (step_next) begin
      step_count <= 12'd1;
      step_move <= 1'b1;
    end else begin
      step_count <= step_count >> 1;
    end
  end

  // ROW TICKET
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ticket_valid <= 1'b0;
      ticket_emit <= 1'b0;
      ticket_cont <= 1'b0;
      ticket_last <= 1'b0;
      ticket_first <= 1'b0;
      ticket_slot <= '0;
      ticket_pass <= 1'b0;
      row_tag <= 2'd1;
    end else if (issue || close) begin
      ticket_valid <= 1'b1;
      ticket_emit <= 1'b1;
      ticket_cont <= row != '0 || first_cont;
      ticket_last <= last_row;
      ticket_first <= row == '0;
      ticket_slot <= job_slot;
      ticket_pass <= spill_any;
      row_tag <= row_tag + 1'b1;
    end else if (state == FLUSH && !ticket_valid) begin
      ticket_valid <= 1'b1;
      ticket_emit <= 1'b0;
      ticket_cont <= 1'b0;
      ticket_last <= 1'b0;
      ticket_first <= 1'b0;
      ticket_pass <= 1'b0;
      row_tag <= row_tag + 1'b1;
    end else if (ticket_take) begin
      ticket_valid <= 1'b0;
    end
  end

  // STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      row <= '0;
      row_count <= '0;
      last_job <= 1'b0;
      first_cont <= 1'b0;
      job_slot <= '0;
      list_done <= 1'b0;
      flush_left <= 1'b0;
      prev_valid <= 1'b0;
      prev_swath <= '0;
      prev_end <= '0;
      next_valid <= 1'b0;
      next_slot <= '0;
      next_row_count <= '0;
      next_last_job <= 1'b0;
      next_cont <= 1'b0;
      next_index <= '0;
      spill_start <= '0;
      pass_end <= '0;
      front_clear <= 1'b0;
      pass_done <= 1'b0;
      restart_toggle <= 1'b0;
      restart_slot <= '0;
      restart_index <= '0;
      late <= 1'b0;
    end else begin
      late <= 1'b0;

      // The start item is taken in list order, so the previous job is the
      // one before it in the stream.
      if (capture || (switch_job && !next_valid) || (state == IDLE && !next_valid && is_start)) begin
        prev_valid <= !start_job.last_job;
        prev_swath <= start_job.swath_x;
        prev_end <= 21'(start_job.first_row) + 21'(start_job.row_count);
      end
      if (capture) begin
        next_valid <= 1'b1;
        next_slot <= head_desc.tag.slot;
        next_row_count <= start_job.row_count;
        next_last_job <= start_job.last_job;
        next_cont <= start_cont;
      end

      case (state)
        IDLE: begin
          if (next_valid || is_start) begin
            state <= ADMIT;
            next_valid <= 1'b0;
            job_slot <= next_valid ? next_slot : head_desc.tag.slot;
            row <= '0;
            row_count <= next_valid ? next_row_count : start_job.row_count;
            last_job <= next_valid ? next_last_job : start_job.last_job;
            first_cont <= next_valid ? next_cont : start_cont;
            list_done <= 1'b0;
            next_index <= '0;
            spill_start <= '0;
          end
        end

        ADMIT: begin
          if ((is_end && !next_valid) || is_start) begin
            list_done <= 1'b1;
          end
          if (issue) begin
            if (spill_any) begin
              state <= PASS_HOLD;
            end else if (switch_job) begin
              next_valid <= 1'b0;
              job_slot <= next_valid ? next_slot : head_desc.tag.slot;
              row <= '0;
              row_count <= next_valid ? next_row_count : start_job.row_count;
              last_job <= next_valid ? next_last_job : start_job.last_job;
              first_cont <= next_valid ? next_cont : start_cont;
              list_done <= 1'b0;
              next_index <= '0;
              spill_start <= '0;
            end else if (last_row) begin
              state <= last_job ? FLUSH : IDLE;
              flush_left <= 1'b1;
            end else begin
              row <= row_plus;
            end
          end
          // The start or end item behind the last row's head is taken in
          // IDLE or FLUSH.
          if (close && last_row) begin
            state <= last_job ? FLUSH : IDLE;
            flush_left <= 1'b1;
          end else if (close) begin
            row <= row_plus;
          end
          if (admit_drop) begin
            next_index <= head_index + 1'b1;
            late <= target_late;
            if (!spill_any) begin
              spill_start <= head_index + 1'b1;
            end
          end else if (admit_step) begin
            state <= ADMIT_STEP;
          end else if (admit_push) begin
            next_index <= head_index + 1'b1;
            spill_start <= head_index + 1'b1;
          end else if (admit_spill) begin
            next_index <= head_index + 1'b1;
            spill_start <= head_index;
          end
        end

        ADMIT_STEP: begin
          if (step_done && ((room && push_ready) || !room)) begin
            state <= ADMIT;
            late <= 1'b1;
            next_index <= head_index + 1'b1;
            spill_start <= room ? head_index + 1'b1 : head_index;
          end
        end

        PASS_HOLD: begin
          if (ticket_take) begin
            state <= PASS_WAIT;
            pass_done <= 1'b0;
            restart_toggle <= !restart_toggle;
            restart_slot <= job_slot;
            restart_index <= spill_start;
            pass_end <= next_index;
            front_clear <= 1'b1;
          end
        end

        PASS_WAIT: begin
          if (current && pops_done) begin
            state <= PASS;
          end
        end

        PASS: begin
          if (!current) begin
          end else if (is_edge && head_index < pass_end) begin
            if (!emits) begin
              if (front_clear) begin
                spill_start <= head_index + 1'b1;
              end
            end else begin
              state <= PASS_STEP;
            end
          end else begin
            pass_done <= 1'b1;
            if (front_clear) begin
              spill_start <= pass_end;
            end
            if (last_row) begin
              state <= last_job ? FLUSH : IDLE;
              flush_left <= 1'b1;
            end else begin
              state <= ADMIT;
              row <= row_plus;
            end
          end
        end

        PASS_STEP: begin
          if (step_done && !step_move) begin
            if (!(front_clear && emits_next && room)) begin
              state <= PASS;
              if (front_clear && emits_next) begin
                front_clear <= 1'b0;
                spill_start <= head_index;
              end else if (front_clear) begin
                spill_start <= head_index + 1'b1;
              end
            end
          end else if (step_done && step_move) begin
            if (room && push_ready) begin
              state <= PASS;
              spill_start <= head_index + 1'b1;
            end else if (!room) begin
              state <= PASS;
              front_clear <= 1'b0;
              spill_start <= head_index;
            end
          end
        end

        FLUSH: begin
          if (!ticket_valid) begin
            flush_left <= 1'b0;
            if (!flush_left) begin
              state <= IDLE;
            end
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

endmodule
