// Partition-table and process-table caches, on the bank pipeline edges.
module table_caches
  import sibuyan_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,

  input  logic [2:0] tc_req_op,
  input  logic [LPID_BITS-1:0] tc_req_lpid,
  input  logic [PID_BITS-1:0] tc_req_pid,
  input  logic [127:0] tc_req_entry,
  input  logic [7:0] tc_req_set,
  input  logic tc_req_batch,

  input  logic tc_batch_valid,
  input  logic tc_batch_set,
  input  logic [BATCH_INDEX_BITS-1:0] tc_batch_index,
  input  logic tc_batch_enable,
  input  logic tc_batch_match_pid,
  input  logic [LPID_BITS-1:0] tc_batch_lpid,
  input  logic [PID_BITS-1:0] tc_batch_pid,

  output logic tc_rsp_valid,
  output logic tc_rsp_hit,
  output logic tc_rsp_multi,
  output logic [127:0] tc_rsp_entry
);

  localparam int ENTRY_BITS = 128;
  localparam int INDEX_BITS = $clog2(PRC_ENTRIES);
  localparam int PRT_SET_BITS = $clog2(PRT_SETS);
  localparam int PRT_TAG_BITS = LPID_BITS - PRT_SET_BITS;
  localparam int PRT_WAYS = 2;
  localparam int PID_TAG_BITS = PID_BITS - INDEX_BITS;
  localparam int KEY_BITS = LPID_BITS + PID_BITS;
  localparam int BATCH_SETS = 2;

  // INPUT REGISTERS (EDGE 2)

  logic [INDEX_BITS-1:0] request_index;
  logic [2:0] s2_op;
  logic [INDEX_BITS-1:0] s2_index;        // partition set, process entry or sweep set
  logic [LPID_BITS-1:0] s2_lpid;
  logic [PID_BITS-1:0] s2_pid;
  logic s2_batch;

  always_comb begin
    case (tc_req_op)
      TC_PRC_LOOKUP, TC_PRC_FILL: request_index = tc_req_pid[INDEX_BITS-1:0];
      TC_SWEEP: request_index = tc_req_set;
      default: request_index = INDEX_BITS'(tc_req_lpid[PRT_SET_BITS-1:0]);
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_op <= TC_NOP;
      s2_index <= '0;
      s2_lpid <= '0;
      s2_pid <= '0;
      s2_batch <= 1'b0;
    end else begin
      s2_op <= tc_req_op;
      s2_index <= request_index;
      s2_lpid <= tc_req_lpid;
      s2_pid <= tc_req_pid;
      s2_batch <= tc_req_batch;
    end
  end

  // Only fills load the entry. It then holds through the empty slot that follows a
  // partition-table fill, whose merge writes it back at edge 4.
  logic entry_load;
  logic entry_clk;
  logic [ENTRY_BITS-1:0] s2_entry;

  assign entry_load = (tc_req_op == TC_PRT_FILL) || (tc_req_op == TC_PRC_FILL);

  clock_gate u_entry_gate (
    .clk(clk),
    .enable(entry_load | ~rst_n),
    .test_enable(test_enable),
    .gated_clk(entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    if (!rst_n) begin
      s2_entry <= '0;
    end else begin
      s2_entry <= tc_req_entry;
    end
  end

  // STAGE 2 DECODE

  logic s2_prt_lookup;
  logic s2_prt_fill;
  logic s2_prc_lookup;
  logic s2_prc_fill;
  logic s2_sweep;
  logic [PRT_SET_BITS-1:0] s2_prt_set;

  assign s2_prt_lookup = s2_op == TC_PRT_LOOKUP;
  assign s2_prt_fill = s2_op == TC_PRT_FILL;
  assign s2_prc_lookup = s2_op == TC_PRC_LOOKUP;
  assign s2_prc_fill = s2_op == TC_PRC_FILL;
  assign s2_sweep = s2_op == TC_SWEEP;
  assign s2_prt_set = s2_index[PRT_SET_BITS-1:0];

  // BATCH REGISTER SETS

  logic [BATCH_SETS-1:0][BATCH_DEPTH-1:0] batch_enable;
  logic [BATCH_SETS-1:0][BATCH_DEPTH-1:0] batch_match_pid;
  logic [BATCH_SETS-1:0][BATCH_DEPTH-1:0][LPID_BITS-1:0] batch_lpid;
  logic [BATCH_SETS-1:0][BATCH_DEPTH-1:0][PID_BITS-1:0] batch_pid;

  for (genvar register_set = 0; register_set < BATCH_SETS; register_set++) begin : batch_set
    for (genvar entry = 0; entry < BATCH_DEPTH; entry++) begin : batch_entry
      logic load;
      logic load_clk;
      logic enable;
      logic match_pid;
      logic [LPID_BITS-1:0] lpid;
      logic [PID_BITS-1:0] pid;

      assign load = tc_batch_valid && (tc_batch_set == 1'(register_set)) && (tc_batch_index == BATCH_INDEX_BITS'(entry));

      clock_gate u_clock_gate (
        .clk(clk),
        .enable(load | ~rst_n),
        .test_enable(test_enable),
        .gated_clk(load_clk)
      );

      always_ff @(posedge load_clk) begin
        if (!rst_n) begin
          enable <= 1'b0;
          match_pid <= 1'b0;
          lpid <= '0;
          pid <= '0;
        end else begin
          enable <= tc_batch_enable;
          match_pid <= tc_batch_match_pid;
          lpid <= tc_batch_lpid;
          pid <= tc_batch_pid;
        end
      end

      assign batch_enable[register_set][entry] = enable;
      assign batch_match_pid[register_set][entry] = match_pid;
      assign batch_lpid[register_set][entry] = lpid;
      assign batch_pid[register_set][entry] = pid;
    end
  end

  // PROCESS-TABLE SRAMS (EDGE 3)

  logic prc_data_enable;
  logic prc_tag_enable;
  logic [ENTRY_BITS-1:0] prc_read_data;
  logic [KEY_BITS-1:0] prc_read_tag;

  assign prc_data_enable = s2_prc_lookup || s2_prc_fill;
  assign prc_tag_enable = s2_prc_lookup || s2_prc_fill || s2_sweep;

  sram_256x128 u_prc_data (
    .clk(clk),
    .enable(prc_data_enable),
    .write(s2_prc_fill),
    .address(s2_index),
    .write_data(s2_entry),
    .read_data(prc_read_data)
  );

  sram_256x32 u_prc_tag (
    .clk(clk),
    .enable(prc_tag_enable),
    .write(s2_prc_fill),
    .address(s2_index),
    .write_data({s2_lpid, s2_pid}),
    .read_data(prc_read_tag)
  );

  // STAGE 3 REGISTERS (EDGE 3)

  logic [2:0] s3_op;
  logic [INDEX_BITS-1:0] s3_index;
  logic [LPID_BITS-1:0] s3_lpid;
  logic [PID_TAG_BITS-1:0] s3_pid_tag;    // PID above the process-table index
  logic s3_batch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_op <= TC_NOP;
      s3_index <= '0;
      s3_lpid <= '0;
      s3_pid_tag <= '0;
      s3_batch <= 1'b0;
    end else begin
      s3_op <= s2_op;
      s3_index <= s2_index;
      s3_lpid <= s2_lpid;
      s3_pid_tag <= s2_pid[PID_BITS-1:INDEX_BITS];
      s3_batch <= s2_batch;
    end
  end

  // STAGE 3 DECODE

  logic s3_prt_lookup;
  logic s3_prt_fill;
  logic s3_prc_lookup;
  logic s3_prc_fill;
  logic s3_sweep;
  logic [PRT_SET_BITS-1:0] s3_prt_set;

  assign s3_prt_lookup = s3_op == TC_PRT_LOOKUP;
  assign s3_prt_fill = s3_op == TC_PRT_FILL;
  assign s3_prc_lookup = s3_op == TC_PRC_LOOKUP;
  assign s3_prc_fill = s3_op == TC_PRC_FILL;
  assign s3_sweep = s3_op == TC_SWEEP;
  assign s3_prt_set = s3_index[PRT_SET_BITS-1:0];

  // STAGE 4 REGISTERS (EDGE 4)

  logic [2:0] s4_op;
  logic [INDEX_BITS-1:0] s4_index;
  logic [LPID_BITS-1:0] s4_lpid;
  logic [PID_TAG_BITS-1:0] s4_pid_tag;
  logic s4_batch;

  // loaded from the stage 3 compares
  logic [PRT_WAYS-1:0] s4_prt_sweep_match;
  logic [PRT_WAYS-1:0] s4_prt_hit;
  logic s4_prc_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_op <= TC_NOP;
      s4_index <= '0;
      s4_lpid <= '0;
      s4_pid_tag <= '0;
      s4_batch <= 1'b0;
    end else begin
      s4_op <= s3_op;
      s4_index <= s3_index;
      s4_lpid <= s3_lpid;
      s4_pid_tag <= s3_pid_tag;
      s4_batch <= s3_batch;
    end
  end

  // STAGE 4 DECODE

  logic s4_prt_lookup;
  logic s4_prc_lookup;
  logic s4_sweep;
  logic s4_clear_all;
  logic [PRT_SET_BITS-1:0] s4_prt_set;

  assign s4_prt_lookup = s4_op == TC_PRT_LOOKUP;
  assign s4_prc_lookup = s4_op == TC_PRC_LOOKUP;
  assign s4_sweep = s4_op == TC_SWEEP;
  assign s4_clear_all = s4_op == TC_CLEAR_ALL;
  assign s4_prt_set = s4_index[PRT_SET_BITS-1:0];

  // PROCESS-TABLE TAG REGISTER (EDGE 4)

  logic tag_load;
  logic tag_clk;
  logic [KEY_BITS-1:0] tag_row;

  assign tag_load = s3_prc_lookup || s3_sweep;

  clock_gate u_tag_gate (
    .clk(clk),
    .enable(tag_load | ~rst_n),
    .test_enable(test_enable),
    .gated_clk(tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    if (!rst_n) begin
      tag_row <= '0;
    end else begin
      tag_row <= prc_read_tag;
    end
  end

  // PROCESS-TABLE SWEEP COMPARE

  logic [BATCH_DEPTH-1:0] sweep_enable;
  logic [BATCH_DEPTH-1:0] sweep_match_pid;
  logic [BATCH_DEPTH-1:0][LPID_BITS-1:0] sweep_lpid;
  logic [BATCH_DEPTH-1:0][PID_BITS-1:0] sweep_pid;
  logic prc_sweep_match;

  assign sweep_enable = batch_enable[s4_batch];
  assign sweep_match_pid = batch_match_pid[s4_batch];
  assign sweep_lpid = batch_lpid[s4_batch];
  assign sweep_pid = batch_pid[s4_batch];

  always_comb begin
    prc_sweep_match = 1'b0;
    for (int entry = 0; entry < BATCH_DEPTH; entry++) begin
      prc_sweep_match |= sweep_enable[entry] && (sweep_lpid[entry] == tag_row[KEY_BITS-1:PID_BITS]) && (!sweep_match_pid[entry] || (sweep_pid[entry] == tag_row[PID_BITS-1:0]));
    end
  end

  // CLEARS AT EDGE 5

  logic prc_sweep_clear;
  logic [PRT_SETS-1:0][PRT_WAYS-1:0] prt_clear_mask;
  logic [PRC_ENTRIES-1:0] prc_clear_mask;

  assign prc_sweep_clear = s4_sweep && prc_sweep_match;

  always_comb begin
    for (int set = 0; set < PRT_SETS; set++) begin
      prt_clear_mask[set] = (s4_sweep && (s4_prt_set == PRT_SET_BITS'(set))) ? s4_prt_sweep_match : '0;
    end
    for (int index = 0; index < PRC_ENTRIES; index++) begin
      prc_clear_mask[index] = prc_sweep_clear && (s4_index == INDEX_BITS'(index));
    end
  end

  // A lookup keeps its hit only if no clear of its entry lands at edge 3 or 4. Reading the
  // valid bit again before edge 5 would not do, because a fill in the next slot can set it
  // again while the lookup holds the old row.
  logic [PRT_WAYS-1:0] prt_kill_s2;
  logic [PRT_WAYS-1:0] prt_kill_s3;
  logic prc_kill_s2;
  logic prc_kill_s3;

  assign prt_kill_s2 = s4_clear_all ? '1 : ((s4_sweep && (s4_prt_set == s2_prt_set)) ? s4_prt_sweep_match : '0);
  assign prt_kill_s3 = s4_clear_all ? '1 : ((s4_sweep && (s4_prt_set == s3_prt_set)) ? s4_prt_sweep_match : '0);

  // A process-table fill in stage 3 was issued after a clear-all in stage 4, which spares it.
  assign prc_kill_s2 = (s4_clear_all && !(s3_prc_fill && (s3_index == s2_index))) || (prc_sweep_clear && (s4_index == s2_index));
  assign prc_kill_s3 = s4_clear_all || (prc_sweep_clear && (s4_index == s3_index));

  // VALID AND TAG SAMPLE (EDGE 3)

  logic [PRT_SETS-1:0][PRT_WAYS-1:0] prt_valid;
  logic [PRT_SETS-1:0][PRT_WAYS-1:0][PRT_TAG_BITS-1:0] prt_tag;
  logic [PRC_ENTRIES-1:0] prc_valid;
  logic [PRT_WAYS-1:0] s3_prt_valid;
  logic [PRT_WAYS-1:0][PRT_TAG_BITS-1:0] s3_prt_tag;
  logic s3_prc_valid;

  // Only the multiplexers sit in this stage, and the compares follow in the next.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_prt_valid <= '0;
      s3_prt_tag <= '0;
      s3_prc_valid <= 1'b0;
    end else begin
      s3_prt_valid <= prt_valid[s2_prt_set] & ~prt_kill_s2;
      s3_prt_tag <= prt_tag[s2_prt_set];
      s3_prc_valid <= prc_valid[s2_index] && !prc_kill_s2;
    end
  end

  // PARTITION-TABLE MATCH AND FILL WAY

  logic [PRT_WAYS-1:0] prt_match;
  logic prt_replace;
  logic prt_full_miss;
  logic prt_fill_way;

  always_comb begin
    for (int way = 0; way < PRT_WAYS; way++) begin
      prt_match[way] = s3_prt_valid[way] && (s3_prt_tag[way] == s3_lpid[LPID_BITS-1:PRT_SET_BITS]);
    end
  end

  assign prt_full_miss = (prt_match == '0) && (s3_prt_valid == '1);

  always_comb begin
    if (prt_match != '0) begin
      prt_fill_way = !prt_match[0];
    end else if (s3_prt_valid != '1) begin
      prt_fill_way = s3_prt_valid[0];
    end else begin
      prt_fill_way = prt_replace;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prt_replace <= 1'b0;
    end else if (s3_prt_fill && prt_full_miss) begin
      prt_replace <= ~prt_replace;
    end
  end

  // PARTITION-TABLE SWEEP COMPARE

  // No partition-table write can fall between a sweep's edges 3 and 5, so the compare is
  // made on the tags sampled at edge 3 and only its result is carried to edge 5.
  logic [BATCH_DEPTH-1:0] early_enable;
  logic [BATCH_DEPTH-1:0][LPID_BITS-1:0] early_lpid;
  logic [PRT_WAYS-1:0] prt_sweep_match;

  assign early_enable = batch_enable[s3_batch];
  assign early_lpid = batch_lpid[s3_batch];

  always_comb begin
    prt_sweep_match = '0;
    for (int entry = 0; entry < BATCH_DEPTH; entry++) begin
      for (int way = 0; way < PRT_WAYS; way++) begin
        prt_sweep_match[way] |= early_enable[entry] && (early_lpid[entry] == {s3_prt_tag[way], s3_prt_set});
      end
    end
    if (s3_index >= INDEX_BITS'(PRT_SETS)) begin
      prt_sweep_match = '0;
    end
  end

  // HIT TRACKING (EDGE 4)

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_prt_hit <= '0;
      s4_prt_sweep_match <= '0;
      s4_prc_valid <= 1'b0;
    end else begin
      s4_prt_hit <= prt_match & ~prt_kill_s3;
      s4_prt_sweep_match <= prt_sweep_match;
      s4_prc_valid <= s3_prc_valid && !prc_kill_s3;
    end
  end

  // PARTITION-TABLE SRAM (READ AT EDGE 3, WRITE-BACK AT EDGE 4)

  logic prt_enable;
  logic [PRT_SET_BITS-1:0] prt_address;
  logic [PRT_WAYS-1:0][ENTRY_BITS-1:0] prt_read_data;
  logic [PRT_WAYS-1:0][ENTRY_BITS-1:0] prt_write_data;

  assign prt_enable = s2_prt_lookup || s2_prt_fill || s3_prt_fill;

  // The slot after a partition-table fill is empty, so its write-back owns the port.
  assign prt_address = s3_prt_fill ? s3_prt_set : s2_prt_set;

  // Read, merge and write back, because the macro has no write mask.
  always_comb begin
    for (int way = 0; way < PRT_WAYS; way++) begin
      prt_write_data[way] = (prt_fill_way == 1'(way)) ? s2_entry : prt_read_data[way];
    end
  end

  sram_64x256 u_prt_data (
    .clk(clk),
    .enable(prt_enable),
    .write(s3_prt_fill),
    .address(prt_address),
    .write_data(prt_write_data),
    .read_data(prt_read_data)
  );

  // ROW REGISTERS (EDGE 4)

  // Way 1 of a partition-table row goes to the upper register. The lower register takes
  // way 0, or the process-table entry.
  logic upper_load;
  logic lower_load;
  logic upper_clk;
  logic lower_clk;
  logic [ENTRY_BITS-1:0] upper_row;
  logic [ENTRY_BITS-1:0] lower_row;

  assign upper_load = s3_prt_lookup;
  assign lower_load = s3_prt_lookup || s3_prc_lookup;

  clock_gate u_upper_gate (
    .clk(clk),
    .enable(upper_load | ~rst_n),
    .test_enable(test_enable),
    .gated_clk(upper_clk)
  );

  clock_gate u_lower_gate (
    .clk(clk),
    .enable(lower_load | ~rst_n),
    .test_enable(test_enable),
    .gated_clk(lower_clk)
  );

  always_ff @(posedge upper_clk) begin
    if (!rst_n) begin
      upper_row <= '0;
    end else begin
      upper_row <= prt_read_data[1];
    end
  end

  always_ff @(posedge lower_clk) begin
    if (!rst_n) begin
      lower_row <= '0;
    end else if (s3_prt_lookup) begin
      lower_row <= prt_read_data[0];
    end else begin
      lower_row <= prc_read_data;
    end
  end

  // PARTITION-TABLE FILL (EDGE 4)

  // Each way of each set has its own clock gate, so the tag flip-flops need no load
  // multiplexer and share one reset gate for all sets.
  logic [PRT_SETS-1:0][PRT_WAYS-1:0] prt_set_mask;
  logic [PRT_TAG_BITS-1:0] prt_new_tag;

  assign prt_new_tag = rst_n ? s3_lpid[LPID_BITS-1:PRT_SET_BITS] : '0;

  for (genvar set = 0; set < PRT_SETS; set++) begin : prt_set
    for (genvar way = 0; way < PRT_WAYS; way++) begin : prt_way
      logic way_clk;
      logic [PRT_TAG_BITS-1:0] tag;

      assign prt_set_mask[set][way] = s3_prt_fill && (s3_prt_set == PRT_SET_BITS'(set)) && (prt_fill_way == 1'(way));

      clock_gate u_clock_gate (
        .clk(clk),
        .enable(prt_set_mask[set][way] | ~rst_n),
        .test_enable(test_enable),
        .gated_clk(way_clk)
      );

      always_ff @(posedge way_clk) begin
        tag <= prt_new_tag;
      end

      assign prt_tag[set][way] = tag;
    end
  end

  // VALID-BIT UPDATE (EDGES 3, 4 AND 5)

  logic [PRC_ENTRIES-1:0] prc_set_mask;
  logic [PRC_ENTRIES-1:0] prc_spare_mask;

  always_comb begin
    for (int index = 0; index < PRC_ENTRIES; index++) begin
      prc_set_mask[index] = s2_prc_fill && (s2_index == INDEX_BITS'(index));
      prc_spare_mask[index] = s3_prc_fill && (s3_index == INDEX_BITS'(index));
    end
  end

  // A sweep clear beats a fill that sets the same bit at the same edge. A clear-all spares
  // every fill issued after it: the partition-table fill that sets its bit at this edge,
  // and the process-table fills of the next two slots, set at this edge and the last.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prt_valid <= '0;
      prc_valid <= '0;
    end else if (s4_clear_all) begin
      prt_valid <= prt_set_mask;
      prc_valid <= prc_set_mask | (prc_valid & prc_spare_mask);
    end else begin
      prt_valid <= (prt_valid | prt_set_mask) & ~prt_clear_mask;
      prc_valid <= (prc_valid | prc_set_mask) & ~prc_clear_mask;
    end
  end

  // LOOKUP RESULT

  logic [PRT_WAYS-1:0] prt_hit;
  logic prc_hit;
  logic lower_select;
  logic upper_select;

  assign prt_hit = s4_prt_lookup ? s4_prt_hit : '0;
  assign prc_hit = s4_prc_lookup && s4_prc_valid && (tag_row[KEY_BITS-1:INDEX_BITS] == {s4_lpid, s4_pid_tag});
  assign lower_select = prt_hit[0] || prc_hit;
  assign upper_select = prt_hit[1] && !prt_hit[0];

  // OUTPUT REGISTERS (EDGE 5)

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tc_rsp_valid <= 1'b0;
      tc_rsp_hit <= 1'b0;
      tc_rsp_multi <= 1'b0;
      tc_rsp_entry <= '0;
    end else begin
      tc_rsp_valid <= s4_prt_lookup || s4_prc_lookup;
      tc_rsp_hit <= lower_select || upper_select;
      tc_rsp_multi <= prt_hit == '1;
      tc_rsp_entry <= (lower_select ? lower_row : '0) | (upper_select ? upper_row : '0);
    end
  end

endmodule
