ctx.addClock("core_clk", 67)
ctx.addClock("mem_clk", 133)
