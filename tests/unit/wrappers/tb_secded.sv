// SECDED codes: reference check bits, every single flip corrected, every double flip detected
module tb_secded;
  `include "tb_ref.svh"

  int errors = 0;
  int checks = 0;

  task automatic check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      errors++;
      if (errors < 20)
        $display("FAIL %s", what);
    end
  endtask

  // beat code
  logic [127:0] b_data;
  logic [15:0]  b_ecc;
  logic [127:0] d_data;
  logic [15:0]  d_ecc;
  logic [127:0] d_corr;
  logic         d_single;
  logic         d_double;

  tm_beat_ecc_enc u_benc (.data(b_data), .ecc(b_ecc));
  tm_beat_ecc_dec u_bdec (.data(d_data), .ecc(d_ecc), .corrected(d_corr), .single(d_single), .double(d_double));

  // generic words at several widths
  localparam int NW = 6;
  localparam int WS [NW] = '{1, 14, 20, 36, 57, 64};

  logic [NW-1:0][63:0] w_data;
  logic [NW-1:0][15:0] w_check;
  logic [NW-1:0][63:0] w_in;
  logic [NW-1:0][15:0] w_in_check;
  logic [NW-1:0][63:0] w_corr;
  logic [NW-1:0]       w_single;
  logic [NW-1:0]       w_double;

  for (genvar g = 0; g < NW; g++) begin : g_w
    localparam int W = WS[g];
    localparam int R = (W <= 1) ? 2 : (W <= 4) ? 3 : (W <= 11) ? 4 : (W <= 26) ? 5 : (W <= 57) ? 6 : 7;
    logic [R:0] check;
    tm_secded_enc #(.W(W)) u_enc (.data(w_data[g][W-1:0]), .check(check));
    assign w_check[g] = 16'(check);
    tm_secded_dec #(.W(W)) u_dec (
      .data      (w_in[g][W-1:0]),
      .check     (w_in_check[g][R:0]),
      .corrected (w_corr[g][W-1:0]),
      .single    (w_single[g]),
      .double    (w_double[g])
    );
    if (W < 64) begin : g_pad
      assign w_corr[g][63:W] = '0;
    end
  end

  task automatic beat_case(input logic [127:0] data);
    logic [143:0] cw;
    logic [143:0] bad;
    b_data = data;
    #1;
    check(b_ecc == ref_beat_ecc(data), $sformatf("beat ecc %h got %h", data, b_ecc));
    cw = {data, b_ecc};

    // clean
    {d_data, d_ecc} = cw;
    #1;
    check(d_corr == data && !d_single && !d_double, "beat clean");

    // every single flip
    for (int i = 0; i < 144; i++) begin
      bad = cw;
      bad[i] = !bad[i];
      {d_data, d_ecc} = bad;
      #1;
      check(d_corr == data && d_single && !d_double, $sformatf("beat single bit %0d", i));
    end

    // every double flip inside one half, and one flip in each half
    for (int h = 0; h < 2; h++) begin
      for (int i = 0; i < 72; i++) begin
        for (int j = i + 1; j < 72; j++) begin
          int bi;
          int bj;
          bi = (i < 64) ? 16 + 64 * h + i : 8 * h + (i - 64);
          bj = (j < 64) ? 16 + 64 * h + j : 8 * h + (j - 64);
          bad = cw;
          bad[bi] = !bad[bi];
          bad[bj] = !bad[bj];
          {d_data, d_ecc} = bad;
          #1;
          check(d_double && !d_single, $sformatf("beat double %0d %0d half %0d", i, j, h));
        end
      end
    end
    bad = cw;
    bad[16] = !bad[16];
    bad[143] = !bad[143];
    {d_data, d_ecc} = bad;
    #1;
    check(d_corr == data && d_single && !d_double, "beat one flip per half");
    bad[17] = !bad[17];
    {d_data, d_ecc} = bad;
    #1;
    check(d_double && !d_single, "beat double in one half and single in the other");
  endtask

  task automatic word_case(input int g, input logic [63:0] data_in);
    int          w;
    int          r;
    logic [63:0] data;
    logic [15:0] c;
    w = WS[g];
    r = hamming_bits(w);
    data = data_in & ((w == 64) ? '1 : ((64'd1 << w) - 1));
    w_data[g] = data;
    #1;
    c = ref_check({192'b0, data}, w);
    check(w_check[g] == c, $sformatf("W=%0d check %h got %h", w, c, w_check[g]));
    for (int i = -1; i < w + r + 1; i++) begin
      logic [63:0] dd;
      logic [15:0] cc;
      dd = data;
      cc = c;
      if (i >= 0 && i < w)
        dd[i] = !dd[i];
      else if (i >= w)
        cc[i - w] = !cc[i - w];
      w_in[g] = dd;
      w_in_check[g] = cc;
      #1;
      check(w_corr[g] == data && (w_single[g] == (i >= 0)) && !w_double[g], $sformatf("W=%0d single %0d", w, i));
    end
    for (int i = 0; i < w + r + 1; i++) begin
      for (int j = i + 1; j < w + r + 1; j++) begin
        logic [63:0] dd;
        logic [15:0] cc;
        dd = data;
        cc = c;
        if (i < w) dd[i] = !dd[i]; else cc[i - w] = !cc[i - w];
        if (j < w) dd[j] = !dd[j]; else cc[j - w] = !cc[j - w];
        w_in[g] = dd;
        w_in_check[g] = cc;
        #1;
        check(w_double[g] && !w_single[g], $sformatf("W=%0d double %0d %0d", w, i, j));
      end
    end
  endtask

  initial begin
    beat_case('0);
    beat_case('1);
    for (int n = 0; n < 6; n++)
      beat_case({$urandom, $urandom, $urandom, $urandom});
    for (int g = 0; g < NW; g++) begin
      word_case(g, '0);
      word_case(g, '1);
      for (int n = 0; n < 4; n++)
        word_case(g, {$urandom, $urandom});
    end
    $display("tb_secded: %0d checks, %0d errors", checks, errors);
    if (errors != 0)
      $fatal(1, "tb_secded FAILED");
    $display("tb_secded PASSED");
    $finish;
  end

endmodule
