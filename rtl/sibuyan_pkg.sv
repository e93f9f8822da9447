// Shared sizes, encodings and bus types of Sibuyan-TLB.
package sibuyan_pkg;

  // SIZES
  localparam int BATCH_DEPTH = 4;            // 4 to 12 allowed; set from the first cell count
  localparam int BATCH_INDEX_BITS = 4;
  localparam int QUEUE_DEPTH = 8;
  localparam int WALKS = 12;
  localparam int WALK_ID_BITS = 4;
  localparam int SYNC_NUMBER_BITS = 4;
  localparam int EA_BITS = 52;
  localparam int RA_BITS = 56;
  localparam int LPID_BITS = 12;
  localparam int PID_BITS = 20;
  localparam int BANKS = 4;
  localparam int WAYS = 4;
  localparam int SETS = 256;
  localparam int PWC_SETS = 64;
  localparam int PWC_WAYS = 2;
  localparam int PRT_SETS = 64;
  localparam int PRC_ENTRIES = 256;
  localparam int BANK_SCAN_CHAINS = 4;
  localparam int SCAN_CHAINS = 8;

  // CORE REQUEST OPERATIONS
  localparam logic [3:0] OP_LOOKUP = 4'h0;
  localparam logic [3:0] OP_FILL = 4'h1;
  localparam logic [3:0] OP_PWC_LOOKUP = 4'h2;
  localparam logic [3:0] OP_PWC_FILL = 4'h3;
  localparam logic [3:0] OP_PRT_LOOKUP = 4'h4;
  localparam logic [3:0] OP_PRT_FILL = 4'h5;
  localparam logic [3:0] OP_PRC_LOOKUP = 4'h6;
  localparam logic [3:0] OP_PRC_FILL = 4'h7;
  localparam logic [3:0] OP_WALK_START = 4'h8;
  localparam logic [3:0] OP_WALK_RETIRE = 4'h9;

  // PAGE SIZES, ALSO THE BANK NUMBER
  localparam logic [1:0] SIZE_4K = 2'd0;
  localparam logic [1:0] SIZE_64K = 2'd1;
  localparam logic [1:0] SIZE_2M = 2'd2;
  localparam logic [1:0] SIZE_1G = 2'd3;

  // SNOOP MESSAGE FIELDS
  localparam logic [1:0] SNP_INVALIDATE = 2'd0;
  localparam logic [1:0] SNP_SYNC = 2'd1;
  localparam logic [1:0] IS_EA = 2'd0;
  localparam logic [1:0] IS_PROCESS = 2'd1;
  localparam logic [1:0] IS_PARTITION = 2'd2;
  localparam logic [1:0] IS_ALL = 2'd3;
  localparam logic [1:0] RIC_TLB = 2'd0;
  localparam logic [1:0] RIC_PWC = 2'd1;
  localparam logic [1:0] RIC_ALL = 2'd2;

  // BANK OPERATIONS
  localparam logic [2:0] BANK_NOP = 3'd0;
  localparam logic [2:0] BANK_LOOKUP = 3'd1;
  localparam logic [2:0] BANK_FILL = 3'd2;
  localparam logic [2:0] BANK_INVALIDATE = 3'd3;
  localparam logic [2:0] BANK_SWEEP = 3'd4;
  localparam logic [2:0] BANK_CLEAR_ALL = 3'd5;
  localparam logic [2:0] BANK_PWC_LOOKUP = 3'd6;
  localparam logic [2:0] BANK_PWC_FILL = 3'd7;

  // CACHE SELECT BITS
  localparam int CACHE_TLB = 0;
  localparam int CACHE_PWC = 1;
  localparam int CACHE_TABLE = 2;

  // APB REGISTER OFFSETS
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_ERROR_STATUS = 12'h008;
  localparam logic [11:0] REG_ERROR_SNOOP = 12'h00c;
  localparam logic [11:0] REG_SPLINTER = 12'h010;
  localparam logic [11:0] REG_SYNC_COUNT = 12'h014;
  localparam logic [31:0] ID_VALUE = 32'h5354_4c42;

  // TOP-LEVEL PIPELINE
  localparam int PAGE_BITS = EA_BITS - 12;   // ea[51:12]
  localparam int ISSUE_STAGES = 5;           // slot to edge 5 of an issue-slot invalidation
  localparam int PENDING_RECORDS = 3 * BATCH_DEPTH + ISSUE_STAGES;
  localparam int SWEEP_EARLY_READS = BATCH_DEPTH + 8;

  // TABLE CACHE OPERATIONS
  localparam logic [2:0] TC_NOP = 3'd0;
  localparam logic [2:0] TC_PRT_LOOKUP = 3'd1;
  localparam logic [2:0] TC_PRT_FILL = 3'd2;
  localparam logic [2:0] TC_PRC_LOOKUP = 3'd3;
  localparam logic [2:0] TC_PRC_FILL = 3'd4;
  localparam logic [2:0] TC_SWEEP = 3'd5;
  localparam logic [2:0] TC_CLEAR_ALL = 3'd6;

  // WALKS AN INVALIDATION MAY COVER
  localparam logic [1:0] COVER_ALL = 2'd0;
  localparam logic [1:0] COVER_PARTITION = 2'd1;   // LPID
  localparam logic [1:0] COVER_PROCESS = 2'd2;     // LPID and PID
  localparam logic [1:0] COVER_PAGE = 2'd3;        // LPID, PID and the page of size AP

  // Lowest EA bit of the set index of bank or page size SIZE, and of its virtual page tag
  function automatic int page_low(input int size);
    case (size)
      0: page_low = 12;
      1: page_low = 16;
      2: page_low = 21;
      default: page_low = 30;
    endcase
  endfunction

  function automatic int tag_low(input int bank);
    tag_low = page_low(bank) + 8;
  endfunction

  // Unapplied invalidation, as the walk tracker compares it
  typedef struct packed {
    logic [1:0] walk_scope;
    logic [1:0] size;
    logic [LPID_BITS-1:0] lpid;
    logic [PID_BITS-1:0] pid;
    logic [PAGE_BITS-1:0] page;
    logic [SYNC_NUMBER_BITS-1:0] stamp;          // next sync to arrive; a sync's own number
  } inval_record_t;

  // Snoop queue entry with its actions decoded
  typedef struct packed {
    logic sync;
    logic issue_invalidate;                      // clear one set of TLB bank AP
    logic issue_clear_all;                       // clear every valid bit of the caches named
    logic batch;                                 // one batch entry for the caches named
    logic splinter;                              // masked batch entry while a smaller bank is splintered
    logic [2:0] caches;
    logic match_pid;
    inval_record_t record;
  } queue_entry_t;

  // Batch entry in top form, before each bank's value and mask are formed
  typedef struct packed {
    logic [2:0] caches;
    logic match_pid;
    logic masked;                                // TLB of the banks below AP, page bits above AP
    inval_record_t record;
  } batch_entry_t;

  // Operation of one pipeline stage, for its response at edge 6
  typedef struct packed {
    logic valid;
    logic lookup;
    logic dropped;
    logic [3:0] op;
    logic [WALK_ID_BITS-1:0] walk;
  } response_track_t;

endpackage
