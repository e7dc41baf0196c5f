// SECDED syndrome of a stored word, as the two one-hot halves that the flip uses
// The port name double is fixed by the interface, and Verilator renames it in its C++.
/* verilator lint_off SYMRSVDWORD */
module tm_secded_locate #(
  parameter int W    = 64,
  parameter int R    = (W <= 1) ? 2 : (W <= 4) ? 3 : (W <= 11) ? 4 : (W <= 26) ? 5 :
                       (W <= 57) ? 6 : (W <= 120) ? 7 : (W <= 247) ? 8 : 9,
  parameter int RL   = R - R / 2,
  parameter int LO_N = 1 << RL,
  parameter int HI_N = 1 << (R - RL)
) (
  input  logic [W-1:0]    data,
  input  logic [R:0]      check,
  output logic [LO_N-1:0] lo_hot,
  output logic [HI_N-1:0] hi_hot,
  output logic            parity,
  output logic            single,
  output logic            double
);

  localparam int NPOS = W + R;

  // Column and row sums of the data bits, shared between the syndrome bits as in the encoder.
  // The split gave the fewest LUT4 in synth_ecp5 at the widths used here.
  localparam int CB   = (R >= 7) ? R - R / 2 : R / 2;
  localparam int NCOL = 1 << CB;
  localparam int NROW = 1 << (R - CB);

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
  logic [R-1:0]    syndrome;

  for (genvar c = 0; c < NCOL; c++) begin : g_col
    localparam logic [W-1:0] MASK = col_mask(c);
    assign col_sum[c] = ^(data & MASK);
  end

  for (genvar r = 0; r < NROW; r++) begin : g_row
    localparam logic [W-1:0] MASK = row_mask(r);
    assign row_sum[r] = ^(data & MASK);
  end

  for (genvar k = 0; k < R; k++) begin : g_syndrome
    if (k < CB) begin : g_low
      logic [NCOL-1:0] pick;
      for (genvar c = 0; c < NCOL; c++) begin : g_pick
        assign pick[c] = ((c >> k) & 1) != 0;
      end
      assign syndrome[k] = check[k] ^ (^(col_sum & pick));
    end else begin : g_high
      logic [NROW-1:0] pick;
      for (genvar r = 0; r < NROW; r++) begin : g_pick
        assign pick[r] = ((r >> (k - CB)) & 1) != 0;
      end
      assign syndrome[k] = check[k] ^ (^(row_sum & pick));
    end
  end

  assign parity = ^{row_sum, check};

  // syndrome split into two one-hot halves, so each bit's flip is a single 4-input function
  assign lo_hot = LO_N'(1) << syndrome[RL-1:0];
  assign hi_hot = HI_N'(1) << syndrome[R-1:RL];

  // a syndrome beyond the last position is an even number of flips seen as odd
  logic beyond;

  if (NPOS >= (1 << R) - 1) begin : g_all_positions
    assign beyond = 1'b0;
  end else begin : g_some_positions
    assign beyond = (syndrome > R'(NPOS));
  end

  assign single = parity && !beyond;
  assign double = (!parity && (syndrome != '0)) || (parity && beyond);

endmodule
