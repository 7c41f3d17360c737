// Bit-serial layered offset min-sum LDPC decoder with 128 check lanes.
module citadelle_ldpc
  import citadelle_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_clk,
  input  logic        reg_rst_n,

  // LLR STREAM
  input  logic [63:0] llr_tdata,
  input  logic        llr_tvalid,
  input  logic        llr_tlast,
  output logic        llr_tready,

  // DECODED STREAM
  output logic [63:0] dec_tdata,
  output logic        dec_tvalid,
  output logic        dec_tlast,
  input  logic        dec_tready,

  // REGISTER PORT
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // TEST
  input  logic        scan_en,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [16:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [16:0] scan_out
);

  localparam int GROUPS = 16;
  localparam int GROUP_LANES = LANES / GROUPS;

  // RESETS
  logic reset_n;
  logic reg_reset_n;

  citadelle_reset_sync core_reset (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .test_mode   (test_mode),
    .reset_out_n (reset_n)
  );

  citadelle_reset_sync register_reset (
    .clk         (reg_clk),
    .reset_in_n  (reg_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (reg_reset_n)
  );

  // REGISTER PORT AND CROSSINGS
  logic [LIMIT_WIDTH-1:0] control_limit;
  logic                   control_stop_enable;
  logic [LIMIT_WIDTH-1:0] limit_setting;
  logic                   stop_enable_setting;
  logic                   settings_valid;
  logic [31:0]            status_register;
  logic [COUNT_WIDTH-1:0] count_register;
  logic                   status_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]            status_word;                // bits 63:32 are always 0
  /* verilator lint_on UNUSEDSIGNAL */

  citadelle_registers registers (
    .reg_clk             (reg_clk),
    .reg_reset_n         (reg_reset_n),
    .reg_req             (reg_req),
    .reg_write           (reg_write),
    .reg_addr            (reg_addr),
    .reg_wdata           (reg_wdata),
    .reg_ack             (reg_ack),
    .reg_rdata           (reg_rdata),
    .control_limit       (control_limit),
    .control_stop_enable (control_stop_enable),
    .status_register     (status_register),
    .count_register      (count_register)
  );

  citadelle_cdc crossings (
    .clk                 (clk),
    .rst_n               (rst_n),
    .reset_n             (reset_n),
    .reg_clk             (reg_clk),
    .reg_reset_n         (reg_reset_n),
    .test_mode           (test_mode),
    .control_limit       (control_limit),
    .control_stop_enable (control_stop_enable),
    .limit_setting       (limit_setting),
    .stop_enable_setting (stop_enable_setting),
    .settings_valid      (settings_valid),
    .status_valid        (status_valid),
    .status_word         (status_word[31:0]),
    .status_register     (status_register),
    .count_register      (count_register)
  );

  // LOADER
  logic                   unload_done;
  logic                   load_lo_valid;
  logic                   load_lo_bank;
  logic [7:0]             load_lo_address;
  logic [63:0]            load_lo_data;
  logic                   load_hi_valid;
  logic                   load_hi_bank;
  logic [7:0]             load_hi_address;
  logic [63:0]            load_hi_data;
  logic                   load_done;
  logic                   load_length_error;
  logic [LIMIT_WIDTH-1:0] load_limit;
  logic                   load_stop_enable;

  citadelle_llr_loader loader (
    .clk                 (clk),
    .reset_n             (reset_n),
    .scan_en             (scan_en),
    .llr_tdata           (llr_tdata),
    .llr_tvalid          (llr_tvalid),
    .llr_tlast           (llr_tlast),
    .llr_tready          (llr_tready),
    .accept              (unload_done),
    .limit_setting       (limit_setting),
    .stop_enable_setting (stop_enable_setting),
    .settings_valid      (settings_valid),
    .load_lo_valid       (load_lo_valid),
    .load_lo_bank        (load_lo_bank),
    .load_lo_address     (load_lo_address),
    .load_lo_data        (load_lo_data),
    .load_hi_valid       (load_hi_valid),
    .load_hi_bank        (load_hi_bank),
    .load_hi_address     (load_hi_address),
    .load_hi_data        (load_hi_data),
    .load_done           (load_done),
    .load_length_error   (load_length_error),
    .load_limit          (load_limit),
    .load_stop_enable    (load_stop_enable)
  );

  // SEQUENCER
  logic                         read_valid;
  logic                         read_bank;
  logic [7:0]                   read_base;
  logic [2:0]                   read_plane;
  logic [6:0]                   read_column;
  logic [6:0]                   read_shift;
  logic                         write_valid;
  logic                         write_bank;
  logic [7:0]                   write_base;
  logic [2:0]                   write_plane;
  logic [6:0]                   write_column;
  logic [6:0]                   write_shift;
  logic                         fifo_even_enable;
  logic                         fifo_even_write;
  logic [7:0]                   fifo_even_address;
  logic                         fifo_odd_enable;
  logic                         fifo_odd_write;
  logic [7:0]                   fifo_odd_address;
  logic                         record_even_enable;
  logic                         record_even_write;
  logic [7:0]                   record_even_address;
  logic                         record_odd_enable;
  logic                         record_odd_write;
  logic [7:0]                   record_odd_address;
  logic                         lanes_active;
  logic [5:0]                   lane_plane;
  logic                         subtract_valid;
  logic [4:0]                   subtract_slot;
  logic                         first_iteration;
  logic                         search_valid;
  logic [4:0]                   search_slot;
  logic                         add_valid;
  logic [4:0]                   add_slot;
  logic                         head_shift;
  logic                         head_write;
  logic                         boundary;
  logic                         record_odd;
  logic [GROUPS-1:0]            group_dirty;
  logic [GROUPS-1:0][GROUP_FAILURES_WIDTH-1:0] group_failures;
  logic                         decode_done;
  logic                         status_converged;
  logic                         status_limit_reached;
  logic                         status_length_error;
  logic [LAYERS_USED_WIDTH-1:0] status_layers;
  logic [LIMIT_WIDTH-1:0]       status_limit;
  logic                         status_stop_enable;
  logic [FAILURES_WIDTH-1:0]    status_failures;

  citadelle_sequencer #(
    .GROUPS (GROUPS)
  ) sequencer (
    .clk                  (clk),
    .reset_n              (reset_n),
    .load_done            (load_done),
    .load_length_error    (load_length_error),
    .load_limit           (load_limit),
    .load_stop_enable     (load_stop_enable),
    .read_valid           (read_valid),
    .read_bank            (read_bank),
    .read_base            (read_base),
    .read_plane           (read_plane),
    .read_column          (read_column),
    .read_shift           (read_shift),
    .write_valid          (write_valid),
    .write_bank           (write_bank),
    .write_base           (write_base),
    .write_plane          (write_plane),
    .write_column         (write_column),
    .write_shift          (write_shift),
    .fifo_even_enable     (fifo_even_enable),
    .fifo_even_write      (fifo_even_write),
    .fifo_even_address    (fifo_even_address),
    .fifo_odd_enable      (fifo_odd_enable),
    .fifo_odd_write       (fifo_odd_write),
    .fifo_odd_address     (fifo_odd_address),
    .record_even_enable   (record_even_enable),
    .record_even_write    (record_even_write),
    .record_even_address  (record_even_address),
    .record_odd_enable    (record_odd_enable),
    .record_odd_write     (record_odd_write),
    .record_odd_address   (record_odd_address),
    .lanes_active         (lanes_active),
    .lane_plane           (lane_plane),
    .subtract_valid       (subtract_valid),
    .subtract_slot        (subtract_slot),
    .first_iteration      (first_iteration),
    .search_valid         (search_valid),
    .search_slot          (search_slot),
    .add_valid            (add_valid),
    .add_slot             (add_slot),
    .head_shift           (head_shift),
    .head_write           (head_write),
    .boundary             (boundary),
    .record_odd           (record_odd),
    .group_dirty          (group_dirty),
    .group_failures       (group_failures),
    .decode_done          (decode_done),
    .status_converged     (status_converged),
    .status_limit_reached (status_limit_reached),
    .status_length_error  (status_length_error),
    .status_layers        (status_layers),
    .status_limit         (status_limit),
    .status_stop_enable   (status_stop_enable),
    .status_failures      (status_failures)
  );

  // POSTERIOR AND ROTATORS
  logic             unload_read_valid;
  logic             unload_read_bank;
  logic [7:0]       unload_read_address;
  logic [LANES-1:0] unload_read_data;
  logic [LANES-1:0] bank_plane;
  logic [6:0]       bank_plane_shift;
  logic [LANES-1:0] lane_plane_data;
  logic [LANES-1:0] lane_write_plane;
  logic [LANES-1:0] bank_write_plane;

  citadelle_posterior posterior (
    .clk                 (clk),
    .reset_n             (reset_n),
    .scan_en             (scan_en),
    .load_lo_valid       (load_lo_valid),
    .load_lo_bank        (load_lo_bank),
    .load_lo_address     (load_lo_address),
    .load_lo_data        (load_lo_data),
    .load_hi_valid       (load_hi_valid),
    .load_hi_bank        (load_hi_bank),
    .load_hi_address     (load_hi_address),
    .load_hi_data        (load_hi_data),
    .read_valid          (read_valid),
    .read_bank           (read_bank),
    .read_base           (read_base),
    .read_plane          (read_plane),
    .read_column         (read_column),
    .read_shift          (read_shift),
    .read_data           (bank_plane),
    .read_data_shift     (bank_plane_shift),
    .write_valid         (write_valid),
    .write_bank          (write_bank),
    .write_base          (write_base),
    .write_plane         (write_plane),
    .write_column        (write_column),
    .write_data          (bank_write_plane),
    .unload_read_valid   (unload_read_valid),
    .unload_read_bank    (unload_read_bank),
    .unload_read_address (unload_read_address),
    .unload_read_data    (unload_read_data)
  );

  citadelle_rotator read_rotator (
    .clk      (clk),
    .data_in  (bank_plane),
    .shift    (bank_plane_shift),
    .data_out (lane_plane_data)
  );

  citadelle_rotator write_rotator (
    .clk      (clk),
    .data_in  (lane_write_plane),
    .shift    (write_shift),
    .data_out (bank_write_plane)
  );

  // LAYER FIFO AND CHECK RECORDS
  logic [LANES-1:0] fifo_write_data;
  logic [LANES-1:0] fifo_read_data;
  logic [LANES-1:0] record_write_data;
  logic [LANES-1:0] record_even_data;
  logic [LANES-1:0] record_odd_data;

  citadelle_layer_fifo layer_fifo (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .even_enable  (fifo_even_enable),
    .even_write   (fifo_even_write),
    .even_address (fifo_even_address),
    .odd_enable   (fifo_odd_enable),
    .odd_write    (fifo_odd_write),
    .odd_address  (fifo_odd_address),
    .write_data   (fifo_write_data),
    .read_data    (fifo_read_data)
  );

  citadelle_check_records check_records (
    .clk            (clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .active         (lanes_active),
    .even_enable    (record_even_enable),
    .even_write     (record_even_write),
    .even_address   (record_even_address),
    .odd_enable     (record_odd_enable),
    .odd_write      (record_odd_write),
    .odd_address    (record_odd_address),
    .write_data     (record_write_data),
    .even_read_data (record_even_data),
    .odd_read_data  (record_odd_data)
  );

  // LANE GROUPS
  for (genvar group = 0; group < GROUPS; group++) begin : groups
    citadelle_lane_group #(
      .WIDTH (GROUP_LANES)
    ) lane_group (
      .clk                  (clk),
      .reset_n              (reset_n),
      .scan_en              (scan_en),
      .active               (lanes_active),
      .plane                (lane_plane),
      .subtract_valid       (subtract_valid),
      .subtract_slot        (subtract_slot),
      .first_iteration      (first_iteration),
      .search_valid         (search_valid),
      .search_slot          (search_slot),
      .add_valid            (add_valid),
      .add_slot             (add_slot),
      .head_shift           (head_shift),
      .head_write           (head_write),
      .boundary             (boundary),
      .record_odd           (record_odd),
      .posterior_bits       (lane_plane_data[GROUP_LANES * group +: GROUP_LANES]),
      .fifo_bits            (fifo_read_data[GROUP_LANES * group +: GROUP_LANES]),
      .record_even_bits     (record_even_data[GROUP_LANES * group +: GROUP_LANES]),
      .record_odd_bits      (record_odd_data[GROUP_LANES * group +: GROUP_LANES]),
      .fifo_write_bits      (fifo_write_data[GROUP_LANES * group +: GROUP_LANES]),
      .record_write_bits    (record_write_data[GROUP_LANES * group +: GROUP_LANES]),
      .posterior_write_bits (lane_write_plane[GROUP_LANES * group +: GROUP_LANES]),
      .dirty                (group_dirty[group]),
      .failed_count         (group_failures[group])
    );
  end

  // OUTPUT
  citadelle_output output_unit (
    .clk                  (clk),
    .reset_n              (reset_n),
    .scan_en              (scan_en),
    .decode_done          (decode_done),
    .status_converged     (status_converged),
    .status_limit_reached (status_limit_reached),
    .status_length_error  (status_length_error),
    .status_layers        (status_layers),
    .status_limit         (status_limit),
    .status_stop_enable   (status_stop_enable),
    .status_failures      (status_failures),
    .unload_read_valid    (unload_read_valid),
    .unload_read_bank     (unload_read_bank),
    .unload_read_address  (unload_read_address),
    .unload_read_data     (unload_read_data),
    .dec_tdata            (dec_tdata),
    .dec_tvalid           (dec_tvalid),
    .dec_tlast            (dec_tlast),
    .dec_tready           (dec_tready),
    .unload_done          (unload_done),
    .status_valid         (status_valid),
    .status_word          (status_word)
  );

  // SCAN
  // The chains are stitched into the netlist after synthesis, so the ports are only tied here.
  assign scan_out = '0;

endmodule
