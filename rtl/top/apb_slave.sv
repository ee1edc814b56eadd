module apb_slave (
  input  logic        pclk,
  input  logic        apb_rst_n,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  input  logic        clk_core,
  input  logic        clk_reg,
  input  logic        core_rst_n,
  output logic        reg_wake,
  output logic        host_req,
  output logic        host_write,
  output logic [9:0]  host_addr,
  output logic [31:0] host_wdata,
  input  logic        host_done,
  input  logic        host_err,
  input  logic [31:0] host_rdata
);

  typedef enum logic [2:0] {
    IDLE,
    WAIT,
    REFUSE,
    FAIL,
    DONE
  } apb_state_t;

  apb_state_t  state;
  logic        req_toggle;
  logic        hold_write;
  logic [9:0]  hold_addr;
  logic [31:0] hold_wdata;
  logic        ack_pclk;
  logic        core_run_pclk;
  logic [4:0]  apb_settle;
  logic        apb_ready;
  logic        issue;

  logic        req_early;
  logic        req_late;
  logic        apb_run_early;
  logic        apb_run_late;
  logic        apb_run_core;
  logic [4:0]  core_settle;
  logic        core_adopt;
  logic        core_ready;
  logic        req_seen;
  logic        busy;
  logic        ack_toggle;
  logic        take;

  // pclk side
  agnel_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_core_run_sync (
    .clk      (pclk),
    .rst_n    (apb_rst_n),
    .async_in (core_ready),
    .sync_out (core_run_pclk)
  );

  // one stage more than u_core_run_sync, so a core reset is seen no later than the ack change it causes
  agnel_sync #(
    .WIDTH  (1),
    .STAGES (3)
  ) u_ack_sync (
    .clk      (pclk),
    .rst_n    (apb_rst_n),
    .async_in (ack_toggle),
    .sync_out (ack_pclk)
  );

  // after presetn, req_toggle takes the core's ack once u_ack_sync has refilled (fourth edge), and the
  // slave opens an edge later, so the core never sees the toggle's reset value as a request
  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      apb_settle <= '0;
    end else begin
      apb_settle <= {apb_settle[3:0], 1'b1};
    end
  end

  assign apb_ready = apb_settle[4];

  // a new request waits until the last one has been answered, even if that answer came after a failure
  assign issue = state == IDLE && psel && apb_ready && core_run_pclk && ack_pclk == req_toggle;

  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      state      <= IDLE;
      req_toggle <= 1'b0;
      pready     <= 1'b0;
      pslverr    <= 1'b0;
      prdata     <= '0;
    end else begin
      case (state)
        // penable is not checked, so a setup phase that fell in the reset is taken in its access phase
        IDLE: begin
          if (issue) begin
            req_toggle <= !req_toggle;
            state      <= WAIT;
          end else if (psel && apb_ready && !core_run_pclk) begin
            state <= REFUSE;
          end
        end
        // pready rises no earlier than the third edge after the setup phase, so a failed transfer
        // shows a wait state whether the master samples before or after that edge's updates
        REFUSE: begin
          state <= FAIL;
        end
        FAIL: begin
          pready  <= 1'b1;
          pslverr <= 1'b1;
          state   <= DONE;
        end
        WAIT: begin
          if (!core_run_pclk) begin
            state <= FAIL;
          end else if (ack_pclk == req_toggle) begin
            pready  <= 1'b1;
            pslverr <= host_err;
            prdata  <= host_rdata;
            state   <= DONE;
          end
        end
        default: begin
          pready  <= 1'b0;
          pslverr <= 1'b0;
          prdata  <= '0;
          state   <= IDLE;
        end
      endcase

      if (apb_settle[2] && !apb_settle[3]) begin
        req_toggle <= ack_pclk;
      end
    end
  end

  // no reset: a transfer already passed to clk_core when presetn asserts is carried out as issued, and the
  // core reads these only after a request toggle, which is issued on the edge that writes them
  always_ff @(posedge pclk) begin
    if (issue) begin
      hold_write <= pwrite;
      hold_addr  <= paddr[11:2];
      hold_wdata <= pwdata;
    end
  end

  // clk_core side
  agnel_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_apb_run_sync (
    .clk      (clk_core),
    .rst_n    (core_rst_n),
    .async_in (apb_ready),
    .sync_out (apb_run_early)
  );

  agnel_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_req_sync (
    .clk      (clk_core),
    .rst_n    (core_rst_n),
    .async_in (req_toggle),
    .sync_out (req_early)
  );

  // third request stage, ungated, so the second stage can wake the register region a cycle ahead.
  // the APB side counts as running after three samples of apb_ready, so the toggle it took over on its
  // release has reached req_late, and as stopped after two, before its reset value reaches req_late
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      req_late     <= 1'b0;
      apb_run_late <= 1'b0;
    end else begin
      req_late     <= req_early;
      apb_run_late <= apb_run_early;
    end
  end

  assign apb_run_core = apb_run_early && apb_run_late;

  // after rst_core_n, req_seen and ack_toggle take the request toggle once u_req_sync and req_late have
  // refilled (fourth edge), so a toggle left by a stopped pclk is not replayed, and core_ready opens the
  // pclk side an edge later
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_settle <= '0;
    end else begin
      core_settle <= {core_settle[3:0], 1'b1};
    end
  end

  assign core_adopt = core_settle[2] && !core_settle[3];
  assign core_ready = core_settle[4];

  assign reg_wake = (apb_run_core && req_early != req_seen) || busy || !core_ready;
  assign take = core_ready && apb_run_core && !busy && (req_late != req_seen);

  // while the APB side is in reset the answer to a transfer under way is withheld and req_seen returns to
  // the last answer, which is what that side takes over on its release
  always_ff @(posedge clk_reg or negedge core_rst_n) begin
    if (!core_rst_n) begin
      req_seen   <= 1'b0;
      busy       <= 1'b0;
      ack_toggle <= 1'b0;
      host_req   <= 1'b0;
    end else begin
      host_req <= take;
      if (take) begin
        req_seen <= req_late;
        busy     <= 1'b1;
      end else if (host_done) begin
        busy <= 1'b0;
        if (apb_run_core) begin
          ack_toggle <= req_seen;
        end
      end
      if (!apb_run_core) begin
        req_seen <= ack_toggle;
      end
      if (core_adopt) begin
        req_seen   <= req_late;
        ack_toggle <= req_late;
      end
    end
  end

  always_ff @(posedge clk_reg or negedge core_rst_n) begin
    if (!core_rst_n) begin
      host_write <= 1'b0;
      host_addr  <= '0;
      host_wdata <= '0;
    end else if (take) begin
      host_write <= hold_write;
      host_addr  <= hold_addr;
      host_wdata <= hold_wdata;
    end
  end

endmodule
