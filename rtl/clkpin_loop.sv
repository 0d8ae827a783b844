// Clock-pin loop, its code and the correction sent to the lanes.
module clkpin_loop (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            ready,
  input  logic            slot_marker,     // window of the next cycle is the slot window
  input  logic            restart_marker,
  input  logic [63:0]     fe_win_ck,
  output logic [9:0]      fe_code_ck,
  output logic [3:0][9:0] corr_value,
  output logic            locked
);

  logic [63:0] window;
  logic        slot_at_port;
  logic        slot_in_window;
  logic        slot_in_event;
  logic        restart_frame;
  logic        found;
  logic [5:0]  found_bin;
  logic        event_valid;
  logic [5:0]  event_bin;
  logic        restart;
  logic [9:0]  code;
  logic [9:0]  correction;

  // SLOT TRACKING
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_at_port <= 1'b0;
      slot_in_window <= 1'b0;
      slot_in_event <= 1'b0;
      restart_frame <= 1'b0;
    end else begin
      slot_at_port <= slot_marker;
      slot_in_window <= slot_at_port;
      slot_in_event <= slot_in_window;
      if (slot_marker) begin
        restart_frame <= restart_marker;
      end
    end
  end

  // WINDOW AND EVENT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window <= 64'd0;
    end else begin
      window <= fe_win_ck;
    end
  end

  win_encoder u_encoder (
    .window   (window),
    .valid    (found),
    .bin      (found_bin),
    .polarity ()
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_valid <= 1'b0;
      event_bin <= 6'd0;
    end else begin
      event_valid <= found & ~slot_in_window & ready;
      event_bin <= found_bin;
    end
  end

  // LOOP FILTER
  // The restart lands on the slot window's empty event, so the frame's first
  // sampled window already sees the reset state.
  assign restart = slot_in_event & restart_frame;

  bang_bang_filter u_filter (
    .clk         (clk),
    .rst_n       (rst_n),
    .restart     (restart),
    .event_valid (event_valid),
    .event_bin   (event_bin),
    .code        (code),
    .locked      (locked)
  );

  // CODE AND CORRECTION
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fe_code_ck <= 10'd512;
      correction <= 10'd0;
      corr_value <= '0;
    end else begin
      fe_code_ck <= code;
      correction <= code - 10'd512;
      corr_value <= {4{correction}};
    end
  end

endmodule
