// Core request port, issue slot and the bank and table-cache requests.
module request_issue
  import sibuyan_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic ready_n,
  input  logic test_enable,

  input  logic core_req_valid,
  output logic core_req_ready,
  input  logic [3:0] core_req_op,
  input  logic [WALK_ID_BITS-1:0] core_req_walk,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] core_req_ea,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [LPID_BITS-1:0] core_req_lpid,
  input  logic [PID_BITS-1:0] core_req_pid,
  input  logic [1:0] core_req_size,
  input  logic core_req_host,
  input  logic [127:0] core_req_entry,

  input  logic control_fill_enable,
  input  logic [WALKS-1:0] fill_allowed,

  input  logic inval_waiting,
  input  logic sweep_waiting,
  output logic inval_taken,
  output logic sweep_taken,
  input  logic issued_inval,
  input  logic issued_clear_all,
  input  logic [2:0] issued_caches,
  /* verilator lint_off UNUSEDSIGNAL */
  input  inval_record_t issued_record,      // its walk scope and stamp serve the walk tracker
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic issued_sweep,
  input  logic [7:0] issued_sweep_set,
  input  logic issued_sweep_batch,

  output logic walk_start,
  output logic walk_retire,
  output logic [WALK_ID_BITS-1:0] walk_id,
  output logic [PAGE_BITS-1:0] walk_page,
  output logic [LPID_BITS-1:0] walk_lpid,
  output logic [PID_BITS-1:0] walk_pid,
  output logic [BANKS-1:0] splinter_set,
  output logic error_op,

  output logic [BANKS-1:0][2:0] bank_req_op,
  output logic [BANKS-1:0][7:0] bank_req_set,
  output logic [BANKS-1:0][63:0] bank_req_tag,
  output logic [63:0] bank_req_data,
  output logic [1:0] bank_req_caches,
  output logic bank_req_batch,

  output logic [2:0] tc_req_op,
  output logic [LPID_BITS-1:0] tc_req_lpid,
  output logic [PID_BITS-1:0] tc_req_pid,
  output logic [127:0] tc_req_entry,
  output logic [7:0] tc_req_set,
  output logic tc_req_batch,

  output response_track_t response_track
);

  localparam int ADDRESS_BITS = RA_BITS;

  // ISSUE SLOT

  // core_req_ready is formed from registered state only, never from core_req_valid.
  // Internal operations alternate when both wait. A waiting internal operation owns the slot
  // after a core request and the slot after a fill's empty slot, so that no sequence of core
  // requests keeps it from the slot.
  logic previous_core;
  logic bubble;
  logic sweep_turn;
  logic internal_waiting;
  logic core_take;
  logic internal_free;
  logic sweep_pick;
  logic request_walk_ok;
  logic request_pwc_ok;
  logic fill_bubble;

  assign internal_waiting = inval_waiting | sweep_waiting;
  assign core_req_ready = ~ready_n & ~bubble & ~(previous_core & internal_waiting);
  assign core_take = core_req_valid & core_req_ready;
  assign internal_free = ~bubble & ~core_take;
  assign sweep_pick = sweep_waiting & (sweep_turn | ~inval_waiting);
  assign sweep_taken = internal_free & sweep_pick;
  assign inval_taken = internal_free & inval_waiting & ~sweep_pick;

  // A page-walk cache or partition-table fill writes its row back at edge 4, so the next
  // slot stays empty. A reserved one does nothing and needs no gap.
  assign request_walk_ok = core_req_walk < WALK_ID_BITS'(WALKS);
  assign request_pwc_ok = (core_req_size != SIZE_1G) || core_req_host;
  assign fill_bubble = request_walk_ok && (((core_req_op == OP_PWC_FILL) && request_pwc_ok) || (core_req_op == OP_PRT_FILL));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      previous_core <= 1'b0;
      bubble <= 1'b0;
      sweep_turn <= 1'b0;
    end else begin
      previous_core <= core_take | bubble;
      bubble <= core_take & fill_bubble;
      if (inval_taken) begin
        sweep_turn <= 1'b1;
      end else if (sweep_taken) begin
        sweep_turn <= 1'b0;
      end
    end
  end

  // PORT REGISTER (EDGE 0)

  logic port_clk;
  logic core_valid;
  logic [3:0] op;
  logic [WALK_ID_BITS-1:0] walk;
  logic [ADDRESS_BITS-1:0] ea;
  logic [LPID_BITS-1:0] lpid;
  logic [PID_BITS-1:0] pid;
  logic [1:0] size;
  logic host;
  logic [127:0] entry;

  clock_gate u_port_gate (
    .clk(clk),
    .enable(core_take | ~rst_n),
    .test_enable(test_enable),
    .gated_clk(port_clk)
  );

  always_ff @(posedge port_clk) begin
    if (!rst_n) begin
      op <= '0;
      walk <= '0;
      ea <= '0;
      lpid <= '0;
      pid <= '0;
      size <= '0;
      host <= 1'b0;
      entry <= '0;
    end else begin
      op <= core_req_op;
      walk <= core_req_walk;
      ea <= core_req_ea[ADDRESS_BITS-1:0];
      lpid <= core_req_lpid;
      pid <= core_req_pid;
      size <= core_req_size;
      host <= core_req_host;
      entry <= core_req_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_valid <= 1'b0;
    end else begin
      core_valid <= core_take;
    end
  end

  // CORE OPERATION DECODE

  logic op_lookup;
  logic op_fill;
  logic op_pwc_lookup;
  logic op_pwc_fill;
  logic op_prt_lookup;
  logic op_prt_fill;
  logic op_prc_lookup;
  logic op_prc_fill;
  logic op_walk_start;
  logic op_walk_retire;
  logic any_fill;
  logic walk_in_range;
  logic reserved;
  logic walk_allowed;
  logic dropped;
  logic write;

  assign op_lookup = op == OP_LOOKUP;
  assign op_fill = op == OP_FILL;
  assign op_pwc_lookup = op == OP_PWC_LOOKUP;
  assign op_pwc_fill = op == OP_PWC_FILL;
  assign op_prt_lookup = op == OP_PRT_LOOKUP;
  assign op_prt_fill = op == OP_PRT_FILL;
  assign op_prc_lookup = op == OP_PRC_LOOKUP;
  assign op_prc_fill = op == OP_PRC_FILL;
  assign op_walk_start = op == OP_WALK_START;
  assign op_walk_retire = op == OP_WALK_RETIRE;
  assign any_fill = op_fill | op_pwc_fill | op_prt_fill | op_prc_fill;
  assign walk_in_range = walk < WALK_ID_BITS'(WALKS);

  always_comb begin
    reserved = op > OP_WALK_RETIRE;
    if ((any_fill || op_walk_start || op_walk_retire) && !walk_in_range) begin
      reserved = 1'b1;
    end
    if ((op_pwc_lookup || op_pwc_fill) && (size == SIZE_1G) && !host) begin
      reserved = 1'b1;
    end
  end

  always_comb begin
    walk_allowed = 1'b0;
    for (int index = 0; index < WALKS; index++) begin
      if (walk == WALK_ID_BITS'(index)) begin
        walk_allowed = fill_allowed[index];
      end
    end
  end

  // A fill is tested here, in the cycle after it won the slot, so every walk update of an
  // earlier slot has taken effect and the write can still be cancelled before edge 1.
  assign dropped = reserved | (any_fill & ~(walk_allowed & control_fill_enable));
  assign write = core_valid & any_fill & ~dropped;

  // WALK EVENTS

  assign walk_start = core_valid & op_walk_start & ~reserved;
  assign walk_retire = core_valid & op_walk_retire & ~reserved;
  assign walk_id = walk;
  assign walk_page = ea[EA_BITS-1:12];
  assign walk_lpid = lpid;
  assign walk_pid = pid;

  always_comb begin
    splinter_set = '0;
    if (write && op_fill && (size < entry[63:62])) begin
      splinter_set[size] = 1'b1;
    end
  end

  // BANK REQUESTS

  logic [EA_BITS-1:0] tlb_ea;
  logic [LPID_BITS-1:0] tlb_lpid;
  logic [PID_BITS-1:0] tlb_pid;
  logic core_active;
  logic [BANKS-1:0][2:0] bank_op;
  logic [BANKS-1:0][7:0] bank_set;
  logic [BANKS-1:0][63:0] bank_tag;

  assign core_active = core_valid & ~reserved;
  assign tlb_ea = issued_inval ? {issued_record.page, 12'h000} : ea[EA_BITS-1:0];
  assign tlb_lpid = issued_inval ? issued_record.lpid : lpid;
  assign tlb_pid = issued_inval ? issued_record.pid : pid;

  for (genvar bank = 0; bank < BANKS; bank++) begin : bank_form
    logic [63:0] tlb_tag;
    logic [7:0] tlb_set;
    logic [ADDRESS_BITS-1:0] table_bits;
    logic [63:0] pwc_tag;
    logic [7:0] pwc_set;
    logic size_match;

    // TLB: eight index bits above the page offset, tag above them
    assign tlb_set = 8'(tlb_ea >> page_low(bank));
    assign tlb_tag = {32'(tlb_ea >> tag_low(bank)), tlb_lpid, tlb_pid};

    // Page-walk cache of level bank: index ea[s+5:s], s = 39 - 9 * level
    assign table_bits = ea >> (39 - 9 * bank);
    assign pwc_set = {2'b00, table_bits[5:0]};
    assign pwc_tag = host ? {1'b1, 31'(table_bits >> 6), lpid, 20'(table_bits >> 37)} : {1'b0, 31'(ea[EA_BITS-1:0] >> (45 - 9 * bank)), lpid, pid};
    assign size_match = size == 2'(bank);

    always_comb begin
      bank_op[bank] = BANK_NOP;
      bank_set[bank] = tlb_set;
      bank_tag[bank] = tlb_tag;
      if (issued_sweep) begin
        bank_op[bank] = BANK_SWEEP;
        bank_set[bank] = issued_sweep_set;
      end else if (issued_inval) begin
        if (issued_clear_all) begin
          bank_op[bank] = (issued_caches[1:0] != '0) ? BANK_CLEAR_ALL : BANK_NOP;
        end else if (issued_record.size == 2'(bank)) begin
          bank_op[bank] = BANK_INVALIDATE;
        end
      end else if (core_active) begin
        if (op_lookup) begin
          bank_op[bank] = BANK_LOOKUP;
        end else if (op_fill && write && size_match) begin
          bank_op[bank] = BANK_FILL;
        end else if (op_pwc_lookup && size_match) begin
          bank_op[bank] = BANK_PWC_LOOKUP;
        end else if (op_pwc_fill && write && size_match) begin
          bank_op[bank] = BANK_PWC_FILL;
        end
        if (op_pwc_lookup || op_pwc_fill) begin
          bank_set[bank] = pwc_set;
          bank_tag[bank] = pwc_tag;
        end
      end
    end
  end

  // TABLE CACHE REQUEST

  logic [2:0] tc_op;

  always_comb begin
    tc_op = TC_NOP;
    if (issued_sweep) begin
      tc_op = TC_SWEEP;
    end else if (issued_inval) begin
      if (issued_clear_all && issued_caches[CACHE_TABLE]) begin
        tc_op = TC_CLEAR_ALL;
      end
    end else if (core_active) begin
      if (op_prt_lookup) begin
        tc_op = TC_PRT_LOOKUP;
      end else if (op_prt_fill && write) begin
        tc_op = TC_PRT_FILL;
      end else if (op_prc_lookup) begin
        tc_op = TC_PRC_LOOKUP;
      end else if (op_prc_fill && write) begin
        tc_op = TC_PRC_FILL;
      end
    end
  end

  // TOP INPUT REGISTER (EDGE 1)

  // These registers drive the bank pins directly, because the bank side of the path has
  // only 100 ps. The table caches take the same request and the sweep set of bank 0.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_req_op <= '0;
      bank_req_set <= '0;
      bank_req_tag <= '0;
      bank_req_caches <= '0;
      bank_req_batch <= 1'b0;
      tc_req_op <= TC_NOP;
      tc_req_lpid <= '0;
      tc_req_pid <= '0;
      tc_req_entry <= '0;
    end else begin
      bank_req_op <= bank_op;
      bank_req_set <= bank_set;
      bank_req_tag <= bank_tag;
      bank_req_caches <= issued_caches[1:0];
      bank_req_batch <= issued_sweep_batch;
      tc_req_op <= tc_op;
      tc_req_lpid <= lpid;
      tc_req_pid <= pid;
      tc_req_entry <= entry;
    end
  end

  assign bank_req_data = tc_req_entry[63:0];
  assign tc_req_set = bank_req_set[0];
  assign tc_req_batch = bank_req_batch;

  // RESPONSE TRACKING

  response_track_t slot_track;
  response_track_t [ISSUE_STAGES-1:0] track;

  always_comb begin
    slot_track.valid = core_valid;
    slot_track.lookup = core_valid & ~reserved & (op_lookup | op_pwc_lookup | op_prt_lookup | op_prc_lookup);
    slot_track.dropped = core_valid & dropped;
    slot_track.op = op;
    slot_track.walk = walk;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      track <= '0;
      error_op <= 1'b0;
    end else begin
      track <= {track[ISSUE_STAGES-2:0], slot_track};
      error_op <= core_valid & reserved;
    end
  end

  assign response_track = track[ISSUE_STAGES-1];

endmodule
