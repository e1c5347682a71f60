module event_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        count_event,
  output logic [31:0] count
);

  logic low_full;
  logic low_clk;
  logic high_clk;

  // each half is clocked only when it counts, so an idle counter stops
  clock_gate u_low_gate (
    .clk        (clk),
    .enable     (count_event),
    .test_enable(test_mode),
    .gated_clk  (low_clk)
  );

  clock_gate u_high_gate (
    .clk        (clk),
    .enable     (count_event & low_full),
    .test_enable(test_mode),
    .gated_clk  (high_clk)
  );

  // the high half counts the low half's wraps, flagged a cycle ahead so that
  // no carry runs through more than 16 bits
  always_ff @(posedge low_clk or negedge rst_n) begin
    if (!rst_n) begin
      count[15:0] <= '0;
      low_full <= 1'b0;
    end else begin
      count[15:0] <= count[15:0] + 16'd1;
      low_full <= (count[15:0] == 16'hfffe);
    end
  end

  always_ff @(posedge high_clk or negedge rst_n) begin
    if (!rst_n) begin
      count[31:16] <= '0;
    end else begin
      count[31:16] <= count[31:16] + 16'd1;
    end
  end

endmodule
