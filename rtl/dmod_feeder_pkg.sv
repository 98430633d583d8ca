// Types shared by the stages of the feeder.
package dmod_feeder_pkg;

  // SIZES
  localparam int X_W = 32;          // crossing x in 2^-18 pixel, kept modulo 2^32
  localparam int SLOPE_W = 32;
  localparam int ROW_W = 12;        // row number inside a job
  localparam int INDEX_W = 10;      // record index, 0 to 512
  localparam int ADDRESS_W = 8;     // edge-store word, two records each
  localparam int AET_DEPTH = 32;
  localparam int QUEUE_DEPTH = 2;
  localparam int SLOT_W = 2;        // job slot, four jobs over the two banks

  // ITEMS OF THE FRONT END
  typedef enum logic [1:0] {
    KIND_EDGE  = 2'd0,
    KIND_START = 2'd1,              // first item of a job, carries only the slot
    KIND_END   = 2'd2               // the job's list ends here
  } kind_t;

  typedef struct packed {
    logic valid;
    kind_t kind;
    logic [SLOT_W-1:0] slot;        // job slot; its bank is the low bit
  } tag_t;

  // EDGE AFTER SETUP, carried beside the divider
  // The rows of the edge follow from ya and dy after the division, so only
  // ya travels with the quotient.
  typedef struct packed {
    logic [18:0] ya;                // ya - 64 * first_row, clamped
    logic [18:0] x_start;           // xa - 64 * swath_x, clamped
    logic dir;
    logic negative;                 // dx < 0
  } setup_t;

  // ITEM IN THE DIVIDER, beside the quotient
  typedef struct packed {
    kind_t kind;
    logic [SLOT_W-1:0] slot;
    logic [INDEX_W-1:0] index;
    setup_t setup;
  } side_t;

  // EDGE DESCRIPTOR, written to the queue
  typedef struct packed {
    tag_t tag;
    logic [ROW_W-1:0] row_first;
    logic [ROW_W-1:0] row_last;
    logic no_rows;
    logic [3:0] k_first;
    logic [3:0] k_last;
    logic dir;
    logic [X_W-1:0] x_row;          // X(16 * row_first) >>> 2
    logic [SLOPE_W-1:0] slope;
  } desc_t;

  // ACTIVE EDGE TABLE ENTRY
  typedef struct packed {
    logic [1:0] row_tag;            // row it is for, counted modulo 4
    logic [ROW_W-1:0] rows_left;    // rows after this one
    logic [3:0] k_first;
    logic [3:0] k_last;
    logic dir;
    logic [X_W-1:0] x_row;
    logic [SLOPE_W-1:0] slope;
  } entry_t;

endpackage
