// Frame timer, interval sequence and lane control for the top.
module top_control (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  input  logic            seq_run,
  input  logic            seq_hold,
  input  logic            seq_clear,
  output logic            seq_ready,
  output logic            seq_locked,
  output logic            seq_readable,
  output logic            fe_slot,

  input  logic [3:0]      sts_ready,
  input  logic [3:0]      sts_locked,
  input  logic [3:0]      sts_readable,
  input  logic [3:0]      sts_passes_done,
  input  logic [3:0]      sts_clear_done,
  input  logic            clock_locked,

  output logic [3:0]      ctl_slot,
  output logic [3:0]      ctl_run,
  output logic [3:0]      ctl_swap,
  output logic [3:0]      ctl_clear,
  output logic [3:0]      ctl_restart,
  output logic            slot_marker,     // centre copy of ctl_slot
  output logic            restart_marker,  // centre copy of ctl_restart
  output logic            swap,

  input  logic            interval_write,
  input  logic [15:0]     write_data,
  output logic [15:0]     interval,
  output logic [1:0]      interval_state,
  output logic [31:0]     swaps
);

  localparam logic [1:0] STATE_PASSES = 2'd0;
  localparam logic [1:0] STATE_CLEAR = 2'd1;
  localparam logic [1:0] STATE_WAIT = 2'd2;
  localparam logic [15:0] INTERVAL_MIN = 16'd400;

  logic [2:0]  phase;
  logic        passes_done;
  logic        clear_done;
  logic [15:0] frames;         // counted frames since the last swap
  logic        due;
  logic        fresh;          // first slot after a swap or a clear start
  logic        counted;
  logic        clear_start;
  logic        clear_finished;
  logic        swapped;
  logic        slot_clk;
  logic        count_clk;
  logic        interval_clk;

  // FRAME TIMER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 3'd0;
      fe_slot <= 1'b0;
    end else begin
      phase <= phase + 3'd1;
      fe_slot <= (phase == 3'd0);
    end
  end

  // LANE STATUS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_ready <= 1'b0;
      seq_locked <= 1'b0;
      seq_readable <= 1'b0;
      passes_done <= 1'b0;
      clear_done <= 1'b0;
    end else begin
      seq_ready <= &sts_ready;
      seq_locked <= (&sts_locked) & clock_locked;
      seq_readable <= &sts_readable;
      passes_done <= &sts_passes_done;
      clear_done <= &sts_clear_done;
    end
  end

  // SLOT DECISIONS
  // Lane status is taken from the second slot after a swap or a clear start
  // on, because a lane may still show the previous set's done flags for a few
  // cycles after the command.
  assign counted = seq_run & seq_ready;
  assign clear_finished = (interval_state == STATE_CLEAR) & ~fresh & clear_done;
  assign clear_start = fe_slot & (interval_state == STATE_PASSES) & ~fresh & passes_done & ~seq_hold;
  assign swap = fe_slot & seq_ready & due & ((interval_state == STATE_WAIT) | clear_finished);

  // INTERVAL SEQUENCE
  // Every gate here also opens in reset, because a simulator that starts with
  // the reset already low sees no reset edge.
  clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (fe_slot | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  always_ff @(posedge slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      interval_state <= STATE_WAIT;
      fresh <= 1'b0;
      frames <= 16'd0;
    end else begin
      fresh <= swap | clear_start;

      if (swap) begin
        interval_state <= STATE_PASSES;
      end else if (clear_start) begin
        interval_state <= STATE_CLEAR;
      end else if (clear_finished) begin
        interval_state <= STATE_WAIT;
      end

      if (swap) begin
        frames <= {15'd0, counted};
      end else if (counted && frames != 16'hFFFF) begin
        frames <= frames + 16'd1;
      end
    end
  end

  // SWAP COUNT
  // The count follows one cycle after the slot, to keep its carry chain out
  // of the slot decision path.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      swapped <= 1'b0;
    end else begin
      swapped <= swap;
    end
  end

  clock_gate u_count_gate (
    .clk         (clk),
    .enable      (swapped | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      swaps <= 32'd0;
    end else begin
      swaps <= swaps + 32'd1;
    end
  end

  // INTERVAL DUE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      due <= 1'b0;
    end else begin
      due <= (frames >= interval);
    end
  end

  // STRIP REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctl_slot <= 4'd0;
      ctl_run <= 4'd0;
      ctl_swap <= 4'd0;
      ctl_clear <= 4'd0;
      ctl_restart <= 4'd0;
      slot_marker <= 1'b0;
      restart_marker <= 1'b0;
    end else begin
      ctl_slot <= {4{fe_slot}};
      ctl_run <= {4{fe_slot & seq_run}};
      ctl_swap <= {4{swap}};
      ctl_clear <= {4{clear_start}};
      ctl_restart <= {4{fe_slot & seq_clear}};
      slot_marker <= fe_slot;
      restart_marker <= fe_slot & seq_clear;
    end
  end

  // INTERVAL REGISTER
  // The write strobe is decoded from the ring core's registers.
  clock_gate u_interval_gate (
    .clk         (clk),
    .enable      (interval_write | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (interval_clk)
  );

  always_ff @(posedge interval_clk or negedge rst_n) begin
    if (!rst_n) begin
      interval <= INTERVAL_MIN;
    end else begin
      interval <= (write_data < INTERVAL_MIN) ? INTERVAL_MIN : write_data;
    end
  end

endmodule
