# tm_afifo: r_level is taken from the write pointer ahead of its synchronizer, so it counts
# words that the read side cannot fetch yet and a burst of r_level pops finds r_valid low
s/written_\(one\|two\) <= from_gray(wptr_gray_r)/written_\1 <= from_gray(wptr_gray)/
