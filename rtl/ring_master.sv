// The block's ring station and its crossing into core_clk.
module ring_master #(
  parameter logic [3:0] RING_ID = 4'd5
) (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,

  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        ready,

  output logic        rn_out_valid,
  output logic [15:0] rn_out_data,
  input  logic        rn_in_valid,
  input  logic [15:0] rn_in_data,

  output logic        interval_write,
  output logic        center_tol_write,
  output logic        min_width_write,
  output logic        pin_mask_write,
  output logic [31:0] write_data,
  input  logic [6:0]  status,
  input  logic [15:0] interval,
  input  logic [5:0]  center_tol,
  input  logic [5:0]  min_width,
  input  logic [19:0] pin_mask,
  input  logic [19:0] pass,
  input  logic [19:0] fail,
  input  logic [31:0] swaps,
  input  logic [9:0]  clock_code
);

  // CROSSING
  // The request word is held while request is high and the answer while
  // acknowledge is high, through either reset too, so only the two handshake
  // bits are synchronized.
  logic        request;
  logic [1:0]  request_kind;
  logic [4:0]  request_tag;
  logic [15:0] request_address;
  logic [31:0] request_data;
  logic        acknowledge;
  logic [4:0]  answer_tag;
  logic        answer_error;
  logic [31:0] answer_data;

  // RING SIDE
  ring_side #(
    .RING_ID (RING_ID)
  ) u_ring_side (
    .clk             (ring_clk),
    .rst_n           (ring_rst_n),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .core_ready      (ready),
    .request         (request),
    .request_kind    (request_kind),
    .request_tag     (request_tag),
    .request_address (request_address),
    .request_data    (request_data),
    .acknowledge     (acknowledge),
    .answer_tag      (answer_tag),
    .answer_error    (answer_error),
    .answer_data     (answer_data)
  );

  // CORE HALF
  ring_core u_ring_core (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .ring_rst_n       (ring_rst_n),
    .ready            (ready),
    .request          (request),
    .request_kind     (request_kind),
    .request_tag      (request_tag),
    .request_address  (request_address),
    .request_data     (request_data),
    .acknowledge      (acknowledge),
    .answer_tag       (answer_tag),
    .answer_error     (answer_error),
    .answer_data      (answer_data),
    .rn_out_valid     (rn_out_valid),
    .rn_out_data      (rn_out_data),
    .rn_in_valid      (rn_in_valid),
    .rn_in_data       (rn_in_data),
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
    .pass             (pass),
    .fail             (fail),
    .swaps            (swaps),
    .clock_code       (clock_code)
  );

endmodule
