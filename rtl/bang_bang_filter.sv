// Bang-bang phase detector with a second-order loop filter.
module bang_bang_filter (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       restart,
  input  logic       event_valid,
  input  logic [5:0] event_bin,
  output logic [9:0] code,
  output logic       locked
);

  localparam logic [21:0] PHASE_RESET = 22'(512 * 4096);
  localparam logic [21:0] PROPORTIONAL_GAIN = 22'd1280;
  localparam logic signed [18:0] INTEGRAL_GAIN = 19'sd24;
  localparam logic signed [18:0] INTEGRAL_LIMIT = 19'sd131071;

  logic [21:0]        phase;
  logic signed [17:0] integral;
  logic [5:0]         lock_count;

  logic               late;
  logic               early;
  logic               near_centre;
  logic [21:0]        phase_step;
  logic [21:0]        phase_next;
  logic signed [18:0] integral_sum;
  logic signed [17:0] integral_next;

  // DECISION
  assign late = event_valid && (event_bin > 6'd32);
  assign early = event_valid && (event_bin < 6'd32);
  assign near_centre = (event_bin >= 6'd30) && (event_bin <= 6'd34);

  // PHASE AND INTEGRAL PATHS
  always_comb begin
    phase_step = 22'd0;
    integral_sum = 19'(integral);
    if (late) begin
      phase_step = PROPORTIONAL_GAIN;
      integral_sum = 19'(integral) + INTEGRAL_GAIN;
    end
    if (early) begin
      phase_step = -PROPORTIONAL_GAIN;
      integral_sum = 19'(integral) - INTEGRAL_GAIN;
    end
  end

  assign phase_next = phase + phase_step + 22'(integral);

  always_comb begin
    integral_next = integral_sum[17:0];
    if (integral_sum > INTEGRAL_LIMIT) begin
      integral_next = 18'(INTEGRAL_LIMIT);
    end
    if (integral_sum < -INTEGRAL_LIMIT) begin
      integral_next = 18'(-INTEGRAL_LIMIT);
    end
  end

  // FILTER STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= PHASE_RESET;
      integral <= 18'sd0;
    end else if (restart) begin
      phase <= PHASE_RESET;
      integral <= 18'sd0;
    end else begin
      phase <= phase_next;
      integral <= integral_next;
    end
  end

  // LOCK COUNTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lock_count <= 6'd0;
    end else if (restart) begin
      lock_count <= 6'd0;
    end else if (event_valid && near_centre && lock_count != 6'd63) begin
      lock_count <= lock_count + 6'd1;
    end else if (event_valid && !near_centre) begin
      lock_count <= 6'd0;
    end
  end

  assign code = phase[21:12];
  assign locked = (lock_count == 6'd63);

endmodule
