# Out-of-context clock targets of the host bridge, a third above 50 MHz and 60 MHz
ctx.addClock("clk_core", 67)
ctx.addClock("clk_host", 80)
