// Invalidation sequencer: queue head, staging batch, batch load, sweep counter and sync acknowledge.
module inval_sequencer
  import sibuyan_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,

  input  logic head_valid,
  input  queue_entry_t head_entry,
  output logic head_pop,

  output logic inval_waiting,
  output logic sweep_waiting,
  input  logic inval_taken,
  input  logic sweep_taken,
  output logic issued_inval,
  output logic issued_clear_all,
  output logic [2:0] issued_caches,
  output inval_record_t issued_record,
  output logic issued_sweep,
  output logic [7:0] issued_sweep_set,
  output logic issued_sweep_batch,

  input  logic [BANKS-1:0] splinter_set,
  output logic [BANKS-1:0] splinter,

  output logic batch_load_valid,
  output logic batch_load_set,
  output logic [BATCH_INDEX_BITS-1:0] batch_load_index,
  output logic [BANKS-1:0][63:0] bank_batch_value,
  output logic [BANKS-1:0][63:0] bank_batch_mask,
  output logic [BANKS-1:0][1:0] bank_batch_caches,
  output logic tc_batch_enable,
  output logic tc_batch_match_pid,
  output logic [LPID_BITS-1:0] tc_batch_lpid,
  output logic [PID_BITS-1:0] tc_batch_pid,

  output inval_record_t [PENDING_RECORDS-1:0] pending_records,
  output logic [PENDING_RECORDS-1:0] pending_live,

  output logic [SYNC_NUMBER_BITS-1:0] sync_number,
  input  logic sync_hold,
  output logic sync_ack
);

  localparam int BATCH_SETS = 2;
  localparam int STAGING_BASE = 0;
  localparam int SET_BASE = BATCH_DEPTH;
  localparam int ISSUED_BASE = 3 * BATCH_DEPTH;
  localparam logic [1:0] SET_FREE = 2'd0;
  localparam logic [1:0] SET_LOADING = 2'd1;
  localparam logic [1:0] SET_READY = 2'd2;
  localparam logic [1:0] SET_DRAIN = 2'd3;
  localparam logic [7:0] LAST_SET = 8'(SETS - 1);
  localparam logic [7:0] EARLY_CLOSE_SET = 8'(SETS - SWEEP_EARLY_READS);

  // HEAD ACTIONS

  // An entry with several actions leaves its batch entries first and its issue-slot action
  // last, so it stays visible to walk starts until the last of them has left.
  logic splinter_done;
  logic batch_done;
  logic head_sync;
  logic head_inval;
  logic [BANKS-1:0] smaller_banks;
  logic splinter_wanted;
  logic batch_wanted;
  logic issue_wanted;
  logic staging_room;
  logic push_splinter;
  logic push_batch;
  logic push;
  logic sync_out;
  logic sync_pop;
  logic batch_pop;

  assign head_sync = head_valid & head_entry.sync;
  assign head_inval = head_valid & ~head_entry.sync;

  always_comb begin
    case (head_entry.record.size)
      SIZE_4K: smaller_banks = 4'b0000;
      SIZE_64K: smaller_banks = 4'b0001;
      SIZE_2M: smaller_banks = 4'b0011;
      default: smaller_banks = 4'b0111;
    endcase
  end

  assign splinter_wanted = head_inval & head_entry.splinter & ((splinter & smaller_banks) != '0) & ~splinter_done;
  assign batch_wanted = head_inval & head_entry.batch & ~batch_done;
  assign issue_wanted = head_entry.issue_invalidate | head_entry.issue_clear_all;
  assign push_splinter = splinter_wanted & staging_room;
  assign push_batch = ~splinter_wanted & batch_wanted & staging_room;
  assign push = push_splinter | push_batch;
  assign batch_pop = push_batch & ~issue_wanted;
  assign sync_pop = head_sync & ~sync_out;
  assign inval_waiting = head_inval & ~splinter_wanted & ~batch_wanted & issue_wanted;
  assign head_pop = sync_pop | batch_pop | inval_taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      splinter_done <= 1'b0;
      batch_done <= 1'b0;
    end else if (head_pop) begin
      splinter_done <= 1'b0;
      batch_done <= 1'b0;
    end else begin
      splinter_done <= splinter_done | push_splinter;
      batch_done <= batch_done | push_batch;
    end
  end

  batch_entry_t push_entry;

  always_comb begin
    push_entry.caches = push_splinter ? 3'b001 : head_entry.caches;
    push_entry.match_pid = push_splinter | head_entry.match_pid;
    push_entry.masked = push_splinter;
    push_entry.record = head_entry.record;
  end

  // SPLINTER FLAGS

  // A clear and a fill's set at the same edge leave the flag clear, because that fill was
  // issued before the all-scope invalidation and is cleared by it.
  logic splinter_clear;

  assign splinter_clear = inval_taken & head_entry.issue_clear_all & head_entry.caches[CACHE_TLB];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      splinter <= '0;
    end else if (splinter_clear) begin
      splinter <= '0;
    end else begin
      splinter <= splinter | splinter_set;
    end
  end

  // ISSUE-SLOT INVALIDATIONS IN FLIGHT

  logic [ISSUE_STAGES-1:0] issued_valid;
  inval_record_t [ISSUE_STAGES-1:0] issued_records;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued_valid <= '0;
      issued_records <= '0;
      issued_clear_all <= 1'b0;
      issued_caches <= '0;
    end else begin
      issued_valid <= {issued_valid[ISSUE_STAGES-2:0], inval_taken};
      issued_records <= {issued_records[ISSUE_STAGES-2:0], head_entry.record};
      issued_clear_all <= head_entry.issue_clear_all;
      issued_caches <= head_entry.caches;
    end
  end

  assign issued_inval = issued_valid[0];
  assign issued_record = issued_records[0];

  // STAGING BATCH

  logic [BATCH_INDEX_BITS-1:0] staging_count;
  logic [BATCH_DEPTH-1:0] staging_valid;
  batch_entry_t [BATCH_DEPTH-1:0] staging;
  logic staging_full;
  logic close;
  logic [BATCH_INDEX_BITS-1:0] push_index;

  assign staging_full = staging_count == BATCH_INDEX_BITS'(BATCH_DEPTH);
  assign staging_room = ~staging_full;
  assign push_index = close ? '0 : staging_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staging_count <= '0;
      staging_valid <= '0;
    end else if (close) begin
      staging_count <= BATCH_INDEX_BITS'(push);
      staging_valid <= BATCH_DEPTH'(push);
    end else begin
      staging_count <= staging_count + BATCH_INDEX_BITS'(push);
      staging_valid <= staging_valid | (push ? (BATCH_DEPTH'(1) << staging_count) : '0);
    end
  end

  for (genvar index = 0; index < BATCH_DEPTH; index++) begin : staging_entry
    logic entry_clk;
    batch_entry_t entry;

    clock_gate u_clock_gate (
      .clk(clk),
      .enable((push & (push_index == BATCH_INDEX_BITS'(index))) | ~rst_n),
      .test_enable(test_enable),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!rst_n) begin
        entry <= '0;
      end else begin
        entry <= push_entry;
      end
    end

    assign staging[index] = entry;
  end

  // BATCH REGISTER SETS

  // Top copies of the banks' batch registers. They feed the load bus and stay visible to
  // walk starts and the sync acknowledge until the sweep that used them has applied.
  logic [BATCH_SETS-1:0][1:0] set_state;
  logic [BATCH_SETS-1:0][BATCH_DEPTH-1:0] set_valid;
  batch_entry_t [BATCH_SETS-1:0][BATCH_DEPTH-1:0] set_entries;
  logic close_set;
  logic sweep_set;
  logic [7:0] sweep_count;
  logic sweep_running;
  logic sweep_ending;
  logic load_active;
  logic load_set;
  logic [BATCH_INDEX_BITS-1:0] load_index;
  logic load_last;
  logic sweep_last;
  logic drain_done;
  logic drain_set;

  assign sweep_running = set_state[sweep_set] == SET_READY;
  assign sweep_ending = sweep_count >= EARLY_CLOSE_SET;
  assign close = (staging_count != '0) && (set_state[close_set] == SET_FREE) && !load_active && (!sweep_running || sweep_ending || staging_full);
  assign load_last = load_index == BATCH_INDEX_BITS'(BATCH_DEPTH - 1);
  assign sweep_last = sweep_count == LAST_SET;

  for (genvar register_set = 0; register_set < BATCH_SETS; register_set++) begin : batch_set
    logic copy;
    logic set_clk;
    logic [BATCH_DEPTH-1:0] entry_valid;
    batch_entry_t [BATCH_DEPTH-1:0] entries;

    assign copy = close & (close_set == 1'(register_set));

    clock_gate u_clock_gate (
      .clk(clk),
      .enable(copy | ~rst_n),
      .test_enable(test_enable),
      .gated_clk(set_clk)
    );

    always_ff @(posedge set_clk) begin
      if (!rst_n) begin
        entries <= '0;
        entry_valid <= '0;
      end else begin
        entries <= staging;
        entry_valid <= staging_valid;
      end
    end

    assign set_entries[register_set] = entries;
    assign set_valid[register_set] = entry_valid;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        set_state[register_set] <= SET_FREE;
      end else if (copy) begin
        set_state[register_set] <= SET_LOADING;
      end else if (load_active && load_last && (load_set == 1'(register_set))) begin
        set_state[register_set] <= SET_READY;
      end else if (sweep_taken && sweep_last && (sweep_set == 1'(register_set))) begin
        set_state[register_set] <= SET_DRAIN;
      end else if (drain_done && (drain_set == 1'(register_set))) begin
        set_state[register_set] <= SET_FREE;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      close_set <= 1'b0;
      load_active <= 1'b0;
      load_set <= 1'b0;
      load_index <= '0;
    end else if (close) begin
      close_set <= ~close_set;
      load_active <= 1'b1;
      load_set <= close_set;
      load_index <= '0;
    end else if (load_active) begin
      load_active <= ~load_last;
      load_index <= load_index + 1'b1;
    end
  end

  // LOAD BUS

  batch_entry_t [BATCH_DEPTH-1:0] load_entries;
  logic [BATCH_DEPTH-1:0] load_valid;
  batch_entry_t load_entry;
  logic load_entry_valid;

  assign load_entries = load_set ? set_entries[1] : set_entries[0];
  assign load_valid = load_set ? set_valid[1] : set_valid[0];

  always_comb begin
    load_entry = '0;
    load_entry_valid = 1'b0;
    for (int index = 0; index < BATCH_DEPTH; index++) begin
      if (load_index == BATCH_INDEX_BITS'(index)) begin
        load_entry = load_entries[index];
        load_entry_valid = load_valid[index];
      end
    end
  end

  logic [BANKS-1:0][63:0] load_value;
  logic [BANKS-1:0][63:0] load_mask;
  logic [BANKS-1:0][1:0] load_caches;
  logic [BANKS-1:0] load_smaller_banks;

  always_comb begin
    case (load_entry.record.size)
      SIZE_4K: load_smaller_banks = 4'b0000;
      SIZE_64K: load_smaller_banks = 4'b0001;
      SIZE_2M: load_smaller_banks = 4'b0011;
      default: load_smaller_banks = 4'b0111;
    endcase
  end

  // A masked entry matches the page bits above AP in the banks below AP only. It matches the
  // tag bits of every set, so page bits that fall in the set index are over-invalidated.
  for (genvar bank = 0; bank < BANKS; bank++) begin : bank_form
    logic [31:0] page_tag;
    logic [31:0] page_mask;
    logic [4:0] shift;

    assign page_tag = 32'(load_entry.record.page >> (tag_low(bank) - 12));

    always_comb begin
      case (load_entry.record.size)
        SIZE_4K: shift = 5'(page_low(0) > tag_low(bank) ? page_low(0) - tag_low(bank) : 0);
        SIZE_64K: shift = 5'(page_low(1) > tag_low(bank) ? page_low(1) - tag_low(bank) : 0);
        SIZE_2M: shift = 5'(page_low(2) > tag_low(bank) ? page_low(2) - tag_low(bank) : 0);
        default: shift = 5'(page_low(3) > tag_low(bank) ? page_low(3) - tag_low(bank) : 0);
      endcase
    end

    assign page_mask = 32'hffff_ffff << shift;
    assign load_value[bank] = {load_entry.masked ? page_tag : 32'h0, load_entry.record.lpid, load_entry.record.pid};
    assign load_mask[bank] = {load_entry.masked ? page_mask : 32'h0, {LPID_BITS{1'b1}}, {PID_BITS{load_entry.match_pid}}};
    assign load_caches[bank][CACHE_TLB] = load_entry_valid & load_entry.caches[CACHE_TLB] & (~load_entry.masked | load_smaller_banks[bank]);
    assign load_caches[bank][CACHE_PWC] = load_entry_valid & load_entry.caches[CACHE_PWC] & ~load_entry.masked;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      batch_load_valid <= 1'b0;
      batch_load_set <= 1'b0;
      batch_load_index <= '0;
      bank_batch_value <= '0;
      bank_batch_mask <= '0;
      bank_batch_caches <= '0;
      tc_batch_enable <= 1'b0;
      tc_batch_match_pid <= 1'b0;
      tc_batch_lpid <= '0;
      tc_batch_pid <= '0;
    end else begin
      batch_load_valid <= load_active;
      batch_load_set <= load_set;
      batch_load_index <= load_index;
      bank_batch_value <= load_value;
      bank_batch_mask <= load_mask;
      bank_batch_caches <= load_caches;
      tc_batch_enable <= load_entry_valid & load_entry.caches[CACHE_TABLE];
      tc_batch_match_pid <= load_entry.match_pid;
      tc_batch_lpid <= load_entry.record.lpid;
      tc_batch_pid <= load_entry.record.pid;
    end
  end

  // SWEEP COUNTER

  assign sweep_waiting = sweep_running;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_set <= 1'b0;
      sweep_count <= '0;
    end else if (sweep_taken) begin
      sweep_count <= sweep_count + 1'b1;
      if (sweep_last) begin
        sweep_set <= ~sweep_set;
      end
    end
  end

  // The last read's flag follows it to edge 5, where the register set becomes free.
  logic issued_sweep_last;
  logic [ISSUE_STAGES-2:0] drain_valid;
  logic [ISSUE_STAGES-2:0] drain_sets;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued_sweep <= 1'b0;
      issued_sweep_set <= '0;
      issued_sweep_batch <= 1'b0;
      issued_sweep_last <= 1'b0;
      drain_valid <= '0;
      drain_sets <= '0;
    end else begin
      issued_sweep <= sweep_taken;
      issued_sweep_set <= sweep_count;
      issued_sweep_batch <= sweep_set;
      issued_sweep_last <= sweep_last;
      drain_valid <= {drain_valid[ISSUE_STAGES-3:0], issued_sweep & issued_sweep_last};
      drain_sets <= {drain_sets[ISSUE_STAGES-3:0], issued_sweep_batch};
    end
  end

  assign drain_done = drain_valid[ISSUE_STAGES-2];
  assign drain_set = drain_sets[ISSUE_STAGES-2];

  // UNAPPLIED INVALIDATIONS

  for (genvar index = 0; index < BATCH_DEPTH; index++) begin : pending_batch
    assign pending_records[STAGING_BASE + index] = staging[index].record;
    assign pending_live[STAGING_BASE + index] = staging_valid[index];
    for (genvar register_set = 0; register_set < BATCH_SETS; register_set++) begin : pending_set
      assign pending_records[SET_BASE + register_set * BATCH_DEPTH + index] = set_entries[register_set][index].record;
      assign pending_live[SET_BASE + register_set * BATCH_DEPTH + index] = set_valid[register_set][index] && (set_state[register_set] != SET_FREE);
    end
  end

  for (genvar stage = 0; stage < ISSUE_STAGES; stage++) begin : pending_issued
    assign pending_records[ISSUED_BASE + stage] = issued_records[stage];
    assign pending_live[ISSUED_BASE + stage] = issued_valid[stage];
  end

  // SYNC ACKNOWLEDGE

  // At most one sync is out of the queue, so every invalidation stamped with its number
  // arrived before it. Register sets and issued invalidations leave these records at their
  // edge 5 and the acknowledge is registered one edge later, after the response of every
  // request issued up to the last clear.
  logic [SYNC_NUMBER_BITS-1:0] ack_count;
  logic sync_stale;
  logic ack_now;

  assign sync_number = ack_count;

  always_comb begin
    sync_stale = 1'b0;
    for (int index = 0; index < PENDING_RECORDS; index++) begin
      sync_stale |= pending_live[index] && (pending_records[index].stamp == ack_count);
    end
  end

  assign ack_now = sync_out & ~sync_stale & ~sync_hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sync_out <= 1'b0;
      ack_count <= '0;
      sync_ack <= 1'b0;
    end else begin
      sync_out <= sync_pop | (sync_out & ~ack_now);
      ack_count <= ack_count + SYNC_NUMBER_BITS'(ack_now);
      sync_ack <= ack_now;
    end
  end

endmodule
