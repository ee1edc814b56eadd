module burst_track (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        valid,
  input  logic        counted,
  input  logic [31:0] error,
  output logic        busy,
  output logic [31:0] bursts,
  output logic [31:0] burst_max
);

  // word shape, then longest run, then the cross-word state

  logic        shape_valid;
  logic        shape_counted;
  logic        shape_all_ones;
  logic [5:0]  shape_lead;
  logic [5:0]  shape_trail;
  logic [4:0]  shape_inner;
  logic [31:0] shape_error;
  logic [31:0] shape_positions;
  logic [1:0]  shape_length;
  logic        run_valid;
  logic        run_counted;
  logic        run_all_ones;
  logic [5:0]  run_lead;
  logic [5:0]  run_trail;
  logic [4:0]  run_inner;
  logic [5:0]  run_longest;
  logic [31:0] open_run;
  logic [5:0]  lead;
  logic [5:0]  trail;
  logic [29:0] starts;
  logic [4:0]  start_count;
  logic [31:0] positions_high;
  logic [1:0]  length_high;
  logic [31:0] positions_low;
  logic [4:0]  length_low;
  logic [32:0] ended_sum;
  logic [31:0] ended;
  logic [31:0] candidate;
  logic [32:0] bursts_sum;

  function automatic logic [4:0] count_ones(input logic [29:0] bits);
    logic [2:0] quad [8];
    logic [3:0] octet [4];
    logic [32:0] padded;
    padded = {3'd0, bits};
    for (int i = 0; i < 8; i++) begin
      quad[i] = 3'(padded[4*i]) + 3'(padded[4*i+1]) + 3'(padded[4*i+2]) + 3'(padded[4*i+3]);
    end
    for (int i = 0; i < 4; i++) begin
      octet[i] = 4'(quad[2*i]) + 4'(quad[2*i+1]);
    end
    return 5'(octet[0]) + 5'(octet[1]) + 5'(octet[2]) + 5'(octet[3]);
  endfunction

  // runs of errored bits at both ends
  always_comb begin
    lead = 6'd32;
    for (int i = 31; i >= 0; i--) begin
      if (!error[i]) begin
        lead = 6'(i);
      end
    end
    trail = 6'd32;
    for (int i = 0; i < 32; i++) begin
      if (!error[i]) begin
        trail = 6'(31 - i);
      end
    end
  end

  // runs of two or more that start inside the word
  for (genvar j = 1; j <= 30; j++) begin : g_start
    assign starts[j-1] = ~error[j-1] & error[j] & error[j+1];
  end

  assign start_count = count_ones(starts);

  // longest run by binary search on the length, upper two bits here
  always_comb begin
    logic [31:0] ones16;
    logic [31:0] ones8;
    logic [31:0] probe;
    ones16 = error;
    for (int span = 1; span < 16; span = span * 2) begin
      ones16 = ones16 & (ones16 >> span);
    end
    ones8 = error;
    for (int span = 1; span < 8; span = span * 2) begin
      ones8 = ones8 & (ones8 >> span);
    end
    positions_high = '1;
    length_high = 2'd0;
    if (|ones16) begin
      positions_high = ones16;
      length_high = 2'd2;
    end
    probe = positions_high & (ones8 >> (5'(length_high) << 3));
    if (|probe) begin
      positions_high = probe;
      length_high = length_high + 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shape_valid <= 1'b0;
      shape_counted <= 1'b0;
      shape_all_ones <= 1'b0;
      shape_lead <= 6'd0;
      shape_trail <= 6'd0;
      shape_inner <= 5'd0;
      shape_length <= 2'd0;
    end else begin
      shape_valid <= valid;
      if (valid) begin
        shape_counted <= counted;
        shape_all_ones <= &error;
        shape_lead <= lead;
        shape_trail <= trail;
        // a run reaching bit 31 stays open and is counted when it ends
        shape_inner <= start_count - 5'((trail >= 6'd2) && !(&error));
        shape_length <= length_high;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (valid) begin
      shape_error <= error;
      shape_positions <= positions_high;
    end
  end

  // lower three bits of the longest run
  always_comb begin
    logic [31:0] ones [3];
    logic [31:0] probe;
    ones[0] = shape_error;
    ones[1] = shape_error & (shape_error >> 1);
    ones[2] = ones[1] & (ones[1] >> 2);
    positions_low = shape_positions;
    length_low = {shape_length, 3'd0};
    for (int step = 2; step >= 0; step--) begin
      probe = positions_low & (ones[step] >> length_low);
      if (|probe) begin
        positions_low = probe;
        length_low = length_low + 5'(1 << step);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_valid <= 1'b0;
      run_counted <= 1'b0;
      run_all_ones <= 1'b0;
      run_lead <= 6'd0;
      run_trail <= 6'd0;
      run_inner <= 5'd0;
      run_longest <= 6'd0;
    end else begin
      run_valid <= shape_valid;
      if (shape_valid) begin
        run_counted <= shape_counted;
        run_all_ones <= shape_all_ones;
        run_lead <= shape_lead;
        run_trail <= shape_trail;
        run_inner <= shape_inner;
        run_longest <= shape_all_ones ? 6'd32 : {1'b0, length_low};
      end
    end
  end

  // runs continue across words and idle cycles
  assign ended_sum = {1'b0, open_run} + {27'd0, run_lead};
  assign ended = ended_sum[32] ? '1 : ended_sum[31:0];
  assign candidate = (ended > {26'd0, run_longest}) ? ended : {26'd0, run_longest};
  assign bursts_sum = {1'b0, bursts} + {28'd0, run_inner} + {32'd0, ended >= 32'd2};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_run <= 32'd0;
      bursts <= 32'd0;
      burst_max <= 32'd0;
    end else begin
      if (run_valid) begin
        if (!run_counted) begin
          open_run <= 32'd0;
        end else if (run_all_ones) begin
          open_run <= ended;
        end else begin
          open_run <= {26'd0, run_trail};
        end
      end
      if (clear) begin
        bursts <= 32'd0;
        burst_max <= 32'd0;
      end else if (run_valid && run_counted) begin
        if (!run_all_ones) begin
          bursts <= bursts_sum[32] ? '1 : bursts_sum[31:0];
        end
        if (candidate > burst_max) begin
          burst_max <= candidate;
        end
      end
    end
  end

  assign busy = shape_valid;

endmodule
