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

  // the first sample waits until the flag synchronizer and its first delay
  // stage have refilled after the core reset, and is used four edges later,
  // the latest at which a flag change that met it can show
  localparam logic [2:0] SAMPLE_COUNT = 3'd3;
  localparam logic [2:0] ACCEPT_COUNT = 3'd6;

  logic       ring_running;
  logic       ring_level;
  logic       ring_level_seen;
  logic       update_sync;
  logic [1:0] update_delay;
  logic       update_seen;
  logic [2:0] settle_count;
  logic       first_sample;
  logic       sampling;
  logic       update_moved;
  logic       ring_fell;
  logic       resample;
  logic       accept;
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

  // the level above falls at once, so it is synchronized again to time its fall
  synchronizer #(
    .STAGES     (2),
    .RESET_VALUE(1'b0)
  ) u_ring_level (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (ring_running),
    .q    (ring_level)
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
      ring_level_seen <= 1'b0;
    end else begin
      update_delay <= {update_delay[0], update_sync};
      update_seen <= update_delay[1];
      ring_level_seen <= ring_level;
    end
  end

  // first load after a core reset. A flag change while the sample waits means
  // it may have met an update, so it is taken again. A ring reset seen falling
  // holds the defaults for at least two ring cycles, so the next sample is
  // used at once. Flag changes while the unsynchronized level is low are
  // ignored, because that level falls ahead of the flag change of its reset
  assign first_sample = ~config_valid & (settle_count == SAMPLE_COUNT - 3'd1);
  assign sampling = ~config_valid & (settle_count >= SAMPLE_COUNT);
  assign update_moved = update_sync != update_delay[0];
  assign ring_fell = ring_level_seen & ~ring_level;
  assign resample = sampling & update_moved & ring_running;
  assign accept = sampling & ~resample & (ring_fell | (settle_count == ACCEPT_COUNT));
  assign update_load = config_valid & ring_running & (update_delay[1] != update_seen);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_count <= '0;
      config_q <= '0;
      config_valid <= 1'b0;
    end else begin
      if (resample) begin
        settle_count <= SAMPLE_COUNT;
      end else if (!config_valid && settle_count != ACCEPT_COUNT) begin
        settle_count <= settle_count + 3'd1;
      end
      if (first_sample || resample || (sampling && ring_fell) || update_load) begin
        config_q <= held_config;
      end
      if (accept) begin
        config_valid <= 1'b1;
      end
    end
  end

endmodule
