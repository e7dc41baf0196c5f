// SECDED correction of data and check bits from a located syndrome
module tm_secded_flip #(
  parameter int W    = 64,
  parameter int R    = (W <= 1) ? 2 : (W <= 4) ? 3 : (W <= 11) ? 4 : (W <= 26) ? 5 :
                       (W <= 57) ? 6 : (W <= 120) ? 7 : (W <= 247) ? 8 : 9,
  parameter int RL   = R - R / 2,
  parameter int LO_N = 1 << RL,
  parameter int HI_N = 1 << (R - RL)
) (
  input  logic [W-1:0]    data,
  input  logic [R:0]      check,
  input  logic [LO_N-1:0] lo_hot,
  input  logic [HI_N-1:0] hi_hot,
  input  logic            parity,
  output logic [W-1:0]    corrected,
  output logic [R:0]      corrected_check
);

  // codeword position of data bit i
  function automatic int data_pos(input int i);
    int pos;
    int n;
    pos = 1;
    n   = 0;
    while (1) begin
      if ((pos & (pos - 1)) != 0) begin
        if (n == i)
          return pos;
        n++;
      end
      pos++;
    end
  endfunction

  // correction, only with odd overall parity
  for (genvar i = 0; i < W; i++) begin : g_data
    localparam int POS = data_pos(i);
    assign corrected[i] = data[i] ^ (parity && lo_hot[POS % LO_N] && hi_hot[POS / LO_N]);
  end

  for (genvar k = 0; k < R; k++) begin : g_fix_check
    localparam int POS = 1 << k;
    assign corrected_check[k] = check[k] ^ (parity && lo_hot[POS % LO_N] && hi_hot[POS / LO_N]);
  end

  assign corrected_check[R] = check[R] ^ (parity && lo_hot[0] && hi_hot[0]);

endmodule
