module search_column (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [8:0]  current,
  input  logic [8:0]  reference,
  input  logic        first_next,
  input  logic        cost_shift,
  input  logic [8:0]  cost_in,
  output logic [8:0]  cost,
  output logic [16:0] sum
);

  logic [9:0]  forward;
  logic [8:0]  backward;
  logic [8:0]  magnitude_q;
  logic        first;
  logic [16:0] base;

  // vector cost of the next pass, passed along the columns
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cost <= '0;
    end else if (cost_shift) begin
      cost <= cost_in;
    end
  end

  // a copy in every column, so the flag reaches only this column's adder
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first <= 1'b0;
    end else begin
      first <= first_next;
    end
  end

  // absolute difference, both signs in parallel
  assign forward = {current[8], current} - {reference[8], reference};
  assign backward = 9'({reference[8], reference} - {current[8], current});

  // the first term of a pass starts from the vector cost
  assign base = first ? {8'd0, cost} : sum;

  // every cycle accumulates, and the tree reads the sum only at the end of a pass
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude_q <= '0;
      sum <= '0;
    end else begin
      magnitude_q <= forward[9] ? backward : forward[8:0];
      sum <= base + {8'd0, magnitude_q};
    end
  end

endmodule
