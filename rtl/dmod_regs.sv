// Control, status, die table and calibration registers in the core clock domain.
module dmod_regs (
  input  logic               clk,
  input  logic               rst_n,

  // ACCESS FROM THE BRIDGE
  input  logic               reg_valid,
  input  logic               reg_write,
  input  logic [11:0]        reg_addr,
  input  logic [31:0]        reg_wdata,
  output logic [31:0]        reg_rdata,
  output logic               reg_error,

  // DIE TABLE LOOKUP
  input  logic [3:0]         lookup_die,
  output logic signed [25:0] lookup_tx,
  output logic signed [25:0] lookup_ty,
  output logic signed [15:0] lookup_rot,

  // STATUS SOURCES
  input  logic               framing_event,
  input  logic               late_edge_event,
  input  logic [1:0]         bank_busy,
  input  logic               feeder_busy,
  input  logic               feeder_row_end,   // seg_row_end at the feeder output
  input  logic               stall_tap,        // edge 2, as the tiles get it
  input  logic [8:0]         buffer_words,

  // CONTROL
  output logic               run,
  output logic               pause_q,          // stall condition, edge 0

  // CALIBRATION WRITE TO THE TILES
  output logic               cal_we,
  output logic [7:0]         cal_beam,
  output logic [9:0]         cal_gain,
  output logic [9:0]         cal_offset
);

  localparam int DIES = 16;
  localparam logic [6:0] QUIET_CYCLES = 7'd64;

  // ADDRESS DECODE
  logic [9:0] word;
  logic       hit_ctrl;
  logic       hit_status;
  logic       hit_die;
  logic       hit_cal;
  logic [3:0] die_index;
  logic [1:0] die_field;

  assign word = reg_addr[11:2];
  assign hit_ctrl = (word == 10'h000);
  assign hit_status = (word == 10'h001);
  assign hit_die = (word[9:6] == 4'h1) && (word[1:0] != 2'd3);
  assign hit_cal = (word[9:8] == 2'b01);
  assign die_index = word[5:2];
  assign die_field = word[1:0];

  // IDLE RULE FOR CALIBRATION
  // The count moves only on the edges that the tiles' clock gates pass, because a row held
  // by the stall is still on its way through the dose map however long the hold lasts.
  logic [6:0] quiet_count;
  logic       stall_q;
  logic       idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stall_q <= 1'b0;
    end else begin
      stall_q <= stall_tap;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quiet_count <= QUIET_CYCLES;
    end else if (feeder_row_end) begin
      quiet_count <= '0;
    end else if (quiet_count != QUIET_CYCLES && !stall_q) begin
      quiet_count <= quiet_count + 7'd1;
    end
  end

  assign idle = (bank_busy == 2'b00) && !feeder_busy && (quiet_count == QUIET_CYCLES);

  // WRITE STROBES
  logic write_ctrl;
  logic write_status;
  logic write_die;
  logic write_cal;

  assign write_ctrl = reg_valid && reg_write && hit_ctrl;
  assign write_status = reg_valid && reg_write && hit_status;
  assign write_die = reg_valid && reg_write && hit_die;
  assign write_cal = reg_valid && reg_write && hit_cal && idle;

  // CTRL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run <= 1'b0;
      pause_q <= 1'b0;
    end else if (write_ctrl) begin
      run <= reg_wdata[0];
      pause_q <= reg_wdata[1];
    end
  end

  // STATUS STICKY BITS
  // An event in the cycle of a clearing write wins, so the bit stays set.
  logic framing_error;
  logic late_edge;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      framing_error <= 1'b0;
      late_edge <= 1'b0;
    end else begin
      framing_error <= framing_event || (framing_error && !(write_status && reg_wdata[0]));
      late_edge <= late_edge_event || (late_edge && !(write_status && reg_wdata[1]));
    end
  end

  // DIE TABLE
  // TX and TY of every entry share one staging pair, and DIE_ROT commits all three fields.
  logic signed [25:0] staged_tx;
  logic signed [25:0] staged_ty;
  logic signed [25:0] die_tx  [DIES];
  logic signed [25:0] die_ty  [DIES];
  logic signed [15:0] die_rot [DIES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_tx <= '0;
      staged_ty <= '0;
    end else if (write_die) begin
      if (die_field == 2'd0) begin
        staged_tx <= reg_wdata[25:0];
      end
      if (die_field == 2'd1) begin
        staged_ty <= reg_wdata[25:0];
      end
    end
  end

  for (genvar i = 0; i < DIES; i++) begin : g_die
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        die_tx[i] <= '0;
        die_ty[i] <= '0;
        die_rot[i] <= '0;
      end else if (write_die && (die_field == 2'd2) && (die_index == i)) begin
        die_tx[i] <= staged_tx;
        die_ty[i] <= staged_ty;
        die_rot[i] <= reg_wdata[15:0];
      end
    end
  end

  assign lookup_tx = die_tx[lookup_die];
  assign lookup_ty = die_ty[lookup_die];
  assign lookup_rot = die_rot[lookup_die];

  // CALIBRATION FORWARD
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cal_we <= 1'b0;
    end else begin
      cal_we <= write_cal;
    end
  end

  always_ff @(posedge clk) begin
    if (write_cal) begin
      cal_beam <= word[7:0];
      cal_gain <= reg_wdata[9:0];
      cal_offset <= reg_wdata[25:16];
    end
  end

  // READ DATA AND ERRORS
  logic [31:0] die_word;

  always_comb begin
    die_word = '0;
    case (die_field)
      2'd0: die_word[25:0] = die_tx[die_index];
      2'd1: die_word[25:0] = die_ty[die_index];
      default: die_word[15:0] = die_rot[die_index];
    endcase
  end

  // The dose buffer sits in the far corner from the bridge, so its count is registered here
  // before the read multiplexer. A status read sees it one cycle late.
  logic [8:0] buffer_words_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_words_q <= '0;
    end else begin
      buffer_words_q <= buffer_words;
    end
  end

  always_comb begin
    reg_rdata = '0;
    reg_error = 1'b0;
    if (hit_ctrl) begin
      reg_rdata[0] = run;
      reg_rdata[1] = pause_q;
    end else if (hit_status) begin
      reg_rdata[0] = framing_error;
      reg_rdata[1] = late_edge;
      reg_rdata[9:8] = bank_busy;
      reg_rdata[10] = feeder_busy;
      reg_rdata[24:16] = buffer_words_q;
    end else if (hit_die) begin
      reg_rdata = die_word;
    end else if (hit_cal) begin
      reg_error = reg_write && !idle;
    end else begin
      reg_error = 1'b1;
    end
  end

endmodule
