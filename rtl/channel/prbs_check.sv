module prbs_check (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        active,
  input  logic [1:0]  polynomial,
  input  logic        restart,
  input  logic        lose,
  input  logic        valid,
  input  logic [31:0] word,
  output logic        counted,
  output logic [31:0] mismatch,
  output logic [31:0] expected,
  output logic [7:0]  position,
  output logic        search_word,
  output logic        lock_declared,
  output logic        locked
);

  localparam logic [1:0] SEED = 2'd0;
  localparam logic [1:0] CONFIRM = 2'd1;
  localparam logic [1:0] LOCKED = 2'd2;

  logic [1:0]  state;
  logic [1:0]  state_now;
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

  assign state_now = (restart | lose | ~active) ? SEED : state;
  assign agrees = word == prediction;
  assign counted = valid & (state_now == LOCKED);
  assign mismatch = word ^ prediction;
  assign expected = prediction;
  assign position = count;
  assign search_word = valid & active & (state_now != LOCKED);
  assign lock_declared = valid & (state_now == CONFIRM) & agrees & (confirmed == 2'd3);
  assign locked = state == LOCKED;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= SEED;
      confirmed <= 2'd0;
      count <= 8'd0;
    end else if (valid && active) begin
      case (state_now)
        LOCKED: begin
          count <= count + 8'd1;
        end
        CONFIRM: begin
          if (agrees) begin
            confirmed <= confirmed + 2'd1;
            if (confirmed == 2'd3) begin
              state <= LOCKED;
              count <= 8'd0;
            end else begin
              state <= CONFIRM;
            end
          end else begin
            confirmed <= 2'd0;
            state <= seed_ok ? CONFIRM : SEED;
          end
        end
        default: begin
          confirmed <= 2'd0;
          state <= seed_ok ? CONFIRM : SEED;
        end
      endcase
    end else begin
      state <= state_now;
    end
  end

  // locked: run on from own prediction; searching: take the received word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous <= 32'd0;
    end else if (valid) begin
      previous <= (state_now == LOCKED) ? prediction : word;
    end
  end

endmodule
