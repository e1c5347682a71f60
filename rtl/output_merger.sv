module output_merger (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic [3:0]       word_valid,
  input  logic [3:0]       word_kind,
  input  logic [3:0][63:0] word_data,
  output logic [3:0]       word_credit,
  output logic [127:0]     m_out_tdata,
  output logic             m_out_tvalid,
  output logic             m_out_tlast,
  output logic             m_out_tuser,
  output logic [1:0]       m_out_tid,
  input  logic             m_out_tready
);

  logic [3:0][63:0] head_data;
  logic [3:0][63:0] second_data;
  logic [3:0]       record_req;
  logic [3:0]       row_req;
  logic [3:0]       request;
  logic [3:0][3:0]  rows_sent_q;
  logic [1:0]       last_q;
  logic [1:0]       grant;
  logic             found;
  logic             accept;
  logic             fire;
  logic             out_valid_q;
  logic             out_clk;
  logic [127:0]     beat_data;
  logic             beat_record;
  logic             beat_last;

  // four words a partition, freed words returned as credits
  for (genvar p = 0; p < 4; p++) begin : g_buffer
    logic [3:0][64:0] entries;
    logic [1:0]  write_ptr_q;
    logic [1:0]  read_ptr_q;
    logic [2:0]  count_q;
    logic [2:0]  count_next;
    logic [1:0]  read_ptr_next;
    logic [2:0]  credit_q;
    logic        pop;
    logic [1:0]  pop_words;
    logic        kind_next;
    logic        record_q;
    logic        row_ready_q;

    for (genvar i = 0; i < 4; i++) begin : g_entry
      logic        entry_clk;
      logic [64:0] entry_q;

      clock_gate u_gate (
        .clk        (clk),
        .enable     (word_valid[p] & (write_ptr_q == 2'(i))),
        .test_enable(test_mode),
        .gated_clk  (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_q <= {word_kind[p], word_data[p]};
      end

      assign entries[i] = entry_q;
    end

    assign head_data[p] = entries[read_ptr_q][63:0];
    assign second_data[p] = entries[read_ptr_q + 2'd1][63:0];

    assign pop = fire & (grant == 2'(p));
    assign pop_words = pop ? (record_q ? 2'd1 : 2'd2) : 2'd0;
    assign count_next = count_q + {2'd0, word_valid[p]} - {1'b0, pop_words};
    assign read_ptr_next = read_ptr_q + pop_words;

    // requests are registered, so a word written into an empty buffer is
    // requested in the next cycle, the same cycle as its entry
    assign kind_next = (count_q == {1'b0, pop_words}) ? word_kind[p] : entries[read_ptr_next][64];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_ptr_q <= '0;
        read_ptr_q <= '0;
        count_q <= '0;
        credit_q <= '0;
        record_q <= 1'b0;
        row_ready_q <= 1'b0;
        rows_sent_q[p] <= '0;
      end else begin
        if (word_valid[p]) begin
          write_ptr_q <= write_ptr_q + 2'd1;
        end
        read_ptr_q <= read_ptr_next;
        count_q <= count_next;
        record_q <= (count_next != 3'd0) & kind_next;
        row_ready_q <= (count_next >= 3'd2) & ~kind_next;
        credit_q <= credit_q + {1'b0, pop_words} - {2'd0, word_credit[p]};
        if (pop & ~record_q) begin
          rows_sent_q[p] <= rows_sent_q[p] + 4'd1;
        end
      end
    end

    assign word_credit[p] = credit_q != 3'd0;
    assign record_req[p] = record_q;
    assign row_req[p] = row_ready_q;
  end

  // records first, otherwise round robin
  assign request = (|record_req) ? record_req : row_req;

  always_comb begin
    grant = last_q;
    found = 1'b0;
    for (int step = 1; step <= 4; step++) begin
      if (!found && request[2'(last_q + 2'(step))]) begin
        grant = 2'(last_q + 2'(step));
        found = 1'b1;
      end
    end
  end

  assign accept = ~out_valid_q | m_out_tready;
  assign fire = accept & found;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_q <= 2'd3;
      out_valid_q <= 1'b0;
    end else begin
      if (fire) begin
        last_q <= grant;
      end
      if (accept) begin
        out_valid_q <= found;
      end
    end
  end

  // a record beat carries 64 bits, a row beat two words
  assign beat_record = record_req[grant];
  assign beat_data = beat_record ? {64'd0, head_data[grant]} : {second_data[grant], head_data[grant]};
  assign beat_last = ~beat_record & (rows_sent_q[grant] == 4'd15);

  clock_gate u_out_gate (
    .clk        (clk),
    .enable     (fire),
    .test_enable(test_mode),
    .gated_clk  (out_clk)
  );

  always_ff @(posedge out_clk) begin
    m_out_tdata <= beat_data;
  end

  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      m_out_tuser <= 1'b0;
      m_out_tlast <= 1'b0;
      m_out_tid <= '0;
    end else begin
      m_out_tuser <= beat_record;
      m_out_tlast <= beat_last;
      m_out_tid <= grant;
    end
  end

  assign m_out_tvalid = out_valid_q;

endmodule
