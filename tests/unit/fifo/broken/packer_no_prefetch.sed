# tm_packer_fifo: storage is read only when the read port register is empty, not when it is emptied
s/assign re      = (wptr != rptr) \&\& (!port_valid || load);/assign re      = (wptr != rptr) \&\& !port_valid;/
