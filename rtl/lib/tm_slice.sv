// Register slice for a valid/ready channel, one or more full-throughput stages.
// Each stage has a main and a skid register, so its ready is a flop and a beat a cycle
// passes with no bubble. Flush empties every stage and holds in_ready low, so an upstream
// request waits in its own register until the flush ends.
module tm_slice #(
  parameter int WIDTH  = 8,
  parameter int STAGES = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             flush,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  if (STAGES < 1) begin : g_bad_stages
    $error("tm_slice: STAGES must be at least 1");
  end

  logic [STAGES:0]            valid;
  logic [STAGES:0]            ready;
  logic [STAGES:0][WIDTH-1:0] data;

  assign valid[0]      = in_valid;
  assign in_ready      = ready[0];
  assign data[0]       = in_data;
  assign out_valid     = valid[STAGES];
  assign ready[STAGES] = out_ready;
  assign out_data      = data[STAGES];

  for (genvar k = 0; k < STAGES; k++) begin : g_stage
    logic             main_valid;
    logic             skid_valid;
    logic [WIDTH-1:0] main_data;
    logic [WIDTH-1:0] skid_data;
    logic             take;
    logic             move;

    assign ready[k]       = !skid_valid && !flush;
    assign take           = valid[k] && ready[k];
    assign move           = ready[k + 1] || !main_valid;
    assign valid[k + 1]   = main_valid && !flush;
    assign data[k + 1]    = main_data;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        main_valid <= 1'b0;
        skid_valid <= 1'b0;
      end else if (flush) begin
        main_valid <= 1'b0;
        skid_valid <= 1'b0;
      end else if (move) begin
        main_valid <= skid_valid || take;
        skid_valid <= 1'b0;
      end else if (take) begin
        skid_valid <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (move)
        main_data <= skid_valid ? skid_data : data[k];
      if (take && !move)
        skid_data <= data[k];
    end
  end

endmodule
