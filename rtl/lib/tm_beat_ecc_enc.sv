// Beat check bits: one (72,64) SECDED code per 64-bit half
module tm_beat_ecc_enc (
  input  logic [127:0] data,
  output logic [15:0]  ecc
);

  tm_secded_enc #(.W(64)) u_low  (.data(data[63:0]),   .check(ecc[7:0]));
  tm_secded_enc #(.W(64)) u_high (.data(data[127:64]), .check(ecc[15:8]));

endmodule
