package lisr_pkg;

  // issue request word
  localparam int ISSUE_W       = 64;
  localparam int ISSUE_OP      = 0;
  localparam int ISSUE_POS     = 1;
  localparam int ISSUE_QUAD    = 2;
  localparam int ISSUE_QX      = 7;
  localparam int ISSUE_QY      = 11;
  localparam int ISSUE_MASK    = 15;
  localparam int ISSUE_SLOT    = 19;
  localparam int ISSUE_COUNT   = 30;
  localparam int ISSUE_DEST    = 33;
  localparam int ISSUE_TAG     = 40;
  localparam int ISSUE_TEXTURE = 56;

  // bank request
  localparam int BREQ_W     = 52;
  localparam int BREQ_ENTRY = 0;
  localparam int BREQ_QX    = 8;
  localparam int BREQ_QY    = 12;
  localparam int BREQ_QUAD  = 16;
  localparam int BREQ_CORE  = 21;
  localparam int BREQ_DEST  = 23;
  localparam int BREQ_MASK  = 30;
  localparam int BREQ_KIND  = 34;
  localparam int BREQ_TAG   = 36;

  // bank result half
  localparam int BRES_W     = 85;
  localparam int BRES_HALF  = 0;
  localparam int BRES_CORE  = 1;
  localparam int BRES_KIND  = 3;
  localparam int BRES_DEST  = 5;
  localparam int BRES_QUAD  = 12;
  localparam int BRES_MASK  = 17;
  localparam int BRES_VALUE = 21;

  // component kinds
  localparam logic [1:0] KIND_ATTR     = 2'd0;
  localparam logic [1:0] KIND_POSITION = 2'd1;
  localparam logic [1:0] KIND_SAMPLE_S = 2'd2;
  localparam logic [1:0] KIND_SAMPLE_T = 2'd3;

  // other words
  localparam int ENTRY_W    = 128;
  localparam int RFWRITE_W  = 144;
  localparam int TEXREQ_W   = 336;
  localparam int TEXRET_W   = 272;
  localparam int W_DATA_W   = 64;

  // pipeline contracts
  localparam int BANK_LATENCY     = 10;
  localparam int RECIP_LATENCY    = 5;
  localparam int W_READY_DISTANCE = 10;
  localparam int HOLD_DISTANCE    = 14;
  localparam int TICKETS          = 32;
  localparam int QUEUE_DEPTH      = 4;

endpackage
