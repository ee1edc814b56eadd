module agnel_ed (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_rx0,
  input  logic         clk_rx1,
  input  logic         clk_rx2,
  input  logic         clk_rx3,
  input  logic         rst_rx0_n,
  input  logic         rst_rx1_n,
  input  logic         rst_rx2_n,
  input  logic         rst_rx3_n,
  input  logic [31:0]  rx0_data,
  input  logic [31:0]  rx1_data,
  input  logic [31:0]  rx2_data,
  input  logic [31:0]  rx3_data,
  input  logic         rx0_valid,
  input  logic         rx1_valid,
  input  logic         rx2_valid,
  input  logic         rx3_valid,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [11:0]  paddr,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,
  input  logic [135:0] tx_in,
  output logic [135:0] tx_out,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [55:0]  scan_in,
  output logic [55:0]  scan_out
);

  logic             core_rst_n;
  logic             apb_rst_n;
  logic             clk_cw;
  logic             clk_reg;
  logic             cw_enable;
  logic             cw_gate_enable;
  logic             reg_enable;
  logic             reg_wake;
  logic             fec_busy;
  logic             log_busy;
  logic [21:0]      timestamp;

  logic [3:0]       cfg_enable;
  logic [3:0][2:0]  cfg_mode;
  logic [3:0][7:0]  cfg_upat_last;
  logic [3:0][7:0]  cfg_upat_anchor;
  logic [3:0]       cfg_restart;
  logic [3:0]       cfg_clear;
  logic [3:0]       cfg_invert;
  logic [3:0]       acc_req;
  logic [3:0]       acc_write;
  logic [3:0][9:0]  acc_addr;
  logic [3:0][31:0] acc_wdata;
  logic [3:0]       acc_ack;
  logic [3:0]       acc_err;
  logic [3:0][31:0] acc_rdata;
  logic [3:0]       ev_valid;
  logic [3:0]       ev_locked;
  logic [3:0][31:0] ev_err;
  logic [3:0][7:0]  ev_pos;

  logic [3:0]       acc_ack_q;
  logic [3:0]       acc_err_q;
  logic [3:0][31:0] acc_rdata_q;
  logic [3:0]       ev_valid_q;
  logic [3:0]       ev_locked_q;
  logic [3:0][31:0] ev_err_q;
  logic [3:0][7:0]  ev_pos_q;

  logic             host_req;
  logic             host_write;
  logic [9:0]       host_addr;
  logic [31:0]      host_wdata;
  logic             host_done;
  logic             host_err;
  logic [31:0]      host_rdata;
  logic             fec_clear;
  logic [31:0]      fec_codewords;
  logic [31:0]      fec_unlocked;
  logic [31:0]      fec_slips;
  logic [31:0]      hist_select;
  logic [31:0]      hist_data;
  logic             log_enable;
  logic             log_clear;
  logic             log_read;
  logic             log_read_done;
  logic [31:0]      log_read_data;
  logic [8:0]       log_count;
  logic [31:0]      log_lost;

  // reset synchronizers
  agnel_reset_sync u_core_rst_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  agnel_reset_sync u_apb_rst_sync (
    .clk       (pclk),
    .rst_in_n  (presetn),
    .test_mode (test_mode),
    .rst_out_n (apb_rst_n)
  );

  // channel partitions
  agnel_channel u_ch0 (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .clk_rx          (clk_rx0),
    .rst_rx_n        (rst_rx0_n),
    .rx_data         (rx0_data),
    .rx_valid        (rx0_valid),
    .cfg_enable      (cfg_enable[0]),
    .cfg_mode        (cfg_mode[0]),
    .cfg_upat_last   (cfg_upat_last[0]),
    .cfg_upat_anchor (cfg_upat_anchor[0]),
    .cfg_restart     (cfg_restart[0]),
    .cfg_clear       (cfg_clear[0]),
    .cfg_invert      (cfg_invert[0]),
    .acc_req         (acc_req[0]),
    .acc_write       (acc_write[0]),
    .acc_addr        (acc_addr[0]),
    .acc_wdata       (acc_wdata[0]),
    .acc_ack         (acc_ack[0]),
    .acc_err         (acc_err[0]),
    .acc_rdata       (acc_rdata[0]),
    .ev_valid        (ev_valid[0]),
    .ev_err          (ev_err[0]),
    .ev_locked       (ev_locked[0]),
    .ev_pos          (ev_pos[0]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[9:0]),
    .scan_out        (scan_out[9:0])
  );

  agnel_channel u_ch1 (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .clk_rx          (clk_rx1),
    .rst_rx_n        (rst_rx1_n),
    .rx_data         (rx1_data),
    .rx_valid        (rx1_valid),
    .cfg_enable      (cfg_enable[1]),
    .cfg_mode        (cfg_mode[1]),
    .cfg_upat_last   (cfg_upat_last[1]),
    .cfg_upat_anchor (cfg_upat_anchor[1]),
    .cfg_restart     (cfg_restart[1]),
    .cfg_clear       (cfg_clear[1]),
    .cfg_invert      (cfg_invert[1]),
    .acc_req         (acc_req[1]),
    .acc_write       (acc_write[1]),
    .acc_addr        (acc_addr[1]),
    .acc_wdata       (acc_wdata[1]),
    .acc_ack         (acc_ack[1]),
    .acc_err         (acc_err[1]),
    .acc_rdata       (acc_rdata[1]),
    .ev_valid        (ev_valid[1]),
    .ev_err          (ev_err[1]),
    .ev_locked       (ev_locked[1]),
    .ev_pos          (ev_pos[1]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[19:10]),
    .scan_out        (scan_out[19:10])
  );

  agnel_channel u_ch2 (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .clk_rx          (clk_rx2),
    .rst_rx_n        (rst_rx2_n),
    .rx_data         (rx2_data),
    .rx_valid        (rx2_valid),
    .cfg_enable      (cfg_enable[2]),
    .cfg_mode        (cfg_mode[2]),
    .cfg_upat_last   (cfg_upat_last[2]),
    .cfg_upat_anchor (cfg_upat_anchor[2]),
    .cfg_restart     (cfg_restart[2]),
    .cfg_clear       (cfg_clear[2]),
    .cfg_invert      (cfg_invert[2]),
    .acc_req         (acc_req[2]),
    .acc_write       (acc_write[2]),
    .acc_addr        (acc_addr[2]),
    .acc_wdata       (acc_wdata[2]),
    .acc_ack         (acc_ack[2]),
    .acc_err         (acc_err[2]),
    .acc_rdata       (acc_rdata[2]),
    .ev_valid        (ev_valid[2]),
    .ev_err          (ev_err[2]),
    .ev_locked       (ev_locked[2]),
    .ev_pos          (ev_pos[2]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[29:20]),
    .scan_out        (scan_out[29:20])
  );

  agnel_channel u_ch3 (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .clk_rx          (clk_rx3),
    .rst_rx_n        (rst_rx3_n),
    .rx_data         (rx3_data),
    .rx_valid        (rx3_valid),
    .cfg_enable      (cfg_enable[3]),
    .cfg_mode        (cfg_mode[3]),
    .cfg_upat_last   (cfg_upat_last[3]),
    .cfg_upat_anchor (cfg_upat_anchor[3]),
    .cfg_restart     (cfg_restart[3]),
    .cfg_clear       (cfg_clear[3]),
    .cfg_invert      (cfg_invert[3]),
    .acc_req         (acc_req[3]),
    .acc_write       (acc_write[3]),
    .acc_addr        (acc_addr[3]),
    .acc_wdata       (acc_wdata[3]),
    .acc_ack         (acc_ack[3]),
    .acc_err         (acc_err[3]),
    .acc_rdata       (acc_rdata[3]),
    .ev_valid        (ev_valid[3]),
    .ev_err          (ev_err[3]),
    .ev_locked       (ev_locked[3]),
    .ev_pos          (ev_pos[3]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[39:30]),
    .scan_out        (scan_out[39:30])
  );

  // top chains are stitched by the flow
  assign scan_out[55:40] = '0;

  // boundary registers, ungated
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      acc_ack_q   <= '0;
      acc_err_q   <= '0;
      acc_rdata_q <= '0;
      ev_valid_q  <= '0;
      ev_locked_q <= '0;
      ev_err_q    <= '0;
      ev_pos_q    <= '0;
    end else begin
      acc_ack_q   <= acc_ack;
      acc_err_q   <= acc_err;
      acc_rdata_q <= acc_rdata;
      ev_valid_q  <= ev_valid;
      ev_locked_q <= ev_locked;
      ev_err_q    <= ev_err;
      ev_pos_q    <= ev_pos;
    end
  end

  // gate enables, registered in the cycle before the edge they open
  // an event in the boundary registers opens the codeword-and-log region for the next edge through
  // the or below, so no partition pin reaches the gate, and cw_enable holds it open for one more edge.
  // the region also runs one cycle after every register region edge, so it sees each command pulse
  // from reg_file.
  // both gates are open during the core reset, so a gated flop also takes its reset on a clock edge
  // when core_rst_n is low from power-up and never falls. the enable is set through D, because an
  // asynchronous set would put an inverter on the gate path
  always_ff @(posedge clk_core) begin
    cw_enable  <= !core_rst_n || (ev_valid_q != 4'd0) || fec_busy || log_busy || reg_enable;
    reg_enable <= !core_rst_n || reg_wake;
  end

  assign cw_gate_enable = cw_enable || (ev_valid_q != 4'd0);

  // timestamp
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      timestamp <= '0;
    end else begin
      timestamp <= timestamp + 22'd1;
    end
  end

  agnel_clock_gate u_cw_gate (
    .clk       (clk_core),
    .enable    (cw_gate_enable),
    .scan_en   (scan_en),
    .gated_clk (clk_cw)
  );

  agnel_clock_gate u_reg_gate (
    .clk       (clk_core),
    .enable    (reg_enable),
    .scan_en   (scan_en),
    .gated_clk (clk_reg)
  );

  apb_slave u_apb_slave (
    .pclk       (pclk),
    .apb_rst_n  (apb_rst_n),
    .psel       (psel),
    .penable    (penable),
    .pwrite     (pwrite),
    .paddr      (paddr),
    .pwdata     (pwdata),
    .prdata     (prdata),
    .pready     (pready),
    .pslverr    (pslverr),
    .clk_core   (clk_core),
    .clk_reg    (clk_reg),
    .core_rst_n (core_rst_n),
    .reg_wake   (reg_wake),
    .host_req   (host_req),
    .host_write (host_write),
    .host_addr  (host_addr),
    .host_wdata (host_wdata),
    .host_done  (host_done),
    .host_err   (host_err),
    .host_rdata (host_rdata)
  );

  reg_file u_reg_file (
    .clk             (clk_reg),
    .rst_n           (core_rst_n),
    .host_req        (host_req),
    .host_write      (host_write),
    .host_addr       (host_addr),
    .host_wdata      (host_wdata),
    .host_done       (host_done),
    .host_err        (host_err),
    .host_rdata      (host_rdata),
    .cfg_enable      (cfg_enable),
    .cfg_mode        (cfg_mode),
    .cfg_upat_last   (cfg_upat_last),
    .cfg_upat_anchor (cfg_upat_anchor),
    .cfg_restart     (cfg_restart),
    .cfg_clear       (cfg_clear),
    .cfg_invert      (cfg_invert),
    .acc_req         (acc_req),
    .acc_write       (acc_write),
    .acc_addr        (acc_addr),
    .acc_wdata       (acc_wdata),
    .acc_ack         (acc_ack_q),
    .acc_err         (acc_err_q),
    .acc_rdata       (acc_rdata_q),
    .fec_clear       (fec_clear),
    .fec_codewords   (fec_codewords),
    .fec_unlocked    (fec_unlocked),
    .fec_slips       (fec_slips),
    .hist_select     (hist_select),
    .hist_data       (hist_data),
    .log_enable      (log_enable),
    .log_clear       (log_clear),
    .log_read        (log_read),
    .log_read_done   (log_read_done),
    .log_read_data   (log_read_data),
    .log_count       (log_count),
    .log_lost        (log_lost)
  );

  fec_stats u_fec_stats (
    .clk         (clk_cw),
    .rst_n       (core_rst_n),
    .mask        (cfg_enable),
    .clear       (fec_clear),
    .ev_valid    (ev_valid_q),
    .ev_locked   (ev_locked_q),
    .ev_err      (ev_err_q),
    .hist_select (hist_select),
    .hist_data   (hist_data),
    .codewords   (fec_codewords),
    .unlocked    (fec_unlocked),
    .slips       (fec_slips),
    .busy        (fec_busy)
  );

  event_log u_event_log (
    .clk       (clk_cw),
    .rst_n     (core_rst_n),
    .enable    (log_enable),
    .clear     (log_clear),
    .ev_valid  (ev_valid_q),
    .ev_locked (ev_locked_q),
    .ev_err    (ev_err_q),
    .ev_pos    (ev_pos_q),
    .timestamp (timestamp),
    .read      (log_read),
    .read_addr (host_addr[8:0]),
    .read_done (log_read_done),
    .read_data (log_read_data),
    .count     (log_count),
    .lost      (log_lost),
    .busy      (log_busy)
  );

  tx_stage u_tx_stage (
    .clk    (clk_core),
    .tx_in  (tx_in),
    .tx_out (tx_out)
  );

endmodule
