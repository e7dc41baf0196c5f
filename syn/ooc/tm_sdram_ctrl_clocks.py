# tm_sdram_ctrl out-of-context clocks: a third above 50 MHz core and 125 MHz SDRAM clocks
ctx.addClock("clk_core", 67)
ctx.addClock("clk_sdram", 167)
ctx.addClock("clk_sdram_rd", 167)
