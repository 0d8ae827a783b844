// Core half of the ring master: station 0 registers and the internal ring.
module ring_core (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_rst_n,      // ring side reset, from ring_clk
  input  logic        scan_en,
  input  logic        ready,

  input  logic        request,
  input  logic [1:0]  request_kind,
  input  logic [4:0]  request_tag,
  input  logic [15:0] request_address,
  input  logic [31:0] request_data,
  output logic        acknowledge,
  output logic [4:0]  answer_tag,
  output logic        answer_error,
  output logic [31:0] answer_data,

  output logic        rn_out_valid,
  output logic [15:0] rn_out_data,
  input  logic        rn_in_valid,
  input  logic [15:0] rn_in_data,

  output logic        interval_write,
  output logic        center_tol_write,
  output logic        min_width_write,
  output logic        pin_mask_write,
  output logic [31:0] write_data,
  input  logic [6:0]  status,
  input  logic [15:0] interval,
  input  logic [5:0]  center_tol,
  input  logic [5:0]  min_width,
  input  logic [19:0] pin_mask,
  input  logic [19:0] pass,
  input  logic [19:0] fail,
  input  logic [31:0] swaps,
  input  logic [9:0]  clock_code
);

  localparam logic [31:0] ID_VALUE = 32'h5353_5401;

  localparam logic [1:0] STATE_IDLE = 2'd0;
  localparam logic [1:0] STATE_DECODE = 2'd1;
  localparam logic [1:0] STATE_WAIT = 2'd2;
  localparam logic [1:0] STATE_ANSWER = 2'd3;

  localparam logic [1:0] KIND_READ = 2'd0;
  localparam logic [1:0] KIND_WRITE = 2'd1;

  logic        request_seen;
  logic        ring_up;
  logic        ring_clear;
  logic [1:0]  state;
  logic [1:0]  kind;
  logic [4:0]  tag;
  logic [3:0]  station;
  logic [11:0] register;
  logic        drain;          // holds acknowledge until a dropped answer is back

  logic        local_read_ok;
  logic        local_write_ok;
  logic        refused;
  logic [31:0] local_data;
  logic        launch;
  logic        decode_done;

  logic        internal_busy;
  logic        sending;
  logic [1:0]  send_flit;
  logic [1:0]  receive_flit;
  logic [1:0]  returned_kind;
  logic [1:0]  returned_status;
  logic [15:0] returned_high;
  logic        returned;

  logic        capture;
  logic        capture_clk;
  logic        receive_clk;

  // SYNCHRONIZERS
  sync_bit u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_seen)
  );

  // The ring side's own reset is brought over as a level. It clears the
  // handshake synchronously, so an internal packet already sent still runs
  // to its end.
  sync_bit u_ring_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ring_rst_n),
    .q     (ring_up)
  );

  assign ring_clear = ~ring_up;

  // LOCAL REGISTERS
  always_comb begin
    local_data = 32'd0;
    local_read_ok = 1'b1;
    case (register)
      12'h000: local_data = ID_VALUE;
      12'h001: local_data = {25'd0, status};
      12'h002: local_data = {16'd0, interval};
      12'h003: local_data = {26'd0, center_tol};
      12'h004: local_data = {26'd0, min_width};
      12'h005: local_data = {12'd0, pass};
      12'h006: local_data = {12'd0, fail};
      12'h007: local_data = swaps;
      12'h008: local_data = {22'd0, clock_code};
      12'h009: local_data = {12'd0, pin_mask};
      default: local_read_ok = 1'b0;
    endcase
  end

  assign local_write_ok = (register == 12'h002) | (register == 12'h003) | (register == 12'h004)
                        | (register == 12'h009);
  assign refused = kind[1] | (station > 4'd4)
                 | ((station == 4'd0) & (kind == KIND_READ) & ~local_read_ok)
                 | ((station == 4'd0) & (kind == KIND_WRITE) & ~local_write_ok);

  assign decode_done = (state == STATE_DECODE) & ~ring_clear;
  assign launch = decode_done & ~refused & (station != 4'd0);

  assign interval_write = decode_done & ~refused & (station == 4'd0) & (kind == KIND_WRITE) & (register == 12'h002);
  assign center_tol_write = decode_done & ~refused & (station == 4'd0) & (kind == KIND_WRITE) & (register == 12'h003);
  assign min_width_write = decode_done & ~refused & (station == 4'd0) & (kind == KIND_WRITE) & (register == 12'h004);
  assign pin_mask_write = decode_done & ~refused & (station == 4'd0) & (kind == KIND_WRITE) & (register == 12'h009);

  // REQUEST CAPTURE
  // Every gate here also opens in reset, because a simulator that starts with
  // the reset already low sees no reset edge.
  // A request waits while the block is not ready, and the ring side answers
  // it with an error itself. Taking it would load a new answer while the ring
  // side may still see the acknowledge from before a core reset.
  assign capture = ready & ~ring_clear & (state == STATE_IDLE) & request_seen & ~drain;

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      kind <= 2'd0;
      tag <= 5'd0;
      station <= 4'd0;
      register <= 12'd0;
      write_data <= 32'd0;
    end else begin
      kind <= request_kind;
      tag <= request_tag;
      station <= request_address[15:12];
      register <= request_address[11:0];
      write_data <= request_data;
    end
  end

  // HELD REQUEST CHECK
  // The request synchronizer took the request two edges before the capture,
  // so the word taken must still be the one that was held then.
  assert property (@(posedge clk) disable iff (!rst_n)
    !capture || ({request_kind, request_tag, request_address, request_data}
                 == $past({request_kind, request_tag, request_address, request_data}, 2)));

  // HANDSHAKE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
    end else if (ring_clear) begin
      state <= STATE_IDLE;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (capture) begin
            state <= STATE_DECODE;
          end
        end

        STATE_DECODE: begin
          state <= launch ? STATE_WAIT : STATE_ANSWER;
        end

        STATE_WAIT: begin
          if (returned) begin
            state <= STATE_ANSWER;
          end
        end

        STATE_ANSWER: begin
          if (!request_seen) begin
            state <= STATE_IDLE;
          end
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // ANSWER WORD
  // No reset: the ring side can take the answer for three of its edges after
  // a core reset drops the acknowledge, so the word is loaded only with the
  // acknowledge that qualifies it.
  always_ff @(posedge clk) begin
    if (decode_done) begin
      answer_tag <= tag;
      answer_error <= refused;
      answer_data <= (!refused && station == 4'd0 && kind == KIND_READ) ? local_data : 32'd0;
    end else if (!ring_clear && state == STATE_WAIT && returned) begin
      answer_error <= (returned_kind != 2'd3) | (returned_status != 2'd0);
      answer_data <= (returned_kind == 2'd3 && returned_status == 2'd0 && kind == KIND_READ)
                   ? {returned_high, rn_in_data} : 32'd0;
    end
  end

  // DRAIN AND ACKNOWLEDGE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain <= 1'b0;
    end else if (returned) begin
      drain <= 1'b0;
    end else if (ring_clear && internal_busy) begin
      drain <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else if (ring_clear) begin
      acknowledge <= internal_busy & ~returned;
    end else if (drain) begin
      acknowledge <= ~returned;
    end else begin
      case (state)
        STATE_DECODE: acknowledge <= ~launch;
        STATE_WAIT: acknowledge <= returned;
        STATE_ANSWER: acknowledge <= request_seen;
        default: acknowledge <= 1'b0;
      endcase
    end
  end

  // INTERNAL RING OUT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sending <= 1'b0;
      send_flit <= 2'd0;
      rn_out_valid <= 1'b0;
      rn_out_data <= 16'd0;
    end else if (launch) begin
      sending <= 1'b1;
      send_flit <= 2'd1;
      rn_out_valid <= 1'b1;
      rn_out_data <= {(kind == KIND_WRITE) ? 2'd2 : 2'd1, station[2:0], 11'd0};
    end else if (sending) begin
      send_flit <= send_flit + 2'd1;
      sending <= (send_flit != 2'd3);
      rn_out_valid <= 1'b1;
      case (send_flit)
        2'd1: rn_out_data <= {4'd0, register};
        2'd2: rn_out_data <= write_data[31:16];
        default: rn_out_data <= write_data[15:0];
      endcase
    end else begin
      rn_out_valid <= 1'b0;
    end
  end

  // INTERNAL RING IN
  assign returned = rn_in_valid & (receive_flit == 2'd3);

  // The valid comes straight from lane 3's output register.
  clock_gate u_receive_gate (
    .clk         (clk),
    .enable      (rn_in_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (receive_clk)
  );

  always_ff @(posedge receive_clk or negedge rst_n) begin
    if (!rst_n) begin
      receive_flit <= 2'd0;
      returned_kind <= 2'd0;
      returned_status <= 2'd0;
      returned_high <= 16'd0;
    end else begin
      receive_flit <= receive_flit + 2'd1;
      if (receive_flit == 2'd0) begin
        returned_kind <= rn_in_data[15:14];
        returned_status <= rn_in_data[13:12];
      end
      if (receive_flit == 2'd2) begin
        returned_high <= rn_in_data;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      internal_busy <= 1'b0;
    end else if (launch) begin
      internal_busy <= 1'b1;
    end else if (returned) begin
      internal_busy <= 1'b0;
    end
  end

endmodule
