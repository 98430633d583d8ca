// Active edge table, kept as a ring that turns one slot a cycle, and the row scan.
module dmod_feeder_scan
  import dmod_feeder_pkg::*;
  import dmod_pkg::JOB_SLOTS;
(
  input  logic clk,                      // held clock
  input  logic rst_n,
  input  logic push,                     // a new entry for a later row
  input  entry_t push_entry,
  input  logic push_more,                // the new entry has a row after its own
  input  logic push_more2,               // and one more
  input  logic emit,
  input  entry_t emit_entry,
  input  logic ticket_valid,
  input  logic ticket_emit,
  input  logic ticket_cont,
  input  logic ticket_last,
  input  logic [SLOT_W-1:0] ticket_slot,
  input  logic ticket_pass,
  output logic ticket_take,
  input  logic pass_done,
  input  logic [1:0] admit_tag,          // row that the admission works on
  output logic room,                     // that row can take one more entry
  output logic room_next,                // the row after it can
  output logic push_ready,
  output logic pops_done,
  output logic active,
  output logic [JOB_SLOTS-1:0] job_finished, // one held cycle, the slot's last row has ended
  output logic out_valid,                // a segment of the row, this cycle
  output entry_t out_entry,
  output logic out_row_end,              // every segment of the row is out
  output logic out_emit,
  output logic out_cont
);

  // RING
  // Slot 0 is read and the slot written at the end of the ring comes back
  // to slot 0 after AET_DEPTH cycles, so a window of AET_DEPTH cycles sees
  // every slot once. A row's window reads its entries, writes each one back
  // for the next row and fills free slots from the skid. The ring holds at
  // most two rows, told apart by the low bit of the row tag.
  // Odd slots hold the complement of the entry. The flops have an inverting
  // output only, so each slot then feeds the next one without an inverter.
  typedef struct packed {
    logic parity;                        // low bit of the row tag
    logic [ROW_W-1:0] rows_left;
    logic [3:0] k_first;
    logic [3:0] k_last;
    logic dir;
    logic [X_W-1:0] x_row;
    logic [SLOPE_W-1:0] slope;
  } slot_t;

  logic ring_valid [AET_DEPTH];            // odd slots inverted
  slot_t ring [AET_DEPTH];                 // odd slots inverted

  // SKID, new entries in list order
  // Near a full row, free slots come by seldom, so a second skid entry lets
  // the admission finish a row while the first one waits.
  entry_t skid_entry [2];
  logic skid_head;
  logic [1:0] skid_count;

  // ROW STATE
  logic [1:0] scan_tag;                  // row scanned now or last
  logic row_emit;
  logic row_cont;
  logic row_last;
  logic [SLOT_W-1:0] row_slot;
  logic row_pass;
  logic [5:0] cycles;                    // cycles of the row so far, stops at 32

  // ROW COUNTS BY TAG
  // The final size of a row is its entries so far, the entries of the row
  // before that have a row left, and those two rows back that have two.
  logic [5:0] entries [4];
  logic [5:0] live [4];                  // entries with a row after their own
  logic [5:0] live2 [4];                 // entries with two rows after their own

  logic row_end;
  logic window;                          // the slot at the head belongs to a row's window
  logic [1:0] window_tag;
  logic [1:0] insert_tag;                // tag that may take a free slot
  slot_t head;
  entry_t skid_top;
  logic skid_any;
  logic head_mine;
  logic skid_due;
  logic skid_insert;
  logic skid_pop;
  logic take;                            // a table entry goes out this cycle
  logic [ROW_W-1:0] take_rows_left;

  assign head = ring[0];
  assign skid_top = skid_entry[skid_head];
  assign skid_any = skid_count != '0;

  // HEAD OF THE RING
  // Only entries of the row after the window's row may take a free slot, so
  // when a window starts, the ring holds its row alone and every entry comes
  // by once. An entry of the window's row that is still in the skid goes out
  // from there in the place of a free slot.
  assign pops_done = entries[scan_tag] == '0;
  assign row_end = active && cycles == 6'd32 && pops_done && (!row_pass || pass_done);
  assign ticket_take = ticket_valid && (!active || row_end);
  assign window = ticket_take || (active && cycles != 6'd32);
  assign window_tag = ticket_take ? scan_tag + 2'd1 : scan_tag;
  assign insert_tag = window ? window_tag + 2'd1 : scan_tag + 2'd1;

  assign head_mine = window && ring_valid[0] && head.parity == window_tag[0];
  assign skid_due = window && !ring_valid[0] && skid_any && skid_top.row_tag == window_tag;
  assign skid_insert = skid_any && skid_top.row_tag == insert_tag
                       && (!ring_valid[0] || (head_mine && head.rows_left == '0));
  assign skid_pop = skid_due || skid_insert;
  assign take = head_mine || skid_due;
  assign take_rows_left = head_mine ? head.rows_left : skid_top.rows_left;

  // ROOM
  logic [6:0] projected;
  logic [6:0] projected_next;

  always_comb begin
    projected = 7'(entries[admit_tag]) + 7'(live[admit_tag - 2'd1]) + 7'(live2[admit_tag - 2'd2]);
    projected_next = 7'(entries[admit_tag + 2'd1]) + 7'(live[admit_tag]) + 7'(live2[admit_tag - 2'd1]);
  end

  assign room = projected < 7'(AET_DEPTH);
  assign room_next = projected_next < 7'(AET_DEPTH);
  assign push_ready = skid_count != 2'd2;

  // SEGMENT OUT
  always_comb begin
    out_valid = take || emit;
    out_entry = emit_entry;
    if (head_mine) begin
      out_entry.row_tag = window_tag;
      out_entry.rows_left = head.rows_left;
      out_entry.k_first = head.k_first;
      out_entry.k_last = head.k_last;
      out_entry.dir = head.dir;
      out_entry.x_row = head.x_row;
      out_entry.slope = head.slope;
    end else if (skid_due) begin
      out_entry = skid_top;
    end
  end

  assign out_row_end = row_end;
  assign out_emit = row_emit;
  assign out_cont = row_cont;

  // WRITE BACK
  // Both continuations are formed from registers, and only the select
  // waits for the decisions above.
  slot_t head_next;
  slot_t skid_next;
  slot_t skid_slot;
  slot_t tail;
  logic tail_valid;

  always_comb begin
    head_next = head;
    head_next.parity = !head.parity;
    head_next.rows_left = head.rows_left - 1'b1;
    head_next.k_first = '0;
    head_next.x_row = head.x_row + {head.slope[X_W-5:0], 4'b0};

    skid_slot.parity = skid_top.row_tag[0];
    skid_slot.rows_left = skid_top.rows_left;
    skid_slot.k_first = skid_top.k_first;
    skid_slot.k_last = skid_top.k_last;
    skid_slot.dir = skid_top.dir;
    skid_slot.x_row = skid_top.x_row;
    skid_slot.slope = skid_top.slope;

    skid_next = skid_slot;
    skid_next.parity = !skid_slot.parity;
    skid_next.rows_left = skid_top.rows_left - 1'b1;
    skid_next.k_first = '0;
    skid_next.x_row = skid_top.x_row + {skid_top.slope[X_W-5:0], 4'b0};

    if (head_mine && head.rows_left != '0) begin
      tail = head_next;
      tail_valid = 1'b1;
    end else if (skid_due) begin
      tail = skid_next;
      tail_valid = skid_top.rows_left != '0;
    end else if (skid_insert) begin
      tail = skid_slot;
      tail_valid = 1'b1;
    end else begin
      tail = head;
      tail_valid = ring_valid[0] && !head_mine;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < AET_DEPTH - 1; i++) begin
      ring[i] <= ~ring[i+1];
    end
    ring[AET_DEPTH-1] <= ~tail;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < AET_DEPTH; i++) begin
        ring_valid[i] <= i % 2 == 1;
      end
    end else begin
      for (int i = 0; i < AET_DEPTH - 1; i++) begin
        ring_valid[i] <= !ring_valid[i+1];
      end
      ring_valid[AET_DEPTH-1] <= !tail_valid;
    end
  end

  // SKID
  always_ff @(posedge clk) begin
    if (push) begin
      skid_entry[skid_head ^ skid_count[0]] <= push_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_head <= 1'b0;
      skid_count <= '0;
    end else begin
      if (skid_pop) begin
        skid_head <= !skid_head;
      end
      skid_count <= skid_count + 2'(push) - 2'(skid_pop);
    end
  end

  // ROW COUNTS
  logic [1:0] follow_tag;

  assign follow_tag = window_tag + 2'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entries <= '{default: '0};
      live <= '{default: '0};
      live2 <= '{default: '0};
    end else begin
      for (int t = 0; t < 4; t++) begin
        entries[t] <= entries[t]
                      + 6'(push && push_entry.row_tag == 2'(t))
                      + 6'(take && follow_tag == 2'(t) && take_rows_left != '0)
                      - 6'(take && window_tag == 2'(t));
        live[t] <= live[t]
                   + 6'(push && push_entry.row_tag == 2'(t) && push_more)
                   + 6'(take && follow_tag == 2'(t) && take_rows_left > 12'd1)
                   - 6'(take && window_tag == 2'(t) && take_rows_left != '0);
        live2[t] <= live2[t]
                    + 6'(push && push_entry.row_tag == 2'(t) && push_more2)
                    + 6'(take && follow_tag == 2'(t) && take_rows_left > 12'd2)
                    - 6'(take && window_tag == 2'(t) && take_rows_left > 12'd1);
      end
    end
  end

  // ROW SCAN
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      scan_tag <= '0;
      cycles <= '0;
      row_emit <= 1'b0;
      row_cont <= 1'b0;
      row_last <= 1'b0;
      row_slot <= '0;
      row_pass <= 1'b0;
      job_finished <= '0;
    end else begin
      job_finished <= '0;
      if (row_end && row_last) begin
        job_finished[row_slot] <= 1'b1;
      end
      if (ticket_take) begin
        active <= 1'b1;
        scan_tag <= scan_tag + 2'd1;
        cycles <= 6'd1;
        row_emit <= ticket_emit;
        row_cont <= ticket_cont;
        row_last <= ticket_last;
        row_slot <= ticket_slot;
        row_pass <= ticket_pass;
      end else if (row_end) begin
        active <= 1'b0;
      end else if (cycles != 6'd32) begin
        cycles <= cycles + 1'b1;
      end
    end
  end

endmodule
