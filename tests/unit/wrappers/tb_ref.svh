// Reference SECDED code for the testbenches, written from the layout in the interface description

function automatic bit is_pow2(input int p);
  return (p & (p - 1)) == 0;
endfunction

function automatic int hamming_bits(input int w);
  int r;
  r = 1;
  while ((1 << r) < w + r + 1)
    r++;
  return r;
endfunction

// check bits of a w-bit word: bit k for k < r, overall parity at bit r
function automatic logic [15:0] ref_check(input logic [255:0] d, input int w);
  logic [511:0] cw;
  logic [15:0]  c;
  int           r;
  int           n;
  int           last;
  r    = hamming_bits(w);
  cw   = '0;
  n    = 0;
  last = 0;
  for (int p = 1; n < w; p++) begin
    if (!is_pow2(p)) begin
      cw[p] = d[n];
      n++;
      last = p;
    end
  end
  c = '0;
  for (int k = 0; k < r; k++)
    for (int p = 1; p <= last; p++)
      if (((p >> k) & 1) && !is_pow2(p))
        c[k] ^= cw[p];
  c[r] = 1'b0;
  for (int p = 1; p <= last; p++)
    c[r] ^= cw[p];
  for (int k = 0; k < r; k++)
    c[r] ^= c[k];
  return c;
endfunction

function automatic logic [15:0] ref_beat_ecc(input logic [127:0] d);
  logic [15:0] lo;
  logic [15:0] hi;
  lo = ref_check({192'b0, d[63:0]}, 64);
  hi = ref_check({192'b0, d[127:64]}, 64);
  return {hi[7:0], lo[7:0]};
endfunction
