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

  output logic                              result_valid,
  output logic [16:0]                       best_cost,
  output logic [4:0]                        best_dx,
  output logic [3:0]                        best_dy,
  output logic [4:0]                        previous_dx,
  output logic [3:0]                        previous_dy
);

  localparam int COLUMNS = ms_pkg::COLUMNS;
  localparam int INDEX_BITS = $clog2(COLUMNS);
  localparam int GROUPS1 = COLUMNS / 4;
  localparam int GROUPS2 = COLUMNS / 16;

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

      // the vector cost of the next MB refers to this one
      if (clear_vector) begin
        previous_dx <= '0;
        previous_dy <= '0;
      end else if (valid2 && last_stage[1]) begin
        previous_dx <= chosen_dx;
        previous_dy <= final_choice[0] ? best_dy : dy_stage[1] ^ 4'b1000;
      end
    end
  end

endmodule
