module chan_ctrl #(
  parameter int ROTATIONS = 32
) (
  input  logic        clk,
  input  logic        datapath_clk,
  input  logic        histogram_clk,
  input  logic        rst_n,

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

  output logic        lane_enable,
  output logic        user_mode,
  output logic        prbs_active,
  output logic        upat_active,
  output logic [1:0]  polynomial,
  output logic        word_invert,
  output logic [7:0]  upat_last,
  output logic        read_enable,
  output logic        load,
  output logic [7:0]  load_anchor,
  output logic [7:0]  load_last,
  output logic        search_reset,
  output logic        search_restart,
  output logic        clear,
  output logic        datapath_enable,
  output logic        histogram_enable,

  input  logic        word_next,
  input  logic        word_enter,
  input  logic        pipeline_busy,
  input  logic        check_request,
  input  logic        drop_next,
  input  logic        drop_event,
  input  logic        rx_ready,
  input  logic        rx_reset_next,
  input  logic        rx_reset_event,
  input  logic        rx_in_reset,
  input  logic [31:0] drop_gray,
  input  logic        locked,

  input  logic        out_valid,
  input  logic        out_counted,
  input  logic [5:0]  out_popcount,
  input  logic [7:0]  out_position,
  input  logic [7:0]  out_preceding,
  input  logic        out_request,
  input  logic [7:0]  position_next,
  input  logic [7:0]  preceding_next,
  input  logic        lost,
  input  logic        searched,
  input  logic        search_started,
  input  logic        lock_found,
  input  logic [31:0] bursts,
  input  logic [31:0] burst_max,

  input  logic        upat_read,
  input  logic [7:0]  upat_addr,
  input  logic [31:0] pattern_data,
  output logic        pattern_enable,
  output logic        pattern_write,
  output logic [7:0]  pattern_addr,
  output logic [31:0] pattern_wdata,

  output logic        position_valid,
  output logic [1:0]  position_op,
  output logic [7:0]  position_bin,
  output logic [31:0] position_value,
  output logic        position_next_valid,
  output logic [1:0]  position_next_op,
  output logic [7:0]  position_next_bin,
  input  logic        position_result_valid,
  input  logic [31:0] position_result,
  input  logic        position_busy,
  output logic        preceding_valid,
  output logic [1:0]  preceding_op,
  output logic [7:0]  preceding_bin,
  output logic [31:0] preceding_value,
  output logic        preceding_next_valid,
  output logic [1:0]  preceding_next_op,
  output logic [7:0]  preceding_next_bin,
  input  logic        preceding_result_valid,
  input  logic [31:0] preceding_result,
  input  logic        preceding_busy
);

  localparam logic [1:0] UPDATE = 2'd0;
  localparam logic [1:0] READ = 2'd1;
  localparam logic [1:0] WRITE = 2'd2;
  localparam logic [1:0] CLEAR = 2'd3;

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] RESPOND = 3'd1;
  localparam logic [2:0] PATTERN_WAIT = 3'd2;
  localparam logic [2:0] PATTERN_DATA = 3'd3;
  localparam logic [2:0] HISTOGRAM = 3'd4;

  logic        request_enable;
  logic [2:0]  request_mode;
  logic [7:0]  request_last;
  logic [7:0]  request_anchor;
  logic        request_invert;
  logic        request_user;
  logic        restart;
  logic        restart_delay1;
  logic        restart_delay2;
  logic        cfg_clear_q;
  logic        acc_req_q;
  logic        acc_write_q;
  logic [9:0]  acc_addr_q;
  logic [31:0] acc_wdata_q;
  logic [2:0]  access_state;
  logic        access_start;
  logic        access_error;
  logic        respond_error;
  logic        lane_write_ok;
  logic        lane_read_ok;
  logic        pattern_ok;
  logic        host_pattern;
  logic        host_request;
  logic        host_request_set;
  logic        host_request_d;
  logic        host_inject;
  logic        clear_active;
  logic [7:0]  clear_addr;
  logic        clear_active_next;
  logic [7:0]  clear_addr_next;
  logic        update_next;
  logic        host_inject_next;
  logic [1:0]  host_op;
  logic        clear_active_ahead;
  logic [7:0]  clear_addr_ahead;
  logic        out_request_ahead;
  logic        host_request_ahead;
  logic [7:0]  position_ahead;
  logic [7:0]  preceding_ahead;
  logic        request_clear;
  logic        request_update;
  logic [47:0] words;
  logic [47:0] error_bits;
  logic [47:0] error_words;
  logic        count_enable [3];
  logic [5:0]  count_step [3];
  logic [7:0]  count_low [3];
  logic [8:0]  count_low_sum [3];
  logic [39:0] count_high [3];
  logic [4:0]  count_ones_below [3];
  logic [15:0] words_high;
  logic [15:0] error_bits_high;
  logic [15:0] error_words_high;
  logic [31:0] lock_losses;
  logic [31:0] lock_words;
  logic [31:0] search_count;
  logic [31:0] search_stepped;
  logic [31:0] search_next;
  logic [31:0] drop_split;
  logic [31:0] drop_split_q;
  logic [31:0] drop_binary;
  logic [31:0] drop_base;
  logic        drop_base_pending;
  logic [31:0] drops;
  logic [31:0] register_data;
  logic        datapath_enable_next;
  logic        histogram_enable_next;
  logic        histogram_held;

  // saturating increment. ones[i] is set when bits 0 to i are
  function automatic logic [31:0] increment32(input logic [31:0] value);
    logic [31:0] ones;
    ones = value;
    for (int span = 1; span < 32; span = span * 2) begin
      ones = ones & ((ones << span) | ((32'd1 << span) - 32'd1));
    end
    return ones[31] ? value : value ^ {ones[30:0], 1'b1};
  endfunction

  // boundary input registers, ungated
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_enable <= 1'b0;
      request_mode <= 3'd0;
      request_last <= 8'd0;
      request_anchor <= 8'd0;
      request_invert <= 1'b0;
      restart <= 1'b0;
      cfg_clear_q <= 1'b0;
      acc_req_q <= 1'b0;
      acc_write_q <= 1'b0;
      acc_addr_q <= 10'd0;
      acc_wdata_q <= 32'd0;
    end else begin
      request_enable <= cfg_enable;
      request_mode <= cfg_mode;
      request_last <= cfg_upat_last;
      request_anchor <= cfg_upat_anchor;
      request_invert <= cfg_invert;
      restart <= cfg_restart;
      cfg_clear_q <= cfg_clear;
      acc_req_q <= acc_req;
      if (acc_req) begin
        acc_write_q <= acc_write;
        acc_addr_q <= acc_addr;
        acc_wdata_q <= acc_wdata;
      end
    end
  end

  assign clear = cfg_clear_q;

  // a configuration takes effect in the checkers two cycles after it arrives, once the words already read
  // from the buffer have been checked under the old one. the buffer reads are never held: for a user
  // pattern, the words that arrive while the anchor is loaded only fill the search window
  assign request_user = request_enable & (request_mode == 3'd4);
  assign read_enable = request_enable;
  assign load = restart_delay2 & request_user;
  assign load_anchor = request_anchor;
  assign load_last = request_last;
  assign search_reset = restart_delay2 | drop_event | rx_reset_event;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart_delay1 <= 1'b0;
      restart_delay2 <= 1'b0;
      search_restart <= 1'b0;
      lane_enable <= 1'b0;
      user_mode <= 1'b0;
      prbs_active <= 1'b0;
      upat_active <= 1'b0;
      polynomial <= 2'd0;
      upat_last <= 8'd0;
      word_invert <= 1'b0;
    end else begin
      // the polarity is applied as a word is read from the buffer, two edges ahead of its check, so it
      // changes with the restart's first stage: the words read before then are checked under the old
      // configuration, and the new search's first word is read on the next edge with the new polarity
      if (restart) begin
        word_invert <= request_invert;
      end
      restart_delay1 <= restart;
      restart_delay2 <= restart_delay1;
      search_restart <= search_reset;
      if (restart_delay2) begin
        lane_enable <= request_enable;
        // decoded here, because the selects between the checkers reach over a hundred loads
        user_mode <= request_mode == 3'd4;
        prbs_active <= request_enable & (request_mode != 3'd4);
        upat_active <= request_user;
        polynomial <= (request_mode > 3'd3) ? 2'd3 : request_mode[1:0];
        upat_last <= request_last;
      end
    end
  end

  // gate enables: a captured command opens its region for the next edge,
  // and every valid flag is predicted one edge ahead so that it drains
  assign datapath_enable_next = word_next | word_enter | pipeline_busy
                              | cfg_restart | restart | restart_delay1 | restart_delay2 | cfg_clear | cfg_clear_q | acc_req | acc_req_q
                              | (access_state != IDLE) | drop_next | drop_event | rx_reset_next | rx_reset_event;
  assign histogram_held = check_request | out_request | host_request | cfg_clear_q | clear_active | position_busy
                        | preceding_busy;
  assign histogram_enable_next = histogram_held | cfg_clear;

  // both gates are open during reset, so a gated flop also takes its reset on a clock edge when rst_n is
  // low from power-up and never falls. the enable is set through D, because an asynchronous set would put
  // an inverter on the gate path
  always_ff @(posedge clk) begin
    datapath_enable <= ~rst_n | datapath_enable_next;
    histogram_enable <= ~rst_n | histogram_enable_next;
  end

  // access decode
  assign lane_read_ok = ~acc_write_q & (acc_addr_q[7:0] <= 8'd14);
  assign lane_write_ok = acc_write_q & (acc_addr_q[7:0] <= 8'd1);
  assign pattern_ok = ~request_user & ~upat_active;

  always_comb begin
    case (acc_addr_q[9:8])
      2'd0: access_error = ~(lane_read_ok | lane_write_ok);
      2'd1: access_error = ~pattern_ok;
      default: access_error = clear_active;
    endcase
  end

  assign access_start = acc_req_q & (access_state == IDLE);
  assign host_pattern = access_start & (acc_addr_q[9:8] == 2'd1) & ~access_error;

  // pattern memory: the checker reads only in user-pattern mode, where host access fails
  assign pattern_enable = host_pattern | upat_read;
  assign pattern_write = host_pattern & acc_write_q;
  assign pattern_addr = host_pattern ? acc_addr_q[7:0] : upat_addr;
  assign pattern_wdata = acc_wdata_q;

  assign host_request_set = (access_state == IDLE) & acc_req_q & ~access_error & acc_addr_q[9];
  assign host_request_d = host_request_set | (host_request & ~(host_inject & (access_state == HISTOGRAM)));

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      host_request <= 1'b0;
      access_state <= IDLE;
      respond_error <= 1'b0;
      acc_ack <= 1'b0;
      acc_err <= 1'b0;
      acc_rdata <= 32'd0;
    end else begin
      acc_ack <= 1'b0;
      acc_err <= 1'b0;
      host_request <= host_request_d;
      case (access_state)
        IDLE: begin
          if (acc_req_q) begin
            respond_error <= access_error;
            if (access_error || (acc_addr_q[9:8] == 2'd0) || (acc_write_q && acc_addr_q[9:8] == 2'd1)) begin
              access_state <= RESPOND;
            end else if (acc_addr_q[9:8] == 2'd1) begin
              access_state <= PATTERN_WAIT;
            end else begin
              access_state <= HISTOGRAM;
            end
          end
        end
        RESPOND: begin
          access_state <= IDLE;
          acc_ack <= 1'b1;
          acc_err <= respond_error;
          acc_rdata <= (respond_error || acc_write_q) ? 32'd0 : register_data;
        end
        PATTERN_WAIT: begin
          access_state <= PATTERN_DATA;
        end
        PATTERN_DATA: begin
          access_state <= IDLE;
          acc_ack <= 1'b1;
          acc_rdata <= pattern_data;
        end
        default: begin
          if (acc_addr_q[8] ? preceding_result_valid : position_result_valid) begin
            access_state <= IDLE;
            acc_ack <= 1'b1;
            acc_rdata <= acc_write_q ? 32'd0 : (acc_addr_q[8] ? preceding_result : position_result);
          end
        end
      endcase
    end
  end

  // lane register read data, also the only path for a 48-bit snapshot
  always_comb begin
    case (acc_addr_q[3:0])
      4'd0: register_data = {8'd0, request_anchor, request_last, 1'b0, request_mode, 3'd0, request_enable};
      4'd2: register_data = {28'd0, rx_in_reset, clear_active, request_enable & ~locked, request_enable & locked};
      4'd3: register_data = 32'(ROTATIONS);
      4'd4: register_data = words[31:0];
      4'd5: register_data = {16'd0, words_high};
      4'd6: register_data = error_bits[31:0];
      4'd7: register_data = {16'd0, error_bits_high};
      4'd8: register_data = error_words[31:0];
      4'd9: register_data = {16'd0, error_words_high};
      4'd10: register_data = bursts;
      4'd11: register_data = burst_max;
      4'd12: register_data = lock_losses;
      4'd13: register_data = lock_words;
      4'd14: register_data = drops;
      default: register_data = 32'd0;
    endcase
  end

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      words_high <= 16'd0;
      error_bits_high <= 16'd0;
      error_words_high <= 16'd0;
    end else if (cfg_clear_q) begin
      words_high <= 16'd0;
      error_bits_high <= 16'd0;
      error_words_high <= 16'd0;
    end else if (access_state == RESPOND && !respond_error && !acc_write_q) begin
      case (acc_addr_q[3:0])
        4'd4: words_high <= words[47:32];
        4'd6: error_bits_high <= error_bits[47:32];
        4'd8: error_words_high <= error_words[47:32];
        default: ;
      endcase
    end
  end

  // statistics counters, a clear wins over an update in the same cycle
  assign search_stepped = increment32(search_count);
  assign search_next = search_started ? {31'd0, searched} : searched ? search_stepped : search_count;

  // 48-bit counts: eight low bits take the step, and the upper 40 bits take its carry in bytes. a byte
  // steps when every bit below it is set, which is read from flags registered from the value of the edge
  // before. they are stale only on the edge after a carry, and a step below 64 cannot carry out of eight
  // bits on two edges running
  assign count_enable[0] = out_valid & out_counted;
  assign count_step[0] = 6'd1;
  assign count_enable[1] = out_valid & out_counted;
  assign count_step[1] = out_popcount;
  assign count_enable[2] = out_request;
  assign count_step[2] = 6'd1;

  for (genvar i = 0; i < 3; i++) begin : g_count
    logic [4:0] byte_carry;

    assign count_low_sum[i] = {1'b0, count_low[i]} + {3'd0, count_step[i]};
    assign byte_carry = {count_ones_below[i][3:0], 1'b1};

    always_ff @(posedge datapath_clk or negedge rst_n) begin
      if (!rst_n) begin
        count_low[i] <= 8'd0;
        count_high[i] <= 40'd0;
        count_ones_below[i] <= 5'd0;
      end else begin
        count_ones_below[i] <= {&count_high[i][39:0], &count_high[i][31:0], &count_high[i][23:0], &count_high[i][15:0],
                                &count_high[i][7:0]};
        if (cfg_clear_q) begin
          count_low[i] <= 8'd0;
          count_high[i] <= 40'd0;
        end else if (count_enable[i]) begin
          if (count_low_sum[i][8] && count_ones_below[i][4]) begin
            count_low[i] <= '1;
          end else begin
            count_low[i] <= count_low_sum[i][7:0];
          end
          if (count_low_sum[i][8] && !count_ones_below[i][4]) begin
            for (int k = 0; k < 5; k++) begin
              if (byte_carry[k]) begin
                count_high[i][8*k +: 8] <= count_high[i][8*k +: 8] + 8'd1;
              end
            end
          end
        end
      end
    end
  end

  assign words = {count_high[0], count_low[0]};
  assign error_bits = {count_high[1], count_low[1]};
  assign error_words = {count_high[2], count_low[2]};

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      lock_losses <= 32'd0;
      lock_words <= 32'd0;
      search_count <= 32'd0;
    end else begin
      if (cfg_clear_q) begin
        lock_losses <= 32'd0;
      end else begin
        if (lost) begin
          lock_losses <= increment32(lock_losses);
        end
      end
      if (lock_found) begin
        search_count <= 32'd0;
        if (!cfg_clear_q) begin
          lock_words <= search_next;
        end
      end else begin
        search_count <= search_next;
      end
      if (cfg_clear_q) begin
        lock_words <= 32'd0;
      end
    end
  end

  // drops: the receive side counts, a clear moves the base. the Gray code is converted in two halves
  // before the flops and the lower half takes the upper parity after them, to keep the conversion
  // chain short without a cycle of latency.
  // a receive reset returns the count to zero in one jump, which is not a Gray step. rx_ready leaves its
  // synchronizer no later than any bit of the jump leaves the count's, so the count and the base are
  // cleared together while it is low, and the count is never loaded with a mix of old and new bits
  for (genvar i = 0; i < 16; i++) begin : g_drop_split
    assign drop_split[16 + i] = ^drop_gray[31:16 + i];
    assign drop_split[i] = ^drop_gray[15:i];
  end

  assign drop_binary = {drop_split_q[31:16], drop_split_q[15:0] ^ {16{drop_split_q[16]}}};

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_split_q <= 32'd0;
      drop_base <= 32'd0;
      drop_base_pending <= 1'b0;
    end else begin
      drop_base_pending <= cfg_clear_q;
      // a receive reset seen for one cycle ends before the gate opens, and its notice still clears
      if (!rx_ready || rx_reset_event) begin
        drop_split_q <= 32'd0;
        drop_base <= 32'd0;
      end else begin
        drop_split_q <= drop_split;
        if (drop_base_pending) begin
          drop_base <= drop_binary;
        end
      end
    end
  end

  // a clear takes the base from the registered count one cycle later, to keep the Gray conversion off the
  // path, and the count reads zero in between as it would with the base already moved
  assign drops = (&drop_binary) ? '1 : drop_base_pending ? 32'd0 : drop_binary - drop_base;

  // histogram requests: clear sweep, then lane updates, then the host in a free cycle. the request of
  // each cycle is worked out a cycle ahead from the next state of its sources and held in free-running
  // flops, so that the histogram pipelines can decide their macro reads ahead as well
  always_ff @(posedge histogram_clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_active <= 1'b0;
      clear_addr <= 8'd0;
    end else begin
      clear_active <= clear_active_next;
      clear_addr <= clear_addr_next;
    end
  end

  always_comb begin
    clear_active_next = clear_active;
    clear_addr_next = clear_addr;
    if (cfg_clear_q) begin
      clear_active_next = 1'b1;
      clear_addr_next = 8'd0;
    end else if (clear_active) begin
      clear_addr_next = clear_addr + 8'd1;
      if (clear_addr == 8'd255) begin
        clear_active_next = 1'b0;
      end
    end
  end

  // next values seen from this cycle: histogram flops move only when the histogram gate opens the next
  // edge and datapath flops only when the datapath gate does. acc_addr_q and acc_write_q cannot change
  // while a host request is pending, because there is one access at a time
  assign clear_active_ahead = histogram_enable ? clear_active_next : clear_active;
  assign clear_addr_ahead = histogram_enable ? clear_addr_next : clear_addr;
  assign out_request_ahead = datapath_enable ? check_request : out_request;
  assign host_request_ahead = datapath_enable ? host_request_d : host_request;
  assign position_ahead = datapath_enable ? position_next : out_position;
  assign preceding_ahead = datapath_enable ? preceding_next : out_preceding;
  assign update_next = out_request_ahead & ~clear_active_ahead;
  assign host_inject_next = host_request_ahead & ~update_next & ~clear_active_ahead & (histogram_held | cfg_clear);
  assign host_op = acc_write_q ? WRITE : READ;

  assign position_next_valid = clear_active_ahead | update_next | (host_inject_next & ~acc_addr_q[8]);
  assign preceding_next_valid = clear_active_ahead | update_next | (host_inject_next & acc_addr_q[8]);
  assign position_next_op = clear_active_ahead ? CLEAR : update_next ? UPDATE : host_op;
  assign preceding_next_op = position_next_op;
  assign position_next_bin = clear_active_ahead ? clear_addr_ahead : update_next ? position_ahead : acc_addr_q[7:0];
  assign preceding_next_bin = clear_active_ahead ? clear_addr_ahead : update_next ? preceding_ahead : acc_addr_q[7:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_clear <= 1'b0;
      request_update <= 1'b0;
      host_inject <= 1'b0;
      position_valid <= 1'b0;
      position_op <= UPDATE;
      position_bin <= 8'd0;
      preceding_valid <= 1'b0;
      preceding_op <= UPDATE;
      preceding_bin <= 8'd0;
    end else begin
      request_clear <= clear_active_ahead;
      request_update <= update_next;
      host_inject <= host_inject_next;
      position_valid <= position_next_valid;
      position_op <= position_next_op;
      position_bin <= position_next_bin;
      preceding_valid <= preceding_next_valid;
      preceding_op <= preceding_next_op;
      preceding_bin <= preceding_next_bin;
    end
  end

  assign position_value = request_clear ? 32'd0 : request_update ? {26'd0, out_popcount} : acc_wdata_q;
  assign preceding_value = request_clear ? 32'd0 : request_update ? 32'd1 : acc_wdata_q;

endmodule
