// Plain register stages for a valid-only channel, cleared by flush
module tm_pipe #(
  parameter int WIDTH  = 8,
  parameter int STAGES = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             flush,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data
);

  if (STAGES < 1) begin : g_bad_stages
    $error("tm_pipe: STAGES must be at least 1");
  end

  logic [STAGES:0]            valid;
  logic [STAGES:0][WIDTH-1:0] data;

  assign valid[0]  = in_valid;
  assign data[0]   = in_data;
  assign out_valid = valid[STAGES];
  assign out_data  = data[STAGES];

  for (genvar k = 0; k < STAGES; k++) begin : g_stage
    logic             stage_valid;
    logic [WIDTH-1:0] stage_data;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        stage_valid <= 1'b0;
      else
        stage_valid <= valid[k] && !flush;
    end

    always_ff @(posedge clk) begin
      if (valid[k])
        stage_data <= data[k];
    end

    assign valid[k + 1] = stage_valid;
    assign data[k + 1]  = stage_data;
  end

endmodule
