# tm_afifo: r_valid rises with the fetch, one read cycle before the word reaches r_data
s/assign head_next = head_load || (r_valid && !r_ready);/assign head_next = head_load || re || (r_valid \&\& !r_ready);/
