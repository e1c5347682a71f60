module output_port (
  input  logic        clk,
  input  logic        queue_clk,
  input  logic        port_clk,
  input  logic        rst_n,

  // record of a search end, offered once, straight to the port when nothing waits
  input  logic        record_offer,
  input  logic [63:0] record_word,
  output logic        record_sent,

  // words from the prediction unit
  input  logic        push,
  input  logic [63:0] push_data,
  input  logic        push_record,
  input  logic        push_last,
  output logic [1:0]  free_words,
  output logic [2:0]  credits_left,

  // partition port, with one credit a word
  input  logic        out_credit,
  output logic        out_valid,
  output logic [63:0] out_data,
  output logic        out_kind,

  output logic        out_load,
  output logic        queued,
  output logic        sent_last,
  output logic        waiting
);

  localparam logic [2:0] CREDITS = 3'd4;

  logic [1:0][65:0] entry;
  logic             write_pointer;
  logic             read_pointer;
  logic [1:0]       count;
  logic [2:0]       credits;
  logic             credit_ok;
  logic             send_queue;
  logic [65:0]      head;

  assign credit_ok = (credits != 3'd0);
  assign head = entry[read_pointer];
  assign queued = (count != 2'd0);
  assign send_queue = queued & credit_ok;
  assign record_sent = record_offer & ~queued & credit_ok;
  assign out_load = send_queue | record_sent;
  assign sent_last = send_queue & head[65];
  assign free_words = 2'd2 - count;
  assign credits_left = credits;
  assign waiting = (queued | record_offer) & ~credit_ok;

  // queue of two words, each with its kind and a last-word mark
  always_ff @(posedge queue_clk or negedge rst_n) begin
    if (!rst_n) begin
      entry <= '0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      count <= '0;
    end else begin
      if (push) begin
        entry[write_pointer] <= {push_last, push_record, push_data};
        write_pointer <= ~write_pointer;
      end
      if (send_queue) begin
        read_pointer <= ~read_pointer;
      end
      count <= count + {1'b0, push} - {1'b0, send_queue};
    end
  end

  // credits and valid
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits <= CREDITS;
      out_valid <= 1'b0;
    end else begin
      credits <= credits - {2'd0, out_load} + {2'd0, out_credit};
      out_valid <= out_load;
    end
  end

  // port data
  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data <= '0;
      out_kind <= 1'b0;
    end else if (out_load) begin
      out_data <= record_sent ? record_word : head[63:0];
      out_kind <= record_sent | head[64];
    end
  end

  no_push_when_full : assert property (
    @(posedge queue_clk) disable iff (!rst_n)
    !(push && count == 2'd2)
  );

  credits_in_range : assert property (
    @(posedge clk) disable iff (!rst_n)
    credits <= CREDITS
  );

endmodule
