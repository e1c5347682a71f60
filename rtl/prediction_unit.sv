module prediction_unit (
  input  logic        clk,
  input  logic        rst_n,

  // result of a search, taken while idle
  input  logic        handover,
  input  logic [4:0]  handover_dx,
  input  logic [3:0]  handover_dy,
  input  logic [16:0] handover_cost,
  input  logic        handover_zero_bias,
  input  logic [6:0]  handover_mb_x,
  input  logic [6:0]  handover_mb_y,
  input  logic [7:0]  handover_picture,
  input  logic [2:0]  handover_slot,
  input  logic        handover_row_end,
  output logic [63:0] offered_record,
  input  logic        record_sent,

  // window reads
  output logic        predict_req,
  output logic [7:0]  predict_addr,
  output logic        predict_background,
  input  logic        predict_grant,
  input  logic        capture_predict,
  input  logic        capture_background,
  input  logic [63:0] background_data,
  input  logic        diff_predict,
  input  logic        diff_background,
  input  logic [71:0] diff_data,

  // output words
  input  logic [1:0]  free_words,
  input  logic [2:0]  credits,
  output logic        push,
  output logic [63:0] push_data,
  output logic        push_record,
  output logic        push_last,

  output logic        busy,
  output logic        done,
  output logic        row_end
);

  typedef enum logic [1:0] {
    STEP_RECORD,
    STEP_WAIT,
    STEP_ISSUE,
    STEP_DRAIN
  } step_t;

  // record beat, dx in the low byte
  function automatic logic [63:0] record_of(
    input logic [4:0]  dx,
    input logic [3:0]  dy,
    input logic [16:0] cost,
    input logic        bias,
    input logic [6:0]  mb_x,
    input logic [6:0]  mb_y,
    input logic [7:0]  picture
  );
    return {picture, 1'b0, mb_y, 1'b0, mb_x, 6'd0, bias, cost, {4{dy[3]}}, dy, {3{dx[4]}}, dx};
  endfunction

  step_t       step;
  logic [4:0]  vector_dx;
  logic [3:0]  vector_dy;
  logic [16:0] cost;
  logic        zero_bias;
  logic [6:0]  mb_x;
  logic [6:0]  mb_y;
  logic [7:0]  picture;
  logic [2:0]  slot;
  logic [3:0]  row;
  logic [2:0]  read_index;
  logic [1:0]  word_base;
  logic [2:0]  offset;
  logic [2:0]  read_slot;
  logic [4:0]  read_row;
  logic        read_taken;
  logic        last_read;
  logic [2:0]  pending_words;
  logic        row_room;
  logic        row_start;

  // returned words
  logic [71:0]     diff_low;
  logic [71:0]     diff_high;
  logic [63:0]     background_q;
  logic [71:0]     aligned_q;
  logic            aligned_valid;
  logic [143:0]    diff_pair;
  logic [71:0]     aligned;
  logic [7:0][9:0] value;
  logic [63:0]     predicted;

  assign offered_record = record_of(handover_dx, handover_dy, handover_cost, handover_zero_bias, handover_mb_x, handover_mb_y, handover_picture);

  // the vector's first pixel is at dx + 16 from the first pixel of the MB's strips
  assign word_base = {~vector_dx[4], vector_dx[3]};
  assign offset = vector_dx[2:0];

  // reads of a row: vector words 0 and 1, background 0, vector word 2, background 1
  always_comb begin
    case (read_index)
      3'd0: read_slot = slot + {1'b0, word_base};
      3'd1: read_slot = slot + {1'b0, word_base} + 3'd1;
      3'd2: read_slot = slot + 3'd2;
      3'd3: read_slot = slot + {1'b0, word_base} + 3'd2;
      default: read_slot = slot + 3'd3;
    endcase
  end

  assign predict_background = (read_index == 3'd2) | (read_index == 3'd4);
  assign read_row = {1'b0, row} + (predict_background ? 5'd8 : {1'b0, vector_dy ^ 4'b1000});
  assign predict_addr = {read_slot, read_row};
  assign predict_req = (step == STEP_ISSUE);
  assign read_taken = predict_req & predict_grant;
  assign last_read = read_taken & (read_index == 3'd4) & (row == 4'd15);

  // a row starts when every word queued or still being read has a credit, so
  // that at most its own two words can wait in the two-word queue
  assign row_room = ({1'b0, 2'd2 - free_words} + pending_words) <= credits;
  assign row_start = row_room & (((step == STEP_WAIT) & busy) | (read_taken & (read_index == 3'd4) & (row != 4'd15)));

  // the slots of this MB may be released once its last read is taken
  assign done = last_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= STEP_RECORD;
      vector_dx <= '0;
      vector_dy <= '0;
      cost <= '0;
      zero_bias <= 1'b0;
      mb_x <= '0;
      mb_y <= '0;
      picture <= '0;
      slot <= '0;
      row_end <= 1'b0;
      row <= '0;
      read_index <= '0;
    end else begin
      if (handover) begin
        busy <= 1'b1;
        step <= record_sent ? STEP_WAIT : STEP_RECORD;
        vector_dx <= handover_dx;
        vector_dy <= handover_dy;
        cost <= handover_cost;
        zero_bias <= handover_zero_bias;
        mb_x <= handover_mb_x;
        mb_y <= handover_mb_y;
        picture <= handover_picture;
        slot <= handover_slot;
        row_end <= handover_row_end;
        row <= '0;
        read_index <= '0;
      end else if (busy) begin
        case (step)
          STEP_RECORD: begin
            if (free_words != 2'd0) begin
              step <= STEP_WAIT;
            end
          end

          STEP_WAIT: begin
            if (row_start) begin
              step <= STEP_ISSUE;
            end
          end

          // rows follow each other without a gap while credits last
          STEP_ISSUE: begin
            if (read_taken) begin
              read_index <= read_index + 3'd1;
              if (read_index == 3'd4) begin
                read_index <= '0;
                if (row == 4'd15) begin
                  step <= STEP_DRAIN;
                end else begin
                  row <= row + 4'd1;
                  step <= row_start ? STEP_ISSUE : STEP_WAIT;
                end
              end
            end
          end

          default: begin
            if (push_last) begin
              busy <= 1'b0;
            end
          end
        endcase
      end
    end
  end

  // vector words shift through a pair, background words arrive a cycle earlier
  assign diff_pair = {diff_high, diff_low};

  always_comb begin
    for (int pixel = 0; pixel < 8; pixel++) begin
      aligned[9*pixel +: 9] = diff_pair[9*(pixel + {29'd0, offset}) +: 9];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      diff_low <= '0;
      diff_high <= '0;
      background_q <= '0;
      aligned_q <= '0;
      aligned_valid <= 1'b0;
      pending_words <= '0;
    end else begin
      if (diff_predict && !diff_background) begin
        diff_low <= diff_high;
        diff_high <= diff_data;
      end
      if (capture_predict && capture_background) begin
        background_q <= background_data;
      end
      aligned_valid <= diff_predict & diff_background;
      if (diff_predict && diff_background) begin
        aligned_q <= aligned;
      end
      pending_words <= pending_words + (row_start ? 3'd2 : 3'd0) - {2'd0, aligned_valid};
    end
  end

  // clip(r - g + co-located g) to 0..255
  always_comb begin
    for (int pixel = 0; pixel < 8; pixel++) begin
      value[pixel] = {aligned_q[9*pixel+8], aligned_q[9*pixel +: 9]} + {2'b00, background_q[8*pixel +: 8]};
      if (value[pixel][9]) begin
        predicted[8*pixel +: 8] = 8'd0;
      end else if (value[pixel][8]) begin
        predicted[8*pixel +: 8] = 8'd255;
      end else begin
        predicted[8*pixel +: 8] = value[pixel][7:0];
      end
    end
  end

  assign push = (busy & (step == STEP_RECORD) & (free_words != 2'd0)) | aligned_valid;
  assign push_record = ~aligned_valid;
  assign push_data = aligned_valid ? predicted : record_of(vector_dx, vector_dy, cost, zero_bias, mb_x, mb_y, picture);
  assign push_last = aligned_valid & (step == STEP_DRAIN) & (pending_words == 3'd1);

endmodule
