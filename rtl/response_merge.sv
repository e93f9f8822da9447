// Response merge of the four banks and the table caches into the core response port.
module response_merge
  import sibuyan_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  response_track_t response_track,
  input  logic control_lookup_enable,

  input  logic [BANKS-1:0] bank_rsp_valid,
  input  logic [BANKS-1:0] bank_rsp_hit,
  input  logic [BANKS-1:0] bank_rsp_multi,
  input  logic [BANKS-1:0][127:0] bank_rsp_entry,
  input  logic tc_rsp_valid,
  input  logic tc_rsp_hit,
  input  logic tc_rsp_multi,
  input  logic [127:0] tc_rsp_entry,

  output logic core_rsp_valid,
  output logic [3:0] core_rsp_op,
  output logic [WALK_ID_BITS-1:0] core_rsp_walk,
  output logic core_rsp_hit,
  output logic [127:0] core_rsp_entry,
  output logic core_rsp_dropped,
  output logic core_rsp_multi,
  output logic error_multi
);

  localparam int SOURCES = BANKS + 1;

  // HIT SELECT

  // Only the units that got the lookup answer with a valid result, so the banks and the
  // table caches merge the same way for every kind of lookup. Bank 0 has priority.
  logic [SOURCES-1:0] hits;
  logic [SOURCES-1:0] first_hit;
  logic [SOURCES-1:0][127:0] entries;
  logic [127:0] hit_entry;
  logic enabled;
  logic any_hit;
  logic multiple;

  assign hits = {tc_rsp_valid & tc_rsp_hit, bank_rsp_valid & bank_rsp_hit};
  assign first_hit = hits & (~hits + SOURCES'(1));
  assign entries = {tc_rsp_entry, bank_rsp_entry};
  assign enabled = response_track.lookup & control_lookup_enable;
  assign any_hit = enabled && (hits != '0);
  assign multiple = enabled && ((hits != first_hit) || ((bank_rsp_valid & bank_rsp_multi) != '0) || (tc_rsp_valid && tc_rsp_multi));

  always_comb begin
    hit_entry = '0;
    for (int source = 0; source < SOURCES; source++) begin
      hit_entry |= first_hit[source] ? entries[source] : '0;
    end
  end

  // OUTPUT REGISTER (EDGE 6)

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_rsp_valid <= 1'b0;
      core_rsp_op <= '0;
      core_rsp_walk <= '0;
      core_rsp_hit <= 1'b0;
      core_rsp_entry <= '0;
      core_rsp_dropped <= 1'b0;
      core_rsp_multi <= 1'b0;
      error_multi <= 1'b0;
    end else begin
      core_rsp_valid <= response_track.valid;
      core_rsp_op <= response_track.op;
      core_rsp_walk <= response_track.walk;
      core_rsp_hit <= any_hit;
      core_rsp_entry <= any_hit ? hit_entry : '0;
      core_rsp_dropped <= response_track.dropped;
      core_rsp_multi <= multiple;
      error_multi <= multiple;
    end
  end

endmodule
