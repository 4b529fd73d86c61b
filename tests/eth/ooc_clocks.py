ctx.addClock("eth_clk", 167)
ctx.addClock("eth_rx_clk", 167)
ctx.addClock("core_clk", 120)
