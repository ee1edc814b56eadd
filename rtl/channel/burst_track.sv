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

  // word shape, longest run over three stages, cross-word run, then the two counters.
  // a clear travels down the stages with the words, so that it cuts both counters at the same word

  logic        shape_valid;
  logic        shape_counted;
  logic        shape_clear;
  logic        shape_all_ones;
  logic [5:0]  shape_lead;
  logic [5:0]  shape_trail;
  logic [4:0]  shape_inner;
  logic [31:0] shape_error;
  logic [31:0] shape_positions;
  logic [1:0]  shape_length;
  logic        search_valid;
  logic        search_counted;
  logic        search_clear;
  logic        search_all_ones;
  logic [5:0]  search_lead;
  logic [5:0]  search_trail;
  logic [4:0]  search_inner;
  logic [31:0] search_error;
  logic [31:0] search_positions;
  logic [2:0]  search_length;
  logic        run_valid;
  logic        run_counted;
  logic        run_clear;
  logic        run_all_ones;
  logic [4:0]  run_inner;
  logic [5:0]  run_longest;
  logic [31:0] run_ended;
  logic        max_valid;
  logic        max_clear;
  logic [31:0] max_candidate;
  logic [31:0] open_run;
  logic [5:0]  lead;
  logic [5:0]  trail;
  logic [29:0] starts;
  logic [4:0]  start_count;
  logic [31:0] positions_high;
  logic [1:0]  length_high;
  logic [31:0] positions_middle;
  logic [2:0]  length_middle;
  logic [4:0]  length_low;
  logic [32:0] ended_sum;
  logic [31:0] ended;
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
      shape_clear <= 1'b0;
      shape_all_ones <= 1'b0;
      shape_lead <= 6'd0;
      shape_trail <= 6'd0;
      shape_inner <= 5'd0;
      shape_length <= 2'd0;
    end else begin
      shape_valid <= valid;
      shape_clear <= clear;
      if (valid) begin
        // the word met by a clear is not counted
        shape_counted <= counted & ~clear;
        shape_all_ones <= &error;
        shape_lead <= lead;
        shape_trail <= trail;
        // a run reaching bit 31 stays open and is counted when it ends
        shape_inner <= start_count - 5'((trail >= 6'd2) && !(&error));
        shape_length <= length_high;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shape_error <= 32'd0;
      shape_positions <= 32'd0;
    end else if (valid) begin
      shape_error <= error;
      shape_positions <= positions_high;
    end
  end

  // next bit of the longest run
  always_comb begin
    logic [31:0] pairs;
    logic [31:0] quads;
    logic [31:0] probe;
    pairs = shape_error & (shape_error >> 1);
    quads = pairs & (pairs >> 2);
    probe = shape_positions & (quads >> {shape_length, 3'd0});
    if (|probe) begin
      positions_middle = probe;
      length_middle = {shape_length, 1'b1};
    end else begin
      positions_middle = shape_positions;
      length_middle = {shape_length, 1'b0};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_valid <= 1'b0;
      search_counted <= 1'b0;
      search_clear <= 1'b0;
      search_all_ones <= 1'b0;
      search_lead <= 6'd0;
      search_trail <= 6'd0;
      search_inner <= 5'd0;
      search_length <= 3'd0;
    end else begin
      search_valid <= shape_valid;
      search_clear <= shape_clear;
      if (shape_valid) begin
        search_counted <= shape_counted;
        search_all_ones <= shape_all_ones;
        search_lead <= shape_lead;
        search_trail <= shape_trail;
        search_inner <= shape_inner;
        search_length <= length_middle;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_error <= 32'd0;
      search_positions <= 32'd0;
    end else if (shape_valid) begin
      search_error <= shape_error;
      search_positions <= positions_middle;
    end
  end

  // last two bits of the longest run, from three probes side by side: runs one, two and three bits longer
  always_comb begin
    logic [31:0] pairs;
    logic [31:0] triples;
    logic [4:0]  shift;
    logic        longer_by_one;
    logic        longer_by_two;
    logic        longer_by_three;
    pairs = search_error & (search_error >> 1);
    triples = pairs & (search_error >> 2);
    shift = {search_length, 2'd0};
    longer_by_one = |(search_positions & (search_error >> shift));
    longer_by_two = |(search_positions & (pairs >> shift));
    longer_by_three = |(search_positions & (triples >> shift));
    length_low = {search_length, longer_by_two, longer_by_three | (longer_by_one & ~longer_by_two)};
  end

  // runs continue across words and idle cycles
  assign ended_sum = {1'b0, open_run} + {27'd0, search_lead};
  assign ended = ended_sum[32] ? '1 : ended_sum[31:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_run <= 32'd0;
      run_valid <= 1'b0;
      run_counted <= 1'b0;
      run_clear <= 1'b0;
      run_all_ones <= 1'b0;
      run_inner <= 5'd0;
      run_longest <= 6'd0;
      run_ended <= 32'd0;
    end else begin
      run_valid <= search_valid;
      run_clear <= search_clear;
      // a clear discards the open run with the word that meets it, and also where no word is beside it
      if (search_clear) begin
        open_run <= 32'd0;
      end else if (search_valid) begin
        if (!search_counted) begin
          open_run <= 32'd0;
        end else if (search_all_ones) begin
          open_run <= ended;
        end else begin
          open_run <= {26'd0, search_trail};
        end
      end
      if (search_valid) begin
        run_counted <= search_counted;
        run_all_ones <= search_all_ones;
        run_inner <= search_inner;
        run_longest <= search_all_ones ? 6'd32 : {1'b0, length_low};
        run_ended <= ended;
      end
    end
  end

  // completed bursts, and the longest run so far one stage later
  assign bursts_sum = {1'b0, bursts} + {28'd0, run_inner} + {32'd0, run_ended >= 32'd2};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bursts <= 32'd0;
      max_valid <= 1'b0;
      max_clear <= 1'b0;
      max_candidate <= 32'd0;
      burst_max <= 32'd0;
    end else begin
      max_valid <= run_valid & run_counted;
      max_clear <= run_clear;
      if (run_valid) begin
        max_candidate <= (run_ended > {26'd0, run_longest}) ? run_ended : {26'd0, run_longest};
      end
      if (run_clear) begin
        bursts <= 32'd0;
      end else if (run_valid && run_counted && !run_all_ones) begin
        bursts <= bursts_sum[32] ? '1 : bursts_sum[31:0];
      end
      if (max_clear) begin
        burst_max <= 32'd0;
      end else if (max_valid && max_candidate > burst_max) begin
        burst_max <= max_candidate;
      end
    end
  end

  assign busy = shape_valid | shape_clear | search_valid | search_clear | run_valid | run_clear | max_valid | max_clear;

endmodule
