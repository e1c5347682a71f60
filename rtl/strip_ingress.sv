module strip_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic [127:0] s_ref_tdata,
  input  logic         s_ref_tvalid,
  input  logic         s_ref_tuser,
  output logic         s_ref_tready,
  input  logic         config_valid,
  input  logic         bist_en,
  input  logic         start_allowed,
  input  logic [6:0]   config_width,
  input  logic [6:0]   config_height,
  input  logic [3:0]   config_lambda,
  output logic [6:0]   picture_width,
  output logic [6:0]   picture_height,
  output logic [3:0]   picture_lambda,
  output logic         picture_start,
  output logic         write_req,
  output logic [7:0]   write_addr,
  output logic [127:0] write_data,
  input  logic         write_grant,
  input  logic         strip_consumed,
  output logic         strip_available
);

  localparam int DEPTH = 2;

  logic               tready_q;
  logic               taken;
  logic               starting;
  logic               keep;
  logic               waiting_q;
  logic               waiting_next;
  logic [6:0]         row_q;
  logic [8:0]         strips_left_q;
  logic [6:0]         rows_left_q;
  logic [6:0]         width_q;
  logic [6:0]         height_q;
  logic [3:0]         lambda_q;
  logic [6:0]         start_width;
  logic               settings_clk;
  logic               picture_last;
  logic               start_pending_q;
  logic [DEPTH-1:0][127:0] entries;
  logic               write_ptr_q;
  logic               read_ptr_q;
  logic [1:0]         count_q;
  logic [1:0]         count_next;
  logic               head_valid;
  logic [6:0]         buffer_row_q;
  logic [7:0]         buffer_addr_q;
  logic [1:0]         filled_q;
  logic               strip_written;

  // the port is the register alone. It takes bist_en from the pin with the rest of its next
  // state, so tready falls at the edge that first samples the pin high and never changes
  // within a cycle, and a beat is taken on the tready that the port shows
  assign s_ref_tready = tready_q;

  // port handshake
  assign taken = s_ref_tvalid & s_ref_tready;
  assign starting = taken & waiting_q & s_ref_tuser;
  assign keep = taken & (~waiting_q | s_ref_tuser);

  // strip framing
  assign picture_last = (row_q == 7'd79) & (strips_left_q == 9'd0) & (rows_left_q <= 7'd4);

  always_comb begin
    waiting_next = waiting_q;
    if (waiting_q) begin
      waiting_next = ~starting;
    end else if (keep & picture_last) begin
      waiting_next = 1'b1;
    end
  end

  // settings sampled with the first beat, 0 taken as 1
  assign start_width = (config_width == 7'd0) ? 7'd1 : config_width;

  clock_gate u_settings_gate (
    .clk        (clk),
    .enable     (starting),
    .test_enable(test_mode),
    .gated_clk  (settings_clk)
  );

  always_ff @(posedge settings_clk or negedge rst_n) begin
    if (!rst_n) begin
      width_q <= 7'd1;
      height_q <= 7'd1;
      lambda_q <= '0;
    end else begin
      width_q <= start_width;
      height_q <= (config_height == 7'd0) ? 7'd1 : config_height;
      lambda_q <= config_lambda;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting_q <= 1'b1;
      row_q <= '0;
      strips_left_q <= '0;
      rows_left_q <= 7'd1;
    end else begin
      waiting_q <= waiting_next;
      if (starting) begin
        strips_left_q <= {start_width, 1'b0} + 9'd3;
        rows_left_q <= (config_height == 7'd0) ? 7'd1 : config_height;
      end
      if (keep) begin
        if (row_q != 7'd79) begin
          row_q <= row_q + 7'd1;
        end else begin
          row_q <= '0;
          if (strips_left_q != 9'd0) begin
            strips_left_q <= strips_left_q - 9'd1;
          end else begin
            strips_left_q <= {width_q, 1'b0} + 9'd3;
            rows_left_q <= rows_left_q - 7'd4;
          end
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_pending_q <= 1'b0;
    end else begin
      start_pending_q <= starting;
    end
  end

  assign picture_start = start_pending_q;
  assign picture_width = width_q;
  assign picture_height = height_q;
  assign picture_lambda = lambda_q;

  // beat queue at the port
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic         entry_clk;
    logic [127:0] entry_q;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (keep & (write_ptr_q == 1'(i))),
      .test_enable(test_mode),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= s_ref_tdata;
    end

    assign entries[i] = entry_q;
  end

  assign head_valid = count_q != 2'd0;
  assign count_next = count_q + {1'b0, keep} - {1'b0, write_grant};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr_q <= 1'b0;
      read_ptr_q <= 1'b0;
      count_q <= '0;
      tready_q <= 1'b0;
    end else begin
      if (keep) begin
        write_ptr_q <= ~write_ptr_q;
      end
      if (write_grant) begin
        read_ptr_q <= ~read_ptr_q;
      end
      count_q <= count_next;
      tready_q <= config_valid & ~bist_en & (count_next < 2'(DEPTH)) & (~waiting_next | start_allowed);
    end
  end

  // strip buffer writes, strips of 80 rows in turn around all 256 words. With
  // three whole strips held, the next takes only the 16 words above them
  assign write_req = head_valid & ((filled_q != 2'd3) | (buffer_row_q < 7'd16));
  assign write_addr = buffer_addr_q;
  assign write_data = entries[read_ptr_q];
  assign strip_written = write_grant & (buffer_row_q == 7'd79);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_row_q <= '0;
      buffer_addr_q <= '0;
      filled_q <= '0;
    end else begin
      if (write_grant) begin
        buffer_row_q <= (buffer_row_q == 7'd79) ? 7'd0 : buffer_row_q + 7'd1;
        buffer_addr_q <= buffer_addr_q + 8'd1;
      end
      filled_q <= filled_q + {1'b0, strip_written} - {1'b0, strip_consumed};
    end
  end

  assign strip_available = filled_q != 2'd0;

endmodule
