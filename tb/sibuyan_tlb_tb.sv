`timescale 1ns / 1ps

module sibuyan_tlb_tb;

  import sibuyan_pkg::*;
  import tlb_reference::*;

  // CLOCKS
  real period_ns = 0.952;
  logic clk = 1'b0;
  logic pclk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always #5.0 pclk = ~pclk;

  // DESIGN UNDER TEST
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  wire [SCAN_CHAINS-1:0] scan_out;

  logic core_req_valid = 1'b0;
  wire core_req_ready;
  logic [3:0] core_req_op = '0;
  logic [3:0] core_req_walk = '0;
  logic [63:0] core_req_ea = '0;
  logic [11:0] core_req_lpid = '0;
  logic [19:0] core_req_pid = '0;
  logic [1:0] core_req_size = '0;
  logic core_req_host = 1'b0;
  logic [127:0] core_req_entry = '0;
  wire core_rsp_valid;
  wire [3:0] core_rsp_op;
  wire [3:0] core_rsp_walk;
  wire core_rsp_hit;
  wire [127:0] core_rsp_entry;
  wire core_rsp_dropped;
  wire core_rsp_multi;
  wire sync_ack;

  logic snp_valid = 1'b0;
  wire snp_ready;
  logic [127:0] snp_data = '0;

  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0] apb_pstrb = '0;
  logic [2:0] apb_pprot = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;

  // PIN DRIVERS
  // Logic that reads a variable written only from a class method is not re-evaluated in Verilator, so the
  // test sequences write these copies and module processes move them onto the pins. APB inputs follow 1 ps
  // after each pclk edge, the resets at once through an event.
  logic rst_n_drive = 1'b0;
  logic presetn_drive = 1'b0;
  logic apb_psel_drive = 1'b0;
  logic apb_penable_drive = 1'b0;
  logic apb_pwrite_drive = 1'b0;
  logic [11:0] apb_paddr_drive = '0;
  logic [31:0] apb_pwdata_drive = '0;
  logic [3:0] apb_pstrb_drive = '0;
  logic [2:0] apb_pprot_drive = '0;
  event reset_drive_changed;

  always @(reset_drive_changed) begin
    rst_n = rst_n_drive;
    presetn = presetn_drive;
  end

  always @(posedge pclk or negedge pclk) begin
    #0.001;
    apb_psel = apb_psel_drive;
    apb_penable = apb_penable_drive;
    apb_pwrite = apb_pwrite_drive;
    apb_paddr = apb_paddr_drive;
    apb_pwdata = apb_pwdata_drive;
    apb_pstrb = apb_pstrb_drive;
    apb_pprot = apb_pprot_drive;
  end

  sibuyan_tlb dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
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
    .core_rsp_valid(core_rsp_valid),
    .core_rsp_op(core_rsp_op),
    .core_rsp_walk(core_rsp_walk),
    .core_rsp_hit(core_rsp_hit),
    .core_rsp_entry(core_rsp_entry),
    .core_rsp_dropped(core_rsp_dropped),
    .core_rsp_multi(core_rsp_multi),
    .sync_ack(sync_ack),
    .snp_valid(snp_valid),
    .snp_ready(snp_ready),
    .snp_data(snp_data),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_pstrb(apb_pstrb),
    .apb_pprot(apb_pprot),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr)
  );

  // REFERENCE MODEL AND RUN STATE
  tlb_model model = new;
  string test_name = "random";
  int seed = 1;
  int cycle = 0;
  int limit_cycles = 20000;

  function automatic void fail(string text);
    model.failure(text);
  endfunction

  always @(posedge clk)
    if (rst_n !== rst_n_drive || presetn !== presetn_drive)
      fail("a reset pin does not follow its drive copy");

  always @(posedge pclk)
    if ({apb_psel, apb_penable, apb_pwrite, apb_paddr, apb_pwdata, apb_pstrb, apb_pprot} !==
        {apb_psel_drive, apb_penable_drive, apb_pwrite_drive, apb_paddr_drive, apb_pwdata_drive, apb_pstrb_drive,
         apb_pprot_drive})
      fail("an APB pin does not follow its drive copy");

  // CORE PORT DRIVER
  request_t core_queue[$];
  int core_queue_number[$];
  bit core_active = 0;
  request_t core_current;
  int core_current_number;
  int request_count = 0;
  bit background_lookups = 0;
  bit random_core = 0;

  int accepted_edge[int];
  response_t response_seen[int];
  int response_edge[int];

  function automatic int send(request_t request);
    core_queue.push_back(request);
    core_queue_number.push_back(request_count);
    request_count++;
    return request_count - 1;
  endfunction

  // SNOOP PORT DRIVER
  logic [127:0] snoop_queue[$];
  bit snoop_active = 0;
  logic [127:0] snoop_current;
  bit random_snoop = 0;
  int snoop_arrivals[$];
  int ack_edges[$];
  int acks_since_reset[$];

  function automatic void post(logic [127:0] message);
    snoop_queue.push_back(message);
  endfunction

  // PORT STIMULUS
  // Inputs change at the falling edge. Every valid is then flipped and restored while clk is low to show that
  // neither ready follows its own valid.
  always @(negedge clk) begin
    request_t request;
    logic ready_before;
    if (!core_active) begin
      if (core_queue.size() > 0) begin
        core_current = core_queue.pop_front();
        core_current_number = core_queue_number.pop_front();
        core_active = 1;
      end else if ((background_lookups || random_core || focus_lookups.size() > 0) && next_request(request)) begin
        core_current = request;
        core_current_number = request_count;
        request_count++;
        core_active = 1;
      end
    end
    if (!snoop_active && snoop_queue.size() > 0) begin
      snoop_current = snoop_queue.pop_front();
      snoop_active = 1;
    end

    core_req_valid = core_active;
    request = core_active ? core_current : request_t'({$urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
                                                         $urandom, $urandom});
    core_req_op = request.op;
    core_req_walk = request.walk;
    core_req_ea = request.ea;
    core_req_lpid = request.lpid;
    core_req_pid = request.pid;
    core_req_size = request.size;
    core_req_host = request.host;
    core_req_entry = request.entry;
    snp_valid = snoop_active;
    snp_data = snoop_active ? snoop_current : {$urandom, $urandom, $urandom, $urandom};

    #(period_ns / 4.0);
    ready_before = core_req_ready;
    core_req_valid = !core_req_valid;
    #(period_ns / 16.0);
    if (core_req_ready !== ready_before)
      fail("core_req_ready follows core_req_valid");
    core_req_valid = !core_req_valid;
    ready_before = snp_ready;
    snp_valid = !snp_valid;
    #(period_ns / 16.0);
    if (snp_ready !== ready_before)
      fail("snp_ready follows snp_valid");
    snp_valid = !snp_valid;
  end

  // NEST RESET WINDOW
  // With the pin sampled low first at edge A and high first at edge B, the logic is cleared at edges A+3 to
  // B+2. The readies follow the same stage, so they must be low at exactly those edges and high at B+3.
  // Transfers at A to A+2 and outputs up to A+3 belong to the abandoned traffic.
  int reset_fall = 1;                 // power-on reset counts as sampled at the first edge
  int reset_rise = -1;
  bit reset_sampled = 1'b0;

  function automatic bit in_reset_window(int at_edge);
    return reset_rise < reset_fall || at_edge <= reset_rise + 2;
  endfunction

  // MONITOR
  bit previous_core_transfer = 0;
  bit previous_slot_fill = 0;
  bit previous_slot_empty = 0;
  int internal_slots[$];
  int core_transfers = 0;
  int snoop_transfers = 0;

  always @(posedge clk) begin
    bit core_transfer;
    bit snoop_transfer;
    expectation outcome;
    response_t seen;
    cycle++;
    model.edge_now = cycle;

    // the core and the ring stop share the reset, so traffic not yet transferred is withdrawn
    if (reset_sampled && !rst_n) begin
      reset_fall = cycle;
      model.reset(cycle);
      acks_since_reset.delete();
      walkers_reset();
      core_queue.delete();
      core_queue_number.delete();
      core_active = 0;
      snoop_queue.delete();
      snoop_active = 0;
    end
    if (!reset_sampled && rst_n)
      reset_rise = cycle;
    reset_sampled = rst_n;

    core_transfer = core_req_valid && core_req_ready;
    snoop_transfer = snp_valid && snp_ready;

    if (in_reset_window(cycle)) begin
      if (cycle >= reset_fall + 3 && (core_req_ready !== 1'b0 || snp_ready !== 1'b0))
        fail($sformatf("ready high while the nest logic is in reset (core %b, snoop %b)", core_req_ready, snp_ready));
      if (cycle > reset_fall + 3 && (core_rsp_valid !== 1'b0 || sync_ack !== 1'b0))
        fail("response or sync_ack while the nest logic is in reset");
      if (core_transfer && core_current.op == OP_WALK_START && core_current.walk < WALKS)
        walkers[core_current.walk].active = 0;
      if (core_transfer)
        core_active = 0;
      if (snoop_transfer)
        snoop_active = 0;
      previous_core_transfer = 0;
      previous_slot_fill = 0;
      previous_slot_empty = 0;
    end else begin
      if (cycle == reset_rise + 3 && (core_req_ready !== 1'b1 || snp_ready !== 1'b1))
        fail($sformatf("ready low in the first cycle after the nest reset (core %b, snoop %b)", core_req_ready,
                       snp_ready));
      if (^{core_req_ready, snp_ready, core_rsp_valid, sync_ack} === 1'bx)
        fail("unknown value on a nest control output");

      // acknowledges come before responses sampled at the same edge
      if (sync_ack) begin
        model.acknowledge(cycle);
        ack_edges.push_back(cycle);
        acks_since_reset.push_back(cycle);
      end

      if (core_rsp_valid) begin
        seen = '{core_rsp_op, core_rsp_walk, core_rsp_hit, core_rsp_entry, core_rsp_dropped, core_rsp_multi};
        outcome = model.respond(seen, cycle);
        if (outcome != null) begin
          response_seen[outcome.number] = seen;
          response_edge[outcome.number] = cycle;
        end
      end
      if (model.expected.size() > 0 && cycle > model.expected[0].issue_edge + 7)
        fail($sformatf("no response for the request transferred at edge %0d", model.expected[0].issue_edge));

      if (snoop_transfer) begin
        void'(model.snoop(snp_data, cycle));
        snoop_arrivals.push_back(cycle);
        snoop_transfers++;
        snoop_active = 0;
      end

      // issue slot rules
      // The empty slot after a fill is no internal slot, but the slot after it may be one.
      if (previous_slot_fill && core_req_ready)
        fail("core_req_ready high in the slot after a page-walk or partition-table cache fill");
      if (!core_req_ready && !previous_slot_fill) begin
        internal_slots.push_back(cycle);
        if (!previous_core_transfer && !previous_slot_empty)
          fail("core_req_ready low after a slot that was neither a core request nor the empty slot after a fill");
      end

      previous_core_transfer = core_transfer;
      previous_slot_empty = previous_slot_fill;
      previous_slot_fill = 0;
      if (core_transfer) begin
        outcome = model.issue(core_current, cycle, core_current_number);
        accepted_edge[core_current_number] = cycle;
        previous_slot_fill = (core_current.op == OP_PWC_FILL || core_current.op == OP_PRT_FILL) &&
                             !outcome.reserved;
        walker_accepted(core_current);
        core_transfers++;
        core_active = 0;
      end
      model.watch_syncs(6000);
    end
    if (cycle >= limit_cycles) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles (%0d core requests queued, %0d responses due, %0d snoop messages queued, %0d of %0d syncs acknowledged)",
                     test_name, cycle, core_queue.size() + core_active, model.expected.size(),
                     snoop_queue.size() + snoop_active, model.syncs_acked, model.syncs_arrived));
      $finish;
    end
  end

  // APB RESET WINDOW
  // Synchronized over three pclk flip-flops, so pready must be low from the fourth pclk edge after the pin
  // falls until the second edge after it rises.
  int pclk_edge = 0;
  int apb_fall_edge = 1;
  int apb_rise_edge = -100;
  bit apb_reset_sampled = 1'b0;

  always @(posedge pclk) begin
    pclk_edge++;
    if (apb_reset_sampled && !presetn)
      apb_fall_edge = pclk_edge;
    if (!apb_reset_sampled && presetn)
      apb_rise_edge = pclk_edge;
    apb_reset_sampled = presetn;
    if (apb_fall_edge > apb_rise_edge && pclk_edge >= apb_fall_edge + 3 && apb_pready !== 1'b0)
      fail("apb_pready high while the APB slave is in reset");
    if (apb_rise_edge > apb_fall_edge && pclk_edge <= apb_rise_edge + 1 && apb_pready !== 1'b0)
      fail("apb_pready high before the APB reset is released at the slave");
  end

  // REQUEST BUILDERS
  // Fields that an operation does not name carry random values.
  function automatic request_t filler_request();
    request_t request;
    request = request_t'({$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom});
    return request;
  endfunction

  function automatic logic [63:0] noisy(logic [51:0] ea);
    return {12'($urandom), ea};
  endfunction

  function automatic request_t lookup_request(logic [63:0] ea, logic [11:0] lpid, logic [19:0] pid);
    request_t request = filler_request();
    request.op = OP_LOOKUP;
    request.ea = ea;
    request.lpid = lpid;
    request.pid = pid;
    return request;
  endfunction

  function automatic request_t pwc_lookup_request(logic [63:0] ea, logic [11:0] lpid, logic [19:0] pid,
                                                  logic [1:0] level, logic host);
    request_t request = filler_request();
    request.op = OP_PWC_LOOKUP;
    request.ea = ea;
    request.lpid = lpid;
    request.pid = pid;
    request.size = level;
    request.host = host;
    return request;
  endfunction

  function automatic request_t prt_lookup_request(logic [11:0] lpid);
    request_t request = filler_request();
    request.op = OP_PRT_LOOKUP;
    request.lpid = lpid;
    return request;
  endfunction

  function automatic request_t prc_lookup_request(logic [11:0] lpid, logic [19:0] pid);
    request_t request = filler_request();
    request.op = OP_PRC_LOOKUP;
    request.lpid = lpid;
    request.pid = pid;
    return request;
  endfunction

  function automatic request_t start_request(int walk, logic [63:0] ea, logic [11:0] lpid, logic [19:0] pid);
    request_t request = filler_request();
    request.op = OP_WALK_START;
    request.walk = 4'(walk);
    request.ea = ea;
    request.lpid = lpid;
    request.pid = pid;
    return request;
  endfunction

  function automatic request_t retire_request(int walk);
    request_t request = filler_request();
    request.op = OP_WALK_RETIRE;
    request.walk = 4'(walk);
    return request;
  endfunction

  int fill_serial = 0;

  function automatic request_t tlb_fill_request(int walk, logic [63:0] ea, logic [11:0] lpid, logic [19:0] pid,
                                                logic [1:0] size, logic [1:0] guest_size);
    request_t request = filler_request();
    request.op = OP_FILL;
    request.walk = 4'(walk);
    request.ea = ea;
    request.lpid = lpid;
    request.pid = pid;
    request.size = size;
    request.entry[63:0] = tlb_entry(guest_size, ea, size, model.walks[walk % WALKS].version, 4'(fill_serial));
    fill_serial++;
    return request;
  endfunction

  function automatic request_t pwc_fill_request(int walk, logic [63:0] ea, logic [11:0] lpid, logic [19:0] pid,
                                                logic [1:0] level, logic host);
    request_t request = filler_request();
    request.op = OP_PWC_FILL;
    request.walk = 4'(walk);
    request.ea = ea;
    request.lpid = lpid;
    request.pid = pid;
    request.size = level;
    request.host = host;
    request.entry[63:0] = pwc_entry(model.walks[walk % WALKS].ea, level, host, model.walks[walk % WALKS].version,
                                    4'(fill_serial));
    fill_serial++;
    return request;
  endfunction

  function automatic request_t prt_fill_request(int walk, logic [11:0] lpid);
    request_t request = filler_request();
    request.op = OP_PRT_FILL;
    request.walk = 4'(walk);
    request.lpid = lpid;
    request.entry = table_entry(model.walks[walk % WALKS].ea, lpid, model.walks[walk % WALKS].pid,
                                model.walks[walk % WALKS].version, 4'(fill_serial), 36'($urandom));
    fill_serial++;
    return request;
  endfunction

  function automatic request_t prc_fill_request(int walk, logic [11:0] lpid, logic [19:0] pid);
    request_t request = filler_request();
    request.op = OP_PRC_FILL;
    request.walk = 4'(walk);
    request.lpid = lpid;
    request.pid = pid;
    request.entry = table_entry(model.walks[walk % WALKS].ea, lpid, pid, model.walks[walk % WALKS].version,
                                4'(fill_serial), 36'($urandom));
    fill_serial++;
    return request;
  endfunction

  // SNOOP MESSAGES
  localparam logic [127:0] SYNC_MESSAGE = 128'h1;

  function automatic logic [127:0] invalidation_message(logic [1:0] scope, logic [1:0] ric, logic prs,
                                                        logic [1:0] size, logic [11:0] lpid, logic [19:0] pid,
                                                        logic [51:0] ea);
    logic [127:0] message = '0;
    logic [51:0] offset = 52'($urandom) & ((52'd1 << page_shift(size)) - 1);
    message[3:2] = scope;
    message[5:4] = ric;
    message[6] = prs;
    message[8:7] = size;
    message[27:16] = lpid;
    message[47:28] = pid;
    message[115:64] = (ea & ~((52'd1 << page_shift(size)) - 1)) | offset;
    return message;
  endfunction

  function automatic logic [127:0] ea_message(logic [1:0] ric, logic prs, logic [1:0] size, logic [11:0] lpid,
                                              logic [19:0] pid, logic [51:0] ea);
    return invalidation_message(IS_EA, ric, prs, size, lpid, pid, ea);
  endfunction

  function automatic logic [127:0] process_message(logic [1:0] ric, logic [11:0] lpid, logic [19:0] pid);
    return invalidation_message(IS_PROCESS, ric, 1'b1, 2'($urandom), lpid, pid, 52'($urandom));
  endfunction

  function automatic logic [127:0] partition_message(logic [1:0] ric, logic [11:0] lpid);
    return invalidation_message(IS_PARTITION, ric, 1'($urandom), 2'($urandom), lpid, 20'($urandom), 52'($urandom));
  endfunction

  function automatic logic [127:0] all_message(logic [1:0] ric);
    return invalidation_message(IS_ALL, ric, 1'($urandom), 2'($urandom), 12'($urandom), 20'($urandom),
                                52'($urandom));
  endfunction

  // RANDOM STIMULUS
  // Random walks fill only ways that are certainly free (TLB, page-walk cache) or certainly owned (partition
  // table), so the model never guesses a replacement way; replacement is checked by a directed case.
  typedef struct {
    bit active;
    bit started;
    int steps;
    logic [63:0] ea;
    logic [11:0] lpid;
    logic [19:0] pid;
    logic [1:0] guest_size;
    logic [1:0] host_size;
  } walker_t;

  walker_t walkers[WALKS];
  request_t lookup_pool[$];
  logic [11:0] lpids[5] = '{12'h003, 12'h043, 12'h0c3, 12'h005, 12'hffe};
  logic [19:0] pids[4] = '{20'h00009, 20'h10009, 20'h00123, 20'habcde};
  int batch_spacing = 700;
  int last_batch_edge = -100000;
  int reserved_percent = 1;

  function automatic void walkers_reset();
    foreach (walkers[w])
      walkers[w].active = 0;
  endfunction

  function automatic void remember(request_t lookup);
    lookup_pool.push_back(lookup);
    if (lookup_pool.size() > 400)
      void'(lookup_pool.pop_front());
  endfunction

  function automatic logic [63:0] random_page();
    logic [51:0] ea = {$urandom, $urandom};
    case ($urandom_range(0, 3))
      0: ea[51:40] = 12'h0;
      1: ea[51:50] = 2'b11;
      default: ea[51:32] = 20'h00007;
    endcase
    return noisy(ea);
  endfunction

  function automatic void walker_accepted(request_t request);
    if (request.op == OP_WALK_START && request.walk < WALKS && walkers[request.walk].active)
      walkers[request.walk].started = 1;
    if (request.op == OP_WALK_RETIRE && request.walk < WALKS)
      walkers[request.walk].active = 0;
  endfunction

  function automatic bit walker_step(int w, output request_t request);
    walker_t walk = walkers[w];
    bit certain;
    logic [1:0] level;
    logic [1:0] size;
    logic [63:0] real_address;
    if (walk.steps == 0) begin
      request = retire_request(w);
      walkers[w].steps = -1;
      return 1;
    end
    if (walk.steps < 0)
      return 0;
    walkers[w].steps--;
    case ($urandom_range(0, 9))
      0, 1, 2: begin
        size = walk.guest_size < walk.host_size ? walk.guest_size : walk.host_size;
        void'(model.tlb_fill_way(size, tlb_set(walk.ea, size), certain));
        if (!certain || model.tlb_entry_present(walk.ea, walk.lpid, walk.pid, size))
          return 0;
        request = tlb_fill_request(w, walk.ea, walk.lpid, walk.pid, size, walk.guest_size);
        remember(lookup_request(noisy(walk.ea[51:0] ^ 52'($urandom_range(0, 4095))), walk.lpid, walk.pid));
      end
      3, 4: begin
        level = 2'($urandom_range(0, 2));
        void'(model.pwc_fill_way(level, pwc_set(walk.ea, level), certain));
        if (!certain || model.pwc_entry_present(walk.ea, walk.lpid, walk.pid, level, 1'b0))
          return 0;
        request = pwc_fill_request(w, walk.ea, walk.lpid, walk.pid, level, 1'b0);
        remember(pwc_lookup_request(walk.ea, walk.lpid, walk.pid, level, 1'b0));
      end
      5: begin
        level = 2'($urandom_range(0, 3));
        real_address = {8'($urandom), 4'($urandom), 8'($urandom_range(0, 3)), $urandom, 12'($urandom)};
        void'(model.pwc_fill_way(level, pwc_set(real_address, level), certain));
        if (!certain || model.pwc_entry_present(real_address, walk.lpid, 20'h0, level, 1'b1))
          return 0;
        request = pwc_fill_request(w, real_address, walk.lpid, 20'($urandom), level, 1'b1);
        remember(pwc_lookup_request({8'($urandom), real_address[55:0]}, walk.lpid, 20'($urandom), level, 1'b1));
      end
      6, 7: begin
        void'(model.prt_fill_way(walk.lpid, certain));
        if (!certain)
          return 0;
        request = prt_fill_request(w, walk.lpid);
        remember(prt_lookup_request(walk.lpid));
      end
      default: begin
        request = prc_fill_request(w, walk.lpid, walk.pid);
        remember(prc_lookup_request(walk.lpid, walk.pid));
      end
    endcase
    return 1;
  endfunction

  function automatic bit walker_begin(output request_t request);
    int w = $urandom_range(0, WALKS - 1);
    if (walkers[w].active)
      return 0;
    walkers[w].active = 1;
    walkers[w].started = 0;
    walkers[w].steps = $urandom_range(1, 8);
    walkers[w].lpid = lpids[$urandom_range(0, 4)];
    walkers[w].pid = pids[$urandom_range(0, 3)];
    walkers[w].guest_size = 2'($urandom_range(0, 3));
    walkers[w].host_size = 2'($urandom_range(0, 3));
    walkers[w].ea = random_page();
    if ($urandom_range(0, 3) == 0 && lookup_pool.size() > 0) begin
      request_t known = lookup_pool[$urandom_range(0, lookup_pool.size() - 1)];
      if (known.op == OP_LOOKUP) begin
        walkers[w].ea = known.ea;
        walkers[w].lpid = known.lpid;
        walkers[w].pid = known.pid;
      end
    end
    request = start_request(w, walkers[w].ea, walkers[w].lpid, walkers[w].pid);
    return 1;
  endfunction

  function automatic request_t random_lookup();
    request_t request;
    if (lookup_pool.size() > 0 && $urandom_range(0, 9) < 8) begin
      request = lookup_pool[$urandom_range(0, lookup_pool.size() - 1)];
      request.walk = 4'($urandom);
      if (request.op == OP_LOOKUP)
        request.ea = noisy(request.ea[51:0] ^ 52'($urandom_range(0, 4095)));
      return request;
    end
    return lookup_request(random_page(), lpids[$urandom_range(0, 4)], pids[$urandom_range(0, 3)]);
  endfunction

  function automatic request_t reserved_request();
    request_t request = filler_request();
    case ($urandom_range(0, 3))
      0: request.op = 4'($urandom_range(10, 15));
      1: begin
        request.op = 4'($urandom_range(1, 9));
        if (!is_fill(request.op) && request.op != OP_WALK_START && request.op != OP_WALK_RETIRE)
          request.op = OP_WALK_RETIRE;
        request.walk = 4'($urandom_range(12, 15));
      end
      default: begin
        request.op = $urandom_range(0, 1) ? OP_PWC_LOOKUP : OP_PWC_FILL;
        request.walk = 4'($urandom_range(0, 11));
        request.size = 2'd3;
        request.host = 1'b0;
      end
    endcase
    return request;
  endfunction

  // Focus lookups go to whichever target's set is nearest to the running sweep's next read.
  request_t focus_lookups[$];
  int focus_sets[$];
  int focus_of[int];

  // Called at the falling edge when the core port is idle.
  function automatic bit next_request(output request_t request);
    int choice;
    if (focus_lookups.size() > 0) begin
      int nearest = 0;
      int position = internal_slots.size();
      foreach (focus_sets[i])
        if ((focus_sets[i] > position ? focus_sets[i] - position : position - focus_sets[i]) <
            (focus_sets[nearest] > position ? focus_sets[nearest] - position : position - focus_sets[nearest]))
          nearest = i;
      request = focus_lookups[nearest];
      focus_of[request_count] = nearest;
      return 1;
    end
    if (background_lookups) begin
      request = lookup_pool.size() > 0 ? random_lookup() : lookup_request(random_page(), lpids[0], pids[0]);
      return 1;
    end
    choice = $urandom_range(0, 99);
    if (choice < reserved_percent) begin
      request = reserved_request();
      return 1;
    end
    if (choice < 45) begin
      request = random_lookup();
      return 1;
    end
    if (choice < 80) begin
      int ready_walks[$];
      foreach (walkers[w])
        if (walkers[w].active && walkers[w].started)
          ready_walks.push_back(w);
      if (ready_walks.size() == 0)
        return 0;
      return walker_step(ready_walks[$urandom_range(0, ready_walks.size() - 1)], request);
    end
    if (choice < 88)
      return walker_begin(request);
    return 0;
  endfunction

  function automatic logic [127:0] random_message();
    request_t known;
    int choice = $urandom_range(0, 99);
    bit batch_allowed = cycle > last_batch_edge + batch_spacing;
    logic [11:0] lpid = lpids[$urandom_range(0, 4)];
    logic [19:0] pid = pids[$urandom_range(0, 3)];
    if (lookup_pool.size() > 0) begin
      known = lookup_pool[$urandom_range(0, lookup_pool.size() - 1)];
      lpid = known.lpid;
      pid = known.pid;
    end
    if (choice < 30 && lookup_pool.size() > 0 && known.op == OP_LOOKUP) begin
      logic [1:0] size = 2'($urandom_range(0, 3));
      return ea_message(RIC_TLB, 1'b1, size, lpid, pid, known.ea[51:0]);
    end
    if (choice < 40 && batch_allowed) begin
      last_batch_edge = cycle;
      return ea_message(2'($urandom_range(1, 2)), 1'b1, 2'($urandom_range(0, 3)), lpid, pid, known.ea[51:0]);
    end
    if (choice < 48 && batch_allowed) begin
      last_batch_edge = cycle;
      return ea_message(2'($urandom_range(0, 2)), 1'b0, 2'($urandom_range(0, 3)), lpid, pid,
                        {4'h0, 8'($urandom_range(0, 3)), $urandom, 8'h0});
    end
    if (choice < 58 && batch_allowed) begin
      last_batch_edge = cycle;
      return process_message(2'($urandom_range(0, 2)), lpid, pid);
    end
    if (choice < 64 && batch_allowed) begin
      last_batch_edge = cycle;
      return partition_message(2'($urandom_range(0, 2)), lpid);
    end
    if (choice < 66)
      return all_message(2'($urandom_range(0, 2)));
    if (choice < 66 + reserved_percent * 2)
      return reserved_message($urandom_range(0, 11));
    return SYNC_MESSAGE;
  endfunction

  function automatic logic [127:0] reserved_message(int kind);
    logic [127:0] message = ea_message(RIC_TLB, 1'b1, 2'd0, lpids[0], pids[0], 52'($urandom));
    case (kind)
      0: message[1:0] = 2'd2;
      1: message[1:0] = 2'd3;
      2: message[9] = 1'b1;
      3: message[15] = 1'b1;
      4: message[48] = 1'b1;
      5: message[63] = 1'b1;
      6: message[116] = 1'b1;
      7: message[127] = 1'b1;
      8: message[5:4] = 2'd3;
      9: begin
        message[3:2] = IS_PROCESS;
        message[6] = 1'b0;
      end
      10: message = SYNC_MESSAGE | (128'h1 << 2);
      default: message = SYNC_MESSAGE | (128'h1 << 127);
    endcase
    return message;
  endfunction

  int snoop_rate = 40;

  always @(negedge clk)
    if (random_snoop && snoop_queue.size() == 0 && $urandom_range(1, snoop_rate) == 1)
      post(random_message());

  // WORKLOAD BOOKKEEPING
  logic [11:0] batch_lpid[$];
  logic [19:0] batch_pid[$];
  int batch_of[string];

  function automatic string process_key(logic [11:0] lpid, logic [19:0] pid);
    return $sformatf("%h_%h", lpid, pid);
  endfunction


  // Lookups issued in the workload, kept by number so that the sweep order can be checked afterwards.
  request_t issued_lookup[int];

  function automatic bit lookup_targets(int number, output request_t request, output int position);
    cache_entry target = null;
    if (!issued_lookup.exists(number))
      return 0;
    request = issued_lookup[number];
    if (!batch_of.exists(process_key(request.lpid, request.pid)))
      return 0;
    case (request.op)
      OP_LOOKUP: begin
        int hits = 0;
        for (int b = 0; b < BANKS; b++)
          if (model_had(request, 2'(b))) begin
            hits++;
            position = tlb_set(request.ea, 2'(b));
          end
        return hits == 1;
      end
      OP_PWC_LOOKUP: begin
        position = pwc_set(request.ea, request.size);
        return 1;
      end
      OP_PRC_LOOKUP: begin
        position = request.pid[7:0];
        return 1;
      end
      default:
        return 0;
    endcase
  endfunction

  // Entries of the workload are filled once and never replaced, so the tag alone says which bank held it.
  bit workload_tags[string];

  function automatic bit model_had(request_t request, logic [1:0] bank);
    return workload_tags.exists($sformatf("%0d_%h", bank, tlb_tag(request.ea, request.lpid, request.pid, bank)));
  endfunction

  always @(posedge clk)
    if (test_name == "workload" && core_req_valid && core_req_ready && !in_reset_window(cycle)) begin
      issued_lookup[core_current_number] = core_current;
      if (core_current.op == OP_FILL)
        workload_tags[$sformatf("%0d_%h", core_current.size, tlb_tag(core_current.ea, core_current.lpid,
                                                                     core_current.pid, core_current.size))] = 1;
    end

  // TEST SEQUENCES
  // Kept in a class so that each task is compiled once instead of at every call site.
  class test_sequences;

    // APB MASTER
    task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                                input logic [3:0] strobe, output logic [31:0] read_data, output logic error,
                                output int first_edge, output int last_edge, input bit immediate = 0);
      int waited = 0;
      if (!immediate)
        @(negedge pclk);
      apb_psel_drive = 1;
      apb_penable_drive = 0;
      apb_pwrite_drive = write;
      apb_paddr_drive = address;
      apb_pwdata_drive = data;
      apb_pstrb_drive = write ? strobe : 4'h0;
      apb_pprot_drive = 3'($urandom);
      first_edge = cycle;
      @(negedge pclk);
      apb_penable_drive = 1;
      forever begin
        @(posedge pclk);
        if (apb_pready === 1'b1)
          break;
        waited++;
        if (waited == 500) begin
          fail($sformatf("APB access to %h not completed after 500 pclk cycles", address));
          break;
        end
      end
      read_data = apb_prdata;
      error = apb_pslverr;
      last_edge = cycle;
      @(negedge pclk);
      apb_psel_drive = 0;
      apb_penable_drive = 0;
    endtask

    function automatic int acks_before(int at_edge);
      int count = 0;
      foreach (acks_since_reset[i])
        if (acks_since_reset[i] <= at_edge)
          count++;
      return count;
    endfunction

    function automatic void check_read(logic [11:0] address, logic [31:0] data, logic error, int first_edge,
                                       int last_edge);
      logic [31:0] value;
      logic [31:0] known;
      logic [3:0] flags;
      logic [3:0] flags_known;
      bit listed = address[11:2] <= 10'd5;
      if (error !== !listed)
        fail($sformatf("read of %h answered with pslverr %b", address, error));
      case (address[11:2])
        10'd0:
          if (data !== ID_VALUE)
            fail($sformatf("ID read %h", data));
        10'd1:
          if (model.lookup_enable != UNCERTAIN && model.fill_enable != UNCERTAIN &&
              data !== {30'h0, model.fill_enable == PRESENT, model.lookup_enable == PRESENT})
            fail($sformatf("CONTROL read %h, expected fill enable %0d lookup enable %0d", data,
                           model.fill_enable == PRESENT, model.lookup_enable == PRESENT));
        10'd2: begin
          model.status_expectation(first_edge, last_edge, value, known);
          if (data[31:3] !== 0 || ((data ^ value) & known) != 0)
            fail($sformatf("ERROR_STATUS read %h, expected %h over bits %h", data, value, known));
        end
        10'd3:
          if (model.snoop_capture(first_edge, value) && data !== value)
            fail($sformatf("ERROR_SNOOP read %h, expected %h", data, value));
        10'd4: begin
          model.splinter_expectation(first_edge, flags, flags_known);
          if (data[31:4] !== 0 || ((data[3:0] ^ flags) & flags_known) != 0)
            fail($sformatf("SPLINTER read %h, expected %h over bits %h", data, flags, flags_known));
        end
        10'd5:
          if (data < acks_before(first_edge - 2) || data > acks_before(last_edge))
            fail($sformatf("SYNC_COUNT read %0d, acknowledges seen %0d to %0d", data, acks_before(first_edge - 2),
                           acks_before(last_edge)));
        default:
          if (data !== 0)
            fail($sformatf("read of unlisted address %h returned %h", address, data));
      endcase
    endfunction

    task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
      logic error;
      int first_edge;
      int last_edge;
      apb_transfer(0, address, 0, 0, data, error, first_edge, last_edge);
      check_read(address, data, error, first_edge, last_edge);
    endtask

    task automatic apb_check(input logic [11:0] address);
      logic [31:0] data;
      apb_read(address, data);
    endtask

    task automatic apb_expect(input logic [11:0] address, input logic [31:0] value);
      logic [31:0] data;
      apb_read(address, data);
      if (data !== value)
        fail($sformatf("register %h read %h, expected %h", address, data, value));
    endtask

    task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hf);
      logic [31:0] unused;
      logic error;
      int first_edge;
      int last_edge;
      bit writable = address[11:2] == 10'd1 || address[11:2] == 10'd2;
      if (address[11:2] == 10'd1 && strobe[0]) begin
        model.lookup_enable = UNCERTAIN;
        model.fill_enable = UNCERTAIN;
      end
      apb_transfer(1, address, data, strobe, unused, error, first_edge, last_edge);
      if (error !== !writable)
        fail($sformatf("write of %h to %h answered with pslverr %b", data, address, error));
      if (address[11:2] == 10'd1 && strobe[0]) begin
        model.lookup_enable = data[0] ? PRESENT : ABSENT;
        model.fill_enable = data[1] ? PRESENT : ABSENT;
      end
      if (address[11:2] == 10'd2 && strobe[0])
        model.status_cleared(data[2:0], first_edge, last_edge);
    endtask

    // SEQUENCING HELPERS
    function void note(string text);
      $display("cycle %0d: %s", cycle, text);
    endfunction

    task automatic cycles(int count);
      repeat (count) @(posedge clk);
    endtask

    task automatic wait_accepted(int number);
      while (!accepted_edge.exists(number))
        @(posedge clk);
    endtask

    task automatic wait_response(int number);
      while (!response_seen.exists(number))
        @(posedge clk);
    endtask

    task automatic issue(request_t request, output int number);
      number = send(request);
      wait_accepted(number);
    endtask

    task automatic drain();
      while (core_queue.size() > 0 || core_active || model.expected.size() > 0)
        @(posedge clk);
    endtask

    task automatic snoop_drain();
      while (snoop_queue.size() > 0 || snoop_active)
        @(posedge clk);
    endtask

    task automatic sync_wait();
      int target;
      snoop_drain();
      post(SYNC_MESSAGE);
      snoop_drain();
      @(posedge clk);
      target = model.syncs_arrived;
      while (model.syncs_acked < target)
        @(posedge clk);
    endtask

    task automatic start_walk(int walk, logic [63:0] ea, logic [11:0] lpid, logic [19:0] pid);
      int number;
      issue(start_request(walk, ea, lpid, pid), number);
    endtask

    task automatic retire_walk(int walk);
      int number;
      issue(retire_request(walk), number);
    endtask

    task automatic expect_result(int number, bit hit, bit dropped, string what);
      wait_response(number);
      if (response_seen[number].hit !== hit || response_seen[number].dropped !== dropped)
        fail($sformatf("%s: response hit %b dropped %b, expected hit %b dropped %b (transfer at edge %0d)", what,
                       response_seen[number].hit, response_seen[number].dropped, hit, dropped, accepted_edge[number]));
    endtask

    task automatic expect_lookup(request_t request, bit hit, string what);
      int number;
      number = send(request);
      expect_result(number, hit, 1'b0, what);
    endtask

    // Looks up every entry that the model holds, so that a present entry must hit and an uncertain one is
    // settled by the answer.
    function automatic request_t probe_for(cache_entry entry);
      logic [63:0] ea;
      int shift;
      case (entry.kind)
        KIND_TLB: begin
          shift = page_shift(2'(entry.bank));
          ea = (64'(entry.row[63:32]) << (shift + 8)) | (64'(entry.set) << shift);
          return lookup_request(noisy(ea[51:0]), entry.row[31:20], entry.row[19:0]);
        end
        KIND_PWC: begin
          shift = level_shift(2'(entry.bank));
          if (entry.row[63])
            ea = (64'(entry.row[19:0]) << (shift + 37)) | (64'(entry.row[62:32]) << (shift + 6)) |
                 (64'(entry.set) << shift);
          else
            ea = (64'(entry.row[62:32]) << (shift + 6)) | (64'(entry.set) << shift);
          return pwc_lookup_request(ea, entry.row[31:20], entry.row[19:0], 2'(entry.bank), entry.row[63]);
        end
        KIND_PRT:
          return prt_lookup_request(entry.lpid);
        default:
          return prc_lookup_request(entry.lpid, entry.pid);
      endcase
    endfunction

    task automatic probe_all(bit uncertain_only, bit wait_done = 1);
      int queued = 0;
      foreach (model.tlb[b, s, w])
        if (model.tlb[b][s][w] != null && model.tlb[b][s][w].presence != ABSENT &&
            (!uncertain_only || model.tlb[b][s][w].presence == UNCERTAIN)) begin
          void'(send(probe_for(model.tlb[b][s][w])));
          queued++;
        end
      foreach (model.pwc[b, s, w])
        if (model.pwc[b][s][w] != null && model.pwc[b][s][w].presence != ABSENT &&
            (!uncertain_only || model.pwc[b][s][w].presence == UNCERTAIN))
          void'(send(probe_for(model.pwc[b][s][w])));
      foreach (model.prt[s, w])
        if (model.prt[s][w] != null && model.prt[s][w].presence != ABSENT &&
            (!uncertain_only || model.prt[s][w].presence == UNCERTAIN))
          void'(send(probe_for(model.prt[s][w])));
      foreach (model.prc[i])
        if (model.prc[i] != null && model.prc[i].presence != ABSENT &&
            (!uncertain_only || model.prc[i].presence == UNCERTAIN))
          void'(send(probe_for(model.prc[i])));
      foreach (model.shadow[i])
        if (model.shadow[i].presence == UNCERTAIN)
          void'(send(probe_for(model.shadow[i])));
      if (wait_done)
        drain();
    endtask

    // RESETS
    function automatic void drive_resets(logic nest, logic apb);
      rst_n_drive = nest;
      presetn_drive = apb;
      -> reset_drive_changed;
    endfunction

    task automatic nest_reset(real fall_after_edge_ns, int hold_cycles, real rise_after_edge_ns);
      @(posedge clk);
      #(fall_after_edge_ns);
      drive_resets(0, presetn_drive);
      repeat (hold_cycles) @(posedge clk);
      #(rise_after_edge_ns);
      drive_resets(1, presetn_drive);
      repeat (4) @(posedge clk);
    endtask

    task automatic power_on();
      drive_resets(0, 0);
      repeat (60) @(posedge clk);
      #(period_ns * 0.3);
      drive_resets(1, presetn_drive);
      @(negedge pclk);
      drive_resets(rst_n_drive, 1);
      repeat (8) @(posedge clk);
      repeat (4) @(posedge pclk);
    endtask

    // END OF RUN
    // Every walk is retired and a final sync acknowledged, after which the model is exact: every entry it holds
    // must hit, and every uncertain one is settled by its answer.
    task automatic quiesce();
      background_lookups = 0;
      random_core = 0;
      random_snoop = 0;
      drain();
      for (int w = 0; w < WALKS; w++)
        if (model.walks[w].live)
          retire_walk(w);
      drain();
      sync_wait();
    endtask

    task automatic settle();
      quiesce();
      probe_all(0);
      drain();
    endtask

    task automatic finish();
      settle();
      cycles(20);
      $display("summary: %0d requests, %0d hits, %0d misses, %0d fills, %0d dropped, %0d syncs acknowledged, %0d uncertain entries",
               request_count, model.count_hits, model.count_misses, model.count_fills, model.count_drops,
               model.count_acks, model.uncertain_count());
      if (model.errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL");
      $finish;
    endtask

    // POPULATION
    // One walk per process fills two TLB entries in each bank, the three guest page-walk cache levels and the
    // process-table entry. Addresses spread over sets through the page number.
    task automatic populate(int walk, logic [11:0] lpid, logic [19:0] pid, int spread, int per_bank = 2);
      logic [63:0] ea;
      int number;
      bit certain;
      ea = {12'h0, 20'h00007, 32'(spread) << 12};
      start_walk(walk, ea, lpid, pid);
      for (int b = 0; b < BANKS; b++)
        for (int k = 0; k < per_bank; k++) begin
          logic [63:0] page = ea ^ (64'(k * 37 + spread * 5 + 1) << page_shift(2'(b)));
          void'(model.tlb_fill_way(2'(b), tlb_set(page, 2'(b)), certain));
          if (!certain)
            continue;
          issue(tlb_fill_request(walk, page, lpid, pid, 2'(b), 2'(b)), number);
          remember(lookup_request(page, lpid, pid));
        end
      for (int level = 0; level < 3; level++) begin
        logic [63:0] page = ea ^ (64'(spread) << level_shift(2'(level)));
        void'(model.pwc_fill_way(2'(level), pwc_set(page, 2'(level)), certain));
        if (!certain)
          continue;
        issue(pwc_fill_request(walk, page, lpid, pid, 2'(level), 1'b0), number);
        remember(pwc_lookup_request(page, lpid, pid, 2'(level), 1'b0));
      end
      issue(prc_fill_request(walk, lpid, pid), number);
      remember(prc_lookup_request(lpid, pid));
      retire_walk(walk);
      drain();
    endtask

    // LATENCY
    task automatic test_latency();
      int number;
      int latency;
      start_walk(0, 64'h0000_0000_0040_1000, 12'h003, 20'h00009);
      void'(send(tlb_fill_request(0, 64'h0000_0000_0040_1000, 12'h003, 20'h00009, SIZE_4K, SIZE_4K)));
      void'(send(prt_fill_request(0, 12'h003)));
      void'(send(prc_fill_request(0, 12'h003, 20'h00009)));
      void'(send(pwc_fill_request(0, 64'h0000_0000_0040_1000, 12'h003, 20'h00009, 2'd1, 1'b0)));
      retire_walk(0);
      drain();
      cycles(10);
      number = send(lookup_request(64'h0000_0000_0040_1abc, 12'h003, 20'h00009));
      expect_result(number, 1'b1, 1'b0, "uncontended hit");
      latency = response_edge[number] - 1 - accepted_edge[number];
      $display("FIGURE hit_latency_cycles %0d", latency);
      expect_lookup(prt_lookup_request(12'h003), 1'b1, "partition-table cache hit");
      expect_lookup(prc_lookup_request(12'h003, 20'h00009), 1'b1, "process-table cache hit");
      expect_lookup(pwc_lookup_request(64'h0000_0000_0040_1000, 12'h003, 20'h00009, 2'd1, 1'b0), 1'b1,
                    "page-walk cache hit");
      expect_lookup(lookup_request(64'h0000_0000_0040_2000, 12'h003, 20'h00009), 1'b0, "neighbouring page");

      post(all_message(RIC_ALL));
      sync_wait();
      test_capacity();
      test_replacement();
    endtask

    // CAPACITY
    // Every way of every cache is filled, and everything is looked up again after each kind of batch. The lower
    // ways of all sets are filled first, so that a fill that also sets another set's valid bit misplaces a
    // later fill there. Every set keeps an entry that no batch names (processes 8 and 9) in a way that the
    // batches clear in other sets.
    request_t capacity_probes[$];

    function automatic logic [11:0] capacity_lpid(int process);
      return 12'(((process + 1) << 6) | (process * 9 % 64));
    endfunction

    function automatic logic [19:0] capacity_pid(int process);
      return 20'(32'h30000 | (process << 12) | (process * 23 + 5));
    endfunction

    function automatic int capacity_process(int set, int way, int ways);
      if (way == (ways - set % ways) % ways)
        return 8 + set / ways % 2;
      return (set / ways + way) % 8;
    endfunction

    function automatic logic [63:0] capacity_ea(int bank, int set, int way);
      logic [31:0] patterns[4] = '{32'h0, 32'hffff_ffff, 32'haaaa_aaaa, 32'h5555_5555};
      logic [51:0] ea = 52'(patterns[way]) << tag_low(bank);
      ea[51:48] = 4'(bank + 1);
      ea[page_low(bank) +: 8] = 8'(set);
      return {12'h0, ea};
    endfunction

    function automatic logic [63:0] capacity_table_ea(int level, int row, int way);
      int shift = level_shift(2'(level));
      logic [55:0] address = (way == 0 ? 56'h0 : ~56'h0) << (shift + 6);
      address[shift +: 6] = 6'(row);
      if (level < 3)
        address[55:52] = 4'h0;
      return {8'h0, address};
    endfunction

    function automatic logic [11:0] capacity_table_lpid(int set, int way);
      logic [5:0] tag = 6'(17 + set % 13);
      for (int process = 0; process < 10; process++)
        if (process * 9 % 64 == set)
          tag = 6'(process + 1);
      return {way == 0 ? tag : tag + 6'd32, 6'(set)};
    endfunction

    // The fill and a lookup of it in the next free slot
    task automatic fill_and_probe(request_t fill, request_t probe);
      void'(send(fill));
      void'(send(probe));
      capacity_probes.push_back(probe);
    endtask

    task automatic probe_capacity();
      foreach (capacity_probes[i])
        void'(send(capacity_probes[i]));
      drain();
    endtask

    task automatic capacity_batch(logic [127:0] messages[$]);
      post(process_message(RIC_TLB, 12'h7ff, 20'h0));
      snoop_drain();
      cycles(20);
      foreach (messages[i])
        post(messages[i]);
      sync_wait();
      probe_capacity();
    endtask

    function automatic request_t capacity_prc(int index, output request_t probe);
      logic [11:0] lpid = capacity_lpid(index % 10);
      logic [19:0] pid = {12'(index * 7 + 1), 8'(index)};
      for (int process = 0; process < 10; process++)
        if (capacity_pid(process) % 256 == index) begin
          lpid = capacity_lpid(process);
          pid = capacity_pid(process);
        end
      probe = prc_lookup_request(lpid, pid);
      return prc_fill_request(10, lpid, pid);
    endfunction

    task automatic test_capacity();
      logic [127:0] messages[$];
      request_t probe;
      note("every way of every cache filled and looked up");
      for (int process = 0; process < 10; process++)
        start_walk(process, 64'(process) << 30, capacity_lpid(process), capacity_pid(process));
      start_walk(10, 64'h0, 12'h001, 20'h00001);

      for (int half = 0; half < 2; half++) begin
        for (int bank = 0; bank < BANKS; bank++)
          for (int set = 0; set < SETS; set++)
            for (int way = 2 * half; way < 2 * half + 2; way++) begin
              int process = capacity_process(set, way, WAYS);
              logic [63:0] ea = capacity_ea(bank, set, way);
              fill_and_probe(tlb_fill_request(process, ea, capacity_lpid(process), capacity_pid(process), 2'(bank),
                                              2'(bank)),
                             lookup_request(noisy(ea[51:0] | 52'($urandom_range(0, (1 << page_low(bank)) - 1))),
                                            capacity_lpid(process), capacity_pid(process)));
            end
        for (int level = 0; level < BANKS; level++)
          for (int row = 0; row < PWC_SETS; row++) begin
            int process = capacity_process(row + level, half, PWC_WAYS);
            logic host = level == 3;
            logic [63:0] ea = capacity_table_ea(level, row, half);
            fill_and_probe(pwc_fill_request(process, ea, capacity_lpid(process), capacity_pid(process), 2'(level),
                                            host),
                           pwc_lookup_request(ea, capacity_lpid(process), host ? 20'($urandom) : capacity_pid(process),
                                              2'(level), host));
          end
        for (int set = 0; set < PRT_SETS; set++)
          fill_and_probe(prt_fill_request(10, capacity_table_lpid(set, half)),
                         prt_lookup_request(capacity_table_lpid(set, half)));
      end
      for (int index = 0; index < PRC_ENTRIES; index++)
        fill_and_probe(capacity_prc(index, probe), probe);
      drain();
      for (int walk = 0; walk <= 10; walk++)
        retire_walk(walk);

      note("page-walk cache invalidations of eight processes");
      for (int process = 0; process < 8; process++)
        messages.push_back(process_message(RIC_PWC, capacity_lpid(process), capacity_pid(process)));
      capacity_batch(messages);

      note("TLB invalidations of eight processes");
      messages.delete();
      for (int process = 0; process < 8; process++)
        messages.push_back(process_message(RIC_TLB, capacity_lpid(process), capacity_pid(process)));
      capacity_batch(messages);

      note("invalidations of every cache for four processes and four partitions, in turn");
      messages.delete();
      for (int process = 0; process < 8; process++)
        messages.push_back(process % 2 == 0 ? process_message(RIC_ALL, capacity_lpid(process), capacity_pid(process))
                                            : partition_message(RIC_ALL, capacity_lpid(process)));
      capacity_batch(messages);

      // The way lost in each set follows the parity of the set number, so sets one bit apart lose different ways.
      note("partition-table batches that clear one way of every set");
      for (int set = 0; set < PRT_SETS; set++)
        post(partition_message(RIC_ALL, capacity_table_lpid(set, $countones(set) % 2)));
      sync_wait();
      probe_capacity();

      note("all-scope invalidation of every cache, then the process-table cache filled downwards");
      post(all_message(RIC_ALL));
      sync_wait();
      probe_capacity();
      start_walk(10, 64'h0, 12'h001, 20'h00001);
      for (int index = PRC_ENTRIES - 1; index >= 0; index--)
        fill_and_probe(capacity_prc(index, probe), probe);
      retire_walk(10);
      drain();
    endtask

    // REPLACEMENT FROM RESET
    // The TLB counters and the page-walk cache bits start at 0, and no earlier fill of this run found a full
    // set, so the ways that the replacement fills evict are known exactly. The last fills of each set are
    // spaced by other requests, so that a counter or bit that moves without a fill is seen.
    function automatic logic [63:0] replacement_ea(int bank, int k);
      return (64'(k + 1) << tag_low(bank)) | (64'h5a << page_low(bank));
    endfunction

    function automatic logic [63:0] replacement_table_ea(int level, int k);
      int shift = level_shift(2'(level));
      return (64'(k + 1) << (shift + 6)) | (64'h15 << shift);
    endfunction

    task automatic test_replacement();
      int first;
      int second;
      note("replacement in a full set of every bank and a full row of every page-walk cache level");
      start_walk(0, 64'h0, 12'h0c3, 20'h00077);
      for (int bank = 0; bank < BANKS; bank++) begin
        for (int k = 0; k < 6; k++)
          void'(send(tlb_fill_request(0, replacement_ea(bank, k), 12'h0c3, 20'h00077, 2'(bank), 2'(bank))));
        drain();
        for (int k = 0; k < 6; k++)
          expect_lookup(lookup_request(replacement_ea(bank, k), 12'h0c3, 20'h00077), k >= 2,
                        $sformatf("fill %0d of six into one set of bank %0d", k, bank));
        first = send(tlb_fill_request(0, replacement_ea(bank, 6), 12'h0c3, 20'h00077, 2'(bank), 2'(bank)));
        void'(send(prc_lookup_request(12'h0c3, 20'h00077)));
        second = send(tlb_fill_request(0, replacement_ea(bank, 7), 12'h0c3, 20'h00077, 2'(bank), 2'(bank)));
        drain();
        if (accepted_edge[second] - accepted_edge[first] != 2)
          fail($sformatf("spaced TLB fills issued %0d cycles apart, expected 2",
                         accepted_edge[second] - accepted_edge[first]));
        for (int k = 0; k < 8; k++)
          expect_lookup(lookup_request(replacement_ea(bank, k), 12'h0c3, 20'h00077), k >= 4,
                        $sformatf("fill %0d of eight into one set of bank %0d", k, bank));
      end
      for (int level = 0; level < BANKS; level++) begin
        logic host = level == 3;
        for (int k = 0; k < 4; k++)
          void'(send(pwc_fill_request(0, replacement_table_ea(level, k), 12'h0c3, 20'h00077, 2'(level), host)));
        drain();
        for (int k = 0; k < 4; k++)
          expect_lookup(pwc_lookup_request(replacement_table_ea(level, k), 12'h0c3, 20'h00077, 2'(level), host), k >= 2,
                        $sformatf("fill %0d of four into one page-walk cache row of level %0d", k, level));
        first = send(pwc_fill_request(0, replacement_table_ea(level, 4), 12'h0c3, 20'h00077, 2'(level), host));
        void'(send(prc_lookup_request(12'h0c3, 20'h00077)));
        second = send(pwc_fill_request(0, replacement_table_ea(level, 5), 12'h0c3, 20'h00077, 2'(level), host));
        drain();
        if (accepted_edge[second] - accepted_edge[first] != 3)
          fail($sformatf("spaced page-walk cache fills issued %0d cycles apart, expected 3",
                         accepted_edge[second] - accepted_edge[first]));
        for (int k = 0; k < 6; k++)
          expect_lookup(pwc_lookup_request(replacement_table_ea(level, k), 12'h0c3, 20'h00077, 2'(level), host), k >= 4,
                        $sformatf("fill %0d of six into one page-walk cache row of level %0d", k, level));
      end
      retire_walk(0);
    endtask

    // THROUGHPUT
    // In the measured window only EA invalidations at page sizes without splinters are posted, so each one takes
    // exactly one issue slot and every low core_req_ready is one of them. The last phase offers page-walk and
    // partition-table cache fills in every cycle, which must still leave the internal operations a slot.
    task automatic test_throughput();
      int window = 2400;
      int start_core;
      int start_snoop;
      int operations;
      int posted = 0;
      int slots_before;
      bit measured = 0;
      bit filling = 1;
      int sync_edge;
      int slots_given;
      int bound = 3 * (SETS + 1) + BATCH_DEPTH + 32;
      logic [63:0] target = 64'h0000_0000_0060_0000;
      for (int p = 0; p < 6; p++)
        populate(p, lpids[p % 5], pids[p % 4], p + 1, 3);
      drain();
      sync_wait();
      background_lookups = 1;
      cycles(20);
      internal_slots.delete();
      fork
        begin
          while (!measured) begin
            request_t known = lookup_pool[$urandom_range(0, lookup_pool.size() - 1)];
            if (snoop_queue.size() < 2) begin
              if (known.op == OP_LOOKUP)
                post(ea_message(RIC_TLB, 1'b1, 2'($urandom_range(0, 3)), known.lpid, known.pid, known.ea[51:0]));
              else
                post(ea_message(RIC_TLB, 1'b1, 2'($urandom_range(0, 3)), lpids[$urandom_range(0, 4)],
                                pids[$urandom_range(0, 3)], random_page()));
              posted++;
            end
            @(negedge clk);
          end
        end
        begin
          cycles(300);
          start_core = core_transfers;
          start_snoop = snoop_transfers;
          cycles(window);
          operations = core_transfers - start_core + snoop_transfers - start_snoop;
          measured = 1;
        end
      join
      snoop_drain();
      sync_wait();
      slots_before = internal_slots.size();
      if (slots_before != posted)
        fail($sformatf("%0d internal issue slots for %0d EA invalidations", slots_before, posted));
      $display("throughput: %0d operations accepted in %0d cycles (%0d lookups, %0d invalidations)", operations,
               window, core_transfers - start_core, operations - (core_transfers - start_core));
      $display("FIGURE issue_pct %0d", (operations * 100 + window / 2) / window);

      note("page-walk and partition-table cache fills in every cycle across a batch, an EA invalidation and a sync");
      background_lookups = 0;
      drain();
      start_walk(0, target, 12'h003, 20'h00009);
      void'(send(tlb_fill_request(0, target, 12'h003, 20'h00009, SIZE_4K, SIZE_4K)));
      void'(send(pwc_fill_request(0, target, 12'h003, 20'h00009, 2'd0, 1'b0)));
      retire_walk(0);
      expect_lookup(lookup_request(target, 12'h003, 20'h00009), 1'b1, "TLB entry before the invalidations");
      expect_lookup(pwc_lookup_request(target, 12'h003, 20'h00009, 2'd0, 1'b0), 1'b1,
                    "page-walk cache entry before the invalidations");
      start_walk(0, 64'h0000_0000_0040_1000, 12'h001, 20'h00009);
      cycles(10);

      // Each fill is followed by its empty slot and then one internal slot, so the 256 sweep reads and the EA
      // invalidation take 3 x 257 cycles here, against 512 for a sweep beside lookups. The acknowledge bound adds
      // BATCH_DEPTH for the batch load and 32 for the queue, edge 5 of the last read and the acknowledge.
      fork
        begin
          int row_index = 0;
          bit pwc_next = 1;
          while (filling) begin
            while (core_queue.size() < 2) begin
              if (pwc_next) begin
                logic [1:0] level;
                logic [63:0] address;
                bit certain;

                // host entries only go to rows with way 0 free, so the model knows the way of every fill
                do begin
                  level = 2'(row_index % BANKS);
                  address = (64'h5 << (level_shift(level) + 6)) | (64'(row_index / BANKS) << level_shift(level));
                  row_index++;
                end while (model.pwc_fill_way(level, pwc_set(address, level), certain) != 0);
                void'(send(pwc_fill_request(0, address, 12'h000, 20'h00009, level, 1'b1)));
              end else
                void'(send(prt_fill_request(0, 12'h001)));
              pwc_next = !pwc_next;
            end
            @(negedge clk);
          end
        end
        begin
          cycles(20);
          internal_slots.delete();
          post(process_message(RIC_PWC, 12'h003, 20'h00009));
          post(ea_message(RIC_TLB, 1'b1, SIZE_4K, 12'h003, 20'h00009, target[51:0]));
          post(SYNC_MESSAGE);
          snoop_drain();
          @(posedge clk);
          sync_edge = snoop_arrivals[$];
          while (model.syncs_acked < model.syncs_arrived && cycle <= sync_edge + bound)
            @(posedge clk);
          slots_given = internal_slots.size();
          filling = 0;
        end
      join
      if (model.syncs_acked < model.syncs_arrived || ack_edges[$] > sync_edge + bound)
        fail($sformatf("sync at edge %0d not acknowledged within %0d cycles of back-to-back fills (%0d internal slots)",
                       sync_edge, bound, slots_given));
      else begin
        $display("fills across a sync: acknowledged %0d cycles after the sync arrived, bound %0d",
                 ack_edges[$] - sync_edge, bound);
        if (slots_given != SETS + 1)
          fail($sformatf("%0d internal slots for a batch and an EA invalidation under back-to-back fills, expected %0d",
                         slots_given, SETS + 1));
      end
      while (model.syncs_acked < model.syncs_arrived)
        @(posedge clk);
      drain();
      expect_lookup(lookup_request(target, 12'h003, 20'h00009), 1'b0, "TLB entry after the EA invalidation");
      expect_lookup(pwc_lookup_request(target, 12'h003, 20'h00009, 2'd0, 1'b0), 1'b0,
                    "page-walk cache entry after the process-scoped invalidation");
      retire_walk(0);
    endtask

    // WORKLOAD
    // Back-to-back process-scoped batches with a lookup offered every cycle. Every low core_req_ready is then a
    // sweep read, in set order, so each lookup of a swept entry must hit exactly when it was issued before the
    // read of its set.
    task automatic test_workload();
      int batches = 3;
      int first_arrival;
      int lookups_checked = 0;
      int reads;
      int processes = 1 + 2 * BATCH_DEPTH;
      int number_first;
      int number_last;
      for (int p = 0; p < processes + 4; p++) begin
        logic [11:0] lpid = lpids[p % 5];
        logic [19:0] pid = 20'h01000 + 20'(p * 7);
        populate(p % WALKS, lpid, pid, p + 1);
        if (p < processes) begin
          batch_lpid.push_back(lpid);
          batch_pid.push_back(pid);
          batch_of[process_key(lpid, pid)] = p == 0 ? 0 : (p <= BATCH_DEPTH ? 1 : 2);
        end
      end
      drain();
      sync_wait();
      background_lookups = 1;
      cycles(40);
      number_first = request_count;
      internal_slots.delete();

      note("first batch alone, the next two while it sweeps");
      post(process_message(RIC_ALL, batch_lpid[0], batch_pid[0]));
      snoop_drain();
      first_arrival = snoop_arrivals[$];
      while (internal_slots.size() < 4)
        @(posedge clk);
      for (int p = 1; p < processes; p++)
        post(process_message(RIC_ALL, batch_lpid[p], batch_pid[p]));
      post(SYNC_MESSAGE);
      snoop_drain();
      @(posedge clk);
      while (model.syncs_acked < model.syncs_arrived)
        @(posedge clk);
      number_last = request_count;
      background_lookups = 0;
      drain();

      reads = internal_slots.size();
      if (reads != batches * SETS)
        fail($sformatf("%0d sweep reads for %0d back-to-back batches, expected %0d", reads, batches, batches * SETS));
      else begin
        for (int i = 1; i < reads; i++)
          if (internal_slots[i] - internal_slots[i - 1] != 2)
            fail($sformatf("sweep read %0d issued %0d cycles after the previous one", i,
                           internal_slots[i] - internal_slots[i - 1]));
        $display("single batch: %0d cycles from its first queue entry to its last valid-bit clear",
                 internal_slots[SETS - 1] + 5 - first_arrival);
        $display("FIGURE sweep_cycles %0d", (internal_slots[(batches - 1) * SETS] - internal_slots[0] + batches - 2) /
                                            (batches - 1));

        note("sweep order against every lookup of a swept entry");
        for (int n = number_first; n < number_last; n++) begin
          request_t request;
          int position;
          int batch;
          int read_edge;
          bit expected_hit;
          if (!response_seen.exists(n) || !lookup_targets(n, request, position))
            continue;
          batch = batch_of[process_key(request.lpid, request.pid)];
          read_edge = internal_slots[batch * SETS + position];
          expected_hit = accepted_edge[n] < read_edge;
          lookups_checked++;
          if (response_seen[n].hit !== expected_hit)
            fail($sformatf("lookup at edge %0d of a batch %0d entry read at edge %0d answered hit %b", accepted_edge[n],
                           batch, read_edge, response_seen[n].hit));
        end
        $display("sweep order: %0d lookups of swept entries checked against the read of their set", lookups_checked);
      end
    endtask

    // NEST RESET
    task automatic test_nest_reset();
      logic [31:0] data;
      int number;
      for (int p = 0; p < 4; p++)
        populate(p, lpids[p], pids[p], p + 1);
      start_walk(5, 64'h0000_0000_0080_0000, 12'h003, 20'h00009);
      void'(send(tlb_fill_request(5, 64'h0000_0000_0080_0000, 12'h003, 20'h00009, SIZE_4K, SIZE_2M)));
      void'(send(reserved_request()));
      drain();
      sync_wait();
      apb_write(REG_CONTROL, 32'h1);
      apb_check(REG_ERROR_STATUS);
      apb_check(REG_SPLINTER);
      apb_check(REG_SYNC_COUNT);

      note("reset in mid traffic, with an APB access waiting across it");
      random_core = 1;
      random_snoop = 1;
      cycles(400);
      fork
        nest_reset(0.3 * period_ns, 60, period_ns - 0.005);
        begin
          @(negedge rst_n);
          random_core = 0;
          random_snoop = 0;
        end
        begin
          logic error;
          int first_edge;
          int last_edge;
          cycles(8);
          apb_transfer(0, REG_CONTROL, 0, 0, data, error, first_edge, last_edge);
          if (last_edge <= reset_rise)
            fail("APB access completed while the nest domain was in reset");
          if (data !== 32'h3 || error !== 1'b0)
            fail($sformatf("CONTROL read %h pslverr %b across the nest reset, expected 3", data, error));
        end
      join
      quiesce();

      note("the block comes back empty");
      apb_expect(REG_CONTROL, 32'h3);
      apb_check(REG_ERROR_STATUS);
      apb_check(REG_ERROR_SNOOP);
      apb_check(REG_SPLINTER);
      apb_check(REG_SYNC_COUNT);
      apb_expect(REG_ID, ID_VALUE);
      foreach (lookup_pool[i])
        void'(send(lookup_pool[i]));
      drain();
      number = send(tlb_fill_request(5, 64'h0000_0000_0080_0000, 12'h003, 20'h00009, SIZE_4K, SIZE_4K));
      expect_result(number, 1'b0, 1'b1, "fill of a walk started before the nest reset");

      note("ID reads with the nest reset falling at every point of the access");
      for (int offset = 0; offset < 48; offset += 3)
        apb_read_across_nest_reset(real'(offset));

      note("nest reset pulses of one to three cycles in mid traffic");
      random_core = 1;
      random_snoop = 1;
      for (int hold = 1; hold <= 3; hold++) begin
        cycles(150);
        nest_reset(0.3 * period_ns, hold, 0.3 * period_ns);
      end
      cycles(100);
      quiesce();

      note("access in the first cycle after release, with the release just before and just after an edge");
      nest_first_cycle(period_ns - 0.005);
      nest_first_cycle(0.005);
      random_core = 1;
      random_snoop = 1;
      cycles(300);
    endtask

    // The read waits out the reset wherever it falls, and ID has the same value before and after it.
    task automatic apb_read_across_nest_reset(real fall_after_setup_ns);
      logic [31:0] data;
      logic error;
      int first_edge;
      int last_edge;
      fork
        apb_transfer(0, REG_ID, 0, 0, data, error, first_edge, last_edge);
        begin
          @(negedge pclk);
          #(fall_after_setup_ns);
          drive_resets(0, presetn_drive);
          repeat (30) @(posedge clk);
          #(period_ns * 0.5);
          drive_resets(1, presetn_drive);
        end
      join
      if (data !== ID_VALUE || error !== 1'b0)
        fail($sformatf("ID read %h pslverr %b with the nest reset falling %0.1f ns into the access", data, error,
                       fall_after_setup_ns));
      cycles(8);
    endtask

    // Offers a lookup, a walk start and a sync across the release and checks that the first cycle takes them.
    task automatic nest_first_cycle(real rise_after_edge_ns);
      int lookup_number;
      int start_number;
      int fill_number;
      random_core = 0;
      random_snoop = 0;
      fork
        nest_reset(0.6 * period_ns, 12, rise_after_edge_ns);
        begin
          cycles(6);
          lookup_number = send(lookup_request(64'h0000_0000_0040_1000, 12'h003, 20'h00009));
          start_number = send(start_request(3, 64'h0000_0000_0040_1000, 12'h003, 20'h00009));
          post(SYNC_MESSAGE);
        end
      join
      wait_accepted(start_number);
      if (accepted_edge[lookup_number] != reset_rise + 3)
        fail($sformatf("lookup offered across the nest reset accepted at edge %0d, release sampled at edge %0d",
                       accepted_edge[lookup_number], reset_rise));
      if (snoop_arrivals[$] != reset_rise + 3)
        fail($sformatf("sync offered across the nest reset accepted at edge %0d, release sampled at edge %0d",
                       snoop_arrivals[$], reset_rise));
      expect_result(lookup_number, 1'b0, 1'b0, "lookup in the first cycle after the nest reset");
      fill_number = send(tlb_fill_request(3, 64'h0000_0000_0040_1000, 12'h003, 20'h00009, SIZE_4K, SIZE_4K));
      expect_result(fill_number, 1'b0, 1'b0, "fill of a walk started in the first cycle after the nest reset");
      expect_lookup(lookup_request(64'h0000_0000_0040_1000, 12'h003, 20'h00009), 1'b1, "lookup after that fill");
      retire_walk(3);
      while (model.syncs_acked < model.syncs_arrived)
        @(posedge clk);
    endtask

    // APB RESET
    // With in_setup the reset falls with the setup phase, so it reaches the slave while the request is on its
    // way to the nest domain; otherwise it falls in the access phase.
    task automatic apb_reset_pulse(bit during_access, bit write, bit in_setup = 0);
      logic [31:0] data;
      logic error;
      int first_edge;
      int last_edge;
      if (during_access) begin
        @(negedge pclk);
        apb_psel_drive = 1;
        apb_penable_drive = 0;
        apb_pwrite_drive = write;
        apb_paddr_drive = write ? REG_CONTROL : REG_SYNC_COUNT;
        apb_pwdata_drive = 32'h1;
        apb_pstrb_drive = write ? 4'hf : 4'h0;
        if (in_setup)
          drive_resets(rst_n_drive, 0);
        @(negedge pclk);
        apb_penable_drive = 1;
        #(2.3);
      end else
        @(negedge pclk);
      drive_resets(rst_n_drive, 0);
      @(negedge pclk);
      apb_psel_drive = 0;
      apb_penable_drive = 0;
      repeat (12) @(negedge pclk);
      drive_resets(rst_n_drive, 1);
      apb_transfer(0, REG_CONTROL, 0, 0, data, error, first_edge, last_edge, 1'b1);
      check_read(REG_CONTROL, data, error, first_edge, last_edge);
      if (data !== 32'h1)
        fail($sformatf("CONTROL read %h in the first APB cycle after the APB reset, expected 1", data));
    endtask

    task automatic test_apb_reset();
      logic [31:0] status;
      logic [31:0] captured;
      for (int p = 0; p < 4; p++)
        populate(p, lpids[p], pids[p], p + 1);
      start_walk(6, 64'h0000_0000_00c0_0000, 12'h043, 20'h00123);
      void'(send(tlb_fill_request(6, 64'h0000_0000_00c0_0000, 12'h043, 20'h00123, SIZE_64K, SIZE_1G)));
      void'(send(reserved_request()));
      retire_walk(6);
      post(reserved_message(4));
      drain();
      sync_wait();
      apb_write(REG_CONTROL, 32'h1);
      apb_read(REG_ERROR_STATUS, status);
      apb_read(REG_ERROR_SNOOP, captured);
      if (status[2:0] !== 3'b101)
        fail($sformatf("ERROR_STATUS %h before the APB reset, expected bits 0 and 2", status));

      random_core = 1;
      random_snoop = 1;
      cycles(200);
      apb_reset_pulse(1'b0, 1'b0);
      cycles(50);
      apb_reset_pulse(1'b1, 1'b0);
      cycles(50);
      apb_reset_pulse(1'b1, 1'b1);
      cycles(50);
      apb_reset_pulse(1'b1, 1'b0, 1'b1);
      cycles(50);
      apb_reset_pulse(1'b1, 1'b1, 1'b1);
      cycles(100);
      quiesce();

      note("registers kept their values");
      apb_expect(REG_CONTROL, 32'h1);
      apb_read(REG_ERROR_STATUS, status);
      if (status[2:0] !== 3'b101 && status[2:0] !== 3'b111)
        fail($sformatf("ERROR_STATUS %h after the APB resets, expected bits 0 and 2 still set", status));
      apb_expect(REG_ERROR_SNOOP, captured);
      apb_check(REG_SPLINTER);
      apb_check(REG_SYNC_COUNT);
      apb_write(REG_CONTROL, 32'h3);
    endtask

    // ERRORS
    task automatic populate_all_caches(int walk, logic [11:0] lpid, logic [19:0] pid);
      logic [63:0] ea = 64'h0000_0000_4020_3000;
      logic [63:0] real_address = 64'hab5e_0001_2345_6000 ^ (64'(lpid) << 12);
      start_walk(walk, ea, lpid, pid);
      for (int b = 0; b < BANKS; b++) begin
        void'(send(tlb_fill_request(walk, ea, lpid, pid, 2'(b), 2'(b))));
        remember(lookup_request(ea, lpid, pid));
      end
      void'(send(tlb_fill_request(walk, ea ^ 64'h10_0000, lpid, pid, SIZE_4K, SIZE_2M)));
      remember(lookup_request(ea ^ 64'h10_0000, lpid, pid));
      for (int level = 0; level < 3; level++) begin
        void'(send(pwc_fill_request(walk, ea, lpid, pid, 2'(level), 1'b0)));
        remember(pwc_lookup_request(ea, lpid, pid, 2'(level), 1'b0));
      end
      void'(send(pwc_fill_request(walk, real_address, lpid, pid, 2'd3, 1'b1)));
      remember(pwc_lookup_request(real_address, lpid, pid, 2'd3, 1'b1));
      void'(send(prt_fill_request(walk, lpid)));
      remember(prt_lookup_request(lpid));
      void'(send(prc_fill_request(walk, lpid, pid)));
      remember(prc_lookup_request(lpid, pid));
      drain();
      retire_walk(walk);
    endtask

    task automatic test_errors();
      int number;
      request_t request;

      note("register map");
      apb_expect(REG_ID, ID_VALUE);
      apb_expect(REG_CONTROL, 32'h3);
      apb_expect(REG_ERROR_STATUS, 32'h0);
      apb_expect(REG_ERROR_SNOOP, 32'h0);
      apb_expect(REG_SPLINTER, 32'h0);
      apb_expect(REG_SYNC_COUNT, 32'h0);
      apb_check(12'h018);
      apb_check(12'h01c);
      apb_check(12'h100);
      apb_check(12'hffc);
      apb_write(REG_ID, 32'hffff_ffff);
      apb_write(REG_ERROR_SNOOP, 32'hffff_ffff);
      apb_write(REG_SPLINTER, 32'hffff_ffff);
      apb_write(REG_SYNC_COUNT, 32'hffff_ffff);
      apb_write(12'h020, 32'hffff_ffff);
      apb_write(12'hffc, 32'hffff_ffff);
      apb_expect(REG_ID, ID_VALUE);
      apb_expect(REG_SPLINTER, 32'h0);
      apb_expect(REG_SYNC_COUNT, 32'h0);
      apb_expect(REG_ERROR_SNOOP, 32'h0);
      apb_expect(12'h005, 32'h3);
      apb_expect(12'h007, 32'h3);
      apb_write(REG_CONTROL, 32'h0, 4'b1110);
      apb_expect(REG_CONTROL, 32'h3);

      note("lookup and fill enables");
      populate_all_caches(0, 12'h003, 20'h00009);
      apb_write(12'h007, 32'hffff_fffc, 4'b0001);
      apb_expect(REG_CONTROL, 32'h0);
      foreach (lookup_pool[i])
        void'(send(lookup_pool[i]));
      start_walk(1, 64'h0000_0000_0060_0000, 12'h005, 20'h00123);
      number = send(tlb_fill_request(1, 64'h0000_0000_0060_0000, 12'h005, 20'h00123, SIZE_4K, SIZE_4K));
      expect_result(number, 1'b0, 1'b1, "fill with fills disabled");
      expect_lookup(lookup_request(64'h0000_0000_4020_3000, 12'h003, 20'h00009), 1'b0, "lookup with lookups disabled");
      apb_write(REG_CONTROL, 32'h1);
      number = send(tlb_fill_request(1, 64'h0000_0000_0060_0000, 12'h005, 20'h00123, SIZE_4K, SIZE_4K));
      expect_result(number, 1'b0, 1'b1, "fill with only lookups enabled");
      expect_lookup(lookup_request(64'h0000_0000_4020_3000, 12'h003, 20'h00009), 1'b1, "lookup with only lookups enabled");
      apb_write(REG_CONTROL, 32'h2);
      number = send(tlb_fill_request(1, 64'h0000_0000_0060_0000, 12'h005, 20'h00123, SIZE_4K, SIZE_4K));
      expect_result(number, 1'b0, 1'b0, "fill with only fills enabled");
      expect_lookup(lookup_request(64'h0000_0000_0060_0000, 12'h005, 20'h00123), 1'b0, "lookup with only fills enabled");
      apb_write(REG_CONTROL, 32'h3);
      expect_lookup(lookup_request(64'h0000_0000_0060_0000, 12'h005, 20'h00123), 1'b1, "lookup of the enabled fill");

      note("reserved core operations");
      apb_write(REG_ERROR_STATUS, 32'h7);
      apb_expect(REG_ERROR_STATUS, 32'h0);
      for (int op = 10; op < 16; op++) begin
        request = filler_request();
        request.op = 4'(op);
        number = send(request);
        expect_result(number, 1'b0, 1'b1, "reserved operation");
      end
      apb_expect(REG_ERROR_STATUS, 32'h4);
      apb_write(REG_ERROR_STATUS, 32'h4, 4'h0);
      apb_expect(REG_ERROR_STATUS, 32'h4);
      apb_write(REG_ERROR_STATUS, 32'h3);
      apb_expect(REG_ERROR_STATUS, 32'h4);
      apb_write(REG_ERROR_STATUS, 32'h4);
      apb_expect(REG_ERROR_STATUS, 32'h0);
      for (int walk = 12; walk < 16; walk++) begin
        number = send(tlb_fill_request(walk, 64'h0000_0000_0070_0000, 12'h005, 20'h00123, SIZE_4K, SIZE_4K));
        expect_result(number, 1'b0, 1'b1, "fill with walk above 11");
        request = start_request(walk, 64'h0000_0000_0070_0000, 12'h005, 20'h00123);
        number = send(request);
        expect_result(number, 1'b0, 1'b1, "walk start above 11");
        number = send(retire_request(walk));
        expect_result(number, 1'b0, 1'b1, "walk retire above 11");
        number = send(pwc_fill_request(walk, 64'h0000_0000_0070_0000, 12'h005, 20'h00123, 2'd1, 1'b0));
        expect_result(number, 1'b0, 1'b1, "page-walk cache fill with walk above 11");
        number = send(prt_fill_request(walk, 12'h005));
        expect_result(number, 1'b0, 1'b1, "partition-table cache fill with walk above 11");
        number = send(prc_fill_request(walk, 12'h005, 20'h00123));
        expect_result(number, 1'b0, 1'b1, "process-table cache fill with walk above 11");
      end
      note("walk 1 is still live: a reserved retire of walk 13 must not reach it");
      number = send(tlb_fill_request(1, 64'h0000_0000_0070_0000, 12'h005, 20'h00123, SIZE_4K, SIZE_4K));
      expect_result(number, 1'b0, 1'b0, "fill of walk 1 after reserved retires");
      expect_lookup(lookup_request(64'h0000_0000_0070_0000, 12'h005, 20'h00123), 1'b1, "lookup of that fill");
      number = send(pwc_fill_request(1, 64'h0000_0000_0070_0000, 12'h005, 20'h00123, 2'd3, 1'b0));
      expect_result(number, 1'b0, 1'b1, "guest page-walk cache fill at level 3");
      number = send(pwc_lookup_request(64'h0000_0000_0070_0000, 12'h005, 20'h00123, 2'd3, 1'b0));
      expect_result(number, 1'b0, 1'b1, "guest page-walk cache lookup at level 3");
      apb_expect(REG_ERROR_STATUS, 32'h4);

      note("multiple hits");
      number = send(tlb_fill_request(1, 64'h0000_0000_0070_0000, 12'h005, 20'h00123, SIZE_4K, SIZE_4K));
      expect_result(number, 1'b0, 1'b0, "duplicate fill");
      number = send(lookup_request(64'h0000_0000_0070_0000, 12'h005, 20'h00123));
      wait_response(number);
      if (!response_seen[number].multi)
        fail("duplicate TLB entries not reported as a multiple hit");
      number = send(tlb_fill_request(1, 64'h0000_0000_0080_0000, 12'h005, 20'h00123, SIZE_2M, SIZE_2M));
      void'(send(tlb_fill_request(1, 64'h0000_0000_0080_5000, 12'h005, 20'h00123, SIZE_4K, SIZE_4K)));
      number = send(lookup_request(64'h0000_0000_0080_5000, 12'h005, 20'h00123));
      wait_response(number);
      if (!response_seen[number].multi || response_seen[number].entry[85:84] != SIZE_4K)
        fail("4 KB and 2 MB entries for one address not answered as a multiple hit of the 4 KB bank");
      void'(send(pwc_fill_request(1, 64'h0000_0000_0070_0000, 12'h005, 20'h00123, 2'd2, 1'b0)));
      void'(send(pwc_fill_request(1, 64'h0000_0000_0070_0000, 12'h005, 20'h00123, 2'd2, 1'b0)));
      number = send(pwc_lookup_request(64'h0000_0000_0070_0000, 12'h005, 20'h00123, 2'd2, 1'b0));
      wait_response(number);
      if (!response_seen[number].multi)
        fail("both page-walk cache ways matching not reported as a multiple hit");
      for (int b = 1; b < BANKS; b++) begin
        logic [63:0] ea = 64'h0000_0a00_0000_0000 | (64'(b) << 44);
        void'(send(tlb_fill_request(1, ea, 12'h005, 20'h00123, 2'(b), 2'(b))));
        void'(send(tlb_fill_request(1, ea, 12'h005, 20'h00123, 2'(b), 2'(b))));
        number = send(lookup_request(ea, 12'h005, 20'h00123));
        wait_response(number);
        if (!response_seen[number].multi)
          fail($sformatf("duplicate entries in bank %0d not reported as a multiple hit", b));
      end
      for (int level = 0; level < BANKS; level++) begin
        logic host = level == 3;
        logic [63:0] ea = host ? 64'h00ab_0000_0123_4000 : 64'h0000_0000_0070_0000;
        if (level == 2)
          continue;
        void'(send(pwc_fill_request(1, ea, 12'h005, 20'h00123, 2'(level), host)));
        void'(send(pwc_fill_request(1, ea, 12'h005, 20'h00123, 2'(level), host)));
        number = send(pwc_lookup_request(ea, 12'h005, 20'h00123, 2'(level), host));
        wait_response(number);
        if (!response_seen[number].multi)
          fail($sformatf("both ways of a level %0d page-walk cache row matching not reported as a multiple hit",
                         level));
      end
      retire_walk(1);
      drain();
      apb_expect(REG_ERROR_STATUS, 32'h6);
      apb_write(REG_ERROR_STATUS, 32'h6);
      apb_expect(REG_ERROR_STATUS, 32'h0);

      note("reserved snoop encodings, each acted on as an all-scope invalidation of every cache or as a sync");
      for (int kind = 0; kind < 12; kind++) begin
        logic [127:0] message = reserved_message(kind);
        lookup_pool.delete();
        populate_all_caches(2, 12'h0c3, 20'h10009);
        apb_expect(REG_SPLINTER, 32'h1);
        if (kind >= 10) begin
          post(all_message(RIC_ALL));
          post(message);
          snoop_drain();
          @(posedge clk);
          while (model.syncs_acked < model.syncs_arrived)
            @(posedge clk);
        end else begin
          post(message);
          sync_wait();
        end
        foreach (lookup_pool[i])
          void'(send(lookup_pool[i]));
        drain();
        apb_expect(REG_ERROR_STATUS, 32'h1);
        apb_expect(REG_ERROR_SNOOP, message[31:0]);
        apb_check(REG_SPLINTER);
        apb_check(REG_SYNC_COUNT);
        post(reserved_message((kind + 3) % 10));
        sync_wait();
        apb_expect(REG_ERROR_SNOOP, message[31:0]);
        apb_write(REG_ERROR_STATUS, 32'h1);
        apb_expect(REG_ERROR_STATUS, 32'h0);
      end
    endtask

    // RACES
    task automatic test_races();
      int number;
      int slot;
      int lookups[$];
      int arrival;
      int acks;

      note("splintered fills, then an EA invalidation at the guest page size");
      start_walk(0, 64'h0000_0000_4060_0000, 12'h003, 20'h00009);
      for (int k = 0; k < 6; k++)
        void'(send(tlb_fill_request(0, 64'h0000_0000_4060_0000 + 64'(k * 32'h11000), 12'h003, 20'h00009, SIZE_4K,
                                    SIZE_2M)));
      for (int k = 0; k < 3; k++)
        void'(send(tlb_fill_request(0, 64'h0000_0000_4060_0000 + 64'(k * 32'h10000), 12'h003, 20'h00009, SIZE_64K,
                                    SIZE_2M)));
      void'(send(tlb_fill_request(0, 64'h0000_0000_4080_0000, 12'h003, 20'h00009, SIZE_4K, SIZE_4K)));
      void'(send(tlb_fill_request(0, 64'h0000_0000_8000_0000, 12'h003, 20'h00009, SIZE_2M, SIZE_1G)));
      void'(send(tlb_fill_request(0, 64'h0000_0000_8020_0000, 12'h003, 20'h00009, SIZE_2M, SIZE_1G)));
      retire_walk(0);
      drain();
      cycles(10);
      apb_expect(REG_SPLINTER, 32'h7);
      post(ea_message(RIC_TLB, 1'b1, SIZE_2M, 12'h003, 20'h00009, 52'h0_0000_4060_0000));
      post(ea_message(RIC_TLB, 1'b1, SIZE_1G, 12'h003, 20'h00009, 52'h0_0000_8000_0000));
      sync_wait();
      probe_all(0);
      for (int k = 0; k < 6; k++)
        expect_lookup(lookup_request(64'h0000_0000_4060_0000 + 64'(k * 32'h11000), 12'h003, 20'h00009), 1'b0,
                      "splinter of an invalidated 2 MB page");
      expect_lookup(lookup_request(64'h0000_0000_4080_0000, 12'h003, 20'h00009), 1'b1, "4 KB page outside it");
      expect_lookup(lookup_request(64'h0000_0000_8020_0000, 12'h003, 20'h00009), 1'b0,
                    "2 MB splinter of an invalidated 1 GB page");
      apb_expect(REG_SPLINTER, 32'h7);
      post(all_message(RIC_TLB));
      sync_wait();
      apb_expect(REG_SPLINTER, 32'h0);

      note("partition-scoped EA invalidation against combined entries and host page-walk cache entries");
      for (int ric = 0; ric < 3; ric++) begin
        populate_all_caches(1, 12'h005, 20'h00007);
        populate_all_caches(2, 12'h006, 20'h00007);
        post(ea_message(2'(ric), 1'b0, SIZE_4K, 12'h005, 20'h0, 52'h0_0000_8000_0000));
        sync_wait();
        probe_all(0);
        expect_lookup(lookup_request(64'h0000_0000_4020_3000, 12'h005, 20'h00007), ric == 1,
                      "combined entry after a partition-scoped EA invalidation");
        expect_lookup(lookup_request(64'h0000_0000_4020_3000, 12'h006, 20'h00007), 1'b1, "entry of another partition");
        post(all_message(RIC_ALL));
        sync_wait();
      end

      note("EA bits 51:50 set, bits 63:52 ignored");
      start_walk(0, 64'h000c_0000_0000_0000, 12'h043, 20'h00123);
      for (int b = 0; b < BANKS; b++)
        void'(send(tlb_fill_request(0, 64'hfffc_0000_1234_5000, 12'h043, 20'h00123, 2'(b), 2'(b))));
      retire_walk(0);
      drain();
      expect_lookup(lookup_request(64'h000c_0000_1234_5000, 12'h043, 20'h00123), 1'b1, "EA bits 51:50 set");
      expect_lookup(lookup_request(64'h0000_0000_1234_5000, 12'h043, 20'h00123), 1'b0, "EA bits 51:50 clear");
      expect_lookup(lookup_request(64'h0008_0000_1234_5000, 12'h043, 20'h00123), 1'b0, "EA bit 50 clear");
      expect_lookup(lookup_request(64'h0004_0000_1234_5000, 12'h043, 20'h00123), 1'b0, "EA bit 51 clear");
      for (int b = 0; b < BANKS; b++) begin
        post(ea_message(RIC_TLB, 1'b1, 2'(b), 12'h043, 20'h00123, 52'hc_0000_1234_5000));
        sync_wait();
        expect_lookup(lookup_request(64'h5a0c_0000_1234_5000, 12'h043, 20'h00123), b < 3,
                      "EA bits 51:50 after invalidating banks up to this one");
      end

      note("EA invalidations with opposite address and identifier patterns through every queue slot");
      begin
        request_t lookups_done[$];
        logic [127:0] messages[$];
        start_walk(0, 64'h0, 12'h043, 20'h00123);
        start_walk(1, 64'h0, 12'hbbc, 20'hffedc);
        for (int k = 0; k < 32; k++) begin
          int pattern = (k / 8 + k) % 4;
          logic [51:0] ea = pattern[0] ? 52'hf_ffff_fff0_0000 : 52'h0_0000_0010_0000;
          logic [11:0] lpid = pattern[1] ? 12'hbbc : 12'h043;
          logic [19:0] pid = pattern[1] ? 20'hffedc : 20'h00123;
          ea[19:12] = 8'(k);
          void'(send(tlb_fill_request(pattern / 2, noisy(ea), lpid, pid, SIZE_4K, SIZE_4K)));
          lookups_done.push_back(lookup_request(noisy(ea), lpid, pid));
          messages.push_back(ea_message(RIC_TLB, 1'b1, SIZE_4K, lpid, pid, ea));
        end
        retire_walk(0);
        retire_walk(1);
        drain();
        foreach (lookups_done[k])
          expect_lookup(lookups_done[k], 1'b1, "entry before its EA invalidation");
        foreach (messages[k])
          post(messages[k]);
        sync_wait();
        foreach (lookups_done[k])
          expect_lookup(lookups_done[k], 1'b0, "entry after its EA invalidation");
      end

      note("lookups of one entry per bank in every free slot around the sweep read of its set");
      begin
        int sets[BANKS] = '{8'h25, 8'h62, 8'hb5, 8'hda};
        int first;
        int last;
        int near_read = 0;
        request_t targets[$];
        start_walk(0, 64'h0, 12'h0c3, 20'h0beef);
        for (int b = 0; b < BANKS; b++) begin
          logic [63:0] ea = (64'h5 << tag_low(b)) | (64'(sets[b]) << page_low(b));
          void'(send(tlb_fill_request(0, ea, 12'h0c3, 20'h0beef, 2'(b), 2'(b))));
          targets.push_back(lookup_request(ea, 12'h0c3, 20'h0beef));
        end
        retire_walk(0);
        drain();
        cycles(10);
        internal_slots.delete();
        focus_of.delete();
        first = request_count;
        foreach (targets[b]) begin
          focus_sets.push_back(sets[b]);
          focus_lookups.push_back(targets[b]);
        end
        post(process_message(RIC_TLB, 12'h0c3, 20'h0beef));
        sync_wait();
        last = request_count;
        focus_lookups.delete();
        focus_sets.delete();
        drain();
        if (internal_slots.size() != SETS)
          fail($sformatf("%0d sweep reads for one batch, expected %0d", internal_slots.size(), SETS));
        else
          for (int n = first; n < last; n++)
            if (focus_of.exists(n) && response_seen.exists(n)) begin
              int read_edge = internal_slots[sets[focus_of[n]]];
              if (accepted_edge[n] > read_edge - 8 && accepted_edge[n] < read_edge + 8)
                near_read++;
              if (response_seen[n].hit !== (accepted_edge[n] < read_edge))
                fail($sformatf("lookup of the bank %0d entry at edge %0d answered hit %b, its set read at edge %0d",
                               focus_of[n], accepted_edge[n], response_seen[n].hit, read_edge));
            end
        if (near_read < 4 * BANKS)
          fail($sformatf("only %0d lookups fell near the sweep read of their set", near_read));
      end

      note("a masked batch entry only for page sizes above a splintered bank");
      post(all_message(RIC_TLB));
      sync_wait();
      start_walk(0, 64'h0, 12'h005, 20'h00abc);
      void'(send(tlb_fill_request(0, 64'h0000_0000_c020_0000, 12'h005, 20'h00abc, SIZE_2M, SIZE_1G)));
      drain();
      cycles(12);
      apb_expect(REG_SPLINTER, 32'h4);
      splinter_batches(4'b0100);
      void'(send(tlb_fill_request(0, 64'h0000_0000_c030_1000, 12'h005, 20'h00abc, SIZE_4K, SIZE_64K)));
      retire_walk(0);
      drain();
      cycles(12);
      apb_expect(REG_SPLINTER, 32'h5);
      splinter_batches(4'b0101);
      post(all_message(RIC_TLB));
      sync_wait();

      note("fills around an all-scope invalidation in adjacent slots");
      start_walk(4, 64'h0000_0000_0010_0000, 12'h003, 20'h00009);
      begin
        int fills[$];
        fork
          for (int k = 0; k < 24; k++)
            fills.push_back(send(tlb_fill_request(4, 64'h0000_0000_0010_0000 + 64'(k << 12), 12'h003, 20'h00009,
                                                  SIZE_4K, SIZE_4K)));
          begin
            cycles(6);
            post(all_message(RIC_TLB));
            post(SYNC_MESSAGE);
          end
        join
        drain();
        retire_walk(4);
        while (model.syncs_acked < model.syncs_arrived)
          @(posedge clk);
        arrival = snoop_arrivals[$ - 1];
        foreach (fills[k])
          if (accepted_edge[fills[k]] < arrival && response_seen[fills[k]].dropped)
            fail("fill before an all-scope invalidation arrived was dropped");
          else if (accepted_edge[fills[k]] > arrival && !response_seen[fills[k]].dropped)
            fail("fill after an all-scope invalidation arrived was not dropped");
        for (int k = 0; k < 24; k++)
          expect_lookup(lookup_request(64'h0000_0000_0010_0000 + 64'(k << 12), 12'h003, 20'h00009), 1'b0,
                        "fill around an all-scope invalidation");
        start_walk(4, 64'h0000_0000_0010_0000, 12'h003, 20'h00009);
        number = send(tlb_fill_request(4, 64'h0000_0000_0010_0000, 12'h003, 20'h00009, SIZE_4K, SIZE_4K));
        expect_result(number, 1'b0, 1'b0, "fill of a walk started after the all-scope invalidation was acknowledged");
        expect_lookup(lookup_request(64'h0000_0000_0010_0000, 12'h003, 20'h00009), 1'b1, "that fill");
        retire_walk(4);
      end

      note("lookups in every cycle across an EA invalidation: hit exactly when issued before its slot");
      start_walk(0, 64'h0000_0000_0020_0000, 12'h003, 20'h00009);
      void'(send(tlb_fill_request(0, 64'h0000_0000_0020_0000, 12'h003, 20'h00009, SIZE_4K, SIZE_4K)));
      retire_walk(0);
      drain();
      internal_slots.delete();
      lookups.delete();
      fork
        for (int k = 0; k < 30; k++)
          lookups.push_back(send(lookup_request(64'h0000_0000_0020_0000, 12'h003, 20'h00009)));
        begin
          cycles(8);
          post(ea_message(RIC_TLB, 1'b1, SIZE_4K, 12'h003, 20'h00009, 52'h0_0000_0020_0000));
          post(SYNC_MESSAGE);
        end
      join
      drain();
      while (model.syncs_acked < model.syncs_arrived)
        @(posedge clk);
      if (internal_slots.size() != 1)
        fail($sformatf("%0d internal slots for one EA invalidation", internal_slots.size()));
      else begin
        slot = internal_slots[0];
        foreach (lookups[k])
          if (response_seen[lookups[k]].hit !== (accepted_edge[lookups[k]] < slot))
            fail($sformatf("lookup at edge %0d answered hit %b, invalidation issued at edge %0d",
                           accepted_edge[lookups[k]], response_seen[lookups[k]].hit, slot));
        foreach (lookups[k])
          if (accepted_edge[lookups[k]] < slot && ack_edges[$] <= response_edge[lookups[k]])
            fail($sformatf("sync acknowledged at edge %0d, not after the response at edge %0d of a lookup issued before the clear",
                           ack_edges[$], response_edge[lookups[k]]));
      end

      note("walk that read memory, against a TLB-only EA invalidation");
      start_walk(7, 64'h0000_0000_0030_0000, 12'h005, 20'h00123);
      start_walk(8, 64'h0000_0000_0031_0000, 12'h005, 20'h00123);
      post(ea_message(RIC_TLB, 1'b1, SIZE_4K, 12'h005, 20'h00123, 52'h0_0000_0030_0000));
      post(SYNC_MESSAGE);
      snoop_drain();
      acks = model.count_acks;
      number = send(tlb_fill_request(8, 64'h0000_0000_0031_0000, 12'h005, 20'h00123, SIZE_4K, SIZE_4K));
      expect_result(number, 1'b0, 1'b0, "fill of a walk outside the invalidated page");
      retire_walk(8);
      number = send(tlb_fill_request(7, 64'h0000_0000_0030_0000, 12'h005, 20'h00123, SIZE_4K, SIZE_4K));
      expect_result(number, 1'b0, 1'b1, "fill of a walk live when a TLB-only invalidation of its page arrived");
      cycles(300);
      if (model.count_acks != acks)
        fail("sync acknowledged while a covered walk was live");
      retire_walk(7);
      cycles(50);
      if (model.count_acks != acks + 1)
        fail("sync not acknowledged after the covered walk retired");

      note("continuous invalidations with periodic syncs against overlapping marked walks");
      begin
        int longest = 0;
        int arrivals[$];
        int acks_at_start = model.count_acks;
        int acks_while_walking;
        fork
          begin
            for (int k = 0; k < 10; k++) begin
              start_walk(k % 3, 64'h0000_0000_0050_0000, 12'h0c3, 20'habcde);
              cycles(110);
              retire_walk((k + 1) % 3);
            end
            acks_while_walking = model.count_acks - acks_at_start;
            for (int w = 0; w < 3; w++)
              if (model.walks[w].live)
                retire_walk(w);
          end
          for (int k = 0; k < 96; k++) begin
            post(ea_message(RIC_TLB, 1'b1, SIZE_4K, 12'h0c3, 20'habcde, 52'h0_0000_0050_0000));
            if (k % 6 == 5) begin
              post(SYNC_MESSAGE);
              snoop_drain();
              arrivals.push_back(snoop_arrivals[$]);
            end
            cycles(10);
          end
        join
        while (model.syncs_acked < model.syncs_arrived)
          @(posedge clk);
        foreach (arrivals[i]) begin
          int delay = ack_edges[ack_edges.size() - arrivals.size() + i] - arrivals[i];
          if (delay > longest)
            longest = delay;
        end
        $display("continuous invalidations: %0d of %0d syncs acknowledged while marked walks overlapped, longest wait %0d cycles",
                 acks_while_walking, arrivals.size(), longest);
        // A design that waits for every marked walk acknowledges nothing until the walks stop overlapping.
        if (acks_while_walking < 3)
          fail($sformatf("only %0d syncs acknowledged while later invalidations kept marking live walks",
                         acks_while_walking));
      end

      note("partition-table and process-table caches with aliasing identifiers");
      start_walk(9, 64'h0, 12'h003, 20'h00009);
      void'(send(prt_fill_request(9, 12'h003)));
      void'(send(prt_fill_request(9, 12'h043)));
      void'(send(prc_fill_request(9, 12'h003, 20'h00009)));
      drain();
      expect_lookup(prt_lookup_request(12'h003), 1'b1, "partition table 003");
      expect_lookup(prt_lookup_request(12'h043), 1'b1, "partition table 043");
      expect_lookup(prt_lookup_request(12'h083), 1'b0, "aliasing partition table 083");
      void'(send(prt_fill_request(9, 12'h003)));
      drain();
      number = send(prt_lookup_request(12'h003));
      wait_response(number);
      if (response_seen[number].multi)
        fail("refill of a held LPID reported as a multiple hit");
      expect_lookup(prt_lookup_request(12'h043), 1'b1, "partition table 043 after refill of 003");
      expect_lookup(prc_lookup_request(12'h003, 20'h10009), 1'b0, "aliasing process table pid 10009");
      expect_lookup(prc_lookup_request(12'h043, 20'h00009), 1'b0, "aliasing process table lpid 043");
      void'(send(prc_fill_request(9, 12'h003, 20'h10009)));
      drain();
      expect_lookup(prc_lookup_request(12'h003, 20'h00009), 1'b0, "process table entry replaced by its alias");
      retire_walk(9);
      post(partition_message(RIC_ALL, 12'h043));
      sync_wait();
      expect_lookup(prt_lookup_request(12'h003), 1'b1, "partition table 003 after invalidating 043");
      expect_lookup(prt_lookup_request(12'h043), 1'b0, "partition table 043 after its invalidation");
      expect_lookup(prc_lookup_request(12'h003, 20'h10009), 1'b1, "process table after invalidating 043");

      note("partition-table replacement: two fills of new LPIDs into a full set evict both old ways");
      start_walk(9, 64'h0, 12'h003, 20'h00009);
      void'(send(prt_fill_request(9, 12'h043)));
      drain();
      expect_lookup(prt_lookup_request(12'h003), 1'b1, "partition table 003 in a full set");
      expect_lookup(prt_lookup_request(12'h043), 1'b1, "partition table 043 in a full set");
      void'(send(prt_fill_request(9, 12'h083)));
      void'(send(prt_fill_request(9, 12'h0c3)));
      retire_walk(9);
      drain();
      expect_lookup(prt_lookup_request(12'h083), 1'b1, "first replacement fill");
      expect_lookup(prt_lookup_request(12'h0c3), 1'b1, "second replacement fill");
      expect_lookup(prt_lookup_request(12'h003), 1'b0, "partition table 003 after two replacements");
      expect_lookup(prt_lookup_request(12'h043), 1'b0, "partition table 043 after two replacements");

      note("full staging batch: one batch alone, then BATCH_DEPTH + 2 entries");
      for (int p = 0; p < BATCH_DEPTH + 3; p++)
        populate(p % WALKS, lpids[p % 5], 20'h02000 + 20'(p), p + 1, 1);
      drain();
      sync_wait();
      background_lookups = 1;
      cycles(10);
      internal_slots.delete();
      post(process_message(RIC_TLB, lpids[0], 20'h02000));
      while (internal_slots.size() < 4)
        @(posedge clk);
      for (int p = 1; p < BATCH_DEPTH + 3; p++)
        post(process_message(RIC_TLB, lpids[p % 5], 20'h02000 + 20'(p)));
      post(SYNC_MESSAGE);
      snoop_drain();
      @(posedge clk);
      while (model.syncs_acked < model.syncs_arrived)
        @(posedge clk);
      background_lookups = 0;
      drain();
      if (internal_slots.size() != 3 * SETS)
        fail($sformatf("%0d sweep reads for a single, a full and a partial batch, expected %0d", internal_slots.size(),
                       3 * SETS));
      probe_all(0);
    endtask

    // One EA invalidation of each page size, counted in internal slots with a lookup offered in every cycle.
    // The first wait comes before the loop, because a write to a module variable that is followed only by a
    // loop that waits and then by a second write is dropped by Verilator.
    task automatic splinter_batches(logic [3:0] flags);
      background_lookups = 1;
      cycles(4);
      for (int size = 0; size < BANKS; size++) begin
        logic [3:0] smaller = 4'((1 << size) - 1);
        int expected = 1 + ((flags & smaller) != 0 ? SETS : 0);
        internal_slots.delete();
        post(ea_message(RIC_TLB, 1'b1, 2'(size), 12'h005, 20'h00abc, 52'h0_0000_c020_0000));
        sync_wait();
        cycles(8);
        if (internal_slots.size() != expected)
          fail($sformatf("%0d internal slots for an EA invalidation of size %0d with splinter flags %b, expected %0d",
                         internal_slots.size(), size, flags, expected));
      end
      background_lookups = 0;
      drain();
    endtask

    // WALKS
    task automatic test_walks();
      int number;
      int acks;
      int reads;
      logic [63:0] ea;

      note("a walk started in the middle of a sweep fills a set that was already swept");
      for (int p = 0; p < 3; p++)
        populate(p, 12'h003, 20'h00009 + 20'(p), p + 1);
      drain();
      sync_wait();
      background_lookups = 1;
      cycles(10);
      internal_slots.delete();
      post(process_message(RIC_ALL, 12'h003, 20'h00009));
      post(SYNC_MESSAGE);
      snoop_drain();
      acks = model.count_acks;
      while (internal_slots.size() < 100)
        @(posedge clk);
      start_walk(10, 64'h0000_0000_0000_5000, 12'h003, 20'h00009);
      reads = internal_slots.size();
      number = send(tlb_fill_request(10, 64'h0000_0000_0000_5000, 12'h003, 20'h00009, SIZE_4K, SIZE_4K));
      expect_result(number, 1'b0, 1'b1, "fill of a walk started in the middle of a sweep");
      if (tlb_set(64'h5000, SIZE_4K) >= reads)
        fail("the fill did not target a set that was already swept");
      number = send(pwc_fill_request(10, 64'h0000_0000_0000_5000, 12'h003, 20'h00009, 2'd2, 1'b0));
      expect_result(number, 1'b0, 1'b1, "page-walk cache fill of that walk");
      while (internal_slots.size() < SETS)
        @(posedge clk);
      cycles(50);
      if (model.count_acks != acks)
        fail("sync acknowledged while a walk started during the sweep was live");
      background_lookups = 0;
      retire_walk(10);
      cycles(60);
      if (model.count_acks != acks + 1)
        fail("sync not acknowledged after the walk started during the sweep retired");
      drain();

      note("read-merge fills keep the other way of the row");
      start_walk(1, 64'h0000_0000_0000_0000, 12'h005, 20'h00001);
      start_walk(2, 64'h0000_0000_0000_0000, 12'h006, 20'h00002);
      ea = 64'h0000_0000_0060_0000;
      void'(send(pwc_fill_request(1, ea, 12'h005, 20'h00001, 2'd2, 1'b0)));
      void'(send(pwc_fill_request(2, ea, 12'h006, 20'h00002, 2'd2, 1'b0)));
      void'(send(prt_fill_request(1, 12'h005)));
      void'(send(prt_fill_request(2, 12'h045)));
      drain();
      expect_lookup(pwc_lookup_request(ea, 12'h005, 20'h00001, 2'd2, 1'b0), 1'b1,
                    "page-walk cache way 0 after a way 1 fill");
      expect_lookup(prt_lookup_request(12'h005), 1'b1, "partition table way 0 after a way 1 fill");
      retire_walk(1);
      post(partition_message(RIC_ALL, 12'h005));
      sync_wait();
      start_walk(1, ea, 12'h085, 20'h00003);
      void'(send(pwc_fill_request(1, ea, 12'h085, 20'h00003, 2'd2, 1'b0)));
      void'(send(prt_fill_request(1, 12'h085)));
      void'(send(pwc_lookup_request(ea, 12'h006, 20'h00002, 2'd2, 1'b0)));
      drain();
      expect_lookup(pwc_lookup_request(ea, 12'h006, 20'h00002, 2'd2, 1'b0), 1'b1,
                    "page-walk cache way 1 after a way 0 fill");
      expect_lookup(pwc_lookup_request(ea, 12'h085, 20'h00003, 2'd2, 1'b0), 1'b1, "the way 0 fill");
      expect_lookup(prt_lookup_request(12'h045), 1'b1, "partition table way 1 after a way 0 fill");
      expect_lookup(prt_lookup_request(12'h085), 1'b1, "partition table way 0 fill");
      retire_walk(1);
      retire_walk(2);

      note("nest reset released close to a clock edge");
      random_core = 1;
      random_snoop = 1;
      cycles(200);
      nest_first_cycle(period_ns - 0.004);
      nest_first_cycle(0.004);

      note("guest EA-scoped invalidations of all caches and of the page-walk cache only");
      for (int ric = 1; ric < 3; ric++) begin
        populate_all_caches(3, 12'h0c3, 20'h00044);
        populate_all_caches(4, 12'h0c3, 20'h00055);
        post(ea_message(2'(ric), 1'b1, SIZE_4K, 12'h0c3, 20'h00044, 52'h0_0000_4020_3000));
        sync_wait();
        for (int level = 0; level < 3; level++) begin
          expect_lookup(pwc_lookup_request(64'h0000_0000_4020_3000, 12'h0c3, 20'h00044, 2'(level), 1'b0), 1'b0,
                        "guest page-walk cache entry of the invalidated process");
          expect_lookup(pwc_lookup_request(64'h0000_0000_4020_3000, 12'h0c3, 20'h00055, 2'(level), 1'b0), 1'b1,
                        "guest page-walk cache entry of another process");
        end
        expect_lookup(prc_lookup_request(12'h0c3, 20'h00044), ric == 1, "process table after a guest EA invalidation");
        probe_all(0);
        post(all_message(RIC_ALL));
        sync_wait();
      end

      note("a walk live when a partition-scoped EA invalidation for its partition arrives");
      start_walk(3, 64'h0000_0000_0000_1000, 12'h003, 20'h00009);
      post(ea_message(RIC_TLB, 1'b0, SIZE_4K, 12'h003, 20'h0, 52'h0_0000_8000_0000));
      post(SYNC_MESSAGE);
      snoop_drain();
      acks = model.count_acks;
      cycles(700);
      number = send(tlb_fill_request(3, 64'h0000_0000_0000_1000, 12'h003, 20'h00009, SIZE_4K, SIZE_4K));
      expect_result(number, 1'b0, 1'b1, "fill of a walk covered by a partition-scoped EA invalidation");
      number = send(prc_fill_request(3, 12'h003, 20'h00009));
      expect_result(number, 1'b0, 1'b1, "process-table fill of that walk");
      cycles(100);
      if (model.count_acks != acks)
        fail("sync acknowledged while a walk of the invalidated partition was live");
      retire_walk(3);
      cycles(60);
      if (model.count_acks != acks + 1)
        fail("sync not acknowledged after the walk of the invalidated partition retired");

      note("walk starts against EA invalidations held in the queue behind a waiting sync");
      begin
        logic [51:0] page_ea = 52'h0_0007_5b6d_e000;
        start_walk(11, 64'h0000_0000_0330_0000, 12'h0c3, 20'h00321);
        post(ea_message(RIC_TLB, 1'b1, SIZE_4K, 12'h0c3, 20'h00321, 52'h0_0000_0330_0000));
        post(SYNC_MESSAGE);
        post(SYNC_MESSAGE);
        for (int size = 0; size < BANKS; size++)
          post(ea_message(RIC_TLB, 1'b1, 2'(size), 12'h043 + 12'(size), 20'h00456, page_ea));
        snoop_drain();
        cycles(20);
        for (int size = 0; size < BANKS; size++) begin
          logic [63:0] inner_ea = {12'h0, page_ea ^ 52'((64'h1 << page_shift(2'(size))) - 64'h3f1)};
          logic [63:0] outer_ea = {12'h0, page_ea ^ (52'h1 << page_shift(2'(size)))};
          start_walk(2 * size, inner_ea, 12'h043 + 12'(size), 20'h00456);
          start_walk(2 * size + 1, outer_ea, 12'h043 + 12'(size), 20'h00456);
          number = send(tlb_fill_request(2 * size, inner_ea, 12'h043 + 12'(size), 20'h00456, SIZE_4K, SIZE_4K));
          expect_result(number, 1'b0, 1'b1, $sformatf("fill of a walk started inside a queued invalidation of size %0d",
                                                      size));
          number = send(tlb_fill_request(2 * size + 1, outer_ea, 12'h043 + 12'(size), 20'h00456, SIZE_4K, SIZE_4K));
          expect_result(number, 1'b0, 1'b0, $sformatf("fill of a walk started outside a queued invalidation of size %0d",
                                                      size));
        end
        for (int walk = 0; walk < 2 * BANKS; walk++)
          retire_walk(walk);
        retire_walk(11);
        while (model.syncs_acked < model.syncs_arrived)
          @(posedge clk);
      end

      note("a walk that starts at the edge at which a covering invalidation arrives");
      begin
        int start_number;
        drain();
        snoop_drain();
        @(posedge clk);
        start_number = send(start_request(6, 64'h0000_0000_0440_2000, 12'h005, 20'h00654));
        post(ea_message(RIC_TLB, 1'b1, SIZE_4K, 12'h005, 20'h00654, 52'h0_0000_0440_2000));
        wait_accepted(start_number);
        snoop_drain();
        if (accepted_edge[start_number] != snoop_arrivals[$])
          fail($sformatf("walk start at edge %0d and invalidation at edge %0d did not meet", accepted_edge[start_number],
                         snoop_arrivals[$]));
        number = send(tlb_fill_request(6, 64'h0000_0000_0440_2000, 12'h005, 20'h00654, SIZE_4K, SIZE_4K));
        expect_result(number, 1'b0, 1'b1, "fill of a walk started with the arrival of a covering invalidation");
        post(SYNC_MESSAGE);
        retire_walk(6);
        while (model.syncs_acked < model.syncs_arrived)
          @(posedge clk);
      end

      note("restart clears the mark, a retired walk fills nothing, twelve walks at once");
      start_walk(3, 64'h0000_0000_0000_1000, 12'h003, 20'h00009);
      number = send(tlb_fill_request(3, 64'h0000_0000_0000_1000, 12'h003, 20'h00009, SIZE_4K, SIZE_4K));
      expect_result(number, 1'b0, 1'b0, "fill after the walk restarted");
      retire_walk(3);
      number = send(tlb_fill_request(3, 64'h0000_0000_0000_2000, 12'h003, 20'h00009, SIZE_4K, SIZE_4K));
      expect_result(number, 1'b0, 1'b1, "fill of a retired walk");
      for (int w = 0; w < WALKS; w++)
        start_walk(w, 64'h0000_0000_0100_0000 + 64'(w << 21), 12'h005, 20'h00100 + 20'(w));
      post(process_message(RIC_TLB, 12'h005, 20'h00105));
      post(SYNC_MESSAGE);
      snoop_drain();
      for (int w = 0; w < WALKS; w++) begin
        number = send(tlb_fill_request(w, 64'h0000_0000_0100_0000 + 64'(w << 21), 12'h005, 20'h00100 + 20'(w),
                                       SIZE_2M, SIZE_2M));
        expect_result(number, 1'b0, w == 5, "fill of one of twelve live walks");
      end
      for (int w = 0; w < WALKS; w++)
        retire_walk(w);
      while (model.syncs_acked < model.syncs_arrived)
        @(posedge clk);

      note("replacement in a full TLB set and a full page-walk cache row");
      begin
        int evicted[$];
        int hits;
        start_walk(0, 64'h0, 12'h0c3, 20'h00077);
        for (int k = 0; k < 6; k++)
          void'(send(tlb_fill_request(0, 64'h0000_0000_0a00_7000 + 64'(k << 20), 12'h0c3, 20'h00077, SIZE_4K,
                                      SIZE_4K)));
        for (int k = 0; k < 3; k++)
          void'(send(pwc_fill_request(0, 64'h0000_0000_0000_0000 + 64'(k << 45), 12'h0c3, 20'h00077, 2'd0, 1'b0)));
        retire_walk(0);
        drain();
        for (int k = 0; k < 6; k++) begin
          number = send(lookup_request(64'h0000_0000_0a00_7000 + 64'(k << 20), 12'h0c3, 20'h00077));
          wait_response(number);
          if (!response_seen[number].hit)
            evicted.push_back(k);
        end
        if (evicted.size() != 2 || evicted[1] > 3 || ((evicted[1] - evicted[0]) != 1 && (evicted[1] - evicted[0]) != 3))
          fail($sformatf("after six fills of one set, entries %p were evicted; expected two consecutive ways", evicted));
        hits = 0;
        for (int k = 0; k < 3; k++) begin
          number = send(pwc_lookup_request(64'h0000_0000_0000_0000 + 64'(k << 45), 12'h0c3, 20'h00077, 2'd0, 1'b0));
          wait_response(number);
          hits += response_seen[number].hit;
        end
        if (hits != 2)
          fail($sformatf("%0d of three page-walk cache fills of one row hit, expected 2", hits));
      end
    endtask

    // RANDOM
    task automatic test_random();
      int length = 7000;
      random_core = 1;
      random_snoop = 1;
      snoop_rate = 60 + seed % 3 * 30;
      batch_spacing = 600 + seed % 2 * 400;
      fork
        begin
          cycles(length);
          random_core = 0;
          random_snoop = 0;
        end
        begin
          while (random_core) begin
            cycles($urandom_range(100, 400));
            case ($urandom_range(0, 9))
              0: apb_write(REG_ERROR_STATUS, 32'h7);
              1: apb_check(12'h018 + 12'($urandom_range(0, 1000)) * 4);
              2: if (seed % 2 == 1) begin
                apb_write(REG_CONTROL, 32'($urandom_range(0, 3)));
                cycles(150);
                apb_write(REG_CONTROL, 32'h3);
              end
              default: apb_check(12'($urandom_range(0, 5)) * 4);
            endcase
            if (model.nothing_pending() && $urandom_range(0, 3) == 0)
              probe_all(1, 0);
          end
        end
      join
    endtask

  endclass

  test_sequences run = new;

  // RUN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    case (test_name)
      "workload": limit_cycles = 9000;
      "latency": limit_cycles = 60000;
      "throughput": limit_cycles = 9000;
      "errors": limit_cycles = 30000;
      "races": limit_cycles = 20000;
      "walks": limit_cycles = 14000;
      default: limit_cycles = 16000;
    endcase
    run.power_on();
    case (test_name)
      "workload": run.test_workload();
      "latency": run.test_latency();
      "throughput": run.test_throughput();
      "nest_reset": run.test_nest_reset();
      "apb_reset": run.test_apb_reset();
      "errors": run.test_errors();
      "races": run.test_races();
      "walks": run.test_walks();
      "random": run.test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    run.finish();
  end

endmodule
