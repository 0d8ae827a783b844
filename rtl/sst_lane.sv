// One lane of the strobe tracker, serving a strobe and its four data pins.
module sst_lane #(
  parameter int KERNEL_TAPS = 5
) (
  input  logic [319:0] fe_win,
  output logic [49:0]  fe_code,

  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         ctl_slot,
  input  logic         ctl_run,
  input  logic         ctl_swap,
  input  logic         ctl_clear,
  input  logic         ctl_restart,
  input  logic [9:0]   corr_value,

  input  logic         rn_in_valid,
  input  logic [15:0]  rn_in_data,
  output logic         rn_out_valid,
  output logic [15:0]  rn_out_data,

  output logic         res_valid,
  output logic [15:0]  res_data,

  output logic         sts_ready,
  output logic         sts_locked,
  output logic         sts_readable,
  output logic         sts_passes_done,
  output logic         sts_clear_done,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  logic         rst_n;

  // FRAME CONTROL
  logic         sample_enable;
  logic         count_enable;
  logic         accumulating_set;
  logic         frozen_set;
  logic [4:0]   free_read;
  logic [7:0]   free_read_addr;
  logic         zero_write;
  logic [7:0]   zero_write_addr;
  logic         loop_restart;
  logic         offset_swap;

  // BANKS
  logic [4:0]   encoder_valid;
  logic [4:0]   encoder_polarity;
  logic [4:0]   event_valid;
  logic [5:0]   event_bin [0:4];
  logic [159:0] read_data;

  // STROBE LOOP
  logic         strobe_edge;
  logic [9:0]   base_code;
  logic         locked;

  // ESTIMATOR
  logic         estimator_request;
  logic [6:0]   estimator_index;
  logic         estimator_read_valid;
  logic         estimator_swap;
  logic         estimator_start;
  logic         estimator_done;
  logic [39:0]  offsets;
  logic [159:0] events;
  logic [64:0]  results;

  // RING
  logic [7:0]   scale;
  logic [31:0]  min_events;
  logic [2:0]   width_shift;
  logic         hist_request;
  logic [2:0]   hist_pin;
  logic [6:0]   hist_word;
  logic         hist_valid;

  // The chains are stitched in the layout.
  assign scan_out = 8'd0;

  reset_sync u_reset_sync (
    .clk         (core_clk),
    .async_rst_n (core_rst_n),
    .test_mode   (test_mode),
    .rst_n       (rst_n)
  );

  lane_control u_control (
    .clk                  (core_clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .ctl_slot             (ctl_slot),
    .ctl_run              (ctl_run),
    .ctl_swap             (ctl_swap),
    .ctl_clear            (ctl_clear),
    .ctl_restart          (ctl_restart),
    .sample_enable        (sample_enable),
    .count_enable         (count_enable),
    .accumulating_set     (accumulating_set),
    .frozen_set           (frozen_set),
    .free_read            (free_read),
    .free_read_addr       (free_read_addr),
    .zero_write           (zero_write),
    .zero_write_addr      (zero_write_addr),
    .ring_read_request    (hist_request),
    .ring_read_pin        (hist_pin),
    .ring_read_word       (hist_word),
    .ring_read_valid      (hist_valid),
    .estimator_request    (estimator_request),
    .estimator_index      (estimator_index),
    .estimator_read_valid (estimator_read_valid),
    .estimator_swap       (estimator_swap),
    .estimator_start      (estimator_start),
    .estimator_done       (estimator_done),
    .loop_restart         (loop_restart),
    .offset_swap          (offset_swap),
    .loop_locked          (locked),
    .sts_ready            (sts_ready),
    .sts_locked           (sts_locked),
    .sts_readable         (sts_readable),
    .sts_passes_done      (sts_passes_done),
    .sts_clear_done       (sts_clear_done)
  );

  // HISTOGRAM BANKS
  for (genvar p = 0; p < 5; p++) begin : g_bank
    hist_bank u_bank (
      .clk              (core_clk),
      .rst_n            (rst_n),
      .scan_en          (scan_en),
      .window_in        (fe_win[64*p +: 64]),
      .sample_enable    (sample_enable),
      .count_enable     (count_enable),
      .event_edge       (strobe_edge),
      .event_set        (accumulating_set),
      .encoder_valid    (encoder_valid[p]),
      .encoder_polarity (encoder_polarity[p]),
      .event_valid      (event_valid[p]),
      .event_bin        (event_bin[p]),
      .free_read        (free_read[p]),
      .free_read_addr   (free_read_addr),
      .read_data        (read_data[32*p +: 32]),
      .zero_write       (zero_write),
      .zero_write_addr  (zero_write_addr)
    );
  end

  strobe_loop u_strobe_loop (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .restart          (loop_restart),
    .sample_enable    (sample_enable),
    .encoder_valid    (encoder_valid[4]),
    .encoder_polarity (encoder_polarity[4]),
    .event_valid      (event_valid[4]),
    .event_bin        (event_bin[4]),
    .strobe_edge      (strobe_edge),
    .base_code        (base_code),
    .locked           (locked)
  );

  eye_estimator #(
    .KERNEL_TAPS (KERNEL_TAPS)
  ) u_estimator (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .swap           (estimator_swap),
    .start          (estimator_start),
    .read_request   (estimator_request),
    .read_index     (estimator_index),
    .read_valid     (estimator_read_valid),
    .read_data      (read_data),
    .scale          (scale),
    .min_events     (min_events),
    .width_shift    (width_shift),
    .offset_swap    (offset_swap),
    .offset_restart (loop_restart),
    .offsets        (offsets),
    .events         (events),
    .results        (results),
    .passes_done    (estimator_done),
    .res_valid      (res_valid),
    .res_data       (res_data)
  );

  ring_node #(
    .KERNEL_TAPS (KERNEL_TAPS)
  ) u_ring_node (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .rn_in_valid  (rn_in_valid),
    .rn_in_data   (rn_in_data),
    .rn_out_valid (rn_out_valid),
    .rn_out_data  (rn_out_data),
    .status       ({frozen_set, sts_clear_done, sts_passes_done, sts_readable, sts_locked, sts_ready}),
    .base_code    (base_code),
    .results      (results),
    .offsets      (offsets),
    .events       (events),
    .scale        (scale),
    .min_events   (min_events),
    .width_shift  (width_shift),
    .hist_request (hist_request),
    .hist_pin     (hist_pin),
    .hist_word    (hist_word),
    .hist_valid   (hist_valid),
    .hist_data    (read_data)
  );

  code_output u_codes (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .corr_value (corr_value),
    .base_code  (base_code),
    .offsets    (offsets),
    .fe_code    (fe_code)
  );

endmodule
