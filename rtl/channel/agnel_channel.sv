module agnel_channel #(
  parameter int ROTATIONS = 32
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_rx,
  input  logic        rst_rx_n,
  input  logic [31:0] rx_data,
  input  logic        rx_valid,

  input  logic        cfg_enable,
  input  logic [2:0]  cfg_mode,
  input  logic [7:0]  cfg_upat_last,
  input  logic [7:0]  cfg_upat_anchor,
  input  logic        cfg_restart,
  input  logic        cfg_clear,
  input  logic        cfg_invert,

  input  logic        acc_req,
  input  logic        acc_write,
  input  logic [9:0]  acc_addr,
  input  logic [31:0] acc_wdata,
  output logic        acc_ack,
  output logic        acc_err,
  output logic [31:0] acc_rdata,

  output logic        ev_valid,
  output logic        ev_locked,
  output logic [31:0] ev_err,
  output logic [7:0]  ev_pos,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [9:0]  scan_in,
  output logic [9:0]  scan_out
);

  logic        core_rst_n;
  logic        datapath_clk;
  logic        histogram_clk;
  logic        datapath_enable;
  logic        histogram_enable;

  logic        lane_enable;
  logic [7:0]  upat_last;
  logic        read_enable;
  logic        load;
  logic [7:0]  load_anchor;
  logic [7:0]  load_last;
  logic        search_reset;
  logic        search_restart;
  logic        clear;
  logic        user_mode;
  logic        prbs_active;
  logic        upat_active;
  logic [1:0]  polynomial;
  logic        word_invert;

  logic        word_next;
  logic        word_enter;
  logic [31:0] word_data;
  logic        rx_ready;
  logic        rx_in_reset;
  logic        rx_reset_next;
  logic        rx_reset_event;
  logic [31:0] drop_gray;
  logic        drop_next;
  logic        drop_event;

  logic        entry_valid;
  logic [31:0] entry_word;
  logic        check_valid_in;
  logic [31:0] check_word;
  logic        check_held;
  logic        previous_valid;
  logic        session_break;

  logic        prbs_counted_kept;
  logic [31:0] prbs_mismatch;
  logic [31:0] prbs_expected;
  logic [7:0]  prbs_position;
  logic        prbs_search_kept;
  logic        prbs_search_lost;
  logic        prbs_declared_kept;
  logic        prbs_declared_lost;
  logic        prbs_locked;

  logic        upat_read;
  logic [7:0]  upat_addr;
  logic [31:0] pattern_data;
  logic        upat_busy;
  logic        upat_counted_kept;
  logic [31:0] upat_mismatch;
  logic [31:0] upat_expected;
  logic [7:0]  upat_position;
  logic        upat_search_kept;
  logic        upat_search_lost;
  logic        upat_declared_kept;
  logic        upat_declared_lost;
  logic        upat_locked;

  logic        lose;
  logic        check_valid;
  logic        check_request;
  logic        lost;
  logic        searched;
  logic        search_started;
  logic        lock_found;
  logic [5:0]  out_popcount;
  logic [7:0]  out_preceding;
  logic        out_request;
  logic [7:0]  position_next;
  logic [7:0]  preceding_next;
  logic        burst_busy;
  logic [31:0] bursts;
  logic [31:0] burst_max;
  logic        pipeline_busy;

  logic        pattern_enable;
  logic        pattern_write;
  logic [7:0]  pattern_addr;
  logic [31:0] pattern_wdata;
  logic [31:0] pattern_rdata;

  logic        position_valid;
  logic [1:0]  position_op;
  logic [7:0]  position_bin;
  logic [31:0] position_value;
  logic        position_next_valid;
  logic [1:0]  position_next_op;
  logic [7:0]  position_next_bin;
  logic        position_result_valid;
  logic [31:0] position_result;
  logic        position_busy;
  logic        position_read_en;
  logic [7:0]  position_read_addr;
  logic [31:0] position_read_data;
  logic        position_write_en;
  logic [7:0]  position_write_addr;
  logic [31:0] position_write_data;

  logic        preceding_valid;
  logic [1:0]  preceding_op;
  logic [7:0]  preceding_bin;
  logic [31:0] preceding_value;
  logic        preceding_next_valid;
  logic [1:0]  preceding_next_op;
  logic [7:0]  preceding_next_bin;
  logic        preceding_result_valid;
  logic [31:0] preceding_result;
  logic        preceding_busy;
  logic        preceding_read_en;
  logic [7:0]  preceding_read_addr;
  logic [31:0] preceding_read_data;
  logic        preceding_write_en;
  logic [7:0]  preceding_write_addr;
  logic [31:0] preceding_write_data;

  // scan chains are stitched in the flow
  assign scan_out = 10'd0;

  // core reset and regional clocks

  agnel_reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  agnel_clock_gate u_datapath_gate (
    .clk       (clk_core),
    .enable    (datapath_enable),
    .scan_en   (scan_en),
    .gated_clk (datapath_clk)
  );

  agnel_clock_gate u_histogram_gate (
    .clk       (clk_core),
    .enable    (histogram_enable),
    .scan_en   (scan_en),
    .gated_clk (histogram_clk)
  );

  eb_rx u_eb_rx (
    .clk_rx         (clk_rx),
    .rst_rx_n       (rst_rx_n),
    .test_mode      (test_mode),
    .rx_data        (rx_data),
    .rx_valid       (rx_valid),
    .clk_core       (clk_core),
    .rst_core_n     (core_rst_n),
    .lane_enable    (read_enable),
    .word_next      (word_next),
    .word_enter     (word_enter),
    .word_data      (word_data),
    .rx_ready       (rx_ready),
    .rx_in_reset    (rx_in_reset),
    .rx_reset_next  (rx_reset_next),
    .rx_reset_event (rx_reset_event),
    .drop_gray      (drop_gray),
    .drop_next      (drop_next),
    .drop_event     (drop_event)
  );

  // input stages: the word read from the buffer, then the word being checked
  assign session_break = ~lane_enable | rx_reset_event;

  always_ff @(posedge datapath_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      entry_valid <= 1'b0;
      check_valid_in <= 1'b0;
      check_held <= 1'b0;
      previous_valid <= 1'b0;
    end else begin
      entry_valid <= word_enter;
      check_valid_in <= entry_valid;
      if (entry_valid) begin
        check_held <= 1'b1;
        previous_valid <= check_held & ~session_break;
      end else if (session_break) begin
        check_held <= 1'b0;
        previous_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge datapath_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      entry_word <= 32'd0;
      check_word <= 32'd0;
    end else begin
      // the lane's polarity: with invert set, every check sees the complement of the received word
      if (word_enter) begin
        entry_word <= word_data ^ {32{word_invert}};
      end
      if (entry_valid) begin
        check_word <= entry_word;
      end
    end
  end

  // checkers
  prbs_check u_prbs_check (
    .clk           (datapath_clk),
    .rst_n         (core_rst_n),
    .active        (prbs_active),
    .polynomial    (polynomial),
    .restart       (search_restart),
    .lose          (lose),
    .valid         (check_valid_in),
    .word          (check_word),
    .counted_kept  (prbs_counted_kept),
    .mismatch      (prbs_mismatch),
    .expected      (prbs_expected),
    .position      (prbs_position),
    .search_kept   (prbs_search_kept),
    .search_lost   (prbs_search_lost),
    .declared_kept (prbs_declared_kept),
    .declared_lost (prbs_declared_lost),
    .locked        (prbs_locked)
  );

  upat_lock #(.ROTATIONS(ROTATIONS)) u_upat_lock (
    .clk            (datapath_clk),
    .rst_n          (core_rst_n),
    .active         (upat_active),
    .load           (load),
    .load_anchor    (load_anchor),
    .load_last      (load_last),
    .search_reset   (search_reset),
    .restart        (search_restart),
    .lose           (lose),
    .last_index     (upat_last),
    .word_enter     (word_enter),
    .entry_valid    (entry_valid),
    .entry_word     (entry_word),
    .valid          (check_valid_in),
    .word           (check_word),
    .previous_valid (previous_valid),
    .pattern_rdata  (pattern_rdata),
    .pattern_read   (upat_read),
    .pattern_addr   (upat_addr),
    .pattern_data   (pattern_data),
    .busy           (upat_busy),
    .counted_kept   (upat_counted_kept),
    .mismatch       (upat_mismatch),
    .expected       (upat_expected),
    .position       (upat_position),
    .search_kept    (upat_search_kept),
    .search_lost    (upat_search_lost),
    .declared_kept  (upat_declared_kept),
    .declared_lost  (upat_declared_lost),
    .locked         (upat_locked)
  );

  err_flags u_err_flags (
    .clk            (datapath_clk),
    .rst_n          (core_rst_n),
    .valid          (check_valid_in),
    .counted_kept   (user_mode ? upat_counted_kept : prbs_counted_kept),
    .mismatch       (user_mode ? upat_mismatch : prbs_mismatch),
    .expected       (user_mode ? upat_expected : prbs_expected),
    .position       (user_mode ? upat_position : prbs_position),
    .word_zero      (check_word == 32'd0),
    .prbs           (~user_mode),
    .restart        (search_restart),
    .search_kept    (user_mode ? upat_search_kept : prbs_search_kept),
    .search_lost    (user_mode ? upat_search_lost : prbs_search_lost),
    .declared_kept  (user_mode ? upat_declared_kept : prbs_declared_kept),
    .declared_lost  (user_mode ? upat_declared_lost : prbs_declared_lost),
    .lose           (lose),
    .check_valid    (check_valid),
    .check_request  (check_request),
    .lost           (lost),
    .searched       (searched),
    .search_started (search_started),
    .lock_found     (lock_found),
    .position_next  (position_next),
    .preceding_next (preceding_next),
    .out_valid      (ev_valid),
    .out_counted    (ev_locked),
    .out_error      (ev_err),
    .out_position   (ev_pos),
    .out_popcount   (out_popcount),
    .out_preceding  (out_preceding),
    .out_request    (out_request)
  );

  burst_track u_burst_track (
    .clk       (datapath_clk),
    .rst_n     (core_rst_n),
    .clear     (clear),
    .valid     (ev_valid),
    .counted   (ev_locked),
    .error     (ev_err),
    .busy      (burst_busy),
    .bursts    (bursts),
    .burst_max (burst_max)
  );

  assign pipeline_busy = entry_valid | check_valid_in | check_valid | ev_valid | burst_busy | upat_busy;

  chan_ctrl #(.ROTATIONS(ROTATIONS)) u_chan_ctrl (
    .clk                    (clk_core),
    .datapath_clk           (datapath_clk),
    .histogram_clk          (histogram_clk),
    .rst_n                  (core_rst_n),
    .cfg_enable             (cfg_enable),
    .cfg_mode               (cfg_mode),
    .cfg_upat_last          (cfg_upat_last),
    .cfg_upat_anchor        (cfg_upat_anchor),
    .cfg_restart            (cfg_restart),
    .cfg_clear              (cfg_clear),
    .cfg_invert             (cfg_invert),
    .acc_req                (acc_req),
    .acc_write              (acc_write),
    .acc_addr               (acc_addr),
    .acc_wdata              (acc_wdata),
    .acc_ack                (acc_ack),
    .acc_err                (acc_err),
    .acc_rdata              (acc_rdata),
    .lane_enable            (lane_enable),
    .user_mode              (user_mode),
    .prbs_active            (prbs_active),
    .upat_active            (upat_active),
    .polynomial             (polynomial),
    .word_invert            (word_invert),
    .upat_last              (upat_last),
    .read_enable            (read_enable),
    .load                   (load),
    .load_anchor            (load_anchor),
    .load_last              (load_last),
    .search_reset           (search_reset),
    .search_restart         (search_restart),
    .clear                  (clear),
    .datapath_enable        (datapath_enable),
    .histogram_enable       (histogram_enable),
    .word_next              (word_next),
    .word_enter             (word_enter),
    .pipeline_busy          (pipeline_busy),
    .check_request          (check_request),
    .rx_ready               (rx_ready),
    .drop_next              (drop_next),
    .drop_event             (drop_event),
    .rx_reset_next          (rx_reset_next),
    .rx_reset_event         (rx_reset_event),
    .rx_in_reset            (rx_in_reset),
    .drop_gray              (drop_gray),
    .locked                 (user_mode ? upat_locked : prbs_locked),
    .out_valid              (ev_valid),
    .out_counted            (ev_locked),
    .out_popcount           (out_popcount),
    .out_position           (ev_pos),
    .out_preceding          (out_preceding),
    .out_request            (out_request),
    .position_next          (position_next),
    .preceding_next         (preceding_next),
    .lost                   (lost),
    .searched               (searched),
    .search_started         (search_started),
    .lock_found             (lock_found),
    .bursts                 (bursts),
    .burst_max              (burst_max),
    .upat_read              (upat_read),
    .upat_addr              (upat_addr),
    .pattern_data           (pattern_data),
    .pattern_enable         (pattern_enable),
    .pattern_write          (pattern_write),
    .pattern_addr           (pattern_addr),
    .pattern_wdata          (pattern_wdata),
    .position_valid         (position_valid),
    .position_op            (position_op),
    .position_bin           (position_bin),
    .position_value         (position_value),
    .position_next_valid    (position_next_valid),
    .position_next_op       (position_next_op),
    .position_next_bin      (position_next_bin),
    .position_result_valid  (position_result_valid),
    .position_result        (position_result),
    .position_busy          (position_busy),
    .preceding_valid        (preceding_valid),
    .preceding_op           (preceding_op),
    .preceding_bin          (preceding_bin),
    .preceding_value        (preceding_value),
    .preceding_next_valid   (preceding_next_valid),
    .preceding_next_op      (preceding_next_op),
    .preceding_next_bin     (preceding_next_bin),
    .preceding_result_valid (preceding_result_valid),
    .preceding_result       (preceding_result),
    .preceding_busy         (preceding_busy)
  );

  // memories

  agnel_sram_1p u_pat_ram (
    .clk    (datapath_clk),
    .enable (pattern_enable),
    .write  (pattern_write),
    .addr   (pattern_addr),
    .wdata  (pattern_wdata),
    .rdata  (pattern_rdata)
  );

  hist_rmw u_hist_pos (
    .clk             (histogram_clk),
    .free_clk        (clk_core),
    .rst_n           (core_rst_n),
    .advance         (histogram_enable),
    .next_valid      (position_next_valid),
    .next_op         (position_next_op),
    .next_bin        (position_next_bin),
    .request_valid   (position_valid),
    .request_op      (position_op),
    .request_bin     (position_bin),
    .request_value   (position_value),
    .sram_read_en    (position_read_en),
    .sram_read_addr  (position_read_addr),
    .sram_read_data  (position_read_data),
    .sram_write_en   (position_write_en),
    .sram_write_addr (position_write_addr),
    .sram_write_data (position_write_data),
    .result_valid    (position_result_valid),
    .result_data     (position_result),
    .busy            (position_busy)
  );

  agnel_sram_2p u_hist_pos_ram (
    .clk        (histogram_clk),
    .write_en   (position_write_en),
    .write_addr (position_write_addr),
    .write_data (position_write_data),
    .read_en    (position_read_en),
    .read_addr  (position_read_addr),
    .read_data  (position_read_data)
  );

  hist_rmw u_hist_pre (
    .clk             (histogram_clk),
    .free_clk        (clk_core),
    .rst_n           (core_rst_n),
    .advance         (histogram_enable),
    .next_valid      (preceding_next_valid),
    .next_op         (preceding_next_op),
    .next_bin        (preceding_next_bin),
    .request_valid   (preceding_valid),
    .request_op      (preceding_op),
    .request_bin     (preceding_bin),
    .request_value   (preceding_value),
    .sram_read_en    (preceding_read_en),
    .sram_read_addr  (preceding_read_addr),
    .sram_read_data  (preceding_read_data),
    .sram_write_en   (preceding_write_en),
    .sram_write_addr (preceding_write_addr),
    .sram_write_data (preceding_write_data),
    .result_valid    (preceding_result_valid),
    .result_data     (preceding_result),
    .busy            (preceding_busy)
  );

  agnel_sram_2p u_hist_pre_ram (
    .clk        (histogram_clk),
    .write_en   (preceding_write_en),
    .write_addr (preceding_write_addr),
    .write_data (preceding_write_data),
    .read_en    (preceding_read_en),
    .read_addr  (preceding_read_addr),
    .read_data  (preceding_read_data)
  );

endmodule
