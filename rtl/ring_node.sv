module ring_node #(
  parameter int CONFIG_BITS = 0,
  parameter int STATUS_BITS = 199,
  parameter logic [CONFIG_BITS > 0 ? CONFIG_BITS-1 : 0 : 0] CONFIG_RESET = '0,
  parameter logic [CONFIG_BITS > 0 ? CONFIG_BITS-1 : 0 : 0] CONFIG_MASK = '1
) (
  input  logic                                         ring_clk,
  input  logic                                         ring_rst_n,
  input  logic                                         test_mode,
  input  logic                                         ring_shift,
  input  logic                                         ring_capture,
  input  logic                                         ring_update,
  input  logic                                         ring_si,
  output logic                                         ring_so,
  input  logic                                         core_rst_n,
  output logic                                         capture_req,
  input  logic                                         capture_ack,
  input  logic [STATUS_BITS-1:0]                       snapshot,
  output logic [CONFIG_BITS > 0 ? CONFIG_BITS-1 : 0 : 0] held_config,
  output logic                                         update_toggle
);

  localparam int FRAME_BITS = STATUS_BITS + 1 + CONFIG_BITS;
  localparam int LOADED_BIT = CONFIG_BITS;

  logic [FRAME_BITS-1:0] frame;
  logic [FRAME_BITS-1:0] frame_loaded;
  logic                  core_running;
  logic                  ack_sync;
  logic                  ack_seen;
  logic                  pending;
  logic                  capture_taken;
  logic                  update_taken;
  logic                  load;
  logic                  frame_clk;

  // core reset level, two stages against the acknowledge's three. The acknowledge
  // change that a core reset causes finds the level low only after a reset longer
  // than a ring cycle. After a shorter one a capture on the third ring edge can be
  // loaded on that change, and the frame is still fresh because the core answers a
  // request within about 36 ns, inside the 50 ns ring period
  synchronizer #(
    .STAGES     (2),
    .RESET_VALUE(1'b0)
  ) u_core_reset (
    .clk  (ring_clk),
    .rst_n(core_rst_n),
    .d    (1'b1),
    .q    (core_running)
  );

  synchronizer #(
    .STAGES     (3),
    .RESET_VALUE(1'b0)
  ) u_capture_ack (
    .clk  (ring_clk),
    .rst_n(ring_rst_n),
    .d    (capture_ack),
    .q    (ack_sync)
  );

  assign capture_taken = ring_capture & ~ring_shift;
  assign update_taken = ring_update & ~ring_shift;

  // an acknowledge loads only while this node's own capture is pending
  assign load = pending & (ack_sync != ack_seen) & core_running & ~ring_shift & ~capture_taken;

  // capture handshake
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ack_seen <= 1'b0;
      pending <= 1'b0;
      capture_req <= 1'b0;
    end else begin
      ack_seen <= ack_sync;

      if (!core_running || ring_shift) begin
        pending <= 1'b0;
      end else if (capture_taken) begin
        pending <= 1'b1;
      end else if (load) begin
        pending <= 1'b0;
      end

      if (capture_taken && core_running) begin
        capture_req <= ~capture_req;
      end
    end
  end

  // shift stages
  if (CONFIG_BITS > 0) begin : g_config
    logic config_clk;

    assign frame_loaded = {snapshot, 1'b1, held_config};

    clock_gate u_config_gate (
      .clk        (ring_clk),
      .enable     (update_taken),
      .test_enable(test_mode),
      .gated_clk  (config_clk)
    );

    always_ff @(posedge config_clk or negedge ring_rst_n) begin
      if (!ring_rst_n) begin
        held_config <= CONFIG_RESET & CONFIG_MASK;
        update_toggle <= 1'b0;
      end else if (update_taken) begin
        held_config <= frame[CONFIG_BITS-1:0] & CONFIG_MASK;
        update_toggle <= ~update_toggle;
      end
    end
  end else begin : g_status_only
    logic unused_update;

    // a node without configuration takes no action on an update
    assign unused_update = update_taken;
    assign frame_loaded = {snapshot, 1'b1};
    assign held_config = '0;
    assign update_toggle = 1'b0;
  end

  // the frame is clocked only while it shifts, loads or clears its flag
  clock_gate u_frame_gate (
    .clk        (ring_clk),
    .enable     (ring_shift | load | capture_taken),
    .test_enable(test_mode),
    .gated_clk  (frame_clk)
  );

  always_ff @(posedge frame_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      frame <= FRAME_BITS'(CONFIG_RESET & CONFIG_MASK);
    end else if (ring_shift) begin
      frame <= {ring_si, frame[FRAME_BITS-1:1]};
    end else if (load) begin
      frame <= frame_loaded;
    end else if (capture_taken) begin
      frame[LOADED_BIT] <= 1'b0;
    end
  end

  assign ring_so = frame[0];

endmodule
