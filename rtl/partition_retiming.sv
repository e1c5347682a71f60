module partition_retiming (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic [127:0] bc_data_in,
  input  logic [2:0]   bc_slot_in,
  input  logic         bc_valid_in,
  input  logic [31:0]  blk_data_in,
  input  logic [6:0]   blk_addr_in,
  input  logic         blk_valid_in,
  input  logic [6:0]   cmd_row_in,
  input  logic [6:0]   cmd_width_in,
  input  logic [3:0]   cmd_lambda_in,
  input  logic [7:0]   cmd_picture_in,
  input  logic         cmd_valid_in,
  input  logic         out_credit_in,
  input  logic         bist_start_in,
  output logic [127:0] bc_data,
  output logic [2:0]   bc_slot,
  output logic         bc_valid,
  output logic [31:0]  blk_data,
  output logic [6:0]   blk_addr,
  output logic         blk_valid,
  output logic [6:0]   cmd_row,
  output logic [6:0]   cmd_width,
  output logic [3:0]   cmd_lambda,
  output logic [7:0]   cmd_picture,
  output logic         cmd_valid,
  output logic         out_credit,
  output logic         bist_start,
  input  logic         sts_slot_release,
  input  logic         sts_buffer_release,
  input  logic         sts_cmd_taken,
  input  logic         sts_searching,
  input  logic [63:0]  out_data,
  input  logic         out_kind,
  input  logic         out_valid,
  input  logic         bist_done,
  input  logic         bist_fail,
  output logic         sts_slot_release_out,
  output logic         sts_buffer_release_out,
  output logic         sts_cmd_taken_out,
  output logic         sts_searching_out,
  output logic [63:0]  out_data_out,
  output logic         out_kind_out,
  output logic         out_valid_out,
  output logic         bist_done_out,
  output logic         bist_fail_out
);

  logic bc_clk;
  logic blk_clk;
  logic cmd_clk;
  logic out_clk;

  // valids and single controls
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bc_valid <= 1'b0;
      blk_valid <= 1'b0;
      cmd_valid <= 1'b0;
      out_credit <= 1'b0;
      bist_start <= 1'b0;
      sts_slot_release_out <= 1'b0;
      sts_buffer_release_out <= 1'b0;
      sts_cmd_taken_out <= 1'b0;
      sts_searching_out <= 1'b0;
      out_valid_out <= 1'b0;
      bist_done_out <= 1'b0;
      bist_fail_out <= 1'b0;
    end else begin
      bc_valid <= bc_valid_in;
      blk_valid <= blk_valid_in;
      cmd_valid <= cmd_valid_in;
      out_credit <= out_credit_in;
      bist_start <= bist_start_in;
      sts_slot_release_out <= sts_slot_release;
      sts_buffer_release_out <= sts_buffer_release;
      sts_cmd_taken_out <= sts_cmd_taken;
      sts_searching_out <= sts_searching;
      out_valid_out <= out_valid;
      bist_done_out <= bist_done;
      bist_fail_out <= bist_fail;
    end
  end

  // strip rows
  clock_gate u_bc_gate (
    .clk        (clk),
    .enable     (bc_valid_in),
    .test_enable(test_mode),
    .gated_clk  (bc_clk)
  );

  always_ff @(posedge bc_clk) begin
    bc_data <= bc_data_in;
    bc_slot <= bc_slot_in;
  end

  // block words
  clock_gate u_blk_gate (
    .clk        (clk),
    .enable     (blk_valid_in),
    .test_enable(test_mode),
    .gated_clk  (blk_clk)
  );

  always_ff @(posedge blk_clk) begin
    blk_data <= blk_data_in;
    blk_addr <= blk_addr_in;
  end

  // row assignments
  clock_gate u_cmd_gate (
    .clk        (clk),
    .enable     (cmd_valid_in),
    .test_enable(test_mode),
    .gated_clk  (cmd_clk)
  );

  always_ff @(posedge cmd_clk) begin
    cmd_row <= cmd_row_in;
    cmd_width <= cmd_width_in;
    cmd_lambda <= cmd_lambda_in;
    cmd_picture <= cmd_picture_in;
  end

  // output words
  clock_gate u_out_gate (
    .clk        (clk),
    .enable     (out_valid),
    .test_enable(test_mode),
    .gated_clk  (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data_out <= out_data;
    out_kind_out <= out_kind;
  end

endmodule
