module strip_broadcast (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       band_valid,
  input  logic [3:0] band_mask,
  input  logic [6:0] band_width,
  input  logic       cmd_ready,
  output logic       band_start,
  output logic       band_done,
  input  logic       strip_available,
  output logic       strip_consumed,
  output logic       read_req,
  output logic [7:0] read_addr,
  input  logic [3:0] searching,
  input  logic [3:0] slot_release,
  output logic [3:0] bc_valid,
  output logic [2:0] bc_slot
);

  logic            band_open_q;
  logic            strip_active_q;
  logic [3:0]      mask_q;
  logic [6:0]      last_row_q;
  logic [6:0]      row_q;
  logic [7:0]      base_q;
  logic [8:0]      strips_left_q;
  logic [2:0]      slot_q;
  logic [3:0][3:0] credit_q;
  logic [3:0]      credit_all;
  logic [3:0]      credit_some;
  logic            first_ready;
  logic            next_ready;
  logic            strip_start;
  logic [3:0]      take;
  logic            paced;
  logic            row_last;
  logic [3:0]      row_valid;
  logic [2:0][3:0] valid_q;
  logic [2:0][2:0] slot_pipe_q;

  // window slot credits, eight a partition
  for (genvar p = 0; p < 4; p++) begin : g_credit
    assign credit_all[p] = credit_q[p] == 4'd8;
    assign credit_some[p] = credit_q[p] != 4'd0;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        credit_q[p] <= 4'd8;
      end else begin
        credit_q[p] <= credit_q[p] + {3'd0, slot_release[p]} - {3'd0, take[p]};
      end
    end
  end

  // the first strip of a band waits for every slot of the band's partitions,
  // because strip -2 goes to slot 6 whatever slot the previous band ended on
  assign first_ready = band_valid & cmd_ready & strip_available & (&(credit_all | ~band_mask));
  assign next_ready = strip_available & (&(credit_some | ~mask_q));
  assign band_start = ~strip_active_q & ~band_open_q & first_ready;
  assign strip_start = ~strip_active_q & (band_open_q ? next_ready : first_ready);
  assign take = strip_start ? (band_open_q ? mask_q : band_mask) : 4'd0;

  // no read in the cycle after a row for a partition that loads window rows.
  // This is decided from registers alone, because read_req also enables the
  // strip buffer's clock gate, which takes the edge early
  assign paced = |(searching & valid_q[0]);
  assign read_req = strip_active_q & ~paced;
  assign read_addr = base_q + {1'b0, row_q};
  assign row_last = row_q == last_row_q;
  assign strip_consumed = read_req & row_last;
  assign band_done = strip_consumed & (strips_left_q == 9'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      band_open_q <= 1'b0;
      strip_active_q <= 1'b0;
      mask_q <= '0;
      last_row_q <= '0;
      row_q <= '0;
      base_q <= '0;
      strips_left_q <= '0;
      slot_q <= '0;
    end else begin
      if (band_start) begin
        band_open_q <= 1'b1;
        mask_q <= band_mask;
        strips_left_q <= {band_width, 1'b0} + 9'd3;
        slot_q <= 3'd6;
        casez (band_mask)
          4'b1???: last_row_q <= 7'd78;
          4'b01??: last_row_q <= 7'd62;
          4'b001?: last_row_q <= 7'd46;
          default: last_row_q <= 7'd30;
        endcase
      end
      if (strip_start) begin
        strip_active_q <= 1'b1;
        row_q <= '0;
      end else if (read_req) begin
        row_q <= row_q + 7'd1;
        if (row_last) begin
          strip_active_q <= 1'b0;
          base_q <= base_q + 8'd80;
          slot_q <= slot_q + 3'd1;
          strips_left_q <= strips_left_q - 9'd1;
          if (strips_left_q == 9'd0) begin
            band_open_q <= 1'b0;
          end
        end
      end
    end
  end

  // partition p takes strip rows 16p to 16p+30
  for (genvar p = 0; p < 4; p++) begin : g_row_valid
    logic [6:0] window_row;

    assign window_row = row_q - 7'(16*p);
    assign row_valid[p] = mask_q[p] & (window_row <= 7'd30);
  end

  // align with the read data, three cycles after the request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
      slot_pipe_q <= '0;
    end else begin
      valid_q <= {valid_q[1:0], read_req ? row_valid : 4'd0};
      slot_pipe_q <= {slot_pipe_q[1:0], slot_q};
    end
  end

  assign bc_valid = valid_q[2];
  assign bc_slot = slot_pipe_q[2];

endmodule
