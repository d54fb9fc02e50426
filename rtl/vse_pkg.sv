// Shared sizes and encodings of the vector scan engine.
package vse_pkg;

  // SIZES
  localparam int K               = 16;
  localparam int LANES           = 4;
  localparam int DIM             = 128;
  localparam int BEATS           = 8;
  localparam int SLOTS           = 16;
  localparam int PRED_ENTRIES    = 4;
  localparam int PRED_TERMS      = 4;
  localparam int IDQ_DEPTH       = 16;
  localparam int CAND_FIFO_DEPTH = 8;
  localparam int PORT_SKID       = 4;   // transfers a receiver takes after its ready falls

  // WIDTHS
  localparam int SCORE_W = 24;
  localparam int ID_W    = 32;
  localparam int TAG_W   = 7;
  localparam int SLOT_W  = 4;

  // ENCODINGS
  localparam logic [SCORE_W-1:0] SCORE_MIN = 24'h800000;
  localparam logic [ID_W-1:0]    NULL_ID   = 32'hFFFF_FFFF;

  localparam logic [1:0] QBUS_QWRITE = 2'd0;
  localparam logic [1:0] QBUS_PRED   = 2'd1;
  localparam logic [1:0] QBUS_START  = 2'd2;

endpackage
