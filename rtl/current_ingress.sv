module current_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic [127:0] s_cur_tdata,
  input  logic         s_cur_tvalid,
  input  logic         s_cur_tuser,
  output logic         s_cur_tready,
  input  logic         config_valid,
  input  logic         bist_en,
  input  logic         start_allowed,
  input  logic [6:0]   picture_width,
  input  logic [6:0]   picture_height,
  output logic         picture_start,
  input  logic [3:0]   slot_free,
  output logic         write_req,
  output logic [1:0]   write_partition,
  output logic [6:0]   write_addr,
  output logic [31:0]  write_data,
  input  logic         write_grant
);

  logic         tready_q;
  logic         taken;
  logic         starting;
  logic         keep;
  logic         waiting_q;
  logic         waiting_next;
  logic [4:0]   beat_q;
  logic [1:0]   part_q;
  logic [6:0]   columns_left_q;
  logic [6:0]   rows_left_q;
  logic [6:0]   width_q;
  logic         settings_clk;
  logic [1:0]   last_part;
  logic         part_last;
  logic         block_last;
  logic         band_last;
  logic         picture_last;
  logic         entry_valid_q;
  logic         entry_valid_next;
  logic [127:0] entry_data_q;
  logic [1:0]   entry_part_q;
  logic [4:0]   entry_beat_q;
  logic         entry_clk;
  logic [1:0]   word_q;
  logic         need_slot;
  logic         pop;
  logic [15:0]  current_pair;
  logic [15:0]  background_pair;
  logic [8:0]   difference_low;
  logic [8:0]   difference_high;
  logic         start_pending_q;

  // the port is the register alone. It takes bist_en from the pin with the rest of its next
  // state, so tready falls at the edge that first samples the pin high and never changes
  // within a cycle, and a beat is taken on the tready that the port shows
  assign s_cur_tready = tready_q;

  // port handshake
  assign taken = s_cur_tvalid & s_cur_tready;
  assign starting = taken & waiting_q & s_cur_tuser;
  assign keep = taken & (~waiting_q | s_cur_tuser);

  // block framing
  assign last_part = (rows_left_q >= 7'd4) ? 2'd3 : 2'(rows_left_q - 7'd1);
  assign part_last = part_q == last_part;
  assign block_last = beat_q == 5'd31;
  assign band_last = rows_left_q <= 7'd4;
  assign picture_last = block_last & part_last & (columns_left_q == 7'd0) & band_last;

  always_comb begin
    waiting_next = waiting_q;
    if (waiting_q) begin
      waiting_next = ~starting;
    end else if (keep & picture_last) begin
      waiting_next = 1'b1;
    end
  end

  clock_gate u_settings_gate (
    .clk        (clk),
    .enable     (starting),
    .test_enable(test_mode),
    .gated_clk  (settings_clk)
  );

  always_ff @(posedge settings_clk or negedge rst_n) begin
    if (!rst_n) begin
      width_q <= 7'd1;
    end else begin
      width_q <= picture_width;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting_q <= 1'b1;
      beat_q <= '0;
      part_q <= '0;
      columns_left_q <= '0;
      rows_left_q <= 7'd1;
    end else begin
      waiting_q <= waiting_next;
      if (starting) begin
        columns_left_q <= picture_width - 7'd1;
        rows_left_q <= picture_height;
      end
      if (keep) begin
        beat_q <= beat_q + 5'd1;
        if (block_last) begin
          if (!part_last) begin
            part_q <= part_q + 2'd1;
          end else begin
            part_q <= '0;
            if (columns_left_q != 7'd0) begin
              columns_left_q <= columns_left_q - 7'd1;
            end else begin
              columns_left_q <= width_q - 7'd1;
              rows_left_q <= rows_left_q - 7'd4;
            end
          end
        end
      end
    end
  end

  // picture start for the scheduler
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_pending_q <= 1'b0;
    end else begin
      start_pending_q <= starting;
    end
  end

  assign picture_start = start_pending_q;

  // beat register
  clock_gate u_entry_gate (
    .clk        (clk),
    .enable     (keep),
    .test_enable(test_mode),
    .gated_clk  (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry_data_q <= s_cur_tdata;
    entry_part_q <= part_q;
    entry_beat_q <= beat_q;
  end

  // four staging words a beat
  assign need_slot = (entry_beat_q == 5'd0) & (word_q == 2'd0);
  assign write_req = entry_valid_q & (~need_slot | slot_free[entry_part_q]);
  assign pop = write_grant & (word_q == 2'd3);
  assign entry_valid_next = keep | (entry_valid_q & ~pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid_q <= 1'b0;
      word_q <= '0;
      tready_q <= 1'b0;
    end else begin
      entry_valid_q <= entry_valid_next;
      if (write_grant) begin
        word_q <= word_q + 2'd1;
      end
      tready_q <= config_valid & ~bist_en & ~entry_valid_next & (~waiting_next | start_allowed);
    end
  end

  // differencing, two pixels a word
  assign current_pair = entry_data_q[16*word_q +: 16];
  assign background_pair = entry_data_q[64 + 16*word_q +: 16];
  assign difference_low = {1'b0, current_pair[7:0]} - {1'b0, background_pair[7:0]};
  assign difference_high = {1'b0, current_pair[15:8]} - {1'b0, background_pair[15:8]};

  assign write_partition = entry_part_q;
  assign write_addr = {entry_beat_q, word_q};
  assign write_data = {{7{difference_high[8]}}, difference_high, {7{difference_low[8]}}, difference_low};

endmodule
