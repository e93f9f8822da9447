// Bank partition with four TLB ways, one page-walk cache level and the batched sweep compare.
module tlb_bank
  import sibuyan_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic [2:0] bank_req_op,
  input  logic [7:0] bank_req_set,
  input  logic [63:0] bank_req_tag,
  input  logic [63:0] bank_req_data,
  input  logic [1:0] bank_req_caches,
  input  logic bank_req_batch,

  input  logic bank_batch_valid,
  input  logic bank_batch_set,
  input  logic [BATCH_INDEX_BITS-1:0] bank_batch_index,
  input  logic [63:0] bank_batch_value,
  input  logic [63:0] bank_batch_mask,
  input  logic [1:0] bank_batch_caches,

  output logic bank_rsp_valid,
  output logic bank_rsp_hit,
  output logic bank_rsp_multi,
  output logic [127:0] bank_rsp_entry,

  input  logic scan_en,
  input  logic test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [BANK_SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [BANK_SCAN_CHAINS-1:0] scan_out
);

  localparam int SET_BITS = $clog2(SETS);
  localparam int PWC_SET_BITS = $clog2(PWC_SETS);
  localparam int TAG_BITS = 64;
  localparam int ROW_BITS = 128;
  localparam int BATCH_SETS = 2;

  function automatic logic batch_match(
    input logic [TAG_BITS-1:0] row_tag,
    input logic [TAG_BITS-1:0] value,
    input logic [TAG_BITS-1:0] mask
  );
    return ((row_tag ^ value) & mask) == '0;
  endfunction

  // TEST AND RESET

  logic test_enable;
  logic reset;

  // Scan chains are stitched in layout, so the RTL ties their outputs low.
  assign scan_out = '0;

  assign test_enable = test_mode | scan_en;

  // The reset is registered at the boundary like every other input, so the bank enters and
  // leaves reset one cycle after the top.
  always_ff @(posedge clk) begin
    reset <= ~rst_n;
  end

  // INPUT REGISTERS (EDGE 2)

  logic [2:0] s2_op;
  logic [SET_BITS-1:0] s2_set;
  logic [TAG_BITS-1:0] s2_tag;
  logic [TAG_BITS-1:0] s2_data;
  logic [1:0] s2_caches;
  logic s2_batch;

  always_ff @(posedge clk) begin
    if (reset) begin
      s2_op <= BANK_NOP;
      s2_set <= '0;
      s2_tag <= '0;
      s2_data <= '0;
      s2_caches <= '0;
      s2_batch <= 1'b0;
    end else begin
      s2_op <= bank_req_op;
      s2_set <= bank_req_set;
      s2_tag <= bank_req_tag;
      s2_data <= bank_req_data;
      s2_caches <= bank_req_caches;
      s2_batch <= bank_req_batch;
    end
  end

  logic load_valid;
  logic load_set;
  logic [BATCH_INDEX_BITS-1:0] load_index;
  logic [TAG_BITS-1:0] load_value;
  logic [TAG_BITS-1:0] load_mask;
  logic [1:0] load_caches;

  always_ff @(posedge clk) begin
    if (reset) begin
      load_valid <= 1'b0;
      load_set <= 1'b0;
      load_index <= '0;
      load_value <= '0;
      load_mask <= '0;
      load_caches <= '0;
    end else begin
      load_valid <= bank_batch_valid;
      load_set <= bank_batch_set;
      load_index <= bank_batch_index;
      load_value <= bank_batch_value;
      load_mask <= bank_batch_mask;
      load_caches <= bank_batch_caches;
    end
  end

  // PIPELINE REGISTERS (EDGES 3 AND 4)

  logic [WAYS-1:0] tlb_valid_read;
  logic [WAYS-1:0] tlb_cleared_read;
  logic [WAYS-1:0] tlb_cleared_stage3;
  logic [PWC_WAYS-1:0] pwc_cleared_stage3;
  logic [PWC_WAYS-1:0] pwc_valid_read;
  logic [PWC_WAYS-1:0] pwc_cleared_read;

  logic [2:0] s3_op;
  logic [SET_BITS-1:0] s3_set;
  logic [TAG_BITS-1:0] s3_tag;
  logic [TAG_BITS-1:0] s3_data;
  logic [1:0] s3_caches;
  logic s3_batch;
  logic [WAYS-1:0] s3_tlb_valid;                 // sampled at edge 3
  logic [PWC_WAYS-1:0] s3_pwc_valid;             // sampled at edge 3
  logic [PWC_WAYS-1:0] s3_pwc_cleared;           // cleared at edge 3
  logic [WAYS-1:0] s3_tlb_cleared;               // cleared at edge 3

  always_ff @(posedge clk) begin
    if (reset) begin
      s3_op <= BANK_NOP;
      s3_set <= '0;
      s3_tag <= '0;
      s3_data <= '0;
      s3_caches <= '0;
      s3_batch <= 1'b0;
      s3_tlb_valid <= '0;
      s3_pwc_valid <= '0;
      s3_pwc_cleared <= '0;
      s3_tlb_cleared <= '0;
    end else begin
      s3_op <= s2_op;
      s3_set <= s2_set;
      s3_tag <= s2_tag;
      s3_data <= s2_data;
      s3_caches <= s2_caches;
      s3_batch <= s2_batch;
      s3_tlb_valid <= tlb_valid_read;
      s3_pwc_valid <= pwc_valid_read;
      s3_pwc_cleared <= pwc_cleared_read;
      s3_tlb_cleared <= tlb_cleared_read;
    end
  end

  logic [2:0] s4_op;
  logic [SET_BITS-1:0] s4_set;
  logic [TAG_BITS-1:0] s4_tag;
  logic [1:0] s4_caches;
  logic s4_batch;
  logic [WAYS-1:0] s4_tlb_valid;
  logic [PWC_WAYS-1:0] s4_pwc_valid;
  logic [WAYS-1:0] s4_tlb_cleared;               // cleared at edge 3 or 4
  logic [PWC_WAYS-1:0] s4_pwc_cleared;           // cleared at edge 3 or 4

  always_ff @(posedge clk) begin
    if (reset) begin
      s4_op <= BANK_NOP;
      s4_set <= '0;
      s4_tag <= '0;
      s4_caches <= '0;
      s4_batch <= 1'b0;
      s4_tlb_valid <= '0;
      s4_pwc_valid <= '0;
      s4_tlb_cleared <= '0;
      s4_pwc_cleared <= '0;
    end else begin
      s4_op <= s3_op;
      s4_set <= s3_set;
      s4_tag <= s3_tag;
      s4_caches <= s3_caches;
      s4_batch <= s3_batch;
      s4_tlb_valid <= s3_tlb_valid;
      s4_pwc_valid <= s3_pwc_valid;
      s4_tlb_cleared <= s3_tlb_cleared | tlb_cleared_stage3;
      s4_pwc_cleared <= s3_pwc_cleared | pwc_cleared_stage3;
    end
  end

  // OPERATION DECODE

  logic s2_fill;
  logic s2_tlb_read;
  logic s2_pwc_swept;
  logic s2_pwc_read;
  logic s3_pwc_fill;
  logic s3_tlb_read;
  logic s3_pwc_swept;
  logic s3_pwc_read;
  logic s4_lookup;
  logic s4_pwc_lookup;
  logic s4_invalidate;
  logic s4_sweep;
  logic s4_pwc_swept;
  logic s4_clear_all;
  logic [PWC_SET_BITS-1:0] s2_row;
  logic [PWC_SET_BITS-1:0] s3_row;
  logic [PWC_SET_BITS-1:0] s4_row;

  assign s2_row = s2_set[PWC_SET_BITS-1:0];
  assign s3_row = s3_set[PWC_SET_BITS-1:0];
  assign s4_row = s4_set[PWC_SET_BITS-1:0];

  assign s2_fill = s2_op == BANK_FILL;
  assign s2_tlb_read = (s2_op == BANK_LOOKUP) || (s2_op == BANK_INVALIDATE) || (s2_op == BANK_SWEEP);
  assign s2_pwc_swept = (s2_op == BANK_SWEEP) && (s2_set < SET_BITS'(PWC_SETS));
  assign s2_pwc_read = (s2_op == BANK_PWC_LOOKUP) || (s2_op == BANK_PWC_FILL) || s2_pwc_swept;

  assign s3_pwc_fill = s3_op == BANK_PWC_FILL;
  assign s3_tlb_read = (s3_op == BANK_LOOKUP) || (s3_op == BANK_INVALIDATE) || (s3_op == BANK_SWEEP);
  assign s3_pwc_swept = (s3_op == BANK_SWEEP) && (s3_set < SET_BITS'(PWC_SETS));
  assign s3_pwc_read = (s3_op == BANK_PWC_LOOKUP) || s3_pwc_swept;

  assign s4_lookup = s4_op == BANK_LOOKUP;
  assign s4_pwc_lookup = s4_op == BANK_PWC_LOOKUP;
  assign s4_invalidate = s4_op == BANK_INVALIDATE;
  assign s4_sweep = s4_op == BANK_SWEEP;
  assign s4_pwc_swept = s4_sweep && (s4_set < SET_BITS'(PWC_SETS));
  assign s4_clear_all = s4_op == BANK_CLEAR_ALL;

  // VALID BITS

  logic [SETS-1:0][WAYS-1:0] tlb_valid;
  logic [PWC_SETS-1:0][PWC_WAYS-1:0] pwc_valid;
  logic [SETS-1:0][WAYS-1:0] tlb_set_mask;
  logic [SETS-1:0][WAYS-1:0] tlb_clear_mask;
  logic [PWC_SETS-1:0][PWC_WAYS-1:0] pwc_set_mask;
  logic [PWC_SETS-1:0][PWC_WAYS-1:0] pwc_clear_mask;
  logic tlb_clear_all;
  logic pwc_clear_all;

  // A set and a clear of one bit at the same edge leave it clear.
  always_ff @(posedge clk) begin
    if (reset || tlb_clear_all) begin
      tlb_valid <= '0;
    end else begin
      tlb_valid <= (tlb_valid | tlb_set_mask) & ~tlb_clear_mask;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || pwc_clear_all) begin
      pwc_valid <= '0;
    end else begin
      pwc_valid <= (pwc_valid | pwc_set_mask) & ~pwc_clear_mask;
    end
  end

  assign tlb_valid_read = tlb_valid[s2_set];
  assign pwc_valid_read = pwc_valid[s2_row];

  // TLB FILL (EDGE 3)

  logic [WAYS-1:0] tlb_free;
  logic [WAYS-1:0] tlb_first_free;
  logic [WAYS-1:0] tlb_fill_way;
  logic [WAYS-1:0] tlb_write;
  logic [$clog2(WAYS)-1:0] tlb_replace;

  assign tlb_free = ~tlb_valid_read;
  assign tlb_first_free = tlb_free & (~tlb_free + WAYS'(1));
  assign tlb_fill_way = (tlb_free != '0) ? tlb_first_free : (WAYS'(1) << tlb_replace);
  assign tlb_write = s2_fill ? tlb_fill_way : '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      tlb_replace <= '0;
    end else if (s2_fill && (tlb_free == '0)) begin
      tlb_replace <= tlb_replace + 1'b1;
    end
  end

  always_comb begin
    for (int set = 0; set < SETS; set++) begin
      tlb_set_mask[set] = (s2_set == SET_BITS'(set)) ? tlb_write : '0;
    end
  end

  // TLB WAYS

  logic tlb_enable;
  logic [WAYS-1:0][ROW_BITS-1:0] tlb_read_data;

  // A fill enables all four macros, so the chip enables stay off the late fill-way decision.
  assign tlb_enable = s2_tlb_read | s2_fill;

  for (genvar way = 0; way < WAYS; way++) begin : tlb_way
    sram_256x128 u_sram (
      .clk(clk),
      .enable(tlb_enable),
      .write(tlb_write[way]),
      .address(s2_set),
      .write_data({s2_data, s2_tag}),
      .read_data(tlb_read_data[way])
    );
  end

  // PAGE-WALK CACHE FILL (EDGE 4)

  logic [PWC_WAYS-1:0] pwc_free;
  logic [PWC_WAYS-1:0] pwc_first_free;
  logic [PWC_WAYS-1:0] pwc_fill_way;
  logic [PWC_WAYS-1:0] pwc_write;
  logic pwc_replace;

  // The fill sees its row as sampled at edge 3 less what that same edge cleared. No fill can set
  // a bit of the row at edge 3, because the slot after a page-walk cache fill stays empty.
  assign pwc_free = ~(s3_pwc_valid & ~s3_pwc_cleared);
  assign pwc_first_free = pwc_free & (~pwc_free + PWC_WAYS'(1));
  assign pwc_fill_way = (pwc_free != '0) ? pwc_first_free : (PWC_WAYS'(1) << pwc_replace);
  assign pwc_write = s3_pwc_fill ? pwc_fill_way : '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      pwc_replace <= 1'b0;
    end else if (s3_pwc_fill && (pwc_free == '0)) begin
      pwc_replace <= ~pwc_replace;
    end
  end

  always_comb begin
    for (int set = 0; set < PWC_SETS; set++) begin
      pwc_set_mask[set] = (s3_row == PWC_SET_BITS'(set)) ? pwc_write : '0;
    end
  end

  // PAGE-WALK CACHE SRAM

  logic pwc_enable;
  logic [PWC_SET_BITS-1:0] pwc_address;
  logic [PWC_WAYS-1:0][ROW_BITS-1:0] pwc_read_data;
  logic [PWC_WAYS-1:0][ROW_BITS-1:0] pwc_write_data;

  // The write-back at edge 4 takes the port in the empty slot that follows the fill.
  assign pwc_enable = s2_pwc_read | s3_pwc_fill;
  assign pwc_address = s3_pwc_fill ? s3_row : s2_row;

  // Read, merge and write back, because the macro has no write mask.
  always_comb begin
    for (int way = 0; way < PWC_WAYS; way++) begin
      pwc_write_data[way] = pwc_write[way] ? {s3_data, s3_tag} : pwc_read_data[way];
    end
  end

  sram_64x256 u_pwc_sram (
    .clk(clk),
    .enable(pwc_enable),
    .write(s3_pwc_fill),
    .address(pwc_address),
    .write_data(pwc_write_data),
    .read_data(pwc_read_data)
  );

  // SRAM DATA REGISTERS (EDGE 4)

  logic [WAYS-1:0][ROW_BITS-1:0] tlb_row;
  logic [PWC_WAYS-1:0][ROW_BITS-1:0] pwc_row;

  for (genvar way = 0; way < WAYS; way++) begin : tlb_row_register
    logic row_clk;
    logic [ROW_BITS-1:0] row;

    // Every clock gate also opens during reset, so that the synchronous reset reaches the
    // registers behind it.
    clock_gate u_clock_gate (
      .clk(clk),
      .enable(s3_tlb_read | reset),
      .test_enable(test_enable),
      .gated_clk(row_clk)
    );

    always_ff @(posedge row_clk) begin
      if (reset) begin
        row <= '0;
      end else begin
        row <= tlb_read_data[way];
      end
    end

    assign tlb_row[way] = row;
  end

  logic pwc_row_clk;

  clock_gate u_pwc_clock_gate (
    .clk(clk),
    .enable(s3_pwc_read | reset),
    .test_enable(test_enable),
    .gated_clk(pwc_row_clk)
  );

  always_ff @(posedge pwc_row_clk) begin
    if (reset) begin
      pwc_row <= '0;
    end else begin
      pwc_row <= pwc_read_data;
    end
  end

  // BATCH REGISTER SETS

  logic [BATCH_SETS-1:0][BATCH_DEPTH-1:0][TAG_BITS-1:0] batch_value;
  logic [BATCH_SETS-1:0][BATCH_DEPTH-1:0][TAG_BITS-1:0] batch_mask;
  logic [BATCH_SETS-1:0][BATCH_DEPTH-1:0][1:0] batch_caches;

  for (genvar register_set = 0; register_set < BATCH_SETS; register_set++) begin : batch_set
    for (genvar entry = 0; entry < BATCH_DEPTH; entry++) begin : batch_entry
      logic load;
      logic entry_clk;
      logic [TAG_BITS-1:0] value;
      logic [TAG_BITS-1:0] mask;
      logic [1:0] caches;

      assign load = load_valid && (load_set == 1'(register_set))
                    && (load_index == BATCH_INDEX_BITS'(entry));

      clock_gate u_clock_gate (
        .clk(clk),
        .enable(load | reset),
        .test_enable(test_enable),
        .gated_clk(entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        if (reset) begin
          value <= '0;
          mask <= '0;
          caches <= '0;
        end else begin
          value <= load_value;
          mask <= load_mask;
          caches <= load_caches;
        end
      end

      assign batch_value[register_set][entry] = value;
      assign batch_mask[register_set][entry] = mask;
      assign batch_caches[register_set][entry] = caches;
    end
  end

  // TAG COMPARE (EDGE 5)

  logic [WAYS-1:0] tlb_tag_match;
  logic [PWC_WAYS-1:0] pwc_tag_match;

  for (genvar way = 0; way < WAYS; way++) begin : tlb_tag_compare
    assign tlb_tag_match[way] = tlb_row[way][TAG_BITS-1:0] == s4_tag;
  end

  for (genvar way = 0; way < PWC_WAYS; way++) begin : pwc_tag_compare
    assign pwc_tag_match[way] = pwc_row[way][TAG_BITS-1:0] == s4_tag;
  end

  // BATCHED SWEEP COMPARE (EDGE 5)

  logic [BATCH_DEPTH-1:0][TAG_BITS-1:0] sweep_value;
  logic [BATCH_DEPTH-1:0][TAG_BITS-1:0] sweep_mask;
  logic [BATCH_DEPTH-1:0][1:0] sweep_caches;
  logic [WAYS-1:0][BATCH_DEPTH-1:0] tlb_entry_match;
  logic [PWC_WAYS-1:0][BATCH_DEPTH-1:0] pwc_entry_match;
  logic [WAYS-1:0] tlb_sweep_match;
  logic [PWC_WAYS-1:0] pwc_sweep_match;

  assign sweep_value = batch_value[s4_batch];
  assign sweep_mask = batch_mask[s4_batch];
  assign sweep_caches = batch_caches[s4_batch];

  for (genvar entry = 0; entry < BATCH_DEPTH; entry++) begin : sweep_entry
    for (genvar way = 0; way < WAYS; way++) begin : tlb_compare
      assign tlb_entry_match[way][entry] = sweep_caches[entry][CACHE_TLB]
                                           && batch_match(tlb_row[way][TAG_BITS-1:0], sweep_value[entry], sweep_mask[entry]);
    end
    for (genvar way = 0; way < PWC_WAYS; way++) begin : pwc_compare
      assign pwc_entry_match[way][entry] = sweep_caches[entry][CACHE_PWC]
                                           && batch_match(pwc_row[way][TAG_BITS-1:0], sweep_value[entry], sweep_mask[entry]);
    end
  end

  for (genvar way = 0; way < WAYS; way++) begin : tlb_sweep
    assign tlb_sweep_match[way] = tlb_entry_match[way] != '0;
  end

  for (genvar way = 0; way < PWC_WAYS; way++) begin : pwc_sweep
    assign pwc_sweep_match[way] = pwc_entry_match[way] != '0;
  end

  // VALID-BIT CLEARS (EDGE 5)

  logic [WAYS-1:0] tlb_clear_ways;
  logic [PWC_WAYS-1:0] pwc_clear_ways;

  always_comb begin
    tlb_clear_ways = '0;
    if (s4_invalidate) begin
      tlb_clear_ways = tlb_tag_match;
    end else if (s4_sweep) begin
      tlb_clear_ways = tlb_sweep_match;
    end
  end

  assign pwc_clear_ways = s4_pwc_swept ? pwc_sweep_match : '0;
  assign tlb_clear_all = s4_clear_all && s4_caches[CACHE_TLB];
  assign pwc_clear_all = s4_clear_all && s4_caches[CACHE_PWC];

  always_comb begin
    for (int set = 0; set < SETS; set++) begin
      tlb_clear_mask[set] = (s4_set == SET_BITS'(set)) ? tlb_clear_ways : '0;
    end
    for (int set = 0; set < PWC_SETS; set++) begin
      pwc_clear_mask[set] = (s4_row == PWC_SET_BITS'(set)) ? pwc_clear_ways : '0;
    end
  end

  // Clears of the set that stage 2 reads, and of the set that stage 3 holds
  always_comb begin
    tlb_cleared_read = '0;
    tlb_cleared_stage3 = '0;
    if (tlb_clear_all) begin
      tlb_cleared_read = '1;
      tlb_cleared_stage3 = '1;
    end else begin
      if (s4_set == s2_set) begin
        tlb_cleared_read = tlb_clear_ways;
      end
      if (s4_set == s3_set) begin
        tlb_cleared_stage3 = tlb_clear_ways;
      end
    end
  end

  always_comb begin
    pwc_cleared_stage3 = '0;
    if (pwc_clear_all) begin
      pwc_cleared_stage3 = '1;
    end else if (s4_row == s3_row) begin
      pwc_cleared_stage3 = pwc_clear_ways;
    end
  end

  always_comb begin
    pwc_cleared_read = '0;
    if (pwc_clear_all) begin
      pwc_cleared_read = '1;
    end else if (s4_row == s2_row) begin
      pwc_cleared_read = pwc_clear_ways;
    end
  end

  // LOOKUP RESULT (EDGE 5)

  logic [WAYS+PWC_WAYS-1:0] hit_ways;
  logic [WAYS+PWC_WAYS-1:0] hit_first;
  logic [WAYS+PWC_WAYS-1:0][ROW_BITS-1:0] hit_rows;
  logic [ROW_BITS-1:0] hit_entry;

  // A hit needs the valid bit as sampled at edge 3 and no clear of the way at edge 3 or 4. A fill
  // that sets the bit again after a clear brings other data than the row that was read.
  assign hit_ways[WAYS-1:0] = s4_lookup ? (tlb_tag_match & s4_tlb_valid & ~s4_tlb_cleared) : '0;
  assign hit_ways[WAYS+PWC_WAYS-1:WAYS] = s4_pwc_lookup ? (pwc_tag_match & s4_pwc_valid & ~s4_pwc_cleared) : '0;
  assign hit_first = hit_ways & (~hit_ways + (WAYS + PWC_WAYS)'(1));
  assign hit_rows = {pwc_row, tlb_row};

  always_comb begin
    hit_entry = '0;
    for (int way = 0; way < WAYS + PWC_WAYS; way++) begin
      hit_entry |= hit_first[way] ? hit_rows[way] : '0;
    end
  end

  // OUTPUT REGISTERS (EDGE 5)

  always_ff @(posedge clk) begin
    if (reset) begin
      bank_rsp_valid <= 1'b0;
      bank_rsp_hit <= 1'b0;
      bank_rsp_multi <= 1'b0;
      bank_rsp_entry <= '0;
    end else begin
      bank_rsp_valid <= s4_lookup || s4_pwc_lookup;
      bank_rsp_hit <= hit_ways != '0;
      bank_rsp_multi <= hit_ways != hit_first;
      bank_rsp_entry <= hit_entry;
    end
  end

endmodule
