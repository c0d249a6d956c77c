module mou_config_sync (
  input  logic              clk_fab,
  input  logic              rst_fab_n,
  input  logic [15:0][15:0] fab_class_order,
  input  logic [15:0]       fab_class_span,
  input  logic              fab_mask_commit,
  output logic              fab_write_ready,
  output logic              fab_config_pending,
  output logic              fab_idle,
  output logic              fab_core_reset,
  output logic              fab_age_hold,
  output logic [5:0]        fab_fatal,
  output logic [4:0]        fab_error_event,

  input  logic              clk_core,
  input  logic              rst_core_n,
  input  logic              rst_error_n,
  input  logic [5:0]        core_drained,
  input  logic              core_edge_empty,
  input  logic              core_idle,
  input  logic              core_age_hold,
  input  logic [5:0]        core_fatal,
  input  logic [5:0][4:0]   core_error,
  output logic [15:0][15:0] core_class_order,
  output logic [15:0]       core_class_span,
  output logic              core_lanes_open
);

  localparam int SETTLE_CYCLES = 4;
  localparam int ERROR_SPACING = 3;

  // fabric side
  logic              request_q;
  logic              dirty_q;
  logic              free;
  logic              hold;
  logic              start;
  logic              acknowledge_seen;
  logic              core_running_seen;
  logic              core_reset_seen;
  logic              fatal_any_seen;
  logic [15:0][15:0] transmit_order_q;
  logic [15:0]       transmit_span_q;
  logic              acknowledge_q;

  mou_sync2 u_sync2_acknowledge (
    .clk (clk_fab),
    .d   (acknowledge_q),
    .q   (acknowledge_seen)
  );

  mou_sync2 u_sync2_core_reset (
    .clk (clk_fab),
    .d   (rst_core_n),
    .q   (core_running_seen)
  );

  assign core_reset_seen = ~core_running_seen;

  // While the core is in reset or stopped by a fatal error, no transfer starts and writes
  // complete at once. Their values go with the reload after the core reset.
  assign free  = ~request_q & ~acknowledge_seen;
  assign hold  = core_reset_seen | fatal_any_seen;
  assign start = rst_fab_n & free & ~hold & (dirty_q | fab_mask_commit);

  always_ff @(posedge clk_fab) begin
    if (!rst_fab_n) begin
      request_q <= 1'b0;
      dirty_q   <= 1'b1;
    end else if (core_reset_seen) begin
      request_q <= 1'b0;
      dirty_q   <= 1'b1;
    end else if (start) begin
      request_q <= 1'b1;
      dirty_q   <= 1'b0;
    end else begin
      if (acknowledge_seen) begin
        request_q <= 1'b0;
      end
      if (fab_mask_commit) begin
        dirty_q <= 1'b1;
      end
    end
  end

  // The transmit register has no reset. A fabric reset in mid-transfer must leave the
  // values that the core may still be sampling untouched.
  always_ff @(posedge clk_fab) begin
    if (start) begin
      transmit_order_q <= fab_class_order;
      transmit_span_q  <= fab_class_span;
    end
  end

  assign fab_write_ready    = free | hold;
  assign fab_config_pending = dirty_q | request_q | acknowledge_seen;
  assign fab_core_reset     = core_reset_seen;

  // status toward the fabric
  logic              idle_q;
  logic [5:0]        fatal_q;
  logic              age_hold_seen;
  logic [5:0]        fatal_seen;

  mou_sync2 u_sync2_idle (
    .clk (clk_fab),
    .d   (idle_q),
    .q   (fab_idle)
  );

  mou_sync2 u_sync2_age_hold (
    .clk (clk_fab),
    .d   (core_age_hold),
    .q   (age_hold_seen)
  );

  for (genvar s = 0; s < 6; s++) begin : g_fatal
    mou_sync2 u_sync2_fatal (
      .clk (clk_fab),
      .d   (fatal_q[s]),
      .q   (fatal_seen[s])
    );
  end

  assign fab_age_hold   = age_hold_seen;
  assign fab_fatal      = fatal_seen;
  assign fatal_any_seen = |fatal_seen;

  // error events
  logic [4:0] error_toggle_q;
  logic [4:0] error_toggle_seen;
  logic [4:0] error_toggle_delay_q;
  logic [4:0] error_toggle_last_q;

  for (genvar b = 0; b < 5; b++) begin : g_error
    mou_sync2 u_sync2_error (
      .clk (clk_fab),
      .d   (error_toggle_q[b]),
      .q   (error_toggle_seen[b])
    );
  end

  always_ff @(posedge clk_fab) begin
    error_toggle_delay_q <= error_toggle_seen;
    error_toggle_last_q  <= error_toggle_delay_q;
  end

  assign fab_error_event = error_toggle_delay_q ^ error_toggle_last_q;

  // core side
  typedef enum logic [1:0] {
    WAIT_LOW,
    READY,
    DRAIN,
    ACKNOWLEDGE
  } core_state_t;

  core_state_t       state_q;
  core_state_t       state_next;
  logic              request_seen;
  logic [2:0]        settle_q;
  logic              drained_q;
  logic              loaded_q;
  logic              apply;
  logic              open_q;
  logic [15:0][15:0] class_order_q;
  logic [15:0]       class_span_q;

  mou_sync2 u_sync2_request (
    .clk (clk_core),
    .d   (request_q),
    .q   (request_seen)
  );

  assign apply = (state_q == DRAIN) & request_seen & (settle_q == 3'(SETTLE_CYCLES)) & drained_q;

  always_comb begin
    state_next = state_q;
    case (state_q)
      WAIT_LOW: begin
        if (!request_seen) begin
          state_next = READY;
        end
      end
      READY: begin
        if (request_seen) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (!request_seen) begin
          state_next = READY;
        end else if (apply) begin
          state_next = ACKNOWLEDGE;
        end
      end
      default: begin
        if (!request_seen) begin
          state_next = READY;
        end
      end
    endcase
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      state_q       <= WAIT_LOW;
      settle_q      <= 3'd0;
      drained_q     <= 1'b0;
      fatal_q       <= 6'd0;
      loaded_q      <= 1'b0;
      acknowledge_q <= 1'b0;
      open_q        <= 1'b0;
    end else begin
      state_q   <= state_next;
      drained_q <= (&core_drained) & core_edge_empty;
      fatal_q   <= core_fatal;
      if (state_q != DRAIN) begin
        settle_q <= 3'd0;
      end else if (settle_q != 3'(SETTLE_CYCLES)) begin
        settle_q <= settle_q + 3'd1;
      end
      if (apply) begin
        loaded_q <= 1'b1;
      end
      acknowledge_q <= state_next == ACKNOWLEDGE;
      open_q <= loaded_q & ~apply & ~core_age_hold & ~(|core_fatal) & ((state_next == READY) | (state_next == ACKNOWLEDGE));
    end
  end

  // Loaded only while the synchronized request is high, so the transmit register has
  // been stable for at least two core cycles.
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      for (int c = 0; c < 16; c++) begin
        class_order_q[c] <= 16'(1) << c;
      end
      class_span_q <= 16'd0;
    end else if (apply) begin
      class_order_q <= transmit_order_q;
      class_span_q  <= transmit_span_q;
    end
  end

  assign core_class_order = class_order_q;
  assign core_class_span  = class_span_q;
  assign core_lanes_open  = open_q;

  // unit status
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      idle_q <= 1'b0;
    end else begin
      idle_q <= core_idle;
    end
  end

  // error toggles, spaced so that the fabric clock samples every level
  // These registers take the fabric reset, synchronized to clk_core, and not the core reset, so
  // that a detection made before a core reset still reaches ERROR.
  logic [4:0] error_pulse_q;
  logic [4:0] error_pending_q;
  logic [2:0] error_spacing_q;
  logic [4:0] error_any;
  logic       error_send;

  always_comb begin
    error_any = 5'd0;
    for (int s = 0; s < 6; s++) begin
      error_any = error_any | core_error[s];
    end
  end

  assign error_send = (error_spacing_q == 3'd0) & (|error_pending_q);

  always_ff @(posedge clk_core) begin
    if (!rst_error_n) begin
      error_pulse_q   <= 5'd0;
      error_pending_q <= 5'd0;
      error_toggle_q  <= 5'd0;
      error_spacing_q <= 3'd0;
    end else begin
      error_pulse_q <= error_any;
      if (error_send) begin
        error_toggle_q  <= error_toggle_q ^ error_pending_q;
        error_pending_q <= error_pulse_q;
        error_spacing_q <= 3'(ERROR_SPACING);
      end else begin
        error_pending_q <= error_pending_q | error_pulse_q;
        if (error_spacing_q != 3'd0) begin
          error_spacing_q <= error_spacing_q - 3'd1;
        end
      end
    end
  end

endmodule
