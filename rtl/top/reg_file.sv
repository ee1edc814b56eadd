module reg_file (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             host_req,
  input  logic             host_write,
  input  logic [9:0]       host_addr,
  input  logic [31:0]      host_wdata,
  output logic             host_done,
  output logic             host_err,
  output logic [31:0]      host_rdata,

  output logic [3:0]       cfg_enable,
  output logic [3:0][2:0]  cfg_mode,
  output logic [3:0][7:0]  cfg_upat_last,
  output logic [3:0][7:0]  cfg_upat_anchor,
  output logic [3:0]       cfg_restart,
  output logic [3:0]       cfg_clear,

  output logic [3:0]       acc_req,
  output logic [9:0]       acc_addr,
  input  logic [3:0]       acc_ack,
  input  logic [3:0]       acc_err,
  input  logic [3:0][31:0] acc_rdata,

  output logic             fec_clear,
  input  logic [31:0]      fec_codewords,
  input  logic [31:0]      fec_unlocked,
  input  logic [31:0]      fec_slips,
  input  logic [31:0]      hist_data,

  output logic             log_enable,
  output logic             log_clear,
  output logic             log_read,
  input  logic             log_read_done,
  input  logic [31:0]      log_read_data,
  input  logic [8:0]       log_count,
  input  logic [31:0]      log_lost
);

  localparam logic [31:0] BLOCK_ID = 32'h4145_4431;

  typedef enum logic [1:0] {
    IDLE,
    WAIT_CHANNEL,
    WAIT_LOG
  } access_state_t;

  access_state_t state;
  logic [1:0]    mem_lane;
  logic [1:0]    mem_select;
  logic [1:0]    wait_lane;

  logic          is_global;
  logic          is_hist;
  logic          is_lane;
  logic          is_window;
  logic          is_log;
  logic [5:0]    global_word;
  logic [1:0]    lane;
  logic [4:0]    lane_word;
  logic          lane_remote;
  logic          global_ok;
  logic [31:0]   global_data;
  logic [31:0]   lane_ctrl_data;
  logic          local_ok;
  logic [31:0]   local_data;
  logic          to_channel;
  logic [1:0]    channel_lane;
  logic [9:0]    channel_addr;

  // address decode, host_addr is the word address
  assign is_global   = host_addr[9:6] == 4'b0000;
  assign is_hist     = host_addr[9:5] == 5'b00010;
  assign is_lane     = host_addr[9:7] == 3'b001;
  assign is_window   = host_addr[9:8] == 2'b01;
  assign is_log      = host_addr[9];
  assign global_word = host_addr[5:0];
  assign lane        = host_addr[6:5];
  assign lane_word   = host_addr[4:0];
  assign lane_remote = lane_word >= 5'd2 && lane_word <= 5'd14;

  // global registers
  always_comb begin
    global_ok   = 1'b1;
    global_data = '0;
    case (global_word)
      6'd0: begin
        global_ok   = !host_write;
        global_data = BLOCK_ID;
      end
      6'd1: global_data = {26'd0, mem_select, 2'd0, mem_lane};
      6'd2: global_data = '0;
      6'd3: begin
        global_ok   = !host_write;
        global_data = fec_codewords;
      end
      6'd4: begin
        global_ok   = !host_write;
        global_data = fec_unlocked;
      end
      6'd5: begin
        global_ok   = !host_write;
        global_data = fec_slips;
      end
      6'd6: global_data = {31'd0, log_enable};
      6'd7: begin
        global_ok   = !host_write;
        global_data = {23'd0, log_count};
      end
      6'd8: begin
        global_ok   = !host_write;
        global_data = log_lost;
      end
      default: global_ok = 1'b0;
    endcase
  end

  assign lane_ctrl_data = {8'd0, cfg_upat_anchor[lane], cfg_upat_last[lane], 1'b0, cfg_mode[lane], 3'd0, cfg_enable[lane]};

  // accesses that finish in the register region
  always_comb begin
    local_ok   = 1'b0;
    local_data = '0;
    if (is_global) begin
      local_ok   = global_ok;
      local_data = global_data;
    end else if (is_hist) begin
      local_ok   = !host_write;
      local_data = hist_data;
    end else if (is_lane && lane_word == 5'd0) begin
      local_ok   = 1'b1;
      local_data = lane_ctrl_data;
    end else if (is_lane && lane_word == 5'd1) begin
      local_ok   = 1'b1;
    end
  end

  // accesses forwarded to a channel
  assign to_channel   = (is_lane && lane_remote && !host_write) || (is_window && mem_select != 2'd3);
  assign channel_lane = is_window ? mem_lane : lane;
  assign channel_addr = is_window ? {mem_select + 2'd1, host_addr[7:0]} : {5'd0, lane_word};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state           <= IDLE;
      wait_lane       <= '0;
      host_done       <= 1'b0;
      host_err        <= 1'b0;
      host_rdata      <= '0;
      mem_lane        <= '0;
      mem_select      <= '0;
      cfg_enable      <= '0;
      cfg_mode        <= '0;
      cfg_upat_last   <= '0;
      cfg_upat_anchor <= '0;
      cfg_restart     <= '0;
      cfg_clear       <= '0;
      acc_req         <= '0;
      acc_addr        <= '0;
      fec_clear       <= 1'b0;
      log_enable      <= 1'b0;
      log_clear       <= 1'b0;
      log_read        <= 1'b0;
    end else begin
      host_done   <= 1'b0;
      cfg_restart <= '0;
      cfg_clear   <= '0;
      acc_req     <= '0;
      fec_clear   <= 1'b0;
      log_clear   <= 1'b0;
      log_read    <= 1'b0;

      case (state)
        IDLE: begin
          if (host_req) begin
            if (to_channel) begin
              acc_req[channel_lane] <= 1'b1;
              acc_addr              <= channel_addr;
              wait_lane             <= channel_lane;
              state                 <= WAIT_CHANNEL;
            end else if (is_log && !host_write) begin
              log_read <= 1'b1;
              state    <= WAIT_LOG;
            end else begin
              host_done  <= 1'b1;
              host_err   <= !local_ok;
              host_rdata <= (local_ok && !host_write) ? local_data : '0;
            end
          end

          // register writes
          if (host_req && host_write && local_ok) begin
            if (is_global && global_word == 6'd1) begin
              mem_lane   <= host_wdata[1:0];
              mem_select <= host_wdata[5:4];
            end
            if (is_global && global_word == 6'd2) begin
              fec_clear <= host_wdata[0];
            end
            if (is_global && global_word == 6'd6) begin
              log_enable <= host_wdata[0];
              log_clear  <= host_wdata[1];
            end
            if (is_lane && lane_word == 5'd0) begin
              cfg_enable[lane]      <= host_wdata[0];
              cfg_mode[lane]        <= host_wdata[6:4];
              cfg_upat_last[lane]   <= host_wdata[15:8];
              cfg_upat_anchor[lane] <= host_wdata[23:16];
              cfg_restart[lane]     <= 1'b1;
            end
            if (is_lane && lane_word == 5'd1) begin
              cfg_clear[lane]   <= host_wdata[0];
              cfg_restart[lane] <= host_wdata[1];
            end
          end
        end
        WAIT_CHANNEL: begin
          if (acc_ack[wait_lane]) begin
            host_done  <= 1'b1;
            host_err   <= acc_err[wait_lane];
            host_rdata <= (acc_err[wait_lane] || host_write) ? '0 : acc_rdata[wait_lane];
            state      <= IDLE;
          end
        end
        default: begin
          if (log_read_done) begin
            host_done  <= 1'b1;
            host_err   <= 1'b0;
            host_rdata <= log_read_data;
            state      <= IDLE;
          end
        end
      endcase
    end
  end

endmodule
