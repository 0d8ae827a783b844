// Frame control of a lane, with the sets, the clears and the free read.
module lane_control (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,

  input  logic       ctl_slot,
  input  logic       ctl_run,
  input  logic       ctl_swap,
  input  logic       ctl_clear,
  input  logic       ctl_restart,

  output logic       sample_enable,
  output logic       count_enable,
  output logic       accumulating_set,
  output logic       frozen_set,

  output logic [4:0] free_read,
  output logic [7:0] free_read_addr,
  output logic       zero_write,
  output logic [7:0] zero_write_addr,

  input  logic       ring_read_request,
  input  logic [2:0] ring_read_pin,
  input  logic [6:0] ring_read_word,
  output logic       ring_read_valid,

  input  logic       estimator_request,
  input  logic [6:0] estimator_index,
  output logic       estimator_read_valid,
  output logic       estimator_swap,
  output logic       estimator_start,
  input  logic       estimator_done,

  output logic       loop_restart,
  output logic       offset_swap,

  input  logic       loop_locked,
  output logic       sts_ready,
  output logic       sts_locked,
  output logic       sts_readable,
  output logic       sts_passes_done,
  output logic       sts_clear_done
);

  logic       slot;
  logic       run;
  logic       swap;
  logic       clear;
  logic       restart;

  logic       frame_start;       // window register holds the slot window
  logic       hole_event;        // event register holds the slot's hole
  logic       hole_access;
  logic       frame_run;
  logic       frame_swap;
  logic       frame_restart;

  logic       init_active;
  logic [7:0] init_addr;
  logic       clear_active;
  logic [6:0] clear_index;
  logic       clear_write;
  logic [7:0] clear_addr;

  logic       ring_granted;
  logic       estimator_granted;
  logic       ring_access;
  logic       estimator_access;

  logic       ready;
  logic       readable;
  logic       clear_done;
  logic       swap_now;
  logic       clear_now;

  logic       init_clk;
  logic       clear_clk;
  logic       read_addr_clk;

  // INPUT REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= 1'b0;
      run <= 1'b0;
      swap <= 1'b0;
      clear <= 1'b0;
      restart <= 1'b0;
    end else begin
      slot <= ctl_slot;
      run <= ctl_run;
      swap <= ctl_swap;
      clear <= ctl_clear;
      restart <= ctl_restart;
    end
  end

  // SLOT PIPELINE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_start <= 1'b0;
      hole_event <= 1'b0;
      hole_access <= 1'b0;
    end else begin
      frame_start <= slot;
      hole_event <= frame_start;
      hole_access <= hole_event;
    end
  end

  // Swap and clear are ignored until the lane is ready.
  assign swap_now = slot & swap & ready;
  assign clear_now = slot & clear & ready;

  // FRAME STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_run <= 1'b0;
      frame_swap <= 1'b0;
      frame_restart <= 1'b0;
      accumulating_set <= 1'b0;
      ready <= 1'b0;
    end else if (slot) begin
      frame_run <= run;
      frame_swap <= swap_now;
      frame_restart <= restart;
      ready <= ready | ~init_active;
      if (swap_now) begin
        accumulating_set <= ~accumulating_set;
      end
    end
  end

  assign frozen_set = ~accumulating_set;
  assign sample_enable = ready & ~frame_start;
  assign count_enable = sample_enable & frame_run;

  // LOOP AND OFFSET EVENTS
  // Both act on the edge where the slot window's event would update the loop.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_restart <= 1'b0;
      offset_swap <= 1'b0;
    end else begin
      loop_restart <= frame_start & frame_restart;
      offset_swap <= frame_start & frame_swap;
    end
  end

  // ESTIMATOR START
  // The passes begin one frame after the swap, when every old-set write has landed.
  assign estimator_swap = swap_now;
  assign estimator_start = slot & frame_swap;

  // INIT CLEAR
  // Every gate here also opens in reset, because a simulator that starts with
  // the reset already low sees no reset edge and init_active resets to one.
  clock_gate u_init_gate (
    .clk         (clk),
    .enable      (init_active | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (init_clk)
  );

  always_ff @(posedge init_clk or negedge rst_n) begin
    if (!rst_n) begin
      init_active <= 1'b1;
      init_addr <= 8'd0;
    end else begin
      init_addr <= init_addr + 8'd1;
      if (init_addr == 8'd255) begin
        init_active <= 1'b0;
      end
    end
  end

  // CLEAR PASS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_write <= 1'b0;
    end else begin
      clear_write <= hole_access & clear_active & ~clear_now;
    end
  end

  clock_gate u_clear_gate (
    .clk         (clk),
    .enable      (clear_now | (hole_access & clear_active) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (clear_clk)
  );

  always_ff @(posedge clear_clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_active <= 1'b0;
      clear_index <= 7'd0;
      clear_addr <= 8'd0;
    end else if (clear_now) begin
      clear_active <= 1'b1;
      clear_index <= 7'd0;
    end else begin
      clear_addr <= {frozen_set, clear_index};
      clear_index <= clear_index + 7'd1;
      if (clear_index == 7'd127) begin
        clear_active <= 1'b0;
      end
    end
  end

  assign zero_write = init_active | clear_write;
  assign zero_write_addr = init_active ? init_addr : clear_addr;

  // FREE READ
  // The ring takes the free read first, and the estimator then waits a frame.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_read <= 5'd0;
      ring_granted <= 1'b0;
      estimator_granted <= 1'b0;
    end else begin
      free_read <= 5'd0;
      ring_granted <= 1'b0;
      estimator_granted <= 1'b0;
      if (frame_start && ring_read_request) begin
        free_read <= 5'(1 << ring_read_pin);
        ring_granted <= 1'b1;
      end else if (frame_start && estimator_request) begin
        free_read <= 5'b11111;
        estimator_granted <= 1'b1;
      end
    end
  end

  // Both requests come from registers of the ring node and the estimator.
  clock_gate u_read_addr_gate (
    .clk         (clk),
    .enable      ((frame_start & (ring_read_request | estimator_request)) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (read_addr_clk)
  );

  always_ff @(posedge read_addr_clk or negedge rst_n) begin
    if (!rst_n) begin
      free_read_addr <= 8'd0;
    end else if (ring_read_request) begin
      free_read_addr <= {frozen_set, ring_read_word};
    end else begin
      free_read_addr <= {frozen_set, estimator_index[0], estimator_index[6:1]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_access <= 1'b0;
      estimator_access <= 1'b0;
      ring_read_valid <= 1'b0;
      estimator_read_valid <= 1'b0;
    end else begin
      ring_access <= ring_granted;
      estimator_access <= estimator_granted;
      ring_read_valid <= ring_access;
      estimator_read_valid <= estimator_access;
    end
  end

  // READABLE AND DONE FLAGS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readable <= 1'b0;
      clear_done <= 1'b0;
    end else begin
      if (estimator_start) begin
        readable <= 1'b1;
      end
      if (clear_now) begin
        readable <= 1'b0;
      end
      if (init_active && init_addr == 8'd255) begin
        clear_done <= 1'b1;
      end
      if (hole_access && clear_active && clear_index == 7'd127) begin
        clear_done <= 1'b1;
      end
      if (swap_now || clear_now) begin
        clear_done <= 1'b0;
      end
    end
  end

  // STATUS OUTPUTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sts_ready <= 1'b0;
      sts_locked <= 1'b0;
      sts_readable <= 1'b0;
      sts_passes_done <= 1'b0;
      sts_clear_done <= 1'b0;
    end else begin
      sts_ready <= ready;
      sts_locked <= loop_locked;
      sts_readable <= readable;
      sts_passes_done <= estimator_done;
      sts_clear_done <= clear_done;
    end
  end

endmodule
