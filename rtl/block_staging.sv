module block_staging (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        bist_en,
  input  logic        write_req,
  input  logic [1:0]  write_partition,
  input  logic [6:0]  write_addr,
  input  logic [31:0] write_data,
  output logic        write_grant,
  output logic [3:0]  slot_free,
  input  logic [3:0]  buffer_release,
  output logic [3:0]  blk_valid,
  output logic [6:0]  blk_addr_pair0,
  output logic [6:0]  blk_addr_pair1,
  output logic [31:0] blk_data_pair0,
  output logic [31:0] blk_data_pair1,
  input  logic [1:0]  bist_sel,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic        bist_pattern,
  input  logic        bist_check,
  input  logic        bist_expect,
  output logic [1:0]  bist_mismatch
);

  logic [3:0]      busy_q;
  logic [3:0]      full_q;
  logic [3:0][1:0] credit_q;
  logic [3:0]      written_first;
  logic [3:0]      written_last;
  logic [3:0]      transfer_start;
  logic [3:0]      transfer_end;
  logic [1:0]      reading;
  logic [1:0]      write_here;
  logic [1:0][6:0] blk_addr;
  logic [1:0][31:0] blk_data;

  logic            select_q;
  logic            write_hold;

  // ingress writes wait while BIST owns the macros, as in the strip buffer: from the edge that
  // first samples bist_en high until a cycle after the selects clear
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_q <= 1'b0;
    end else begin
      select_q <= |bist_sel;
    end
  end

  assign write_hold = bist_en | (|bist_sel) | select_q;

  // ingress write when the transfer leaves the port free
  assign write_grant = write_req & ~reading[write_partition[1]] & ~write_hold;

  // one staged block a partition
  always_comb begin
    written_first = '0;
    written_last = '0;
    if (write_grant & (write_addr == 7'd0)) begin
      written_first[write_partition] = 1'b1;
    end
    if (write_grant & (write_addr == 7'd127)) begin
      written_last[write_partition] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q <= '0;
      full_q <= '0;
    end else begin
      busy_q <= (busy_q | written_first) & ~transfer_end;
      full_q <= (full_q | written_last) & ~transfer_start;
    end
  end

  assign slot_free = ~busy_q;

  // current buffer credits, two a partition
  for (genvar p = 0; p < 4; p++) begin : g_credit
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        credit_q[p] <= 2'd2;
      end else begin
        credit_q[p] <= credit_q[p] + {1'b0, buffer_release[p]} - {1'b0, transfer_start[p]};
      end
    end
  end

  // staging j holds the blocks of partitions 2j and 2j+1
  for (genvar j = 0; j < 2; j++) begin : g_staging
    logic        active_q;
    logic        side_q;
    logic        last_side_q;
    logic [6:0]  word_q;
    logic        rest_q;
    logic [1:0]  ready;
    logic        choose;
    logic        start;
    logic        access;
    logic        active;
    logic [2:0]  access_q;
    logic [7:0]  addr;
    logic [2:0]  valid_q;
    logic [2:0]  side_pipe_q;
    logic [6:0]  out_word_q;
    logic        memory_clk;

    // transfer engine, one word every other cycle
    assign ready[0] = full_q[2*j] & (credit_q[2*j] != 2'd0);
    assign ready[1] = full_q[2*j+1] & (credit_q[2*j+1] != 2'd0);
    assign choose = (ready == 2'b11) ? ~last_side_q : ready[1];
    assign start = ~active_q & (|ready);
    assign reading[j] = active_q & ~rest_q;
    assign transfer_start[2*j] = start & ~choose;
    assign transfer_start[2*j+1] = start & choose;
    assign transfer_end[2*j] = reading[j] & ~side_q & (word_q == 7'd127);
    assign transfer_end[2*j+1] = reading[j] & side_q & (word_q == 7'd127);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        active_q <= 1'b0;
        side_q <= 1'b0;
        last_side_q <= 1'b1;
        word_q <= '0;
        rest_q <= 1'b0;
      end else begin
        rest_q <= reading[j];
        if (start) begin
          active_q <= 1'b1;
          side_q <= choose;
          last_side_q <= choose;
          word_q <= '0;
        end else if (reading[j]) begin
          word_q <= word_q + 7'd1;
          if (word_q == 7'd127) begin
            active_q <= 1'b0;
          end
        end
      end
    end

    // read data arrives three cycles after the request, words in address order
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid_q <= '0;
        side_pipe_q <= '0;
        out_word_q <= '0;
      end else begin
        valid_q <= {valid_q[1:0], reading[j]};
        side_pipe_q <= {side_pipe_q[1:0], side_q};
        if (valid_q[2]) begin
          out_word_q <= out_word_q + 7'd1;
        end
      end
    end

    assign blk_valid[2*j] = valid_q[2] & ~side_pipe_q[2];
    assign blk_valid[2*j+1] = valid_q[2] & side_pipe_q[2];
    assign blk_addr[j] = out_word_q;

    // memory port
    assign write_here[j] = write_grant & (write_partition[1] == 1'(j));
    assign access = reading[j] | write_here[j];
    assign addr = reading[j] ? {side_q, word_q} : {write_partition[0], write_addr};

    // a set select keeps the clock running, as in the strip buffer
    assign active = access | bist_sel[j];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        access_q <= '0;
      end else begin
        access_q <= {access_q[1:0], active};
      end
    end

    // clocked in reset too, so the wrapper's pin registers start known
    clock_gate u_memory_gate (
      .clk        (clk),
      .enable     (~rst_n | active | (|access_q) | bist_en),
      .test_enable(test_mode),
      .gated_clk  (memory_clk)
    );

    sram_wrapper #(
      .WIDTH(32)
    ) u_staging (
      .clk          (memory_clk),
      .rst_n        (rst_n),
      .test_mode    (test_mode),
      .req          (access),
      .we           (~reading[j]),
      .addr         (addr),
      .wdata        (write_data),
      .rdata        (blk_data[j]),
      .bist_sel     (bist_sel[j]),
      .bist_men     (bist_men),
      .bist_wen     (bist_wen),
      .bist_ren     (bist_ren),
      .bist_addr    (bist_addr),
      .bist_pattern (bist_pattern),
      .bist_check   (bist_check),
      .bist_expect  (bist_expect),
      .bist_mismatch(bist_mismatch[j])
    );
  end

  assign blk_addr_pair0 = blk_addr[0];
  assign blk_addr_pair1 = blk_addr[1];
  assign blk_data_pair0 = blk_data[0];
  assign blk_data_pair1 = blk_data[1];

endmodule
