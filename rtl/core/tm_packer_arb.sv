// Round-robin arbiter, the last grant goes to the back
module tm_packer_arb #(
  parameter int N = 16
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [N-1:0]         req,
  input  logic                 advance,
  output logic                 any,
  output logic [$clog2(N)-1:0] index
);

  localparam int W = $clog2(N);

  logic [N-1:0] after;    // requesters behind the last grant
  logic [N-1:0] masked;
  logic [W-1:0] masked_index;
  logic [W-1:0] first_index;

  function automatic logic [W-1:0] lowest_request(input logic [N-1:0] vec);
    logic [W-1:0] i;
    i = '0;
    for (int k = N - 1; k >= 0; k--)
      if (vec[k])
        i = W'(k);
    return i;
  endfunction

  // both encoders run in parallel, so the mask only selects between them
  assign masked       = req & after;
  assign masked_index = lowest_request(masked);
  assign first_index  = lowest_request(req);
  assign index        = (masked != '0) ? masked_index : first_index;
  assign any          = req != '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      after <= '0;
    end else if (advance && any) begin
      for (int k = 0; k < N; k++)
        after[k] <= k > int'(index);
    end
  end

endmodule
