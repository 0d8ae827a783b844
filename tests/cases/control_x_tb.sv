`timescale 1ns/1ps

module control_x_tb;

  localparam real CORE_PERIOD_NS = 7.14;
  localparam real RING_PERIOD_NS = 50.0;
  localparam int CORE_CYCLES = 4000;
  localparam int CORE_SETTLE = 16;    // core cycles from reset release to the first check
  localparam int RING_SETTLE = 4;     // ring cycles likewise
  localparam logic [3:0] STATION = 4'd5;

  logic         core_clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic [319:0] fe_win [4];
  logic [63:0]  fe_win_ck = '0;
  logic         seq_run = 1'b0;
  logic         seq_hold = 1'b0;
  logic         seq_clear = 1'b0;
  logic         ring_in_valid = 1'b0;
  logic [31:0]  ring_in_data = '0;

  wire  [49:0]  fe_code [4];
  wire  [9:0]   fe_code_ck;
  wire          fe_slot;
  wire          seq_ready;
  wire          seq_locked;
  wire          seq_readable;
  wire          seq_result_valid;
  wire  [19:0]  seq_pass;
  wire  [19:0]  seq_fail;
  wire          ring_out_valid;
  wire  [31:0]  ring_out_data;
  wire  [35:0]  scan_out;

  sst_top dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          (36'd0),
    .scan_out         (scan_out),
    .fe_win_l0        (fe_win[0]),
    .fe_win_l1        (fe_win[1]),
    .fe_win_l2        (fe_win[2]),
    .fe_win_l3        (fe_win[3]),
    .fe_win_ck        (fe_win_ck),
    .fe_code_l0       (fe_code[0]),
    .fe_code_l1       (fe_code[1]),
    .fe_code_l2       (fe_code[2]),
    .fe_code_l3       (fe_code[3]),
    .fe_code_ck       (fe_code_ck),
    .fe_slot          (fe_slot),
    .seq_run          (seq_run),
    .seq_hold         (seq_hold),
    .seq_clear        (seq_clear),
    .seq_ready        (seq_ready),
    .seq_locked       (seq_locked),
    .seq_readable     (seq_readable),
    .seq_result_valid (seq_result_valid),
    .seq_pass         (seq_pass),
    .seq_fail         (seq_fail),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data)
  );

  always #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;
  always #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;

  // WINDOWS
  // Each pin sees one edge near bin 32, alternating in polarity, so the
  // encoders, loops and banks all work from the first frame.
  function automatic logic [63:0] window(input int edge_bin, input logic rising);
    logic [63:0] ones = '1;
    return rising ? (ones << edge_bin) : ~(ones << edge_bin);
  endfunction

  logic polarity = 1'b0;
  always @(negedge core_clk) begin
    polarity <= ~polarity;
    for (int lane = 0; lane < 4; lane++)
      for (int pin = 0; pin < 5; pin++)
        fe_win[lane][64*pin +: 64] <= window(28 + $urandom_range(8), polarity);
    fe_win_ck <= window(29 + $urandom_range(6), polarity);
  end

  // RING TRAFFIC
  // A status read for this block, a word for another station and a second
  // read close behind the first, which is answered busy.
  task automatic send(input logic [31:0] header, input logic [31:0] payload);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = header;
    @(negedge ring_clk);
    ring_in_data = payload;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  endtask

  initial begin
    repeat (20) @(negedge ring_clk);
    send({STATION, 4'd1, 1'b0, 2'd0, 5'd3, 16'h0001}, 32'd0);
    send({4'd2, 4'd1, 1'b0, 2'd0, 5'd4, 16'h0000}, 32'd0);
    repeat (300) @(negedge ring_clk);
    send({STATION, 4'd1, 1'b0, 2'd0, 5'd5, 16'h0001}, 32'd0);
    send({STATION, 4'd1, 1'b0, 2'd0, 5'd6, 16'h0000}, 32'd0);
    repeat (40) @(negedge ring_clk);
    send({STATION, 4'd1, 1'b0, 2'd0, 5'd7, 16'h1000}, 32'd0);
  end

  // CHECKS
  int core_cycle = -1;
  int ring_cycle = -1;
  int unknown = 0;
  int ready_cycle = -1;
  int answers = 0;
  int first_unknown [string];

  task automatic unknown_at(input string name, input int cycle);
    if (!first_unknown.exists(name)) begin
      first_unknown[name] = cycle;
      $display("unknown %s from cycle %0d after reset", name, cycle);
    end
    unknown++;
  endtask

  always @(negedge core_clk) begin
    if (core_cycle >= 0)
      core_cycle++;
    if (core_cycle >= CORE_SETTLE) begin
      if ($isunknown(fe_slot)) unknown_at("fe_slot", core_cycle);
      if ($isunknown(seq_ready)) unknown_at("seq_ready", core_cycle);
      if ($isunknown(seq_locked)) unknown_at("seq_locked", core_cycle);
      if ($isunknown(seq_readable)) unknown_at("seq_readable", core_cycle);
      if ($isunknown(seq_result_valid)) unknown_at("seq_result_valid", core_cycle);
      if ($isunknown(seq_pass)) unknown_at("seq_pass", core_cycle);
      if ($isunknown(seq_fail)) unknown_at("seq_fail", core_cycle);
      if ($isunknown(fe_code_ck)) unknown_at("fe_code_ck", core_cycle);
      for (int lane = 0; lane < 4; lane++)
        if ($isunknown(fe_code[lane])) unknown_at($sformatf("fe_code_l%0d", lane), core_cycle);
      if (seq_ready === 1'b1 && ready_cycle < 0)
        ready_cycle = core_cycle;
    end
  end

  always @(negedge ring_clk) begin
    if (ring_cycle >= 0)
      ring_cycle++;
    if (ring_cycle >= RING_SETTLE) begin
      if ($isunknown(ring_out_valid)) unknown_at("ring_out_valid", ring_cycle);
      if (ring_out_valid === 1'b1 && $isunknown(ring_out_data)) unknown_at("ring_out_data", ring_cycle);
      if (ring_out_valid === 1'b1 && ring_out_data[31:28] == 4'd1 && ring_out_data[23])
        answers++;
    end
  end

  // SEQUENCE
  initial begin
    for (int lane = 0; lane < 4; lane++)
      fe_win[lane] = '0;
    #(10 * RING_PERIOD_NS);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_cycle = 0;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    core_cycle = 0;
    repeat (20) @(negedge core_clk);
    seq_run = 1'b1;
    repeat (CORE_CYCLES) @(negedge core_clk);
    $display("seq_ready rose in cycle %0d, %0d ring answers seen", ready_cycle, answers);
    if (unknown != 0)
      $error("CONTROL X FAIL: %0d unknown values after reset", unknown);
    else if (ready_cycle < 0 || answers == 0)
      $error("CONTROL X FAIL: the run did not reach ready and a ring answer");
    else
      $display("CONTROL X PASS");
    $finish;
  end

endmodule
