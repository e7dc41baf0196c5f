# tm_packer_fifo: a flush leaves the word in the read port register, which reaches the head later
/end else if (flush) begin/,/end else begin/ s/port_valid <= 1'b0;/port_valid <= port_valid;/
