module event_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        count_event,
  output logic [31:0] count
);

  logic low_full;

  // the high half counts the low half's wraps, flagged a cycle ahead so that
  // no carry runs through more than 16 bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      low_full <= 1'b0;
    end else if (count_event) begin
      count[15:0] <= count[15:0] + 16'd1;
      low_full <= (count[15:0] == 16'hfffe);
      if (low_full) begin
        count[31:16] <= count[31:16] + 16'd1;
      end
    end
  end

endmodule
