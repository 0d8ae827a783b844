// Eye-centre estimator that makes two passes over the frozen histograms of a lane.
module eye_estimator #(
  parameter int KERNEL_TAPS = 5
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         swap,
  input  logic         start,
  output logic         read_request,
  output logic [6:0]   read_index,
  input  logic         read_valid,
  input  logic [159:0] read_data,

  input  logic [7:0]   scale,
  input  logic [31:0]  min_events,
  input  logic [2:0]   width_shift,

  input  logic         offset_swap,
  input  logic         offset_restart,
  output logic [39:0]  offsets,        // offset in force, pins 0 to 3
  output logic [159:0] events,
  output logic [64:0]  results,
  output logic         passes_done,
  output logic         res_valid,
  output logic [15:0]  res_data
);

  localparam int HALF = (KERNEL_TAPS - 1) / 2;
  localparam int SMOOTH_WIDTH = 33 + $clog2((HALF + 1) ** 2);

  // PASS STATE
  logic       pass_one;
  logic       pass_two;
  logic [6:0] index;
  logic       odd_word;
  logic [5:0] bin;
  logic       pass_one_last;
  logic       pass_two_last;
  logic       pass_one_end;
  logic       pass_two_end;

  // PER-PIN STATE
  logic [31:0]             fall_word [0:4];
  logic [32:0]             histogram [0:4];   // fall plus rise of the current bin
  logic [32:0]             reference [0:4];
  logic [4:0]              above;
  logic [33:0]             total_sum [0:4];
  logic [31:0]             total [0:4];
  logic [32:0]             peak [0:4];
  logic [SMOOTH_WIDTH-1:0] best [0:4];
  logic [5:0]              crossing [0:4];
  logic [6:0]              busy [0:4];
  logic [4:0]              no_transitions;
  logic [5:0]              width [0:4];
  logic [12:0]             result [0:4];

  // GATED CLOCKS
  logic                    sum_clk;
  logic                    busy_clk;
  logic                    crossing_clk;
  logic                    offset_clk;
  logic                    result_clk;
  logic                    send_clk;

  // KERNEL STATE
  logic                    fall_clk;
  logic [4:0]              window_clk;
  logic [KERNEL_TAPS*33-1:0] window [0:4];   // newest bin in the low bits
  logic                    data_step;
  logic                    flush_step;
  logic                    window_shift;
  logic [3:0]              flush_remaining;
  logic                    flush_evaluate;
  logic                    flush_centre;
  logic                    kernel_active;
  logic [2:0]              kernel_pin;
  logic [5:0]              kernel_centre;
  logic [KERNEL_TAPS*33-1:0] taps;
  logic                    stage_valid [1:3];
  logic [2:0]              stage_pin [1:3];
  logic [5:0]              stage_centre [1:3];
  logic [SMOOTH_WIDTH-1:0] smoothed;
  logic                    kernel_busy;

  // OFFSET STATE
  logic       offset_pending;
  logic       offset_active;
  logic [1:0] offset_pin;
  logic       delta_valid;
  logic [1:0] delta_pin;
  logic [9:0] delta_word;
  logic [9:0] in_force [0:3];
  logic [9:0] counted [0:3];
  logic [9:0] pending [0:3];
  logic signed [6:0]  centre_error;
  logic signed [16:0] scaled_error;
  logic [9:0]         delta;

  // RESULT SENDING
  logic        sending;
  logic [2:0]  send_pin;
  logic [12:0] send_result;

  assign odd_word = index[0];
  assign bin = index[6:1];
  assign read_request = pass_one | pass_two;
  assign read_index = index;
  assign pass_one_last = read_valid && pass_one && index == 7'd127;
  assign pass_two_last = read_valid && pass_two && index == 7'd127;

  // PASS SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_one <= 1'b0;
      pass_two <= 1'b0;
      index <= 7'd0;
      pass_one_end <= 1'b0;
      pass_two_end <= 1'b0;
    end else begin
      pass_one_end <= pass_one_last;
      pass_two_end <= pass_two_last;
      if (swap) begin
        pass_one <= 1'b0;
        pass_two <= 1'b0;
      end else if (start) begin
        pass_one <= 1'b1;
        index <= 7'd0;
      end else if (read_valid && read_request) begin
        index <= index + 7'd1;
        if (pass_one_last) begin
          pass_one <= 1'b0;
          pass_two <= 1'b1;
        end
        if (pass_two_last) begin
          pass_two <= 1'b0;
        end
      end
    end
  end

  // BIN HISTOGRAMS
  clock_gate u_fall_gate (
    .clk         (clk),
    .enable      (read_valid & ~odd_word),
    .test_enable (scan_en),
    .gated_clk   (fall_clk)
  );

  always_ff @(posedge fall_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < 5; p++) begin
        fall_word[p] <= 32'd0;
      end
    end else begin
      for (int p = 0; p < 5; p++) begin
        fall_word[p] <= read_data[32*p +: 32];
      end
    end
  end

  // The peak comparator also serves the busy-bin test of pass two.
  always_comb begin
    for (int p = 0; p < 5; p++) begin
      histogram[p] = 33'(fall_word[p]) + 33'(read_data[32*p +: 32]);
      reference[p] = pass_one ? peak[p] : (peak[p] >> width_shift);
      above[p] = histogram[p] > reference[p];
      total_sum[p] = 34'(total[p]) + 34'(histogram[p]);
    end
  end

  // PASS ONE TOTALS AND PEAK
  // Every gate here also opens in reset, because a simulator that starts with
  // the reset already low sees no reset edge. Start, swap, read_valid and the
  // offset strobes come straight from lane control's registers.
  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (start | (read_valid & odd_word & pass_one) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < 5; p++) begin
        total[p] <= 32'd0;
        peak[p] <= 33'd0;
      end
    end else if (start) begin
      for (int p = 0; p < 5; p++) begin
        total[p] <= 32'd0;
        peak[p] <= 33'd0;
      end
    end else begin
      for (int p = 0; p < 5; p++) begin
        total[p] <= (total_sum[p] > 34'hFFFF_FFFF) ? 32'hFFFF_FFFF : total_sum[p][31:0];
        if (above[p]) begin
          peak[p] <= histogram[p];
        end
      end
    end
  end

  // PASS TWO BUSY BINS
  clock_gate u_busy_gate (
    .clk         (clk),
    .enable      (start | (read_valid & odd_word & pass_two & ~pass_one) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (busy_clk)
  );

  always_ff @(posedge busy_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < 5; p++) begin
        busy[p] <= 7'd0;
      end
    end else if (start) begin
      for (int p = 0; p < 5; p++) begin
        busy[p] <= 7'd0;
      end
    end else begin
      for (int p = 0; p < 5; p++) begin
        if (above[p]) begin
          busy[p] <= busy[p] + 7'd1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      no_transitions <= 5'd0;
    end else if (pass_one_end) begin
      for (int p = 0; p < 5; p++) begin
        no_transitions[p] <= total[p] < min_events;
      end
    end
  end

  // KERNEL WINDOWS
  // Bins past 63 are zero, so the last HALF centres come from flush steps that
  // shift in zeros without a read. The flush runs for the whole window, which is
  // then empty for the next pass and needs no clear. A swap during the passes
  // flushes it as well, without centres.
  assign data_step = read_valid && odd_word && pass_one;
  assign flush_step = flush_remaining != 4'd0 && !kernel_active;
  assign flush_centre = flush_evaluate && flush_remaining >= 4'(HALF + 2);
  assign window_shift = data_step | flush_step;

  for (genvar p = 0; p < 5; p++) begin : g_window
    logic [32:0] shift_register [0:KERNEL_TAPS-1];

    clock_gate u_window_gate (
      .clk         (clk),
      .enable      (window_shift),
      .test_enable (scan_en),
      .gated_clk   (window_clk[p])
    );

    always_ff @(posedge window_clk[p] or negedge rst_n) begin
      if (!rst_n) begin
        for (int i = 0; i < KERNEL_TAPS; i++) begin
          shift_register[i] <= 33'd0;
        end
      end else begin
        shift_register[0] <= data_step ? histogram[p] : 33'd0;
        for (int i = 1; i < KERNEL_TAPS; i++) begin
          shift_register[i] <= shift_register[i-1];
        end
      end
    end

    for (genvar i = 0; i < KERNEL_TAPS; i++) begin : g_tap
      assign window[p][33*i +: 33] = shift_register[i];
    end
  end

  // KERNEL STEPS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_remaining <= 4'd0;
      flush_evaluate <= 1'b0;
      kernel_active <= 1'b0;
      kernel_pin <= 3'd0;
      kernel_centre <= 6'd0;
    end else if (swap) begin
      flush_remaining <= 4'(KERNEL_TAPS);
      flush_evaluate <= 1'b0;
      kernel_active <= 1'b0;
    end else begin
      if (pass_one_last) begin
        flush_remaining <= 4'(KERNEL_TAPS);
        flush_evaluate <= 1'b1;
      end else if (flush_step) begin
        flush_remaining <= flush_remaining - 4'd1;
      end
      if (data_step && bin >= 6'(HALF)) begin
        kernel_active <= 1'b1;
        kernel_pin <= 3'd0;
        kernel_centre <= bin - 6'(HALF);
      end else if (flush_step && flush_centre) begin
        kernel_active <= 1'b1;
        kernel_pin <= 3'd0;
        kernel_centre <= 6'(7'd65 + 7'(HALF) - 7'(flush_remaining));
      end else if (kernel_active) begin
        kernel_pin <= kernel_pin + 3'd1;
        if (kernel_pin == 3'd4) begin
          kernel_active <= 1'b0;
        end
      end
    end
  end

  always_comb begin
    taps = '0;
    for (int p = 0; p < 5; p++) begin
      if (kernel_pin == 3'(p)) begin
        taps = window[p];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 1; s <= 3; s++) begin
        stage_valid[s] <= 1'b0;
        stage_pin[s] <= 3'd0;
        stage_centre[s] <= 6'd0;
      end
    end else begin
      stage_valid[1] <= kernel_active & ~swap & ~start;
      stage_pin[1] <= kernel_pin;
      stage_centre[1] <= kernel_centre;
      for (int s = 2; s <= 3; s++) begin
        stage_valid[s] <= stage_valid[s-1] & ~swap & ~start;
        stage_pin[s] <= stage_pin[s-1];
        stage_centre[s] <= stage_centre[s-1];
      end
    end
  end

  smoothing_kernel #(
    .KERNEL_TAPS  (KERNEL_TAPS),
    .SMOOTH_WIDTH (SMOOTH_WIDTH)
  ) u_kernel (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .enable   (kernel_active | stage_valid[1] | stage_valid[2]),
    .taps     (taps),
    .smoothed (smoothed)
  );

  assign kernel_busy = kernel_active | stage_valid[1] | stage_valid[2] | stage_valid[3];

  // CROSSING
  // Centres arrive in rising order and only a larger value moves the crossing,
  // so the lower bin wins a tie.
  clock_gate u_crossing_gate (
    .clk         (clk),
    .enable      (start | stage_valid[3] | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (crossing_clk)
  );

  always_ff @(posedge crossing_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < 5; p++) begin
        best[p] <= '0;
        crossing[p] <= 6'd0;
      end
    end else if (start) begin
      for (int p = 0; p < 5; p++) begin
        best[p] <= '0;
        crossing[p] <= 6'd0;
      end
    end else begin
      for (int p = 0; p < 5; p++) begin
        if (stage_pin[3] == 3'(p) && smoothed > best[p]) begin
          best[p] <= smoothed;
          crossing[p] <= stage_centre[3];
        end
      end
    end
  end

  // PENDING OFFSETS
  // The scaled error of a pin is registered before the add, one pin a cycle.
  assign centre_error = $signed({1'b0, crossing[{1'b0, offset_pin}]}) - 7'sd32;
  assign scaled_error = centre_error * $signed({1'b0, scale}) + 17'sd8;
  assign delta = scaled_error[13:4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset_pending <= 1'b0;
      offset_active <= 1'b0;
      offset_pin <= 2'd0;
      delta_valid <= 1'b0;
      delta_pin <= 2'd0;
      delta_word <= 10'd0;
    end else if (swap || start) begin
      offset_pending <= 1'b0;
      offset_active <= 1'b0;
      delta_valid <= 1'b0;
    end else begin
      delta_valid <= offset_active;
      delta_pin <= offset_pin;
      delta_word <= delta;
      if (pass_one_last) begin
        offset_pending <= 1'b1;
      end else if (offset_pending && flush_remaining == 4'd0 && !kernel_busy) begin
        offset_pending <= 1'b0;
        offset_active <= 1'b1;
        offset_pin <= 2'd0;
      end
      if (offset_active) begin
        offset_pin <= offset_pin + 2'd1;
        if (offset_pin == 2'd3) begin
          offset_active <= 1'b0;
        end
      end
    end
  end

  // OFFSETS
  // A restart in the frame of a swap replaces the swapped values by zero.
  clock_gate u_offset_gate (
    .clk         (clk),
    .enable      (offset_restart | offset_swap | delta_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (offset_clk)
  );

  always_ff @(posedge offset_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < 4; p++) begin
        in_force[p] <= 10'd0;
        counted[p] <= 10'd0;
        pending[p] <= 10'd0;
      end
    end else if (offset_restart) begin
      for (int p = 0; p < 4; p++) begin
        in_force[p] <= 10'd0;
        counted[p] <= 10'd0;
        pending[p] <= 10'd0;
      end
    end else if (offset_swap) begin
      for (int p = 0; p < 4; p++) begin
        counted[p] <= in_force[p];
        in_force[p] <= pending[p];
      end
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (delta_pin == 2'(p)) begin
          pending[p] <= no_transitions[p] ? in_force[p] : counted[p] + delta_word;
        end
      end
    end
  end

  // RESULTS
  always_comb begin
    for (int p = 0; p < 5; p++) begin
      width[p] = (busy[p] > 7'd32) ? 6'd0 : 6'(7'd32 - busy[p]);
    end
  end

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (pass_two_end | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < 5; p++) begin
        result[p] <= 13'd0;
      end
    end else begin
      for (int p = 0; p < 5; p++) begin
        result[p] <= {no_transitions[p], width[p], crossing[p]};
      end
    end
  end

  always_comb begin
    send_result = 13'd0;
    for (int p = 0; p < 5; p++) begin
      if (send_pin == 3'(p)) begin
        send_result = result[p];
      end
    end
  end

  // SEND SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sending <= 1'b0;
      res_valid <= 1'b0;
      passes_done <= 1'b0;
    end else begin
      res_valid <= 1'b0;
      if (swap || start) begin
        sending <= 1'b0;
        passes_done <= 1'b0;
      end else if (pass_two_end) begin
        sending <= 1'b1;
      end else if (sending) begin
        res_valid <= 1'b1;
        if (send_pin == 3'd4) begin
          sending <= 1'b0;
          passes_done <= 1'b1;
        end
      end
    end
  end

  clock_gate u_send_gate (
    .clk         (clk),
    .enable      ((~swap & ~start & (pass_two_end | sending)) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (send_clk)
  );

  always_ff @(posedge send_clk or negedge rst_n) begin
    if (!rst_n) begin
      send_pin <= 3'd0;
      res_data <= 16'd0;
    end else if (pass_two_end) begin
      send_pin <= 3'd0;
    end else begin
      res_data <= {send_pin, send_result};
      send_pin <= send_pin + 3'd1;
    end
  end

  // REGISTER VIEWS
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      offsets[10*p +: 10] = in_force[p];
    end
    for (int p = 0; p < 5; p++) begin
      events[32*p +: 32] = total[p];
      results[13*p +: 13] = result[p];
    end
  end

endmodule
