// Event and queue counters in a RAM, fed through per-counter pending counts
//
// Each of the 128 counters has a 7-bit pending count in flops that takes its strobes. A sweep
// visits one RAM word of two counters every cycle, reads it, adds the two pending counts taken
// at the snapshot stage and writes the sum back, so every counter is brought up to date at
// least every 74 cycles and the pending count never wraps. The pending counts are LFSRs with
// period 127, decoded only for the word in hand, because a shift and a feedback gate per count
// is far smaller than 128 binary incrementers. A register access rides on the sweep's operation
// for its word, or is slipped into the sweep as an extra operation when the sweep is not about
// to reach that word, so the answer comes within ten cycles, and either way its snapshot is
// taken after the strobe. A clear-all empties every pending count in one cycle and marks every
// word stale, and the first write-back of a stale word drops the RAM word but keeps its
// snapshot, so no event that arrives while the sweep goes round is lost.
module tm_host_count
  import tm_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  rb_req_t               rb_req,
  output rb_rsp_t               rb_rsp,

  input  logic [EV_W-1:0]       events,
  input  logic                  enq_valid,
  input  logic [QID_W-1:0]      enq_qid,
  input  logic [1:0]            deq_valid,
  input  logic [1:0][QID_W-1:0] deq_qid,

  input  mem_ctl_t              mem_ctl,
  output mem_stat_t             mem_stat
);

  localparam int NCOUNT = EV_W + 2 * NQ;     // 128
  localparam int LANES  = 2;
  localparam int NWORD  = NCOUNT / LANES;    // 64
  localparam int WORD_W = $clog2(NWORD);
  localparam int PEND_W = 7;
  localparam int PEND_MAX = (1 << PEND_W) - 2;

  // sweep slot needed before the sweep itself reaches a word, see the insertion rule below
  localparam int INSERT_GAP = 4;

  // pending count n is the LFSR state after n steps from zero, XNOR feedback from bits 6 and 5
  function automatic logic [PEND_W-1:0] lfsr_step(input logic [PEND_W-1:0] state);
    return {state[PEND_W-2:0], ~(state[6] ^ state[5])};
  endfunction

  function automatic logic [PEND_W-1:0] lfsr_state(input int steps);
    logic [PEND_W-1:0] state;
    state = '0;
    for (int n = 0; n < steps; n++)
      state = lfsr_step(state);
    return state;
  endfunction

  // Decode table from LFSR state to count, built from constants so that it becomes a small
  // ROM. The all-ones state never occurs.
  logic [(1 << PEND_W)-1:0][PEND_W-1:0] pend_table;

  for (genvar n = 0; n <= PEND_MAX; n++) begin : g_table
    localparam logic [PEND_W-1:0] STATE = lfsr_state(n);
    assign pend_table[STATE] = PEND_W'(n);
  end
  assign pend_table[(1 << PEND_W) - 1] = '0;

  typedef struct packed {
    logic              valid;
    logic [WORD_W-1:0] word;
  } op_t;

  logic [1:0][LQID_W-1:0]         deq_lq;
  logic [NCOUNT-1:0]              strobe;
  logic [NCOUNT-1:0][PEND_W-1:0]  pending;
  logic [WORD_W-1:0]              sweep_ptr;
  logic                           flush;
  logic                           flush_q;
  logic [NWORD-1:0]               stale;
  logic                           drop_old;
  logic                           clearing;
  logic                           clear_on_read;

  logic                           acc_pend;
  logic                           acc_we;
  logic [WORD_W-1:0]              acc_word;
  logic                           acc_lane;
  logic [31:0]                    acc_wdata;
  logic                           in_flight;
  logic [WORD_W-1:0]              distance;
  logic                           insert;
  logic                           serve;

  op_t                            s0, s1, s2, s3;
  logic                           s3_fresh;
  logic                           s4_valid;
  logic [WORD_W-1:0]              s4_word;
  logic [LANES-1:0][31:0]         ram_rdata;
  logic [LANES-1:0][31:0]         old_q;
  logic [NWORD-1:0]               take;
  logic [LANES-1:0][PEND_W-1:0]   snap_pick;
  logic [LANES-1:0][PEND_W-1:0]   snap_q;
  logic [LANES-1:0][31:0]         sum;
  logic [LANES-1:0][31:0]         sum_q;

  assign deq_lq[0] = deq_qid[0][LQID_W-1:0];
  assign deq_lq[1] = deq_qid[1][LQID_W-1:0];

  // incoming strobes, one register stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe <= '0;
    end else begin
      strobe[EV_W-1:0] <= events;
      // side s only dequeues queues with qid[4] = s
      for (int q = 0; q < NQ; q++)
        strobe[EV_W + q] <= enq_valid && enq_qid == QID_W'(q);
      for (int q = 0; q < NQ_SIDE; q++) begin
        strobe[EV_W + NQ + q]           <= deq_valid[0] && deq_lq[0] == LQID_W'(q);
        strobe[EV_W + NQ + NQ_SIDE + q] <= deq_valid[1] && deq_lq[1] == LQID_W'(q);
      end
    end
  end

  // Slip an access into the sweep only when no operation on its word is in flight and the
  // sweep will not reach that word in the next INSERT_GAP cycles. Two operations on one word
  // are then always five or more cycles apart, which is the read to write distance below.
  assign in_flight = (s1.valid && s1.word == acc_word) || (s2.valid && s2.word == acc_word) ||
                     (s3.valid && s3.word == acc_word) || (s4_valid && s4_word == acc_word);
  assign distance  = acc_word - sweep_ptr;
  assign insert    = acc_pend && !in_flight && distance >= WORD_W'(INSERT_GAP);
  assign clearing  = |stale;

  always_comb begin
    s0.valid = 1'b1;
    s0.word  = insert ? acc_word : sweep_ptr;
  end

  // sweep and access bookkeeping
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_ptr     <= '0;
      flush         <= 1'b1;
      flush_q       <= 1'b0;
      stale         <= '1;
      clear_on_read <= 1'b0;
      acc_pend      <= 1'b0;
      acc_we        <= 1'b0;
      acc_word      <= '0;
      acc_lane      <= '0;
      acc_wdata     <= '0;
      s1            <= '0;
      s2            <= '0;
      s3            <= '0;
      s3_fresh      <= 1'b0;
      s4_valid      <= 1'b0;
      s4_word       <= '0;
      rb_rsp        <= '0;
    end else begin
      s1     <= s0;
      s2     <= s1;
      s3     <= s2;
      s3_fresh <= acc_pend;
      s4_valid <= s3.valid;
      s4_word  <= s3.word;
      rb_rsp <= '0;
      flush   <= 1'b0;
      flush_q <= flush;

      if (!insert)
        sweep_ptr <= sweep_ptr + 1'b1;

      if (drop_old)
        stale[s3.word] <= 1'b0;
      if (flush)
        stale <= '1;

      if (rb_req.valid) begin
        if (!rb_req.addr[11] && !rb_req.addr[10] && !rb_req.addr[9]) begin
          acc_pend  <= 1'b1;
          acc_we    <= rb_req.we;
          acc_word  <= rb_req.addr[8:3];
          acc_lane  <= rb_req.addr[2];
          acc_wdata <= rb_req.wdata;
        end else begin
          rb_rsp.ack <= 1'b1;
          if (rb_req.addr[11:2] == 10'h080) begin
            if (rb_req.we) begin
              clear_on_read <= rb_req.wdata[0];
              if (rb_req.wdata[1])
                flush <= 1'b1;
            end else begin
              rb_rsp.rdata <= {30'h0, clearing, clear_on_read};
            end
          end
        end
      end

      if (serve) begin
        acc_pend     <= 1'b0;
        rb_rsp.ack   <= 1'b1;
        rb_rsp.rdata <= acc_we ? 32'h0 : sum[acc_lane];
      end
    end
  end

  // Pending counts, taken at the snapshot stage. They need no reset because the flush after
  // reset empties them.
  always_comb begin
    for (int w = 0; w < NWORD; w++)
      take[w] = s2.valid && s2.word == WORD_W'(w);
    snap_pick = '0;
    for (int w = 0; w < NWORD; w++)
      for (int l = 0; l < LANES; l++)
        snap_pick[l] = snap_pick[l] | (pending[LANES * w + l] & {PEND_W{take[w]}});
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < NCOUNT; i++) begin
      if (take[i / LANES] || flush)
        pending[i] <= {{(PEND_W - 1){1'b0}}, strobe[i]};
      else if (strobe[i])
        pending[i] <= lfsr_step(pending[i]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_q <= '0;
      old_q  <= '0;
    end else begin
      snap_q <= snap_pick;
      old_q <= ram_rdata;
    end
  end

  // sum and write back, serving an access only from a snapshot taken after its strobe
  assign serve = acc_pend && s3_fresh && s3.valid && s3.word == acc_word;

  // A snapshot taken in the flush cycle still holds events from before the clear, so the
  // operation at s3 in the next cycle adds it to the old word and leaves the word stale.
  assign drop_old = s3.valid && stale[s3.word] && !flush_q;

  always_comb begin
    for (int l = 0; l < LANES; l++)
      sum[l] = (drop_old ? 32'h0 : old_q[l]) + 32'(pend_table[snap_q[l]]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_q <= '0;
    end else begin
      sum_q <= sum;
      if (serve) begin
        if (acc_we)
          sum_q[acc_lane] <= acc_wdata;
        else if (clear_on_read)
          sum_q[acc_lane] <= 32'h0;
      end
    end
  end

  // A stale word is not read, so the RAM's initial contents never reach its error check.
  /* verilator lint_off PINCONNECTEMPTY */
  tm_sram_1c #(
    .DEPTH  (NWORD),
    .WIDTH  (LANES * 32),
    .CODE   (1'b0),
    .MEM_ID (MEM_HB_COUNT)
  ) u_ram (
    .clk         (clk),
    .rst_n       (rst_n),
    .we          (s4_valid),
    .waddr       (s4_word),
    .wdata       (sum_q),
    .re          (s0.valid && !stale[s0.word]),
    .raddr       (s0.word),
    .rdata       (ram_rdata),
    .rvalid      (),
    .rerr_single (),
    .rerr_double (),
    .mem_ctl     (mem_ctl),
    .mem_stat    (mem_stat)
  );
  /* verilator lint_on PINCONNECTEMPTY */

`ifndef SYNTHESIS
  // a pending count must never wrap, and the two sides never dequeue the same queue
  // a monitor for the testbench, the blocking temporary is intended
  /* verilator lint_off BLKSEQ */
  int max_pending;
  int largest;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      max_pending <= 0;
    end else if (!clearing) begin
      largest = max_pending;
      for (int i = 0; i < NCOUNT; i++) begin
        if (int'(pend_table[pending[i]]) > largest)
          largest = int'(pend_table[pending[i]]);
        assert (!(strobe[i] && pend_table[pending[i]] >= PEND_W'(PEND_MAX) && !take[i / LANES]))
          else $error("counter %0d: pending count overflow", i);
      end
      max_pending <= largest;
      assert (!(deq_valid[0] && deq_valid[1] && deq_qid[0] == deq_qid[1]))
        else $error("both sides dequeue queue %0d", deq_qid[0]);
    end
  end
  /* verilator lint_on BLKSEQ */
`endif

endmodule
