module eb_rx (
  input  logic        clk_rx,
  input  logic        rst_rx_n,
  input  logic        test_mode,
  input  logic [31:0] rx_data,
  input  logic        rx_valid,

  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        lane_enable,

  output logic        word_next,
  output logic        word_enter,
  output logic [31:0] word_data,
  output logic        rx_ready,
  output logic        rx_in_reset,
  output logic        rx_reset_next,
  output logic        rx_reset_event,
  output logic [31:0] drop_gray,
  output logic        drop_next,
  output logic        drop_event
);

  logic        rx_rst_n;
  logic        core_ready;
  logic [1:0]  warm;
  logic [31:0] rx_data_q;
  logic        rx_valid_q;
  logic [4:0]  read_gray_rx;
  logic [4:0]  write_bin;
  logic [4:0]  write_bin_next;
  logic [4:0]  write_gray;
  logic        full;
  logic        accept;
  logic        drop;
  logic [31:0] drop_count;
  logic [31:0] drop_count_next;
  logic [31:0] drop_gray_rx;
  logic [31:0] storage [16];
  logic        rx_reset_level;
  logic [1:0]  rx_ready_delay;
  logic [4:0]  write_gray_core;
  logic [4:0]  write_bin_core;
  logic [4:0]  read_bin;
  logic [4:0]  read_bin_next;
  logic [4:0]  read_gray;
  logic        read_now;
  logic        read_next;
  logic        word_read;
  logic        drop_parity;
  logic [1:0]  drop_parity_delay;

  // receive side

  agnel_reset_sync u_rx_reset_sync (
    .clk       (clk_rx),
    .rst_in_n  (rst_rx_n),
    .test_mode (test_mode),
    .rst_out_n (rx_rst_n)
  );

  // the core side takes the receive reset one clk_rx edge longer than the receive side. a reset pulse shorter
  // than a clk_rx cycle holds rx_rst_n low for little more than a clk_rx period, which the core side's
  // synchronizer can meet with a single edge and resolve late; the longer level spans at least two of its edges
  always_ff @(posedge clk_rx or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      rx_reset_level <= 1'b0;
    end else begin
      rx_reset_level <= 1'b1;
    end
  end

  agnel_sync #(.WIDTH(1), .STAGES(2)) u_core_ready_sync (
    .clk      (clk_rx),
    .rst_n    (rx_rst_n),
    .async_in (rst_core_n),
    .sync_out (core_ready)
  );

  agnel_sync #(.WIDTH(5), .STAGES(3)) u_read_pointer_sync (
    .clk      (clk_rx),
    .rst_n    (rx_rst_n),
    .async_in (read_gray),
    .sync_out (read_gray_rx)
  );

  // input register, so the receive pins see one flop each
  always_ff @(posedge clk_rx or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      rx_valid_q <= 1'b0;
      rx_data_q <= 32'd0;
    end else begin
      rx_valid_q <= rx_valid;
      rx_data_q <= rx_data;
    end
  end

  assign full = write_gray == {~read_gray_rx[4:3], read_gray_rx[2:0]};
  assign accept = rx_valid_q & core_ready & ~full;

  // words offered before the core-ready synchronizer has settled are not counted
  assign drop = rx_valid_q & warm[1] & ~accept;

  assign write_bin_next = write_bin + {4'd0, accept};
  assign drop_count_next = (&drop_count) ? drop_count : drop_count + {31'd0, drop};

  always_ff @(posedge clk_rx or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      warm <= 2'b00;
    end else begin
      warm <= {warm[0], 1'b1};
    end
  end

  // core reset seen from here: clear the write end synchronously
  always_ff @(posedge clk_rx or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      write_bin <= 5'd0;
      write_gray <= 5'd0;
    end else if (!core_ready) begin
      write_bin <= 5'd0;
      write_gray <= 5'd0;
    end else begin
      write_bin <= write_bin_next;
      write_gray <= write_bin_next ^ (write_bin_next >> 1);
    end
  end

  // drop count, kept through a core reset
  always_ff @(posedge clk_rx or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      drop_count <= 32'd0;
      drop_gray_rx <= 32'd0;
    end else begin
      drop_count <= drop_count_next;
      drop_gray_rx <= drop_count_next ^ (drop_count_next >> 1);
    end
  end

  always_ff @(posedge clk_rx) begin
    if (accept) begin
      storage[write_bin[3:0]] <= rx_data_q;
    end
  end

  // core side, ungated

  agnel_sync #(.WIDTH(1), .STAGES(2)) u_rx_ready_sync (
    .clk      (clk_core),
    .rst_n    (rst_core_n),
    .async_in (rx_reset_level),
    .sync_out (rx_ready)
  );

  agnel_sync #(.WIDTH(5), .STAGES(3)) u_write_pointer_sync (
    .clk      (clk_core),
    .rst_n    (rst_core_n),
    .async_in (write_gray),
    .sync_out (write_gray_core)
  );

  agnel_sync #(.WIDTH(32), .STAGES(3)) u_drop_count_sync (
    .clk      (clk_core),
    .rst_n    (rst_core_n),
    .async_in (drop_gray_rx),
    .sync_out (drop_gray)
  );

  assign write_bin_core = write_gray_core ^ (write_gray_core >> 1) ^ (write_gray_core >> 2) ^ (write_gray_core >> 3)
                        ^ (write_gray_core >> 4);

  // word-available includes the read under way, so every read lines up with a datapath edge
  assign read_bin_next = read_bin + {4'd0, read_now};
  assign read_next = rx_ready & (write_bin_core != read_bin_next);
  assign word_next = read_next & lane_enable;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      read_bin <= 5'd0;
      read_gray <= 5'd0;
      read_now <= 1'b0;
      word_read <= 1'b0;
    end else if (!rx_ready) begin
      read_bin <= 5'd0;
      read_gray <= 5'd0;
      read_now <= 1'b0;
      word_read <= 1'b0;
    end else begin
      read_bin <= read_bin_next;
      read_gray <= read_bin_next ^ (read_bin_next >> 1);
      read_now <= read_next;
      word_read <= word_next;
    end
  end

  // a word read on the edge at which rx_ready falls belongs to the buffer that the receive reset clears: it
  // enters no stage, so that no word accepted before the reset reaches the search that follows it
  assign word_enter = word_read & rx_ready;

  assign word_data = storage[read_bin[3:0]];

  // receive reset and drop notices, one cycle of warning ahead of each pulse
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      rx_ready_delay <= 2'b00;
      drop_parity <= 1'b0;
      drop_parity_delay <= 2'b00;
    end else begin
      rx_ready_delay <= {rx_ready_delay[0], rx_ready};
      drop_parity <= rx_ready & (^drop_gray);
      drop_parity_delay <= {drop_parity_delay[0], drop_parity};
    end
  end

  assign rx_in_reset = ~rx_ready_delay[0];
  assign rx_reset_next = rx_ready_delay[0] & ~rx_ready;
  assign rx_reset_event = rx_ready_delay[1] & ~rx_ready_delay[0];
  assign drop_next = drop_parity ^ drop_parity_delay[0];
  assign drop_event = drop_parity_delay[0] ^ drop_parity_delay[1];

endmodule
