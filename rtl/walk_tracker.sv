// Walk tracker: live walks, their marks and the fill drop test.
module walk_tracker
  import sibuyan_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,

  input  logic walk_start,
  input  logic walk_retire,
  input  logic [WALK_ID_BITS-1:0] walk_id,
  input  logic [PAGE_BITS-1:0] walk_page,
  input  logic [LPID_BITS-1:0] walk_lpid,
  input  logic [PID_BITS-1:0] walk_pid,

  input  logic arrival_valid,
  input  inval_record_t arrival_record,

  input  inval_record_t [QUEUE_DEPTH-1:0] queue_records,
  input  logic [QUEUE_DEPTH-1:0] queue_live,
  input  inval_record_t [PENDING_RECORDS-1:0] pending_records,
  input  logic [PENDING_RECORDS-1:0] pending_live,

  input  logic [SYNC_NUMBER_BITS-1:0] sync_number,
  output logic sync_hold,
  output logic [WALKS-1:0] fill_allowed
);

  localparam int STAMPS = 1 << SYNC_NUMBER_BITS;
  localparam int COMPARED = QUEUE_DEPTH + PENDING_RECORDS;

  // MAY COVER

  // The record's stamp is not part of the test.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic may_cover(inval_record_t record, logic [PAGE_BITS-1:0] page, logic [LPID_BITS-1:0] lpid, logic [PID_BITS-1:0] pid);
  /* verilator lint_on UNUSEDSIGNAL */
    logic lpid_equal;
    logic pid_equal;
    logic [PAGE_BITS-1:0] page_difference;
    logic page_equal;

    lpid_equal = record.lpid == lpid;
    pid_equal = record.pid == pid;
    page_difference = record.page ^ page;
    page_equal = page_difference[PAGE_BITS-1:18] == '0;
    if (record.size < SIZE_1G) begin
      page_equal &= page_difference[17:9] == '0;
    end
    if (record.size < SIZE_2M) begin
      page_equal &= page_difference[8:4] == '0;
    end
    if (record.size < SIZE_64K) begin
      page_equal &= page_difference[3:0] == '0;
    end
    case (record.walk_scope)
      COVER_ALL: may_cover = 1'b1;
      COVER_PARTITION: may_cover = lpid_equal;
      COVER_PROCESS: may_cover = lpid_equal & pid_equal;
      default: may_cover = lpid_equal & pid_equal & page_equal;
    endcase
  endfunction

  // WALK RECORDS

  logic [WALKS-1:0] live;
  logic [WALKS-1:0] marked;
  logic [WALKS-1:0][SYNC_NUMBER_BITS-1:0] mark;
  logic [WALKS-1:0][PAGE_BITS-1:0] page;
  logic [WALKS-1:0][LPID_BITS-1:0] lpid;
  logic [WALKS-1:0][PID_BITS-1:0] pid;

  // START COMPARE

  // The compare runs in the start's own slot stage and collects the stamps of every covering
  // invalidation as a vector. The oldest stamp is picked from it in the next cycle, and a
  // fill tested meanwhile treats any set bit as a mark.
  logic [STAMPS-1:0] start_stamps;
  logic start_pending;
  logic [WALK_ID_BITS-1:0] start_walk;
  logic [STAMPS-1:0] start_cover;
  logic start_covered;

  always_comb begin
    start_stamps = '0;
    for (int index = 0; index < COMPARED; index++) begin
      inval_record_t record;
      logic live_record;

      if (index < QUEUE_DEPTH) begin
        record = queue_records[index];
        live_record = queue_live[index];
      end else begin
        record = pending_records[index - QUEUE_DEPTH];
        live_record = pending_live[index - QUEUE_DEPTH];
      end
      if (live_record && may_cover(record, walk_page, walk_lpid, walk_pid)) begin
        start_stamps[record.stamp] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_pending <= 1'b0;
      start_walk <= '0;
      start_cover <= '0;
    end else begin
      start_pending <= walk_start;
      start_walk <= walk_id;
      start_cover <= start_stamps;
    end
  end

  assign start_covered = start_pending && (start_cover != '0);

  // OLDEST STAMP

  // Every unapplied stamp lies between the oldest unacknowledged sync and the next sync to
  // arrive, fewer than 16 apart, so the search starts at the oldest unacknowledged number.
  logic [STAMPS-1:0] cover_rotated;
  logic [SYNC_NUMBER_BITS-1:0] oldest_offset;
  logic [SYNC_NUMBER_BITS-1:0] oldest_stamp;

  assign cover_rotated = STAMPS'({start_cover, start_cover} >> sync_number);

  always_comb begin
    oldest_offset = '0;
    for (int offset = STAMPS - 1; offset >= 0; offset--) begin
      if (cover_rotated[offset]) begin
        oldest_offset = SYNC_NUMBER_BITS'(offset);
      end
    end
  end

  assign oldest_stamp = sync_number + oldest_offset;

  // RECORD UPDATE

  for (genvar walk = 0; walk < WALKS; walk++) begin : walk_record
    logic starting;
    logic retiring;
    logic record_clk;
    logic arrival_covers;

    assign starting = walk_start && (walk_id == WALK_ID_BITS'(walk));
    assign retiring = walk_retire && (walk_id == WALK_ID_BITS'(walk));
    assign arrival_covers = arrival_valid && live[walk] && may_cover(arrival_record, page[walk], lpid[walk], pid[walk]);

    clock_gate u_clock_gate (
      .clk(clk),
      .enable(starting | ~rst_n),
      .test_enable(test_enable),
      .gated_clk(record_clk)
    );

    always_ff @(posedge record_clk) begin
      if (!rst_n) begin
        page[walk] <= '0;
        lpid[walk] <= '0;
        pid[walk] <= '0;
      end else begin
        page[walk] <= walk_page;
        lpid[walk] <= walk_lpid;
        pid[walk] <= walk_pid;
      end
    end

    // A new arrival is younger than everything the start compared, so the start's result
    // wins when both mark the walk at one edge, and an existing mark is kept.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        live[walk] <= 1'b0;
        marked[walk] <= 1'b0;
        mark[walk] <= '0;
      end else if (starting) begin
        live[walk] <= 1'b1;
        marked[walk] <= 1'b0;
      end else begin
        if (retiring) begin
          live[walk] <= 1'b0;
        end
        if (start_covered && (start_walk == WALK_ID_BITS'(walk))) begin
          marked[walk] <= 1'b1;
          mark[walk] <= oldest_stamp;
        end else if (arrival_covers && !marked[walk]) begin
          marked[walk] <= 1'b1;
          mark[walk] <= arrival_record.stamp;
        end
      end
    end

    // The arrival's mark lands one edge after the fill's test, so the test reads it directly.
    assign fill_allowed[walk] = live[walk] && !marked[walk] && !arrival_covers && !(start_covered && (start_walk == WALK_ID_BITS'(walk)));
  end

  // SYNC HOLD

  always_comb begin
    sync_hold = start_pending && start_cover[sync_number];
    for (int walk = 0; walk < WALKS; walk++) begin
      sync_hold |= live[walk] && marked[walk] && (mark[walk] == sync_number);
    end
  end

endmodule
