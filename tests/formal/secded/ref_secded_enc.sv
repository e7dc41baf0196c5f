// Reference SECDED encoder, one XOR tree per check bit, for the equivalence proof of tm_secded_enc
module ref_secded_enc #(
  parameter int W = 64,
  parameter int R = (W <= 1) ? 2 : (W <= 4) ? 3 : (W <= 11) ? 4 : (W <= 26) ? 5 :
                    (W <= 57) ? 6 : (W <= 120) ? 7 : (W <= 247) ? 8 : 9
) (
  input  logic [W-1:0] data,
  output logic [R:0]   check
);

  // data bits covered by Hamming check bit k
  function automatic logic [W-1:0] cover_mask(input int k);
    logic [W-1:0] mask;
    int           pos;
    int           n;
    mask = '0;
    pos  = 1;
    n    = 0;
    while (n < W) begin
      if ((pos & (pos - 1)) != 0) begin
        mask[n] = ((pos >> k) & 1) != 0;
        n++;
      end
      pos++;
    end
    return mask;
  endfunction

  for (genvar k = 0; k < R; k++) begin : g_check
    localparam logic [W-1:0] MASK = cover_mask(k);
    assign check[k] = ^(data & MASK);
  end

  // overall parity over data and Hamming bits
  assign check[R] = ^{data, check[R-1:0]};

endmodule
