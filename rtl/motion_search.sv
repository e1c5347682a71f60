module motion_search (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic [127:0] s_cur_tdata,
  input  logic         s_cur_tvalid,
  // tlast is not used, beats are counted from tuser
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         s_cur_tlast,
  input  logic         s_cur_tuser,
  output logic         s_cur_tready,
  input  logic [127:0] s_ref_tdata,
  input  logic         s_ref_tvalid,
  input  logic         s_ref_tlast,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         s_ref_tuser,
  output logic         s_ref_tready,
  output logic [127:0] m_out_tdata,
  output logic         m_out_tvalid,
  output logic         m_out_tlast,
  output logic         m_out_tuser,
  output logic [1:0]   m_out_tid,
  input  logic         m_out_tready,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_si,
  input  logic         ring_shift,
  input  logic         ring_capture,
  input  logic         ring_update,
  output logic         ring_so,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic         bist_en,
  input  logic         bist_start,
  output logic         bist_done,
  output logic         bist_fail
);

  import ms_pkg::*;

  logic                       core_reset_n;
  logic                       capture_req;
  logic                       capture_ack;
  logic [TOP_STATUS_BITS-1:0] status_live;
  logic [TOP_STATUS_BITS-1:0] status_snapshot;
  logic [TOP_CONFIG_BITS-1:0] held_config;
  logic                       update_toggle;
  // the zero fields of the frame are never stored
  /* verilator lint_off UNUSEDSIGNAL */
  logic [TOP_CONFIG_BITS-1:0] config_q;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                       config_valid;
  logic [6:0]                 config_width;
  logic [6:0]                 config_height;
  logic [3:0]                 config_lambda;
  logic                       ring_top_so;
  logic                       ring_p0_so;
  logic                       ring_p1_so;
  logic                       ring_p3_so;

  logic                       ref_picture_start;
  logic [6:0]                 picture_width;
  logic [6:0]                 picture_height;
  logic [3:0]                 picture_lambda;
  logic                       cur_picture_start;
  logic                       ref_start_allowed;
  logic                       cur_start_allowed;
  logic                       strip_write_req;
  logic [7:0]                 strip_write_addr;
  logic [127:0]               strip_write_data;
  logic                       strip_write_grant;
  logic                       strip_consumed;
  logic                       strip_available;
  logic                       strip_read_req;
  logic [7:0]                 strip_read_addr;
  logic [127:0]               strip_read_data;
  logic                       band_valid;
  logic [3:0]                 band_mask;
  logic [6:0]                 band_width;
  logic                       cmd_ready;
  logic                       band_start;
  logic                       band_done;
  logic [3:0]                 bc_valid;
  logic [2:0]                 bc_slot;
  logic [3:0]                 cmd_valid;
  logic [4:0]                 cmd_band;
  logic [6:0]                 cmd_width;
  logic [3:0]                 cmd_lambda;
  logic [7:0]                 cmd_picture;
  logic [3:0]                 slot_free;
  logic                       block_write_req;
  logic [1:0]                 block_write_partition;
  logic [6:0]                 block_write_addr;
  logic [31:0]                block_write_data;
  logic                       block_write_grant;
  logic [3:0]                 blk_valid;
  logic [1:0][6:0]            blk_addr_pair;
  logic [1:0][31:0]           blk_data_pair;
  logic [3:0]                 word_credit;

  logic [3:0]                 bist_sel;
  logic                       bist_men;
  logic                       bist_wen;
  logic                       bist_ren;
  logic [7:0]                 bist_addr;
  logic                       bist_pattern;
  logic                       bist_check;
  logic                       bist_expect;
  logic [3:0]                 bist_mismatch;
  logic                       top_bist_done;
  logic                       top_bist_fail;
  logic [3:0]                 top_fail_macro;
  logic                       bist_done_q;
  logic                       bist_fail_q;
  logic                       bist_en_q;
  logic                       bist_start_q;
  logic                       bist_running;
  logic                       bist_start_taken;
  logic                       bist_all_done;

  // top side of the retiming registers
  logic [3:0]                 sts_slot_release;
  logic [3:0]                 sts_buffer_release;
  logic [3:0]                 sts_cmd_taken;
  logic [3:0]                 sts_searching;
  logic [3:0][63:0]           word_data;
  logic [3:0]                 word_kind;
  logic [3:0]                 word_valid;
  logic [3:0]                 partition_bist_done;
  logic [3:0]                 partition_bist_fail;

  // partition side of the retiming registers
  logic [3:0][127:0]          part_bc_data;
  logic [3:0][2:0]            part_bc_slot;
  logic [3:0]                 part_bc_valid;
  logic [3:0][31:0]           part_blk_data;
  logic [3:0][6:0]            part_blk_addr;
  logic [3:0]                 part_blk_valid;
  logic [3:0][6:0]            part_cmd_row;
  logic [3:0][6:0]            part_cmd_width;
  logic [3:0][3:0]            part_cmd_lambda;
  logic [3:0][7:0]            part_cmd_picture;
  logic [3:0]                 part_cmd_valid;
  logic [3:0]                 part_out_credit;
  logic [3:0]                 part_bist_start;
  logic [3:0]                 part_sts_slot_release;
  logic [3:0]                 part_sts_buffer_release;
  logic [3:0]                 part_sts_cmd_taken;
  logic [3:0]                 part_sts_searching;
  logic [3:0][63:0]           part_out_data;
  logic [3:0]                 part_out_kind;
  logic [3:0]                 part_out_valid;
  logic [3:0]                 part_bist_done;
  logic [3:0]                 part_bist_fail;

  // core reset
  reset_sync u_reset_sync (
    .clk      (core_clk),
    .rst_n_in (core_rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_reset_n)
  );

  // ring node of the top
  ring_node #(
    .CONFIG_BITS (TOP_CONFIG_BITS),
    .STATUS_BITS (TOP_STATUS_BITS),
    .CONFIG_RESET(TOP_CONFIG_RESET),
    .CONFIG_MASK (TOP_CONFIG_MASK)
  ) u_ring_node (
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .test_mode    (test_mode),
    .ring_shift   (ring_shift),
    .ring_capture (ring_capture),
    .ring_update  (ring_update),
    .ring_si      (ring_si),
    .ring_so      (ring_top_so),
    .core_rst_n   (core_rst_n),
    .capture_req  (capture_req),
    .capture_ack  (capture_ack),
    .snapshot     (status_snapshot),
    .held_config  (held_config),
    .update_toggle(update_toggle)
  );

  assign status_live = {2'b00, top_fail_macro, top_bist_done};

  ring_core_port #(
    .STATUS_BITS(TOP_STATUS_BITS)
  ) u_ring_core_port (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .test_mode  (test_mode),
    .capture_req(capture_req),
    .capture_ack(capture_ack),
    .live       (status_live),
    .snapshot   (status_snapshot)
  );

  config_loader #(
    .CONFIG_BITS(TOP_CONFIG_BITS)
  ) u_config_loader (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .ring_rst_n   (ring_rst_n),
    .update_toggle(update_toggle),
    .held_config  (held_config),
    .config_q     (config_q),
    .config_valid (config_valid)
  );

  assign config_width = config_q[6:0];
  assign config_height = config_q[14:8];
  assign config_lambda = config_q[19:16];

  // reference strips
  strip_ingress u_strip_ingress (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .test_mode      (test_mode),
    .s_ref_tdata    (s_ref_tdata),
    .s_ref_tvalid   (s_ref_tvalid),
    .s_ref_tuser    (s_ref_tuser),
    .s_ref_tready   (s_ref_tready),
    .config_valid   (config_valid),
    .bist_en        (bist_en),
    .start_allowed  (ref_start_allowed),
    .config_width   (config_width),
    .config_height  (config_height),
    .config_lambda  (config_lambda),
    .picture_width  (picture_width),
    .picture_height (picture_height),
    .picture_lambda (picture_lambda),
    .picture_start  (ref_picture_start),
    .write_req      (strip_write_req),
    .write_addr     (strip_write_addr),
    .write_data     (strip_write_data),
    .write_grant    (strip_write_grant),
    .strip_consumed (strip_consumed),
    .strip_available(strip_available)
  );

  strip_buffer u_strip_buffer (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .test_mode    (test_mode),
    .bist_en      (bist_en_q),
    .read_req     (strip_read_req),
    .read_addr    (strip_read_addr),
    .read_data    (strip_read_data),
    .write_req    (strip_write_req),
    .write_addr   (strip_write_addr),
    .write_data   (strip_write_data),
    .write_grant  (strip_write_grant),
    .bist_sel     (bist_sel[1:0]),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_check   (bist_check),
    .bist_expect  (bist_expect),
    .bist_mismatch(bist_mismatch[1:0])
  );

  strip_broadcast u_strip_broadcast (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .band_valid     (band_valid),
    .band_mask      (band_mask),
    .band_width     (band_width),
    .cmd_ready      (cmd_ready),
    .band_start     (band_start),
    .band_done      (band_done),
    .strip_available(strip_available),
    .strip_consumed (strip_consumed),
    .read_req       (strip_read_req),
    .read_addr      (strip_read_addr),
    .searching      (sts_searching),
    .slot_release   (sts_slot_release),
    .bc_valid       (bc_valid),
    .bc_slot        (bc_slot)
  );

  // bands, pictures and row assignments
  row_scheduler u_row_scheduler (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .test_mode        (test_mode),
    .ref_picture_start(ref_picture_start),
    .picture_width    (picture_width),
    .picture_height   (picture_height),
    .picture_lambda   (picture_lambda),
    .cur_picture_start(cur_picture_start),
    .ref_start_allowed(ref_start_allowed),
    .cur_start_allowed(cur_start_allowed),
    .band_valid       (band_valid),
    .band_mask        (band_mask),
    .band_width       (band_width),
    .cmd_ready        (cmd_ready),
    .band_start       (band_start),
    .band_done        (band_done),
    .cmd_taken        (sts_cmd_taken),
    .cmd_valid        (cmd_valid),
    .cmd_band         (cmd_band),
    .cmd_width        (cmd_width),
    .cmd_lambda       (cmd_lambda),
    .cmd_picture      (cmd_picture)
  );

  // current blocks
  current_ingress u_current_ingress (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .test_mode      (test_mode),
    .s_cur_tdata    (s_cur_tdata),
    .s_cur_tvalid   (s_cur_tvalid),
    .s_cur_tuser    (s_cur_tuser),
    .s_cur_tready   (s_cur_tready),
    .config_valid   (config_valid),
    .bist_en        (bist_en),
    .start_allowed  (cur_start_allowed),
    .picture_width  (picture_width),
    .picture_height (picture_height),
    .picture_start  (cur_picture_start),
    .slot_free      (slot_free),
    .write_req      (block_write_req),
    .write_partition(block_write_partition),
    .write_addr     (block_write_addr),
    .write_data     (block_write_data),
    .write_grant    (block_write_grant)
  );

  block_staging u_block_staging (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .test_mode      (test_mode),
    .bist_en        (bist_en_q),
    .write_req      (block_write_req),
    .write_partition(block_write_partition),
    .write_addr     (block_write_addr),
    .write_data     (block_write_data),
    .write_grant    (block_write_grant),
    .slot_free      (slot_free),
    .buffer_release (sts_buffer_release),
    .blk_valid      (blk_valid),
    .blk_addr_pair0 (blk_addr_pair[0]),
    .blk_addr_pair1 (blk_addr_pair[1]),
    .blk_data_pair0 (blk_data_pair[0]),
    .blk_data_pair1 (blk_data_pair[1]),
    .bist_sel       (bist_sel[3:2]),
    .bist_men       (bist_men),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_addr      (bist_addr),
    .bist_pattern   (bist_pattern),
    .bist_check     (bist_check),
    .bist_expect    (bist_expect),
    .bist_mismatch  (bist_mismatch[3:2])
  );

  // output stream
  output_merger u_output_merger (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .test_mode   (test_mode),
    .word_valid  (word_valid),
    .word_kind   (word_kind),
    .word_data   (word_data),
    .word_credit (word_credit),
    .m_out_tdata (m_out_tdata),
    .m_out_tvalid(m_out_tvalid),
    .m_out_tlast (m_out_tlast),
    .m_out_tuser (m_out_tuser),
    .m_out_tid   (m_out_tid),
    .m_out_tready(m_out_tready)
  );

  // bist_en acts on the memory clocks, the controller and the start decision only through
  // this register, so that they all see one value from a timed register and never the pin
  // in the cycle in which it changes. The ingresses' ready registers and the partitions'
  // registers of the pin sample it on the same edge
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      bist_en_q <= 1'b0;
    end else begin
      bist_en_q <= bist_en;
    end
  end

  // bist start, one decision for all five controllers. A partition finishes long
  // before the top and waits in its done state, where it would take a start, so an
  // edge reaches the controllers only outside a run, which lasts until bist_done
  assign bist_start_taken = bist_en_q & bist_start & ~bist_start_q & ~bist_running;
  assign bist_all_done = top_bist_done & (&partition_bist_done);

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      bist_start_q <= 1'b1;
      bist_running <= 1'b0;
    end else begin
      bist_start_q <= bist_start;
      if (!bist_en_q) begin
        bist_running <= 1'b0;
      end else if (bist_start_taken) begin
        bist_running <= 1'b1;
      end else if (bist_all_done) begin
        bist_running <= 1'b0;
      end
    end
  end

  // memory bist of the four top macros
  march_bist #(
    .MACROS(4)
  ) u_march_bist (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .bist_en      (bist_en_q),
    .bist_start   (bist_start_taken),
    .bist_sel     (bist_sel),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_check   (bist_check),
    .bist_expect  (bist_expect),
    .bist_mismatch(bist_mismatch),
    .done         (top_bist_done),
    .fail         (top_bist_fail),
    .fail_macro   (top_fail_macro)
  );

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      bist_done_q <= 1'b0;
      bist_fail_q <= 1'b0;
    end else begin
      bist_done_q <= bist_all_done;
      bist_fail_q <= top_bist_fail | (|partition_bist_fail);
    end
  end

  assign bist_done = bist_done_q;
  assign bist_fail = bist_fail_q;

  // a retiming register on every partition signal
  for (genvar p = 0; p < 4; p++) begin : g_partition
    partition_retiming u_retiming (
      .clk                   (core_clk),
      .rst_n                 (core_reset_n),
      .test_mode             (test_mode),
      .bc_data_in            (strip_read_data),
      .bc_slot_in            (bc_slot),
      .bc_valid_in           (bc_valid[p]),
      .blk_data_in           (blk_data_pair[p/2]),
      .blk_addr_in           (blk_addr_pair[p/2]),
      .blk_valid_in          (blk_valid[p]),
      .cmd_row_in            ({cmd_band, 2'(p)}),
      .cmd_width_in          (cmd_width),
      .cmd_lambda_in         (cmd_lambda),
      .cmd_picture_in        (cmd_picture),
      .cmd_valid_in          (cmd_valid[p]),
      .out_credit_in         (word_credit[p]),
      .bist_start_in         (bist_start_taken),
      .bc_data               (part_bc_data[p]),
      .bc_slot               (part_bc_slot[p]),
      .bc_valid              (part_bc_valid[p]),
      .blk_data              (part_blk_data[p]),
      .blk_addr              (part_blk_addr[p]),
      .blk_valid             (part_blk_valid[p]),
      .cmd_row               (part_cmd_row[p]),
      .cmd_width             (part_cmd_width[p]),
      .cmd_lambda            (part_cmd_lambda[p]),
      .cmd_picture           (part_cmd_picture[p]),
      .cmd_valid             (part_cmd_valid[p]),
      .out_credit            (part_out_credit[p]),
      .bist_start            (part_bist_start[p]),
      .sts_slot_release      (part_sts_slot_release[p]),
      .sts_buffer_release    (part_sts_buffer_release[p]),
      .sts_cmd_taken         (part_sts_cmd_taken[p]),
      .sts_searching         (part_sts_searching[p]),
      .out_data              (part_out_data[p]),
      .out_kind              (part_out_kind[p]),
      .out_valid             (part_out_valid[p]),
      .bist_done             (part_bist_done[p]),
      .bist_fail             (part_bist_fail[p]),
      .sts_slot_release_out  (sts_slot_release[p]),
      .sts_buffer_release_out(sts_buffer_release[p]),
      .sts_cmd_taken_out     (sts_cmd_taken[p]),
      .sts_searching_out     (sts_searching[p]),
      .out_data_out          (word_data[p]),
      .out_kind_out          (word_kind[p]),
      .out_valid_out         (word_valid[p]),
      .bist_done_out         (partition_bist_done[p]),
      .bist_fail_out         (partition_bist_fail[p])
    );
  end

  // partitions, ring order top, P0, P1, P3, P2
  search_partition u_partition0 (
    .core_clk          (core_clk),
    .core_rst_n        (core_reset_n),
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_n),
    .ring_si           (ring_top_so),
    .ring_so           (ring_p0_so),
    .ring_shift        (ring_shift),
    .ring_capture      (ring_capture),
    .ring_update       (ring_update),
    .scan_in           (scan_in[3:0]),
    .scan_out          (scan_out[3:0]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .bist_en           (bist_en),
    .bist_start        (part_bist_start[0]),
    .bist_done         (part_bist_done[0]),
    .bist_fail         (part_bist_fail[0]),
    .bc_data           (part_bc_data[0]),
    .bc_slot           (part_bc_slot[0]),
    .bc_valid          (part_bc_valid[0]),
    .blk_data          (part_blk_data[0]),
    .blk_addr          (part_blk_addr[0]),
    .blk_valid         (part_blk_valid[0]),
    .cmd_row           (part_cmd_row[0]),
    .cmd_width         (part_cmd_width[0]),
    .cmd_lambda        (part_cmd_lambda[0]),
    .cmd_picture       (part_cmd_picture[0]),
    .cmd_valid         (part_cmd_valid[0]),
    .sts_slot_release  (part_sts_slot_release[0]),
    .sts_buffer_release(part_sts_buffer_release[0]),
    .sts_cmd_taken     (part_sts_cmd_taken[0]),
    .sts_searching     (part_sts_searching[0]),
    .out_data          (part_out_data[0]),
    .out_kind          (part_out_kind[0]),
    .out_valid         (part_out_valid[0]),
    .out_credit        (part_out_credit[0])
  );

  search_partition u_partition1 (
    .core_clk          (core_clk),
    .core_rst_n        (core_reset_n),
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_n),
    .ring_si           (ring_p0_so),
    .ring_so           (ring_p1_so),
    .ring_shift        (ring_shift),
    .ring_capture      (ring_capture),
    .ring_update       (ring_update),
    .scan_in           (scan_in[7:4]),
    .scan_out          (scan_out[7:4]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .bist_en           (bist_en),
    .bist_start        (part_bist_start[1]),
    .bist_done         (part_bist_done[1]),
    .bist_fail         (part_bist_fail[1]),
    .bc_data           (part_bc_data[1]),
    .bc_slot           (part_bc_slot[1]),
    .bc_valid          (part_bc_valid[1]),
    .blk_data          (part_blk_data[1]),
    .blk_addr          (part_blk_addr[1]),
    .blk_valid         (part_blk_valid[1]),
    .cmd_row           (part_cmd_row[1]),
    .cmd_width         (part_cmd_width[1]),
    .cmd_lambda        (part_cmd_lambda[1]),
    .cmd_picture       (part_cmd_picture[1]),
    .cmd_valid         (part_cmd_valid[1]),
    .sts_slot_release  (part_sts_slot_release[1]),
    .sts_buffer_release(part_sts_buffer_release[1]),
    .sts_cmd_taken     (part_sts_cmd_taken[1]),
    .sts_searching     (part_sts_searching[1]),
    .out_data          (part_out_data[1]),
    .out_kind          (part_out_kind[1]),
    .out_valid         (part_out_valid[1]),
    .out_credit        (part_out_credit[1])
  );

  search_partition u_partition2 (
    .core_clk          (core_clk),
    .core_rst_n        (core_reset_n),
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_n),
    .ring_si           (ring_p3_so),
    .ring_so           (ring_so),
    .ring_shift        (ring_shift),
    .ring_capture      (ring_capture),
    .ring_update       (ring_update),
    .scan_in           (scan_in[11:8]),
    .scan_out          (scan_out[11:8]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .bist_en           (bist_en),
    .bist_start        (part_bist_start[2]),
    .bist_done         (part_bist_done[2]),
    .bist_fail         (part_bist_fail[2]),
    .bc_data           (part_bc_data[2]),
    .bc_slot           (part_bc_slot[2]),
    .bc_valid          (part_bc_valid[2]),
    .blk_data          (part_blk_data[2]),
    .blk_addr          (part_blk_addr[2]),
    .blk_valid         (part_blk_valid[2]),
    .cmd_row           (part_cmd_row[2]),
    .cmd_width         (part_cmd_width[2]),
    .cmd_lambda        (part_cmd_lambda[2]),
    .cmd_picture       (part_cmd_picture[2]),
    .cmd_valid         (part_cmd_valid[2]),
    .sts_slot_release  (part_sts_slot_release[2]),
    .sts_buffer_release(part_sts_buffer_release[2]),
    .sts_cmd_taken     (part_sts_cmd_taken[2]),
    .sts_searching     (part_sts_searching[2]),
    .out_data          (part_out_data[2]),
    .out_kind          (part_out_kind[2]),
    .out_valid         (part_out_valid[2]),
    .out_credit        (part_out_credit[2])
  );

  search_partition u_partition3 (
    .core_clk          (core_clk),
    .core_rst_n        (core_reset_n),
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_n),
    .ring_si           (ring_p1_so),
    .ring_so           (ring_p3_so),
    .ring_shift        (ring_shift),
    .ring_capture      (ring_capture),
    .ring_update       (ring_update),
    .scan_in           (scan_in[15:12]),
    .scan_out          (scan_out[15:12]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .bist_en           (bist_en),
    .bist_start        (part_bist_start[3]),
    .bist_done         (part_bist_done[3]),
    .bist_fail         (part_bist_fail[3]),
    .bc_data           (part_bc_data[3]),
    .bc_slot           (part_bc_slot[3]),
    .bc_valid          (part_bc_valid[3]),
    .blk_data          (part_blk_data[3]),
    .blk_addr          (part_blk_addr[3]),
    .blk_valid         (part_blk_valid[3]),
    .cmd_row           (part_cmd_row[3]),
    .cmd_width         (part_cmd_width[3]),
    .cmd_lambda        (part_cmd_lambda[3]),
    .cmd_picture       (part_cmd_picture[3]),
    .cmd_valid         (part_cmd_valid[3]),
    .sts_slot_release  (part_sts_slot_release[3]),
    .sts_buffer_release(part_sts_buffer_release[3]),
    .sts_cmd_taken     (part_sts_cmd_taken[3]),
    .sts_searching     (part_sts_searching[3]),
    .out_data          (part_out_data[3]),
    .out_kind          (part_out_kind[3]),
    .out_valid         (part_out_valid[3]),
    .out_credit        (part_out_credit[3])
  );

endmodule
