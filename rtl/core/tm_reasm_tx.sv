// Reassembler egress port: streams one dequeued frame from the head buffer to the MAC
// Beats leave exactly as stored, with lo and hi marking the frame's lanes, so the first beat
// can start at any lane and the check bits stay those of the stored beat. Reads in flight and
// beats held are kept to two, the size of the output register and its spare, which gives a
// beat every two cycles, so the MAC's start level is reached well before its FIFO runs dry.
module tm_reasm_tx
  import tm_pkg::*;
  import tm_reasm_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     job_valid,
  input  logic [LQID_W-1:0]        job_qid,
  input  logic [10:0]              job_offset,   // ring byte offset of the frame's first byte
  input  logic [LEN_W-1:0]         job_len,

  output logic                     rd_req,
  output logic [RING_AW-1:0]       rd_addr,
  input  logic                     rd_grant,
  input  logic                     rd_valid,
  input  word144_t                 rd_data,
  input  logic                     rd_double,

  output logic                     done,
  output logic                     idle,

  output logic                     tx_valid,
  input  logic                     tx_ready,
  output beat_t                    tx_beat,
  output logic                     ev_ecc
);

  typedef struct packed {
    logic       sop;
    logic       eop;
    logic [3:0] lo;
    logic [3:0] hi;
  } lanes_t;

  logic                  active;
  logic [LQID_W-1:0]     qid;
  logic [6:0]            beat;
  logic [6:0]            remaining;
  logic                  first;
  logic [3:0]            first_lo;
  logic [3:0]            last_hi;
  logic [1:0]            owed;
  logic                  pop;
  logic                  spare_valid;
  beat_t                 spare;
  beat_t                 arriving;
  lanes_t                lanes;
  lanes_t [1:0]          lanes_pipe;
  logic [1:0]            grant_pipe;
  logic                  issue;
  logic [10:0]           span;

  // frame lanes from the header position, e.g. offset 0x7FE and 64 bytes give 5 beats
  assign span = 11'(job_offset[3:0]) + job_len - 11'd1;

  assign lanes.sop = first;
  assign lanes.eop = (remaining == 7'd1);
  assign lanes.lo  = first ? first_lo : 4'd0;
  assign lanes.hi  = (remaining == 7'd1) ? last_hi : 4'd15;

  assign rd_req  = active && (remaining != '0) && (owed < 2'd2);
  assign rd_addr = {qid, beat};
  assign issue   = rd_req && rd_grant;
  assign done    = issue && (remaining == 7'd1);
  assign idle    = !active && (owed == '0);
  assign pop     = tx_valid && tx_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active     <= 1'b0;
      qid        <= '0;
      beat       <= '0;
      remaining  <= '0;
      first      <= 1'b0;
      first_lo   <= '0;
      last_hi    <= '0;
      owed       <= '0;
      grant_pipe <= '0;
      lanes_pipe <= '0;
    end else begin
      if (job_valid) begin
        active    <= 1'b1;
        qid       <= job_qid;
        beat      <= job_offset[10:4];
        remaining <= 7'(span[10:4]) + 7'd1;
        first     <= 1'b1;
        first_lo  <= job_offset[3:0];
        last_hi   <= span[3:0];
      end else if (issue) begin
        beat      <= beat + 7'd1;
        remaining <= remaining - 7'd1;
        first     <= 1'b0;
        if (remaining == 7'd1)
          active <= 1'b0;
      end

      owed <= owed + 2'(issue) - 2'(pop);
      grant_pipe    <= {grant_pipe[0], issue};
      lanes_pipe[0] <= lanes;
      lanes_pipe[1] <= lanes_pipe[0];
    end
  end

  // output register and spare
  always_comb begin
    arriving.data = rd_data.data;
    arriving.ecc  = rd_data.ecc;
    arriving.sop  = lanes_pipe[1].sop;
    arriving.eop  = lanes_pipe[1].eop;
    arriving.lo   = lanes_pipe[1].lo;
    arriving.hi   = lanes_pipe[1].hi;
    arriving.err  = rd_double;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_valid    <= 1'b0;
      spare_valid <= 1'b0;
    end else if (!tx_valid || pop) begin
      tx_valid    <= spare_valid || rd_valid;
      spare_valid <= spare_valid && rd_valid;
    end else if (rd_valid) begin
      spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!tx_valid || pop) begin
      if (spare_valid)
        tx_beat <= spare;
      else if (rd_valid)
        tx_beat <= arriving;
      if (spare_valid && rd_valid)
        spare <= arriving;
    end else if (rd_valid) begin
      spare <= arriving;
    end
  end

  assign ev_ecc = rd_valid && rd_double;

`ifndef SYNTHESIS
  // Checks start only after the unit has been in reset, because a two-state simulation
  // starts from random state and a reset net that starts low gives its flops no edge.
  /* verilator lint_off PROCASSINIT */
  logic reset_seen = 1'b0;
  logic check = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      reset_seen <= 1'b1;
      check      <= 1'b0;
    end else begin
      check <= reset_seen;
    end

  always_ff @(posedge clk) begin
    if (check) begin
      assert (rd_valid == grant_pipe[1])
        else $error("tm_reasm_tx: head buffer data out of step with the reads");
      assert (!(rd_valid && tx_valid && spare_valid && !pop))
        else $error("tm_reasm_tx: beat arrived with the output register and spare full");
      assert (owed <= 2'd2)
        else $error("tm_reasm_tx: more than two beats owed");
      assert (!(job_valid && active))
        else $error("tm_reasm_tx: new frame while one is being read");
    end
  end
`endif

endmodule
