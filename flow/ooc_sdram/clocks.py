ctx.addClock("sdram_clk", 133)
ctx.addClock("core_clk", 120)
ctx.addClock("eth_clk", 167)
