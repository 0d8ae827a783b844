// Finds the window's transition nearest bin 32.
module win_encoder (
  input  logic [63:0] window,
  output logic        valid,
  output logic [5:0]  bin,
  output logic        polarity
);

  logic [63:1] transition;
  logic [31:0] lower_hit;   // transition at bin 32-d
  logic [31:0] upper_hit;   // transition at bin 32+d
  logic [31:0] near;
  logic [31:0] first;

  // TRANSITIONS BY DISTANCE FROM BIN 32
  always_comb begin
    for (int b = 1; b < 64; b++) begin
      transition[b] = window[b] ^ window[b-1];
    end
  end

  always_comb begin
    lower_hit[0] = transition[32];
    upper_hit[0] = 1'b0;
    for (int d = 1; d < 32; d++) begin
      lower_hit[d] = transition[32-d];
      upper_hit[d] = transition[32+d];
    end
  end

  assign near = lower_hit | upper_hit;

  // NEAREST DISTANCE
  assign first[0] = near[0];
  for (genvar d = 1; d < 32; d++) begin : g_first
    assign first[d] = near[d] & ~(|near[d-1:0]);
  end

  // BIN AND POLARITY
  // The lower bin wins a tie, so the upper one is taken only without a lower hit.
  always_comb begin
    valid = |near;
    bin = 6'd0;
    polarity = 1'b0;
    for (int d = 0; d < 32; d++) begin
      if (first[d] && lower_hit[d]) begin
        bin = bin | 6'(32 - d);
        polarity = polarity | window[32-d];
      end
      if (first[d] && !lower_hit[d]) begin
        bin = bin | 6'(32 + d);
        polarity = polarity | window[32+d];
      end
    end
  end

endmodule
