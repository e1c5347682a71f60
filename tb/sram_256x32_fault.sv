module RM_IHPSG13_1P_256x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM
);

  import tb_stimulus_pkg::*;

  logic [31:0] stored;
  logic        clock;
  logic        enable;
  logic        write;
  logic        read;
  logic [7:0]  address;
  logic        data_bit;
  logic        mask_bit;
  logic        aggressor_bit;
  logic        coupled;
  logic        victim_read;

  // the kit's storage
  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH(32),
    .P_ADDR_WIDTH(8)
  ) u_storage (
    .A_CLK      (A_CLK),
    .A_MEN      (A_MEN),
    .A_WEN      (A_WEN),
    .A_REN      (A_REN),
    .A_ADDR     (A_ADDR),
    .A_DIN      (A_DIN),
    .A_DLY      (A_DLY),
    .A_DOUT     (stored),
    .A_BM       (A_BM),
    .A_BIST_CLK (A_BIST_CLK),
    .A_BIST_EN  (A_BIST_EN),
    .A_BIST_MEN (A_BIST_MEN),
    .A_BIST_WEN (A_BIST_WEN),
    .A_BIST_REN (A_BIST_REN),
    .A_BIST_ADDR(A_BIST_ADDR),
    .A_BIST_DIN (A_BIST_DIN),
    .A_BIST_BM  (A_BIST_BM)
  );

  // the port that the storage takes
  assign clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
  assign enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
  assign write = A_BIST_EN ? A_BIST_WEN : A_WEN;
  assign read = A_BIST_EN ? A_BIST_REN : A_REN;
  assign address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  assign data_bit = A_BIST_EN ? A_BIST_DIN[SRAM_FAULT_BIT] : A_DIN[SRAM_FAULT_BIT];
  assign mask_bit = A_BIST_EN ? A_BIST_BM[SRAM_FAULT_BIT] : A_BM[SRAM_FAULT_BIT];

  // coupling fault, kept beside the storage: the victim bit reads 1 from a falling write of the
  // aggressor bit until the victim word is written again
  always @(posedge clock) begin
    if (enable && write) begin
      if (address == 8'(SRAM_FAULT_AGGRESSOR) && mask_bit) begin
        if (aggressor_bit && !data_bit) coupled <= 1'b1;
        aggressor_bit <= data_bit;
      end
      if (address == 8'(SRAM_FAULT_VICTIM) && mask_bit) coupled <= 1'b0;
      if (read) victim_read <= 1'b0;
    end else if (enable && read) begin
      victim_read <= address == 8'(SRAM_FAULT_VICTIM) && coupled;
    end
  end

  assign A_DOUT = stored | ((sram_fault && victim_read) ? 32'(1) << SRAM_FAULT_BIT : 32'd0);

endmodule
