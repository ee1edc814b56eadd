`timescale 1ns / 1ps

module agnel_ed_tb;

  localparam int SCRIPT_DEPTH = 8192;
  localparam int STREAM_DEPTH = 16384;
  localparam int EXPECT_DEPTH = 4096;
  localparam int SNAPSHOT_DEPTH = 64;
  localparam int APB_TIMEOUT = 400;
  localparam real WATCHDOG_NS = 2500000.0;

  localparam logic [31:0] ID_VALUE = 32'h4145_4431;
  localparam logic [11:0] LOG_STATUS = 12'h01C;
  localparam logic [33:0] UNLOADED = 34'h2_FFFF_FFFF;

  // script operations, as written by model/cases.py
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_WRITE = 8'h01;
  localparam logic [7:0] OP_READ = 8'h02;
  localparam logic [7:0] OP_POLL = 8'h03;
  localparam logic [7:0] OP_PLAY = 8'h04;
  localparam logic [7:0] OP_WAIT = 8'h05;
  localparam logic [7:0] OP_DELAY = 8'h06;
  localparam logic [7:0] OP_RESET = 8'h07;
  localparam logic [7:0] OP_CHECK = 8'h08;
  localparam logic [7:0] OP_FIGURE = 8'h09;
  localparam logic [7:0] OP_LOG_EXPECT = 8'h0A;
  localparam logic [7:0] OP_LOG_CHECK = 8'h0B;
  localparam logic [7:0] OP_CLOCK = 8'h0C;
  localparam logic [7:0] OP_LOG_PEEK = 8'h0D;
  localparam logic [7:0] OP_JOIN = 8'h0E;
  localparam logic [7:0] OP_OFFERED = 8'h10;
  localparam logic [7:0] OP_LABEL = 8'h11;
  localparam logic [7:0] OP_WAIT_RX = 8'h12;
  localparam logic [7:0] OP_MARK = 8'h13;
  localparam logic [7:0] OP_CUT = 8'h14;
  localparam logic [7:0] OP_RX_RESET_AT = 8'h15;
  localparam logic [7:0] OP_PHASE = 8'h16;

  // pslverr expectations
  localparam int ERR_NONE = 0;
  localparam int ERR_SET = 1;
  localparam int ERR_ANY = 2;
  localparam int ERR_STORE = 3;
  localparam int ERR_IF_ZERO = 4;

  // value checks: mask, either and condition are exact, range is a bound
  localparam int CHECK_MASK = 0;
  localparam int CHECK_RANGE = 1;
  localparam int CHECK_NONE = 2;
  localparam int CHECK_EITHER = 3;
  localparam int CHECK_CONDITION = 4;

  localparam int LOG_EXACT = 0;
  localparam int LOG_PREFIX = 1;
  localparam int LOG_SUBSEQUENCE = 2;

  // ports
  logic         clk_core;
  logic         rst_core_n;
  logic [3:0]   clk_rx;
  logic [3:0]   rst_rx_n;
  logic [31:0]  rx_data [4];
  logic [3:0]   rx_valid;
  logic         pclk;
  logic         presetn;
  logic         psel;
  logic         penable;
  logic         pwrite;
  logic [11:0]  paddr;
  logic [31:0]  pwdata;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic [135:0] tx_in;
  logic [135:0] tx_out;
  logic [55:0]  scan_in;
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
    .rx0_data   (rx_data[0]),
    .rx1_data   (rx_data[1]),
    .rx2_data   (rx_data[2]),
    .rx3_data   (rx_data[3]),
    .rx0_valid  (rx_valid[0]),
    .rx1_valid  (rx_valid[1]),
    .rx2_valid  (rx_valid[2]),
    .rx3_valid  (rx_valid[3]),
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
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  assign scan_in = '0;

  // clocks
  real core_half_ns;
  real rx_half_ns [4];

  initial begin
    real period_ns;
    core_half_ns = 3.75;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      core_half_ns = period_ns / 2.0;
    end
    rx_half_ns[0] = 5.0;
    rx_half_ns[1] = 5.0;
    rx_half_ns[2] = 5.0;
    rx_half_ns[3] = 5.0;
  end

  initial begin
    clk_core = 1'b0;
    #0.4;
    forever #(core_half_ns) clk_core = ~clk_core;
  end

  initial begin
    pclk = 1'b0;
    #2.9;
    forever #10.0 pclk = ~pclk;
  end

  // each lane on its own phase, clear of the pclk and clk_core edges
  logic [3:0] phase_hold;
  logic [3:0] phase_held;
  real phase_after_ns [4];

  initial begin
    phase_hold = '0;
    phase_held = '0;
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_rx_clock
    localparam real PHASE_NS = 1.3 + 2.4 * lane;
    initial begin
      clk_rx[lane] = 1'b0;
      #(PHASE_NS);
      forever begin
        #(rx_half_ns[lane]);
        clk_rx[lane] = ~clk_rx[lane];
        // a held lane stays low until released on a clk_core edge and rises phase_after_ns after it
        if (!clk_rx[lane] && phase_hold[lane]) begin
          phase_held[lane] = 1'b1;
          wait (!phase_hold[lane]);
          #(phase_after_ns[lane]);
          clk_rx[lane] = 1'b1;
          phase_held[lane] = 1'b0;
        end
      end
    end
  end

  // run state
  logic [159:0] script [SCRIPT_DEPTH];
  logic [33:0] stream0 [STREAM_DEPTH];
  logic [33:0] stream1 [STREAM_DEPTH];
  logic [33:0] stream2 [STREAM_DEPTH];
  logic [33:0] stream3 [STREAM_DEPTH];
  logic [31:0] offer_cycle [4][STREAM_DEPTH];

  int unsigned play_index [4];
  int unsigned play_left [4];
  int unsigned loop_length [4];
  int unsigned loop_passes [4];
  int unsigned offered_in_reset [4];
  logic [3:0] stream_reset;
  logic [3:0] script_reset;
  logic [31:0] core_cycles;
  realtime last_core_edge_ns;

  logic signed [63:0] regs [64];
  int unsigned step;
  int unsigned label;
  int unsigned exact_checks;
  int unsigned bound_checks;
  string test_name;
  int unsigned rotations;

  logic [31:0] expect_error [4][EXPECT_DEPTH];
  logic [7:0] expect_pos [4][EXPECT_DEPTH];
  int unsigned expect_index [4][EXPECT_DEPTH];
  int unsigned expect_count [4];
  int unsigned snapshot_index [SNAPSHOT_DEPTH];
  logic [31:0] snapshot_low [SNAPSHOT_DEPTH];
  logic [31:0] snapshot_high [SNAPSHOT_DEPTH];
  int unsigned snapshot_count;

  bit background_busy;
  bit tx_checking;
  logic [135:0] tx_sent;
  logic [63:0] tx_state;

  assign rst_rx_n = ~(stream_reset | script_reset);

  task automatic fail(input string reason);
    $display("BENCH FAIL test %s step %0d label %0d: %s", test_name, step, label, reason);
    $finish;
    // hold the caller until the simulation stops
    #1000;
  endtask

  function automatic logic [33:0] stream_entry(input int lane, input int unsigned index);
    case (lane)
      0: return stream0[index];
      1: return stream1[index];
      2: return stream2[index];
      default: return stream3[index];
    endcase
  endfunction

  // receive lanes
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    always @(posedge clk_rx[lane]) begin
      logic [33:0] entry;
      if (play_left[lane] != 0) begin
        entry = stream_entry(lane, play_index[lane]);
        rx_data[lane] <= entry[31:0];
        rx_valid[lane] <= entry[32];
        stream_reset[lane] <= entry[33];
        offer_cycle[lane][play_index[lane]] <= core_cycles;
        if (entry[32] && !rst_core_n) begin
          offered_in_reset[lane] <= offered_in_reset[lane] + 1;
        end
        if (play_left[lane] == 1 && loop_passes[lane] != 0) begin
          play_index[lane] <= play_index[lane] + 1 - loop_length[lane];
          play_left[lane] <= loop_length[lane];
          loop_passes[lane] <= loop_passes[lane] - 1;
        end else begin
          play_index[lane] <= play_index[lane] + 1;
          play_left[lane] <= play_left[lane] - 1;
        end
      end else begin
        rx_valid[lane] <= 1'b0;
        stream_reset[lane] <= 1'b0;
      end
    end
  end

  always @(posedge clk_core) begin
    last_core_edge_ns = $realtime;
  end

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      core_cycles <= '0;
    end else begin
      core_cycles <= core_cycles + 1;
    end
  end

  function automatic logic [63:0] next_state(input logic [63:0] state);
    logic [63:0] value;
    value = state ^ (state << 13);
    value = value ^ (value >> 7);
    return value ^ (value << 17);
  endfunction

  // transmit pass-through, checked on every cycle out of core reset
  always @(posedge clk_core) begin
    if (tx_checking && rst_core_n && tx_out !== tx_sent) begin
      fail($sformatf("tx_out %h, expected %h", tx_out, tx_sent));
    end
    tx_state <= next_state(tx_state);
    tx_in <= {tx_state[7:0], tx_state, ~tx_state};
    tx_sent <= tx_in;
  end

  always @(negedge rst_core_n) begin
    tx_checking <= 1'b0;
  end

  always @(posedge rst_core_n) begin
    repeat (4) @(posedge clk_core);
    if (rst_core_n) begin
      tx_checking <= 1'b1;
    end
  end

  // apb master
  // Inputs change 1 ns after a pclk edge and the slave's outputs are sampled as they were before the edge, so
  // that neither side depends on the order in which the simulator runs the events of one edge.
  localparam real APB_DRIVE_NS = 1.0;

  clocking apb_sample @(posedge pclk);
    default input #1step;
    input pready, prdata, pslverr;
  endclocking

  // presetn during a write, after cut_waits wait states, or 2 ns before the first access edge when cut_waits is 0
  localparam real EARLY_CUT_NS = 18.0;
  int last_waits;
  int cut_waits;

  // a master in reset need not hold the transfer's values
  task automatic cut(input bit write, input logic [11:0] address, input logic [31:0] data);
    presetn = 1'b0;
    pwrite = !write;
    paddr = address ^ 12'hA5C;
    pwdata = ~data;
  endtask

  // A chained transfer starts its setup phase in the cycle after the previous transfer completed, with psel held
  // high, which is the closest spacing that APB allows.
  realtime last_end_ns;

  task automatic apb(input bit write, input logic [11:0] address, input logic [31:0] data,
                     output logic [31:0] read_data, output bit error, output bit aborted, input bit chained = 1'b0);
    int waits;
    aborted = 1'b0;
    if (!chained) begin
      @(posedge pclk);
      #(APB_DRIVE_NS);
    end else if ($realtime != last_end_ns) begin
      fail($sformatf("chained transfer at 0x%03h does not follow a completed transfer", address));
    end
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = data;
    @(posedge pclk);
    #(APB_DRIVE_NS);
    penable = 1'b1;
    if (cut_waits == 0) begin
      #(EARLY_CUT_NS - APB_DRIVE_NS);
      cut(write, address, data);
    end
    waits = 0;
    forever begin
      @(apb_sample);
      if (!presetn) begin
        aborted = 1'b1;
        break;
      end
      if (cut_waits > 0 && waits >= cut_waits) begin
        #(APB_DRIVE_NS);
        cut(write, address, data);
        aborted = 1'b1;
        break;
      end
      if (apb_sample.pready === 1'b1) begin
        break;
      end
      if (apb_sample.pready !== 1'b0) begin
        fail($sformatf("pready is %b at 0x%03h", apb_sample.pready, address));
      end
      if (apb_sample.prdata !== '0) begin
        fail($sformatf("prdata %h during a wait state at 0x%03h", apb_sample.prdata, address));
      end
      waits++;
      if (waits > APB_TIMEOUT) begin
        fail($sformatf("no pready after %0d cycles at 0x%03h", waits, address));
      end
    end
    read_data = apb_sample.prdata;
    error = apb_sample.pslverr;
    last_waits = waits;
    if (aborted) begin
      psel = 1'b0;
      penable = 1'b0;
      return;
    end
    #(APB_DRIVE_NS);
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    last_end_ns = $realtime;
    if (waits == 0) begin
      fail($sformatf("transfer at 0x%03h completed without a wait state", address));
    end
    if ($isunknown(error) || (!write && !error && $isunknown(read_data))) begin
      fail($sformatf("unknown response at 0x%03h", address));
    end
    if ((write || error) && read_data !== '0) begin
      fail($sformatf("prdata %h with %s at 0x%03h", read_data, write ? "a write" : "pslverr", address));
    end
  endtask

  function automatic bit error_expected(input int mode, input bit error, input logic [31:0] condition);
    case (mode)
      ERR_NONE: return !error;
      ERR_SET: return error;
      ERR_IF_ZERO: return error == (regs[condition[5:0]] == 0);
      default: return 1'b1;
    endcase
  endfunction

  function automatic bit value_expected(input int mode, input logic [31:0] value, input logic [31:0] b,
                                        input logic [31:0] c, input logic [31:0] d);
    case (mode)
      CHECK_MASK: return (value & c) == b;
      CHECK_RANGE: return value >= b && value <= c;
      CHECK_EITHER: return value == b || 64'(value) == regs[d[5:0]];
      CHECK_CONDITION: return regs[d[5:0]] == 0 ? value == b : value == c;
      default: return 1'b1;
    endcase
  endfunction

  // one read or write of the script, with its checks
  task automatic access(input logic [159:0] command);
    logic [7:0] op;
    logic [15:0] flags;
    logic [7:0] register;
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
    logic [31:0] d;
    logic [31:0] value;
    bit error;
    bit aborted;
    int error_mode;
    int check_mode;
    {op, flags, register, a, b, c, d} = command;
    error_mode = int'(flags[2:0]);
    check_mode = int'(flags[5:3]);
    apb(op == OP_WRITE, a[11:0], b, value, error, aborted, flags[9]);
    if (aborted) begin
      return;
    end
    if (!error_expected(error_mode, error, d)) begin
      fail($sformatf("%s 0x%03h: pslverr %0d, expected %s", op == OP_WRITE ? "write" : "read", a[11:0],
                     error, error_mode == ERR_SET ? "1" : error_mode == ERR_NONE ? "0" : "the other"));
    end
    if (error_mode == ERR_STORE) begin
      regs[register[5:0]] = 64'(error);
    end
    if (op == OP_READ && !error) begin
      if (!value_expected(check_mode, value, b, c, d)) begin
        if (check_mode == CHECK_RANGE) begin
          fail($sformatf("read 0x%03h: %0d (0x%h), bound [%0d, %0d]", a[11:0], value, value, b, c));
        end else if (check_mode == CHECK_EITHER) begin
          fail($sformatf("read 0x%03h: 0x%h, expected 0x%h or register %0d (0x%h)", a[11:0], value, b, d[5:0],
                         regs[d[5:0]][31:0]));
        end else begin
          fail($sformatf("read 0x%03h: 0x%h, expected 0x%h (mask or alternative 0x%h)", a[11:0], value, b, c));
        end
      end
      if (check_mode == CHECK_RANGE) begin
        bound_checks++;
      end else if (check_mode != CHECK_NONE) begin
        exact_checks++;
      end
      if (flags[6]) begin
        regs[register[5:0]] = 64'(value);
      end
      if (flags[7]) begin
        regs[register[5:0]] = regs[register[5:0]] + 64'(value);
      end
      // a read of a sweep: counts the reads that gave the first alternative (b)
      if (flags[10]) begin
        $display("sweep read 0x%03h: 0x%h (step %0d)", a[11:0], value, step);
        if (value == b) begin
          regs[register[5:0]] = regs[register[5:0]] + 64'sd1;
        end
      end
    end
  endtask

  task automatic read_value(input logic [11:0] address, output logic [31:0] value);
    bit error;
    bit aborted;
    apb(1'b0, address, '0, value, error, aborted);
    if (error || aborted) begin
      fail($sformatf("read 0x%03h failed", address));
    end
  endtask

  task automatic log_check(input int mode, input logic [31:0] low, input logic [31:0] high,
                           input logic [7:0] register, input bit store);
    logic [31:0] records;
    logic [31:0] error;
    logic [31:0] upper;
    int unsigned pointer [4];
    logic [21:0] last_stamp [4];
    int lane;
    int unsigned index;
    int signed age;
    read_value(LOG_STATUS, records);
    if (records < low || records > high) begin
      fail($sformatf("LOG_STATUS %0d, expected %0d to %0d", records, low, high));
    end
    exact_checks++;
    for (int n = 0; n < 4; n++) begin
      pointer[n] = 0;
      last_stamp[n] = '0;
    end
    for (int unsigned record = 0; record < records; record++) begin
      read_value(12'h800 + 12'(8 * record), error);
      read_value(12'h804 + 12'(8 * record), upper);
      lane = int'(upper[31:30]);
      if (mode == LOG_SUBSEQUENCE) begin
        while (pointer[lane] < expect_count[lane]
               && (expect_error[lane][pointer[lane]] != error || expect_pos[lane][pointer[lane]] != upper[29:22])) begin
          pointer[lane]++;
        end
      end
      if (pointer[lane] >= expect_count[lane]) begin
        fail($sformatf("log record %0d (%h %h) is not an expected event of lane %0d", record, upper, error, lane));
      end
      if (expect_error[lane][pointer[lane]] != error || expect_pos[lane][pointer[lane]] != upper[29:22]) begin
        fail($sformatf("log record %0d: lane %0d error %h pos %0d, expected error %h pos %0d (event %0d)", record,
                       lane, error, upper[29:22], expect_error[lane][pointer[lane]], expect_pos[lane][pointer[lane]],
                       pointer[lane]));
      end
      index = expect_index[lane][pointer[lane]];
      age = int'(signed'(22'(upper[21:0] - offer_cycle[lane][index][21:0])));
      if (age < -8 || age > 200) begin
        fail($sformatf("log record %0d: timestamp %0d, word offered at cycle %0d", record, upper[21:0],
                       offer_cycle[lane][index]));
      end
      if (pointer[lane] != 0 && upper[21:0] < last_stamp[lane]) begin
        fail($sformatf("log record %0d: timestamp %0d before the lane's previous one", record, upper[21:0]));
      end
      last_stamp[lane] = upper[21:0];
      pointer[lane]++;
      for (int s = 0; s < snapshot_count; s++) begin
        if (snapshot_index[s] == record && (snapshot_low[s] != error || snapshot_high[s] != upper)) begin
          fail($sformatf("log record %0d read %h %h while the log filled, now %h %h", record, snapshot_high[s],
                         snapshot_low[s], upper, error));
        end
      end
      exact_checks++;
    end
    if (mode == LOG_EXACT) begin
      for (int n = 0; n < 4; n++) begin
        if (pointer[n] != expect_count[n]) begin
          fail($sformatf("log holds %0d events of lane %0d, expected %0d", pointer[n], n, expect_count[n]));
        end
      end
    end
    for (int s = 0; s < snapshot_count; s++) begin
      if (snapshot_index[s] >= records) begin
        fail($sformatf("record %0d was seen while the log filled but is gone", snapshot_index[s]));
      end
    end
    if (store) begin
      regs[register[5:0]] = 64'(records);
    end
    for (int n = 0; n < 4; n++) begin
      expect_count[n] = 0;
    end
    snapshot_count = 0;
  endtask

  task automatic log_peek();
    logic [31:0] records;
    read_value(LOG_STATUS, records);
    if (records == 0 || snapshot_count == SNAPSHOT_DEPTH) begin
      return;
    end
    snapshot_index[snapshot_count] = records - 1;
    read_value(12'h800 + 12'(8 * (records - 1)), snapshot_low[snapshot_count]);
    read_value(12'h804 + 12'(8 * (records - 1)), snapshot_high[snapshot_count]);
    snapshot_count++;
  endtask

  task automatic show_figure(input logic [31:0] kind, input logic [7:0] register, input logic [31:0] lanes,
                             input logic [31:0] periods);
    longint rate;
    longint slowest;
    longint words;
    if (kind == 1) begin
      $display("FIGURE upat_lock_words %0d", regs[register[5:0]]);
      return;
    end
    slowest = -1;
    for (int n = 0; n < 4; n++) begin
      if (lanes[n]) begin
        words = regs[register[5:0] + 6'(2 * n + 1)] - regs[register[5:0] + 6'(2 * n)];
        // hundredths of Mwords/s over a whole number of the lane's own clock periods
        rate = words * 64'd100_000_000 / (longint'(periods) * longint'(rx_half_ns[n] * 2000.0));
        if (slowest < 0 || rate < slowest) begin
          slowest = rate;
        end
      end
    end
    $display("FIGURE lane_mwords_per_s %0d.%02d", slowest / 100, slowest % 100);
  endtask

  task automatic run_script();
    logic [7:0] op;
    logic [15:0] flags;
    logic [7:0] register;
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
    logic [31:0] d;
    logic [31:0] value;
    logic [159:0] held;
    longint difference;
    bit finished;
    finished = 1'b0;
    for (step = 0; step < SCRIPT_DEPTH && !finished; step++) begin
      {op, flags, register, a, b, c, d} = script[step];
      case (op)
        OP_END: finished = 1'b1;
        OP_WRITE, OP_READ: begin
          if (flags[8]) begin
            background_busy = 1'b1;
            held = script[step];
            fork
              begin
                access(held);
                background_busy = 1'b0;
              end
            join_none
          end else begin
            access(script[step]);
          end
        end
        OP_POLL: begin
          int tries;
          tries = 0;
          do begin
            read_value(a[11:0], value);
            tries++;
            if (tries > int'(d)) begin
              fail($sformatf("0x%03h stayed 0x%h, waiting for 0x%h under mask 0x%h", a[11:0], value, b, c));
            end
          end while ((value & c) != b);
        end
        OP_PLAY: begin
          if (play_index[a[1:0]] + b > STREAM_DEPTH || stream_entry(int'(a[1:0]), play_index[a[1:0]] + b - 1) === UNLOADED) begin
            fail($sformatf("stream of lane %0d is shorter than the script says", a[1:0]));
          end
          // the last d entries are then played c more times
          if (d > b) begin
            fail($sformatf("loop of %0d entries in a play of %0d", d, b));
          end
          loop_length[a[1:0]] = d;
          loop_passes[a[1:0]] = c;
          play_left[a[1:0]] = b;
        end
        OP_WAIT: begin
          wait (play_left[0] == 0 && play_left[1] == 0 && play_left[2] == 0 && play_left[3] == 0);
          repeat (int'(d)) @(posedge clk_core);
        end
        OP_DELAY: begin
          repeat (int'(b)) @(posedge pclk);
        end
        OP_RESET: begin
          case (a)
            0: begin
              if (!b[0]) begin
                for (int n = 0; n < 4; n++) begin
                  offered_in_reset[n] = 0;
                end
              end
              rst_core_n = b[0];
            end
            5: presetn = b[0];
            default: script_reset[a - 1] = !b[0];
          endcase
        end
        OP_CHECK: begin
          difference = regs[register[5:0]] - (d[7:0] == 8'hFF ? 64'sd0 : regs[d[5:0]]);
          if (difference < longint'(signed'(b)) || difference > longint'(signed'(c))) begin
            fail($sformatf("register %0d minus register %0d is %0d, expected %0d to %0d", register, d[7:0],
                           difference, signed'(b), signed'(c)));
          end
          if (b == c) begin
            exact_checks++;
          end else begin
            bound_checks++;
          end
        end
        OP_FIGURE: show_figure(a, register, c, d);
        OP_LOG_EXPECT: begin
          if (expect_count[a[1:0]] == EXPECT_DEPTH) begin
            fail("too many expected events");
          end
          expect_error[a[1:0]][expect_count[a[1:0]]] = b;
          expect_pos[a[1:0]][expect_count[a[1:0]]] = c[7:0];
          expect_index[a[1:0]][expect_count[a[1:0]]] = d;
          expect_count[a[1:0]]++;
        end
        OP_LOG_CHECK: log_check(int'(flags[2:0]), b, c, register, flags[6]);
        OP_CLOCK: rx_half_ns[a[1:0]] = real'(b) / 1000.0;
        OP_LOG_PEEK: log_peek();
        OP_JOIN: wait (!background_busy);
        OP_OFFERED: regs[register[5:0]] = 64'(offered_in_reset[a[1:0]]);
        OP_LABEL: label = a;
        OP_WAIT_RX: wait (rst_rx_n[a[1:0] - 2'd1] == b[0]);
        OP_MARK: begin
          if (!flags[7]) begin
            regs[register[5:0]] = '0;
          end
          regs[register[5:0]] = regs[register[5:0]] + 64'(play_left[a[1:0]]);
        end
        OP_RX_RESET_AT: begin
          int edges;
          // Wait for the pclk edge that follows a clk_core edge by less than a third of the core period, so that
          // every such edge has one phase against clk_core, and assert rst_rxN_n b ps after it for c ns. The next
          // transfer starts on the pclk edge after this one, so that stepping b steps the reset against the
          // transfer's clk_core cycles.
          edges = 0;
          do begin
            @(posedge pclk);
            edges++;
            if (edges > 64) begin
              fail("no pclk edge close after a clk_core edge");
            end
          end while ($realtime - last_core_edge_ns >= core_half_ns * 2.0 / 3.0);
          fork
            begin
              automatic int lane = int'(a[2:0]) - 1;
              automatic logic [31:0] after_ps = b;
              automatic logic [31:0] hold_ns = c;
              #(real'(after_ps) / 1000.0);
              script_reset[lane] = 1'b1;
              #(real'(hold_ns));
              script_reset[lane] = 1'b0;
            end
          join_none
        end
        OP_PHASE: begin
          logic [3:0] lanes;
          // The lanes in a[3:0] stop low, and all rise again on their offsets after one clk_core edge: lane N
          // after {c, b}[16N+15:16N] ps. Each lane's next play then starts one period after that edge plus its
          // offset, so the script knows every word's phase against clk_core and the other lanes. Offsets must lie
          // within 9.9 ns of each other.
          lanes = a[3:0];
          for (int n = 0; n < 4; n++) begin
            phase_after_ns[n] = real'(n < 2 ? b[16 * n +: 16] : c[16 * (n - 2) +: 16]) / 1000.0;
          end
          if (play_left[0] != 0 || play_left[1] != 0 || play_left[2] != 0 || play_left[3] != 0) begin
            fail("lane phases moved during a play");
          end
          phase_hold = lanes;
          wait ((phase_held & lanes) == lanes);

          // a whole low half period for every held lane
          #(rx_half_ns[0] + rx_half_ns[1] + rx_half_ns[2] + rx_half_ns[3]);
          @(posedge clk_core);
          phase_hold = '0;
          wait ((phase_held & lanes) == '0);

          // clear of the edges just placed, so that each lane's play starts on its next edge
          #0.1;
        end
        OP_CUT: begin
          bit error;
          bit aborted;
          // presetn asserts c pclk cycles before the previous transfer's completion, or just before the first
          // access edge when c is 0, and stays low for d cycles
          cut_waits = c == 0 ? 0 : last_waits - int'(c);
          if (c != 0 && cut_waits < 1) begin
            fail($sformatf("previous transfer had %0d wait states, too few to cut one %0d before the end",
                           last_waits, c));
          end
          apb(1'b1, a[11:0], b, value, error, aborted);
          cut_waits = -1;
          if (!aborted) begin
            fail($sformatf("write at 0x%03h completed before presetn", a[11:0]));
          end
          repeat (int'(d)) @(posedge pclk);
          presetn = 1'b1;
        end
        default: fail($sformatf("unknown script operation %h", op));
      endcase
    end
    if (!finished) begin
      fail("script has no end");
    end
    $display("checks: %0d exact, %0d bounds", exact_checks, bound_checks);
    $display("BENCH PASS");
    $finish;
  endtask

  // run
  initial begin
    logic [31:0] info;
    string prefix;
    string cases;
    rst_core_n = 1'b0;
    presetn = 1'b0;
    script_reset = '1;
    stream_reset = '0;
    rx_valid = '0;
    for (int n = 0; n < 4; n++) begin
      rx_data[n] = '0;
      play_index[n] = 0;
      play_left[n] = 0;
      loop_length[n] = 0;
      loop_passes[n] = 0;
      offered_in_reset[n] = 0;
      expect_count[n] = 0;
    end
    for (int n = 0; n < 64; n++) begin
      regs[n] = '0;
    end
    for (int n = 0; n < SCRIPT_DEPTH; n++) begin
      script[n] = '1;
    end
    for (int n = 0; n < STREAM_DEPTH; n++) begin
      stream0[n] = UNLOADED;
      stream1[n] = UNLOADED;
      stream2[n] = UNLOADED;
      stream3[n] = UNLOADED;
    end
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
    tx_state = 64'h9E37_79B9_7F4A_7C15;
    tx_in = '0;
    tx_sent = '0;
    tx_checking = 1'b0;
    background_busy = 1'b0;
    last_waits = 0;
    last_end_ns = 0.0;
    cut_waits = -1;
    snapshot_count = 0;
    exact_checks = 0;
    bound_checks = 0;
    step = 0;
    label = 0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "none";
      fail("no +test=NAME given");
    end

    // resets released in each domain's own time
    #103.1;
    script_reset = '0;
    #11.3;
    rst_core_n = 1'b1;
    #7.7;
    presetn = 1'b1;
    repeat (8) @(posedge pclk);

    rotations = 0;
    for (int n = 0; n < 4; n++) begin
      read_value(12'h20C + 12'(n * 'h80), info);
      if (n == 0) begin
        rotations = info;
      end else if (info != rotations) begin
        fail($sformatf("LANE_INFO of lane %0d is %0d, lane 0 has %0d", n, info, rotations));
      end
    end
    $display("FIGURE rotations %0d", rotations);
    if (rotations != 8 && rotations != 16 && rotations != 32) begin
      fail($sformatf("ROTATIONS %0d is not 8, 16 or 32", rotations));
    end
    read_value(12'h000, info);
    if (info != ID_VALUE) begin
      fail($sformatf("ID 0x%h", info));
    end

    // a copy of the project is run from the root, with its own cases
    if (!$value$plusargs("cases=%s", cases)) begin
      cases = "tests/cases";
    end
    prefix = {cases, "/", test_name};
    $readmemh($sformatf("%s.r%0d.hex", prefix, rotations), script);
    $readmemh({prefix, ".lane0.hex"}, stream0);
    $readmemh({prefix, ".lane1.hex"}, stream1);
    $readmemh({prefix, ".lane2.hex"}, stream2);
    $readmemh({prefix, ".lane3.hex"}, stream3);
    if (script[0] === '1) begin
      fail($sformatf("no script in %s.r%0d.hex", prefix, rotations));
    end
    run_script();
  end

  initial begin
    #(WATCHDOG_NS);
    fail("watchdog");
  end

endmodule
