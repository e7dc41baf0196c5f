// Reference SECDED syndrome, one XOR tree per bit, for the equivalence proof of tm_secded_locate
// The port name double is fixed by the interface, and Verilator renames it in its C++.
/* verilator lint_off SYMRSVDWORD */
module ref_secded_locate #(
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

  logic [R-1:0] syndrome;

  for (genvar k = 0; k < R; k++) begin : g_syndrome
    localparam logic [W-1:0] MASK = cover_mask(k);
    assign syndrome[k] = check[k] ^ (^(data & MASK));
  end

  assign parity = ^{data, check};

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
