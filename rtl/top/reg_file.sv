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
  output logic [3:0]       cfg_invert,

  output logic [3:0]       acc_req,
  output logic [3:0]       acc_write,
  output logic [3:0][9:0]  acc_addr,
  output logic [3:0][31:0] acc_wdata,
  input  logic [3:0]       acc_ack,
  input  logic [3:0]       acc_err,
  input  logic [3:0][31:0] acc_rdata,

  output logic             fec_clear,
  input  logic [31:0]      fec_codewords,
  input  logic [31:0]      fec_unlocked,
  input  logic [31:0]      fec_slips,
  output logic [31:0]      hist_select,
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
  localparam logic [15:0] REVISION = 16'h0106;

  typedef enum logic [2:0] {
    IDLE,
    LOCAL,
    WAIT_CHANNEL,
    WAIT_LOG,
    HIST_SELECT,
    HIST_VALUE
  } access_state_t;

  typedef struct packed {
    logic       log_lost;
    logic       log_count;
    logic       log_ctrl;
    logic       fec_slips;
    logic       fec_unlocked;
    logic       fec_codewords;
    logic       mem_sel;
    logic       block_id;
  } global_select_t;

  access_state_t   state;
  logic [1:0]      mem_lane;
  logic [1:0]      mem_select;
  logic [1:0]      wait_lane;

  logic            is_global;
  logic            is_hist;
  logic            is_lane;
  logic            is_window;
  logic            is_log;
  logic [5:0]      global_word;
  logic [1:0]      lane;
  logic [4:0]      lane_word;
  logic            lane_remote;
  (* keep *) logic read_revision;
  logic            global_ok;
  global_select_t  global_select;
  logic            local_ok;
  global_select_t  local_global;
  logic [3:0]      local_lane;
  global_select_t  read_global;
  logic [3:0]      read_lane;
  logic            read_err;
  logic [3:0][31:0] lane_ctrl_data;
  logic [31:0]     local_data;
  logic            to_channel;
  logic [1:0]      channel_lane;
  logic [9:0]      channel_addr;

  logic            access_local;
  logic [3:0]      access_channel;
  logic            access_log;
  logic            access_hist;
  logic [3:0]      access_copy;
  logic [31:0]     hist_value;
  logic            respond;
  logic            respond_err;
  logic [31:0]     respond_data;
  logic            write_mem_sel;
  logic            write_fec_ctrl;
  logic            write_log_ctrl;
  logic [3:0]      write_lane_ctrl;
  logic [3:0]      write_lane_cmd;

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
    global_ok     = 1'b1;
    global_select = '0;
    case (global_word)
      6'd0: begin
        global_ok              = !host_write;
        global_select.block_id = 1'b1;
      end
      6'd1: global_select.mem_sel = 1'b1;
      6'd2: ;
      6'd3: begin
        global_ok                   = !host_write;
        global_select.fec_codewords = 1'b1;
      end
      6'd4: begin
        global_ok                  = !host_write;
        global_select.fec_unlocked = 1'b1;
      end
      6'd5: begin
        global_ok               = !host_write;
        global_select.fec_slips = 1'b1;
      end
      6'd6: global_select.log_ctrl = 1'b1;
      6'd7: begin
        global_ok               = !host_write;
        global_select.log_count = 1'b1;
      end
      6'd8: begin
        global_ok              = !host_write;
        global_select.log_lost = 1'b1;
      end
      6'd9: global_ok = !host_write;
      default: global_ok = 1'b0;
    endcase
  end

  // accesses that finish in the register region
  always_comb begin
    local_ok     = 1'b0;
    local_global = '0;
    local_lane   = '0;
    if (is_global) begin
      local_ok     = global_ok;
      local_global = global_select;
    end else if (is_hist) begin
      local_ok = !host_write;
    end else if (is_lane && lane_word == 5'd0) begin
      local_ok   = 1'b1;
      local_lane = 4'b0001 << lane;
    end else if (is_lane && lane_word == 5'd1) begin
      local_ok = 1'b1;
    end
    if (!local_ok || host_write) begin
      local_global = '0;
      local_lane   = '0;
    end
  end

  // accesses forwarded to a channel
  assign to_channel   = (is_lane && lane_remote && !host_write) || (is_window && mem_select != 2'd3);
  assign channel_lane = is_window ? mem_lane : lane;
  assign channel_addr = is_window ? {mem_select + 2'd1, host_addr[7:0]} : {5'd0, lane_word};

  // request strobes, host_req is only raised in IDLE
  assign access_local   = host_req && !to_channel && !(is_log && !host_write) && !(is_hist && !host_write);
  assign access_log     = host_req && is_log && !host_write;
  assign access_hist    = host_req && is_hist && !host_write;
  assign write_mem_sel  = host_req && host_write && is_global && global_word == 6'd1;
  assign write_fec_ctrl = host_req && host_write && is_global && global_word == 6'd2;
  assign write_log_ctrl = host_req && host_write && is_global && global_word == 6'd6;

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      access_channel[n]  = host_req && to_channel && channel_lane == 2'(n);
      access_copy[n]     = host_req && channel_lane == 2'(n);
      write_lane_ctrl[n] = host_req && host_write && is_lane && lane == 2'(n) && lane_word == 5'd0;
      write_lane_cmd[n]  = host_req && host_write && is_lane && lane == 2'(n) && lane_word == 5'd1;
    end
  end

  // each partition has its own copy of the access registers, loaded on every request that names its
  // lane, so that the copies stay apart and each can sit at its partition's pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_write <= '0;
      acc_addr  <= '0;
      acc_wdata <= '0;
    end else begin
      for (int n = 0; n < 4; n++) begin
        if (access_copy[n]) begin
          acc_write[n] <= host_write;
          acc_addr[n]  <= channel_addr;
          acc_wdata[n] <= host_wdata;
        end
      end
    end
  end

  // local read select
  // a local access is answered one cycle after its request, from a registered one-hot select. the address
  // decode and the read mux do not fit in one clk_core cycle together at the slow corner
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_global <= '0;
      read_lane   <= '0;
      read_err    <= 1'b0;
    end else if (access_local) begin
      read_global <= local_global;
      read_lane   <= local_lane;
      read_err    <= !local_ok;
    end
  end

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      lane_ctrl_data[n] = {8'd0, cfg_upat_anchor[n], cfg_upat_last[n], 1'b0, cfg_mode[n], 2'd0, cfg_invert[n], cfg_enable[n]};
    end
  end

  // revision number
  // decoded from the held address in the answer cycle, without a select register, so that spare gates can carry
  // it in a metal-only change. the address stays held until the answer reaches pclk. the decode is kept as one
  // net, which both the read data and the error take
  assign read_revision = is_global && global_word == 6'd9 && !host_write;

  always_comb begin
    local_data = '0;
    if (read_revision)             local_data |= {16'd0, REVISION};
    if (read_global.block_id)      local_data |= BLOCK_ID;
    if (read_global.mem_sel)       local_data |= {26'd0, mem_select, 2'd0, mem_lane};
    if (read_global.fec_codewords) local_data |= fec_codewords;
    if (read_global.fec_unlocked)  local_data |= fec_unlocked;
    if (read_global.fec_slips)     local_data |= fec_slips;
    if (read_global.log_ctrl)      local_data |= {31'd0, log_enable};
    if (read_global.log_count)     local_data |= {23'd0, log_count};
    if (read_global.log_lost)      local_data |= log_lost;
    for (int n = 0; n < 4; n++) begin
      if (read_lane[n]) local_data |= lane_ctrl_data[n];
    end
  end

  // a bin is read through a registered one-hot select and a registered value, one edge later than
  // the other local registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hist_select <= '0;
      hist_value  <= '0;
    end else begin
      hist_select <= is_hist ? 32'd1 << host_addr[4:0] : '0;
      hist_value  <= hist_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state           <= IDLE;
      wait_lane       <= '0;
      host_done       <= 1'b0;
      mem_lane        <= '0;
      mem_select      <= '0;
      cfg_enable      <= '0;
      cfg_mode        <= '0;
      cfg_upat_last   <= '0;
      cfg_upat_anchor <= '0;
      cfg_restart     <= '0;
      cfg_clear       <= '0;
      cfg_invert      <= '0;
      acc_req         <= '0;
      fec_clear       <= 1'b0;
      log_enable      <= 1'b0;
      log_clear       <= 1'b0;
      log_read        <= 1'b0;
    end else begin
      host_done   <= respond;
      cfg_restart <= '0;
      cfg_clear   <= '0;
      acc_req     <= '0;
      fec_clear   <= 1'b0;
      log_clear   <= 1'b0;
      log_read    <= 1'b0;

      // register writes
      if (write_mem_sel) begin
        mem_lane   <= host_wdata[1:0];
        mem_select <= host_wdata[5:4];
      end
      if (write_fec_ctrl) begin
        fec_clear <= host_wdata[0];
      end
      if (write_log_ctrl) begin
        log_enable <= host_wdata[0];
        log_clear  <= host_wdata[1];
      end
      for (int n = 0; n < 4; n++) begin
        if (write_lane_ctrl[n]) begin
          cfg_enable[n]      <= host_wdata[0];
          cfg_invert[n]      <= host_wdata[1];
          cfg_mode[n]        <= host_wdata[6:4];
          cfg_upat_last[n]   <= host_wdata[15:8];
          cfg_upat_anchor[n] <= host_wdata[23:16];
          cfg_restart[n]     <= 1'b1;
        end
        if (write_lane_cmd[n]) begin
          cfg_clear[n]   <= host_wdata[0];
          cfg_restart[n] <= host_wdata[1];
        end
      end

      case (state)
        IDLE: begin
          if (access_local) begin
            state <= LOCAL;
          end
          if (access_channel != 4'd0) begin
            acc_req   <= access_channel;
            wait_lane <= channel_lane;
            state     <= WAIT_CHANNEL;
          end
          if (access_log) begin
            log_read <= 1'b1;
            state    <= WAIT_LOG;
          end
          if (access_hist) begin
            state <= HIST_SELECT;
          end
        end
        WAIT_CHANNEL: begin
          if (acc_ack[wait_lane]) begin
            state <= IDLE;
          end
        end
        LOCAL: begin
          state <= IDLE;
        end
        HIST_SELECT: begin
          state <= HIST_VALUE;
        end
        HIST_VALUE: begin
          state <= IDLE;
        end
        default: begin
          if (log_read_done) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // response to the APB slave
  always_comb begin
    respond      = 1'b0;
    respond_err  = 1'b0;
    respond_data = '0;
    case (state)
      LOCAL: begin
        respond      = 1'b1;
        respond_err  = read_err;
        respond_data = local_data;
      end
      WAIT_CHANNEL: begin
        if (acc_ack[wait_lane]) begin
          respond      = 1'b1;
          respond_err  = acc_err[wait_lane];
          respond_data = (acc_err[wait_lane] || host_write) ? '0 : acc_rdata[wait_lane];
        end
      end
      HIST_VALUE: begin
        respond      = 1'b1;
        respond_err  = 1'b0;
        respond_data = hist_value;
      end
      WAIT_LOG: begin
        if (log_read_done) begin
          respond      = 1'b1;
          respond_err  = 1'b0;
          respond_data = log_read_data;
        end
      end
      default: ;
    endcase
  end

  // no reset: the slave can still capture a response that left before rst_core_n asserted, and a reset
  // here could change it under the capture edge. the slave reads it only after an answer
  always_ff @(posedge clk) begin
    if (respond) begin
      host_err   <= respond_err;
      host_rdata <= respond_data;
    end
  end

endmodule
