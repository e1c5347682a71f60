module compare_tree (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic [ms_pkg::COLUMNS-1:0][16:0]  sums,

  // pass that ended, valid in the cycle of start
  input  logic                              start,
  input  logic                              pass_half,
  input  logic [3:0]                        pass_dy_index,
  input  logic                              pass_first,
  input  logic                              pass_last,

  input  logic                              clear_vector,
  input  logic [3:0]                        lambda,

  // the vector that the MB takes, valid with result_valid and held until the hand-over
  output logic                              result_valid,
  output logic [16:0]                       result_cost,
  output logic [4:0]                        result_dx,
  output logic [3:0]                        result_dy,
  output logic                              zero_bias,
  output logic [4:0]                        previous_dx,
  output logic [3:0]                        previous_dy
);

  localparam int COLUMNS = ms_pkg::COLUMNS;
  localparam int INDEX_BITS = $clog2(COLUMNS);
  localparam int GROUPS1 = COLUMNS / 4;
  localparam int GROUPS2 = COLUMNS / 16;

  // the zero vector, dx 0 and dy 0, is candidate 16 of the row at dy index 8
  localparam int ZERO_COLUMN = 16 % COLUMNS;
  localparam logic ZERO_HALF = 1'(16 / COLUMNS);

  // one-hot choice of the smallest present value, and of equal values the
  // lowest position, which holds the candidate first in scan order
  function automatic logic [3:0] first_minimum(input logic [3:0][16:0] value, input logic [3:0] present);
    logic [3:0] choice;
    for (int i = 0; i < 4; i++) begin
      choice[i] = present[i];
      for (int j = 0; j < 4; j++) begin
        if (j < i) begin
          choice[i] = choice[i] & ~(present[j] & (value[j] <= value[i]));
        end else if (j > i) begin
          choice[i] = choice[i] & ~(present[j] & (value[j] < value[i]));
        end
      end
    end
    return choice;
  endfunction

  logic [GROUPS1-1:0][16:0]           value1;
  logic [GROUPS1-1:0][INDEX_BITS-1:0] index1;
  logic [GROUPS2-1:0][16:0]           value2;
  logic [GROUPS2-1:0][INDEX_BITS-1:0] index2;
  logic                               valid1;
  logic                               valid2;
  logic [1:0]                         half_stage;
  logic [1:0][3:0]                    dy_stage;
  logic [1:0]                         first_stage;
  logic [1:0]                         last_stage;
  logic [3:0][16:0]                   final_value;
  logic [3:0][4:0]                    final_dx;
  logic [3:0]                         final_present;
  logic [3:0]                         final_choice;
  logic [16:0]                        chosen_cost;
  logic [4:0]                         chosen_dx;
  logic [16:0]                        best_cost;
  logic [4:0]                         best_dx;
  logic [3:0]                         best_dy;
  logic [16:0]                        zero_cost;
  logic [17:0]                        bias_limit;
  logic                               best_is_zero;

  // stage 1, groups of four columns
  for (genvar group = 0; group < GROUPS1; group++) begin : g_stage1
    logic [3:0][16:0]           value;
    logic [3:0]                 choice;
    logic [16:0]                value_next;
    logic [INDEX_BITS-1:0]      index_next;

    assign value = sums[4*group +: 4];
    assign choice = first_minimum(value, 4'b1111);

    always_comb begin
      value_next = '0;
      index_next = '0;
      for (int i = 0; i < 4; i++) begin
        value_next = value_next | (choice[i] ? value[i] : 17'd0);
        index_next = index_next | (choice[i] ? INDEX_BITS'(4*group + i) : '0);
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        value1[group] <= '0;
        index1[group] <= '0;
      end else if (start) begin
        value1[group] <= value_next;
        index1[group] <= index_next;
      end
    end
  end

  // stage 2, groups of four stage-1 results
  for (genvar group = 0; group < GROUPS2; group++) begin : g_stage2
    logic [3:0][16:0]      value;
    logic [3:0]            choice;
    logic [16:0]           value_next;
    logic [INDEX_BITS-1:0] index_next;

    assign value = value1[4*group +: 4];
    assign choice = first_minimum(value, 4'b1111);

    always_comb begin
      value_next = '0;
      index_next = '0;
      for (int i = 0; i < 4; i++) begin
        value_next = value_next | (choice[i] ? value[i] : 17'd0);
        index_next = index_next | (choice[i] ? index1[4*group+i] : '0);
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        value2[group] <= '0;
        index2[group] <= '0;
      end else if (valid1) begin
        value2[group] <= value_next;
        index2[group] <= index_next;
      end
    end
  end

  // cost of the zero vector, taken from its own pass
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      zero_cost <= '0;
    end else if (start && pass_half == ZERO_HALF && pass_dy_index == 4'd8) begin
      zero_cost <= sums[ZERO_COLUMN];
    end
  end

  // pass information beside the values
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      half_stage <= '0;
      dy_stage <= '0;
      first_stage <= '0;
      last_stage <= '0;
    end else begin
      valid1 <= start;
      valid2 <= valid1;
      if (start) begin
        half_stage[0] <= pass_half;
        dy_stage[0] <= pass_dy_index;
        first_stage[0] <= pass_first;
        last_stage[0] <= pass_last;
      end
      if (valid1) begin
        half_stage[1] <= half_stage[0];
        dy_stage[1] <= dy_stage[0];
        first_stage[1] <= first_stage[0];
        last_stage[1] <= last_stage[0];
      end
    end
  end

  // stage 3, the running best first, then the pass results in dx order
  always_comb begin
    final_value = '0;
    final_dx = '0;
    final_present = '0;
    final_value[0] = best_cost;
    final_dx[0] = best_dx;
    final_present[0] = ~first_stage[1];
    for (int group = 0; group < GROUPS2; group++) begin
      final_value[group+1] = value2[group];
      final_dx[group+1] = (5'(index2[group]) + (half_stage[1] ? 5'(COLUMNS) : 5'd0)) ^ 5'b10000;
      final_present[group+1] = 1'b1;
    end
  end

  assign final_choice = first_minimum(final_value, final_present);

  always_comb begin
    chosen_cost = '0;
    chosen_dx = '0;
    for (int i = 0; i < 4; i++) begin
      chosen_cost = chosen_cost | (final_choice[i] ? final_value[i] : 17'd0);
      chosen_dx = chosen_dx | (final_choice[i] ? final_dx[i] : 5'd0);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_cost <= '0;
      best_dx <= '0;
      best_dy <= '0;
      result_valid <= 1'b0;
      previous_dx <= '0;
      previous_dy <= '0;
    end else begin
      result_valid <= valid2 & last_stage[1];
      if (valid2) begin
        best_cost <= chosen_cost;
        best_dx <= chosen_dx;
        if (!final_choice[0]) begin
          best_dy <= dy_stage[1] ^ 4'b1000;
        end
      end

      // the vector cost of the next MB refers to the vector that this one takes
      if (clear_vector) begin
        previous_dx <= '0;
        previous_dy <= '0;
      end else if (result_valid) begin
        previous_dx <= result_dx;
        previous_dy <= result_dy;
      end
    end
  end

  // the zero vector in place of a best vector that is not better by 16 * lambda.
  // The sum is 18 bits wide, so that it can't wrap.
  assign best_is_zero = (best_dx == 5'd0) & (best_dy == 4'd0);
  assign bias_limit = {1'b0, best_cost} + {10'd0, lambda, 4'd0};
  assign zero_bias = ~best_is_zero & ({1'b0, zero_cost} < bias_limit);
  assign result_cost = zero_bias ? zero_cost : best_cost;
  assign result_dx = zero_bias ? 5'd0 : best_dx;
  assign result_dy = zero_bias ? 4'd0 : best_dy;

endmodule
