// Reset synchronizer, bypassed in test mode.
module reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic [1:0] stage;

  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  // Scan needs the reset under direct control, so test mode takes the input as is.
  assign rst_n = test_mode ? async_rst_n : stage[1];

endmodule
