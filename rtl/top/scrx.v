// ============================================================================
// scrx.v : SCRX eight-lane pilot-aided receiver, top level
// ============================================================================

module scrx (
  input  wire          clk_core,
  input  wire          rst_n,
  input  wire          clk_reg,
  input  wire          rst_reg_n,
  input  wire [1279:0] fe_data,
  output wire [23:0]   fe_offset,
  output wire          phase_q,
  output wire [511:0]  fec_data,
  output wire [7:0]    fec_valid,
  output wire          fec_sof,
  output wire          phase_h,
  input  wire          reg_req,
  input  wire          reg_we,
  input  wire [15:0]   reg_addr,
  input  wire [31:0]   reg_wdata,
  output wire          reg_ack,
  output wire [31:0]   reg_rdata,
  input  wire          test_mode,
  input  wire          scan_en,
  input  wire [265:0]  scan_in,
  output wire [265:0]  scan_out
);

  // Clocks and resets
  wire [7:0]   lane_clk_h;
  wire [7:0]   lane_clk_q;
  wire [7:0]   lane_rst_core_n;
  wire [7:0]   lane_rst_h_n;
  wire [7:0]   lane_rst_q_n;
  wire [15:0]  lane_sync_phase;
  wire         clk_h;
  wire         clk_q;
  wire         rst_h_n;
  wire         rst_q_n;

  // Lane outputs
  wire [511:0] out_data;
  wire [7:0]   out_valid;
  wire [7:0]   out_sof;
  wire [7:0]   pilot_req;
  wire [39:0]  pilot_word;
  wire [127:0] freq_word;
  wire [15:0]  lock_state;
  wire [7:0]   locked;
  wire [7:0]   lock_event;
  wire [7:0]   slip_event;
  wire [39:0]  pilot_position;
  wire [63:0]  pilot_index;

  // Lane inputs
  wire [7:0]   pilot_ack;
  wire [31:0]  pilot_data;
  wire [31:0]  cfg_kp_shift;
  wire [39:0]  cfg_ki_shift;
  wire [31:0]  cfg_mu_shift;
  wire [31:0]  cfg_kf_shift;
  wire [7:0]   cfg_lms_enable;

  // Register access
  wire         access_valid;
  wire         access_write;
  wire [15:0]  access_address;
  wire [31:0]  access_wdata;
  wire         access_done;
  wire [31:0]  access_rdata;
  wire         pilot_start;
  wire         pilot_done;

  // Status and counters
  wire [3:0]   comb_shift;
  wire         comb_hold;
  wire [7:0]   valid_status;
  wire [7:0]   lock_clear;
  wire [7:0]   slip_clear;
  wire [127:0] lock_count;
  wire [127:0] slip_count;

  // ==========================================================================
  // Clock generator
  // ==========================================================================

  scrx_clock_generator u_clock_generator (
    .clk_core        (clk_core),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .lane_clk_h      (lane_clk_h),
    .lane_clk_q      (lane_clk_q),
    .lane_rst_core_n (lane_rst_core_n),
    .lane_rst_h_n    (lane_rst_h_n),
    .lane_rst_q_n    (lane_rst_q_n),
    .lane_sync_phase (lane_sync_phase),
    .clk_h           (clk_h),
    .clk_q           (clk_q),
    .rst_h_n         (rst_h_n),
    .rst_q_n         (rst_q_n),
    .phase_q         (phase_q),
    .phase_h         (phase_h)
  );

  // ==========================================================================
  // Lanes and their counters
  // ==========================================================================

  genvar lane;
  generate
    for (lane = 0; lane < 8; lane = lane + 1) begin : g_lane
      scrx_lane u_lane (
        .clk_core       (clk_core),
        .clk_h          (lane_clk_h[lane]),
        .clk_q          (lane_clk_q[lane]),
        .rst_core_n     (lane_rst_core_n[lane]),
        .rst_h_n        (lane_rst_h_n[lane]),
        .rst_q_n        (lane_rst_q_n[lane]),
        .sync_phase     (lane_sync_phase[2*lane +: 2]),
        .fe_data        (fe_data[160*lane +: 160]),
        .out_data       (out_data[64*lane +: 64]),
        .out_valid      (out_valid[lane]),
        .out_sof        (out_sof[lane]),
        .pilot_req      (pilot_req[lane]),
        .pilot_word     (pilot_word[5*lane +: 5]),
        .pilot_ack      (pilot_ack[lane]),
        .pilot_data     (pilot_data),
        .freq_word      (freq_word[16*lane +: 16]),
        .lock_state     (lock_state[2*lane +: 2]),
        .locked         (locked[lane]),
        .lock_event     (lock_event[lane]),
        .slip_event     (slip_event[lane]),
        .pilot_position (pilot_position[5*lane +: 5]),
        .pilot_index    (pilot_index[8*lane +: 8]),
        .cfg_kp_shift   (cfg_kp_shift[4*lane +: 4]),
        .cfg_ki_shift   (cfg_ki_shift[5*lane +: 5]),
        .cfg_mu_shift   (cfg_mu_shift[4*lane +: 4]),
        .cfg_kf_shift   (cfg_kf_shift[4*lane +: 4]),
        .cfg_lms_enable (cfg_lms_enable[lane]),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_in[32*lane +: 32]),
        .scan_out       (scan_out[32*lane +: 32])
      );

      scrx_event_counter u_lock_counter (
        .clk       (clk_q),
        .rst_n     (rst_q_n),
        .increment (lock_event[lane]),
        .clear     (lock_clear[lane]),
        .count     (lock_count[16*lane +: 16])
      );

      scrx_event_counter u_slip_counter (
        .clk       (clk_q),
        .rst_n     (rst_q_n),
        .increment (slip_event[lane]),
        .clear     (slip_clear[lane]),
        .count     (slip_count[16*lane +: 16])
      );
    end
  endgenerate

  // The top's own chains are stitched in the layout flow.
  assign scan_out[265:256] = 10'd0;

  // ==========================================================================
  // Register port and register file
  // ==========================================================================

  scrx_register_port u_register_port (
    .clk_reg        (clk_reg),
    .rst_reg_n      (rst_reg_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .clk_q          (clk_q),
    .rst_q_n        (rst_q_n),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_address (access_address),
    .access_wdata   (access_wdata),
    .access_done    (access_done),
    .access_rdata   (access_rdata)
  );

  scrx_register_file u_register_file (
    .clk_q          (clk_q),
    .rst_q_n        (rst_q_n),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_address (access_address),
    .access_wdata   (access_wdata),
    .access_done    (access_done),
    .access_rdata   (access_rdata),
    .pilot_start    (pilot_start),
    .pilot_done     (pilot_done),
    .pilot_rdata    (pilot_data),
    .comb_shift     (comb_shift),
    .comb_hold      (comb_hold),
    .coarse         (fe_offset),
    .fec_valid      (valid_status),
    .lock_clear     (lock_clear),
    .slip_clear     (slip_clear),
    .lock_count     (lock_count),
    .slip_count     (slip_count),
    .lock_state     (lock_state),
    .freq_word      (freq_word),
    .pilot_position (pilot_position),
    .pilot_index    (pilot_index),
    .cfg_kp_shift   (cfg_kp_shift),
    .cfg_ki_shift   (cfg_ki_shift),
    .cfg_mu_shift   (cfg_mu_shift),
    .cfg_kf_shift   (cfg_kf_shift),
    .cfg_lms_enable (cfg_lms_enable)
  );

  // ==========================================================================
  // Pilot memory
  // ==========================================================================

  scrx_pilot_memory u_pilot_memory (
    .clk_q            (clk_q),
    .rst_q_n          (rst_q_n),
    .scan_en          (scan_en),
    .pilot_req        (pilot_req),
    .pilot_word       (pilot_word),
    .pilot_ack        (pilot_ack),
    .pilot_data       (pilot_data),
    .register_start   (pilot_start),
    .register_write   (access_write),
    .register_address (access_address[7:0]),
    .register_wdata   (access_wdata),
    .register_done    (pilot_done)
  );

  // ==========================================================================
  // Output alignment
  // ==========================================================================

  scrx_output_alignment u_output_alignment (
    .clk_h          (clk_h),
    .rst_h_n        (rst_h_n),
    .scan_en        (scan_en),
    .lane_out_data  (out_data),
    .lane_out_valid (out_valid),
    .lane_out_sof   (out_sof),
    .fec_data       (fec_data),
    .fec_valid      (fec_valid),
    .fec_sof        (fec_sof),
    .valid_status   (valid_status)
  );

  // ==========================================================================
  // Laser-offset combiner
  // ==========================================================================

  scrx_offset_combiner u_offset_combiner (
    .clk_q      (clk_q),
    .rst_q_n    (rst_q_n),
    .locked     (locked),
    .freq_word  (freq_word),
    .comb_shift (comb_shift),
    .comb_hold  (comb_hold),
    .fe_offset  (fe_offset)
  );

endmodule
