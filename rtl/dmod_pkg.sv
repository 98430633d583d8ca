// Shared sizes and types of the dose modulator.
package dmod_pkg;

  // SEGMENT BUS
  localparam int SEG_LANES = 32;  // pixels that one segment beat updates

  // The two-beat path for narrower segment units is not built, so a width other
  // than 32 stops elaboration with a negative replication count.
  localparam logic SEG_LANES_CHECK = {(SEG_LANES == 32 ? 1 : -1){1'b1}};

  localparam int SEG_CROSSINGS = 16;
  localparam int SEG_X_W = 14;
  localparam int SEG_X_BITS = SEG_CROSSINGS * SEG_X_W;

  // STRIP
  localparam int TILES = 8;
  localparam int STRIP_PIXELS = 32;

  // DOSE FORMATS
  localparam int DOSE_W = 10;
  localparam int BEAM_DOSE_W = 8;
  localparam int COV_W = 9;
  localparam int CAL_GAIN_RESET = 1020;

  // JOB SLOTS
  // Up to four jobs are held at once. Slot s keeps its records in bank s mod 2, so a job can be
  // written into the words that the job two slots back no longer reads.
  localparam int JOB_SLOTS = 4;

  // JOB DESCRIPTOR, latched with the header
  typedef struct packed {
    logic signed [25:0] origin_x;
    logic signed [25:0] origin_y;
    logic signed [19:0] swath_x;
    logic signed [19:0] first_row;
    logic [11:0] row_count;
    logic [9:0] edge_count;
    logic [3:0] die;
    logic last_job;
    logic signed [25:0] tx;
    logic signed [25:0] ty;
    logic signed [15:0] rot;
  } job_t;

endpackage
