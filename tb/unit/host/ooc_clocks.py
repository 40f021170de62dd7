ctx.addClock("eth_clk", 167)
ctx.addClock("eth_rxc", 167)
ctx.addClock("dp_clk", 100)
