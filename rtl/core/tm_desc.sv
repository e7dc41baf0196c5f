// Descriptor and free-segment manager
//
// The manager keeps the segment lists in three SRAMs: the next table, which links every queue's
// chain and the free list, the first-header table, and the queue table with each queue's head
// and tail in one word. The arbiter grants one request per cycle into a command register (S1),
// which reads the tables, waits out their two-cycle latency in S2 and writes in S3, taking the
// queue word from the S3 writes of the two previous cycles when they are for the same queue.
// Free pointers are popped ahead into a two-entry buffer, so an allocation never waits on a
// table read. After reset every segment is linked into the free list, and no request is
// accepted until that is done.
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

  localparam int QW_W     = 2 * PTR_W;
  localparam int FH_W     = 12;
  localparam int PF_DEPTH = 2;

  typedef enum logic [2:0] {
    OP_ALLOC   = 3'd0,
    OP_RELEASE = 3'd1,
    OP_LK_NEXT = 3'd2,
    OP_LK_HEAD = 3'd3,
    OP_FH      = 3'd4
  } op_t;

  typedef struct packed {
    logic [PTR_W-1:0] head;
    logic [PTR_W-1:0] tail;
  } qword_t;

  typedef struct packed {
    op_t              op;
    logic             port;
    logic [QID_W-1:0] q;
    logic [PTR_W-1:0] p;
    logic [10:0]      offset;
  } cmd_t;

  typedef struct packed {
    logic [QID_W-1:0] q;
    qword_t           word;
  } hist_t;

  typedef struct packed {
    logic             port;
    logic [PTR_W-1:0] p;
  } lookup_t;

  // free-list build after reset
  logic             building;
  logic [PTR_W-1:0] build_idx;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      building  <= 1'b1;
      build_idx <= '0;
    end else if (building) begin
      build_idx <= build_idx + 1'b1;
      if (&build_idx)
        building <= 1'b0;
    end
  end

  assign ready = !building;

  // tables
  logic             next_we;
  logic [PTR_W-1:0] next_waddr;
  logic [PTR_W-1:0] next_wdata;
  logic             next_re;
  logic [PTR_W-1:0] next_raddr;
  logic [PTR_W-1:0] next_rdata;
  logic             fh_we;
  logic [PTR_W-1:0] fh_waddr;
  logic [FH_W-1:0]  fh_wdata;
  logic             fh_re;
  logic [PTR_W-1:0] fh_raddr;
  logic [FH_W-1:0]  fh_rdata;
  logic             q_we;
  logic [QID_W-1:0] q_waddr;
  qword_t           q_wdata;
  logic             q_re;
  logic [QID_W-1:0] q_raddr;
  logic [QW_W-1:0]  q_rdata;
  mem_stat_t        next_stat;
  mem_stat_t        fh_stat;
  mem_stat_t        q_stat;
  logic [2:0]       mem_rvalid;
  logic [2:0]       mem_single;
  logic [2:0]       mem_double;

  tm_sram_1c #(.DEPTH(NSEG), .WIDTH(PTR_W), .MEM_ID(MEM_DS_NEXT)) u_next (
    .clk         (clk),
    .rst_n       (rst_n),
    .we          (next_we),
    .waddr       (next_waddr),
    .wdata       (next_wdata),
    .re          (next_re),
    .raddr       (next_raddr),
    .rdata       (next_rdata),
    .rvalid      (mem_rvalid[0]),
    .rerr_single (mem_single[0]),
    .rerr_double (mem_double[0]),
    .mem_ctl     (mem_ctl),
    .mem_stat    (next_stat)
  );

  tm_sram_1c #(.DEPTH(NSEG), .WIDTH(FH_W), .MEM_ID(MEM_DS_FH)) u_fh (
    .clk         (clk),
    .rst_n       (rst_n),
    .we          (fh_we),
    .waddr       (fh_waddr),
    .wdata       (fh_wdata),
    .re          (fh_re),
    .raddr       (fh_raddr),
    .rdata       (fh_rdata),
    .rvalid      (mem_rvalid[1]),
    .rerr_single (mem_single[1]),
    .rerr_double (mem_double[1]),
    .mem_ctl     (mem_ctl),
    .mem_stat    (fh_stat)
  );

  tm_sram_1c #(.DEPTH(NQ), .WIDTH(QW_W), .MEM_ID(MEM_DS_QUEUE)) u_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .we          (q_we),
    .waddr       (q_waddr),
    .wdata       (q_wdata),
    .re          (q_re),
    .raddr       (q_raddr),
    .rdata       (q_rdata),
    .rvalid      (mem_rvalid[2]),
    .rerr_single (mem_single[2]),
    .rerr_double (mem_double[2]),
    .mem_ctl     (mem_ctl),
    .mem_stat    (q_stat)
  );

  assign mem_stat = next_stat | fh_stat | q_stat;

  // free list and prefetch buffer
  logic [PTR_W-1:0]          fhead;
  logic [PTR_W-1:0]          ftail;
  logic [PTR_W:0]            fcount;
  logic [1:0]                rd_age;
  logic [PTR_W-1:0]          pf_buf [PF_DEPTH];
  logic [1:0]                pf_count;
  logic                      fcount_many;
  logic                      fcount_one;
  logic                      pop_read;
  logic                      pop_last;
  logic                      pop;
  logic                      take;
  logic                      push;
  logic [PTR_W:0]            fcount_left;

  logic                      pop_want;
  logic                      pop_refused;
  logic                      s1_next;

  // A pop reads the next table only with two or more entries, so the entry it reads was
  // linked in an earlier cycle and is never the one a push writes.
  assign fcount_many = |fcount[PTR_W:1];
  assign fcount_one  = fcount[0] && !fcount_many;
  assign pop_want    = ready && (rd_age == 2'd0) && !pf_count[1] && fcount_many;
  assign pop_read    = pop_want && !s1_next;
  assign pop_last    = ready && (rd_age == 2'd0) && !pf_count[1] && fcount_one;
  assign pop      = pop_read || pop_last;
  assign fcount_left = fcount - (PTR_W+1)'(pop);

  // The command in S1 keeps the next-table read port, and the arbiter then holds off every
  // next-table user for one cycle, so a refused pop reads in the following cycle.
  assign pop_refused = pop_want && s1_next;

  // arbiter, requesters in the order al0 al1 rl0 rl1 lk0 lk1 fh0 fh1
  // Round robin: the lowest eligible requester above the last grant, else the lowest of all.
  logic [7:0] request;
  logic [7:0] eligible;
  logic [7:0] masked;
  logic [7:0] grant;
  logic [2:0] grant_idx;
  logic [7:0] above;
  logic       accept;

  assign request = {fh_valid, lk_valid, rl_valid, al_valid};

  always_comb begin
    eligible = request;
    if (pf_count == 2'd0)
      eligible[1:0] = 2'b00;
    if (pop_refused) begin
      eligible[3:2] = 2'b00;
      eligible[4]   = request[4] && lk_head[0];
      eligible[5]   = request[5] && lk_head[1];
    end
    if (!ready)
      eligible = '0;
  end

  assign masked = eligible & above;
  assign grant  = (masked != '0) ? (masked & ~(masked - 8'd1)) : (eligible & ~(eligible - 8'd1));
  assign accept = |grant;

  always_comb begin
    grant_idx = '0;
    for (int i = 0; i < 8; i++)
      grant_idx = grant_idx | (grant[i] ? 3'(i) : 3'd0);
  end

  assign al_ready = grant[1:0];
  assign rl_ready = grant[3:2];
  assign lk_ready = grant[5:4];
  assign fh_ready = grant[7:6];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      above <= '1;
    else if (accept)
      above <= ~((grant << 1) - 8'd1);
  end

  // granted command
  cmd_t cmd;
  logic cmd_next;
  logic cmd_queue;

  always_comb begin
    cmd      = '0;
    cmd.port = grant_idx[0];
    case (grant_idx[2:1])
      2'd0:    cmd.op = OP_ALLOC;
      2'd1:    cmd.op = OP_RELEASE;
      2'd2:    if (grant[5] ? lk_head[1] : lk_head[0])
                 cmd.op = OP_LK_HEAD;
               else
                 cmd.op = OP_LK_NEXT;
      default: cmd.op = OP_FH;
    endcase
    for (int i = 0; i < 2; i++) begin
      cmd.q      = cmd.q | (grant[i] ? al_qid[i] : '0) | (grant[2 + i] ? rl_qid[i] : '0)
                         | (grant[4 + i] ? lk_qid[i] : '0);
      cmd.p      = cmd.p | (grant[2 + i] ? rl_ptr[i] : '0) | (grant[4 + i] ? lk_ptr[i] : '0)
                         | (grant[6 + i] ? fh_ptr[i] : '0);
      cmd.offset = cmd.offset | (grant[6 + i] ? fh_offset[i] : '0);
    end
    if (grant[1:0] != 2'b00)
      cmd.p = pf_buf[0];
  end

  assign take      = (grant[1:0] != 2'b00);
  assign cmd_next  = (grant[3:2] != 2'b00) || (grant[4] && !lk_head[0]) || (grant[5] && !lk_head[1]);
  assign cmd_queue = (grant[3:0] != 4'b0000) || (grant[4] && lk_head[0]) || (grant[5] && lk_head[1]);

  // S1: table reads from the command register
  cmd_t s1;
  logic s1_valid;
  logic s1_queue;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_next  <= 1'b0;
      s1_queue <= 1'b0;
    end else begin
      s1_valid <= accept;
      s1_next  <= cmd_next;
      s1_queue <= cmd_queue;
    end
  end

  always_ff @(posedge clk)
    s1 <= cmd;

  assign q_re       = s1_queue;
  assign q_raddr    = s1.q;
  assign next_re    = pop_read || s1_next;
  assign next_raddr = s1_next ? s1.p : fhead;

  // S2 and S3
  cmd_t  s2;
  cmd_t  s3;
  logic  s2_valid;
  logic  s3_valid;
  hist_t hist1;
  hist_t hist2;
  logic  hist1_valid;
  logic  hist2_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2 <= s1;
    s3 <= s2;
  end

  // S3: queue word, newest first
  // A queue-word read misses the writes of the cycle it was started in and of the cycle
  // after, which are exactly the two kept in hist1 and hist2.
  logic [NQ-1:0] started;
  qword_t        word;
  logic          queue_started;
  logic          s3_alloc;
  logic          s3_release;
  logic          s3_lookup;
  logic          s3_fh;
  logic          release_ok;
  logic          link;

  always_comb begin
    if (hist1_valid && (hist1.q == s3.q))
      word = hist1.word;
    else if (hist2_valid && (hist2.q == s3.q))
      word = hist2.word;
    else
      word = qword_t'(q_rdata);
  end

  assign queue_started = started[s3.q];
  assign s3_alloc      = s3_valid && (s3.op == OP_ALLOC);
  assign s3_release    = s3_valid && (s3.op == OP_RELEASE);
  assign s3_lookup     = s3_valid && ((s3.op == OP_LK_NEXT) || (s3.op == OP_LK_HEAD));
  assign s3_fh         = s3_valid && (s3.op == OP_FH);

  // A release must name the head, and never the tail, or it is counted and dropped.
  assign release_ok = queue_started && (word.head == s3.p) && (word.tail != s3.p);
  assign push       = s3_release && release_ok;
  assign link       = s3_alloc && queue_started;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      started <= '0;
    else if (s3_alloc)
      started[s3.q] <= 1'b1;
  end

  // table writes
  always_comb begin
    next_we    = building || link || (push && (fcount_left != '0));
    next_waddr = building ? build_idx : (link ? word.tail : ftail);
    next_wdata = building ? build_idx + 1'b1 : s3.p;

    fh_we      = building || s3_alloc || s3_fh;
    fh_waddr   = building ? build_idx : s3.p;
    fh_wdata   = s3_fh ? {1'b1, s3.offset} : '0;

    q_we       = (building && (build_idx < PTR_W'(NQ))) || s3_alloc || push;
    q_waddr    = building ? build_idx[QID_W-1:0] : s3.q;
    q_wdata = '0;
    if (s3_alloc) begin
      q_wdata.head = queue_started ? word.head : s3.p;
      q_wdata.tail = s3.p;
    end else if (!building) begin
      q_wdata.head = next_rdata;
      q_wdata.tail = word.tail;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hist1_valid <= 1'b0;
      hist2_valid <= 1'b0;
    end else begin
      hist1_valid <= !building && q_we;
      hist2_valid <= hist1_valid;
    end
  end

  always_ff @(posedge clk) begin
    hist1.q    <= q_waddr;
    hist1.word <= q_wdata;
    hist2 <= hist1;
  end

  // allocation responses
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      al_rsp_valid[i] = s3_alloc && (s3.port == 1'(i));
      al_rsp_qid[i]   = s3.q;
      al_rsp_ptr[i]   = s3.p;
    end
  end

  // lookups read the first-header entry of the result in S4 and answer in S6
  lookup_t s4;
  lookup_t s5;
  lookup_t s6;
  logic    s4_valid;
  logic    s5_valid;
  logic    s6_valid;
  logic [PTR_W-1:0] lookup_ptr;

  assign lookup_ptr = (s3.op == OP_LK_HEAD) ? word.head : next_rdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
      s5_valid <= 1'b0;
      s6_valid <= 1'b0;
    end else begin
      s4_valid <= s3_lookup;
      s5_valid <= s4_valid;
      s6_valid <= s5_valid;
    end
  end

  always_ff @(posedge clk) begin
    s4.port <= s3.port;
    s4.p    <= lookup_ptr;
    s5 <= s4;
    s6 <= s5;
  end

  assign fh_re    = s4_valid;
  assign fh_raddr = s4.p;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      lk_rsp_valid[i]     = s6_valid && (s6.port == 1'(i));
      lk_rsp_ptr[i]       = s6.p;
      lk_rsp_fh_valid[i]  = fh_rdata[11];
      lk_rsp_fh_offset[i] = fh_rdata[10:0];
    end
  end

  // free list: pop into the buffer, push of released segments
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fcount   <= '0;
      rd_age   <= 2'd0;
      pf_count <= 2'd0;
    end else if (building) begin
      if (&build_idx)
        fcount <= (PTR_W+1)'(NSEG);
    end else begin
      fcount   <= fcount_left + (PTR_W+1)'(push);
      rd_age   <= pop_read ? 2'd1 : (rd_age == 2'd1) ? 2'd2 : 2'd0;
      pf_count <= pf_count + 2'(pop) - 2'(take);
    end
  end

  always_ff @(posedge clk) begin
    if (building) begin
      fhead <= '0;
      ftail <= PTR_W'(NSEG - 1);
    end else begin
      if (rd_age == 2'd2)
        fhead <= next_rdata;
      else if (push && (fcount_left == '0))
        fhead <= s3.p;
      if (push)
        ftail <= s3.p;
    end

    case ({take, pop})
      2'b10: pf_buf[0] <= pf_buf[1];
      2'b01: pf_buf[pf_count[0]] <= fhead;
      2'b11: pf_buf[0] <= fhead;
      default: ;
    endcase
  end

  assign free_segments = fcount + (PTR_W+1)'(pf_count);

  // event: an allocation waits with no free segment
  logic starved;
  logic starved_q;

  assign starved = ready && (|al_valid) && (pf_count == 2'd0) && (fcount == '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      starved_q <= 1'b0;
    else
      starved_q <= starved;
  end

  assign ev_empty = starved && !starved_q;

  // registers
  logic [PTR_W:0] free_min;
  logic [15:0]    release_errors;
  logic           rb_write;

  assign rb_write = rb_req.valid && rb_req.we;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_min       <= '0;
      release_errors <= '0;
    end else begin
      if (building)
        free_min <= (PTR_W+1)'(NSEG);
      else if (rb_write && (rb_req.addr == 12'h008))
        free_min <= free_segments;
      else if (free_segments < free_min)
        free_min <= free_segments;

      if (rb_write && (rb_req.addr == 12'h00C))
        release_errors <= '0;
      else if (s3_release && !release_ok && (release_errors != 16'hFFFF))
        release_errors <= release_errors + 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rb_rsp <= '0;
    end else begin
      rb_rsp.ack   <= rb_req.valid;
      rb_rsp.rdata <= '0;
      if (rb_req.valid && !rb_req.we) begin
        case (rb_req.addr)
          12'h000: rb_rsp.rdata <= {31'd0, ready};
          12'h004: rb_rsp.rdata <= 32'(free_segments);
          12'h008: rb_rsp.rdata <= 32'(free_min);
          12'h00C: rb_rsp.rdata <= 32'(release_errors);
          default: rb_rsp.rdata <= '0;
        endcase
      end
    end
  end

// errors are counted inside the wrappers and read through mem_stat
  logic unused;
  assign unused = ^{mem_rvalid, mem_single, mem_double, rb_req.wdata};

`ifndef SYNTHESIS
  // pipeline rules from the protocol model
  logic refused_last;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      refused_last <= 1'b0;
    else
      refused_last <= pop_refused;

  always @(posedge clk)
    if (rst_n) begin
      assert (!(push && (fcount_left == '0) && (rd_age != 2'd0)))
        else $error("tm_desc: push into an empty free list while a head read is pending");
      assert (!(take && (pf_count == 2'd0)))
        else $error("tm_desc: allocation accepted with an empty prefetch buffer");
      assert (!(pop_refused && refused_last))
        else $error("tm_desc: prefetch read refused twice in a row");
      assert (!((rd_age == 2'd2) && s3_valid && ((s3.op == OP_RELEASE) || (s3.op == OP_LK_NEXT))))
        else $error("tm_desc: next-table data claimed twice");
      assert (!(pop && (pf_count == 2'(PF_DEPTH))))
        else $error("tm_desc: prefetch buffer overflow");
    end
`endif

endmodule
