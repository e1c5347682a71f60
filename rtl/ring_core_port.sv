module ring_core_port #(
  parameter int STATUS_BITS = 199
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,
  input  logic                   capture_req,
  output logic                   capture_ack,
  input  logic [STATUS_BITS-1:0] live,
  output logic [STATUS_BITS-1:0] snapshot
);

  logic       request_sync;
  logic       request_seen;
  logic [2:0] settle;
  logic       copy;
  logic       copied;
  logic       snapshot_clk;

  synchronizer #(
    .STAGES     (2),
    .RESET_VALUE(1'b0)
  ) u_capture_req (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (capture_req),
    .q    (request_sync)
  );

  // the request copy follows the synchronizer until it has flushed after a
  // reset, so a request toggled before or during the reset is not taken
  assign copy = settle[2] & (request_sync != request_seen);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= '0;
      request_seen <= 1'b0;
      copied <= 1'b0;
      capture_ack <= 1'b0;
    end else begin
      settle <= {settle[1:0], 1'b1};
      request_seen <= request_sync;
      copied <= copy;
      if (copied) begin
        capture_ack <= ~capture_ack;
      end
    end
  end

  clock_gate u_snapshot_gate (
    .clk        (clk),
    .enable     (copy),
    .test_enable(test_mode),
    .gated_clk  (snapshot_clk)
  );

  // data only, kept through a core reset
  always_ff @(posedge snapshot_clk) begin
    snapshot <= live;
  end

endmodule
