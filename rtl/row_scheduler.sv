module row_scheduler (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       ref_picture_start,
  input  logic [6:0] picture_width,
  input  logic [6:0] picture_height,
  input  logic [3:0] picture_lambda,
  input  logic       cur_picture_start,
  output logic       ref_start_allowed,
  output logic       cur_start_allowed,
  output logic       band_valid,
  output logic [3:0] band_mask,
  output logic [6:0] band_width,
  output logic       cmd_ready,
  input  logic       band_start,
  input  logic       band_done,
  input  logic [3:0] cmd_taken,
  output logic [3:0] cmd_valid,
  output logic [4:0] cmd_band,
  output logic [6:0] cmd_width,
  output logic [3:0] cmd_lambda,
  output logic [7:0] cmd_picture
);

  logic       cur_pending_q;
  logic [7:0] picture_count_q;
  logic [1:0][25:0] entries;
  logic [6:0] head_width;
  logic [6:0] head_height;
  logic [3:0] head_lambda;
  logic [7:0] head_number;
  logic       write_ptr_q;
  logic       read_ptr_q;
  logic [1:0] count_q;
  logic       push;
  logic       pop;
  logic [4:0] band_q;
  logic [6:0] rows_left;
  logic [3:0] mask;
  logic       band_valid_q;
  logic [3:0] band_mask_q;
  logic       band_last_q;
  logic [3:0] cmd_credit_q;

  // pictures start on s_ref_ first, then on s_cur_
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cur_pending_q <= 1'b0;
      picture_count_q <= '0;
    end else begin
      if (ref_picture_start) begin
        cur_pending_q <= 1'b1;
        picture_count_q <= picture_count_q + 8'd1;
      end else if (cur_picture_start) begin
        cur_pending_q <= 1'b0;
      end
    end
  end

  assign ref_start_allowed = ~cur_pending_q & (count_q != 2'd2);
  assign cur_start_allowed = cur_pending_q;

  // settings of the current and the next picture
  assign push = ref_picture_start;
  assign pop = band_done & band_last_q;

  for (genvar i = 0; i < 2; i++) begin : g_entry
    logic        entry_clk;
    logic [25:0] entry_q;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (push & (write_ptr_q == 1'(i))),
      .test_enable(test_mode),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_q <= {8'd0, 4'd0, 7'd1, 7'd1};
      end else begin
        entry_q <= {picture_count_q, picture_lambda, picture_height, picture_width};
      end
    end

    assign entries[i] = entry_q;
  end

  assign head_width = entries[read_ptr_q][6:0];
  assign head_height = entries[read_ptr_q][13:7];
  assign head_lambda = entries[read_ptr_q][17:14];
  assign head_number = entries[read_ptr_q][25:18];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr_q <= 1'b0;
      read_ptr_q <= 1'b0;
      count_q <= '0;
    end else begin
      if (push) begin
        write_ptr_q <= ~write_ptr_q;
      end
      if (pop) begin
        read_ptr_q <= ~read_ptr_q;
      end
      count_q <= count_q + {1'b0, push} - {1'b0, pop};
    end
  end

  // bands of four rows, the last may be short
  assign rows_left = head_height - {band_q, 2'b00};

  always_comb begin
    case (rows_left)
      7'd1: mask = 4'b0001;
      7'd2: mask = 4'b0011;
      7'd3: mask = 4'b0111;
      default: mask = 4'b1111;
    endcase
  end

  // the band flags settle one cycle after the band or picture changes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      band_q <= '0;
      band_valid_q <= 1'b0;
      band_mask_q <= '0;
      band_last_q <= 1'b0;
    end else begin
      if (pop) begin
        band_q <= '0;
      end else if (band_done) begin
        band_q <= band_q + 5'd1;
      end
      band_valid_q <= (count_q != 2'd0) & ~band_done;
      band_mask_q <= mask;
      band_last_q <= rows_left <= 7'd4;
    end
  end

  assign band_valid = band_valid_q;
  assign band_mask = band_mask_q;
  assign band_width = head_width;

  // one row assignment held a partition
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_credit_q <= 4'b1111;
    end else begin
      cmd_credit_q <= (cmd_credit_q | cmd_taken) & ~cmd_valid;
    end
  end

  assign cmd_ready = &(cmd_credit_q | ~band_mask_q);
  assign cmd_valid = band_start ? band_mask_q : 4'd0;
  assign cmd_band = band_q;
  assign cmd_width = head_width;
  assign cmd_lambda = head_lambda;
  assign cmd_picture = head_number;

endmodule
