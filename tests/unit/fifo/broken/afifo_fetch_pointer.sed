# tm_afifo: the pointer sent to the write side counts fetches, so w_ready ignores the head registers
/: g_reg/,$ {
  s/fptr_gray <= to_gray(fptr_inc);/fptr_gray <= to_gray(fptr_inc);\n          rptr_gray <= to_gray(fptr_inc);/
  s/rptr_gray <= to_gray(rptr_inc);//
}
