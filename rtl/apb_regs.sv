// APB4 slave on pclk and the register file it reaches in the nest domain.
module apb_regs
  import sibuyan_pkg::*;
(
  input  logic pclk,
  input  logic apb_rst_n,
  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0] apb_pstrb,
  input  logic [2:0] apb_pprot,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr,

  input  logic clk,
  input  logic rst_n,
  input  logic nest_in_reset,
  output logic control_lookup_enable,
  output logic control_fill_enable,
  input  logic error_snoop,
  input  logic [31:0] error_snoop_data,
  input  logic error_multi,
  input  logic error_op,
  input  logic [3:0] splinter,
  input  logic sync_ack
);

  localparam int REGISTERS = 6;
  localparam int SELECT_ID = 0;
  localparam int SELECT_CONTROL = 1;
  localparam int SELECT_STATUS = 2;
  localparam int SELECT_SNOOP = 3;
  localparam int SELECT_SPLINTER = 4;
  localparam int SELECT_COUNT = 5;
  localparam logic [REGISTERS-1:0] READ_ONLY = REGISTERS'((1 << SELECT_ID) | (1 << SELECT_SNOOP) | (1 << SELECT_SPLINTER) | (1 << SELECT_COUNT));
  localparam int STATUS_BITS = 3;

  // APB ADDRESS DECODE

  logic [REGISTERS-1:0] address_select;
  logic address_error;

  always_comb begin
    address_select = '0;
    case ({apb_paddr[11:2], 2'b00})
      REG_ID: address_select[SELECT_ID] = 1'b1;
      REG_CONTROL: address_select[SELECT_CONTROL] = 1'b1;
      REG_ERROR_STATUS: address_select[SELECT_STATUS] = 1'b1;
      REG_ERROR_SNOOP: address_select[SELECT_SNOOP] = 1'b1;
      REG_SPLINTER: address_select[SELECT_SPLINTER] = 1'b1;
      REG_SYNC_COUNT: address_select[SELECT_COUNT] = 1'b1;
      default: address_select = '0;
    endcase
  end

  assign address_error = (address_select == '0) || (apb_pwrite && ((address_select & READ_ONLY) != '0));

  // APB HANDSHAKE

  typedef enum logic [1:0] {
    APB_IDLE,
    APB_WAIT,
    APB_DONE
  } apb_state_t;

  apb_state_t apb_state;
  logic request;
  logic acknowledge_n;
  logic acknowledge_n_sync;
  logic launch;
  logic answered;

  sync_cell u_acknowledge_sync (
    .clk(pclk),
    .rst_n(apb_rst_n),
    .d(acknowledge_n),
    .q(acknowledge_n_sync)
  );

  // The handshake is four-phase, and a request rises only while the acknowledge is low, so
  // an acknowledge always answers the request that is up. The acknowledge crosses inverted,
  // so this synchronizer reads busy while it leaves reset and no access starts on a stale low.
  assign launch = (apb_state == APB_IDLE) && apb_psel && acknowledge_n_sync;
  assign answered = (apb_state == APB_WAIT) && !acknowledge_n_sync;

  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      apb_state <= APB_IDLE;
      request <= 1'b0;
    end else begin
      case (apb_state)
        APB_IDLE: begin
          if (launch) begin
            request <= 1'b1;
            apb_state <= APB_WAIT;
          end
        end
        APB_WAIT: begin
          if (answered) begin
            request <= 1'b0;
            apb_state <= APB_DONE;
          end
        end
        APB_DONE: begin
          if (apb_psel && apb_penable && apb_pready) begin
            apb_state <= APB_IDLE;
          end
        end
        default: begin
          apb_state <= APB_IDLE;
        end
      endcase
    end
  end

  // HELD ACCESS

  // An APB reset drops the request, but an access that has already reached the nest domain
  // may still take effect there. The fields therefore clear one pclk cycle after the request
  // falls, which leaves the nest side ample time to finish with them.
  logic [REGISTERS-1:0] held_select;
  logic held_write;
  logic held_strobe;
  logic [STATUS_BITS-1:0] held_data;

  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      if (!request) begin
        held_select <= '0;
        held_write <= 1'b0;
        held_strobe <= 1'b0;
        held_data <= '0;
      end
    end else if (launch) begin
      held_select <= address_select;
      held_write <= apb_pwrite;
      held_strobe <= apb_pstrb[0];
      held_data <= apb_pwdata[STATUS_BITS-1:0];
    end
  end

  // APB RESPONSE

  logic [31:0] response_data;
  logic access_error;
  logic [31:0] read_data;

  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      access_error <= 1'b0;
    end else if (launch) begin
      access_error <= address_error;
    end
  end

  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      read_data <= '0;
    end else if (answered) begin
      read_data <= response_data;
    end
  end

  assign apb_pready = (apb_state == APB_DONE) && !nest_in_reset && apb_rst_n;
  assign apb_prdata = read_data;
  assign apb_pslverr = access_error;

  // NEST HANDSHAKE

  logic request_sync;
  logic access;

  sync_cell u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(request),
    .q(request_sync)
  );

  // A nest reset drops the acknowledge. A request that is still up is served again after
  // release, so a write that met the reset lands after it.
  assign access = request_sync && acknowledge_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge_n <= 1'b1;
    end else if (access) begin
      acknowledge_n <= 1'b0;
    end else if (!request_sync) begin
      acknowledge_n <= 1'b1;
    end
  end

  // REGISTER WRITES

  logic write_control;
  logic write_status;

  assign write_control = access && held_write && held_strobe && held_select[SELECT_CONTROL];
  assign write_status = access && held_write && held_strobe && held_select[SELECT_STATUS];

  // CONTROL

  logic [1:0] control;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control <= 2'b11;
    end else if (write_control) begin
      control <= held_data[1:0];
    end
  end

  assign control_lookup_enable = control[0];
  assign control_fill_enable = control[1];

  // ERROR STATUS AND SNOOP CAPTURE

  // A new error wins over a clear of its bit at the same edge, and then the snoop
  // capture takes the new message.
  logic [STATUS_BITS-1:0] error_status;
  logic [STATUS_BITS-1:0] status_set;
  logic [STATUS_BITS-1:0] status_clear;
  logic [31:0] snoop_capture;

  assign status_set = {error_op, error_multi, error_snoop};
  assign status_clear = write_status ? held_data : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_status <= '0;
    end else begin
      error_status <= (error_status & ~status_clear) | status_set;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snoop_capture <= '0;
    end else if (error_snoop && (!error_status[0] || status_clear[0])) begin
      snoop_capture <= error_snoop_data;
    end
  end

  // SYNC COUNT

  logic [31:0] sync_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sync_count <= '0;
    end else if (sync_ack) begin
      sync_count <= sync_count + 32'd1;
    end
  end

  // NEST RESPONSE

  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (!held_write) begin
      read_value |= held_select[SELECT_ID] ? ID_VALUE : '0;
      read_value |= held_select[SELECT_CONTROL] ? 32'(control) : '0;
      read_value |= held_select[SELECT_STATUS] ? 32'(error_status) : '0;
      read_value |= held_select[SELECT_SNOOP] ? snoop_capture : '0;
      read_value |= held_select[SELECT_SPLINTER] ? 32'(splinter) : '0;
      read_value |= held_select[SELECT_COUNT] ? sync_count : '0;
    end
  end

  // This register alone has no reset. Its acknowledge may still be on the way to the APB side when a
  // nest reset begins, and a cleared copy would complete that read with zero.
  always_ff @(posedge clk) begin
    if (access) begin
      response_data <= read_value;
    end
  end

endmodule
