# targets a third above the operating clocks (125 MHz and 50 MHz)
ctx.addClock("rx_clk", 167)
ctx.addClock("tx_clk", 167)
ctx.addClock("core_clk", 67)
