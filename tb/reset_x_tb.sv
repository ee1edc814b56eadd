`timescale 1ns / 1ps

module reset_x_top_tb;

  localparam real WATCHDOG_NS = 100000.0;
  localparam int APB_TIMEOUT = 400;

  logic         clk_core = 1'b0;
  logic         rst_core_n;
  logic [3:0]   clk_rx = '0;
  logic [3:0]   rst_rx_n;
  logic         pclk = 1'b0;
  logic         presetn;
  logic         psel = 1'b0;
  logic         penable = 1'b0;
  logic         pwrite = 1'b0;
  logic [11:0]  paddr = '0;
  logic [31:0]  pwdata = '0;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic [135:0] tx_in = {8'hA5, 64'h0123_4567_89AB_CDEF, 64'hFEDC_BA98_7654_3210};
  logic [135:0] tx_out;
  logic [55:0]  scan_out;

  agnel_ed dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .clk_rx0    (clk_rx[0]),
    .clk_rx1    (clk_rx[1]),
    .clk_rx2    (clk_rx[2]),
    .clk_rx3    (clk_rx[3]),
    .rst_rx0_n  (rst_rx_n[0]),
    .rst_rx1_n  (rst_rx_n[1]),
    .rst_rx2_n  (rst_rx_n[2]),
    .rst_rx3_n  (rst_rx_n[3]),
    .rx0_data   (32'd0),
    .rx1_data   (32'd0),
    .rx2_data   (32'd0),
    .rx3_data   (32'd0),
    .rx0_valid  (1'b0),
    .rx1_valid  (1'b0),
    .rx2_valid  (1'b0),
    .rx3_valid  (1'b0),
    .pclk       (pclk),
    .presetn    (presetn),
    .psel       (psel),
    .penable    (penable),
    .pwrite     (pwrite),
    .paddr      (paddr),
    .pwdata     (pwdata),
    .prdata     (prdata),
    .pready     (pready),
    .pslverr    (pslverr),
    .tx_in      (tx_in),
    .tx_out     (tx_out),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (56'd0),
    .scan_out   (scan_out)
  );

  // clocks
  always #3.75 clk_core = ~clk_core;
  always #10.0 pclk = ~pclk;

  for (genvar lane = 0; lane < 4; lane++) begin : g_rx_clock
    initial begin
      #(1.3 + 2.4 * lane);
      forever #5.0 clk_rx[lane] = ~clk_rx[lane];
    end
  end

  // checks from the release of the last reset, half a cycle after each edge
  bit checking = 1'b0;
  int unsigned checks = 0;

  task automatic fail(input string reason);
    $display("RESET-X FAIL agnel_ed: %s at %0.1f ns", reason, $realtime);
    $finish;
  endtask

  always @(negedge pclk) begin
    if (checking) begin
      if ($isunknown(pready)) fail($sformatf("pready is %b", pready));
      if ($isunknown(pslverr)) fail($sformatf("pslverr is %b", pslverr));
      if ($isunknown(prdata)) fail($sformatf("prdata is %h", prdata));
      checks++;
    end
  end

  always @(negedge clk_core) begin
    if (checking) begin
      if ($isunknown(tx_out)) fail($sformatf("tx_out is %h", tx_out));
      if ($isunknown(scan_out)) fail($sformatf("scan_out is %h", scan_out));
      checks++;
    end
  end

  // MEM_SEL, FEC_CODEWORDS, LOG_STATUS, LOG_LOST, codeword bins 0 and 31; LANE_STATUS, WORDS_LO, LOCK_WORDS, DROPS
  logic [11:0] global_list [6] = '{12'h004, 12'h00C, 12'h01C, 12'h020, 12'h100, 12'h17C};
  logic [11:0] lane_list [4] = '{12'h08, 12'h10, 12'h34, 12'h38};
  int unsigned reads = 0;

  task automatic apb_read(input logic [11:0] address, output logic [31:0] value);
    int waits;
    @(posedge pclk);
    #1;
    psel = 1'b1;
    penable = 1'b0;
    paddr = address;
    @(posedge pclk);
    #1;
    penable = 1'b1;
    waits = 0;
    do begin
      @(posedge pclk);
      waits++;
      if (waits > APB_TIMEOUT) fail($sformatf("no pready within %0d cycles at 0x%03h", APB_TIMEOUT, address));
    end while (pready !== 1'b1);
    if (pslverr !== 1'b0) fail($sformatf("pslverr %b at 0x%03h", pslverr, address));
    if ($isunknown(prdata)) fail($sformatf("prdata %h at 0x%03h", prdata, address));
    value = prdata;
    #1;
    psel = 1'b0;
    penable = 1'b0;
  endtask

  initial begin
    logic [31:0] value;

    // power-up with every flop unknown. the resets fall from X before the first clock edge, so the
    // asynchronous resets act at once, as the pin level does in silicon. an edge ahead of them would run
    // default arms on unknown synchronizer outputs and hide a missing reset
    #0.5;
    rst_core_n = 1'b0;
    rst_rx_n = '0;
    presetn = 1'b0;
    repeat (10) @(posedge pclk);

    // released in each domain's own time
    #3.1;
    rst_rx_n = '1;
    #11.3;
    rst_core_n = 1'b1;
    #7.7;
    presetn = 1'b1;
    checking = 1'b1;
    repeat (20) @(posedge pclk);

    // registers that reset defines: global ones, codeword bins, and lane registers through each partition
    apb_read(12'h000, value);
    if (value !== 32'h4145_4431) fail($sformatf("ID reads %h", value));
    reads = 1;
    foreach (global_list[n]) begin
      apb_read(global_list[n], value);
      reads++;
    end
    for (int lane = 0; lane < 4; lane++) begin
      foreach (lane_list[n]) begin
        apb_read(12'h200 + 12'(lane * 'h80) + lane_list[n], value);
        reads++;
      end
    end
    repeat (50) @(posedge pclk);

    $display("RESET-X PASS agnel_ed: %0d edge checks, %0d reads", checks, reads);
    $finish;
  end

  initial begin
    #(WATCHDOG_NS);
    fail("watchdog");
  end

endmodule

module reset_x_channel_tb;

  localparam real WATCHDOG_NS = 100000.0;
  localparam int ACCESS_TIMEOUT = 100;

  logic        clk_core = 1'b0;
  logic        rst_core_n;
  logic        clk_rx = 1'b0;
  logic        rst_rx_n;
  logic        acc_req = 1'b0;
  logic [9:0]  acc_addr = '0;
  logic        acc_ack;
  logic        acc_err;
  logic [31:0] acc_rdata;
  logic        ev_valid;
  logic        ev_locked;
  logic [31:0] ev_err;
  logic [7:0]  ev_pos;
  logic [9:0]  scan_out;

  agnel_channel dut (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .clk_rx          (clk_rx),
    .rst_rx_n        (rst_rx_n),
    .rx_data         (32'd0),
    .rx_valid        (1'b0),
    .cfg_enable      (1'b0),
    .cfg_mode        (3'd0),
    .cfg_upat_last   (8'd0),
    .cfg_upat_anchor (8'd0),
    .cfg_restart     (1'b0),
    .cfg_clear       (1'b0),
    .acc_req         (acc_req),
    .acc_write       (1'b0),
    .acc_addr        (acc_addr),
    .acc_wdata       (32'd0),
    .acc_ack         (acc_ack),
    .acc_err         (acc_err),
    .acc_rdata       (acc_rdata),
    .ev_valid        (ev_valid),
    .ev_locked       (ev_locked),
    .ev_err          (ev_err),
    .ev_pos          (ev_pos),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (10'd0),
    .scan_out        (scan_out)
  );

  // clocks
  always #3.75 clk_core = ~clk_core;

  initial begin
    #1.3;
    forever #5.0 clk_rx = ~clk_rx;
  end

  // checks from the release of the last reset, half a cycle after each edge
  bit checking = 1'b0;
  int unsigned checks = 0;

  task automatic fail(input string reason);
    $display("RESET-X FAIL agnel_channel: %s at %0.1f ns", reason, $realtime);
    $finish;
  endtask

  // acc_rdata, ev_err and ev_pos are data, defined only with their strobes
  always @(negedge clk_core) begin
    if (checking) begin
      if ($isunknown(acc_ack)) fail($sformatf("acc_ack is %b", acc_ack));
      if ($isunknown(acc_err)) fail($sformatf("acc_err is %b", acc_err));
      if ($isunknown(ev_valid)) fail($sformatf("ev_valid is %b", ev_valid));
      if ($isunknown(ev_locked)) fail($sformatf("ev_locked is %b", ev_locked));
      if ($isunknown(scan_out)) fail($sformatf("scan_out is %h", scan_out));
      checks++;
    end
  end

  // lane register read on the access port
  task automatic access_read(input logic [7:0] offset, output logic [31:0] value);
    int waits;
    @(negedge clk_core);
    acc_req = 1'b1;
    acc_addr = {2'd0, offset};
    @(negedge clk_core);
    acc_req = 1'b0;
    waits = 0;
    while (acc_ack !== 1'b1) begin
      @(negedge clk_core);
      waits++;
      if (waits > ACCESS_TIMEOUT) fail($sformatf("no acc_ack within %0d cycles at offset %0d", ACCESS_TIMEOUT, offset));
    end
    if (acc_err !== 1'b0) fail($sformatf("acc_err %b at offset %0d", acc_err, offset));
    if ($isunknown(acc_rdata)) fail($sformatf("acc_rdata %h at offset %0d", acc_rdata, offset));
    value = acc_rdata;
  endtask

  initial begin
    logic [31:0] value;

    // power-up with every flop unknown, and both resets falling from X before the first clock edge
    #0.5;
    rst_core_n = 1'b0;
    rst_rx_n = 1'b0;
    repeat (20) @(posedge clk_core);

    #2.1;
    rst_rx_n = 1'b1;
    #11.3;
    rst_core_n = 1'b1;
    checking = 1'b1;
    repeat (40) @(posedge clk_core);

    // LANE_INFO, then LANE_STATUS and DROPS
    access_read(8'd3, value);
    if (value !== 32'd8 && value !== 32'd16 && value !== 32'd32) fail($sformatf("LANE_INFO reads %h", value));
    access_read(8'd2, value);
    access_read(8'd14, value);
    repeat (100) @(posedge clk_core);

    $display("RESET-X PASS agnel_channel: %0d edge checks, 3 reads", checks);
    $finish;
  end

  initial begin
    #(WATCHDOG_NS);
    fail("watchdog");
  end

endmodule
