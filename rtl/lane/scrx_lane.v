// ============================================================================
// scrx_lane.v : SCRX lane partition
// ============================================================================

module scrx_lane #(
  parameter TAPS = 2
) (
  input  wire         clk_core,
  input  wire         clk_h,
  input  wire         clk_q,
  input  wire         rst_core_n,
  input  wire         rst_h_n,
  input  wire         rst_q_n,
  input  wire [1:0]   sync_phase,
  input  wire [159:0] fe_data,
  output wire [63:0]  out_data,
  output wire         out_valid,
  output wire         out_sof,
  output wire         pilot_req,
  output wire [4:0]   pilot_word,
  input  wire         pilot_ack,
  input  wire [31:0]  pilot_data,
  output wire [15:0]  freq_word,
  output wire [1:0]   lock_state,
  output wire         locked,
  output wire         lock_event,
  output wire         slip_event,
  output wire [4:0]   pilot_position,
  output wire [7:0]   pilot_index,
  input  wire [3:0]   cfg_kp_shift,
  input  wire [4:0]   cfg_ki_shift,
  input  wire [3:0]   cfg_mu_shift,
  input  wire [3:0]   cfg_kf_shift,
  input  wire         cfg_lms_enable,
  input  wire         test_mode,
  input  wire         scan_en,
  input  wire [31:0]  scan_in,
  output wire [31:0]  scan_out
);

  // ==========================================================================
  // Nets
  // ==========================================================================

  wire [3:0]         kp_shift;
  wire [4:0]         ki_shift;
  wire [3:0]         mu_shift;
  wire [3:0]         kf_shift;
  wire               lms_enable;

  wire [159:0]       word;
  wire [1:0]         phase;
  wire               issue_valid;
  wire [39:0]        issue_symbol;
  wire [56*TAPS-1:0] taps;
  wire               z_valid;
  wire [39:0]        z;

  wire [7:0]         cos_value;
  wire [7:0]         sin_value;
  wire [15:0]        loop_step;
  wire [15:0]        freq_value;
  wire               d_valid;
  wire [39:0]        d;

  wire               slice_valid;
  wire [31:0]        llr;
  wire [3:0]         decision_negative;
  wire [3:0]         decision_outer;
  wire [39:0]        d_sliced;
  wire               detector_valid;
  wire [18:0]        detector_error;
  wire [15:0]        correction;

  wire [15:0]        phase_step;
  wire               phase_step_apply;
  wire [15:0]        freq_step;
  wire               freq_step_apply;
  wire               settled;
  wire [16:0]        integral_term;

  wire [4:0]         position;
  wire [1:0]         state;
  wire [4:0]         position_value;
  wire [7:0]         index_value;
  wire               locked_now;
  wire [3:0]         expected;
  wire               symbol_valid;
  wire               symbol_frame_start;
  wire               pairing_odd;
  wire [1:0]         pilot_step;
  wire               lock_pulse;
  wire               slip_pulse;
  wire [4:0]         want_word0;
  wire [4:0]         want_word1;
  wire               want_epoch;
  wire [31:0]        pilot_entry0;
  wire [31:0]        pilot_entry1;

  wire [47:0]        error_held;
  wire               error_held_enable;

  // ==========================================================================
  // Configuration
  // ==========================================================================

  scrx_lane_config u_config (
    .clk_q          (clk_q),
    .rst_q_n        (rst_q_n),
    .cfg_kp_shift   (cfg_kp_shift),
    .cfg_ki_shift   (cfg_ki_shift),
    .cfg_mu_shift   (cfg_mu_shift),
    .cfg_kf_shift   (cfg_kf_shift),
    .cfg_lms_enable (cfg_lms_enable),
    .kp_shift       (kp_shift),
    .ki_shift       (ki_shift),
    .mu_shift       (mu_shift),
    .kf_shift       (kf_shift),
    .lms_enable     (lms_enable)
  );

  // ==========================================================================
  // Input and equalizer
  // ==========================================================================

  scrx_lane_input_gearbox u_input_gearbox (
    .clk_core   (clk_core),
    .clk_q      (clk_q),
    .rst_core_n (rst_core_n),
    .sync_phase (sync_phase),
    .fe_data    (fe_data),
    .word       (word),
    .phase      (phase),
    .running    (issue_valid),
    .symbol     (issue_symbol)
  );

  scrx_lane_equalizer #(
    .TAPS (TAPS)
  ) u_equalizer (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .symbol_valid (issue_valid),
    .symbol       (issue_symbol),
    .taps         (taps),
    .z_valid      (z_valid),
    .z            (z)
  );

  // ==========================================================================
  // Phase loop
  // ==========================================================================

  scrx_lane_nco u_nco (
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_n),
    .scan_en          (scan_en),
    .issue_valid      (issue_valid),
    .z_valid          (z_valid),
    .correction       (correction),
    .pilot_step       (pilot_step),
    .phase_step       (phase_step),
    .phase_step_apply (phase_step_apply),
    .freq_step        (freq_step),
    .freq_step_apply  (freq_step_apply),
    .kf_shift         (kf_shift),
    .cos_value        (cos_value),
    .sin_value        (sin_value),
    .loop_step        (loop_step),
    .freq_word        (freq_value)
  );

  scrx_lane_derotator u_derotator (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .z_valid    (z_valid),
    .z          (z),
    .cos_value  (cos_value),
    .sin_value  (sin_value),
    .d_valid    (d_valid),
    .d          (d)
  );

  scrx_lane_slicer u_slicer (
    .clk_core          (clk_core),
    .rst_core_n        (rst_core_n),
    .d_valid           (d_valid),
    .d                 (d),
    .slice_valid       (slice_valid),
    .llr               (llr),
    .decision_negative (decision_negative),
    .decision_outer    (decision_outer),
    .d_sliced          (d_sliced)
  );

  scrx_lane_phase_detector u_phase_detector (
    .clk_core          (clk_core),
    .rst_core_n        (rst_core_n),
    .slice_valid       (slice_valid),
    .d_sliced          (d_sliced),
    .decision_negative (decision_negative),
    .decision_outer    (decision_outer),
    .detector_valid    (detector_valid),
    .detector_error    (detector_error)
  );

  scrx_lane_loop_filter u_loop_filter (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .detector_valid (detector_valid),
    .detector_error (detector_error),
    .loop_step      (loop_step),
    .kp_shift       (kp_shift),
    .ki_shift       (ki_shift),
    .correction     (correction),
    .integral_term  (integral_term)
  );

  // ==========================================================================
  // Block estimates and acquisition
  // ==========================================================================

  scrx_lane_block_estimator u_block_estimator (
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_n),
    .scan_en          (scan_en),
    .d_valid          (d_valid),
    .d                (d),
    .locked_now       (locked_now),
    .phase_step       (phase_step),
    .phase_step_apply (phase_step_apply),
    .freq_step        (freq_step),
    .freq_step_apply  (freq_step_apply),
    .settled          (settled)
  );

  scrx_lane_acquisition u_acquisition (
    .clk_core           (clk_core),
    .rst_core_n         (rst_core_n),
    .phase              (phase),
    .d_valid            (d_valid),
    .d                  (d),
    .settled            (settled),
    .pilot_entry0       (pilot_entry0),
    .pilot_entry1       (pilot_entry1),
    .position           (position),
    .state              (state),
    .pilot_position     (position_value),
    .pilot_index        (index_value),
    .locked_now         (locked_now),
    .expected           (expected),
    .symbol_valid       (symbol_valid),
    .symbol_frame_start (symbol_frame_start),
    .pairing_odd        (pairing_odd),
    .pilot_step         (pilot_step),
    .lock_pulse         (lock_pulse),
    .slip_pulse         (slip_pulse),
    .want_word0         (want_word0),
    .want_word1         (want_word1),
    .want_epoch         (want_epoch)
  );

  scrx_lane_pilot_fetch u_pilot_fetch (
    .clk_q        (clk_q),
    .rst_q_n      (rst_q_n),
    .scan_en      (scan_en),
    .want_word0   (want_word0),
    .want_word1   (want_word1),
    .want_epoch   (want_epoch),
    .pilot_ack    (pilot_ack),
    .pilot_data   (pilot_data),
    .pilot_req    (pilot_req),
    .pilot_word   (pilot_word),
    .pilot_entry0 (pilot_entry0),
    .pilot_entry1 (pilot_entry1)
  );

  scrx_lane_status u_status (
    .clk_core       (clk_core),
    .clk_q          (clk_q),
    .rst_core_n     (rst_core_n),
    .rst_q_n        (rst_q_n),
    .scan_en        (scan_en),
    .phase          (phase),
    .freq_value     (freq_value),
    .integral_term  (integral_term),
    .state          (state),
    .position_value (position_value),
    .index_value    (index_value),
    .lock_pulse     (lock_pulse),
    .slip_pulse     (slip_pulse),
    .freq_word      (freq_word),
    .lock_state     (lock_state),
    .locked         (locked),
    .lock_event     (lock_event),
    .slip_event     (slip_event),
    .pilot_position (pilot_position),
    .pilot_index    (pilot_index)
  );

  // ==========================================================================
  // Tap update
  // ==========================================================================

  scrx_lane_lms_capture u_lms_capture (
    .clk_core          (clk_core),
    .rst_core_n        (rst_core_n),
    .scan_en           (scan_en),
    .phase             (phase),
    .d_valid           (d_valid),
    .d                 (d),
    .cos_value         (cos_value),
    .sin_value         (sin_value),
    .position          (position),
    .pilot_position    (position_value),
    .locked_now        (locked_now),
    .expected          (expected),
    .error_held        (error_held),
    .error_held_enable (error_held_enable)
  );

  scrx_lane_lms_update #(
    .TAPS (TAPS)
  ) u_lms_update (
    .clk_q             (clk_q),
    .rst_q_n           (rst_q_n),
    .scan_en           (scan_en),
    .word              (word),
    .pilot_position    (position_value),
    .error_held        (error_held),
    .error_held_enable (error_held_enable),
    .mu_shift          (mu_shift),
    .lms_enable        (lms_enable),
    .taps              (taps)
  );

  // ==========================================================================
  // Output
  // ==========================================================================

  scrx_lane_output_gearbox u_output_gearbox (
    .clk_core           (clk_core),
    .clk_h              (clk_h),
    .rst_core_n         (rst_core_n),
    .rst_h_n            (rst_h_n),
    .scan_en            (scan_en),
    .phase              (phase),
    .running            (issue_valid),
    .llr                (llr),
    .symbol_valid       (symbol_valid),
    .symbol_frame_start (symbol_frame_start),
    .pairing_odd        (pairing_odd),
    .out_data           (out_data),
    .out_valid          (out_valid),
    .out_sof            (out_sof)
  );

  // Chains are stitched after synthesis
  assign scan_out = 32'd0;

endmodule
