module vector_cost (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       start,
  input  logic       half,
  input  logic [3:0] dy_index,
  input  logic [4:0] previous_dx,
  input  logic [3:0] previous_dy,
  input  logic [3:0] lambda,
  output logic       shift,
  output logic [8:0] cost,
  output logic       busy
);

  localparam int COLUMNS = ms_pkg::COLUMNS;
  localparam int INDEX_BITS = $clog2(COLUMNS);

  logic                  generating;
  logic [INDEX_BITS-1:0] column;
  logic [4:0]            position;
  logic [5:0]            offset;
  logic [4:0]            horizontal;
  logic [4:0]            vertical_offset;
  logic [3:0]            vertical;
  logic                  distance_valid;
  logic [5:0]            distance_q;
  logic [9:0]            product;

  // one cost a cycle, column 0 first, so column k holds its own once all are in
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      generating <= 1'b0;
      column <= '0;
    end else if (start) begin
      generating <= 1'b1;
      column <= '0;
    end else if (generating) begin
      column <= column + INDEX_BITS'(1);
      if (column == INDEX_BITS'(COLUMNS - 1)) begin
        generating <= 1'b0;
      end
    end
  end

  // dx = position - 16, dy = index - 8
  assign position = 5'(column) + (half ? 5'(COLUMNS) : 5'd0);
  assign offset = {~position[4], ~position[4], position[3:0]} - {previous_dx[4], previous_dx};
  assign horizontal = offset[5] ? 5'(-offset) : offset[4:0];
  assign vertical_offset = {1'b0, dy_index} - 5'd8 - {previous_dy[3], previous_dy};
  assign vertical = vertical_offset[4] ? 4'(-vertical_offset) : vertical_offset[3:0];
  assign product = lambda * distance_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      distance_valid <= 1'b0;
      distance_q <= '0;
      shift <= 1'b0;
      cost <= '0;
    end else begin
      distance_valid <= generating & ~start;
      distance_q <= {1'b0, horizontal} + {2'b00, vertical};
      shift <= distance_valid & ~start;
      cost <= (product > 10'd511) ? 9'd511 : product[8:0];
    end
  end

  assign busy = generating | distance_valid | shift;

endmodule
