package tlb_reference;

  import sibuyan_pkg::*;

  // PRESENCE, CLEAR RELATIONS AND CACHE KINDS
  typedef enum logic [1:0] {ABSENT, PRESENT, UNCERTAIN} presence_t;
  typedef enum logic [1:0] {UNTOUCHED, MAY_CLEAR, MUST_CLEAR} relation_t;
  typedef enum logic [1:0] {KIND_TLB, KIND_PWC, KIND_PRT, KIND_PRC} cache_kind_t;

  localparam int NEVER = 32'h7fff_ffff;

  // CORE PORT TRANSFERS
  typedef struct packed {
    logic [3:0] op;
    logic [3:0] walk;
    logic [63:0] ea;
    logic [11:0] lpid;
    logic [19:0] pid;
    logic [1:0] size;
    logic host;
    logic [127:0] entry;
  } request_t;

  typedef struct packed {
    logic [3:0] op;
    logic [3:0] walk;
    logic hit;
    logic [127:0] entry;
    logic dropped;
    logic multi;
  } response_t;

  // ADDRESS FORMS
  function automatic int page_shift(input logic [1:0] size);
    case (size)
      2'd0: return 12;
      2'd1: return 16;
      2'd2: return 21;
      default: return 30;
    endcase
  endfunction

  function automatic int level_shift(input logic [1:0] level);
    return 39 - 9 * int'(level);
  endfunction

  function automatic logic [7:0] tlb_set(input logic [63:0] ea, input logic [1:0] bank);
    logic [51:0] address = ea[51:0];
    return 8'(address >> page_shift(bank));
  endfunction

  function automatic logic [63:0] tlb_tag(input logic [63:0] ea, input logic [11:0] lpid, input logic [19:0] pid,
                                          input logic [1:0] bank);
    logic [51:0] address = ea[51:0];
    logic [31:0] page = 32'(address >> (page_shift(bank) + 8));
    return {page, lpid, pid};
  endfunction

  function automatic logic [5:0] pwc_set(input logic [63:0] ea, input logic [1:0] level);
    logic [55:0] address = ea[55:0];
    return 6'(address >> level_shift(level));
  endfunction

  // Host entries use bits 55:0 of the guest real address.
  function automatic logic [63:0] pwc_tag(input logic [63:0] ea, input logic [11:0] lpid, input logic [19:0] pid,
                                          input logic [1:0] level, input logic host);
    int shift = level_shift(level);
    logic [51:0] effective = ea[51:0];
    logic [55:0] real_address = ea[55:0];
    if (!host)
      return {1'b0, 31'(effective >> (shift + 6)), lpid, pid};
    return {1'b1, 31'(real_address >> (shift + 6)), lpid, 20'(real_address >> (shift + 37))};
  endfunction

  // Row tag bits of a smaller bank that lie at or above the page size of an EA invalidation
  function automatic logic [63:0] splinter_mask(input logic [1:0] bank, input logic [1:0] size);
    logic [63:0] mask = 64'h0000_0000_ffff_ffff;
    for (int k = 0; k < 32; k++)
      if (page_shift(bank) + 8 + k >= page_shift(size))
        mask[32 + k] = 1'b1;
    return mask;
  endfunction

  function automatic bit is_fill(input logic [3:0] op);
    return op == OP_FILL || op == OP_PWC_FILL || op == OP_PRT_FILL || op == OP_PRC_FILL;
  endfunction

  function automatic bit is_lookup(input logic [3:0] op);
    return op == OP_LOOKUP || op == OP_PWC_LOOKUP || op == OP_PRT_LOOKUP || op == OP_PRC_LOOKUP;
  endfunction

  function automatic bit is_reserved(input request_t request);
    if (request.op > OP_WALK_RETIRE)
      return 1;
    if ((is_fill(request.op) || request.op == OP_WALK_START || request.op == OP_WALK_RETIRE) && request.walk >= WALKS)
      return 1;
    if ((request.op == OP_PWC_LOOKUP || request.op == OP_PWC_FILL) && request.size == 2'd3 && !request.host)
      return 1;
    return 0;
  endfunction

  // BENCH ENTRY FORMAT
  // Fill entries carry the table version that their walk read, so that a stale translation can be recognized
  // in any later hit. The version is the number of invalidations that had arrived before the walk started.
  function automatic logic [63:0] tlb_entry(input logic [1:0] guest_size, input logic [63:0] ea,
                                            input logic [1:0] size, input int version, input logic [3:0] serial);
    return {guest_size, ea[51:12], size, 16'(version), serial};
  endfunction

  function automatic logic [63:0] pwc_entry(input logic [63:0] walk_ea, input logic [1:0] level, input logic host,
                                            input int version, input logic [3:0] serial);
    return {walk_ea[51:12], serial, 16'(version), level, host, 1'b1};
  endfunction

  function automatic logic [127:0] table_entry(input logic [63:0] walk_ea, input logic [11:0] lpid,
                                               input logic [19:0] pid, input int version, input logic [3:0] serial,
                                               input logic [35:0] filler);
    return {walk_ea[51:12], lpid, pid, 16'(version), serial, filler};
  endfunction

  // ENTRY OF ONE CACHE WAY
  class cache_entry;
    cache_kind_t kind;
    int bank;
    int set;
    int way;
    logic [127:0] row;             // TLB and page-walk cache row, table cache data
    logic [11:0] lpid;             // table cache tags
    logic [19:0] pid;
    presence_t presence;
    bit drop_pending;
    bit dropped;
    bit race;                      // filled while an invalidation that may clear it was pending
    int fill_edge;
    int displaced_edge;
    int number;
    bit previous_known;
    logic [127:0] previous_row;
    logic [11:0] previous_lpid;
    logic [19:0] previous_pid;
    cache_entry displaced;
  endclass

  // INVALIDATION OR SYNC MESSAGE
  class invalidation;
    logic [127:0] message;
    bit sync;
    bit reserved;
    bit all_scope;
    logic [1:0] scope;
    logic [1:0] ric;
    bit prs;
    logic [1:0] size;
    logic [11:0] lpid;
    logic [19:0] pid;
    logic [51:0] ea;
    bit [3:0] caches;              // TLB, page-walk cache, partition table, process table
    int index;
    int sync_index;
    int arrival_edge;
    int ack_edge;
    presence_t splinter[BANKS];
    bit batch;
    bit batch_known;
  endclass

  // WALK TRACKER ENTRY
  typedef struct {
    int sync_index;
    int marked_edge;
    bit definite;
  } mark_t;

  class walk_record;
    bit live;
    logic [63:0] ea;
    logic [11:0] lpid;
    logic [19:0] pid;
    int start_edge;
    int version;
    mark_t marks[$];
  endclass

  // LOOKUP CANDIDATE AND EXPECTED RESPONSE
  class candidate;
    cache_entry entry;
    cache_entry behind;            // undecided fill that displaced it
    int priority_rank;             // -1 when the way is not known
    invalidation relevant[$];
  endclass

  class expectation;
    int number;
    int issue_edge;
    request_t request;
    bit reserved;
    presence_t enable;
    candidate candidates[$];
    int drop;                      // 0 kept, 1 dropped, 2 either
    cache_entry written;
    int splinter_bank;
    bit control_known;
    walk_record walk;
    int walk_version;
    string drop_reason;
  endclass

  // ERROR STATUS EVENT
  typedef struct {
    int first;
    int last;
    int bit_index;
    logic [31:0] message;
    int index;
  } status_event_t;

  // REFERENCE MODEL
  class tlb_model;
    int edge_now;
    int errors;

    cache_entry tlb[BANKS][SETS][WAYS];
    cache_entry pwc[BANKS][PWC_SETS][PWC_WAYS];
    cache_entry prt[PRT_SETS][2];
    cache_entry prc[PRC_ENTRIES];
    cache_entry shadow[$];
    cache_entry recent[$];
    bit lost_tlb[BANKS][SETS];
    bit lost_pwc[BANKS][PWC_SETS];
    bit lost_prt[PRT_SETS];
    logic [1:0] replacement[BANKS];

    invalidation pending[$];
    invalidation history[$];
    int invalidations_arrived;
    int syncs_arrived;
    int syncs_acked;
    int sync_arrival[$];
    int oldest_sync_wait;

    walk_record walks[WALKS];

    presence_t splinter[BANKS];
    int splinter_edge[BANKS];        // since when the flag has held its state
    int splinter_last_set[BANKS];    // latest fill that may have set it

    presence_t lookup_enable;
    presence_t fill_enable;

    expectation expected[$];

    status_event_t status_events[$];
    int status_clear_first[3];
    int status_clear_last[3];
    int reset_edge;

    int count_hits;
    int count_misses;
    int count_drops;
    int count_fills;
    int count_acks;

    function new();
      foreach (walks[w])
        walks[w] = new;
      reset(0);
    endfunction

    function void failure(string text);
      errors++;
      $display("BENCH FAIL cycle %0d: %s", edge_now, text);
      $error("%s", text);
    endfunction

    // NEST RESET
    function void reset(int at_edge);
      foreach (tlb[b, s, w])
        tlb[b][s][w] = null;
      foreach (pwc[b, s, w])
        pwc[b][s][w] = null;
      foreach (prt[s, w])
        prt[s][w] = null;
      foreach (prc[i])
        prc[i] = null;
      foreach (lost_tlb[b, s])
        lost_tlb[b][s] = 0;
      foreach (lost_pwc[b, s])
        lost_pwc[b][s] = 0;
      foreach (lost_prt[s])
        lost_prt[s] = 0;
      shadow.delete();
      recent.delete();
      foreach (replacement[b])
        replacement[b] = 0;
      pending.delete();
      history.delete();
      syncs_arrived = 0;
      syncs_acked = 0;
      sync_arrival.delete();
      oldest_sync_wait = 0;
      foreach (walks[w]) begin
        walk_record walk = walks[w];
        walk.live = 0;
        walk.marks.delete();
      end
      foreach (splinter[b]) begin
        splinter[b] = ABSENT;
        splinter_edge[b] = -NEVER;
        splinter_last_set[b] = -NEVER;
      end
      lookup_enable = PRESENT;
      fill_enable = PRESENT;
      expected.delete();
      status_events.delete();
      foreach (status_clear_first[i]) begin
        status_clear_first[i] = at_edge;
        status_clear_last[i] = at_edge;
      end
      reset_edge = at_edge;
    endfunction

    // SNOOP DECODE
    function invalidation decode(logic [127:0] message);
      invalidation decoded = new;
      logic [1:0] kind = message[1:0];
      decoded.message = message;
      decoded.scope = message[3:2];
      decoded.ric = message[5:4];
      decoded.prs = message[6];
      decoded.size = message[8:7];
      decoded.lpid = message[27:16];
      decoded.pid = message[47:28];
      decoded.ea = message[115:64];
      decoded.sync = kind == SNP_SYNC;
      if (decoded.sync)
        decoded.reserved = message[127:2] != 0;
      else
        decoded.reserved = kind != SNP_INVALIDATE || message[15:9] != 0 || message[63:48] != 0 ||
                           message[127:116] != 0 || decoded.ric == 2'd3 || (decoded.scope == IS_PROCESS && !decoded.prs);
      decoded.all_scope = !decoded.sync && (decoded.reserved || decoded.scope == IS_ALL);
      if (decoded.reserved || decoded.ric == RIC_ALL)
        decoded.caches = 4'b1111;
      else if (decoded.ric == RIC_PWC)
        decoded.caches = 4'b0010;
      else
        decoded.caches = 4'b0001;
      return decoded;
    endfunction

    // INVALIDATION ACTIONS
    // The relation says whether the action of an invalidation must, may or does not clear an entry with the
    // given contents. MAY_CLEAR is used only where either outcome is allowed.
    function relation_t relation(invalidation inv, cache_kind_t kind, int bank, int set, logic [127:0] row,
                                 logic [11:0] lpid, logic [19:0] pid);
      logic [11:0] row_lpid = row[31:20];
      case (kind)
        KIND_TLB: begin
          if (!inv.caches[0])
            return UNTOUCHED;
          if (inv.all_scope)
            return MUST_CLEAR;
          if (inv.scope == IS_PARTITION || (inv.scope == IS_EA && !inv.prs))
            return row_lpid == inv.lpid ? MUST_CLEAR : UNTOUCHED;
          if (inv.scope == IS_PROCESS)
            return row[31:0] == {inv.lpid, inv.pid} ? MUST_CLEAR : UNTOUCHED;
          if (bank == int'(inv.size))
            return (set == int'(tlb_set(64'(inv.ea), inv.size)) &&
                    row[63:0] == tlb_tag(64'(inv.ea), inv.lpid, inv.pid, inv.size)) ? MUST_CLEAR : UNTOUCHED;
          if (bank > int'(inv.size))
            return UNTOUCHED;
          if (((row[63:0] ^ tlb_tag(64'(inv.ea), inv.lpid, inv.pid, 2'(bank))) & splinter_mask(2'(bank), inv.size)) != 0)
            return UNTOUCHED;
          return splinter_relation(inv, bank);
        end
        KIND_PWC: begin
          if (!inv.caches[1])
            return UNTOUCHED;
          if (inv.all_scope)
            return MUST_CLEAR;
          if (inv.scope == IS_PARTITION || (inv.scope == IS_EA && !inv.prs))
            return row_lpid == inv.lpid ? MUST_CLEAR : UNTOUCHED;
          // bits 31:0 of a host entry hold address bits, and a process-scoped batch entry compares them too
          return row[31:0] == {inv.lpid, inv.pid} ? MUST_CLEAR : UNTOUCHED;
        end
        KIND_PRT: begin
          if (!inv.caches[2])
            return UNTOUCHED;
          if (inv.all_scope)
            return MUST_CLEAR;
          return lpid == inv.lpid ? MUST_CLEAR : UNTOUCHED;
        end
        default: begin
          if (!inv.caches[3])
            return UNTOUCHED;
          if (inv.all_scope)
            return MUST_CLEAR;
          if (inv.scope == IS_PARTITION || (inv.scope == IS_EA && !inv.prs))
            return lpid == inv.lpid ? MUST_CLEAR : UNTOUCHED;
          return {lpid, pid} == {inv.lpid, inv.pid} ? MUST_CLEAR : UNTOUCHED;
        end
      endcase
    endfunction

    // The batch entry for smaller banks exists while a smaller bank's splinter flag is set. It may cover every
    // smaller bank or only the flagged ones, so an unflagged bank may be cleared.
    function relation_t splinter_relation(invalidation inv, int bank);
      bit any_present = 0;
      bit any_uncertain = 0;
      for (int b = 0; b < int'(inv.size); b++) begin
        if (inv.splinter[b] == PRESENT)
          any_present = 1;
        if (inv.splinter[b] == UNCERTAIN)
          any_uncertain = 1;
      end
      if (any_present && inv.splinter[bank] == PRESENT)
        return MUST_CLEAR;
      if (any_present || any_uncertain)
        return MAY_CLEAR;
      return UNTOUCHED;
    endfunction

    function relation_t entry_relation(invalidation inv, cache_entry entry);
      return relation(inv, entry.kind, entry.bank, entry.set, entry.row, entry.lpid, entry.pid);
    endfunction

    // A fill written while an invalidation is pending may be cleared by it: a read that came before the write
    // compares the old row, an all-scope clear may follow the fill, and a matching entry may be cleared or not.
    function bit fill_races(invalidation inv, cache_entry entry);
      if (entry_relation(inv, entry) != UNTOUCHED)
        return 1;
      if (inv.all_scope && inv.caches[int'(entry.kind)])
        return 1;
      if (!entry.previous_known)
        return inv.batch_known ? (inv.batch && touches_kind(inv, entry.kind)) : touches_kind(inv, entry.kind);
      return relation(inv, entry.kind, entry.bank, entry.set, entry.previous_row, entry.previous_lpid,
                      entry.previous_pid) != UNTOUCHED;
    endfunction

    function bit touches_kind(invalidation inv, cache_kind_t kind);
      if (kind == KIND_PRT)
        return inv.caches[2] || (inv.caches[3] && inv.scope == IS_EA && inv.prs);
      return inv.caches[int'(kind)];
    endfunction

    // WALK COVERAGE
    // A guest EA invalidation that names the page-walk cache may have changed a directory entry, which covers
    // far more than its page, so it covers every walk of the process.
    function bit may_cover(invalidation inv, logic [11:0] lpid, logic [19:0] pid, logic [63:0] ea);
      if (inv.all_scope)
        return 1;
      if (inv.scope == IS_PARTITION || (inv.scope == IS_EA && !inv.prs))
        return lpid == inv.lpid;
      if (inv.scope == IS_PROCESS || inv.ric != RIC_TLB)
        return lpid == inv.lpid && pid == inv.pid;
      return in_page(inv, lpid, pid, ea);
    endfunction

    function bit in_page(invalidation inv, logic [11:0] lpid, logic [19:0] pid, logic [63:0] ea);
      int shift = page_shift(inv.size);
      return lpid == inv.lpid && pid == inv.pid && (ea[51:0] >> shift) == (inv.ea >> shift);
    endfunction

    function bit definitely_unapplied(invalidation inv, int at_edge);
      if (at_edge <= inv.arrival_edge + 5)
        return 1;
      return inv.sync_index >= 2 && syncs_acked < inv.sync_index - 1;
    endfunction

    // SNOOP TRANSFER
    function invalidation snoop(logic [127:0] message, int at_edge);
      invalidation inv = decode(message);
      inv.arrival_edge = at_edge;
      inv.ack_edge = NEVER;
      if (inv.reserved)
        status_events.push_back('{at_edge, NEVER, 0, message[31:0], syncs_arrived});
      if (inv.sync) begin
        inv.sync_index = syncs_arrived;
        syncs_arrived++;
        sync_arrival.push_back(at_edge);
        return inv;
      end
      inv.index = invalidations_arrived;
      invalidations_arrived++;
      inv.sync_index = syncs_arrived;
      foreach (splinter[b]) begin
        if (splinter[b] == PRESENT && splinter_edge[b] <= at_edge - 6 && !tlb_clear_pending())
          inv.splinter[b] = PRESENT;
        else if (splinter[b] == ABSENT && splinter_edge[b] <= at_edge - 6)
          inv.splinter[b] = ABSENT;
        else
          inv.splinter[b] = UNCERTAIN;
      end
      classify_batch(inv);
      pending.push_back(inv);
      foreach (walks[w]) begin
        walk_record walk = walks[w];
        if (walk.live && may_cover(inv, walk.lpid, walk.pid, walk.ea))
          walk.marks.push_back('{inv.sync_index, at_edge, 1'b1});
      end
      return inv;
    endfunction

    // An all-scope TLB invalidation that is not yet acknowledged may already have cleared the splinter flags.
    function bit tlb_clear_pending();
      foreach (pending[i])
        if (pending[i].all_scope && pending[i].caches[0])
          return 1;
      return 0;
    endfunction

    function void classify_batch(invalidation inv);
      inv.batch_known = 1;
      if (inv.all_scope)
        inv.batch = 0;
      else if (inv.scope != IS_EA || !inv.prs || inv.ric != RIC_TLB)
        inv.batch = 1;
      else begin
        inv.batch = 0;
        for (int b = 0; b < int'(inv.size); b++) begin
          if (inv.splinter[b] == PRESENT)
            inv.batch = 1;
          if (inv.splinter[b] == UNCERTAIN)
            inv.batch_known = 0;
        end
        if (inv.batch)
          inv.batch_known = 1;
      end
    endfunction

    // SYNC ACKNOWLEDGE
    function void acknowledge(int at_edge);
      int index;
      invalidation remaining[$];
      if (syncs_acked >= syncs_arrived) begin
        failure("sync_ack with no sync outstanding");
        return;
      end
      index = syncs_acked;
      void'(sync_arrival.pop_front());
      oldest_sync_wait = 0;
      count_acks++;

      // every invalidation before the sync has had time to be applied
      foreach (pending[i]) begin
        if (pending[i].sync_index != index)
          continue;
        if (pending[i].batch && pending[i].batch_known && at_edge < pending[i].arrival_edge + SETS + 6)
          failure($sformatf("sync %0d acknowledged %0d cycles after batch invalidation %h arrived, before any sweep could finish",
                            index, at_edge - pending[i].arrival_edge, pending[i].message));
        if (at_edge < pending[i].arrival_edge + 7)
          failure($sformatf("sync %0d acknowledged %0d cycles after an invalidation arrived, before it could be applied",
                            index, at_edge - pending[i].arrival_edge));
      end

      // no live walk may carry a mark of this sync or an older one
      foreach (walks[w]) begin
        walk_record walk = walks[w];
        mark_t kept[$];
        if (!walk.live)
          continue;
        foreach (walk.marks[m]) begin
          if (walk.marks[m].sync_index <= index && walk.marks[m].definite)
            failure($sformatf("sync %0d acknowledged while walk %0d is live and marked for sync %0d",
                              index, w, walk.marks[m].sync_index));
          if (walk.marks[m].sync_index > index || walk.marks[m].definite)
            kept.push_back(walk.marks[m]);
        end
        walk.marks = kept;
      end

      syncs_acked++;
      foreach (pending[i]) begin
        if (pending[i].sync_index == index) begin
          pending[i].ack_edge = at_edge;
          apply(pending[i]);
          history.push_back(pending[i]);
        end else
          remaining.push_back(pending[i]);
      end
      pending = remaining;
      foreach (status_events[e])
        if (status_events[e].bit_index == 0 && status_events[e].index == index && status_events[e].last == NEVER)
          status_events[e].last = at_edge;
    endfunction

    function void apply_entry(invalidation inv, cache_entry entry);
      relation_t clear;
      if (entry == null || entry.presence == ABSENT)
        return;
      if (entry.fill_edge > inv.arrival_edge + 1)
        return;
      clear = entry_relation(inv, entry);
      if (clear == MUST_CLEAR)
        entry.presence = ABSENT;
      else if (clear == MAY_CLEAR)
        entry.presence = UNCERTAIN;
    endfunction

    function void apply(invalidation inv);
      foreach (tlb[b, s, w])
        apply_entry(inv, tlb[b][s][w]);
      foreach (pwc[b, s, w])
        apply_entry(inv, pwc[b][s][w]);
      foreach (prt[s, w])
        apply_entry(inv, prt[s][w]);
      foreach (prc[i])
        apply_entry(inv, prc[i]);
      foreach (shadow[i])
        apply_entry(inv, shadow[i]);
      foreach (recent[i])
        apply_entry(inv, recent[i]);
      if (inv.all_scope && inv.caches[0])
        foreach (splinter[b])
          if (splinter[b] != ABSENT) begin
            splinter[b] = splinter_last_set[b] > inv.arrival_edge + 1 ? UNCERTAIN : ABSENT;
            splinter_edge[b] = edge_now;
          end
    endfunction

    // Called every cycle: a sync that no marked walk holds back must be acknowledged within the bound.
    function void watch_syncs(int bound);
      bit held = 0;
      if (syncs_acked >= syncs_arrived)
        return;
      foreach (walks[w])
        if (walks[w].live)
          foreach (walks[w].marks[m])
            if (walks[w].marks[m].sync_index <= syncs_acked)
              held = 1;
      if (held)
        oldest_sync_wait = 0;
      else
        oldest_sync_wait++;
      if (oldest_sync_wait == bound) begin
        string text = $sformatf("sync %0d not acknowledged %0d cycles after nothing held it back", syncs_acked, bound);
        foreach (walks[w])
          if (walks[w].live)
            text = {text, $sformatf("; walk %0d %s", w, walk_state(walks[w]))};
        failure(text);
      end
    endfunction

    // PLACEMENT
    // The lowest invalid way is modelled exactly, the replacement counter and replacement bit are not. Random
    // traffic only fills a set with a certain free way (TLB, page-walk cache) or a certain owner way
    // (partition-table cache). Any other fill is still tracked: its way is guessed, every entry it may have
    // evicted becomes uncertain, and the set is marked lost so that no later fill relies on its ways.
    function int free_way(cache_entry ways[], output bit certain);
      certain = 1;
      foreach (ways[w]) begin
        if (ways[w] == null || ways[w].presence == ABSENT)
          return w;
        if (ways[w].presence == UNCERTAIN || ways[w].drop_pending || has_relevant_pending(ways[w]))
          certain = 0;
      end
      certain = 0;
      return -1;
    endfunction

    function bit has_relevant_pending(cache_entry entry);
      foreach (pending[i])
        if (entry.fill_edge > pending[i].arrival_edge + 1 ? fill_races(pending[i], entry)
                                                         : entry_relation(pending[i], entry) != UNTOUCHED)
          return 1;
      return 0;
    endfunction

    function int tlb_fill_way(logic [1:0] bank, logic [7:0] set, output bit certain);
      cache_entry ways[] = new[WAYS];
      int way;
      foreach (ways[w])
        ways[w] = tlb[bank][set][w];
      way = free_way(ways, certain);
      if (lost_tlb[bank][set])
        certain = 0;
      return way;
    endfunction

    function int pwc_fill_way(logic [1:0] level, logic [5:0] set, output bit certain);
      cache_entry ways[] = new[PWC_WAYS];
      int way;
      foreach (ways[w])
        ways[w] = pwc[level][set][w];
      way = free_way(ways, certain);
      if (lost_pwc[level][set])
        certain = 0;
      return way;
    endfunction

    function int prt_fill_way(logic [11:0] lpid, output bit certain);
      cache_entry ways[] = new[2];
      int way;
      foreach (ways[w]) begin
        ways[w] = prt[lpid[5:0]][w];
        if (ways[w] != null && ways[w].presence != ABSENT && ways[w].lpid == lpid) begin
          certain = ways[w].presence == PRESENT && !ways[w].drop_pending && !has_relevant_pending(ways[w]) &&
                    !lost_prt[lpid[5:0]];
          for (int other = 0; other < 2; other++)
            if (other != w && prt[lpid[5:0]][other] != null && prt[lpid[5:0]][other].presence != ABSENT &&
                prt[lpid[5:0]][other].lpid == lpid)
              certain = 0;
          return w;
        end
      end
      way = free_way(ways, certain);
      foreach (ways[w])
        if (ways[w] != null && ways[w].presence == UNCERTAIN && ways[w].lpid == lpid)
          certain = 0;
      if (lost_prt[lpid[5:0]])
        certain = 0;
      return way;
    endfunction

    function void take_slot(cache_entry entry, cache_entry slot);
      entry.displaced = slot;
      if (slot == null)
        return;
      entry.previous_known = slot.kind == entry.kind;
      entry.previous_row = slot.row;
      entry.previous_lpid = slot.lpid;
      entry.previous_pid = slot.pid;
      slot.displaced_edge = edge_now;
      recent.push_back(slot);
      if (entry.way < 0 && slot.presence != ABSENT) begin
        slot.presence = UNCERTAIN;
        slot.way = -1;
        shadow.push_back(slot);
      end
    endfunction

    // A fill that found no free way evicted an entry that the model cannot name, which may also be one that an
    // earlier such fill already moved to the shadow list.
    function void unsettle(cache_entry entry, cache_entry ways[]);
      foreach (ways[w])
        if (ways[w] != null && ways[w] != entry && ways[w].presence != ABSENT) begin
          ways[w].presence = UNCERTAIN;
          ways[w].way = -1;
        end
      foreach (shadow[i])
        if (shadow[i] != entry && shadow[i].kind == entry.kind && shadow[i].bank == entry.bank &&
            shadow[i].set == entry.set && shadow[i].presence != ABSENT)
          shadow[i].presence = UNCERTAIN;
    endfunction

    // CORE TRANSFER
    function expectation issue(request_t request, int at_edge, int number);
      expectation outcome = new;
      outcome.number = number;
      outcome.issue_edge = at_edge;
      outcome.request = request;
      outcome.reserved = is_reserved(request);
      outcome.enable = lookup_enable;
      outcome.drop = 0;
      outcome.splinter_bank = -1;
      expected.push_back(outcome);
      while (recent.size() > 0 && recent[0].displaced_edge < at_edge - 16)
        void'(recent.pop_front());

      if (outcome.reserved) begin
        status_events.push_back('{at_edge, at_edge + 8, 2, 32'h0, 0});
        return outcome;
      end
      case (request.op)
        OP_LOOKUP, OP_PWC_LOOKUP, OP_PRT_LOOKUP, OP_PRC_LOOKUP:
          collect_candidates(outcome);
        OP_FILL, OP_PWC_FILL, OP_PRT_FILL, OP_PRC_FILL:
          fill(outcome);
        OP_WALK_START:
          start_walk(request, at_edge);
        OP_WALK_RETIRE:
          walks[request.walk].live = 0;
        default: ;
      endcase
      return outcome;
    endfunction

    function void start_walk(request_t request, int at_edge);
      walk_record walk = walks[request.walk];
      walk.live = 1;
      walk.ea = request.ea;
      walk.lpid = request.lpid;
      walk.pid = request.pid;
      walk.start_edge = at_edge;
      walk.version = invalidations_arrived;
      walk.marks.delete();
      foreach (pending[i]) begin
        if (!may_cover(pending[i], request.lpid, request.pid, request.ea))
          continue;
        if (pending[i].arrival_edge == at_edge) begin
          // arrived at the same edge: the walk is compared with it and counts as having read the old table
          walk.version = pending[i].index < walk.version ? pending[i].index : walk.version;
          walk.marks.push_back('{pending[i].sync_index, at_edge, 1'b1});
        end else
          walk.marks.push_back('{pending[i].sync_index, at_edge, definitely_unapplied(pending[i], at_edge)});
      end
    endfunction

    function void add_candidate(expectation outcome, cache_entry entry, int rank, cache_entry behind = null);
      candidate found = new;
      found.entry = entry;
      found.behind = behind;
      found.priority_rank = entry.way < 0 ? -1 : rank;
      foreach (pending[i])
        if (pending[i].arrival_edge <= outcome.issue_edge - 2 && entry_relation(pending[i], entry) != UNTOUCHED)
          found.relevant.push_back(pending[i]);
      outcome.candidates.push_back(found);
    endfunction

    // While a fill's drop is undecided, the entry it displaced may still be the one in the way.
    function void consider(expectation outcome, cache_entry entry, logic [63:0] tag, int rank);
      cache_entry current = entry;
      cache_entry behind = null;
      while (current != null) begin
        if (current.presence != ABSENT && entry_matches(current, outcome.request, tag))
          add_candidate(outcome, current, rank, behind);
        if (!current.drop_pending)
          break;
        behind = current;
        current = current.displaced;
      end
    endfunction

    function bit entry_matches(cache_entry entry, request_t request, logic [63:0] tag);
      case (entry.kind)
        KIND_TLB, KIND_PWC:
          return entry.row[63:0] == tag;
        KIND_PRT:
          return entry.lpid == request.lpid;
        default:
          return entry.lpid == request.lpid && entry.pid == request.pid;
      endcase
    endfunction

    function void collect_candidates(expectation outcome);
      request_t request = outcome.request;
      case (request.op)
        OP_LOOKUP:
          for (int b = 0; b < BANKS; b++) begin
            logic [7:0] set = tlb_set(request.ea, 2'(b));
            logic [63:0] tag = tlb_tag(request.ea, request.lpid, request.pid, 2'(b));
            for (int w = 0; w < WAYS; w++)
              consider(outcome, tlb[b][set][w], tag, b * WAYS + w);
            foreach (shadow[i])
              if (shadow[i].kind == KIND_TLB && shadow[i].bank == b && shadow[i].set == int'(set) &&
                  shadow[i].presence != ABSENT && shadow[i].row[63:0] == tag)
                add_candidate(outcome, shadow[i], -1);
          end
        OP_PWC_LOOKUP: begin
          logic [5:0] set = pwc_set(request.ea, request.size);
          logic [63:0] tag = pwc_tag(request.ea, request.lpid, request.pid, request.size, request.host);
          for (int w = 0; w < PWC_WAYS; w++)
            consider(outcome, pwc[request.size][set][w], tag, w);
          foreach (shadow[i])
            if (shadow[i].kind == KIND_PWC && shadow[i].bank == int'(request.size) && shadow[i].set == int'(set) &&
                shadow[i].presence != ABSENT && shadow[i].row[63:0] == tag)
              add_candidate(outcome, shadow[i], -1);
        end
        OP_PRT_LOOKUP: begin
          for (int w = 0; w < 2; w++)
            consider(outcome, prt[request.lpid[5:0]][w], 64'h0, w);
          foreach (shadow[i])
            if (shadow[i].kind == KIND_PRT && shadow[i].presence != ABSENT && shadow[i].lpid == request.lpid)
              add_candidate(outcome, shadow[i], -1);
        end
        default:
          consider(outcome, prc[request.pid[7:0]], 64'h0, 0);
      endcase
    endfunction

    function void fill(expectation outcome);
      request_t request = outcome.request;
      walk_record walk = walks[request.walk];
      bit must_drop;
      bit may_drop;
      bit certain;
      int way;
      cache_entry entry;
      outcome.walk = walk;
      outcome.walk_version = walk.version;
      outcome.control_known = fill_enable != UNCERTAIN;

      must_drop = !walk.live || fill_enable == ABSENT;
      may_drop = must_drop || fill_enable == UNCERTAIN;
      if (walk.live)
        foreach (walk.marks[m]) begin
          if (walk.marks[m].definite && walk.marks[m].marked_edge < outcome.issue_edge)
            must_drop = 1;
          may_drop = 1;
        end
      outcome.drop = must_drop ? 1 : (may_drop ? 2 : 0);
      outcome.drop_reason = walk_state(walk);
      if (must_drop)
        return;

      entry = new;
      entry.fill_edge = outcome.issue_edge;
      entry.number = outcome.number;
      entry.drop_pending = may_drop;
      case (request.op)
        OP_FILL: begin
          logic [7:0] set = tlb_set(request.ea, request.size);
          cache_entry ways[] = new[WAYS];
          bit evicting;
          entry.kind = KIND_TLB;
          entry.bank = request.size;
          entry.set = set;
          entry.row = {request.entry[63:0], tlb_tag(request.ea, request.lpid, request.pid, request.size)};
          way = tlb_fill_way(request.size, set, certain);
          evicting = way < 0 || lost_tlb[request.size][set];
          if (way < 0) begin
            way = replacement[request.size];
            replacement[request.size]++;
          end
          entry.way = certain ? way : -1;
          take_slot(entry, tlb[request.size][set][way]);
          tlb[request.size][set][way] = entry;
          if (!certain)
            lost_tlb[request.size][set] = 1;
          foreach (ways[w])
            ways[w] = tlb[request.size][set][w];
          if (evicting)
            unsettle(entry, ways);
          if (request.size < request.entry[63:62])
            outcome.splinter_bank = request.size;
        end
        OP_PWC_FILL: begin
          logic [5:0] set = pwc_set(request.ea, request.size);
          cache_entry ways[] = new[PWC_WAYS];
          bit evicting;
          entry.kind = KIND_PWC;
          entry.bank = request.size;
          entry.set = set;
          entry.row = {request.entry[63:0], pwc_tag(request.ea, request.lpid, request.pid, request.size, request.host)};
          way = pwc_fill_way(request.size, set, certain);
          evicting = way < 0 || lost_pwc[request.size][set];
          if (way < 0)
            way = 0;
          entry.way = certain ? way : -1;
          take_slot(entry, pwc[request.size][set][way]);
          pwc[request.size][set][way] = entry;
          if (!certain)
            lost_pwc[request.size][set] = 1;
          foreach (ways[w])
            ways[w] = pwc[request.size][set][w];
          if (evicting)
            unsettle(entry, ways);
        end
        OP_PRT_FILL: begin
          cache_entry ways[] = new[2];
          bit evicting;
          entry.kind = KIND_PRT;
          entry.set = request.lpid[5:0];
          entry.lpid = request.lpid;
          entry.row = request.entry;
          way = prt_fill_way(request.lpid, certain);
          evicting = way < 0 || lost_prt[request.lpid[5:0]];
          if (way < 0)
            way = 0;
          entry.way = certain ? way : -1;
          take_slot(entry, prt[request.lpid[5:0]][way]);
          prt[request.lpid[5:0]][way] = entry;
          if (!certain)
            lost_prt[request.lpid[5:0]] = 1;
          foreach (ways[w])
            ways[w] = prt[request.lpid[5:0]][w];
          if (evicting)
            unsettle(entry, ways);
        end
        default: begin
          entry.kind = KIND_PRC;
          entry.set = request.pid[7:0];
          entry.way = 0;
          entry.lpid = request.lpid;
          entry.pid = request.pid;
          entry.row = request.entry;
          take_slot(entry, prc[request.pid[7:0]]);
          prc[request.pid[7:0]] = entry;
        end
      endcase

      foreach (pending[i])
        if (pending[i].arrival_edge < outcome.issue_edge - 1 && fill_races(pending[i], entry))
          entry.race = 1;
      entry.presence = (entry.race || entry.drop_pending) ? UNCERTAIN : PRESENT;
      outcome.written = entry;
      if (outcome.splinter_bank >= 0)
        mark_splinter(outcome.splinter_bank, may_drop ? UNCERTAIN : PRESENT, outcome.issue_edge);
    endfunction

    // The flags are read when an invalidation leaves the queue head, so a flag set while it waits may still
    // add the masked batch entry. A flag that is already set is set again, which matters to an all-scope clear
    // that is still pending.
    function void mark_splinter(int bank, presence_t state, int fill_edge);
      foreach (pending[i])
        if (!pending[i].sync && pending[i].splinter[bank] != PRESENT) begin
          pending[i].splinter[bank] = UNCERTAIN;
          classify_batch(pending[i]);
        end
      if (fill_edge > splinter_last_set[bank])
        splinter_last_set[bank] = fill_edge;
      if (splinter[bank] == PRESENT)
        return;
      splinter[bank] = state;
      splinter_edge[bank] = edge_now;
    endfunction

    // RESPONSE
    function expectation respond(response_t seen, int at_edge);
      expectation outcome;
      if (expected.size() == 0) begin
        failure("core response with no request outstanding");
        return null;
      end
      outcome = expected.pop_front();
      if (at_edge - 1 - outcome.issue_edge != 6)
        failure($sformatf("response %0d cycles after the transfer at edge %0d, expected 6", at_edge - 1 - outcome.issue_edge,
                          outcome.issue_edge));
      if (seen.op != outcome.request.op || seen.walk != outcome.request.walk)
        failure($sformatf("response op %0d walk %0d, request was op %0d walk %0d", seen.op, seen.walk,
                          outcome.request.op, outcome.request.walk));
      if (!is_lookup(outcome.request.op) || outcome.reserved)
        if (seen.hit || seen.entry != 0 || seen.multi)
          failure($sformatf("op %0d answered with hit %0b multi %0b entry %h", outcome.request.op, seen.hit, seen.multi,
                            seen.entry));
      if (outcome.reserved) begin
        if (!seen.dropped)
          failure($sformatf("reserved op %0d walk %0d size %0d host %0b not answered with dropped", outcome.request.op,
                            outcome.request.walk, outcome.request.size, outcome.request.host));
        foreach (status_events[e])
          if (status_events[e].bit_index == 2 && status_events[e].first == outcome.issue_edge)
            status_events[e].last = at_edge + 2;
        return outcome;
      end
      if (!is_fill(outcome.request.op) && seen.dropped)
        failure($sformatf("op %0d answered with dropped", outcome.request.op));
      if (is_lookup(outcome.request.op))
        check_lookup(outcome, seen, at_edge);
      else if (is_fill(outcome.request.op))
        check_fill(outcome, seen, at_edge);
      return outcome;
    endfunction

    function string describe(expectation outcome);
      return $sformatf("op %0d ea %h lpid %h pid %h size %0d host %0b (transfer at edge %0d)", outcome.request.op,
                       outcome.request.ea, outcome.request.lpid, outcome.request.pid, outcome.request.size,
                       outcome.request.host, outcome.issue_edge);
    endfunction

    function void check_fill(expectation outcome, response_t seen, int at_edge);
      cache_entry entry = outcome.written;
      if (seen.dropped)
        count_drops++;
      else
        count_fills++;
      if (outcome.drop == 1 && !seen.dropped)
        failure($sformatf("fill not dropped, walk %0d when it was issued %s: %s", outcome.request.walk,
                          outcome.drop_reason, describe(outcome)));
      if (outcome.drop == 0 && seen.dropped)
        failure($sformatf("fill dropped, walk %0d is live and unmarked: %s", outcome.request.walk, describe(outcome)));
      if (!seen.dropped)
        check_fill_version(outcome);
      if (outcome.drop != 2)
        return;

      // resolve an undecided drop
      if (seen.dropped) begin
        if (outcome.control_known && outcome.walk.live) begin
          int latest = -1;
          foreach (outcome.walk.marks[m])
            if (outcome.walk.marks[m].marked_edge <= outcome.issue_edge && outcome.walk.marks[m].sync_index > latest)
              latest = outcome.walk.marks[m].sync_index;
          if (latest >= 0)
            outcome.walk.marks.push_back('{latest, outcome.issue_edge - 1, 1'b1});
        end
        if (entry != null) begin
          entry.presence = ABSENT;
          entry.dropped = 1;
          entry.drop_pending = 0;
          restore(entry);
        end
      end else begin
        mark_t kept[$];
        foreach (outcome.walk.marks[m])
          if (outcome.walk.marks[m].definite || outcome.walk.marks[m].marked_edge >= outcome.issue_edge)
            kept.push_back(outcome.walk.marks[m]);
        outcome.walk.marks = kept;
        if (entry != null) begin
          entry.drop_pending = 0;
          entry.presence = entry.race ? UNCERTAIN : PRESENT;
        end
      end
      if (outcome.splinter_bank >= 0 && !seen.dropped)
        mark_splinter(outcome.splinter_bank, PRESENT, outcome.issue_edge);
    endfunction

    function string walk_state(walk_record walk);
      string text;
      if (!walk.live)
        return "is not live";
      if (fill_enable == ABSENT)
        return "is live, fills are disabled";
      text = $sformatf("started at edge %0d is marked", walk.start_edge);
      foreach (walk.marks[m]) begin
        string certainty = "";
        if (!walk.marks[m].definite)
          certainty = " possibly";
        text = {text, $sformatf(" (sync %0d at edge %0d%s)", walk.marks[m].sync_index, walk.marks[m].marked_edge,
                                certainty)};
      end
      foreach (pending[i])
        if (may_cover(pending[i], walk.lpid, walk.pid, walk.ea))
          text = {text, $sformatf("; covering invalidation %h arrived at edge %0d for sync %0d", pending[i].message,
                                  pending[i].arrival_edge, pending[i].sync_index)};
      return text;
    endfunction

    // A dropped fill wrote nothing, so the way holds what it held before. A later fill that is still undecided
    // may sit on top of it, and then takes over what it displaced.
    function cache_entry unlink(cache_entry head, cache_entry entry);
      cache_entry current = head;
      if (head == entry)
        return entry.displaced;
      while (current != null) begin
        if (current.displaced == entry) begin
          current.displaced = entry.displaced;
          break;
        end
        current = current.displaced;
      end
      return head;
    endfunction

    function void restore(cache_entry entry);
      case (entry.kind)
        KIND_TLB:
          for (int w = 0; w < WAYS; w++)
            tlb[entry.bank][entry.set][w] = unlink(tlb[entry.bank][entry.set][w], entry);
        KIND_PWC:
          for (int w = 0; w < PWC_WAYS; w++)
            pwc[entry.bank][entry.set][w] = unlink(pwc[entry.bank][entry.set][w], entry);
        KIND_PRT:
          for (int w = 0; w < 2; w++)
            prt[entry.set][w] = unlink(prt[entry.set][w], entry);
        default:
          prc[entry.set] = unlink(prc[entry.set], entry);
      endcase
    endfunction

    // STALE TRANSLATION CHECK
    // An acknowledged invalidation that names an entry and may cover the walk that filled it means that the
    // walk may have read the old table when its version is not newer than the invalidation.
    function bit names(invalidation inv, cache_kind_t kind, logic [127:0] row, logic [11:0] lpid, logic [19:0] pid,
                       logic [63:0] walk_ea, logic [1:0] guest_size);
      case (kind)
        KIND_TLB: begin
          if (!inv.caches[0])
            return 0;
          if (inv.all_scope)
            return 1;
          if (inv.scope == IS_PARTITION || (inv.scope == IS_EA && !inv.prs))
            return lpid == inv.lpid;
          if (inv.scope == IS_PROCESS)
            return {lpid, pid} == {inv.lpid, inv.pid};
          return guest_size == inv.size && in_page(inv, lpid, pid, walk_ea);
        end
        KIND_PWC: begin
          if (!inv.caches[1])
            return 0;
          if (inv.all_scope)
            return 1;
          if (row[63])
            return (inv.scope == IS_PARTITION || (inv.scope == IS_EA && !inv.prs)) && lpid == inv.lpid;
          if (inv.scope == IS_EA && !inv.prs)
            return 0;
          return may_cover(inv, lpid, pid, walk_ea);
        end
        KIND_PRT:
          return inv.caches[2] && (inv.all_scope || ((inv.scope == IS_PARTITION || (inv.scope == IS_EA && !inv.prs)) &&
                                                    lpid == inv.lpid));
        default:
          return inv.caches[3] && may_cover(inv, lpid, pid, walk_ea);
      endcase
    endfunction

    function void stale_check(cache_kind_t kind, logic [127:0] row, int version, logic [11:0] lpid, logic [19:0] pid,
                              logic [63:0] walk_ea, logic [1:0] guest_size, string what);
      for (int i = history.size() - 1; i >= 0; i--) begin
        if (history[i].index < version)
          break;
        if (names(history[i], kind, row, lpid, pid, walk_ea, guest_size) &&
            may_cover(history[i], lpid, pid, walk_ea))
          failure($sformatf("%s carries table version %0d, older than invalidation %0d (arrived edge %0d) whose sync was acknowledged at edge %0d",
                            what, version, history[i].index, history[i].arrival_edge, history[i].ack_edge));
      end
    endfunction

    function void check_fill_version(expectation outcome);
      request_t request = outcome.request;
      case (request.op)
        OP_FILL:
          stale_check(KIND_TLB, {request.entry[63:0], 64'h0}, outcome.walk_version, request.lpid, request.pid,
                      outcome.walk.ea, request.entry[63:62], "installed TLB fill");
        OP_PWC_FILL:
          stale_check(KIND_PWC, {request.entry[63:0], pwc_tag(request.ea, request.lpid, request.pid, request.size,
                      request.host)}, outcome.walk_version, request.lpid, request.pid, outcome.walk.ea, 2'd0,
                      "installed page-walk cache fill");
        OP_PRT_FILL:
          stale_check(KIND_PRT, request.entry, outcome.walk_version, request.lpid, request.pid, outcome.walk.ea, 2'd0,
                      "installed partition-table cache fill");
        default:
          stale_check(KIND_PRC, request.entry, outcome.walk_version, request.lpid, request.pid, outcome.walk.ea, 2'd0,
                      "installed process-table cache fill");
      endcase
    endfunction

    function void check_hit_version(logic [3:0] op, logic [127:0] entry);
      case (op)
        OP_LOOKUP:
          stale_check(KIND_TLB, entry, int'(entry[83:68]), entry[31:20], entry[19:0], {entry[125:86], 12'h0},
                      entry[127:126], "TLB hit");
        OP_PWC_LOOKUP:
          stale_check(KIND_PWC, entry, int'(entry[83:68]), entry[31:20], entry[19:0], {entry[127:88], 12'h0}, 2'd0,
                      "page-walk cache hit");
        OP_PRT_LOOKUP:
          stale_check(KIND_PRT, entry, int'(entry[55:40]), entry[87:76], entry[75:56], {entry[127:88], 12'h0}, 2'd0,
                      "partition-table cache hit");
        default:
          stale_check(KIND_PRC, entry, int'(entry[55:40]), entry[87:76], entry[75:56], {entry[127:88], 12'h0}, 2'd0,
                      "process-table cache hit");
      endcase
    endfunction

    function string entry_text(cache_entry entry);
      string raced = "";
      if (entry == null)
        return " empty";
      if (entry.race)
        raced = ", raced";
      return $sformatf(" [%s filled at edge %0d by request %0d%s: %h]", entry.presence.name(), entry.fill_edge,
                       entry.number, raced, entry.row);
    endfunction

    function string ways_text(request_t request);
      string text = "";
      case (request.op)
        OP_LOOKUP:
          for (int b = 0; b < BANKS; b++)
            for (int w = 0; w < WAYS; w++)
              if (tlb[b][tlb_set(request.ea, 2'(b))][w] != null &&
                  tlb[b][tlb_set(request.ea, 2'(b))][w].row[31:0] == {request.lpid, request.pid})
                text = {text, entry_text(tlb[b][tlb_set(request.ea, 2'(b))][w])};
        OP_PWC_LOOKUP:
          for (int w = 0; w < PWC_WAYS; w++)
            text = {text, entry_text(pwc[request.size][pwc_set(request.ea, request.size)][w])};
        OP_PRT_LOOKUP:
          for (int w = 0; w < 2; w++)
            text = {text, entry_text(prt[request.lpid[5:0]][w])};
        default:
          text = entry_text(prc[request.pid[7:0]]);
      endcase
      foreach (recent[i])
        if (recent[i].kind == KIND_PRC && request.op == OP_PRC_LOOKUP && recent[i].set == int'(request.pid[7:0]))
          text = {text, " displaced", entry_text(recent[i])};
      return text;
    endfunction

    // LOOKUP CHECK
    function logic [127:0] data_of(cache_entry entry);
      return entry.row;
    endfunction

    function bit consistent(candidate hits[$], response_t seen);
      int best = -1;
      bit ranked = 1;
      bit member = 0;
      if (hits.size() == 0)
        return !seen.hit && seen.entry == 0 && !seen.multi;
      if (!seen.hit || seen.multi != (hits.size() > 1))
        return 0;
      foreach (hits[i]) begin
        if (hits[i].priority_rank < 0)
          ranked = 0;
        if (data_of(hits[i].entry) == seen.entry)
          member = 1;
        if (best < 0 || hits[i].priority_rank < hits[best].priority_rank)
          best = i;
      end
      return ranked ? data_of(hits[best].entry) == seen.entry : member;
    endfunction

    function bit still_pending(candidate found);
      foreach (found.relevant[i])
        if (found.relevant[i].ack_edge == NEVER)
          return 1;
      return 0;
    endfunction

    function void check_lookup(expectation outcome, response_t seen, int at_edge);
      candidate must[$];
      candidate may[$];
      int found = 0;
      bit in_seen[];
      bit out_seen[];
      if (seen.hit)
        count_hits++;
      else
        count_misses++;
      if (seen.multi)
        status_events.push_back('{at_edge - 2, at_edge + 2, 1, 32'h0, 0});
      if (outcome.enable == ABSENT) begin
        if (seen.hit || seen.entry != 0 || seen.multi)
          failure($sformatf("lookup hit with lookups disabled: %s", describe(outcome)));
        return;
      end
      foreach (outcome.candidates[i]) begin
        cache_entry entry = outcome.candidates[i].entry;
        if (entry.presence == ABSENT)
          continue;
        if (outcome.candidates[i].behind != null && !outcome.candidates[i].behind.dropped)
          continue;
        if (entry.presence == UNCERTAIN || still_pending(outcome.candidates[i]) || outcome.enable == UNCERTAIN)
          may.push_back(outcome.candidates[i]);
        else
          must.push_back(outcome.candidates[i]);
      end
      if (outcome.enable == UNCERTAIN && !seen.hit && seen.entry == 0 && !seen.multi)
        return;

      if (may.size() > 10) begin
        if (must.size() > 0 && !seen.hit)
          failure($sformatf("lookup missed an entry that must hit: %s", describe(outcome)));
        return;
      end
      in_seen = new[may.size()];
      out_seen = new[may.size()];
      for (int mask = 0; mask < (1 << may.size()); mask++) begin
        candidate hits[$] = must;
        foreach (may[i])
          if (mask[i])
            hits.push_back(may[i]);
        if (consistent(hits, seen)) begin
          found++;
          foreach (may[i])
            if (mask[i])
              in_seen[i] = 1;
            else
              out_seen[i] = 1;
        end
      end
      if (found == 0) begin
        string text = $sformatf("lookup answered hit %0b multi %0b entry %h; %s; entries that must hit:",
                                seen.hit, seen.multi, seen.entry, describe(outcome));
        foreach (must[i])
          text = {text, $sformatf(" %h", data_of(must[i].entry))};
        text = {text, "; entries that may hit:"};
        foreach (may[i])
          text = {text, $sformatf(" %h", data_of(may[i].entry))};
        text = {text, "; model ways:", ways_text(outcome.request)};
        failure(text);
        return;
      end

      // resolve what the response decided
      foreach (may[i]) begin
        cache_entry entry = may[i].entry;
        if (entry.drop_pending || outcome.enable != PRESENT)
          continue;
        if (out_seen[i] && !in_seen[i])
          entry.presence = ABSENT;
        else if (in_seen[i] && !out_seen[i] && entry.presence == UNCERTAIN && !has_relevant_pending(entry))
          entry.presence = PRESENT;
      end
      if (seen.hit)
        check_hit_version(outcome.request.op, seen.entry);
    endfunction

    // QUERIES FOR STIMULUS
    function bit tlb_entry_present(logic [63:0] ea, logic [11:0] lpid, logic [19:0] pid, logic [1:0] bank);
      logic [7:0] set = tlb_set(ea, bank);
      for (int w = 0; w < WAYS; w++)
        if (tlb[bank][set][w] != null && tlb[bank][set][w].presence != ABSENT &&
            tlb[bank][set][w].row[63:0] == tlb_tag(ea, lpid, pid, bank))
          return 1;
      return 0;
    endfunction

    function bit pwc_entry_present(logic [63:0] ea, logic [11:0] lpid, logic [19:0] pid, logic [1:0] level, logic host);
      logic [5:0] set = pwc_set(ea, level);
      for (int w = 0; w < PWC_WAYS; w++)
        if (pwc[level][set][w] != null && pwc[level][set][w].presence != ABSENT &&
            pwc[level][set][w].row[63:0] == pwc_tag(ea, lpid, pid, level, host))
          return 1;
      return 0;
    endfunction

    function bit nothing_pending();
      return pending.size() == 0 && syncs_acked == syncs_arrived;
    endfunction

    function int uncertain_count();
      int count = 0;
      foreach (tlb[b, s, w])
        if (tlb[b][s][w] != null && tlb[b][s][w].presence == UNCERTAIN)
          count++;
      foreach (pwc[b, s, w])
        if (pwc[b][s][w] != null && pwc[b][s][w].presence == UNCERTAIN)
          count++;
      foreach (prt[s, w])
        if (prt[s][w] != null && prt[s][w].presence == UNCERTAIN)
          count++;
      foreach (prc[i])
        if (prc[i] != null && prc[i].presence == UNCERTAIN)
          count++;
      foreach (shadow[i])
        if (shadow[i].presence == UNCERTAIN)
          count++;
      return count;
    endfunction

    // REGISTER EXPECTATIONS
    // An access samples the nest register somewhere between its first and last nest edge. A bit is checked
    // only where every event and clear lies clearly before or after that window.
    function void status_expectation(int first, int last, output logic [31:0] value, output logic [31:0] known);
      value = 0;
      known = 32'h7;
      for (int b = 0; b < 3; b++) begin
        foreach (status_events[e]) begin
          if (status_events[e].bit_index != b)
            continue;
          if (status_events[e].last < status_clear_first[b])
            continue;
          if (status_events[e].first > last)
            continue;
          if (status_events[e].first > status_clear_last[b] && status_events[e].last < first - 4)
            value[b] = 1;
          else
            known[b] = 0;
        end
        if (value[b])
          known[b] = 1;
      end
    endfunction

    // ERROR_SNOOP holds the first reserved message after the last clear of bit 0, when that order is certain.
    function bit snoop_capture(int first, output logic [31:0] value);
      value = 0;
      foreach (status_events[e]) begin
        if (status_events[e].bit_index != 0 || status_events[e].last < status_clear_first[0])
          continue;
        if (status_events[e].first <= status_clear_last[0])
          return 0;
        if (status_events[e].last >= first - 4)
          return 0;
        value = status_events[e].message;
        return 1;
      end
      return status_clear_first[0] == reset_edge;
    endfunction

    function void status_cleared(logic [2:0] bits, int first, int last);
      for (int b = 0; b < 3; b++)
        if (bits[b]) begin
          status_clear_first[b] = first;
          status_clear_last[b] = last;
        end
    endfunction

    // A pending all-scope clear of the TLB may already have cleared a set flag.
    function void splinter_expectation(int first, output logic [3:0] value, output logic [3:0] known);
      for (int b = 0; b < BANKS; b++) begin
        value[b] = splinter[b] == PRESENT;
        known[b] = splinter[b] != UNCERTAIN && splinter_edge[b] < first - 8 && !(value[b] && tlb_clear_pending());
      end
    endfunction
  endclass

endpackage
