# Out-of-context clock target of the trace unit, a third above 50 MHz
ctx.addClock("clk", 67)
