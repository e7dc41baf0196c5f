# tm_mac out-of-context clocks: a third above 50 MHz core and 125 MHz line clocks
ctx.addClock("clk_core", 67)
ctx.addClock("clk_tx", 167)
ctx.addClock("clk_rx", 167)
