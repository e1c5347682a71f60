module search_control (
  input  logic       clk,
  input  logic       search_clk,
  input  logic       rst_n,

  // port registers
  input  logic       bc_valid,
  input  logic       blk_valid,
  input  logic [6:0] blk_addr,
  input  logic       cmd_valid,
  input  logic [6:0] cmd_row,
  input  logic [6:0] cmd_width,
  input  logic [3:0] cmd_lambda,
  input  logic [7:0] cmd_picture,

  // strip writes
  output logic [4:0] write_row,

  // row loads
  output logic       load_req,
  output logic [7:0] load_addr,
  output logic [2:0] load_word,
  input  logic       load_grant,

  // current reads
  output logic       current_read,
  output logic [7:0] current_addr,

  // column array, already aligned with its stages
  output logic       copy,
  output logic       current_lane,
  output logic       first_next,
  output logic       cost_start,
  output logic       cost_half,
  output logic [3:0] cost_dy_index,
  output logic [3:0] lambda,

  // compare tree
  output logic       tree_start,
  output logic       pass_half,
  output logic [3:0] pass_dy_index,
  output logic       pass_first,
  output logic       pass_last,
  output logic       clear_vector,
  input  logic       result_valid,

  // hand-over to the prediction unit
  input  logic       prediction_busy,
  input  logic       prediction_done,
  input  logic       prediction_row_end,
  output logic       handover,
  output logic [6:0] handover_mb_x,
  output logic [6:0] handover_mb_y,
  output logic [7:0] handover_picture,
  output logic [2:0] handover_slot,
  output logic       handover_row_end,

  // partition status, registered
  output logic       sts_slot_release,
  output logic       sts_buffer_release,
  output logic       sts_cmd_taken,
  output logic       sts_searching,

  // events and clock enables
  output logic       accumulate,
  output logic       strip_wait,
  output logic       block_wait,
  output logic       idle,
  output logic       search_busy,
  output logic       result_pending
);

  localparam int COLUMNS = ms_pkg::COLUMNS;
  localparam int HALVES = 32 / COLUMNS;
  localparam int PASSES = 16 * HALVES;
  localparam int PASS_BITS = $clog2(PASSES);
  localparam int WORDS = (COLUMNS + 16) / 8;
  localparam int HALF_WORDS = COLUMNS / 8;

  // sts_searching leads the first row load by this many cycles
  localparam logic [2:0] ARM_CYCLES = 3'd7;

  // the last row before a following MB is longer, because that MB's costs need
  // this MB's best vector and take COLUMNS + 3 cycles to shift into the columns
  localparam logic [5:0] ROW_END = 6'd15;
  localparam logic [5:0] EXTENDED_END = 6'(COLUMNS + 21);

  // the row ahead of an MB started from idle leaves the costs the same time
  localparam logic [5:0] PROLOGUE_END = (COLUMNS > 26) ? 6'(COLUMNS - 11) : ROW_END;

  // from the last pixel to the record hand-over, with margin
  localparam logic [3:0] DRAIN_CYCLES = 4'd10;

  typedef enum logic [1:0] {
    FRONT_IDLE,
    FRONT_ARM,
    FRONT_RUN
  } sequence_t;

  // row assignment
  logic                 held_valid;
  logic                 row_active;
  logic [6:0]           row_y;
  logic [6:0]           row_width;
  logic [3:0]           row_lambda;
  logic [7:0]           row_picture;
  logic [6:0]           next_mb;
  logic                 activate;
  logic                 retire;
  logic [8:0]           row_span;

  // strips and blocks
  logic                 strip_complete;
  logic [8:0]           strips_done;
  logic [8:0]           strips_needed;
  logic                 strips_ready;
  logic                 block_complete;
  logic [1:0]           blocks_ready;
  logic                 mb_available;

  // MBs between commit and hand-over
  logic [1:0]           in_flight;
  logic                 can_commit;
  logic                 commit_idle;
  logic                 commit_continue;
  logic                 commit;
  logic [2:0]           commit_slot;

  // front sequencer, four cycles ahead of the column array
  sequence_t            front_state;
  logic [2:0]           arm_count;
  logic                 front_prologue;
  logic [PASS_BITS-1:0] front_pass;
  logic [3:0]           front_row;
  logic [5:0]           front_phase;
  logic                 front_extend;
  logic                 front_buffer;
  logic [1:0]           front_sequence;
  logic [6:0]           front_mb_x;
  logic [3:0]           drain_count;
  logic                 front_run;
  logic                 front_last_row;
  logic                 front_last_phase;
  logic                 pixel_valid;
  logic                 row_copy;
  logic                 pass_first_pixel;
  logic                 pass_last_pixel;
  logic                 mb_last_pixel;
  logic                 deadline_passed;
  logic [PASS_BITS-1:0] target_pass;
  logic                 target_changed;
  logic [5:0]           row_end;
  logic [PASS_BITS-1:0] end_pass;

  // load engine
  logic                 loader_busy;
  logic [PASS_BITS-1:0] loader_pass;
  logic [3:0]           loader_row;
  logic [2:0]           loader_word;
  logic [1:0]           loader_sequence;
  logic [2:0]           loader_slot_base;
  logic                 loader_last_row;
  logic                 loader_taken;
  logic [2:0]           loader_slot;
  logic [4:0]           loader_window_row;

  // results waiting for the prediction unit
  logic [6:0]           result_mb_x;
  logic                 result_row_end;
  logic [2:0]           result_slot;

  // column array pipeline
  logic [2:0]           stage_lane;
  logic [3:0]           stage_copy;
  logic [3:0]           stage_first;
  logic [4:0]           stage_accumulate;
  logic [5:0]           stage_last;

  logic [2:0]           release_count;

  // HALVES passes for each dy, the lower dx first
  function automatic logic pass_half_of(input logic [PASS_BITS-1:0] pass);
    return 1'(pass % HALVES);
  endfunction

  function automatic logic [3:0] pass_dy_of(input logic [PASS_BITS-1:0] pass);
    return 4'(pass / HALVES);
  endfunction

  // strip -2 of a band is in slot 6, so strip s is in slot s mod 8
  function automatic logic [2:0] mb_slot_of(input logic [1:0] mb_x_low);
    return {mb_x_low, 1'b0} + 3'd6;
  endfunction

  // row assignment and window strips
  assign activate = ~row_active & held_valid;
  assign retire = prediction_done & prediction_row_end;
  assign row_span = {1'b0, row_width, 1'b0} + 9'd4;
  assign strip_complete = bc_valid & (write_row == 5'd30);
  assign block_complete = blk_valid & (blk_addr == 7'd127);
  assign strips_needed = {1'b0, next_mb, 1'b0} + 9'd6;
  assign strips_ready = strips_done >= strips_needed;
  assign mb_available = row_active & (next_mb != row_width);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      row_active <= 1'b0;
      row_y <= '0;
      row_width <= 7'd1;
      row_lambda <= '0;
      row_picture <= '0;
      next_mb <= '0;
      write_row <= '0;
      strips_done <= '0;
      blocks_ready <= '0;
      sts_cmd_taken <= 1'b0;
    end else begin
      sts_cmd_taken <= activate;

      if (cmd_valid) begin
        held_valid <= 1'b1;
      end else if (activate) begin
        held_valid <= 1'b0;
      end

      if (activate) begin
        row_active <= 1'b1;
        row_y <= cmd_row;
        row_width <= (cmd_width == 7'd0) ? 7'd1 : cmd_width;
        row_lambda <= cmd_lambda;
        row_picture <= cmd_picture;
        next_mb <= '0;
      end else begin
        if (retire) begin
          row_active <= 1'b0;
        end
        if (commit) begin
          next_mb <= next_mb + 7'd1;
        end
      end

      if (bc_valid) begin
        write_row <= strip_complete ? 5'd0 : write_row + 5'd1;
      end

      strips_done <= strips_done + {8'd0, strip_complete} - (retire ? row_span : 9'd0);
      blocks_ready <= blocks_ready + {1'b0, block_complete} - {1'b0, commit};
    end
  end

  // MB start
  assign can_commit = mb_available & (blocks_ready != 2'd0) & strips_ready & ((in_flight == 2'd0) | ~prediction_busy);
  assign commit_idle = (front_state == FRONT_IDLE) & (drain_count == 4'd0) & can_commit;
  assign deadline_passed = front_last_row & (front_phase != 6'd0);
  assign commit_continue = front_run & ~front_prologue & ~loader_busy & ~front_extend & ~deadline_passed & can_commit;
  assign commit = commit_idle | commit_continue;
  assign commit_slot = mb_slot_of(next_mb[1:0]);

  // front sequencer
  assign front_run = (front_state == FRONT_RUN);
  assign front_last_row = ~front_prologue & (front_pass == PASS_BITS'(PASSES - 1)) & (front_row == 4'd15);
  assign row_end = front_prologue ? PROLOGUE_END : ((front_last_row && front_extend) ? EXTENDED_END : ROW_END);
  assign front_last_phase = front_run & (front_phase == row_end);
  assign pixel_valid = front_run & ~front_prologue & (front_phase[5:4] == 2'b00);
  assign row_copy = front_last_phase & (front_prologue | ~front_last_row | front_extend);
  assign pass_first_pixel = pixel_valid & (front_row == 4'd0) & (front_phase == 6'd0);
  assign pass_last_pixel = pixel_valid & (front_row == 4'd15) & (front_phase == 6'd15);
  assign mb_last_pixel = pass_last_pixel & (front_pass == PASS_BITS'(PASSES - 1));

  // the sequencer, load engine and their pipeline run on the column clock,
  // which a commit or a cost start turns on and an empty drain turns off
  always_ff @(posedge search_clk or negedge rst_n) begin
    if (!rst_n) begin
      front_state <= FRONT_IDLE;
      arm_count <= '0;
      front_prologue <= 1'b0;
      front_pass <= '0;
      front_row <= '0;
      front_phase <= '0;
      front_extend <= 1'b0;
      front_buffer <= 1'b0;
      front_sequence <= '0;
      front_mb_x <= '0;
      drain_count <= '0;
      target_pass <= '0;
      target_changed <= 1'b0;
      end_pass <= '0;
      result_mb_x <= '0;
      result_row_end <= 1'b0;
      result_slot <= '0;
    end else begin
      if (drain_count != 4'd0) begin
        drain_count <= drain_count - 4'd1;
      end

      case (front_state)
        FRONT_IDLE: begin
          if (commit_idle) begin
            front_state <= FRONT_ARM;
            arm_count <= ARM_CYCLES - 3'd1;
            front_mb_x <= next_mb;
          end
        end

        FRONT_ARM: begin
          arm_count <= arm_count - 3'd1;
          if (arm_count == 3'd0) begin
            front_state <= FRONT_RUN;
            front_prologue <= 1'b1;
            front_pass <= '0;
            front_row <= '0;
            front_phase <= '0;
            front_sequence <= '0;
          end
        end

        default: begin
          if (!front_last_phase) begin
            front_phase <= front_phase + 6'd1;
          end else begin
            front_phase <= '0;
            front_sequence <= front_sequence + 2'd1;
            if (front_prologue) begin
              front_prologue <= 1'b0;
            end else if (front_last_row) begin
              front_buffer <= ~front_buffer;
              front_pass <= '0;
              front_row <= '0;
              if (front_extend) begin
                front_extend <= 1'b0;
                front_mb_x <= front_mb_x + 7'd1;
              end else begin
                front_state <= FRONT_IDLE;
                drain_count <= DRAIN_CYCLES;
              end
            end else begin
              front_row <= front_row + 4'd1;
              if (front_row == 4'd15) begin
                front_pass <= front_pass + PASS_BITS'(1);
              end
            end
          end
        end
      endcase

      if (commit_continue) begin
        front_extend <= 1'b1;
      end

      // costs of the next pass, once this pass has taken its own
      target_changed <= pixel_valid & (front_row == 4'd0) & (front_phase == 6'd8);
      if (pixel_valid && front_row == 4'd0 && front_phase == 6'd8) begin
        target_pass <= (front_pass == PASS_BITS'(PASSES - 1)) ? '0 : front_pass + PASS_BITS'(1);
      end

      if (pass_last_pixel) begin
        end_pass <= front_pass;
      end

      if (mb_last_pixel) begin
        result_mb_x <= front_mb_x;
        result_row_end <= (front_mb_x == row_width - 7'd1);
        result_slot <= mb_slot_of(front_mb_x[1:0]);
      end
    end
  end

  assign current_read = pixel_valid & ~front_phase[0];
  assign current_addr = {front_buffer, front_row, front_phase[3:1]};

  // row r may be loaded from the last front cycle of row r-2 on, because its
  // words land in the next-row register with or after the copy of row r-1
  assign loader_last_row = (loader_pass == PASS_BITS'(PASSES - 1)) & (loader_row == 4'd15);
  assign load_req = loader_busy & front_run & ((loader_sequence == front_sequence + 2'd1) | ((loader_sequence == front_sequence + 2'd2) & front_last_phase));
  assign loader_taken = load_req & load_grant;
  assign loader_slot = loader_slot_base + 3'(HALF_WORDS * pass_half_of(loader_pass)) + loader_word;
  assign loader_window_row = {1'b0, loader_row} + {1'b0, pass_dy_of(loader_pass)};
  assign load_addr = {loader_slot, loader_window_row};
  assign load_word = loader_word;

  always_ff @(posedge search_clk or negedge rst_n) begin
    if (!rst_n) begin
      loader_busy <= 1'b0;
      loader_pass <= '0;
      loader_row <= '0;
      loader_word <= '0;
      loader_sequence <= '0;
      loader_slot_base <= '0;
    end else begin
      if (commit) begin
        loader_busy <= 1'b1;
        loader_pass <= '0;
        loader_row <= '0;
        loader_word <= '0;
        loader_slot_base <= commit_slot;
        if (commit_idle) begin
          loader_sequence <= 2'd1;
        end
      end else if (loader_taken) begin
        if (loader_word == 3'(WORDS - 1)) begin
          loader_word <= '0;
          loader_sequence <= loader_sequence + 2'd1;
          if (loader_last_row) begin
            loader_busy <= 1'b0;
          end else begin
            loader_row <= loader_row + 4'd1;
            if (loader_row == 4'd15) begin
              loader_pass <= loader_pass + PASS_BITS'(1);
            end
          end
        end else begin
          loader_word <= loader_word + 3'd1;
        end
      end
    end
  end

  // column array and tree timing, front cycle plus 3 to 6
  always_ff @(posedge search_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_lane <= '0;
      stage_copy <= '0;
      stage_first <= '0;
      stage_accumulate <= '0;
      stage_last <= '0;
    end else begin
      stage_lane <= {stage_lane[1:0], front_phase[0]};
      stage_copy <= {stage_copy[2:0], row_copy};
      stage_first <= {stage_first[2:0], pass_first_pixel};
      stage_accumulate <= {stage_accumulate[3:0], pixel_valid};
      stage_last <= {stage_last[4:0], pass_last_pixel};
    end
  end

  assign current_lane = stage_lane[2];
  assign copy = stage_copy[3];
  assign first_next = stage_first[3];
  assign accumulate = stage_accumulate[4];
  assign tree_start = stage_last[5];
  assign cost_start = commit_idle | result_valid | target_changed;
  assign cost_half = pass_half_of(target_pass);
  assign cost_dy_index = pass_dy_of(target_pass);
  assign lambda = row_lambda;
  assign pass_half = pass_half_of(end_pass);
  assign pass_dy_index = pass_dy_of(end_pass);
  assign pass_first = (end_pass == '0);
  assign pass_last = (end_pass == PASS_BITS'(PASSES - 1));
  assign clear_vector = activate;

  // hand-over and slot release
  assign handover = (result_valid | result_pending) & ~prediction_busy;
  assign handover_mb_x = result_mb_x;
  assign handover_mb_y = row_y;
  assign handover_picture = row_picture;
  assign handover_slot = result_slot;
  assign handover_row_end = result_row_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_pending <= 1'b0;
      in_flight <= '0;
      release_count <= '0;
      sts_slot_release <= 1'b0;
    end else begin
      result_pending <= (result_valid | result_pending) & ~handover;
      in_flight <= in_flight + {1'b0, commit} - {1'b0, handover};
      release_count <= release_count - {2'd0, (release_count != 3'd0)} + (prediction_done ? (prediction_row_end ? 3'd6 : 3'd2) : 3'd0);
      sts_slot_release <= (release_count != 3'd0);
    end
  end

  // status, and waiting events counted a cycle later
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sts_searching <= 1'b0;
      sts_buffer_release <= 1'b0;
      block_wait <= 1'b0;
      strip_wait <= 1'b0;
      idle <= 1'b0;
    end else begin
      block_wait <= mb_available & (blocks_ready == 2'd0);
      strip_wait <= mb_available & (blocks_ready != 2'd0) & ~strips_ready;
      idle <= ~row_active & ~held_valid & ~search_busy & ~prediction_busy;
      sts_buffer_release <= mb_last_pixel;
      sts_searching <= commit_idle | (front_state == FRONT_ARM) | (front_run & (loader_busy | front_extend | ~deadline_passed));
    end
  end

  assign search_busy = (front_state != FRONT_IDLE) | (drain_count != 4'd0);

  // the next row must be in the next-row register before it is copied
  row_loaded_in_time : assert property (
    @(posedge clk) disable iff (!rst_n)
    !(front_last_phase && row_copy && loader_busy && loader_sequence == front_sequence + 2'd1)
  );

  loads_follow_searching : assert property (
    @(posedge clk) disable iff (!rst_n)
    !load_req || sts_searching
  );

endmodule
