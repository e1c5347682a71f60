module power_window_tb;

  longint window_end_ns;

  tb_motion_search bench ();

  // the run stops at the end of the window whose activity is taken
  initial begin
    if ($value$plusargs("window_end_ns=%d", window_end_ns)) begin
      #(window_end_ns * 1ns);
      $display("WINDOW end %0d ns", window_end_ns);
      $finish;
    end
  end

endmodule
