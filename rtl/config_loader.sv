module config_loader #(
  parameter int CONFIG_BITS = 24
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   ring_rst_n,
  input  logic                   update_toggle,
  input  logic [CONFIG_BITS-1:0] held_config,
  output logic [CONFIG_BITS-1:0] config_q,
  output logic                   config_valid
);

  logic       ring_running;
  logic       update_sync;
  logic [1:0] update_delay;
  logic       update_seen;
  logic [2:0] flush_count;
  logic       first_load;
  logic       flushed;
  logic       update_load;

  synchronizer #(
    .STAGES     (2),
    .RESET_VALUE(1'b0)
  ) u_ring_reset (
    .clk  (clk),
    .rst_n(ring_rst_n),
    .d    (1'b1),
    .q    (ring_running)
  );

  synchronizer #(
    .STAGES     (2),
    .RESET_VALUE(1'b0)
  ) u_update (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (update_toggle),
    .q    (update_sync)
  );

  // the flag is delayed two more cycles, so held_config has settled and a
  // ring reset level always arrives ahead of the flag change it causes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_delay <= '0;
      update_seen <= 1'b0;
    end else begin
      update_delay <= {update_delay[0], update_sync};
      update_seen <= update_delay[1];
    end
  end

  // load once the synchronizers have flushed after a core reset, whatever
  // the flag says, because an update may have been taken during the reset
  assign first_load = (flush_count == 3'd5);
  assign flushed = (flush_count == 3'd6);
  assign update_load = flushed & ring_running & (update_delay[1] != update_seen);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_count <= '0;
      config_q <= '0;
      config_valid <= 1'b0;
    end else begin
      if (!flushed) begin
        flush_count <= flush_count + 3'd1;
      end
      if (first_load || update_load) begin
        config_q <= held_config;
        config_valid <= 1'b1;
      end
    end
  end

endmodule
