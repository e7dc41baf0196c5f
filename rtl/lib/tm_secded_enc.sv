// Extended Hamming SECDED encoder, check bits at the power-of-two positions
module tm_secded_enc #(
  parameter int W = 64,
  parameter int R = (W <= 1) ? 2 : (W <= 4) ? 3 : (W <= 11) ? 4 : (W <= 26) ? 5 :
                    (W <= 57) ? 6 : (W <= 120) ? 7 : (W <= 247) ? 8 : 9
) (
  input  logic [W-1:0] data,
  output logic [R:0]   check
);

  // The codeword positions are split into a column (low CB bits) and a row (the rest). Each
  // data bit goes into one column sum and one row sum, and every Hamming bit is the XOR of a
  // few of those sums, so the wide parity trees are shared between the check bits. The overall
  // parity is the XOR of the row sums and the Hamming bits. The split gave the fewest LUT4 in
  // synth_ecp5 at the widths used here.
  localparam int CB    = (R >= 7) ? R - R / 2 : R / 2;
  localparam int NCOL  = 1 << CB;
  localparam int NROW  = 1 << (R - CB);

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

  function automatic logic [W-1:0] col_mask(input int c);
    logic [W-1:0] mask;
    for (int i = 0; i < W; i++)
      mask[i] = (data_pos(i) % NCOL) == c;
    return mask;
  endfunction

  function automatic logic [W-1:0] row_mask(input int r);
    logic [W-1:0] mask;
    for (int i = 0; i < W; i++)
      mask[i] = (data_pos(i) / NCOL) == r;
    return mask;
  endfunction

  logic [NCOL-1:0] col_sum;
  logic [NROW-1:0] row_sum;

  for (genvar c = 0; c < NCOL; c++) begin : g_col
    localparam logic [W-1:0] MASK = col_mask(c);
    assign col_sum[c] = ^(data & MASK);
  end

  for (genvar r = 0; r < NROW; r++) begin : g_row
    localparam logic [W-1:0] MASK = row_mask(r);
    assign row_sum[r] = ^(data & MASK);
  end

  for (genvar k = 0; k < R; k++) begin : g_check
    if (k < CB) begin : g_low
      logic [NCOL-1:0] pick;
      for (genvar c = 0; c < NCOL; c++) begin : g_pick
        assign pick[c] = ((c >> k) & 1) != 0;
      end
      assign check[k] = ^(col_sum & pick);
    end else begin : g_high
      logic [NROW-1:0] pick;
      for (genvar r = 0; r < NROW; r++) begin : g_pick
        assign pick[r] = ((r >> (k - CB)) & 1) != 0;
      end
      assign check[k] = ^(row_sum & pick);
    end
  end

  assign check[R] = ^{row_sum, check[R-1:0]};

endmodule
