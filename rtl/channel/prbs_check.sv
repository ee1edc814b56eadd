module prbs_check (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        active,
  input  logic [1:0]  polynomial,
  input  logic        restart,
  input  logic        lose,
  input  logic        valid,
  input  logic [31:0] word,
  output logic        counted_kept,
  output logic [31:0] mismatch,
  output logic [31:0] expected,
  output logic [7:0]  position,
  output logic        search_kept,
  output logic        search_lost,
  output logic        declared_kept,
  output logic        declared_lost,
  output logic        locked
);

  localparam logic [1:0] SEED = 2'd0;
  localparam logic [1:0] CONFIRM = 2'd1;
  localparam logic [1:0] LOCKED = 2'd2;

  logic [1:0]  state;
  logic [1:0]  state_kept;
  logic [1:0]  state_seed;
  logic [1:0]  state_next;
  logic [1:0]  confirmed_next;
  logic [7:0]  count_next;
  logic        locked_now;
  logic [1:0]  confirmed;
  logic [31:0] previous;
  logic [7:0]  count;
  logic [31:0] prediction;
  logic        seed_ok;
  logic        agrees;

  // the serial recurrence b[n] = b[n-short] ^ b[n-long], 32 bits ahead
  function automatic logic [31:0] next_word(input logic [31:0] last, input int short_tap, input int long_tap);
    logic [63:0] stream;
    stream = {32'd0, last};
    for (int j = 32; j < 64; j++) begin
      stream[j] = stream[j-short_tap] ^ stream[j-long_tap];
    end
    return stream[63:32];
  endfunction

  always_comb begin
    case (polynomial)
      2'd0: prediction = next_word(previous, 6, 7);
      2'd1: prediction = next_word(previous, 14, 15);
      2'd2: prediction = next_word(previous, 18, 23);
      default: prediction = next_word(previous, 28, 31);
    endcase
  end

  // a seed whose last n bits are zero would predict zero forever
  always_comb begin
    case (polynomial)
      2'd0: seed_ok = |word[31:25];
      2'd1: seed_ok = |word[31:17];
      2'd2: seed_ok = |word[31:9];
      default: seed_ok = |word[31:1];
    endcase
  end

  // a loss of lock found on the word before arrives late, so the next state is worked out as if lock
  // were kept and as for a new seed, and the loss picks between the two at the flops. the word's own
  // results are given for both cases and chosen where they are registered
  assign state_kept = (restart | ~active) ? SEED : state;
  assign locked_now = (state_kept == LOCKED) & ~lose;
  assign agrees = word == prediction;
  assign counted_kept = valid & (state_kept == LOCKED);
  assign mismatch = word ^ prediction;
  assign expected = prediction;
  assign position = count;
  assign search_lost = valid & active;
  assign search_kept = search_lost & (state_kept != LOCKED);
  assign declared_lost = 1'b0;
  assign declared_kept = valid & (state_kept == CONFIRM) & agrees & (confirmed == 2'd3);
  assign locked = state == LOCKED;

  assign state_seed = seed_ok ? CONFIRM : SEED;

  always_comb begin
    state_next = state_kept;
    confirmed_next = confirmed;
    count_next = count;
    if (valid && active) begin
      case (state_kept)
        LOCKED: begin
          count_next = count + 8'd1;
        end
        CONFIRM: begin
          if (agrees) begin
            confirmed_next = confirmed + 2'd1;
            if (confirmed == 2'd3) begin
              state_next = LOCKED;
              count_next = 8'd0;
            end
          end else begin
            confirmed_next = 2'd0;
            state_next = state_seed;
          end
        end
        default: begin
          confirmed_next = 2'd0;
          state_next = state_seed;
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= SEED;
      confirmed <= 2'd0;
      count <= 8'd0;
    end else if (lose) begin
      state <= (valid && active) ? state_seed : SEED;
      confirmed <= (valid && active) ? 2'd0 : confirmed;
    end else begin
      state <= state_next;
      confirmed <= confirmed_next;
      count <= count_next;
    end
  end

  // locked: run on from own prediction; searching: take the received word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous <= 32'd0;
    end else if (valid) begin
      previous <= locked_now ? prediction : word;
    end
  end

endmodule
