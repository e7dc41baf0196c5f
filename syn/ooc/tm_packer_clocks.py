# tm_packer out-of-context clock: a third above the 50 MHz core clock
ctx.addClock("clk", 67)
