# Out-of-context clock target of the classifier, a third above 50 MHz
ctx.addClock("clk", 67)
