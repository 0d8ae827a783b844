// Histogram bank of one pin with read-modify-write counting and forwarding.
module hist_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [63:0] window_in,
  input  logic        sample_enable,     // window register holds a sampled window
  input  logic        count_enable,      // and its frame is counted
  input  logic        event_edge,
  input  logic        event_set,
  output logic        encoder_valid,
  output logic        encoder_polarity,
  output logic        event_valid,
  output logic [5:0]  event_bin,

  input  logic        free_read,
  input  logic [7:0]  free_read_addr,
  output logic [31:0] read_data,

  input  logic        zero_write,
  input  logic [7:0]  zero_write_addr
);

  logic [63:0] window;
  logic [5:0]  encoder_bin;

  logic        event_count;
  logic [7:0]  event_addr;

  logic        forward_hit;       // the add stage will take a forwarded count
  logic        sram_read_enable;
  logic [7:0]  sram_read_addr;
  logic [31:0] sram_read_data;

  logic        access_count;      // read stage
  logic [7:0]  access_addr;

  logic        data_count;        // read-data stage
  logic [7:0]  data_addr;
  logic [31:0] data_word;
  logic        match_write;
  logic        match_written;
  logic        match_oldest;

  logic        write_enable;      // write register
  logic        write_forward;
  logic [7:0]  write_addr;
  logic [31:0] write_data;
  logic        written_forward;   // write sampled one edge ago
  logic [7:0]  written_addr;
  logic [31:0] written_data;
  logic [31:0] oldest_data;       // write sampled two edges ago

  logic [31:0] base;
  logic [32:0] increment;
  logic [31:0] count_next;

  // WINDOW REGISTER AND ENCODER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window <= 64'd0;
    end else begin
      window <= window_in;
    end
  end

  win_encoder u_encoder (
    .window   (window),
    .valid    (encoder_valid),
    .bin      (encoder_bin),
    .polarity (encoder_polarity)
  );

  // EVENT REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_valid <= 1'b0;
      event_count <= 1'b0;
      event_bin <= 6'd0;
      event_addr <= 8'd0;
    end else begin
      event_valid <= encoder_valid & sample_enable;
      event_count <= encoder_valid & count_enable;
      event_bin <= encoder_bin;
      event_addr <= {event_set, event_edge, encoder_bin};
    end
  end

  // PORT A
  // An event whose address matches one of the three events ahead gets its count
  // forwarded in the add stage, so its read is dropped to save the macro's read
  // energy. These compares are the match registers' inputs one cycle early.
  // The free read only comes in the slot's hole, where the event register is empty.
  assign forward_hit = (access_count && access_addr == event_addr)
                    || (data_count && data_addr == event_addr)
                    || (write_forward && write_addr == event_addr);
  assign sram_read_enable = (event_count & ~forward_hit) | free_read;
  assign sram_read_addr = event_count ? event_addr : free_read_addr;

  sram_2p_256x32 u_sram (
    .clk          (clk),
    .scan_en      (scan_en),
    .read_enable  (sram_read_enable),
    .read_addr    (sram_read_addr),
    .read_data    (sram_read_data),
    .write_enable (write_enable),
    .write_addr   (write_addr),
    .write_data   (write_data)
  );

  // READ STAGE AND MATCH PRECOMPUTE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_count <= 1'b0;
      access_addr <= 8'd0;
    end else begin
      access_count <= event_count;
      access_addr <= event_addr;
    end
  end

  // Compare now against the three events ahead, so the add stage only selects.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_count <= 1'b0;
      data_addr <= 8'd0;
      data_word <= 32'd0;
      match_write <= 1'b0;
      match_written <= 1'b0;
      match_oldest <= 1'b0;
    end else begin
      data_count <= access_count;
      data_addr <= access_addr;
      data_word <= sram_read_data;
      match_write <= data_count && (data_addr == access_addr);
      match_written <= write_forward && (write_addr == access_addr);
      match_oldest <= written_forward && (written_addr == access_addr);
    end
  end

  assign read_data = data_word;

  // FORWARD AND SATURATING INCREMENT
  always_comb begin
    base = data_word;
    if (match_oldest) begin
      base = oldest_data;
    end
    if (match_written) begin
      base = written_data;
    end
    if (match_write) begin
      base = write_data;
    end
  end

  assign increment = {1'b0, base} + 33'd1;
  assign count_next = increment[31:0] | {32{increment[32]}};

  // WRITE REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
      write_forward <= 1'b0;
      write_addr <= 8'd0;
      write_data <= 32'd0;
    end else if (data_count) begin
      write_enable <= 1'b1;
      write_forward <= 1'b1;
      write_addr <= data_addr;
      write_data <= count_next;
    end else if (zero_write) begin
      write_enable <= 1'b1;
      write_forward <= 1'b0;
      write_addr <= zero_write_addr;
      write_data <= 32'd0;
    end else begin
      write_enable <= 1'b0;
      write_forward <= 1'b0;
    end
  end

  // WRITE HISTORY
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written_forward <= 1'b0;
      written_addr <= 8'd0;
      written_data <= 32'd0;
      oldest_data <= 32'd0;
    end else begin
      written_forward <= write_forward;
      written_addr <= write_addr;
      written_data <= write_data;
      oldest_data <= written_data;
    end
  end

endmodule
