// Pipelined triangular smoothing kernel built from shifts and adds.
module smoothing_kernel #(
  parameter int KERNEL_TAPS = 5,
  parameter int SMOOTH_WIDTH = 33 + $clog2(((KERNEL_TAPS + 1) / 2) ** 2)
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        enable,
  input  logic [KERNEL_TAPS*33-1:0]   taps,
  output logic [SMOOTH_WIDTH-1:0]     smoothed
);

  localparam int HALF = (KERNEL_TAPS - 1) / 2;
  localparam int WEIGHTS = HALF + 1;
  localparam int PLANES = $clog2(WEIGHTS + 1);

  logic        kernel_clk;
  logic [33:0] weighted [1:WEIGHTS];   // operand of weight v
  logic [35:0] plane_next [0:3];       // operands of weight bit k
  logic [35:0] plane [0:PLANES-1];
  logic [39:0] plane_term [0:3];
  logic [39:0] smoothed_next;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (kernel_clk)
  );

  // SYMMETRIC PRE-ADD
  // Tap j and tap -j share weight HALF+1-j, so they are added before any product.
  always_ff @(posedge kernel_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int v = 1; v <= WEIGHTS; v++) begin
        weighted[v] <= 34'd0;
      end
    end else begin
      weighted[WEIGHTS] <= 34'(taps[HALF*33 +: 33]);
      for (int v = 1; v < WEIGHTS; v++) begin
        weighted[v] <= 34'(taps[(v-1)*33 +: 33]) + 34'(taps[(KERNEL_TAPS-v)*33 +: 33]);
      end
    end
  end

  // BIT PLANES WITH SHARED PAIRS
  // Plane k sums the operands whose weight has bit k set. A pair common to two
  // planes is added once.
  if (WEIGHTS == 3) begin : g_weights3
    always_comb begin
      plane_next[0] = 36'(weighted[1]) + 36'(weighted[3]);
      plane_next[1] = 36'(weighted[2]) + 36'(weighted[3]);
      plane_next[2] = 36'd0;
      plane_next[3] = 36'd0;
    end
  end else if (WEIGHTS == 4) begin : g_weights4
    always_comb begin
      plane_next[0] = 36'(weighted[1]) + 36'(weighted[3]);
      plane_next[1] = 36'(weighted[2]) + 36'(weighted[3]);
      plane_next[2] = 36'(weighted[4]);
      plane_next[3] = 36'd0;
    end
  end else if (WEIGHTS == 5) begin : g_weights5
    always_comb begin
      plane_next[0] = 36'(weighted[1]) + 36'(weighted[3]) + 36'(weighted[5]);
      plane_next[1] = 36'(weighted[2]) + 36'(weighted[3]);
      plane_next[2] = 36'(weighted[4]) + 36'(weighted[5]);
      plane_next[3] = 36'd0;
    end
  end else if (WEIGHTS == 6) begin : g_weights6
    always_comb begin
      plane_next[0] = 36'(weighted[1]) + 36'(weighted[3]) + 36'(weighted[5]);
      plane_next[1] = 36'(weighted[2]) + 36'(weighted[3]) + 36'(weighted[6]);
      plane_next[2] = 36'(weighted[4]) + 36'(weighted[5]) + 36'(weighted[6]);
      plane_next[3] = 36'd0;
    end
  end else begin : g_weights7
    logic [35:0] shared;
    always_comb begin
      shared = 36'(weighted[3]) + 36'(weighted[7]);
      plane_next[0] = shared + (36'(weighted[1]) + 36'(weighted[5]));
      plane_next[1] = shared + (36'(weighted[2]) + 36'(weighted[6]));
      plane_next[2] = (36'(weighted[4]) + 36'(weighted[7])) + (36'(weighted[5]) + 36'(weighted[6]));
      plane_next[3] = 36'd0;
      if (WEIGHTS == 8) begin
        plane_next[3] = 36'(weighted[WEIGHTS]);
      end
    end
  end

  always_ff @(posedge kernel_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < PLANES; k++) begin
        plane[k] <= 36'd0;
      end
    end else begin
      for (int k = 0; k < PLANES; k++) begin
        plane[k] <= plane_next[k];
      end
    end
  end

  // COMBINE PLANES
  for (genvar k = 0; k < 4; k++) begin : g_term
    if (k < PLANES) begin : g_used
      assign plane_term[k] = 40'(plane[k]) << k;
    end else begin : g_unused
      assign plane_term[k] = 40'd0;
    end
  end

  assign smoothed_next = (plane_term[0] + plane_term[1]) + (plane_term[2] + plane_term[3]);

  always_ff @(posedge kernel_clk or negedge rst_n) begin
    if (!rst_n) begin
      smoothed <= '0;
    end else begin
      smoothed <= smoothed_next[SMOOTH_WIDTH-1:0];
    end
  end

endmodule
