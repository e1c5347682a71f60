package ms_pkg;

  // search columns a partition, 16 or 32
  localparam int COLUMNS = 32;

  // register ring frames
  localparam int TOP_CONFIG_BITS = 24;
  localparam int TOP_STATUS_BITS = 7;
  localparam int PARTITION_STATUS_BITS = 199;

  // width 6:0, height 14:8 and lambda 19:16 are stored, the other bits read zero
  localparam logic [TOP_CONFIG_BITS-1:0] TOP_CONFIG_MASK = 24'h0F7F7F;
  localparam logic [TOP_CONFIG_BITS-1:0] TOP_CONFIG_RESET = {4'd0, 4'd4, 1'b0, 7'd45, 1'b0, 7'd80};

endpackage
