// Ring station in ring_clk: passing words, taking requests and sending answers.
module ring_side #(
  parameter logic [3:0] RING_ID = 4'd5
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,

  input  logic        core_ready,
  output logic        request,
  output logic [1:0]  request_kind,
  output logic [4:0]  request_tag,
  output logic [15:0] request_address,
  output logic [31:0] request_data,
  input  logic        acknowledge,
  input  logic [4:0]  answer_tag,
  input  logic        answer_error,
  input  logic [31:0] answer_data
);

  localparam logic [1:0] TAKE_NONE = 2'd0;
  localparam logic [1:0] TAKE_TRANSACTION = 2'd1;
  localparam logic [1:0] TAKE_BUSY = 2'd2;
  localparam logic [1:0] TAKE_DROP = 2'd3;

  localparam logic [1:0] TXN_NONE = 2'd0;
  localparam logic [1:0] TXN_CROSSING = 2'd1;
  localparam logic [1:0] TXN_ANSWER = 2'd2;

  localparam logic [1:0] STATUS_DONE = 2'd0;
  localparam logic [1:0] STATUS_ERROR = 2'd1;
  localparam logic [1:0] STATUS_BUSY = 2'd2;

  logic        ready;
  logic        ack;
  logic        payload_next;   // last cycle's word was a header
  logic [1:0]  take;           // what the current payload belongs to
  logic [1:0]  take_header;
  logic        header;
  logic        for_us;
  logic        payload_taken;
  logic        pass_word;

  logic [1:0]  txn_state;
  logic [3:0]  txn_source;
  logic [1:0]  txn_status;
  logic [31:0] txn_word;       // write data, then the answer payload
  logic        busy_wait;
  logic [3:0]  busy_source;
  logic [4:0]  busy_tag;
  logic [15:0] busy_address;

  logic        answer_start;
  logic        sending;        // answer header out, payload next
  logic        send_busy;
  logic [31:0] answer_header;
  logic        hold_valid;
  logic [31:0] hold_data;

  // SYNCHRONIZERS
  sync_bit u_ready_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_ready),
    .q     (ready)
  );

  sync_bit u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (acknowledge),
    .q     (ack)
  );

  // WORD CLASSES
  assign header = ring_in_valid & ~payload_next;
  assign for_us = header & (ring_in_data[31:28] == RING_ID) & ~ring_in_data[23];
  assign payload_taken = ring_in_valid & payload_next & (take != TAKE_NONE);
  assign pass_word = ring_in_valid & ~for_us & ~payload_taken;

  always_comb begin
    if (!for_us) begin
      take_header = TAKE_NONE;
    end else if (busy_wait) begin
      take_header = TAKE_DROP;
    end else if (txn_state != TXN_NONE) begin
      take_header = TAKE_BUSY;
    end else begin
      take_header = TAKE_TRANSACTION;
    end
  end

  // REQUEST CAPTURE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      payload_next <= 1'b0;
      take <= TAKE_NONE;
      txn_source <= 4'd0;
      busy_source <= 4'd0;
      busy_tag <= 5'd0;
      busy_address <= 16'd0;
    end else begin
      payload_next <= header;
      if (header) begin
        take <= take_header;
      end

      if (take_header == TAKE_TRANSACTION) begin
        txn_source <= ring_in_data[27:24];
      end

      if (take_header == TAKE_BUSY) begin
        busy_source <= ring_in_data[27:24];
        busy_tag <= ring_in_data[20:16];
        busy_address <= ring_in_data[15:0];
      end
    end
  end

  // HELD REQUEST WORD
  // No reset: the core half can still take the word for three of its edges
  // after a ring reset drops the request, so the word changes only with the
  // next request, and never while the ring side is in reset.
  always_ff @(posedge clk) begin
    if (rst_n && take_header == TAKE_TRANSACTION) begin
      request_kind <= ring_in_data[22:21];
      request_tag <= ring_in_data[20:16];
      request_address <= ring_in_data[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (txn_state == TXN_NONE && payload_taken && take == TAKE_TRANSACTION) begin
      txn_word <= ring_in_data;
    end else if (txn_state == TXN_CROSSING && ready && request && ack && answer_tag == request_tag) begin
      txn_word <= answer_data;
    end
  end

  // TRANSACTION
  // The ready flag is first read in the cycle after the payload, when its
  // synchronizer has settled even for a request right after a ring reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      txn_state <= TXN_NONE;
      txn_status <= STATUS_DONE;
      request <= 1'b0;
    end else begin
      case (txn_state)
        TXN_NONE: begin
          if (payload_taken && take == TAKE_TRANSACTION) begin
            txn_state <= TXN_CROSSING;
          end
        end

        TXN_CROSSING: begin
          if (!ready) begin
            request <= 1'b0;
            txn_status <= STATUS_ERROR;
            txn_state <= TXN_ANSWER;
          end else if (!request) begin
            request <= ~ack;
          end else if (ack) begin
            request <= 1'b0;
            if (answer_tag == request_tag) begin
              txn_status <= answer_error ? STATUS_ERROR : STATUS_DONE;
              txn_state <= TXN_ANSWER;
            end
          end
        end

        TXN_ANSWER: begin
          if (sending && !send_busy) begin
            txn_state <= TXN_NONE;
          end
        end

        default: begin
          txn_state <= TXN_NONE;
        end
      endcase
    end
  end

  assign request_data = txn_word;

  // HELD REQUEST CHECK
  assert property (@(posedge clk) disable iff (!rst_n)
    !(request && $past(request))
      || ({request_kind, request_tag, request_address, txn_word}
          == $past({request_kind, request_tag, request_address, txn_word})));

  // HELD ANSWER CHECK
  // The acknowledge synchronizer took the acknowledge two edges before the
  // answer is taken, so the answer must still be the one that was held then.
  assert property (@(posedge clk) disable iff (!rst_n)
    !(txn_state == TXN_CROSSING && ready && request && ack && answer_tag == request_tag)
      || ({answer_tag, answer_error, answer_data} == $past({answer_tag, answer_error, answer_data}, 2)));

  // BUSY ANSWER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_wait <= 1'b0;
    end else if (payload_taken && take == TAKE_BUSY) begin
      busy_wait <= 1'b1;
    end else if (answer_start && txn_state != TXN_ANSWER) begin
      busy_wait <= 1'b0;
    end
  end

  // ANSWER INSERTION
  assign answer_start = (txn_state == TXN_ANSWER || busy_wait) & ~ring_in_valid & ~hold_valid & ~sending;

  always_comb begin
    if (txn_state == TXN_ANSWER) begin
      answer_header = {txn_source, RING_ID, 1'b1, txn_status, request_tag, request_address};
    end else begin
      answer_header = {busy_source, RING_ID, 1'b1, STATUS_BUSY, busy_tag, busy_address};
    end
  end

  // OUTPUT AND WAIT BUFFER
  // One waiting word is enough: an answer starts only on an idle input with
  // the buffer empty, so at most the word behind its payload has to wait.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sending <= 1'b0;
      send_busy <= 1'b0;
      hold_valid <= 1'b0;
      hold_data <= 32'd0;
      ring_out_valid <= 1'b0;
      ring_out_data <= 32'd0;
    end else begin
      if (sending) begin
        sending <= 1'b0;
        ring_out_valid <= 1'b1;
        ring_out_data <= (send_busy || txn_status == STATUS_ERROR) ? 32'd0 : txn_word;
        hold_valid <= pass_word;
        hold_data <= ring_in_data;
      end else if (answer_start) begin
        sending <= 1'b1;
        send_busy <= (txn_state != TXN_ANSWER);
        ring_out_valid <= 1'b1;
        ring_out_data <= answer_header;
      end else if (hold_valid) begin
        ring_out_valid <= 1'b1;
        ring_out_data <= hold_data;
        hold_valid <= pass_word;
        hold_data <= ring_in_data;
      end else begin
        ring_out_valid <= pass_word;
        if (pass_word) begin
          ring_out_data <= ring_in_data;
        end
      end
    end
  end

endmodule
