// Restharrow-HAT shared constants
package hat_pkg;

  // record and line fields
  localparam int RECORD_BITS = 50;
  localparam int SLICE_RECORD_BITS = 42;
  localparam int PAGE_BITS = 36;
  localparam int LINE_BITS = 33;
  localparam int HOST_BITS = 4;
  localparam int TENANT_BITS = 8;
  localparam int SET_BITS = 6;
  localparam int TAG_BITS = 27;

  // op codes
  localparam logic [1:0] OP_READ = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_CLEAR = 2'd2;
  localparam logic [1:0] OP_DROP = 2'd3;

  // entries and hints
  localparam int ENTRY_BITS = 64;
  localparam int COUNT_BITS = 11;
  localparam int TOTAL_BITS = 24;
  localparam int HINT_BITS = 64;
  localparam int HINT_TOTAL_BITS = 20;
  localparam logic [1:0] CLASS_COLD = 2'd0;
  localparam logic [1:0] CLASS_OWNED = 2'd1;
  localparam logic [1:0] CLASS_SHARED = 2'd2;

  // table port
  localparam int BEAT_BITS = 256;
  localparam int TABLE_TAG_BITS = 7;
  localparam int INDEX_BITS = 4;

  // credits between the spine and each slice
  localparam int REC_CREDITS = 6;
  localparam int REQ_CREDITS = 2;
  localparam int HINT_CREDITS = 2;

  // sizes
  localparam int HEADS = 8;
  localparam int SLICES = 8;

endpackage
