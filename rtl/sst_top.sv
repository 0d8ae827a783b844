// Top of the strobe tracker: four lanes, the clock-pin loop, results and ring master.
module sst_top #(
  parameter logic [3:0] RING_ID = 4'd5
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [35:0]  scan_in,
  output logic [35:0]  scan_out,

  input  logic [319:0] fe_win_l0,
  input  logic [319:0] fe_win_l1,
  input  logic [319:0] fe_win_l2,
  input  logic [319:0] fe_win_l3,
  input  logic [63:0]  fe_win_ck,
  output logic [49:0]  fe_code_l0,
  output logic [49:0]  fe_code_l1,
  output logic [49:0]  fe_code_l2,
  output logic [49:0]  fe_code_l3,
  output logic [9:0]   fe_code_ck,
  output logic         fe_slot,

  input  logic         seq_run,
  input  logic         seq_hold,
  input  logic         seq_clear,
  output logic         seq_ready,
  output logic         seq_locked,
  output logic         seq_readable,
  output logic         seq_result_valid,
  output logic [19:0]  seq_pass,
  output logic [19:0]  seq_fail,

  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [31:0]  ring_out_data
);

  logic             core_rst_sync_n;
  logic             ring_rst_sync_n;

  logic [3:0]       ctl_slot;
  logic [3:0]       ctl_run;
  logic [3:0]       ctl_swap;
  logic [3:0]       ctl_clear;
  logic [3:0]       ctl_restart;
  logic             slot_marker;
  logic             restart_marker;
  logic             swap;
  logic [3:0][9:0]  corr_value;

  logic [4:0]       rn_valid;      // internal ring, entry k feeds lane k
  logic [4:0][15:0] rn_data;
  logic [3:0]       res_valid;
  logic [3:0][15:0] res_data;
  logic [3:0]       sts_ready;
  logic [3:0]       sts_locked;
  logic [3:0]       sts_readable;
  logic [3:0]       sts_passes_done;
  logic [3:0]       sts_clear_done;

  logic             clock_locked;
  logic             interval_write;
  logic             center_tol_write;
  logic             min_width_write;
  logic             pin_mask_write;
  logic [31:0]      write_data;
  logic [15:0]      interval;
  logic [1:0]       interval_state;
  logic [31:0]      swaps;
  logic [5:0]       center_tol;
  logic [5:0]       min_width;
  logic [19:0]      pin_mask;
  logic [6:0]       status;

  // RESETS
  reset_sync u_core_reset (
    .clk         (core_clk),
    .async_rst_n (core_rst_n),
    .test_mode   (test_mode),
    .rst_n       (core_rst_sync_n)
  );

  reset_sync u_ring_reset (
    .clk         (ring_clk),
    .async_rst_n (ring_rst_n),
    .test_mode   (test_mode),
    .rst_n       (ring_rst_sync_n)
  );

  // LANES
  sst_lane u_lane0 (
    .fe_win          (fe_win_l0),
    .fe_code         (fe_code_l0),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_sync_n),
    .ctl_slot        (ctl_slot[0]),
    .ctl_run         (ctl_run[0]),
    .ctl_swap        (ctl_swap[0]),
    .ctl_clear       (ctl_clear[0]),
    .ctl_restart     (ctl_restart[0]),
    .corr_value      (corr_value[0]),
    .rn_in_valid     (rn_valid[0]),
    .rn_in_data      (rn_data[0]),
    .rn_out_valid    (rn_valid[1]),
    .rn_out_data     (rn_data[1]),
    .res_valid       (res_valid[0]),
    .res_data        (res_data[0]),
    .sts_ready       (sts_ready[0]),
    .sts_locked      (sts_locked[0]),
    .sts_readable    (sts_readable[0]),
    .sts_passes_done (sts_passes_done[0]),
    .sts_clear_done  (sts_clear_done[0]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[7:0]),
    .scan_out        (scan_out[7:0])
  );

  sst_lane u_lane1 (
    .fe_win          (fe_win_l1),
    .fe_code         (fe_code_l1),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_sync_n),
    .ctl_slot        (ctl_slot[1]),
    .ctl_run         (ctl_run[1]),
    .ctl_swap        (ctl_swap[1]),
    .ctl_clear       (ctl_clear[1]),
    .ctl_restart     (ctl_restart[1]),
    .corr_value      (corr_value[1]),
    .rn_in_valid     (rn_valid[1]),
    .rn_in_data      (rn_data[1]),
    .rn_out_valid    (rn_valid[2]),
    .rn_out_data     (rn_data[2]),
    .res_valid       (res_valid[1]),
    .res_data        (res_data[1]),
    .sts_ready       (sts_ready[1]),
    .sts_locked      (sts_locked[1]),
    .sts_readable    (sts_readable[1]),
    .sts_passes_done (sts_passes_done[1]),
    .sts_clear_done  (sts_clear_done[1]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[15:8]),
    .scan_out        (scan_out[15:8])
  );

  sst_lane u_lane2 (
    .fe_win          (fe_win_l2),
    .fe_code         (fe_code_l2),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_sync_n),
    .ctl_slot        (ctl_slot[2]),
    .ctl_run         (ctl_run[2]),
    .ctl_swap        (ctl_swap[2]),
    .ctl_clear       (ctl_clear[2]),
    .ctl_restart     (ctl_restart[2]),
    .corr_value      (corr_value[2]),
    .rn_in_valid     (rn_valid[2]),
    .rn_in_data      (rn_data[2]),
    .rn_out_valid    (rn_valid[3]),
    .rn_out_data     (rn_data[3]),
    .res_valid       (res_valid[2]),
    .res_data        (res_data[2]),
    .sts_ready       (sts_ready[2]),
    .sts_locked      (sts_locked[2]),
    .sts_readable    (sts_readable[2]),
    .sts_passes_done (sts_passes_done[2]),
    .sts_clear_done  (sts_clear_done[2]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[23:16]),
    .scan_out        (scan_out[23:16])
  );

  sst_lane u_lane3 (
    .fe_win          (fe_win_l3),
    .fe_code         (fe_code_l3),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_sync_n),
    .ctl_slot        (ctl_slot[3]),
    .ctl_run         (ctl_run[3]),
    .ctl_swap        (ctl_swap[3]),
    .ctl_clear       (ctl_clear[3]),
    .ctl_restart     (ctl_restart[3]),
    .corr_value      (corr_value[3]),
    .rn_in_valid     (rn_valid[3]),
    .rn_in_data      (rn_data[3]),
    .rn_out_valid    (rn_valid[4]),
    .rn_out_data     (rn_data[4]),
    .res_valid       (res_valid[3]),
    .res_data        (res_data[3]),
    .sts_ready       (sts_ready[3]),
    .sts_locked      (sts_locked[3]),
    .sts_readable    (sts_readable[3]),
    .sts_passes_done (sts_passes_done[3]),
    .sts_clear_done  (sts_clear_done[3]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[31:24]),
    .scan_out        (scan_out[31:24])
  );
  // Chains of the top are stitched in the layout.
  assign scan_out[35:32] = 4'd0;

  // CONTROL
  top_control u_control (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .scan_en         (scan_en),
    .seq_run         (seq_run),
    .seq_hold        (seq_hold),
    .seq_clear       (seq_clear),
    .seq_ready       (seq_ready),
    .seq_locked      (seq_locked),
    .seq_readable    (seq_readable),
    .fe_slot         (fe_slot),
    .sts_ready       (sts_ready),
    .sts_locked      (sts_locked),
    .sts_readable    (sts_readable),
    .sts_passes_done (sts_passes_done),
    .sts_clear_done  (sts_clear_done),
    .clock_locked    (clock_locked),
    .ctl_slot        (ctl_slot),
    .ctl_run         (ctl_run),
    .ctl_swap        (ctl_swap),
    .ctl_clear       (ctl_clear),
    .ctl_restart     (ctl_restart),
    .slot_marker     (slot_marker),
    .restart_marker  (restart_marker),
    .swap            (swap),
    .interval_write  (interval_write),
    .write_data      (write_data[15:0]),
    .interval        (interval),
    .interval_state  (interval_state),
    .swaps           (swaps)
  );

  // CLOCK-PIN LOOP
  clkpin_loop u_clkpin (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .ready          (seq_ready),
    .slot_marker    (slot_marker),
    .restart_marker (restart_marker),
    .fe_win_ck      (fe_win_ck),
    .fe_code_ck     (fe_code_ck),
    .corr_value     (corr_value),
    .locked         (clock_locked)
  );

  // RESULTS
  results_unit u_results (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .scan_en          (scan_en),
    .res_valid        (res_valid),
    .res_data         (res_data),
    .swap             (swap),
    .center_tol_write (center_tol_write),
    .min_width_write  (min_width_write),
    .pin_mask_write   (pin_mask_write),
    .write_data       (write_data[19:0]),
    .center_tol       (center_tol),
    .min_width        (min_width),
    .pin_mask         (pin_mask),
    .seq_pass         (seq_pass),
    .seq_fail         (seq_fail),
    .seq_result_valid (seq_result_valid)
  );

  // RING MASTER
  assign status = {interval_state, clock_locked, seq_result_valid, seq_readable, seq_locked, seq_ready};

  ring_master #(
    .RING_ID (RING_ID)
  ) u_ring (
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_sync_n),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_sync_n),
    .scan_en          (scan_en),
    .ready            (seq_ready),
    .rn_out_valid     (rn_valid[0]),
    .rn_out_data      (rn_data[0]),
    .rn_in_valid      (rn_valid[4]),
    .rn_in_data       (rn_data[4]),
    .interval_write   (interval_write),
    .center_tol_write (center_tol_write),
    .min_width_write  (min_width_write),
    .pin_mask_write   (pin_mask_write),
    .write_data       (write_data),
    .status           (status),
    .interval         (interval),
    .center_tol       (center_tol),
    .min_width        (min_width),
    .pin_mask         (pin_mask),
    .pass             (seq_pass),
    .fail             (seq_fail),
    .swaps            (swaps),
    .clock_code       (fe_code_ck)
  );

endmodule
