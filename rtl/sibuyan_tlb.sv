// Sibuyan-TLB top level: four TLB banks, the table caches and the invalidation control.
module sibuyan_tlb
  import sibuyan_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic pclk,
  input  logic presetn,
  input  logic scan_en,
  input  logic test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out,

  input  logic core_req_valid,
  output logic core_req_ready,
  input  logic [3:0] core_req_op,
  input  logic [3:0] core_req_walk,
  input  logic [63:0] core_req_ea,
  input  logic [11:0] core_req_lpid,
  input  logic [19:0] core_req_pid,
  input  logic [1:0] core_req_size,
  input  logic core_req_host,
  input  logic [127:0] core_req_entry,
  output logic core_rsp_valid,
  output logic [3:0] core_rsp_op,
  output logic [3:0] core_rsp_walk,
  output logic core_rsp_hit,
  output logic [127:0] core_rsp_entry,
  output logic core_rsp_dropped,
  output logic core_rsp_multi,
  output logic sync_ack,

  input  logic snp_valid,
  output logic snp_ready,
  input  logic [127:0] snp_data,

  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0] apb_pstrb,
  input  logic [2:0] apb_pprot,
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr
);

  // RESETS AND TEST

  logic test_enable;
  logic nest_rst_n;
  logic nest_synced_n;
  logic nest_ready_n;
  logic apb_rst_n;
  logic nest_out_of_reset;

  assign test_enable = test_mode | scan_en;

  reset_sync u_nest_reset (
    .clk(clk),
    .reset_in_n(rst_n),
    .test_mode(test_mode),
    .reset_n(nest_rst_n),
    .synced_n(nest_synced_n)
  );

  // The readies follow the same synchronized reset as the logic behind them, so they are low at
  // every edge at which that logic is reset and high from the first edge after release.
  assign nest_ready_n = ~nest_rst_n;

  reset_sync u_apb_reset (
    .clk(pclk),
    .reset_in_n(presetn),
    .test_mode(test_mode),
    .reset_n(apb_rst_n),
    .synced_n()
  );

  // The synchronizer resets to "nest in reset", so the APB side never sees a nest domain
  // out of reset before it has sampled one. It takes the nest synchronizer's last stage, not the
  // test-mode bypass, so that the crossing starts at a register in every mode: through the bypass,
  // scan shift timed the raw pin, its tester window and the whole nest reset network into this
  // pclk flip-flop against the one-period crossing bound.
  sync_cell u_nest_reset_sync (
    .clk(pclk),
    .rst_n(apb_rst_n),
    .d(nest_synced_n),
    .q(nest_out_of_reset)
  );

  // REGISTERS

  logic control_lookup_enable;
  logic control_fill_enable;
  logic error_snoop;
  logic [31:0] error_snoop_data;
  logic error_multi;
  logic error_op;
  logic [BANKS-1:0] splinter;

  apb_regs u_apb_regs (
    .pclk(pclk),
    .apb_rst_n(apb_rst_n),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_pstrb(apb_pstrb),
    .apb_pprot(apb_pprot),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .clk(clk),
    .rst_n(nest_rst_n),
    .nest_in_reset(~nest_out_of_reset),
    .control_lookup_enable(control_lookup_enable),
    .control_fill_enable(control_fill_enable),
    .error_snoop(error_snoop),
    .error_snoop_data(error_snoop_data),
    .error_multi(error_multi),
    .error_op(error_op),
    .splinter(splinter),
    .sync_ack(sync_ack)
  );

  // SNOOP QUEUE

  logic head_valid;
  queue_entry_t head_entry;
  logic head_pop;
  inval_record_t [QUEUE_DEPTH-1:0] queue_records;
  logic [QUEUE_DEPTH-1:0] queue_live;
  logic arrival_valid;
  inval_record_t arrival_record;

  snoop_decoder u_snoop_decoder (
    .clk(clk),
    .rst_n(nest_rst_n),
    .ready_n(nest_ready_n),
    .test_enable(test_enable),
    .snp_valid(snp_valid),
    .snp_ready(snp_ready),
    .snp_data(snp_data),
    .head_valid(head_valid),
    .head_entry(head_entry),
    .head_pop(head_pop),
    .queue_records(queue_records),
    .queue_live(queue_live),
    .arrival_valid(arrival_valid),
    .arrival_record(arrival_record),
    .error_snoop(error_snoop),
    .error_snoop_data(error_snoop_data)
  );

  // INVALIDATION SEQUENCER

  logic inval_waiting;
  logic sweep_waiting;
  logic inval_taken;
  logic sweep_taken;
  logic issued_inval;
  logic issued_clear_all;
  logic [2:0] issued_caches;
  inval_record_t issued_record;
  logic issued_sweep;
  logic [7:0] issued_sweep_set;
  logic issued_sweep_batch;
  logic [BANKS-1:0] splinter_set;
  logic batch_load_valid;
  logic batch_load_set;
  logic [BATCH_INDEX_BITS-1:0] batch_load_index;
  logic [BANKS-1:0][63:0] bank_batch_value;
  logic [BANKS-1:0][63:0] bank_batch_mask;
  logic [BANKS-1:0][1:0] bank_batch_caches;
  logic tc_batch_enable;
  logic tc_batch_match_pid;
  logic [LPID_BITS-1:0] tc_batch_lpid;
  logic [PID_BITS-1:0] tc_batch_pid;
  inval_record_t [PENDING_RECORDS-1:0] pending_records;
  logic [PENDING_RECORDS-1:0] pending_live;
  logic [SYNC_NUMBER_BITS-1:0] sync_number;
  logic sync_hold;

  inval_sequencer u_inval_sequencer (
    .clk(clk),
    .rst_n(nest_rst_n),
    .test_enable(test_enable),
    .head_valid(head_valid),
    .head_entry(head_entry),
    .head_pop(head_pop),
    .inval_waiting(inval_waiting),
    .sweep_waiting(sweep_waiting),
    .inval_taken(inval_taken),
    .sweep_taken(sweep_taken),
    .issued_inval(issued_inval),
    .issued_clear_all(issued_clear_all),
    .issued_caches(issued_caches),
    .issued_record(issued_record),
    .issued_sweep(issued_sweep),
    .issued_sweep_set(issued_sweep_set),
    .issued_sweep_batch(issued_sweep_batch),
    .splinter_set(splinter_set),
    .splinter(splinter),
    .batch_load_valid(batch_load_valid),
    .batch_load_set(batch_load_set),
    .batch_load_index(batch_load_index),
    .bank_batch_value(bank_batch_value),
    .bank_batch_mask(bank_batch_mask),
    .bank_batch_caches(bank_batch_caches),
    .tc_batch_enable(tc_batch_enable),
    .tc_batch_match_pid(tc_batch_match_pid),
    .tc_batch_lpid(tc_batch_lpid),
    .tc_batch_pid(tc_batch_pid),
    .pending_records(pending_records),
    .pending_live(pending_live),
    .sync_number(sync_number),
    .sync_hold(sync_hold),
    .sync_ack(sync_ack)
  );

  // WALK TRACKER

  logic walk_start;
  logic walk_retire;
  logic [WALK_ID_BITS-1:0] walk_id;
  logic [PAGE_BITS-1:0] walk_page;
  logic [LPID_BITS-1:0] walk_lpid;
  logic [PID_BITS-1:0] walk_pid;
  logic [WALKS-1:0] fill_allowed;

  walk_tracker u_walk_tracker (
    .clk(clk),
    .rst_n(nest_rst_n),
    .test_enable(test_enable),
    .walk_start(walk_start),
    .walk_retire(walk_retire),
    .walk_id(walk_id),
    .walk_page(walk_page),
    .walk_lpid(walk_lpid),
    .walk_pid(walk_pid),
    .arrival_valid(arrival_valid),
    .arrival_record(arrival_record),
    .queue_records(queue_records),
    .queue_live(queue_live),
    .pending_records(pending_records),
    .pending_live(pending_live),
    .sync_number(sync_number),
    .sync_hold(sync_hold),
    .fill_allowed(fill_allowed)
  );

  // ISSUE SLOT

  logic [BANKS-1:0][2:0] bank_req_op;
  logic [BANKS-1:0][7:0] bank_req_set;
  logic [BANKS-1:0][63:0] bank_req_tag;
  logic [63:0] bank_req_data;
  logic [1:0] bank_req_caches;
  logic bank_req_batch;
  logic [2:0] tc_req_op;
  logic [LPID_BITS-1:0] tc_req_lpid;
  logic [PID_BITS-1:0] tc_req_pid;
  logic [127:0] tc_req_entry;
  logic [7:0] tc_req_set;
  logic tc_req_batch;
  response_track_t response_track;

  request_issue u_request_issue (
    .clk(clk),
    .rst_n(nest_rst_n),
    .ready_n(nest_ready_n),
    .test_enable(test_enable),
    .core_req_valid(core_req_valid),
    .core_req_ready(core_req_ready),
    .core_req_op(core_req_op),
    .core_req_walk(core_req_walk),
    .core_req_ea(core_req_ea),
    .core_req_lpid(core_req_lpid),
    .core_req_pid(core_req_pid),
    .core_req_size(core_req_size),
    .core_req_host(core_req_host),
    .core_req_entry(core_req_entry),
    .control_fill_enable(control_fill_enable),
    .fill_allowed(fill_allowed),
    .inval_waiting(inval_waiting),
    .sweep_waiting(sweep_waiting),
    .inval_taken(inval_taken),
    .sweep_taken(sweep_taken),
    .issued_inval(issued_inval),
    .issued_clear_all(issued_clear_all),
    .issued_caches(issued_caches),
    .issued_record(issued_record),
    .issued_sweep(issued_sweep),
    .issued_sweep_set(issued_sweep_set),
    .issued_sweep_batch(issued_sweep_batch),
    .walk_start(walk_start),
    .walk_retire(walk_retire),
    .walk_id(walk_id),
    .walk_page(walk_page),
    .walk_lpid(walk_lpid),
    .walk_pid(walk_pid),
    .splinter_set(splinter_set),
    .error_op(error_op),
    .bank_req_op(bank_req_op),
    .bank_req_set(bank_req_set),
    .bank_req_tag(bank_req_tag),
    .bank_req_data(bank_req_data),
    .bank_req_caches(bank_req_caches),
    .bank_req_batch(bank_req_batch),
    .tc_req_op(tc_req_op),
    .tc_req_lpid(tc_req_lpid),
    .tc_req_pid(tc_req_pid),
    .tc_req_entry(tc_req_entry),
    .tc_req_set(tc_req_set),
    .tc_req_batch(tc_req_batch),
    .response_track(response_track)
  );

  // BANKS

  logic [BANKS-1:0] bank_rsp_valid;
  logic [BANKS-1:0] bank_rsp_hit;
  logic [BANKS-1:0] bank_rsp_multi;
  logic [BANKS-1:0][127:0] bank_rsp_entry;
  logic [BANK_SCAN_CHAINS-1:0] bank0_scan_out;
  logic [BANK_SCAN_CHAINS-1:0] bank1_scan_out;
  logic [BANK_SCAN_CHAINS-1:0] bank2_scan_out;
  logic [BANK_SCAN_CHAINS-1:0] bank3_scan_out;

  tlb_bank u_bank0 (
    .clk(clk),
    .rst_n(nest_rst_n),
    .bank_req_op(bank_req_op[0]),
    .bank_req_set(bank_req_set[0]),
    .bank_req_tag(bank_req_tag[0]),
    .bank_req_data(bank_req_data),
    .bank_req_caches(bank_req_caches),
    .bank_req_batch(bank_req_batch),
    .bank_batch_valid(batch_load_valid),
    .bank_batch_set(batch_load_set),
    .bank_batch_index(batch_load_index),
    .bank_batch_value(bank_batch_value[0]),
    .bank_batch_mask(bank_batch_mask[0]),
    .bank_batch_caches(bank_batch_caches[0]),
    .bank_rsp_valid(bank_rsp_valid[0]),
    .bank_rsp_hit(bank_rsp_hit[0]),
    .bank_rsp_multi(bank_rsp_multi[0]),
    .bank_rsp_entry(bank_rsp_entry[0]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[BANK_SCAN_CHAINS-1:0]),
    .scan_out(bank0_scan_out)
  );

  tlb_bank u_bank1 (
    .clk(clk),
    .rst_n(nest_rst_n),
    .bank_req_op(bank_req_op[1]),
    .bank_req_set(bank_req_set[1]),
    .bank_req_tag(bank_req_tag[1]),
    .bank_req_data(bank_req_data),
    .bank_req_caches(bank_req_caches),
    .bank_req_batch(bank_req_batch),
    .bank_batch_valid(batch_load_valid),
    .bank_batch_set(batch_load_set),
    .bank_batch_index(batch_load_index),
    .bank_batch_value(bank_batch_value[1]),
    .bank_batch_mask(bank_batch_mask[1]),
    .bank_batch_caches(bank_batch_caches[1]),
    .bank_rsp_valid(bank_rsp_valid[1]),
    .bank_rsp_hit(bank_rsp_hit[1]),
    .bank_rsp_multi(bank_rsp_multi[1]),
    .bank_rsp_entry(bank_rsp_entry[1]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(bank0_scan_out),
    .scan_out(bank1_scan_out)
  );

  tlb_bank u_bank2 (
    .clk(clk),
    .rst_n(nest_rst_n),
    .bank_req_op(bank_req_op[2]),
    .bank_req_set(bank_req_set[2]),
    .bank_req_tag(bank_req_tag[2]),
    .bank_req_data(bank_req_data),
    .bank_req_caches(bank_req_caches),
    .bank_req_batch(bank_req_batch),
    .bank_batch_valid(batch_load_valid),
    .bank_batch_set(batch_load_set),
    .bank_batch_index(batch_load_index),
    .bank_batch_value(bank_batch_value[2]),
    .bank_batch_mask(bank_batch_mask[2]),
    .bank_batch_caches(bank_batch_caches[2]),
    .bank_rsp_valid(bank_rsp_valid[2]),
    .bank_rsp_hit(bank_rsp_hit[2]),
    .bank_rsp_multi(bank_rsp_multi[2]),
    .bank_rsp_entry(bank_rsp_entry[2]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(bank1_scan_out),
    .scan_out(bank2_scan_out)
  );

  tlb_bank u_bank3 (
    .clk(clk),
    .rst_n(nest_rst_n),
    .bank_req_op(bank_req_op[3]),
    .bank_req_set(bank_req_set[3]),
    .bank_req_tag(bank_req_tag[3]),
    .bank_req_data(bank_req_data),
    .bank_req_caches(bank_req_caches),
    .bank_req_batch(bank_req_batch),
    .bank_batch_valid(batch_load_valid),
    .bank_batch_set(batch_load_set),
    .bank_batch_index(batch_load_index),
    .bank_batch_value(bank_batch_value[3]),
    .bank_batch_mask(bank_batch_mask[3]),
    .bank_batch_caches(bank_batch_caches[3]),
    .bank_rsp_valid(bank_rsp_valid[3]),
    .bank_rsp_hit(bank_rsp_hit[3]),
    .bank_rsp_multi(bank_rsp_multi[3]),
    .bank_rsp_entry(bank_rsp_entry[3]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(bank2_scan_out),
    .scan_out(bank3_scan_out)
  );

  // The top's own chains (scan_out[7:4]) are stitched in layout, so they are tied low here.
  assign scan_out = {{(SCAN_CHAINS - BANK_SCAN_CHAINS){1'b0}}, bank3_scan_out};

  // TABLE CACHES

  logic tc_rsp_valid;
  logic tc_rsp_hit;
  logic tc_rsp_multi;
  logic [127:0] tc_rsp_entry;

  table_caches u_table_caches (
    .clk(clk),
    .rst_n(nest_rst_n),
    .test_enable(test_enable),
    .tc_req_op(tc_req_op),
    .tc_req_lpid(tc_req_lpid),
    .tc_req_pid(tc_req_pid),
    .tc_req_entry(tc_req_entry),
    .tc_req_set(tc_req_set),
    .tc_req_batch(tc_req_batch),
    .tc_batch_valid(batch_load_valid),
    .tc_batch_set(batch_load_set),
    .tc_batch_index(batch_load_index),
    .tc_batch_enable(tc_batch_enable),
    .tc_batch_match_pid(tc_batch_match_pid),
    .tc_batch_lpid(tc_batch_lpid),
    .tc_batch_pid(tc_batch_pid),
    .tc_rsp_valid(tc_rsp_valid),
    .tc_rsp_hit(tc_rsp_hit),
    .tc_rsp_multi(tc_rsp_multi),
    .tc_rsp_entry(tc_rsp_entry)
  );

  // RESPONSE

  response_merge u_response_merge (
    .clk(clk),
    .rst_n(nest_rst_n),
    .response_track(response_track),
    .control_lookup_enable(control_lookup_enable),
    .bank_rsp_valid(bank_rsp_valid),
    .bank_rsp_hit(bank_rsp_hit),
    .bank_rsp_multi(bank_rsp_multi),
    .bank_rsp_entry(bank_rsp_entry),
    .tc_rsp_valid(tc_rsp_valid),
    .tc_rsp_hit(tc_rsp_hit),
    .tc_rsp_multi(tc_rsp_multi),
    .tc_rsp_entry(tc_rsp_entry),
    .core_rsp_valid(core_rsp_valid),
    .core_rsp_op(core_rsp_op),
    .core_rsp_walk(core_rsp_walk),
    .core_rsp_hit(core_rsp_hit),
    .core_rsp_entry(core_rsp_entry),
    .core_rsp_dropped(core_rsp_dropped),
    .core_rsp_multi(core_rsp_multi),
    .error_multi(error_multi)
  );

endmodule
