// ----------------------------------------------------------------------------
// mvcc_pkg.sv  Widths, codes and word layouts
// ----------------------------------------------------------------------------

package mvcc_pkg;

  // Sizing
  localparam int WAYS      = 8;
  localparam int SLICES    = 4;
  localparam int BUCKETS   = 256;

  // Field widths
  localparam int KEY_W     = 64;
  localparam int TS_W      = 40;
  localparam int SLOT_W    = 10;
  localparam int PTR_W     = 46;
  localparam int RTAG_W    = 14;
  localparam int TAG_W     = 54;
  localparam int BUCKET_W  = 8;
  localparam int OUTCOME_W = 4;

  // Port words
  localparam int REQ_W       = 176;
  localparam int RSP_W       = 112;
  localparam int CMT_W       = 52;
  localparam int SLICE_REQ_W = 175;
  localparam int SLICE_RSP_W = 123;
  localparam int WAY_W       = 192;
  localparam int ROW_W       = WAY_W * WAYS;

  // Request opcodes
  localparam logic [1:0] OP_READ     = 2'd0;
  localparam logic [1:0] OP_WRITE    = 2'd1;
  localparam logic [1:0] OP_RECLAIM  = 2'd2;
  localparam logic [1:0] OP_RESERVED = 2'd3;

  // Reclaim kinds, ptr[1:0]
  localparam logic [1:0] RECLAIM_SUPERSEDE = 2'd0;
  localparam logic [1:0] RECLAIM_RETRACT   = 2'd1;
  localparam logic [1:0] RECLAIM_EVICT     = 2'd2;

  // Commit opcodes
  localparam logic [1:0] CMT_COMMIT    = 2'd0;
  localparam logic [1:0] CMT_ABORT     = 2'd1;
  localparam logic [1:0] CMT_WATERMARK = 2'd2;
  localparam logic [1:0] CMT_RESERVED  = 2'd3;

  // Outcomes
  localparam logic [3:0] OUT_READ_HIT             = 4'd0;
  localparam logic [3:0] OUT_READ_MISS            = 4'd1;
  localparam logic [3:0] OUT_WRITE_INSTALLED      = 4'd2;
  localparam logic [3:0] OUT_WRITE_REPLACED       = 4'd3;
  localparam logic [3:0] OUT_WRITE_ABORT_LATE     = 4'd4;
  localparam logic [3:0] OUT_WRITE_ABORT_CONFLICT = 4'd5;
  localparam logic [3:0] OUT_WRITE_ABORT_FULL     = 4'd6;
  localparam logic [3:0] OUT_RECLAIM_FREED        = 4'd7;
  localparam logic [3:0] OUT_RECLAIM_REFUSED      = 4'd8;
  localparam logic [3:0] OUT_REJECTED             = 4'd9;

  // Writer states, also the table entry states
  localparam logic [1:0] WS_NONE      = 2'd0;
  localparam logic [1:0] WS_ACTIVE    = 2'd1;
  localparam logic [1:0] WS_COMMITTED = 2'd2;
  localparam logic [1:0] WS_ABORTED   = 2'd3;

  // Way states
  localparam logic [1:0] WAY_FREE  = 2'd0;
  localparam logic [1:0] WAY_VALID = 2'd1;

  // Hash
  localparam logic [63:0] HASH_CONSTANT = 64'h9E37_79B9_7F4A_7C15;

  // Host request word
  typedef struct packed {
    logic [1:0]        op;
    logic [RTAG_W-1:0] tag;
    logic [PTR_W-1:0]  ptr;
    logic [SLOT_W-1:0] slot;
    logic [TS_W-1:0]   ts;
    logic [KEY_W-1:0]  key;
  } req_word_t;

  // Host response word
  typedef struct packed {
    logic [RTAG_W-1:0]    tag;
    logic [OUTCOME_W-1:0] outcome;
    logic [PTR_W-1:0]     ptr;
    logic [TS_W-1:0]      wts;
    logic [1:0]           writer_state;
    logic [3:0]           occupancy;
    logic [1:0]           versions;
  } rsp_word_t;

  // Commit word
  typedef struct packed {
    logic [1:0]        op;
    logic [SLOT_W-1:0] slot;
    logic [TS_W-1:0]   ts;
  } cmt_word_t;

  // Slice request
  typedef struct packed {
    logic                lane;
    logic [1:0]          op;
    logic [BUCKET_W-1:0] bucket;
    logic [TAG_W-1:0]    tag;
    logic [TS_W-1:0]     ts;
    logic [SLOT_W-1:0]   slot;
    logic [PTR_W-1:0]    ptr;
    logic [RTAG_W-1:0]   rtag;
  } slice_req_t;

  // Slice response
  typedef struct packed {
    logic                 lane;
    logic [RTAG_W-1:0]    rtag;
    logic [OUTCOME_W-1:0] outcome;
    logic                 found;
    logic                 lookup;
    logic [SLOT_W-1:0]    writer;
    logic [PTR_W-1:0]     ptr;
    logic [TS_W-1:0]      wts;
    logic [3:0]           occupancy;
    logic [1:0]           versions;
  } slice_rsp_t;

  // Way, bits 191:128 in the 256x64 macro and 127:0 in the 256x128 macro
  typedef struct packed {
    logic [1:0]        state;
    logic [SLOT_W-1:0] writer;
    logic [PTR_W-1:0]  ptr;
    logic [TS_W-1:0]   rts;
    logic [TS_W-1:0]   wts;
    logic [TAG_W-1:0]  tag;
  } way_t;

  // Status table entry, four to a 256-bit row
  typedef struct packed {
    logic [21:0]     unused;
    logic [1:0]      state;
    logic [TS_W-1:0] ts;
  } table_entry_t;

endpackage
