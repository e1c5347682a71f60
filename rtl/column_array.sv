module column_array (
  input  logic                              clk,
  input  logic                              rst_n,

  // window rows
  input  logic                              load_valid,
  input  logic [2:0]                        load_word,
  input  logic [71:0]                       load_data,
  input  logic                              copy,

  // current differences, two a word
  input  logic [31:0]                       current_word,
  input  logic                              current_lane,

  // pass control and vector cost
  input  logic                              first_next,
  input  logic                              cost_start,
  input  logic                              cost_half,
  input  logic [3:0]                        cost_dy_index,
  input  logic [4:0]                        previous_dx,
  input  logic [3:0]                        previous_dy,
  input  logic [3:0]                        lambda,

  output logic [ms_pkg::COLUMNS-1:0][16:0]  sums
);

  localparam int COLUMNS = ms_pkg::COLUMNS;

  logic [COLUMNS-1:0][8:0] reference;
  logic [COLUMNS:0][8:0]   cost_chain;
  logic                    cost_shift;
  logic                    cost_busy;
  logic [8:0]              current_q;

  row_registers u_rows (
    .clk       (clk),
    .rst_n     (rst_n),
    .load_valid(load_valid),
    .load_word (load_word),
    .load_data (load_data),
    .copy      (copy),
    .reference (reference)
  );

  vector_cost u_cost (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (cost_start),
    .half       (cost_half),
    .dy_index   (cost_dy_index),
    .previous_dx(previous_dx),
    .previous_dy(previous_dy),
    .lambda     (lambda),
    .shift      (cost_shift),
    .cost       (cost_chain[COLUMNS]),
    .busy       (cost_busy)
  );

  // current pixel broadcast
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_q <= '0;
    end else begin
      current_q <= current_lane ? current_word[24:16] : current_word[8:0];
    end
  end

  for (genvar column = 0; column < COLUMNS; column++) begin : g_column
    search_column u_column (
      .clk       (clk),
      .rst_n     (rst_n),
      .current   (current_q),
      .reference (reference[column]),
      .first_next(first_next),
      .cost_shift(cost_shift),
      .cost_in   (cost_chain[column+1]),
      .cost      (cost_chain[column]),
      .sum       (sums[column])
    );
  end

  // every column must hold its cost before the first term of a pass
  cost_ready : assert property (
    @(posedge clk) disable iff (!rst_n)
    !($past(first_next) && cost_busy)
  );

endmodule
