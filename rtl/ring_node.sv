// Internal ring stop of a lane with its registers and histogram reads.
module ring_node #(
  parameter int KERNEL_TAPS = 5
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         rn_in_valid,
  input  logic [15:0]  rn_in_data,
  output logic         rn_out_valid,
  output logic [15:0]  rn_out_data,

  input  logic [5:0]   status,
  input  logic [9:0]   base_code,
  input  logic [64:0]  results,
  input  logic [39:0]  offsets,
  input  logic [159:0] events,

  output logic [7:0]   scale,
  output logic [31:0]  min_events,
  output logic [2:0]   width_shift,

  output logic         hist_request,
  output logic [2:0]   hist_pin,
  output logic [6:0]   hist_word,
  input  logic         hist_valid,
  input  logic [159:0] hist_data
);

  localparam logic [1:0] KIND_READ = 2'd1;
  localparam logic [1:0] KIND_WRITE = 2'd2;
  localparam logic [1:0] KIND_ANSWER = 2'd3;

  // INPUT REGISTERS
  logic        in_valid;
  logic [15:0] in_data;

  // PACKET TRACKING
  logic [1:0]  flit_index;
  logic        head_flit;
  logic        head_request;
  logic [2:0]  head_hops;
  logic        serve_head;
  logic        serving;
  logic        consume;
  logic        last_flit;

  // REQUEST
  logic [1:0]  request_kind;
  logic [11:0] request_addr;
  logic [15:0] write_high;
  logic [31:0] write_word;
  logic        request_done;

  // DECODE
  logic        hist_access;
  logic        read_known;
  logic [31:0] read_value;
  logic        write_known;
  logic        read_ok;
  logic        write_ok;
  logic [31:0] hist_word_data;
  logic        config_write;
  logic        config_clk;
  logic        request_clk;
  logic        hist_clk;
  logic        answer_clk;
  logic        answer_load;
  logic        output_clk;
  logic        output_load;

  // ANSWER
  logic        answer_pending;
  logic        answer_error;
  logic [31:0] answer_data;
  logic [1:0]  answer_flit;
  logic [15:0] answer_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_data <= 16'd0;
    end else begin
      in_valid <= rn_in_valid;
      in_data <= rn_in_data;
    end
  end

  // PACKET TRACKING
  assign head_flit = in_valid && flit_index == 2'd0;
  assign head_request = in_data[15:14] != KIND_ANSWER;
  assign head_hops = in_data[13:11];
  assign serve_head = head_flit && head_request && head_hops == 3'd1;
  assign consume = head_flit ? serve_head : (in_valid && serving);
  assign last_flit = in_valid && flit_index == 2'd3;
  assign request_done = last_flit && serving;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flit_index <= 2'd0;
      serving <= 1'b0;
    end else if (!in_valid) begin
      flit_index <= 2'd0;
      serving <= 1'b0;
    end else begin
      flit_index <= flit_index + 2'd1;
      if (head_flit) begin
        serving <= serve_head;
      end
      if (last_flit) begin
        serving <= 1'b0;
      end
    end
  end

  // REQUEST REGISTERS
  // Every gate here also opens in reset, so that a simulator that starts with
  // the reset already low still loads the reset values.
  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (consume | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      request_kind <= 2'd0;
      request_addr <= 12'd0;
      write_high <= 16'd0;
    end else begin
      if (flit_index == 2'd0) begin
        request_kind <= in_data[15:14];
      end
      if (flit_index == 2'd1) begin
        request_addr <= in_data[11:0];
      end
      if (flit_index == 2'd2) begin
        write_high <= in_data;
      end
    end
  end

  assign write_word = {write_high, in_data};

  // REGISTER DECODE
  assign hist_access = request_addr[11:10] == 2'b10 && request_addr[9:7] <= 3'd4;

  always_comb begin
    read_known = 1'b1;
    read_value = 32'd0;
    write_known = 1'b0;
    case (request_addr)
      12'h000: read_value = {26'd0, status};
      12'h001: read_value = {22'd0, base_code};
      12'h002: begin
        read_value = {24'd0, scale};
        write_known = 1'b1;
      end
      12'h003: begin
        read_value = min_events;
        write_known = 1'b1;
      end
      12'h004: begin
        read_value = {29'd0, width_shift};
        write_known = 1'b1;
      end
      12'h005: read_value = {28'd0, 4'(KERNEL_TAPS)};
      12'h010: read_value = {19'd0, results[0 +: 13]};
      12'h011: read_value = {19'd0, results[13 +: 13]};
      12'h012: read_value = {19'd0, results[26 +: 13]};
      12'h013: read_value = {19'd0, results[39 +: 13]};
      12'h014: read_value = {19'd0, results[52 +: 13]};
      12'h018: read_value = {22'd0, offsets[0 +: 10]};
      12'h019: read_value = {22'd0, offsets[10 +: 10]};
      12'h01A: read_value = {22'd0, offsets[20 +: 10]};
      12'h01B: read_value = {22'd0, offsets[30 +: 10]};
      12'h020: read_value = events[0 +: 32];
      12'h021: read_value = events[32 +: 32];
      12'h022: read_value = events[64 +: 32];
      12'h023: read_value = events[96 +: 32];
      12'h024: read_value = events[128 +: 32];
      default: read_known = 1'b0;
    endcase
  end

  always_comb begin
    hist_word_data = 32'd0;
    for (int p = 0; p < 5; p++) begin
      if (hist_pin == 3'(p)) begin
        hist_word_data = hist_data[32*p +: 32];
      end
    end
  end

  assign read_ok = request_kind == KIND_READ && read_known;
  assign write_ok = request_kind == KIND_WRITE && write_known;
  assign config_write = request_done && write_ok;

  // CONFIGURATION REGISTERS
  // The gate also opens in reset. A simulator that starts with the reset already
  // low sees no reset edge, and these registers do not reset to zero.
  clock_gate u_config_gate (
    .clk         (clk),
    .enable      (config_write | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      scale <= 8'd16;
      min_events <= 32'd64;
      width_shift <= 3'd3;
    end else begin
      if (request_addr[1:0] == 2'd2) begin
        scale <= write_word[7:0];
      end
      if (request_addr[1:0] == 2'd3) begin
        min_events <= write_word;
      end
      if (request_addr[1:0] == 2'd0) begin
        width_shift <= write_word[2:0];
      end
    end
  end

  // HISTOGRAM READ
  // The read waits for the next free read of the bank, a few frames at most.
  // Its valid comes from lane control's read pipeline registers.
  clock_gate u_hist_gate (
    .clk         (clk),
    .enable      ((request_done & request_kind == KIND_READ & hist_access) | hist_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (hist_clk)
  );

  always_ff @(posedge hist_clk or negedge rst_n) begin
    if (!rst_n) begin
      hist_request <= 1'b0;
      hist_pin <= 3'd0;
      hist_word <= 7'd0;
    end else if (request_done && request_kind == KIND_READ && hist_access) begin
      hist_request <= 1'b1;
      hist_pin <= request_addr[9:7];
      hist_word <= request_addr[6:0];
    end else begin
      hist_request <= 1'b0;
    end
  end

  // ANSWER
  assign answer_load = (request_done & ~(request_kind == KIND_READ & hist_access))
                     | (hist_request & hist_valid)
                     | (answer_pending & ~in_valid);

  clock_gate u_answer_gate (
    .clk         (clk),
    .enable      (answer_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (answer_clk)
  );

  always_ff @(posedge answer_clk or negedge rst_n) begin
    if (!rst_n) begin
      answer_pending <= 1'b0;
      answer_error <= 1'b0;
      answer_data <= 32'd0;
      answer_flit <= 2'd0;
    end else if (request_done && !(request_kind == KIND_READ && hist_access)) begin
      answer_pending <= 1'b1;
      answer_error <= !(read_ok || write_ok);
      answer_data <= read_ok ? read_value : 32'd0;
      answer_flit <= 2'd0;
    end else if (hist_request && hist_valid) begin
      answer_pending <= 1'b1;
      answer_error <= 1'b0;
      answer_data <= hist_word_data;
      answer_flit <= 2'd0;
    end else begin
      answer_flit <= answer_flit + 2'd1;
      if (answer_flit == 2'd3) begin
        answer_pending <= 1'b0;
      end
    end
  end

  always_comb begin
    case (answer_flit)
      2'd0: answer_word = {KIND_ANSWER, 1'b0, answer_error, 12'd0};
      2'd1: answer_word = 16'd0;
      2'd2: answer_word = answer_data[31:16];
      default: answer_word = answer_data[15:0];
    endcase
  end

  // OUTPUT REGISTERS
  // A passing request loses one hop. Answers pass unchanged.
  assign output_load = (in_valid & ~consume) | (answer_pending & ~in_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rn_out_valid <= 1'b0;
    end else begin
      rn_out_valid <= output_load;
    end
  end

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      rn_out_data <= 16'd0;
    end else if (in_valid) begin
      rn_out_data <= in_data;
      if (head_flit && head_request) begin
        rn_out_data <= {in_data[15:14], head_hops - 3'd1, in_data[10:0]};
      end
    end else begin
      rn_out_data <= answer_word;
    end
  end

endmodule
