// Top partition of the dose modulator with its eight tiles.
module dmod_top
  import dmod_pkg::*;
(
  input  logic         clk_core,
  input  logic         pclk,
  input  logic         rst_core_n,
  input  logic         preset_n,

  // EDGE STREAM
  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tuser,

  // BEAM PORT
  output logic [63:0]  beam_data,
  output logic         beam_valid,
  input  logic         beam_ready,
  output logic         beam_last,

  // APB
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // SCAN
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out
);

  // RESETS
  // The edge stream and the beam port sit on opposite edges, so each port gate has a
  // synchronizer of its own beside it. They may release a cycle apart from the core, which is
  // harmless because tready and beam_valid come from registers that are low in reset.
  logic core_rst_n;
  logic stream_rst_n;
  logic beam_port_rst_n;
  logic preset_sync_n;

  dmod_reset_sync u_core_reset_sync (
    .clk(clk_core),
    .rst_async_n(rst_core_n),
    .scan_mode(scan_mode),
    .rst_sync_n(core_rst_n)
  );

  dmod_reset_sync u_stream_reset_sync (
    .clk(clk_core),
    .rst_async_n(rst_core_n),
    .scan_mode(scan_mode),
    .rst_sync_n(stream_rst_n)
  );

  dmod_reset_sync u_beam_reset_sync (
    .clk(clk_core),
    .rst_async_n(rst_core_n),
    .scan_mode(scan_mode),
    .rst_sync_n(beam_port_rst_n)
  );

  dmod_reset_sync u_apb_reset_sync (
    .clk(pclk),
    .rst_async_n(preset_n),
    .scan_mode(scan_mode),
    .rst_sync_n(preset_sync_n)
  );

  // RESET TAPS
  // Every unit takes its synchronous reset from a register of its own, one clock behind the
  // synchronizer, so that the synchronizer drives only these taps. The taps are equal and must
  // not be merged by synthesis.
  logic ingest_rst_n;
  logic store_rst_n;
  logic regs_rst_n;
  logic bridge_rst_n;
  logic feeder_rst_n;
  logic stall_rst_n;
  logic pack_rst_n;
  logic buffer_rst_n;
  logic beam_rst_n;

  always_ff @(posedge clk_core) begin
    ingest_rst_n <= core_rst_n;
    store_rst_n <= core_rst_n;
    regs_rst_n <= core_rst_n;
    bridge_rst_n <= core_rst_n;
    feeder_rst_n <= core_rst_n;
    stall_rst_n <= core_rst_n;
    pack_rst_n <= core_rst_n;
    buffer_rst_n <= core_rst_n;
    beam_rst_n <= core_rst_n;
  end

  // APB BRIDGE AND REGISTERS
  logic               reg_valid;
  logic               reg_write;
  logic [11:0]        reg_addr;
  logic [31:0]        reg_wdata;
  logic [31:0]        reg_rdata;
  logic               reg_error;
  logic [3:0]         lookup_die;
  logic signed [25:0] lookup_tx;
  logic signed [25:0] lookup_ty;
  logic signed [15:0] lookup_rot;
  logic               framing_event;
  logic               late_edge;
  logic               feeder_busy;
  logic [8:0]         buffer_words;
  logic               run;
  logic               pause_q;
  logic               cal_we;
  logic [7:0]         cal_beam;
  logic [9:0]         cal_gain;
  logic [9:0]         cal_offset;

  dmod_apb_bridge u_apb_bridge (
    .pclk(pclk),
    .preset_n(preset_sync_n),
    .rst_core_async_n(rst_core_n),
    .scan_mode(scan_mode),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .clk(clk_core),
    .rst_n(bridge_rst_n),
    .reg_valid(reg_valid),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .reg_error(reg_error)
  );

  // INGEST AND EDGE STORE
  logic         wr_en;
  logic         wr_bank;
  logic [7:0]   wr_addr;
  logic [127:0] wr_data;
  logic [JOB_SLOTS-1:0]      job_valid;
  logic [JOB_SLOTS-1:0]      job_closed;
  logic [JOB_SLOTS-1:0][9:0] job_count;
  job_t [JOB_SLOTS-1:0]      job_info;
  logic [JOB_SLOTS-1:0]      job_done;
  logic [JOB_SLOTS-1:0][8:0] free_words;
  logic [JOB_SLOTS-1:0][7:0] job_base;
  logic [JOB_SLOTS-1:0]      first_reads;
  logic [1:0]                bank_busy;
  logic         rd_req;
  logic         rd_bank;
  logic [7:0]   rd_addr;
  logic         rd_gnt;
  logic [127:0] rd_data;

  dmod_axis_ingest u_ingest (
    .clk(clk_core),
    .rst_n(ingest_rst_n),
    .port_rst_n(stream_rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tuser(s_axis_tuser),
    .lookup_die(lookup_die),
    .lookup_tx(lookup_tx),
    .lookup_ty(lookup_ty),
    .lookup_rot(lookup_rot),
    .wr_en(wr_en),
    .wr_bank(wr_bank),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .job_valid(job_valid),
    .job_closed(job_closed),
    .job_count(job_count),
    .job_info(job_info),
    .job_done(job_done),
    .job_base(job_base),
    .free_words(free_words),
    .first_reads(first_reads),
    .framing_event(framing_event)
  );

  dmod_edge_store u_edge_store (
    .clk(clk_core),
    .rst_n(store_rst_n),
    .wr_en(wr_en),
    .wr_bank(wr_bank),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .rd_req(rd_req),
    .rd_bank(rd_bank),
    .rd_addr(rd_addr),
    .rd_gnt(rd_gnt),
    .rd_data(rd_data)
  );

  // A bank is in use while a job of either of its slots is held.
  assign bank_busy = {job_valid[3] || job_valid[1], job_valid[2] || job_valid[0]};

  // STALL
  logic             hw_q;
  logic             starve_q;
  logic [TILES-1:0] stall_tap;
  logic             stall_tap_top;

  dmod_stall_ctrl u_stall_ctrl (
    .clk(clk_core),
    .rst_n(stall_rst_n),
    .hw_q(hw_q),
    .starve_q(starve_q),
    .pause_q(pause_q),
    .stall_tap(stall_tap),
    .stall_tap_top(stall_tap_top)
  );

  // FEEDER
  logic         seg_valid;
  logic         seg_row_end;
  logic         seg_emit;
  logic         seg_cont;
  logic         seg_dir;
  logic [3:0]   seg_first;
  logic [3:0]   seg_last;
  logic [223:0] seg_x;

  dmod_feeder u_feeder (
    .clk(clk_core),
    .rst_n(feeder_rst_n),
    .scan_en(scan_en),
    .stall_tap(stall_tap_top),
    .run(run),
    .job_valid(job_valid),
    .job_closed(job_closed),
    .job_count(job_count),
    .job_info(job_info),
    .job_base(job_base),
    .job_done(job_done),
    .free_words(free_words),
    .first_reads(first_reads),
    .rd_req(rd_req),
    .rd_bank(rd_bank),
    .rd_addr(rd_addr),
    .rd_gnt(rd_gnt),
    .rd_data(rd_data),
    .seg_valid(seg_valid),
    .seg_row_end(seg_row_end),
    .seg_emit(seg_emit),
    .seg_cont(seg_cont),
    .seg_dir(seg_dir),
    .seg_first(seg_first),
    .seg_last(seg_last),
    .seg_x(seg_x),
    .starve_q(starve_q),
    .late_edge(late_edge),
    .busy(feeder_busy)
  );

  dmod_regs u_regs (
    .clk(clk_core),
    .rst_n(regs_rst_n),
    .reg_valid(reg_valid),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .reg_error(reg_error),
    .lookup_die(lookup_die),
    .lookup_tx(lookup_tx),
    .lookup_ty(lookup_ty),
    .lookup_rot(lookup_rot),
    .framing_event(framing_event),
    .late_edge_event(late_edge),
    .bank_busy(bank_busy),
    .feeder_busy(feeder_busy),
    .feeder_row_end(seg_row_end),
    .stall_tap(stall_tap_top),
    .buffer_words(buffer_words),
    .run(run),
    .pause_q(pause_q),
    .cal_we(cal_we),
    .cal_beam(cal_beam),
    .cal_gain(cal_gain),
    .cal_offset(cal_offset)
  );

  // TILES WITH THEIR SPINE TAPS
  // Each tile gets its own segment tap and return tap, held through a gate whose enable
  // comes from the tile's stall tap, so the taps hold on the same edge as the tiles.
  logic [TILES-1:0]        tile_rst_n;
  logic [TILES-1:0]        tap_gclk;
  logic [TILES-1:0]        tap_valid;
  logic [TILES-1:0]        tap_row_end;
  logic [TILES-1:0]        tap_emit;
  logic [TILES-1:0]        tap_cont;
  logic [TILES-1:0]        tap_dir;
  logic [TILES-1:0][3:0]   tap_first;
  logic [TILES-1:0][3:0]   tap_last;
  logic [TILES-1:0][223:0] tap_x;
  logic [TILES-1:0][7:0]   tile_dose;
  logic [TILES-1:0]        tile_dose_valid;
  logic [TILES-1:0]        tile_dose_last;
  logic [TILES-1:0][7:0]   return_dose;
  logic [TILES-1:0][9:0]   w_dose_o;
  logic [TILES-1:0][9:0]   w_prox_o;
  logic [TILES-1:0][9:0]   e_dose_o;
  logic [TILES-1:0][9:0]   e_prox_o;
  logic [TILES-1:0][9:0]   w_dose_i;
  logic [TILES-1:0][9:0]   w_prox_i;
  logic [TILES-1:0][9:0]   e_dose_i;
  logic [TILES-1:0][9:0]   e_prox_i;
  logic [TILES-1:0][3:0]   tile_scan_in;
  logic [TILES-1:0][3:0]   tile_scan_out;

  for (genvar j = 0; j < TILES; j++) begin : g_tile
    // RESET TAP
    // The tile and its spine taps share this register.
    logic reset_q;

    always_ff @(posedge clk_core) begin
      reset_q <= core_rst_n;
    end

    assign tile_rst_n[j] = reset_q;

    // STALL, EDGE 3
    logic hold_q;

    always_ff @(posedge clk_core) begin
      if (!reset_q) begin
        hold_q <= 1'b0;
      end else begin
        hold_q <= stall_tap[j];
      end
    end

    dmod_clock_gate u_tap_gate (
      .clk(clk_core),
      .en(!hold_q),
      .test_en(scan_en),
      .gclk(tap_gclk[j])
    );

    // SEGMENT TAP
    logic         valid_q;
    logic         row_end_q;
    logic         emit_q;
    logic         cont_q;
    logic         dir_q;
    logic [3:0]   first_q;
    logic [3:0]   last_q;
    logic [223:0] x_q;

    always_ff @(posedge tap_gclk[j]) begin
      if (!reset_q) begin
        valid_q <= 1'b0;
        row_end_q <= 1'b0;
      end else begin
        valid_q <= seg_valid;
        row_end_q <= seg_row_end;
      end
    end

    always_ff @(posedge tap_gclk[j]) begin
      emit_q <= seg_emit;
      cont_q <= seg_cont;
      dir_q <= seg_dir;
      first_q <= seg_first;
      last_q <= seg_last;
      x_q <= seg_x;
    end

    assign tap_valid[j] = valid_q;
    assign tap_row_end[j] = row_end_q;
    assign tap_emit[j] = emit_q;
    assign tap_cont[j] = cont_q;
    assign tap_dir[j] = dir_q;
    assign tap_first[j] = first_q;
    assign tap_last[j] = last_q;
    assign tap_x[j] = x_q;

    // RETURN TAP
    logic [7:0] dose_q;

    always_ff @(posedge tap_gclk[j]) begin
      dose_q <= tile_dose[j];
    end

    assign return_dose[j] = dose_q;

    // NEIGHBOUR EXCHANGE
    // The outer tiles take their missing neighbour from their own edge pixel.
    if (j == 0) begin : g_west_edge
      assign w_dose_i[j] = w_dose_o[j];
      assign w_prox_i[j] = w_prox_o[j];
    end else begin : g_west
      assign w_dose_i[j] = e_dose_o[j-1];
      assign w_prox_i[j] = e_prox_o[j-1];
    end

    if (j == TILES - 1) begin : g_east_edge
      assign e_dose_i[j] = e_dose_o[j];
      assign e_prox_i[j] = e_prox_o[j];
    end else begin : g_east
      assign e_dose_i[j] = w_dose_o[j+1];
      assign e_prox_i[j] = w_prox_o[j+1];
    end

    // SCAN
    for (genvar k = 0; k < 4; k++) begin : g_chain
      assign tile_scan_in[j][k] = scan_in[(4*j+k)/2];
    end
  end

  dmod_tile u_tile_0 (
    .clk_core(clk_core),
    .rst_n(tile_rst_n[0]),
    .tile_index(3'd0),
    .stall(stall_tap[0]),
    .seg_valid(tap_valid[0]),
    .seg_row_end(tap_row_end[0]),
    .seg_emit(tap_emit[0]),
    .seg_cont(tap_cont[0]),
    .seg_dir(tap_dir[0]),
    .seg_first(tap_first[0]),
    .seg_last(tap_last[0]),
    .seg_x(tap_x[0]),
    .cal_we(cal_we),
    .cal_beam(cal_beam),
    .cal_gain(cal_gain),
    .cal_offset(cal_offset),
    .dose(tile_dose[0]),
    .dose_valid(tile_dose_valid[0]),
    .dose_last(tile_dose_last[0]),
    .w_dose_o(w_dose_o[0]),
    .w_prox_o(w_prox_o[0]),
    .e_dose_o(e_dose_o[0]),
    .e_prox_o(e_prox_o[0]),
    .w_dose_i(w_dose_i[0]),
    .w_prox_i(w_prox_i[0]),
    .e_dose_i(e_dose_i[0]),
    .e_prox_i(e_prox_i[0]),
    .scan_en(scan_en),
    .scan_in(tile_scan_in[0]),
    .scan_out(tile_scan_out[0])
  );

  dmod_tile u_tile_1 (
    .clk_core(clk_core),
    .rst_n(tile_rst_n[1]),
    .tile_index(3'd1),
    .stall(stall_tap[1]),
    .seg_valid(tap_valid[1]),
    .seg_row_end(tap_row_end[1]),
    .seg_emit(tap_emit[1]),
    .seg_cont(tap_cont[1]),
    .seg_dir(tap_dir[1]),
    .seg_first(tap_first[1]),
    .seg_last(tap_last[1]),
    .seg_x(tap_x[1]),
    .cal_we(cal_we),
    .cal_beam(cal_beam),
    .cal_gain(cal_gain),
    .cal_offset(cal_offset),
    .dose(tile_dose[1]),
    .dose_valid(tile_dose_valid[1]),
    .dose_last(tile_dose_last[1]),
    .w_dose_o(w_dose_o[1]),
    .w_prox_o(w_prox_o[1]),
    .e_dose_o(e_dose_o[1]),
    .e_prox_o(e_prox_o[1]),
    .w_dose_i(w_dose_i[1]),
    .w_prox_i(w_prox_i[1]),
    .e_dose_i(e_dose_i[1]),
    .e_prox_i(e_prox_i[1]),
    .scan_en(scan_en),
    .scan_in(tile_scan_in[1]),
    .scan_out(tile_scan_out[1])
  );

  dmod_tile u_tile_2 (
    .clk_core(clk_core),
    .rst_n(tile_rst_n[2]),
    .tile_index(3'd2),
    .stall(stall_tap[2]),
    .seg_valid(tap_valid[2]),
    .seg_row_end(tap_row_end[2]),
    .seg_emit(tap_emit[2]),
    .seg_cont(tap_cont[2]),
    .seg_dir(tap_dir[2]),
    .seg_first(tap_first[2]),
    .seg_last(tap_last[2]),
    .seg_x(tap_x[2]),
    .cal_we(cal_we),
    .cal_beam(cal_beam),
    .cal_gain(cal_gain),
    .cal_offset(cal_offset),
    .dose(tile_dose[2]),
    .dose_valid(tile_dose_valid[2]),
    .dose_last(tile_dose_last[2]),
    .w_dose_o(w_dose_o[2]),
    .w_prox_o(w_prox_o[2]),
    .e_dose_o(e_dose_o[2]),
    .e_prox_o(e_prox_o[2]),
    .w_dose_i(w_dose_i[2]),
    .w_prox_i(w_prox_i[2]),
    .e_dose_i(e_dose_i[2]),
    .e_prox_i(e_prox_i[2]),
    .scan_en(scan_en),
    .scan_in(tile_scan_in[2]),
    .scan_out(tile_scan_out[2])
  );

  dmod_tile u_tile_3 (
    .clk_core(clk_core),
    .rst_n(tile_rst_n[3]),
    .tile_index(3'd3),
    .stall(stall_tap[3]),
    .seg_valid(tap_valid[3]),
    .seg_row_end(tap_row_end[3]),
    .seg_emit(tap_emit[3]),
    .seg_cont(tap_cont[3]),
    .seg_dir(tap_dir[3]),
    .seg_first(tap_first[3]),
    .seg_last(tap_last[3]),
    .seg_x(tap_x[3]),
    .cal_we(cal_we),
    .cal_beam(cal_beam),
    .cal_gain(cal_gain),
    .cal_offset(cal_offset),
    .dose(tile_dose[3]),
    .dose_valid(tile_dose_valid[3]),
    .dose_last(tile_dose_last[3]),
    .w_dose_o(w_dose_o[3]),
    .w_prox_o(w_prox_o[3]),
    .e_dose_o(e_dose_o[3]),
    .e_prox_o(e_prox_o[3]),
    .w_dose_i(w_dose_i[3]),
    .w_prox_i(w_prox_i[3]),
    .e_dose_i(e_dose_i[3]),
    .e_prox_i(e_prox_i[3]),
    .scan_en(scan_en),
    .scan_in(tile_scan_in[3]),
    .scan_out(tile_scan_out[3])
  );

  dmod_tile u_tile_4 (
    .clk_core(clk_core),
    .rst_n(tile_rst_n[4]),
    .tile_index(3'd4),
    .stall(stall_tap[4]),
    .seg_valid(tap_valid[4]),
    .seg_row_end(tap_row_end[4]),
    .seg_emit(tap_emit[4]),
    .seg_cont(tap_cont[4]),
    .seg_dir(tap_dir[4]),
    .seg_first(tap_first[4]),
    .seg_last(tap_last[4]),
    .seg_x(tap_x[4]),
    .cal_we(cal_we),
    .cal_beam(cal_beam),
    .cal_gain(cal_gain),
    .cal_offset(cal_offset),
    .dose(tile_dose[4]),
    .dose_valid(tile_dose_valid[4]),
    .dose_last(tile_dose_last[4]),
    .w_dose_o(w_dose_o[4]),
    .w_prox_o(w_prox_o[4]),
    .e_dose_o(e_dose_o[4]),
    .e_prox_o(e_prox_o[4]),
    .w_dose_i(w_dose_i[4]),
    .w_prox_i(w_prox_i[4]),
    .e_dose_i(e_dose_i[4]),
    .e_prox_i(e_prox_i[4]),
    .scan_en(scan_en),
    .scan_in(tile_scan_in[4]),
    .scan_out(tile_scan_out[4])
  );

  dmod_tile u_tile_5 (
    .clk_core(clk_core),
    .rst_n(tile_rst_n[5]),
    .tile_index(3'd5),
    .stall(stall_tap[5]),
    .seg_valid(tap_valid[5]),
    .seg_row_end(tap_row_end[5]),
    .seg_emit(tap_emit[5]),
    .seg_cont(tap_cont[5]),
    .seg_dir(tap_dir[5]),
    .seg_first(tap_first[5]),
    .seg_last(tap_last[5]),
    .seg_x(tap_x[5]),
    .cal_we(cal_we),
    .cal_beam(cal_beam),
    .cal_gain(cal_gain),
    .cal_offset(cal_offset),
    .dose(tile_dose[5]),
    .dose_valid(tile_dose_valid[5]),
    .dose_last(tile_dose_last[5]),
    .w_dose_o(w_dose_o[5]),
    .w_prox_o(w_prox_o[5]),
    .e_dose_o(e_dose_o[5]),
    .e_prox_o(e_prox_o[5]),
    .w_dose_i(w_dose_i[5]),
    .w_prox_i(w_prox_i[5]),
    .e_dose_i(e_dose_i[5]),
    .e_prox_i(e_prox_i[5]),
    .scan_en(scan_en),
    .scan_in(tile_scan_in[5]),
    .scan_out(tile_scan_out[5])
  );

  dmod_tile u_tile_6 (
    .clk_core(clk_core),
    .rst_n(tile_rst_n[6]),
    .tile_index(3'd6),
    .stall(stall_tap[6]),
    .seg_valid(tap_valid[6]),
    .seg_row_end(tap_row_end[6]),
    .seg_emit(tap_emit[6]),
    .seg_cont(tap_cont[6]),
    .seg_dir(tap_dir[6]),
    .seg_first(tap_first[6]),
    .seg_last(tap_last[6]),
    .seg_x(tap_x[6]),
    .cal_we(cal_we),
    .cal_beam(cal_beam),
    .cal_gain(cal_gain),
    .cal_offset(cal_offset),
    .dose(tile_dose[6]),
    .dose_valid(tile_dose_valid[6]),
    .dose_last(tile_dose_last[6]),
    .w_dose_o(w_dose_o[6]),
    .w_prox_o(w_prox_o[6]),
    .e_dose_o(e_dose_o[6]),
    .e_prox_o(e_prox_o[6]),
    .w_dose_i(w_dose_i[6]),
    .w_prox_i(w_prox_i[6]),
    .e_dose_i(e_dose_i[6]),
    .e_prox_i(e_prox_i[6]),
    .scan_en(scan_en),
    .scan_in(tile_scan_in[6]),
    .scan_out(tile_scan_out[6])
  );

  dmod_tile u_tile_7 (
    .clk_core(clk_core),
    .rst_n(tile_rst_n[7]),
    .tile_index(3'd7),
    .stall(stall_tap[7]),
    .seg_valid(tap_valid[7]),
    .seg_row_end(tap_row_end[7]),
    .seg_emit(tap_emit[7]),
    .seg_cont(tap_cont[7]),
    .seg_dir(tap_dir[7]),
    .seg_first(tap_first[7]),
    .seg_last(tap_last[7]),
    .seg_x(tap_x[7]),
    .cal_we(cal_we),
    .cal_beam(cal_beam),
    .cal_gain(cal_gain),
    .cal_offset(cal_offset),
    .dose(tile_dose[7]),
    .dose_valid(tile_dose_valid[7]),
    .dose_last(tile_dose_last[7]),
    .w_dose_o(w_dose_o[7]),
    .w_prox_o(w_prox_o[7]),
    .e_dose_o(e_dose_o[7]),
    .e_prox_o(e_prox_o[7]),
    .w_dose_i(w_dose_i[7]),
    .w_prox_i(w_prox_i[7]),
    .e_dose_i(e_dose_i[7]),
    .e_prox_i(e_prox_i[7]),
    .scan_en(scan_en),
    .scan_in(tile_scan_in[7]),
    .scan_out(tile_scan_out[7])
  );

  // RETURN FLAGS
  // The tiles run in lockstep, so the packer takes the row flags of tile 0 alone.
  logic return_valid;
  logic return_last;

  always_ff @(posedge tap_gclk[0]) begin
    if (!tile_rst_n[0]) begin
      return_valid <= 1'b0;
      return_last <= 1'b0;
    end else begin
      return_valid <= tile_dose_valid[0];
      return_last <= tile_dose_last[0];
    end
  end

  // PACKER, DOSE BUFFER AND BEAM PORT
  logic         word_valid;
  logic [255:0] word_data;
  logic         assembly_busy;
  logic         beat_valid;
  logic [63:0]  beat_data;
  logic         beat_ready;

  dmod_out_pack u_out_pack (
    .clk(clk_core),
    .rst_n(pack_rst_n),
    .scan_en(scan_en),
    .stall_tap(stall_tap_top),
    .dose(return_dose),
    .dose_valid(return_valid),
    .dose_last(return_last),
    .word_valid(word_valid),
    .word_data(word_data),
    .assembly_busy(assembly_busy)
  );

  dmod_dose_buffer u_dose_buffer (
    .clk(clk_core),
    .rst_n(buffer_rst_n),
    .word_valid(word_valid),
    .word_data(word_data),
    .assembly_busy(assembly_busy),
    .hw_q(hw_q),
    .buffer_words(buffer_words),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .beat_ready(beat_ready)
  );

  dmod_beam_port u_beam_port (
    .clk(clk_core),
    .rst_n(beam_rst_n),
    .port_rst_n(beam_port_rst_n),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .beat_ready(beat_ready),
    .beam_data(beam_data),
    .beam_valid(beam_valid),
    .beam_ready(beam_ready),
    .beam_last(beam_last)
  );

  // Chains are stitched after placement.
  assign scan_out = '0;

endmodule
