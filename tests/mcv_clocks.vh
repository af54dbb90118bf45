  // core_clk at 10 ns, cfg_clk rising with every other core_clk rising edge
  always #5 core_clk = ~core_clk;
  initial begin
    #5;
    forever begin
      cfg_clk = ~cfg_clk;
      #10;
    end
  end
