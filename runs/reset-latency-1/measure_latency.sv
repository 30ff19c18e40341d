  int core_edges = 0;
  always @(posedge core_clk) core_edges++;
  realtime last_sck;
  always @(posedge spi_sck) last_sck = $realtime;

  task automatic measure_latency();
    int mark;
    real offsets [6] = '{0.3, 1.5, 3.0, 5.0, 7.0, 9.3};
    trst_n = 1'b1;
    foreach (offsets[i]) begin
      rst_n = 1'b0;
      #300ns;
      @(posedge core_clk);
      #(offsets[i] * 1ns);
      rst_n = 1'b1;
      mark = core_edges;
      wait (egr_data != 24'd0);
      $display("LAT rst_n offset %0.1f ns: egress leaves idle after %0d core edges", offsets[i], core_edges - mark);
      #2us;
    end
    u_spi.registers_reset();
    #1us;
    for (int i = 0; i < 6; i++) begin
      u_spi.write_register(1, 16'h0002);
      #(1us + i * 1.7ns);
      wait (egr_data == 24'd0);
      #1us;
      fork
        u_spi.write_register(1, 16'h0000);
        begin
          wait (egr_data != 24'd0);
          $display("LAT datapath reset: egress leaves idle %0.2f ns = %0.2f core periods after the 24th rising spi_sck", $realtime - last_sck, ($realtime - last_sck) / core_period_ns);
        end
      join
      #2us;
    end
    $display("BENCH PASS");
    $finish;
  endtask
