// Eye checks on the lanes' result words and the pass/fail report.
module results_unit (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [3:0]       res_valid,
  input  logic [3:0][15:0] res_data,
  input  logic             swap,
  input  logic             center_tol_write,
  input  logic             min_width_write,
  input  logic             pin_mask_write,
  input  logic [19:0]      write_data,
  output logic [5:0]       center_tol,
  output logic [5:0]       min_width,
  output logic [19:0]      pin_mask,
  output logic [19:0]      seq_pass,
  output logic [19:0]      seq_fail,
  output logic             seq_result_valid
);

  logic [3:0]  word_pass;
  logic [19:0] arrived;      // result of pin 5k+p in this cycle
  logic [19:0] received;
  logic [19:0] passed;
  logic        complete;

  logic        collect_clk;
  logic        report_clk;
  logic        limit_clk;

  // EYE CHECK
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [2:0] pin;
      logic       no_transitions;
      logic [5:0] width;
      logic [5:0] crossing;
      logic [5:0] distance;

      pin = res_data[k][15:13];
      no_transitions = res_data[k][12];
      width = res_data[k][11:6];
      crossing = res_data[k][5:0];
      distance = crossing[5] ? {1'b0, crossing[4:0]} : 6'd32 - crossing;
      word_pass[k] = ~no_transitions & (distance <= center_tol) & (width >= min_width);

      for (int p = 0; p < 5; p++) begin
        arrived[5 * k + p] = res_valid[k] & (pin == p[2:0]);
      end
    end
  end

  // COLLECTION
  // Every gate here also opens in reset, because a simulator that starts with
  // the reset already low sees no reset edge. The result valids come straight
  // from the lanes' output registers, and swap from top control's registers.
  assign complete = &received;

  clock_gate u_collect_gate (
    .clk         (clk),
    .enable      (swap | complete | (|res_valid) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (collect_clk)
  );

  always_ff @(posedge collect_clk or negedge rst_n) begin
    if (!rst_n) begin
      received <= 20'd0;
      passed <= 20'd0;
    end else begin
      if (swap || complete) begin
        received <= 20'd0;
      end else begin
        received <= received | arrived;
      end

      for (int i = 0; i < 20; i++) begin
        if (arrived[i]) begin
          passed[i] <= word_pass[i / 5];
        end
      end
    end
  end

  // REPORT
  clock_gate u_report_gate (
    .clk         (clk),
    .enable      (complete | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (report_clk)
  );

  // A masked pin reads as passing.
  always_ff @(posedge report_clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_pass <= 20'd0;
      seq_fail <= 20'd0;
    end else begin
      seq_pass <= passed | pin_mask;
      seq_fail <= ~passed & ~pin_mask;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_result_valid <= 1'b0;
    end else if (swap) begin
      seq_result_valid <= 1'b0;
    end else if (complete) begin
      seq_result_valid <= 1'b1;
    end
  end

  // LIMIT REGISTERS AND PIN MASK
  // The write strobes are decoded from the ring core's registers.
  clock_gate u_limit_gate (
    .clk         (clk),
    .enable      (center_tol_write | min_width_write | pin_mask_write | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (limit_clk)
  );

  always_ff @(posedge limit_clk or negedge rst_n) begin
    if (!rst_n) begin
      center_tol <= 6'd4;
      min_width <= 6'd8;
    end else begin
      if (center_tol_write) begin
        center_tol <= write_data[5:0];
      end
      if (min_width_write) begin
        min_width <= write_data[5:0];
      end
    end
  end

  always_ff @(posedge limit_clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_mask <= 20'd0;
    end else if (pin_mask_write) begin
      pin_mask <= write_data;
    end
  end

endmodule
