// Register slice and pipe cells against a queue model, random stalls and flushes
module tb_slice #(
  parameter int STAGES = 1,
  parameter int SEED   = 1
);

  localparam int WIDTH = 16;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic flush = 1'b0;

  always #5 clk = !clk;

  // skid slice
  logic             in_valid = 1'b0;
  logic             in_ready;
  logic [WIDTH-1:0] in_data = '0;
  logic             out_valid;
  logic             out_ready = 1'b0;
  logic [WIDTH-1:0] out_data;

  tm_slice #(.WIDTH(WIDTH), .STAGES(STAGES)) u_slice (
    .clk       (clk),
    .rst_n     (rst_n),
    .flush     (flush),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_data   (in_data),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data)
  );

  // plain pipe
  logic             pipe_in_valid = 1'b0;
  logic [WIDTH-1:0] pipe_in_data = '0;
  logic             pipe_out_valid;
  logic [WIDTH-1:0] pipe_out_data;

  tm_pipe #(.WIDTH(WIDTH), .STAGES(STAGES)) u_pipe (
    .clk       (clk),
    .rst_n     (rst_n),
    .flush     (flush),
    .in_valid  (pipe_in_valid),
    .in_data   (pipe_in_data),
    .out_valid (pipe_out_valid),
    .out_data  (pipe_out_data)
  );

  // models
  logic [WIDTH-1:0] held[$];
  logic             pipe_valid_model [STAGES];
  logic [WIDTH-1:0] pipe_data_model [STAGES];

  int errors = 0;
  int sent = 0;
  int received = 0;
  int dropped = 0;
  int cycle = 0;
  int phase = 0;
  int full_rate_out = 0;
  int flushes = 0;
  logic [WIDTH-1:0] expected;
  logic             took = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n) begin
      // slice checks
      if (flush && in_ready) begin
        $display("ERROR cycle %0d: in_ready during flush", cycle);
        errors++;
      end
      if (flush && out_valid) begin
        $display("ERROR cycle %0d: out_valid during flush", cycle);
        errors++;
      end
      if (out_valid && out_ready) begin
        if (held.size() == 0) begin
          $display("ERROR cycle %0d: output %0h with nothing held", cycle, out_data);
          errors++;
        end else begin
          expected = held.pop_front();
          if (out_data != expected) begin
            $display("ERROR cycle %0d: output %0h, expected %0h", cycle, out_data, expected);
            errors++;
          end
          received++;
        end
        if (phase == 1)
          full_rate_out++;
      end
      if (!out_valid && (held.size() > 0) && !flush && (phase == 1) && (cycle > 300 + 2 * STAGES)) begin
        $display("ERROR cycle %0d: bubble at full rate", cycle);
        errors++;
      end
      if (phase == 1 && !in_ready) begin
        $display("ERROR cycle %0d: in_ready low at full rate", cycle);
        errors++;
      end
      took = in_valid && in_ready;
      if (took) begin
        held.push_back(in_data);
        sent++;
      end
      if (flush) begin
        dropped += held.size();
        held.delete();
      end
      if (held.size() > 2 * STAGES) begin
        $display("ERROR cycle %0d: %0d beats held in %0d stages", cycle, held.size(), STAGES);
        errors++;
      end

      // pipe checks
      if ((pipe_out_valid !== pipe_valid_model[STAGES - 1])
          || (pipe_out_valid && (pipe_out_data !== pipe_data_model[STAGES - 1]))) begin
        $display("ERROR cycle %0d: pipe output %b %0h, expected %b %0h", cycle, pipe_out_valid,
                 pipe_out_data, pipe_valid_model[STAGES - 1], pipe_data_model[STAGES - 1]);
        errors++;
      end
      for (int k = STAGES - 1; k > 0; k--) begin
        pipe_valid_model[k] = pipe_valid_model[k - 1] && !flush;
        pipe_data_model[k]  = pipe_valid_model[k - 1] ? pipe_data_model[k - 1] : pipe_data_model[k];
      end
      pipe_valid_model[0] = pipe_in_valid && !flush;
      if (pipe_in_valid)
        pipe_data_model[0] = pipe_in_data;
    end
  end

  // stimulus
  int unsigned rng;
  logic [WIDTH-1:0] next_value = '0;

  function automatic int unsigned draw(int unsigned range);
    rng = rng * 1103515245 + 12345;
    return (rng >> 8) % range;
  endfunction

  initial begin
    rng = SEED;
    for (int k = 0; k < STAGES; k++) begin
      pipe_valid_model[k] = 1'b0;
      pipe_data_model[k]  = '0;
    end
    repeat (3) @(posedge clk);
    rst_n = 1'b1;

    for (int n = 0; n < 6000; n++) begin
      @(posedge clk);
      #1;

      // phase 1 runs both sides at full rate, the others stall at random
      phase = (n >= 300 && n < 500) ? 1 : 0;

      if (took)
        next_value = next_value + 1'b1;
      if (phase == 1) begin
        in_valid  = 1'b1;
        out_ready = 1'b1;
        flush     = 1'b0;
      end else begin
        // an upstream valid stays up until it is taken
        if (took || !in_valid)
          in_valid = draw(4) != 0;
        out_ready = draw(3) != 0;
        flush     = (n > 10) && (draw(97) == 0);
      end
      if (flush)
        flushes++;
      in_data = next_value;

      pipe_in_valid = draw(2) != 0;
      pipe_in_data  = WIDTH'(draw(65536));
    end

    if (full_rate_out < 200 - 2 * STAGES - 2) begin
      $display("ERROR: %0d beats out of 200 full-rate cycles", full_rate_out);
      errors++;
    end
    if (flushes == 0 || dropped == 0) begin
      $display("ERROR: no flush dropped anything (%0d flushes)", flushes);
      errors++;
    end
    $display("STAGES=%0d sent %0d received %0d dropped %0d flushes %0d full-rate %0d", STAGES, sent,
             received, dropped, flushes, full_rate_out);
    if (errors == 0 && received > 1000)
      $display("PASS");
    else
      $display("FAIL %0d errors", errors);
    $finish;
  end

endmodule
