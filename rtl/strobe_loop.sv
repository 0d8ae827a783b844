// Strobe loop and the strobe edge shared by the lane's banks.
module strobe_loop (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       restart,
  input  logic       sample_enable,
  input  logic       encoder_valid,
  input  logic       encoder_polarity,
  input  logic       event_valid,
  input  logic [5:0] event_bin,
  output logic       strobe_edge,
  output logic [9:0] base_code,
  output logic       locked
);

  logic previous_edge;

  // STROBE EDGE
  // A cycle without a strobe event takes the inverse of the last sampled edge.
  assign strobe_edge = encoder_valid ? encoder_polarity : ~previous_edge;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_edge <= 1'b0;
    end else if (sample_enable) begin
      previous_edge <= strobe_edge;
    end
  end

  // LOOP FILTER
  bang_bang_filter u_filter (
    .clk         (clk),
    .rst_n       (rst_n),
    .restart     (restart),
    .event_valid (event_valid),
    .event_bin   (event_bin),
    .code        (base_code),
    .locked      (locked)
  );

endmodule
