module event_log (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             enable,
  input  logic             clear,
  input  logic [3:0]       ev_valid,
  input  logic [3:0]       ev_locked,
  input  logic [3:0][31:0] ev_err,
  input  logic [3:0][7:0]  ev_pos,
  input  logic [21:0]      timestamp,
  input  logic             read,
  input  logic [8:0]       read_addr,
  output logic             read_done,
  output logic [31:0]      read_data,
  output logic [8:0]       count,
  output logic [31:0]      lost,
  output logic             busy
);

  logic [3:0][61:0] move_entries;
  logic [3:0][1:0]  write_ptr;
  logic [3:0][1:0]  read_ptr;
  logic [3:0][2:0]  fill;
  logic [1:0]       last_grant;

  logic [3:0]       event_in;
  logic [3:0]       not_empty;
  logic [3:0]       pop;
  logic [3:0]       stored;
  logic             grant_valid;
  logic [1:0]       grant;
  logic             move_valid;
  logic [1:0]       move_lane;
  logic [3:0][3:0]  move_select;
  logic [7:0]       move_addr;
  logic [61:0]      move_entry;
  logic             record_valid;
  logic [7:0]       record_addr;
  logic [31:0]      record_lo;
  logic [31:0]      record_hi;
  logic             log_full;
  logic [2:0]       lost_now;
  logic [2:0]       lost_pending;
  logic [32:0]      lost_sum;

  logic             write_en;
  logic [7:0]       write_addr;
  logic [31:0]      write_lo;
  logic [31:0]      write_hi;

  logic             read_pending;
  logic             read_blocked;
  logic             read_wait;
  logic             read_issue;
  logic             read_hi;
  logic [31:0]      dout_lo;
  logic [31:0]      dout_hi;
  logic [31:0]      capture_lo;
  logic [31:0]      capture_hi;

  assign log_full = count[8];

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      event_in[n]  = enable && ev_valid[n] && ev_locked[n] && (ev_err[n] != 32'd0);
      not_empty[n] = fill[n] != 3'd0;
    end
  end

  // round-robin arbiter, starting after the last grant
  always_comb begin
    grant_valid = 1'b0;
    grant       = last_grant;
    for (int k = 1; k <= 4; k++) begin
      if (!grant_valid && not_empty[2'(last_grant + 2'(k))]) begin
        grant_valid = 1'b1;
        grant       = 2'(last_grant + 2'(k));
      end
    end
    grant_valid = grant_valid && !clear;
  end

  always_comb begin
    pop      = '0;
    stored   = '0;
    lost_now = '0;
    if (grant_valid) begin
      pop[grant] = 1'b1;
    end
    if (grant_valid && log_full) begin
      lost_now = lost_now + 3'd1;
    end
    for (int n = 0; n < 4; n++) begin
      if (event_in[n]) begin
        if (fill[n] == 3'd4) begin
          lost_now = lost_now + 3'd1;
        end else begin
          stored[n] = 1'b1;
        end
      end
    end
  end

  // losses are added a cycle later, so the arbiter does not feed the 32-bit adder
  assign lost_sum = {1'b0, lost} + {30'd0, lost_pending};

  // event queues and log state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr    <= '0;
      read_ptr     <= '0;
      fill         <= '0;
      last_grant   <= '0;
      count        <= '0;
      lost         <= '0;
      lost_pending <= '0;
      write_en     <= 1'b0;
    end else begin
      lost_pending <= clear ? 3'd0 : lost_now;
      write_en     <= record_valid && !clear;
      if (clear) begin
        write_ptr <= '0;
        read_ptr  <= '0;
        fill      <= '0;
        count     <= '0;
        lost      <= '0;
      end else begin
        for (int n = 0; n < 4; n++) begin
          if (stored[n]) begin
            write_ptr[n] <= write_ptr[n] + 2'd1;
          end
          if (pop[n]) begin
            read_ptr[n] <= read_ptr[n] + 2'd1;
          end
          fill[n] <= fill[n] + {2'd0, stored[n]} - {2'd0, pop[n]};
        end
        if (grant_valid) begin
          last_grant <= grant;
        end
        if (grant_valid && !log_full) begin
          count <= count + 9'd1;
        end
        lost <= lost_sum[32] ? '1 : lost_sum[31:0];
      end
    end
  end

  // queue entry: pos, timestamp, error vector
  // every word of the lane is written into the free slot at write_ptr, and only an event moves the
  // pointer, which keeps the error vector test off the write enables. a clear resets the pointers, so
  // an entry written in that cycle is dropped
  for (genvar n = 0; n < 4; n++) begin : g_queue
    logic [61:0] entry [4];

    always_ff @(posedge clk) begin
      if (ev_valid[n] && fill[n] != 3'd4) begin
        entry[write_ptr[n]] <= {ev_pos[n], timestamp, ev_err[n]};
      end
    end

    always_comb begin
      move_entries[n] = '0;
      for (int s = 0; s < 4; s++) begin
        move_entries[n] = move_entries[n] | (entry[s] & {62{move_select[n][s]}});
      end
    end
  end

  // the granted entry is read on the edge after the pop, through a one-hot select of lane and slot.
  // the freed slot cannot be written before that edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      move_valid  <= 1'b0;
      move_lane   <= '0;
      move_select <= '0;
      move_addr   <= '0;
    end else begin
      move_valid  <= grant_valid && !log_full;
      move_lane   <= grant;
      move_select <= '0;
      if (grant_valid && !log_full) begin
        move_select[grant][read_ptr[grant]] <= 1'b1;
      end
      move_addr <= count[7:0];
    end
  end

  assign move_entry = move_entries[0] | move_entries[1] | move_entries[2] | move_entries[3];

  // the record is registered by the queues and again at the macro pins, so the wire between them
  // carries no logic
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
      record_addr  <= '0;
      record_lo    <= '0;
      record_hi    <= '0;
      write_addr   <= '0;
      write_lo     <= '0;
      write_hi     <= '0;
    end else begin
      record_valid <= move_valid && !clear;
      record_addr  <= move_addr;
      record_lo    <= move_entry[31:0];
      record_hi    <= {move_lane, move_entry[61:32]};
      write_addr   <= record_addr;
      write_lo     <= record_lo;
      write_hi     <= record_hi;
    end
  end

  // host read, held for one cycle when it meets the write of the same record
  // read_addr holds for the whole transfer, so the compare with the next write is registered a cycle
  // ahead of the read
  assign read_hi    = read_addr[0];
  assign read_issue = read_pending && !read_blocked;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_blocked <= 1'b0;
      read_wait    <= 1'b0;
      read_done    <= 1'b0;
    end else begin
      read_pending <= read || (read_pending && !read_issue);
      read_blocked <= record_valid && !clear && record_addr == read_addr[8:1];
      read_wait    <= read_issue;
      read_done    <= read_wait;
    end
  end

  agnel_sram_2p u_log_lo_ram (
    .clk        (clk),
    .write_en   (write_en),
    .write_addr (write_addr),
    .write_data (write_lo),
    .read_en    (read_issue && !read_hi),
    .read_addr  (read_addr[8:1]),
    .read_data  (dout_lo)
  );

  agnel_sram_2p u_log_hi_ram (
    .clk        (clk),
    .write_en   (write_en),
    .write_addr (write_addr),
    .write_data (write_hi),
    .read_en    (read_issue && read_hi),
    .read_addr  (read_addr[8:1]),
    .read_data  (dout_hi)
  );

  // read data is captured at the macro pins on every edge, the macro holds it between reads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_lo <= '0;
      capture_hi <= '0;
    end else begin
      capture_lo <= dout_lo;
      capture_hi <= dout_hi;
    end
  end

  assign read_data = read_hi ? capture_hi : capture_lo;
  assign busy      = (not_empty != 4'd0) || (lost_pending != 3'd0) || move_valid || record_valid || write_en || read_pending || read_wait
                     || read_done;

endmodule
