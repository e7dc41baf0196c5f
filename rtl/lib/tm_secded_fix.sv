// SECDED check and correction of data and check bits, shared by the decoders and the memory wrappers
// The port name double is fixed by the interface, and Verilator renames it in its C++.
/* verilator lint_off SYMRSVDWORD */
module tm_secded_fix #(
  parameter int W = 64,
  parameter int R = (W <= 1) ? 2 : (W <= 4) ? 3 : (W <= 11) ? 4 : (W <= 26) ? 5 :
                    (W <= 57) ? 6 : (W <= 120) ? 7 : (W <= 247) ? 8 : 9
) (
  input  logic [W-1:0] data,
  input  logic [R:0]   check,
  output logic [W-1:0] corrected,
  output logic [R:0]   corrected_check,
  output logic         single,
  output logic         double
);

  localparam int NPOS = W + R;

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

  logic [R-1:0] syndrome;
  logic         parity;

  for (genvar k = 0; k < R; k++) begin : g_syndrome
    localparam logic [W-1:0] MASK = cover_mask(k);
    assign syndrome[k] = check[k] ^ (^(data & MASK));
  end

  assign parity = ^{data, check};

  // syndrome split into two one-hot halves, so each bit's flip is a single 4-input function
  localparam int RL    = R - R / 2;
  localparam int LO_N  = 1 << RL;
  localparam int HI_N  = 1 << (R - RL);

  logic [LO_N-1:0] lo_hot;
  logic [HI_N-1:0] hi_hot;

  assign lo_hot = LO_N'(1) << syndrome[RL-1:0];
  assign hi_hot = HI_N'(1) << syndrome[R-1:RL];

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
