// SRAM write side: check bits for CODE 0 and armed error injection
module tm_mem_write #(
  parameter int WIDTH = 36,
  parameter bit CODE  = 1'b0,
  parameter int R     = (WIDTH <= 1) ? 2 : (WIDTH <= 4) ? 3 : (WIDTH <= 11) ? 4 : (WIDTH <= 26) ? 5 :
                        (WIDTH <= 57) ? 6 : (WIDTH <= 120) ? 7 : (WIDTH <= 247) ? 8 : 9,
  parameter int SW    = CODE ? WIDTH : WIDTH + R + 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             inj_single,   // strobes, already in clk and for this memory
  input  logic             inj_double,
  input  logic             we,
  input  logic [WIDTH-1:0] wdata,
  output logic [SW-1:0]    word
);

  // data bit 0 sits at word bit 0 for CODE 0 and above the 16 check bits for CODE 1
  localparam int FLIP_LSB = CODE ? 16 : 0;

  logic [SW-1:0] coded;
  logic          armed_single;
  logic          armed_double;

  if (CODE) begin : g_beat
    assign coded = wdata;
  end else begin : g_word
    logic [R:0] check;
    tm_secded_enc #(.W(WIDTH), .R(R)) u_enc (.data(wdata), .check(check));
    assign coded = {check, wdata};
  end

  // armed until the next write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed_single <= 1'b0;
      armed_double <= 1'b0;
    end else if (we) begin
      armed_single <= inj_single;
      armed_double <= inj_double;
    end else begin
      armed_single <= armed_single || inj_single;
      armed_double <= armed_double || inj_double;
    end
  end

  logic [SW-1:0] flip;

  always_comb begin
    flip = '0;
    flip[FLIP_LSB]     = armed_single || armed_double;
    flip[FLIP_LSB + 1] = armed_double;
  end

  assign word = coded ^ flip;

endmodule
