// Request and acknowledge handshakes that carry CONTROL to the core and STATUS and COUNT back.
module citadelle_cdc
  import citadelle_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   reset_n,
  input  logic                   reg_clk,
  input  logic                   reg_rst_n,
  input  logic                   reg_reset_n,
  input  logic                   test_mode,

  // CONTROL, REGISTER SIDE
  input  logic [LIMIT_WIDTH-1:0] control_limit,
  input  logic                   control_stop_enable,

  // CONTROL, CORE COPY
  output logic [LIMIT_WIDTH-1:0] limit_setting,
  output logic                   stop_enable_setting,
  output logic                   settings_valid,

  // STATUS, CORE SIDE
  input  logic                   status_valid,
  input  logic [31:0]            status_word,

  // STATUS AND COUNT, REGISTER SIDE
  output logic [31:0]            status_register,
  output logic [COUNT_WIDTH-1:0] count_register
);

  localparam int CONTROL_WIDTH = LIMIT_WIDTH + 1;

  // RESETS
  // Each handshake is held in reset while either domain is, so that both ends restart together
  // and every value is sent again once both resets have ended. The copies are taken from the
  // reset pins, so that no synchronised reset is also used as an asynchronous one. In test mode
  // they hold the pin's reset until an edge of their own clock, because a core reset of a few clk
  // cycles can fall between two reg_clk edges and would otherwise never reach the register side.
  logic core_reset_reg_n;                            // core reset seen on reg_clk
  logic reg_reset_core_n;                            // register reset seen on clk
  logic handshake_reset_reg_n;
  logic handshake_reset_core_n;

  citadelle_reset_sync #(
    .HOLD_TO_EDGE (1'b1)
  ) core_reset_sync (
    .clk         (reg_clk),
    .reset_in_n  (rst_n),
    .test_mode   (test_mode),
    .reset_out_n (core_reset_reg_n)
  );

  citadelle_reset_sync #(
    .HOLD_TO_EDGE (1'b1)
  ) reg_reset_sync (
    .clk         (clk),
    .reset_in_n  (reg_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (reg_reset_core_n)
  );

  assign handshake_reset_reg_n = reg_reset_n && core_reset_reg_n;
  assign handshake_reset_core_n = reset_n && reg_reset_core_n;

  // CONTROL, REGISTER SIDE
  logic [CONTROL_WIDTH-1:0] control_value;
  logic [CONTROL_WIDTH-1:0] control_sent;
  logic                     control_resend;
  logic                     control_request;
  logic                     control_acknowledge_reg;
  logic                     control_send;

  assign control_value = {control_stop_enable, control_limit};

  assign control_send = !control_request && !control_acknowledge_reg && (control_resend || control_value != control_sent);

  always_ff @(posedge reg_clk) begin
    if (!handshake_reset_reg_n) begin
      control_request <= 1'b0;
      control_resend <= 1'b1;
    end else if (control_send) begin
      control_request <= 1'b1;
      control_resend <= 1'b0;
    end else if (control_acknowledge_reg) begin
      control_request <= 1'b0;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (control_send) begin
      control_sent <= control_value;
    end
  end

  // CONTROL, CORE SIDE
  logic control_request_core;
  logic control_acknowledge;

  citadelle_sync control_request_sync (
    .clk      (clk),
    .reset_n  (handshake_reset_core_n),
    .data_in  (control_request),
    .data_out (control_request_core)
  );

  always_ff @(posedge clk) begin
    if (!handshake_reset_core_n) begin
      control_acknowledge <= 1'b0;
    end else begin
      control_acknowledge <= control_request_core;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      limit_setting <= LIMIT_RESET;
      stop_enable_setting <= STOP_ENABLE_RESET;
    end else if (control_request_core && !control_acknowledge) begin
      limit_setting <= control_sent[LIMIT_WIDTH-1:0];
      stop_enable_setting <= control_sent[LIMIT_WIDTH];
    end
  end

  // The copy is valid from the first transfer after a core reset. The register side sees every
  // core reset through its own synchroniser and sends CONTROL again when it ends.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      settings_valid <= 1'b0;
    end else if (control_request_core && !control_acknowledge) begin
      settings_valid <= 1'b1;
    end
  end

  citadelle_sync control_acknowledge_sync (
    .clk      (reg_clk),
    .reset_n  (handshake_reset_reg_n),
    .data_in  (control_acknowledge),
    .data_out (control_acknowledge_reg)
  );

  // STATUS, CORE SIDE
  // Status beats can follow each other faster than a handshake completes, so only the latest
  // status and count are sent.
  logic [31:0]            latest_status;
  logic [COUNT_WIDTH-1:0] codeword_count;
  logic [31:0]            status_sent;
  logic [COUNT_WIDTH-1:0] count_sent;
  logic                   status_pending;
  logic                   status_request;
  logic                   status_acknowledge_core;
  logic                   status_send;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      latest_status <= '0;
      codeword_count <= '0;
    end else if (status_valid) begin
      latest_status <= status_word;
      codeword_count <= codeword_count + COUNT_WIDTH'(1);
    end
  end

  assign status_send = !status_request && !status_acknowledge_core && status_pending;

  always_ff @(posedge clk) begin
    if (!handshake_reset_core_n) begin
      status_request <= 1'b0;
      status_pending <= 1'b1;
    end else begin
      if (status_send) begin
        status_request <= 1'b1;
      end else if (status_acknowledge_core) begin
        status_request <= 1'b0;
      end
      if (status_valid) begin
        status_pending <= 1'b1;
      end else if (status_send) begin
        status_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (status_send) begin
      status_sent <= latest_status;
      count_sent <= codeword_count;
    end
  end

  // STATUS, REGISTER SIDE
  logic status_request_reg;
  logic status_acknowledge;

  citadelle_sync status_request_sync (
    .clk      (reg_clk),
    .reset_n  (handshake_reset_reg_n),
    .data_in  (status_request),
    .data_out (status_request_reg)
  );

  always_ff @(posedge reg_clk) begin
    if (!handshake_reset_reg_n) begin
      status_acknowledge <= 1'b0;
      status_register <= '0;
      count_register <= '0;
    end else begin
      status_acknowledge <= status_request_reg;
      if (status_request_reg && !status_acknowledge) begin
        status_register <= status_sent;
        count_register <= count_sent;
      end
    end
  end

  citadelle_sync status_acknowledge_sync (
    .clk      (clk),
    .reset_n  (handshake_reset_core_n),
    .data_in  (status_acknowledge),
    .data_out (status_acknowledge_core)
  );

endmodule
