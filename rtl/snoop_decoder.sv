// Snoop port, message decode and the queue of invalidations and sync markers.
module snoop_decoder
  import sibuyan_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic ready_n,
  input  logic test_enable,

  input  logic snp_valid,
  output logic snp_ready,
  input  logic [127:0] snp_data,

  output logic head_valid,
  output queue_entry_t head_entry,
  input  logic head_pop,

  output inval_record_t [QUEUE_DEPTH-1:0] queue_records,
  output logic [QUEUE_DEPTH-1:0] queue_live,
  output logic arrival_valid,
  output inval_record_t arrival_record,

  output logic error_snoop,
  output logic [31:0] error_snoop_data
);

  localparam int POINTER_BITS = $clog2(QUEUE_DEPTH);
  localparam int COUNT_BITS = POINTER_BITS + 1;

  // PORT REGISTER

  logic port_ready;
  logic transfer;
  logic message_clk;
  logic message_valid;
  logic [127:0] message;

  assign snp_ready = port_ready & ~ready_n;
  assign transfer = snp_valid & snp_ready;

  clock_gate u_message_gate (
    .clk(clk),
    .enable(transfer | ~rst_n),
    .test_enable(test_enable),
    .gated_clk(message_clk)
  );

  always_ff @(posedge message_clk) begin
    if (!rst_n) begin
      message <= '0;
    end else begin
      message <= snp_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      message_valid <= 1'b0;
    end else begin
      message_valid <= transfer;
    end
  end

  // QUEUE SPACE

  // The count includes the message in the port register, which always enters the queue in
  // the next cycle. Both late inputs select between precomputed values to keep snp_valid's
  // path short.
  logic [COUNT_BITS-1:0] occupied;
  logic [COUNT_BITS-1:0] occupied_up;
  logic [COUNT_BITS-1:0] occupied_down;
  logic almost_full;
  logic full;

  assign occupied_up = occupied + 1'b1;
  assign occupied_down = occupied - 1'b1;
  assign full = occupied == COUNT_BITS'(QUEUE_DEPTH);
  assign almost_full = occupied == COUNT_BITS'(QUEUE_DEPTH - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupied <= '0;
      port_ready <= 1'b1;
    end else begin
      if (transfer && !head_pop) begin
        occupied <= occupied_up;
      end else if (head_pop && !transfer) begin
        occupied <= occupied_down;
      end
      port_ready <= head_pop || !(full || (almost_full && transfer));
    end
  end

  // DECODE

  logic [1:0] kind;
  logic [1:0] scope;
  logic [1:0] ric;
  logic prs;
  logic [1:0] page_size;
  logic sync_message;
  logic zero_fields_clear;
  logic wellformed;
  logic [1:0] action_scope;
  logic [1:0] action_ric;
  logic [2:0] ric_caches;
  logic ea_process;
  logic ea_partition;
  queue_entry_t entry;

  assign kind = message[1:0];
  assign scope = message[3:2];
  assign ric = message[5:4];
  assign prs = message[6];
  assign page_size = message[8:7];
  assign sync_message = kind == SNP_SYNC;
  assign zero_fields_clear = (message[15:9] == '0) && (message[63:48] == '0) && (message[127:116] == '0);

  always_comb begin
    if (sync_message) begin
      wellformed = message[127:2] == '0;
    end else begin
      wellformed = (kind == SNP_INVALIDATE) && zero_fields_clear && (ric != 2'd3) && !((scope == IS_PROCESS) && !prs);
    end
  end

  // A malformed invalidation becomes an all-scope invalidation of every cache.
  assign action_scope = wellformed ? scope : IS_ALL;
  assign action_ric = wellformed ? ric : RIC_ALL;
  assign ea_process = (action_scope == IS_EA) && prs;
  assign ea_partition = (action_scope == IS_EA) && !prs;

  always_comb begin
    case (action_ric)
      RIC_TLB: ric_caches = 3'b001;
      RIC_PWC: ric_caches = 3'b010;
      default: ric_caches = 3'b111;
    endcase
  end

  always_comb begin
    entry = '0;
    entry.sync = sync_message;
    entry.record.stamp = '0;
    if (!sync_message) begin
      entry.issue_invalidate = ea_process && (action_ric != RIC_PWC);
      entry.issue_clear_all = action_scope == IS_ALL;
      entry.batch = (action_scope == IS_PROCESS) || (action_scope == IS_PARTITION) || ea_partition || (ea_process && (action_ric != RIC_TLB));
      entry.splinter = entry.issue_invalidate;
      entry.caches = ea_process ? (ric_caches & 3'b110) : ric_caches;
      entry.match_pid = (action_scope == IS_PROCESS) || ea_process;
      entry.record.size = page_size;
      entry.record.lpid = message[27:16];
      entry.record.pid = message[47:28];
      entry.record.page = message[115:76];
      if (action_scope == IS_ALL) begin
        entry.record.walk_scope = COVER_ALL;
      end else if ((action_scope == IS_PARTITION) || ea_partition) begin
        entry.record.walk_scope = COVER_PARTITION;
      end else if ((action_scope == IS_PROCESS) || (action_ric != RIC_TLB)) begin
        entry.record.walk_scope = COVER_PROCESS;
      end else begin
        entry.record.walk_scope = COVER_PAGE;
      end
    end
  end

  // SYNC NUMBERS

  logic [SYNC_NUMBER_BITS-1:0] next_sync;
  queue_entry_t stamped_entry;

  always_comb begin
    stamped_entry = entry;
    stamped_entry.record.stamp = next_sync;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_sync <= '0;
    end else if (message_valid && sync_message) begin
      next_sync <= next_sync + 1'b1;
    end
  end

  // ERROR LOG

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_snoop <= 1'b0;
      error_snoop_data <= '0;
    end else begin
      error_snoop <= message_valid && !wellformed;
      error_snoop_data <= message[31:0];
    end
  end

  // QUEUE

  logic [QUEUE_DEPTH-1:0] write_select;
  logic [QUEUE_DEPTH-1:0] read_select;
  logic [QUEUE_DEPTH-1:0] valid;
  queue_entry_t [QUEUE_DEPTH-1:0] entries;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= QUEUE_DEPTH'(1);
      read_select <= QUEUE_DEPTH'(1);
      valid <= '0;
    end else begin
      if (message_valid) begin
        write_select <= {write_select[QUEUE_DEPTH-2:0], write_select[QUEUE_DEPTH-1]};
      end
      if (head_pop) begin
        read_select <= {read_select[QUEUE_DEPTH-2:0], read_select[QUEUE_DEPTH-1]};
      end
      valid <= (valid & ~(head_pop ? read_select : '0)) | (message_valid ? write_select : '0);
    end
  end

  for (genvar index = 0; index < QUEUE_DEPTH; index++) begin : queue_slot
    logic slot_clk;
    queue_entry_t slot_entry;

    clock_gate u_clock_gate (
      .clk(clk),
      .enable((message_valid & write_select[index]) | ~rst_n),
      .test_enable(test_enable),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      if (!rst_n) begin
        slot_entry <= '0;
      end else begin
        slot_entry <= stamped_entry;
      end
    end

    assign entries[index] = slot_entry;
    assign queue_records[index] = entries[index].record;
    assign queue_live[index] = valid[index] & ~entries[index].sync;
  end

  // HEAD

  always_comb begin
    head_entry = '0;
    for (int index = 0; index < QUEUE_DEPTH; index++) begin
      head_entry |= read_select[index] ? entries[index] : '0;
    end
  end

  assign head_valid = (valid & read_select) != '0;

  // NEWEST ENTRY

  // Walks are marked from this copy in the cycle the entry first shows in the queue, so a
  // walk start is compared either with the queued entry or marked by this one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival_valid <= 1'b0;
      arrival_record <= '0;
    end else begin
      arrival_valid <= message_valid && !sync_message;
      arrival_record <= stamped_entry.record;
    end
  end

endmodule
