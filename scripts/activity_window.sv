// Activity window

module activity_window;

  string file_name;
  real from_ns;
  real to_ns;

  initial begin
    if (!$value$plusargs("activity_file=%s", file_name)) file_name = "activity.saif";
    if (!$value$plusargs("activity_from_ns=%f", from_ns)) from_ns = 0.0;
    if (!$value$plusargs("activity_to_ns=%f", to_ns)) to_ns = -1.0;
    #(from_ns);
    $dumpfile(file_name);
    $dumpvars(0, ztu_tb.dut);
    $display("activity from %0.1f ns into %s", from_ns, file_name);
    if (to_ns > from_ns) begin
      #(to_ns - from_ns);
      $dumpflush;
      $display("activity to %0.1f ns", to_ns);
      $finish;
    end
  end

endmodule

bind ztu_tb activity_window u_activity_window ();
