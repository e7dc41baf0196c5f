# Out-of-context synthesis of the classifier and admission
read_slang -D SYNTHESIS \
  rtl/core/tm_pkg.sv \
  rtl/tech/fpga/tm_rf.sv rtl/tech/fpga/tm_sram_1c.sv \
  rtl/lib/tm_sfifo.sv rtl/lib/tm_secded_enc.sv rtl/lib/tm_secded_fix.sv \
  rtl/lib/tm_mem_write.sv rtl/lib/tm_mem_check.sv rtl/lib/tm_beat_ecc_enc.sv \
  rtl/core/tm_classifier_lookup.sv rtl/core/tm_classifier_occ.sv rtl/core/tm_classifier.sv \
  --top tm_classifier
synth_ecp5 -nowidelut -top tm_classifier
tee -o build/cht/ooc/tm_classifier_stat.txt stat
