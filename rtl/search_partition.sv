module search_partition (
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_si,
  output logic         ring_so,
  input  logic         ring_shift,
  input  logic         ring_capture,
  input  logic         ring_update,

  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic         bist_en,
  input  logic         bist_start,
  output logic         bist_done,
  output logic         bist_fail,

  input  logic [127:0] bc_data,
  input  logic [2:0]   bc_slot,
  input  logic         bc_valid,

  input  logic [31:0]  blk_data,
  input  logic [6:0]   blk_addr,
  input  logic         blk_valid,

  input  logic [6:0]   cmd_row,
  input  logic [6:0]   cmd_width,
  input  logic [3:0]   cmd_lambda,
  input  logic [7:0]   cmd_picture,
  input  logic         cmd_valid,

  output logic         sts_slot_release,
  output logic         sts_buffer_release,
  output logic         sts_cmd_taken,
  output logic         sts_searching,

  output logic [63:0]  out_data,
  output logic         out_kind,
  output logic         out_valid,
  input  logic         out_credit
);

  localparam int COLUMNS = ms_pkg::COLUMNS;
  localparam int STATUS_BITS = ms_pkg::PARTITION_STATUS_BITS;

  logic                     rst_n;

  // clocks
  logic                     column_clk;
  logic                     tree_clk;
  logic                     memory_clk;
  logic                     port_clk;
  logic                     bist_clk;
  logic                     column_enable;
  logic                     tree_enable;
  logic                     memory_enable;
  logic                     port_enable;
  logic                     bist_enable;
  logic [3:0]               memory_tail;
  logic [3:0]               bist_tail;

  // port registers
  logic                     bc_valid_q;
  logic [127:0]             bc_data_q;
  logic [2:0]               bc_slot_q;
  logic                     blk_valid_q;
  logic [31:0]              blk_data_q;
  logic [6:0]               blk_addr_q;
  logic                     cmd_valid_q;
  logic [6:0]               cmd_row_q;
  logic [6:0]               cmd_width_q;
  logic [3:0]               cmd_lambda_q;
  logic [7:0]               cmd_picture_q;
  logic                     out_credit_q;
  logic                     bist_en_q;
  logic                     bist_start_q;

  // search control
  logic [4:0]               write_row;
  logic                     load_req;
  logic [7:0]               load_addr;
  logic [2:0]               load_word;
  logic                     load_grant;
  logic                     current_read;
  logic [7:0]               current_addr;
  logic [31:0]              current_word;
  logic                     copy;
  logic                     current_lane;
  logic                     first_next;
  logic                     cost_start;
  logic                     cost_half;
  logic [3:0]               cost_dy_index;
  logic [3:0]               lambda;
  logic                     tree_start;
  logic                     pass_half;
  logic [3:0]               pass_dy_index;
  logic                     pass_first;
  logic                     pass_last;
  logic                     clear_vector;
  logic                     result_valid;
  logic                     result_pending;
  logic                     handover;
  logic [6:0]               handover_mb_x;
  logic [6:0]               handover_mb_y;
  logic [7:0]               handover_picture;
  logic [2:0]               handover_slot;
  logic                     handover_row_end;
  logic                     accumulate;
  logic                     strip_wait;
  logic                     block_wait;
  logic                     idle;
  logic                     search_busy;

  // window store
  logic                     predict_req;
  logic [7:0]               predict_addr;
  logic                     predict_background;
  logic                     predict_grant;
  logic                     capture_predict;
  logic                     capture_background;
  logic [63:0]              background_data;
  logic                     diff_load;
  logic [2:0]               diff_word;
  logic                     diff_predict;
  logic                     diff_background;
  logic [71:0]              diff_data;

  // columns and tree
  logic [COLUMNS-1:0][16:0] sums;
  logic [16:0]              result_cost;
  logic [4:0]               result_dx;
  logic [3:0]               result_dy;
  logic                     zero_bias;
  logic [4:0]               previous_dx;
  logic [3:0]               previous_dy;

  // prediction and output
  logic [63:0]              offered_record;
  logic                     record_sent;
  logic                     push;
  logic [63:0]              push_data;
  logic                     push_record;
  logic                     push_last;
  logic [1:0]               free_words;
  logic [2:0]               credits_left;
  logic                     prediction_busy;
  logic                     prediction_done;
  logic                     prediction_row_end;
  logic                     out_load;
  logic                     queued;
  logic                     sent_last;
  logic                     output_wait;

  // memory test
  logic [2:0]               bist_sel;
  logic                     bist_men;
  logic                     bist_wen;
  logic                     bist_ren;
  logic [7:0]               bist_addr;
  logic                     bist_pattern;
  logic                     bist_check;
  logic                     bist_expect;
  logic [2:0]               bist_mismatch;
  logic                     bist_complete;
  logic                     bist_any_fail;
  logic [2:0]               bist_fail_macro;

  // event counts and ring
  logic [31:0]              mbs_done;
  logic [31:0]              search_cycles;
  logic [31:0]              strip_wait_cycles;
  logic [31:0]              block_wait_cycles;
  logic [31:0]              output_wait_cycles;
  logic [31:0]              idle_cycles;
  logic [STATUS_BITS-1:0]   live;
  logic [STATUS_BITS-1:0]   snapshot;
  logic                     capture_req;
  logic                     capture_ack;
  logic                     held_config;
  logic                     update_toggle;

  // chains are stitched into the netlist after the floorplan
  assign scan_out = '0;

  // local retime of the released core reset
  reset_sync u_reset (
    .clk      (core_clk),
    .rst_n_in (core_rst_n),
    .test_mode(test_mode),
    .rst_n_out(rst_n)
  );

  // valids and single controls
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      bc_valid_q <= 1'b0;
      blk_valid_q <= 1'b0;
      cmd_valid_q <= 1'b0;
      out_credit_q <= 1'b0;
      bist_en_q <= 1'b0;
      bist_start_q <= 1'b0;
    end else begin
      bc_valid_q <= bc_valid;
      blk_valid_q <= blk_valid;
      cmd_valid_q <= cmd_valid;
      out_credit_q <= out_credit;
      bist_en_q <= bist_en;
      bist_start_q <= bist_start;
    end
  end

  // strip rows are written in the cycle after they arrive, so these take
  // every edge of the port clock and need no enable on their wide fan-out
  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      bc_data_q <= '0;
      bc_slot_q <= '0;
    end else begin
      bc_data_q <= bc_data;
      bc_slot_q <= bc_slot;
    end
  end

  // block words stay for a held write, and the row assignment stays while it waits
  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      blk_data_q <= '0;
      blk_addr_q <= '0;
      cmd_row_q <= '0;
      cmd_width_q <= '0;
      cmd_lambda_q <= '0;
      cmd_picture_q <= '0;
    end else begin
      if (blk_valid) begin
        blk_data_q <= blk_data;
        blk_addr_q <= blk_addr;
      end
      if (cmd_valid) begin
        cmd_row_q <= cmd_row;
        cmd_width_q <= cmd_width;
        cmd_lambda_q <= cmd_lambda;
        cmd_picture_q <= cmd_picture;
      end
    end
  end

  // root clock gates, so a waiting partition runs only control, counters and ring
  assign column_enable = search_busy | cost_start;
  assign tree_enable = search_busy | result_pending | clear_vector | prediction_busy | queued;

  // the wrappers are clocked during reset, so their pin registers and checks start known
  assign memory_enable = ~rst_n | bc_valid_q | blk_valid_q | search_busy | prediction_busy | bist_enable | (|memory_tail);
  assign bist_enable = bist_en_q | (|bist_tail);

  // the raw valids open the port gate, so a word is taken in the cycle it arrives
  assign port_enable = bc_valid | blk_valid | cmd_valid | out_load;

  // the memory clock runs four cycles past the last request to empty the read
  // pipeline, and the test clock four cycles past bist_en to idle the controller
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_tail <= '0;
      bist_tail <= '0;
    end else begin
      memory_tail <= {memory_tail[2:0], bc_valid_q | blk_valid_q | search_busy | prediction_busy | bist_enable};
      bist_tail <= {bist_tail[2:0], bist_en_q};
    end
  end

  clock_gate u_column_gate (
    .clk        (core_clk),
    .enable     (column_enable),
    .test_enable(test_mode),
    .gated_clk  (column_clk)
  );

  clock_gate u_tree_gate (
    .clk        (core_clk),
    .enable     (tree_enable),
    .test_enable(test_mode),
    .gated_clk  (tree_clk)
  );

  clock_gate u_memory_gate (
    .clk        (core_clk),
    .enable     (memory_enable),
    .test_enable(test_mode),
    .gated_clk  (memory_clk)
  );

  clock_gate u_port_gate (
    .clk        (core_clk),
    .enable     (port_enable),
    .test_enable(test_mode),
    .gated_clk  (port_clk)
  );

  clock_gate u_bist_gate (
    .clk        (core_clk),
    .enable     (bist_enable),
    .test_enable(test_mode),
    .gated_clk  (bist_clk)
  );

  search_control u_control (
    .clk               (core_clk),
    .search_clk        (column_clk),
    .rst_n             (rst_n),
    .bc_valid          (bc_valid_q),
    .blk_valid         (blk_valid_q),
    .blk_addr          (blk_addr_q),
    .cmd_valid         (cmd_valid_q),
    .cmd_row           (cmd_row_q),
    .cmd_width         (cmd_width_q),
    .cmd_lambda        (cmd_lambda_q),
    .cmd_picture       (cmd_picture_q),
    .write_row         (write_row),
    .load_req          (load_req),
    .load_addr         (load_addr),
    .load_word         (load_word),
    .load_grant        (load_grant),
    .current_read      (current_read),
    .current_addr      (current_addr),
    .copy              (copy),
    .current_lane      (current_lane),
    .first_next        (first_next),
    .cost_start        (cost_start),
    .cost_half         (cost_half),
    .cost_dy_index     (cost_dy_index),
    .lambda            (lambda),
    .tree_start        (tree_start),
    .pass_half         (pass_half),
    .pass_dy_index     (pass_dy_index),
    .pass_first        (pass_first),
    .pass_last         (pass_last),
    .clear_vector      (clear_vector),
    .result_valid      (result_valid),
    .prediction_busy   (prediction_busy),
    .prediction_done   (prediction_done),
    .prediction_row_end(prediction_row_end),
    .handover          (handover),
    .handover_mb_x     (handover_mb_x),
    .handover_mb_y     (handover_mb_y),
    .handover_picture  (handover_picture),
    .handover_slot     (handover_slot),
    .handover_row_end  (handover_row_end),
    .sts_slot_release  (sts_slot_release),
    .sts_buffer_release(sts_buffer_release),
    .sts_cmd_taken     (sts_cmd_taken),
    .sts_searching     (sts_searching),
    .accumulate        (accumulate),
    .strip_wait        (strip_wait),
    .block_wait        (block_wait),
    .idle              (idle),
    .search_busy       (search_busy),
    .result_pending    (result_pending)
  );

  window_store u_window (
    .clk               (memory_clk),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .write_req         (bc_valid_q),
    .write_addr        ({bc_slot_q, write_row}),
    .write_data        (bc_data_q),
    .load_req          (load_req),
    .load_addr         (load_addr),
    .load_word         (load_word),
    .load_grant        (load_grant),
    .predict_req       (predict_req),
    .predict_addr      (predict_addr),
    .predict_background(predict_background),
    .predict_grant     (predict_grant),
    .capture_predict   (capture_predict),
    .capture_background(capture_background),
    .background_data   (background_data),
    .diff_load         (diff_load),
    .diff_word         (diff_word),
    .diff_predict      (diff_predict),
    .diff_background   (diff_background),
    .diff_data         (diff_data),
    .bist_sel          (bist_sel[1:0]),
    .bist_men          (bist_men),
    .bist_wen          (bist_wen),
    .bist_ren          (bist_ren),
    .bist_addr         (bist_addr),
    .bist_pattern      (bist_pattern),
    .bist_check        (bist_check),
    .bist_expect       (bist_expect),
    .bist_mismatch     (bist_mismatch[1:0])
  );

  current_store u_current (
    .clk          (memory_clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .write_valid  (blk_valid_q),
    .write_addr   (blk_addr_q),
    .write_data   (blk_data_q),
    .read_req     (current_read),
    .read_addr    (current_addr),
    .read_data    (current_word),
    .bist_sel     (bist_sel[2]),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_check   (bist_check),
    .bist_expect  (bist_expect),
    .bist_mismatch(bist_mismatch[2])
  );

  column_array u_columns (
    .clk          (column_clk),
    .rst_n        (rst_n),
    .load_valid   (diff_load),
    .load_word    (diff_word),
    .load_data    (diff_data),
    .copy         (copy),
    .current_word (current_word),
    .current_lane (current_lane),
    .first_next   (first_next),
    .cost_start   (cost_start),
    .cost_half    (cost_half),
    .cost_dy_index(cost_dy_index),
    .previous_dx  (previous_dx),
    .previous_dy  (previous_dy),
    .lambda       (lambda),
    .sums         (sums)
  );

  compare_tree u_tree (
    .clk          (tree_clk),
    .rst_n        (rst_n),
    .sums         (sums),
    .start        (tree_start),
    .pass_half    (pass_half),
    .pass_dy_index(pass_dy_index),
    .pass_first   (pass_first),
    .pass_last    (pass_last),
    .clear_vector (clear_vector),
    .lambda       (lambda),
    .result_valid (result_valid),
    .result_cost  (result_cost),
    .result_dx    (result_dx),
    .result_dy    (result_dy),
    .zero_bias    (zero_bias),
    .previous_dx  (previous_dx),
    .previous_dy  (previous_dy)
  );

  prediction_unit u_prediction (
    .clk               (tree_clk),
    .rst_n             (rst_n),
    .handover          (handover),
    .handover_dx       (result_dx),
    .handover_dy       (result_dy),
    .handover_cost     (result_cost),
    .handover_zero_bias(zero_bias),
    .handover_mb_x     (handover_mb_x),
    .handover_mb_y     (handover_mb_y),
    .handover_picture  (handover_picture),
    .handover_slot     (handover_slot),
    .handover_row_end  (handover_row_end),
    .offered_record    (offered_record),
    .record_sent       (record_sent),
    .predict_req       (predict_req),
    .predict_addr      (predict_addr),
    .predict_background(predict_background),
    .predict_grant     (predict_grant),
    .capture_predict   (capture_predict),
    .capture_background(capture_background),
    .background_data   (background_data),
    .diff_predict      (diff_predict),
    .diff_background   (diff_background),
    .diff_data         (diff_data),
    .free_words        (free_words),
    .credits           (credits_left),
    .push              (push),
    .push_data         (push_data),
    .push_record       (push_record),
    .push_last         (push_last),
    .busy              (prediction_busy),
    .done              (prediction_done),
    .row_end           (prediction_row_end)
  );

  output_port u_output (
    .clk         (core_clk),
    .queue_clk   (tree_clk),
    .port_clk    (port_clk),
    .rst_n       (rst_n),
    .record_offer(handover),
    .record_word (offered_record),
    .record_sent (record_sent),
    .push        (push),
    .push_data   (push_data),
    .push_record (push_record),
    .push_last   (push_last),
    .free_words  (free_words),
    .credits_left(credits_left),
    .out_credit  (out_credit_q),
    .out_valid   (out_valid),
    .out_data    (out_data),
    .out_kind    (out_kind),
    .out_load    (out_load),
    .queued      (queued),
    .sent_last   (sent_last),
    .waiting     (output_wait)
  );

  march_bist #(
    .MACROS(3)
  ) u_bist (
    .clk          (bist_clk),
    .rst_n        (rst_n),
    .bist_en      (bist_en_q),
    .bist_start   (bist_start_q),
    .bist_sel     (bist_sel),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_check   (bist_check),
    .bist_expect  (bist_expect),
    .bist_mismatch(bist_mismatch),
    .done         (bist_complete),
    .fail         (bist_any_fail),
    .fail_macro   (bist_fail_macro)
  );

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
    end else begin
      bist_done <= bist_complete;
      bist_fail <= bist_any_fail;
    end
  end

  event_counters u_counters (
    .clk               (core_clk),
    .column_clk        (column_clk),
    .queue_clk         (tree_clk),
    .port_clk          (port_clk),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .mb_done           (sent_last),
    .search_cycle      (accumulate),
    .strip_wait        (strip_wait),
    .block_wait        (block_wait),
    .output_wait       (output_wait),
    .idle              (idle),
    .mbs_done          (mbs_done),
    .search_cycles     (search_cycles),
    .strip_wait_cycles (strip_wait_cycles),
    .block_wait_cycles (block_wait_cycles),
    .output_wait_cycles(output_wait_cycles),
    .idle_cycles       (idle_cycles)
  );

  // frame bits 199:1, bit 0 being the node's loaded flag
  assign live = {idle_cycles, output_wait_cycles, block_wait_cycles, strip_wait_cycles, search_cycles, mbs_done, 3'b000, bist_fail_macro, bist_complete};

  ring_core_port #(
    .STATUS_BITS(STATUS_BITS)
  ) u_ring_port (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .capture_req(capture_req),
    .capture_ack(capture_ack),
    .live       (live),
    .snapshot   (snapshot)
  );

  ring_node #(
    .CONFIG_BITS(0),
    .STATUS_BITS(STATUS_BITS)
  ) u_ring_node (
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .test_mode    (test_mode),
    .ring_shift   (ring_shift),
    .ring_capture (ring_capture),
    .ring_update  (ring_update),
    .ring_si      (ring_si),
    .ring_so      (ring_so),
    .core_rst_n   (core_rst_n),
    .capture_req  (capture_req),
    .capture_ack  (capture_ack),
    .snapshot     (snapshot),
    .held_config  (held_config),
    .update_toggle(update_toggle)
  );

endmodule
