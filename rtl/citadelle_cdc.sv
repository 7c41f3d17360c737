// Request and acknowledge handshakes that carry CONTROL to the core and STATUS and COUNT back,
// and the restart that pairs their two ends again after a reset of either domain.
module citadelle_cdc
  import citadelle_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   reset_n,
  input  logic                   reg_clk,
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

  // RESTART AFTER A CORE RESET
  // The register side learns of a core reset from the core itself, so that it cannot act on a
  // reset before the core has taken it. On every clk edge of a core reset restart_toggle is set
  // to the inverse of the echo that the register side returns. The register side copies the
  // synchronised toggle into restart_echo, and the edge on which the echo changes is its view of
  // the core reset: both of its handshake ends restart on it, STATUS and COUNT are cleared, and
  // CONTROL is sent again after it. The core's CONTROL end stays in reset until the echo equals
  // the toggle again. After the last edge of a core reset the toggle differs from the echo that
  // the core saw two edges before, so the echo must change after that, which is after the reset
  // pin fell: every CONTROL transfer that the core takes after a core reset was begun after the
  // register side's view of that reset. A second reset before the echo returns leaves the toggle
  // as it is, and the same argument holds for it.
  //
  // The echo changes on no other edge than a view or the register reset, which restarts the
  // register side's ends too. The register reset clears the echo; if the toggle is 1, the core's
  // CONTROL end waits for the echo once the register reset has ended, like after a core reset.
  //
  // In test mode the synchronisers of the resets are bypassed, and the core's CONTROL end restarts
  // with the core reset. The register side then also takes the core reset from a synchroniser of
  // the pin that holds it until the first reg_clk edge after the pin rises, so that a short pulse
  // is still seen. In both modes that copy also tells the register side when both resets act.
  logic restart_toggle;                              // clk
  logic restart_toggle_reg;                          // restart_toggle synchronised on reg_clk
  logic restart_echo;                                // reg_clk
  logic restart_echo_core;                           // restart_echo synchronised on clk
  logic core_view;                                   // the register side's view of a core reset
  logic core_reset_pin_reg_n;                        // test mode: the core reset pin seen on reg_clk
  logic control_reset_core_n;
  logic handshake_reset_reg_n;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      restart_toggle <= !restart_echo_core;
    end
  end

  citadelle_sync restart_toggle_sync (
    .clk      (reg_clk),
    .reset_n  (1'b1),
    .data_in  (restart_toggle),
    .data_out (restart_toggle_reg)
  );

  always_ff @(posedge reg_clk) begin
    if (!reg_reset_n) begin
      restart_echo <= 1'b0;
    end else begin
      restart_echo <= restart_toggle_reg;
    end
  end

  citadelle_sync restart_echo_sync (
    .clk      (clk),
    .reset_n  (1'b1),
    .data_in  (restart_echo),
    .data_out (restart_echo_core)
  );

  citadelle_reset_sync #(
    .HOLD_TO_EDGE (1'b1)
  ) core_reset_sync (
    .clk         (reg_clk),
    .reset_in_n  (rst_n),
    .test_mode   (test_mode),
    .reset_out_n (core_reset_pin_reg_n)
  );

  assign core_view = restart_echo != restart_toggle_reg || (test_mode && !core_reset_pin_reg_n);
  assign handshake_reset_reg_n = reg_reset_n && !core_view;
  assign control_reset_core_n = reset_n && (test_mode || restart_toggle == restart_echo_core);

  // RESTART AFTER A REGISTER RESET
  // The core's STATUS end learns of a register reset from a two-bit Gray count that the register
  // side advances on the edge on which its reset acts, also with clk stopped. The core copies the
  // synchronised count into core_epoch, and the clk edge on which the copy changes is the core's
  // view of the register reset: it drops the pending status and a request in flight. The register
  // side's STATUS end stays in reset until the synchronised echo equals the count. Four register
  // resets with clk stopped bring the count back to the echo, so a pair from before them may load.
  // The count is cleared while both resets act and the echo by the core reset, so both start equal.
  logic [1:0] register_epoch;                        // reg_clk
  logic [1:0] register_epoch_core;                   // register_epoch synchronised on clk
  logic [1:0] core_epoch;                            // clk
  logic [1:0] core_epoch_reg;                        // core_epoch synchronised on reg_clk
  logic       reg_reset_last_n;
  logic       register_view;                         // the core's view of a register reset
  logic       status_reset_reg_n;

  always_ff @(posedge reg_clk) begin
    reg_reset_last_n <= reg_reset_n;
  end

  always_ff @(posedge reg_clk) begin
    if (!reg_reset_n && !core_reset_pin_reg_n) begin
      register_epoch <= 2'b00;
    end else if (!reg_reset_n && reg_reset_last_n) begin
      register_epoch <= {register_epoch[0], !register_epoch[1]};
    end
  end

  citadelle_sync #(
    .WIDTH (2)
  ) epoch_to_core_sync (
    .clk      (clk),
    .reset_n  (1'b1),
    .data_in  (register_epoch),
    .data_out (register_epoch_core)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      core_epoch <= 2'b00;
    end else begin
      core_epoch <= register_epoch_core;
    end
  end

  citadelle_sync #(
    .WIDTH (2)
  ) epoch_to_register_sync (
    .clk      (reg_clk),
    .reset_n  (1'b1),
    .data_in  (core_epoch),
    .data_out (core_epoch_reg)
  );

  assign register_view = reset_n && core_epoch != register_epoch_core;
  assign status_reset_reg_n = handshake_reset_reg_n && core_epoch_reg == register_epoch;

  // CONTROL, REGISTER SIDE
  // A value is sent when the register file's differs from the one last sent, and again after
  // every restart. control_sent changes only on a send, with the request and the synchronised
  // acknowledge low and the end out of reset.
  logic [CONTROL_WIDTH-1:0] control_value;
  logic [CONTROL_WIDTH-1:0] control_sent;
  logic                     control_resend;
  logic                     control_request;
  logic                     control_acknowledge_reg;
  logic                     control_send;

  assign control_value = {control_stop_enable, control_limit};

  assign control_send = handshake_reset_reg_n && !control_request && !control_acknowledge_reg
                        && (control_resend || control_value != control_sent);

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
    .reset_n  (control_reset_core_n),
    .data_in  (control_request),
    .data_out (control_request_core)
  );

  always_ff @(posedge clk) begin
    if (!control_reset_core_n) begin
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

  // The copy is valid from the first transfer after a core reset, which the restart makes one that
  // the register side began after its view of that reset.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      settings_valid <= 1'b0;
    end else if (control_request_core && !control_acknowledge) begin
      settings_valid <= 1'b1;
    end
  end

  // The register side's copy of the acknowledge has no reset, so that after a reset of either side it
  // sends again only once the core has dropped the acknowledge of an earlier transfer, and the core
  // sees the next request rise.
  citadelle_sync control_acknowledge_sync (
    .clk      (reg_clk),
    .reset_n  (1'b1),
    .data_in  (control_acknowledge),
    .data_out (control_acknowledge_reg)
  );

  // STATUS, CORE SIDE
  // Status beats can follow each other faster than a handshake completes, so only the latest
  // status and count are sent. A core reset drops what is pending, and so does the core's view of a
  // register reset; a beat accepted from that view on is sent. status_sent and count_sent change
  // only on a send, with the request and the synchronised acknowledge low, outside the core reset
  // and the view.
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

  assign status_send = reset_n && !register_view && !status_request && !status_acknowledge_core
                       && status_pending;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      status_request <= 1'b0;
      status_pending <= 1'b0;
    end else begin
      if (register_view) begin
        status_request <= 1'b0;
      end else if (status_send) begin
        status_request <= 1'b1;
      end else if (status_acknowledge_core) begin
        status_request <= 1'b0;
      end
      if (status_valid) begin
        status_pending <= 1'b1;
      end else if (status_send || register_view) begin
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
    .reset_n  (status_reset_reg_n),
    .data_in  (status_request),
    .data_out (status_request_reg)
  );

  always_ff @(posedge reg_clk) begin
    if (!status_reset_reg_n) begin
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

  // The core's copy of the acknowledge has no reset, so that after a reset of either side it sends
  // again only once the register side has dropped the acknowledge of an earlier transfer.
  citadelle_sync status_acknowledge_sync (
    .clk      (clk),
    .reset_n  (1'b1),
    .data_in  (status_acknowledge),
    .data_out (status_acknowledge_core)
  );

endmodule
