// Register file behind the request and acknowledge port.
module citadelle_registers
  import citadelle_pkg::*;
(
  input  logic                   reg_clk,
  input  logic                   reg_reset_n,

  // REGISTER PORT
  input  logic                   reg_req,
  input  logic                   reg_write,
  input  logic [7:0]             reg_addr,
  input  logic [31:0]            reg_wdata,
  output logic                   reg_ack,
  output logic [31:0]            reg_rdata,

  // CONTROL
  output logic [LIMIT_WIDTH-1:0] control_limit,
  output logic                   control_stop_enable,

  // STATUS FROM THE CORE
  input  logic [31:0]            status_register,
  input  logic [COUNT_WIDTH-1:0] count_register
);

  logic        acknowledge;
  logic        request_seen;
  logic        transfer;
  logic [31:0] read_value;

  // HANDSHAKE
  assign request_seen = reg_req && !acknowledge;
  assign reg_ack = acknowledge && reg_reset_n;
  assign transfer = reg_req && reg_ack;

  always_ff @(posedge reg_clk) begin
    if (!reg_reset_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_seen;
    end
  end

  // READ
  // STATUS carries no clean bit across the crossing. It is formed here from the copy's converged,
  // limit reached and U bits, which all read 0 after either reset.
  always_comb begin
    read_value = '0;
    case (reg_addr)
      REGISTER_ID: read_value = ID_VALUE;
      REGISTER_CONTROL: begin
        read_value[LIMIT_WIDTH-1:0] = control_limit;
        read_value[LIMIT_WIDTH] = control_stop_enable;
      end
      REGISTER_STATUS: begin
        read_value = status_register;
        read_value[STATUS_CLEAN] = status_register[STATUS_CONVERGED] || (status_register[STATUS_LIMIT_REACHED] && status_register[31:STATUS_FAILURES_LSB] == '0);
      end
      REGISTER_COUNT: read_value[COUNT_WIDTH-1:0] = count_register;
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge reg_clk) begin
    if (!reg_reset_n) begin
      reg_rdata <= '0;
    end else if (request_seen && !reg_write) begin
      reg_rdata <= read_value;
    end else begin
      reg_rdata <= '0;
    end
  end

  // CONTROL WRITE
  // A limit of 0 would start no layer, so it is stored as 1.
  always_ff @(posedge reg_clk) begin
    if (!reg_reset_n) begin
      control_limit <= LIMIT_RESET;
      control_stop_enable <= STOP_ENABLE_RESET;
    end else if (transfer && reg_write && reg_addr == REGISTER_CONTROL) begin
      control_limit <= reg_wdata[LIMIT_WIDTH-1:0] == '0 ? LIMIT_WIDTH'(1) : reg_wdata[LIMIT_WIDTH-1:0];
      control_stop_enable <= reg_wdata[LIMIT_WIDTH];
    end
  end

endmodule
