// Delay code registers of the lane's five pins.
module code_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [9:0]  corr_value,
  input  logic [9:0]  base_code,
  input  logic [39:0] offsets,
  output logic [49:0] fe_code
);

  logic [9:0] correction;

  // CORRECTION INPUT REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      correction <= 10'd0;
    end else begin
      correction <= corr_value;
    end
  end

  // CODE REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < 5; p++) begin
        fe_code[10*p +: 10] <= 10'd512;
      end
    end else begin
      for (int p = 0; p < 4; p++) begin
        fe_code[10*p +: 10] <= base_code + offsets[10*p +: 10] + correction;
      end
      fe_code[40 +: 10] <= base_code + correction;
    end
  end

endmodule
