module window_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // strip rows, reference in 63:0 and background in 127:64
  input  logic         write_req,
  input  logic [7:0]   write_addr,
  input  logic [127:0] write_data,

  // row loads for the search
  input  logic         load_req,
  input  logic [7:0]   load_addr,
  input  logic [2:0]   load_word,
  output logic         load_grant,

  // prediction reads
  input  logic         predict_req,
  input  logic [7:0]   predict_addr,
  input  logic         predict_background,
  output logic         predict_grant,

  // read words in the capture flops, three cycles after the request
  output logic         capture_predict,
  output logic         capture_background,
  output logic [63:0]  background_data,

  // reference minus background, four cycles after the request
  output logic         diff_load,
  output logic [2:0]   diff_word,
  output logic         diff_predict,
  output logic         diff_background,
  output logic [71:0]  diff_data,

  // memory test, reference window first
  input  logic [1:0]   bist_sel,
  input  logic         bist_men,
  input  logic         bist_wen,
  input  logic         bist_ren,
  input  logic [7:0]   bist_addr,
  input  logic         bist_pattern,
  input  logic         bist_check,
  input  logic         bist_expect,
  output logic [1:0]   bist_mismatch
);

  logic        access;
  logic [7:0]  access_addr;
  logic [63:0] reference_data;
  logic [63:0] background_word;
  logic        load_taken;
  logic        predict_taken;

  // read tags, one stage per cycle of the wrapper pipeline
  logic [2:0]  load_stage;
  logic [2:0]  predict_stage;
  logic [2:0]  background_stage;
  logic [2:0]  word_stage [3];

  // port order: strip write, row load, prediction read
  assign load_grant = ~write_req;
  assign predict_grant = ~write_req & ~load_req;
  assign load_taken = load_req & load_grant;
  assign predict_taken = predict_req & predict_grant;
  assign access = write_req | load_req | predict_req;

  always_comb begin
    if (write_req) begin
      access_addr = write_addr;
    end else if (load_req) begin
      access_addr = load_addr;
    end else begin
      access_addr = predict_addr;
    end
  end

  // both windows take the same request in the same cycle
  sram_wrapper #(
    .WIDTH(64)
  ) u_reference (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .req          (access),
    .we           (write_req),
    .addr         (access_addr),
    .wdata        (write_data[63:0]),
    .rdata        (reference_data),
    .bist_sel     (bist_sel[0]),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_check   (bist_check),
    .bist_expect  (bist_expect),
    .bist_mismatch(bist_mismatch[0])
  );

  sram_wrapper #(
    .WIDTH(64)
  ) u_background (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .req          (access),
    .we           (write_req),
    .addr         (access_addr),
    .wdata        (write_data[127:64]),
    .rdata        (background_word),
    .bist_sel     (bist_sel[1]),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_check   (bist_check),
    .bist_expect  (bist_expect),
    .bist_mismatch(bist_mismatch[1])
  );

  // tag pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_stage <= '0;
      predict_stage <= '0;
      background_stage <= '0;
      word_stage <= '{default: '0};
    end else begin
      load_stage <= {load_stage[1:0], load_taken};
      predict_stage <= {predict_stage[1:0], predict_taken};
      background_stage <= {background_stage[1:0], predict_background};
      word_stage[0] <= load_word;
      word_stage[1] <= word_stage[0];
      word_stage[2] <= word_stage[1];
    end
  end

  assign capture_predict = predict_stage[2];
  assign capture_background = background_stage[2];
  assign background_data = background_word;

  // difference stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      diff_load <= 1'b0;
      diff_word <= '0;
      diff_predict <= 1'b0;
      diff_background <= 1'b0;
      diff_data <= '0;
    end else begin
      diff_load <= load_stage[2];
      diff_word <= word_stage[2];
      diff_predict <= predict_stage[2];
      diff_background <= background_stage[2];
      for (int pixel = 0; pixel < 8; pixel++) begin
        diff_data[9*pixel +: 9] <= {1'b0, reference_data[8*pixel +: 8]} - {1'b0, background_word[8*pixel +: 8]};
      end
    end
  end

endmodule
