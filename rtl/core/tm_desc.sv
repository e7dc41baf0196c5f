// Descriptor and free-segment manager.
// One pipeline serves allocations, releases, chain lookups, first-header writes and the
// free-pointer prefetch, one command per cycle. Commands read the queue table and the next
// table in stage 0, get the data in stage 2 (the macros' 2-cycle latency), and write in
// stage 2, so a command sees the writes of the two commands ahead of it through a bypass.
// Lookups then read the first-header table of the segment they return and answer in stage 4.
module tm_desc
  import tm_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // allocation, one port per packer, responses in request order
  input  logic [1:0]                  al_valid,
  output logic [1:0]                  al_ready,
  input  logic [1:0][QID_W-1:0]       al_qid,
  output logic [1:0]                  al_rsp_valid,
  output logic [1:0][QID_W-1:0]       al_rsp_qid,
  output logic [1:0][PTR_W-1:0]       al_rsp_ptr,

  // first-header writes, one port per packer
  input  logic [1:0]                  fh_valid,
  output logic [1:0]                  fh_ready,
  input  logic [1:0][PTR_W-1:0]       fh_ptr,
  input  logic [1:0][10:0]            fh_offset,

  // chain lookups, one port per reassembler, responses in request order
  input  logic [1:0]                  lk_valid,
  output logic [1:0]                  lk_ready,
  input  logic [1:0]                  lk_head,     // 1: head of lk_qid, 0: next of lk_ptr
  input  logic [1:0][QID_W-1:0]       lk_qid,
  input  logic [1:0][PTR_W-1:0]       lk_ptr,
  output logic [1:0]                  lk_rsp_valid,
  output logic [1:0][PTR_W-1:0]       lk_rsp_ptr,
  output logic [1:0]                  lk_rsp_fh_valid,
  output logic [1:0][10:0]            lk_rsp_fh_offset,

  // releases, one port per reassembler
  input  logic [1:0]                  rl_valid,
  output logic [1:0]                  rl_ready,
  input  logic [1:0][QID_W-1:0]       rl_qid,
  input  logic [1:0][PTR_W-1:0]       rl_ptr,

  output logic                        ready,          // free list built
  output logic [PTR_W:0]              free_segments,

  input  rb_req_t                     rb_req,
  output rb_rsp_t                     rb_rsp,
  input  mem_ctl_t                    mem_ctl,
  output mem_stat_t                   mem_stat,
  output logic                        ev_empty
);

  typedef enum logic [2:0] {
    OP_NONE, OP_POP, OP_ALLOC, OP_RELEASE, OP_LK_HEAD, OP_LK_NEXT, OP_FH, OP_QREAD
  } op_e;

  typedef struct packed {
    logic             started;
    logic [PTR_W-1:0] head;
    logic [PTR_W-1:0] tail;
  } qword_t;

  typedef struct packed {
    op_e              op;
    logic             side;
    logic [QID_W-1:0] qid;
    logic [PTR_W-1:0] ptr;      // release, lookup or first-header segment; allocated segment
    logic [10:0]      offset;
  } cmd_t;

  localparam int PF_DEPTH = 4;
  localparam int QW_W     = $bits(qword_t);

  // initialisation
  // The free list is built as 0 -> 1 -> ... -> 16383 and every queue word is cleared.
  logic             init_busy;
  logic [PTR_W-1:0] init_ptr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_busy <= 1'b1;
      init_ptr  <= '0;
    end else if (init_busy) begin
      init_ptr <= init_ptr + 1'b1;
      if (init_ptr == PTR_W'(NSEG - 1))
        init_busy <= 1'b0;
    end
  end

  assign ready = !init_busy;

  // free list
  // The list always keeps at least one segment, so a pop never reads a next pointer that
  // a push is still writing and the list never has to be rebuilt from empty.
  logic [PTR_W-1:0] free_head, free_tail;
  logic [PTR_W:0]   free_count;
  logic [PTR_W-1:0] pf_buf [PF_DEPTH];
  logic [2:0]       pf_count;
  logic [1:0]       pops_in_flight;

  // stage registers
  cmd_t s1, s2, s3, s4;

  // memories
  logic             next_we;
  logic [PTR_W-1:0] next_waddr, next_wdata, next_raddr, next_rdata;
  logic             next_re;
  logic             fh_we, fh_re;
  logic [PTR_W-1:0] fh_waddr, fh_raddr;
  logic [11:0]      fh_wdata, fh_rdata;
  logic             q_we, q_re;
  logic [QID_W-1:0] q_waddr, q_raddr;
  qword_t           q_wdata, q_rdata;
  mem_stat_t        next_stat, fh_stat, q_stat;
  // the pipeline counts the read latency itself
  /* verilator lint_off UNUSEDSIGNAL */
  logic             next_sbe, next_dbe, fh_sbe, fh_dbe, q_sbe, q_dbe;
  logic             next_rvalid, fh_rvalid, q_rvalid;
  /* verilator lint_on UNUSEDSIGNAL */

  tm_sram_1c #(.DEPTH(NSEG), .WIDTH(PTR_W), .CODE(1'b0), .MEM_ID(MEM_DS_NEXT)) u_next (
    .clk         (clk),
    .rst_n       (rst_n),
    .we          (next_we),
    .waddr       (next_waddr),
    .wdata       (next_wdata),
    .re          (next_re),
    .raddr       (next_raddr),
    .rdata       (next_rdata),
    .rvalid      (next_rvalid),
    .rerr_single (next_sbe),
    .rerr_double (next_dbe),
    .mem_ctl     (mem_ctl),
    .mem_stat    (next_stat)
  );

  tm_sram_1c #(.DEPTH(NSEG), .WIDTH(12), .CODE(1'b0), .MEM_ID(MEM_DS_FH)) u_first_header (
    .clk         (clk),
    .rst_n       (rst_n),
    .we          (fh_we),
    .waddr       (fh_waddr),
    .wdata       (fh_wdata),
    .re          (fh_re),
    .raddr       (fh_raddr),
    .rdata       (fh_rdata),
    .rvalid      (fh_rvalid),
    .rerr_single (fh_sbe),
    .rerr_double (fh_dbe),
    .mem_ctl     (mem_ctl),
    .mem_stat    (fh_stat)
  );

  tm_sram_1c #(.DEPTH(NQ), .WIDTH(QW_W), .CODE(1'b0), .MEM_ID(MEM_DS_QUEUE)) u_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .we          (q_we),
    .waddr       (q_waddr),
    .wdata       (q_wdata),
    .re          (q_re),
    .raddr       (q_raddr),
    .rdata       (q_rdata),
    .rvalid      (q_rvalid),
    .rerr_single (q_sbe),
    .rerr_double (q_dbe),
    .mem_ctl     (mem_ctl),
    .mem_stat    (q_stat)
  );

  assign mem_stat = next_stat | fh_stat | q_stat;

  // register reads of a queue word go through the pipeline
  logic             rb_qread_pending;
  logic [QID_W-1:0] rb_qread_qid;

  // command selection
  // A prefetch pop goes first whenever the buffer has room, then the other requests in
  // turn. A pop needs the next pointer of the free head, so only one is in flight at a time.
  logic       pop_req;
  logic [8:0] req, grant;
  logic [3:0] rr_last;

  assign pop_req = ready && (pops_in_flight == 0) && (free_count >= 2) &&
                   (int'(pf_count) + int'(pops_in_flight) < PF_DEPTH);

  always_comb begin
    req[0] = al_valid[0] && (pf_count != 0);
    req[1] = al_valid[1] && (pf_count != 0);
    req[2] = rl_valid[0];
    req[3] = rl_valid[1];
    req[4] = lk_valid[0];
    req[5] = lk_valid[1];
    req[6] = fh_valid[0];
    req[7] = fh_valid[1];
    req[8] = rb_qread_pending;
  end

  always_comb begin
    grant = '0;
    if (ready && !pop_req)
      for (int step = 1; step <= 9; step++)
        if (req[(int'(rr_last) + step) % 9] && (grant == '0))
          grant[(int'(rr_last) + step) % 9] = 1'b1;
  end

  // one allocation takes the oldest prefetched pointer at issue
  assign al_ready = grant[1:0];
  assign rl_ready = grant[3:2];
  assign lk_ready = grant[5:4];
  assign fh_ready = grant[7:6];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      rr_last <= 4'd8;
    else
      for (int index = 0; index < 9; index++)
        if (grant[index])
          rr_last <= 4'(index);
  end

  // stage 0 command
  cmd_t issue;

  always_comb begin
    issue = '0;
    if (pop_req) begin
      issue.op  = OP_POP;
      issue.ptr = free_head;
    end else if (grant[0] || grant[1]) begin
      issue.op   = OP_ALLOC;
      issue.side = grant[1];
      issue.qid  = al_qid[grant[1]];
      issue.ptr  = pf_buf[0];
    end else if (grant[2] || grant[3]) begin
      issue.op   = OP_RELEASE;
      issue.side = grant[3];
      issue.qid  = rl_qid[grant[3]];
      issue.ptr  = rl_ptr[grant[3]];
    end else if (grant[4] || grant[5]) begin
      issue.op   = lk_head[grant[5]] ? OP_LK_HEAD : OP_LK_NEXT;
      issue.side = grant[5];
      issue.qid  = lk_qid[grant[5]];
      issue.ptr  = lk_ptr[grant[5]];
    end else if (grant[6] || grant[7]) begin
      issue.op     = OP_FH;
      issue.side   = grant[7];
      issue.ptr    = fh_ptr[grant[7]];
      issue.offset = fh_offset[grant[7]];
    end else if (grant[8]) begin
      issue.op  = OP_QREAD;
      issue.qid = rb_qread_qid;
    end
  end

  // stage 0 reads
  always_comb begin
    q_re       = (issue.op == OP_ALLOC) || (issue.op == OP_RELEASE) || (issue.op == OP_LK_HEAD) ||
                 (issue.op == OP_QREAD);
    q_raddr    = issue.qid;
    next_re    = (issue.op == OP_POP) || (issue.op == OP_RELEASE) || (issue.op == OP_LK_NEXT);
    next_raddr = issue.ptr;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1 <= '0;
      s2 <= '0;
    end else begin
      s1 <= issue;
      s2 <= s1;
    end
  end

  // write history for the bypass
  // A read issued in cycle t misses the writes of cycles t and t + 1, which are the two
  // newest entries when its data arrive in cycle t + 2.
  logic             q_hist_valid [2];
  logic [QID_W-1:0] q_hist_addr  [2];
  qword_t           q_hist_data  [2];
  logic             n_hist_valid [2];
  logic [PTR_W-1:0] n_hist_addr  [2];
  logic [PTR_W-1:0] n_hist_data  [2];

  qword_t           qword;
  logic [PTR_W-1:0] next_ptr;

  always_comb begin
    qword = q_rdata;
    if (q_hist_valid[1] && (q_hist_addr[1] == s2.qid))
      qword = q_hist_data[1];
    if (q_hist_valid[0] && (q_hist_addr[0] == s2.qid))
      qword = q_hist_data[0];

    next_ptr = next_rdata;
    if (n_hist_valid[1] && (n_hist_addr[1] == s2.ptr))
      next_ptr = n_hist_data[1];
    if (n_hist_valid[0] && (n_hist_addr[0] == s2.ptr))
      next_ptr = n_hist_data[0];
  end

  // stage 2 writes
  // An allocation links the new segment behind the tail, or makes it the head of a queue
  // that has none yet. A release moves the head on and appends the segment to the free list.
  logic release_mismatch;

  always_comb begin
    next_we    = 1'b0;
    next_waddr = '0;
    next_wdata = '0;
    q_we       = 1'b0;
    q_waddr    = s2.qid;
    q_wdata    = qword;
    fh_we      = 1'b0;
    fh_waddr   = s2.ptr;
    fh_wdata   = '0;
    release_mismatch = 1'b0;

    if (init_busy) begin
      next_we    = 1'b1;
      next_waddr = init_ptr;
      next_wdata = init_ptr + 1'b1;
      q_we       = (init_ptr < PTR_W'(NQ));
      q_waddr    = QID_W'(init_ptr);
      q_wdata    = '0;
    end else begin
      unique case (s2.op)
        OP_ALLOC: begin
          q_we          = 1'b1;
          q_wdata.tail  = s2.ptr;
          q_wdata.started = 1'b1;
          if (!qword.started)
            q_wdata.head = s2.ptr;
          else begin
            next_we    = 1'b1;
            next_waddr = qword.tail;
            next_wdata = s2.ptr;
          end
          fh_we    = 1'b1;
          fh_wdata = '0;
        end
        OP_RELEASE: begin
          q_we         = 1'b1;
          q_wdata.head = next_ptr;
          release_mismatch = !qword.started || (qword.head != s2.ptr);
          next_we    = 1'b1;
          next_waddr = free_tail;
          next_wdata = s2.ptr;
        end
        OP_FH: begin
          fh_we    = 1'b1;
          fh_wdata = {1'b1, s2.offset};
        end
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      q_hist_valid <= '{default: 1'b0};
      n_hist_valid <= '{default: 1'b0};
      q_hist_addr  <= '{default: '0};
      n_hist_addr  <= '{default: '0};
      q_hist_data  <= '{default: '0};
      n_hist_data  <= '{default: '0};
    end else begin
      q_hist_valid[0] <= q_we;
      q_hist_addr[0]  <= q_waddr;
      q_hist_data[0]  <= q_wdata;
      q_hist_valid[1] <= q_hist_valid[0];
      q_hist_addr[1]  <= q_hist_addr[0];
      q_hist_data[1]  <= q_hist_data[0];
      n_hist_valid[0] <= next_we;
      n_hist_addr[0]  <= next_waddr;
      n_hist_data[0]  <= next_wdata;
      n_hist_valid[1] <= n_hist_valid[0];
      n_hist_addr[1]  <= n_hist_addr[0];
      n_hist_data[1]  <= n_hist_data[0];
    end
  end

  // Write history entry 0 holds the write of the previous cycle and entry 1 the one before,
  // so in stage 2 they are the writes of cycles t + 1 and t of a command issued in cycle t.

  // free list and prefetch buffer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_head      <= '0;
      free_tail      <= PTR_W'(NSEG - 1);
      free_count     <= (PTR_W + 1)'(NSEG);
      pf_count       <= '0;
      pops_in_flight <= '0;
      pf_buf         <= '{default: '0};
    end else if (!init_busy) begin
      logic [2:0] count;
      count = pf_count;

      // allocation takes the oldest buffered pointer at issue
      if (issue.op == OP_ALLOC) begin
        for (int index = 0; index < PF_DEPTH - 1; index++)
          pf_buf[index] <= pf_buf[index + 1];
        count = count - 1'b1;
      end

      // a pop returns the new free head two cycles after issue
      if (s2.op == OP_POP) begin
        pf_buf[count[1:0]] <= s2.ptr;
        count = count + 1'b1;
        free_head <= next_ptr;
      end
      pf_count <= count;

      pops_in_flight <= pops_in_flight + (issue.op == OP_POP) - (s2.op == OP_POP);
      free_count     <= free_count - (issue.op == OP_POP) + (s2.op == OP_RELEASE);

      if (s2.op == OP_RELEASE)
        free_tail <= s2.ptr;
    end
  end

  assign free_segments = free_count + (PTR_W + 1)'(pf_count) - (PTR_W + 1)'(pops_in_flight);
  assign ev_empty      = (al_valid != 0) && (pf_count == 0) && (free_count < 2) && ready;

  // allocation responses
  always_comb begin
    al_rsp_valid = '0;
    al_rsp_qid   = '0;
    al_rsp_ptr   = '0;
    if (s2.op == OP_ALLOC) begin
      al_rsp_valid[s2.side] = 1'b1;
      al_rsp_qid[s2.side]   = s2.qid;
      al_rsp_ptr[s2.side]   = s2.ptr;
    end
  end

  // lookup: first-header read of the returned segment
  logic [PTR_W-1:0] lookup_ptr;

  assign lookup_ptr = (s2.op == OP_LK_HEAD) ? qword.head : next_ptr;
  assign fh_re      = (s2.op == OP_LK_HEAD) || (s2.op == OP_LK_NEXT);
  assign fh_raddr   = lookup_ptr;

  logic             fh_hist_valid [2];
  logic [PTR_W-1:0] fh_hist_addr  [2];
  logic [11:0]      fh_hist_data  [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3 <= '0;
      s4 <= '0;
      fh_hist_valid <= '{default: 1'b0};
      fh_hist_addr  <= '{default: '0};
      fh_hist_data  <= '{default: '0};
    end else begin
      s3     <= s2;
      s3.ptr <= lookup_ptr;
      s4     <= s3;
      fh_hist_valid[0] <= fh_we;
      fh_hist_addr[0]  <= fh_waddr;
      fh_hist_data[0]  <= fh_wdata;
      fh_hist_valid[1] <= fh_hist_valid[0];
      fh_hist_addr[1]  <= fh_hist_addr[0];
      fh_hist_data[1]  <= fh_hist_data[0];
    end
  end

  logic [11:0] fh_word;

  always_comb begin
    fh_word = fh_rdata;
    if (fh_hist_valid[1] && (fh_hist_addr[1] == s4.ptr))
      fh_word = fh_hist_data[1];
    if (fh_hist_valid[0] && (fh_hist_addr[0] == s4.ptr))
      fh_word = fh_hist_data[0];
  end

  always_comb begin
    lk_rsp_valid     = '0;
    lk_rsp_ptr       = '0;
    lk_rsp_fh_valid  = '0;
    lk_rsp_fh_offset = '0;
    if ((s4.op == OP_LK_HEAD) || (s4.op == OP_LK_NEXT)) begin
      lk_rsp_valid[s4.side]     = 1'b1;
      lk_rsp_ptr[s4.side]       = s4.ptr;
      lk_rsp_fh_valid[s4.side]  = fh_word[11];
      lk_rsp_fh_offset[s4.side] = fh_word[10:0];
    end
  end

  // statistics
  logic [31:0] alloc_count, release_count;
  logic [15:0] mismatch_count;
  logic [15:0] ecc_single_count, ecc_double_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alloc_count      <= '0;
      release_count    <= '0;
      mismatch_count   <= '0;
      ecc_single_count <= '0;
      ecc_double_count <= '0;
    end else begin
      alloc_count   <= alloc_count + (s2.op == OP_ALLOC);
      release_count <= release_count + (s2.op == OP_RELEASE);
      if (release_mismatch && (s2.op == OP_RELEASE) && (mismatch_count != '1))
        mismatch_count <= mismatch_count + 1'b1;
      if ((next_sbe || fh_sbe || q_sbe) && (ecc_single_count != '1))
        ecc_single_count <= ecc_single_count + 1'b1;
      if ((next_dbe || fh_dbe || q_dbe) && (ecc_double_count != '1))
        ecc_double_count <= ecc_double_count + 1'b1;
    end
  end

  // registers
  logic        rb_ack;
  logic [31:0] rb_rdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rb_qread_pending <= 1'b0;
      rb_qread_qid     <= '0;
      rb_ack           <= 1'b0;
      rb_rdata         <= '0;
    end else begin
      rb_ack   <= 1'b0;
      rb_rdata <= '0;
      if (rb_req.valid) begin
        if (!rb_req.we && (rb_req.addr[11:8] == 4'h1)) begin
          rb_qread_pending <= 1'b1;
          rb_qread_qid     <= rb_req.addr[6:2];
        end else begin
          rb_ack <= 1'b1;
          if (!rb_req.we)
            unique case (rb_req.addr[7:0])
              8'h00:   rb_rdata <= {30'b0, (mismatch_count != 0), ready};
              8'h04:   rb_rdata <= 32'(free_segments);
              8'h08:   rb_rdata <= alloc_count;
              8'h0C:   rb_rdata <= release_count;
              8'h10:   rb_rdata <= {16'b0, mismatch_count};
              8'h14:   rb_rdata <= {ecc_double_count, ecc_single_count};
              default: rb_rdata <= '0;
            endcase
        end
      end
      if (grant[8])
        rb_qread_pending <= 1'b0;
      if (s2.op == OP_QREAD) begin
        rb_ack   <= 1'b1;
        rb_rdata <= {qword.started, 3'b0, qword.head, qword.tail};
      end
    end
  end

  assign rb_rsp.ack   = rb_ack;
  assign rb_rsp.rdata = rb_ack ? rb_rdata : '0;

`ifndef SYNTHESIS
  // a release must name the queue's head segment
  always @(posedge clk)
    if (rst_n && !init_busy && (s2.op == OP_RELEASE))
      assert (!release_mismatch)
        else $error("tm_desc: release of segment %0d, queue %0d head is %0d", s2.ptr, s2.qid, qword.head);
`endif

endmodule
