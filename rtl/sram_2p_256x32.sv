// Two-port 256x32 SRAM wrapper, port A read and port B write.
module sram_2p_256x32 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        read_enable,
  input  logic [7:0]  read_addr,
  output logic [31:0] read_data,
  input  logic        write_enable,
  input  logic [7:0]  write_addr,
  input  logic [31:0] write_data
);

  // Shift patterns must not reach the array, so both memory enables drop in scan.
  logic read_select;
  logic write_select;

  assign read_select = read_enable & ~scan_en;
  assign write_select = write_enable & ~scan_en;

  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (read_select),
    .A_WEN       (1'b0),
    .A_REN       (read_enable),
    .A_ADDR      (read_addr),
    .A_DIN       (32'd0),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk),
    .B_MEN       (write_select),
    .B_WEN       (write_enable),
    .B_REN       (1'b0),
    .B_ADDR      (write_addr),
    .B_DIN       (write_data),
    .B_DLY       (1'b1),
    .B_DOUT      (),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (8'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

endmodule
