# tm_sfifo: the head drops its word when a pop and a load meet
s/r_valid <= 1'b1;/r_valid <= !(r_valid \&\& r_ready);/
