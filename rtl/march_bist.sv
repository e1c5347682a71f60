module march_bist #(
  parameter int MACROS = 3
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              bist_en,
  input  logic              bist_start,
  output logic [MACROS-1:0] bist_sel,
  output logic              bist_men,
  output logic              bist_wen,
  output logic              bist_ren,
  output logic [7:0]        bist_addr,
  output logic              bist_pattern,
  output logic              bist_check,
  output logic              bist_expect,
  input  logic [MACROS-1:0] bist_mismatch,
  output logic              done,
  output logic              fail,
  output logic [MACROS-1:0] fail_macro
);

  localparam int MACRO_BITS = (MACROS > 1) ? $clog2(MACROS) : 1;
  localparam logic [MACRO_BITS-1:0] LAST_MACRO = MACRO_BITS'(MACROS - 1);

  // elements of march c-, in order
  typedef enum logic [2:0] {
    WRITE_ZERO,
    UP_R0_W1,
    UP_R1_W0,
    DOWN_R0_W1,
    DOWN_R1_W0,
    READ_ZERO
  } element_t;

  typedef enum logic [2:0] {
    IDLE,
    SELECT,
    ACCESS,
    GAP,
    FINISH,
    DRAIN,
    COMPLETE
  } state_t;

  state_t                state;
  state_t                state_next;
  logic [MACRO_BITS-1:0] macro;
  logic [MACRO_BITS-1:0] macro_next;
  element_t              element;
  element_t              element_next;
  logic [7:0]            address_next;
  logic                  second;
  logic                  second_next;
  logic                  drain_last;
  logic                  start_prev;
  logic                  start;
  logic                  descending;
  logic                  paired;
  logic                  last_address;
  logic                  read_expect;

  // operation decode
  logic                  access_next;
  logic                  paired_next;
  logic                  read_value_next;
  logic                  read_next;
  logic                  write_next;

  // read check pipeline, aligned with the wrapper capture
  logic [1:0]            check_stage;
  logic [1:0]            expect_stage;
  logic [MACRO_BITS-1:0] macro_stage [3];
  logic                  check_seen;
  logic [MACRO_BITS-1:0] check_macro;

  assign start = bist_en & bist_start & ~start_prev;

  assign descending = (element == DOWN_R0_W1) || (element == DOWN_R1_W0);
  assign paired = (element != WRITE_ZERO) && (element != READ_ZERO);
  assign last_address = descending ? (bist_addr == 8'd0) : (bist_addr == 8'd255);

  // sequencer
  always_comb begin
    state_next = state;
    macro_next = macro;
    element_next = element;
    address_next = bist_addr;
    second_next = 1'b0;

    case (state)
      IDLE, COMPLETE: begin
        if (start) begin
          state_next = SELECT;
          macro_next = '0;
        end
      end

      SELECT: begin
        state_next = ACCESS;
        element_next = WRITE_ZERO;
        address_next = 8'd0;
      end

      ACCESS: begin
        if (paired && !second) begin
          second_next = 1'b1;
        end else if (!last_address) begin
          address_next = descending ? bist_addr - 8'd1 : bist_addr + 8'd1;
        end else if (element == READ_ZERO) begin
          state_next = GAP;
        end else begin
          element_next = element_t'(element + 3'd1);
          address_next = (element_next == DOWN_R0_W1 || element_next == DOWN_R1_W0) ? 8'd255 : 8'd0;
        end
      end

      GAP: begin
        if (macro == LAST_MACRO) begin
          state_next = FINISH;
        end else begin
          state_next = SELECT;
          macro_next = macro + MACRO_BITS'(1);
        end
      end

      FINISH: begin
        state_next = DRAIN;
      end

      DRAIN: begin
        if (drain_last) begin
          state_next = COMPLETE;
        end
      end

      default: begin
        state_next = IDLE;
      end
    endcase

    if (!bist_en) begin
      state_next = IDLE;
    end
  end

  assign access_next = (state_next == ACCESS);
  assign paired_next = (element_next != WRITE_ZERO) && (element_next != READ_ZERO);
  assign read_value_next = (element_next == UP_R1_W0) || (element_next == DOWN_R1_W0);
  assign read_next = access_next && (element_next == READ_ZERO || (paired_next && !second_next));
  assign write_next = access_next && !read_next;

  // macro controls, all from flops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      macro <= '0;
      element <= WRITE_ZERO;
      second <= 1'b0;
      drain_last <= 1'b0;
      start_prev <= 1'b1;
      bist_sel <= '0;
      bist_men <= 1'b0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
      bist_addr <= 8'd0;
      bist_pattern <= 1'b0;
      read_expect <= 1'b0;
    end else begin
      state <= state_next;
      macro <= macro_next;
      element <= element_next;
      second <= second_next;
      drain_last <= (state == DRAIN) && (state_next == DRAIN);
      start_prev <= bist_start;
      bist_men <= access_next;
      bist_wen <= write_next;
      bist_ren <= read_next;
      bist_addr <= address_next;
      read_expect <= read_value_next;

      // writes of the first element store zero, the others the complement of their read
      if (write_next) begin
        bist_pattern <= paired_next ? !read_value_next : 1'b0;
      end

      // a stop from ACCESS keeps the select one cycle past the last access, as GAP does
      if (state_next == SELECT) begin
        bist_sel <= MACROS'(1) << macro_next;
      end else if (state_next != ACCESS && state_next != GAP && !bist_men) begin
        bist_sel <= '0;
      end
    end
  end

  // compare three cycles after the read, fail one cycle after the compare
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_stage <= '0;
      expect_stage <= '0;
      macro_stage <= '{default: '0};
      bist_check <= 1'b0;
      bist_expect <= 1'b0;
      check_seen <= 1'b0;
      check_macro <= '0;
    end else begin
      check_stage <= {check_stage[0], bist_ren};
      expect_stage <= {expect_stage[0], read_expect};
      macro_stage[0] <= macro;
      macro_stage[1] <= macro_stage[0];
      macro_stage[2] <= macro_stage[1];
      bist_check <= check_stage[1];
      bist_expect <= expect_stage[1];
      check_seen <= bist_check;
      check_macro <= macro_stage[2];
    end
  end

  // results
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
      fail_macro <= '0;
    end else if (start && (state == IDLE || state == COMPLETE)) begin
      done <= 1'b0;
      fail_macro <= '0;
    end else begin
      if (state == DRAIN && state_next == COMPLETE) begin
        done <= 1'b1;
      end
      for (int index = 0; index < MACROS; index++) begin
        if (check_seen && check_macro == MACRO_BITS'(index) && bist_mismatch[index]) begin
          fail_macro[index] <= 1'b1;
        end
      end
    end
  end

  assign fail = |fail_macro;

endmodule
