module row_registers (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             load_valid,
  input  logic [2:0]                       load_word,
  input  logic [71:0]                      load_data,
  input  logic                             copy,
  output logic [ms_pkg::COLUMNS-1:0][8:0]  reference
);

  localparam int COLUMNS = ms_pkg::COLUMNS;

  // pixel j+k is at position k while current pixel j is broadcast, so the
  // last pixel of the loaded words never reaches a column and is not kept
  localparam int POSITIONS = COLUMNS + 15;

  logic [POSITIONS-1:0][8:0] next_row;
  logic [POSITIONS-1:0][8:0] shift;

  // next-row register, written a word at a time
  for (genvar position = 0; position < POSITIONS; position++) begin : g_next
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        next_row[position] <= '0;
      end else if (load_valid && load_word == 3'(position / 8)) begin
        next_row[position] <= load_data[9*(position%8) +: 9];
      end
    end
  end

  // shift register, reloaded after the last pixel of a row
  for (genvar position = 0; position < POSITIONS; position++) begin : g_shift
    logic [8:0] above;

    if (position < POSITIONS - 1) begin : g_inner
      assign above = shift[position+1];
    end else begin : g_last
      assign above = '0;
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        shift[position] <= '0;
      end else if (copy) begin
        shift[position] <= next_row[position];
      end else begin
        shift[position] <= above;
      end
    end
  end

  assign reference = shift[COLUMNS-1:0];

endmodule
