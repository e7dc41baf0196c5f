// Egress scheduler for one port.
// Strict classes go first, highest class number first, and the other classes share the port
// by deficit round robin, with deficits and quanta in the state RAM and the current class's
// deficit in a working register. A shaped class also has a token bucket in the state RAM: a
// fixed slot refills it every 256 cycles, each grant is charged to it, and a class whose level
// is negative is held out of the choice. Turn changes, refills and charges share one adder and
// one RAM access per cycle.
module tm_egress_sched
  import tm_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic [NCLASS-1:0]             pkt_avail,
  input  logic [NCLASS-1:0][LEN_W-1:0]  pkt_len,
  output logic                          deq_valid,
  input  logic                          deq_ready,
  output logic [2:0]                    deq_cls,

  input  rb_req_t                       rb_req,      // port registers, 256 bytes
  output rb_rsp_t                       rb_rsp,
  input  mem_ctl_t                      mem_ctl,
  output mem_stat_t                     mem_stat
);

  localparam int DEF_W = 17;                     // deficit, below quantum + MAX_FRAME
  localparam int WORD_W = 18;
  localparam int QUANTUM_W = 16;
  localparam logic [QUANTUM_W-1:0] QUANTUM_RESET = 16'd1536;

  // state RAM word addresses: {class, field}, the field being offset bits 7 and 5
  localparam logic [1:0] FIELD_QUANTUM = 2'd0;
  localparam logic [1:0] FIELD_DEFICIT = 2'd1;
  localparam logic [1:0] FIELD_LEVEL   = 2'd2;
  localparam logic [1:0] FIELD_RATE    = 2'd3;

  function automatic logic [2:0] highest(input logic [NCLASS-1:0] v);
    logic [2:0] idx;
    idx = '0;
    for (int i = 0; i < NCLASS; i++)
      if (v[i])
        idx = 3'(i);
    return idx;
  endfunction

  function automatic logic [2:0] lowest(input logic [NCLASS-1:0] v);
    logic [2:0] idx;
    idx = '0;
    for (int i = NCLASS - 1; i >= 0; i--)
      if (v[i])
        idx = 3'(i);
    return idx;
  endfunction

  // class after 'after' in round robin order, 'after' itself last
  function automatic logic [2:0] after_rr(input logic [NCLASS-1:0] v, input logic [2:0] after);
    logic [NCLASS-1:0] above;
    for (int i = 0; i < NCLASS; i++)
      above[i] = v[i] && (i > int'(after));
    return (above != '0) ? lowest(above) : lowest(v);
  endfunction

  // A bucket operation walks the same states as a turn change, without the save: the level is
  // read in place of the deficit and the rate word in place of the quantum.
  typedef enum logic [2:0] {
    S_INIT,
    S_RUN,
    S_SAVE,
    S_LOAD_DEFICIT,
    S_LOAD_QUANTUM,
    S_WAIT_DEFICIT,
    S_WAIT_QUANTUM
  } sched_state_t;

  sched_state_t      state;
  logic [14:0]       tick;
  logic [NCLASS-1:0] strict_mode;
  logic [NCLASS-1:0] shape_mode;
  logic [NCLASS-1:0] held;
  logic [2:0]        cur;
  logic [2:0]        next;
  logic              active;
  logic              keep;
  logic              resume_kept;
  logic [DEF_W-1:0]  deficit;
  logic [WORD_W-1:0] loaded;
  logic [LEN_W-1:0]  charge;
  logic              charge_drr;
  logic              charge_pend;
  logic              refill_pend;
  logic              refill_older;
  logic              charge_first;
  logic              bucket;
  logic              charging;

  // state RAM port
  logic              ram_we;
  logic [4:0]        ram_waddr;
  logic [WORD_W-1:0] ram_wdata;
  logic              ram_re;
  logic [4:0]        ram_raddr;
  logic [WORD_W-1:0] ram_rdata;
  logic              ram_rvalid;
  logic              ram_single;
  logic              ram_double;

  tm_sram_1c #(
    .DEPTH  (32),
    .WIDTH  (WORD_W),
    .CODE         (1'b0),
    .MEM_ID       (MEM_SC_STATE0 + 8'(PORT)),
    .SPLIT_ACCESS (1'b1)
  ) u_state (
    .clk         (clk),
    .rst_n       (rst_n),
    .we          (ram_we),
    .waddr       (ram_waddr),
    .wdata       (ram_wdata),
    .re          (ram_re),
    .raddr       (ram_raddr),
    .rdata       (ram_rdata),
    .rvalid      (ram_rvalid),
    .rerr_single (ram_single),
    .rerr_double (ram_double),
    .mem_ctl     (mem_ctl),
    .mem_stat    (mem_stat)
  );

  // register access held until the datapath takes it
  logic        reg_pend;
  logic        reg_we;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ram;
  logic        reg_take;
  logic [1:0]  reg_read_pipe;
  logic        local_ack;
  logic [31:0] local_rdata;
  logic [2:0]  reg_cls;
  logic [4:0]  reg_word;

  // quanta at 0x40, deficits at 0x60 (read only), levels at 0x80, rates at 0xA0
  assign reg_cls  = reg_addr[4:2];
  assign reg_word = {reg_cls, reg_addr[7], reg_addr[5]};
  assign reg_ram  = (reg_addr[7:5] == 3'b010) || ((reg_addr[7:5] == 3'b011) && !reg_we) ||
                    (reg_addr[7:6] == 2'b10);

  // candidates
  logic [NCLASS-1:0] allowed;
  logic [NCLASS-1:0] strict_cand;
  logic [NCLASS-1:0] drr_cand;
  logic [LEN_W-1:0]  len;
  logic [DEF_W:0]    diff;
  logic              cur_fits;
  logic              decide;
  logic              grant_strict;
  logic              grant_drr;
  logic              turn;

  // One subtractor serves the covers test of a decision and the handshake of a DRR grant.
  assign len  = pkt_len[deq_valid ? deq_cls : cur];
  assign diff = {1'b0, deficit} - {1'b0, DEF_W'(len)};

  always_comb begin
    allowed      = ~(held & shape_mode);
    strict_cand  = pkt_avail & strict_mode & allowed;
    drr_cand     = pkt_avail & ~strict_mode;
    cur_fits     = active && drr_cand[cur] && allowed[cur] && !diff[DEF_W];
    // pkt_avail is current only while deq_ready is high
    decide       = (state == S_RUN) && !deq_valid && deq_ready && !charge_pend && !refill_pend;
    grant_strict = decide && (strict_cand != '0);
    grant_drr    = decide && (strict_cand == '0) && cur_fits;
    turn         = decide && (strict_cand == '0) && !cur_fits && ((drr_cand & allowed) != '0) &&
                   !reg_pend;
    reg_take     = reg_pend && (state == S_RUN) && reg_ram;
    // the older request first, and a charge first if both came in one cycle
    charge_first = charge_pend && !(refill_pend && refill_older);
  end

  // adder and bucket tests
  logic [WORD_W-1:0] addend;
  logic [WORD_W-1:0] sum;
  logic [6:0]        round_mask;
  logic [4:0]        burst;
  logic              below_cap;
  logic              level_we;
  logic              resume;
  logic              held_we;
  logic [2:0]        held_cls;
  logic              held_sign;

  always_comb begin
    // quantum for a turn change unless the deficit word carries the resume flag, M for a
    // refill, the inverted length with a carry in for a charge
    if (charging)
      addend = ~WORD_W'(charge);
    else if (bucket)
      addend = WORD_W'(ram_rdata[9:0]);
    else if (!loaded[WORD_W-1])
      addend = WORD_W'(ram_rdata[QUANTUM_W-1:0]);
    else
      addend = '0;
    sum = loaded + addend + WORD_W'(charging);

    // a refill credits only in rounds that are a multiple of 2^E
    for (int i = 0; i < 7; i++)
      round_mask[i] = ram_rdata[12:10] > 3'(i);
    burst     = ram_rdata[17:13];
    below_cap = loaded[WORD_W-1] || ((burst != '0) && (loaded[16:11] <= {1'b0, burst}));

    // A charge that would wrap the level below -131,072 is dropped, so a level written near
    // the bottom of the range can never turn into a large credit.
    level_we = (state == S_WAIT_QUANTUM) && bucket && ram_rvalid &&
               (charging ? (!loaded[WORD_W-1] || sum[WORD_W-1]) :
                           (((tick[14:8] & round_mask) == '0) && below_cap));

    resume = drr_cand[cur] && !diff[DEF_W];

    // held flags: one write port for bucket operations and LEVEL writes
    if (state == S_WAIT_QUANTUM) begin
      held_we   = bucket && ram_rvalid;
      held_cls  = next;
      held_sign = level_we ? sum[WORD_W-1] : loaded[WORD_W-1];
    end else begin
      held_we   = reg_take && reg_we && (reg_addr[7:5] == 3'b100);
      held_cls  = reg_cls;
      held_sign = reg_wdata[WORD_W-1];
    end
  end

  // one RAM access per cycle
  always_comb begin
    ram_we    = 1'b0;
    ram_waddr = {cur, FIELD_DEFICIT};
    ram_wdata = keep ? {resume_kept, deficit} : '0;
    ram_re    = 1'b0;
    ram_raddr = {next, bucket ? FIELD_LEVEL : FIELD_DEFICIT};
    case (state)
      S_INIT: begin
        // quantum 1,536, every other word 0
        ram_we    = 1'b1;
        ram_waddr = tick[4:0];
        ram_wdata = (tick[1:0] == FIELD_QUANTUM) ? WORD_W'(QUANTUM_RESET) : '0;
      end
      S_SAVE:
        ram_we = active;
      S_LOAD_DEFICIT:
        ram_re = 1'b1;
      S_LOAD_QUANTUM: begin
        ram_re    = 1'b1;
        ram_raddr = {next, bucket ? FIELD_RATE : FIELD_QUANTUM};
      end
      S_WAIT_QUANTUM: begin
        ram_we    = level_we;
        ram_waddr = {next, FIELD_LEVEL};
        ram_wdata = sum;
      end
      S_RUN: begin
        if (reg_take && reg_we) begin
          ram_we    = 1'b1;
          ram_waddr = reg_word;
          ram_wdata = {reg_wdata[WORD_W-1:QUANTUM_W] & {2{reg_addr[7]}}, reg_wdata[QUANTUM_W-1:0]};
        end else if (reg_take) begin
          ram_re    = 1'b1;
          ram_raddr = reg_word;
        end
      end
      default: ;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= S_INIT;
      tick        <= '0;
      cur         <= '0;
      next        <= '0;
      active      <= 1'b0;
      keep        <= 1'b0;
      resume_kept <= 1'b0;
      bucket      <= 1'b0;
      charging    <= 1'b0;
      charge_pend <= 1'b0;
      refill_pend <= 1'b0;
      refill_older <= 1'b0;
      held        <= '0;
      deficit     <= '0;
      loaded      <= '0;
      deq_valid   <= 1'b0;
      deq_cls     <= '0;
      charge      <= '0;
      charge_drr  <= 1'b0;
    end else begin
      // refill slots: class tick[7:5] in cycle 0 of its slot, rounds in tick[14:8]
      tick <= tick + 15'd1;
      if ((state != S_INIT) && (tick[4:0] == 5'd0) && shape_mode[tick[7:5]])
        refill_pend <= 1'b1;

      case (state)
        S_INIT:
          if (tick[4:0] == 5'd31)
            state <= S_RUN;
        S_RUN: begin
          if (grant_strict) begin
            deq_valid  <= 1'b1;
            deq_cls    <= highest(strict_cand);
            charge_drr <= 1'b0;
          end else if (grant_drr) begin
            deq_valid  <= 1'b1;
            deq_cls    <= cur;
            charge_drr <= 1'b1;
          end else if (!deq_valid && (charge_pend || refill_pend)) begin
            state    <= S_LOAD_DEFICIT;
            bucket   <= 1'b1;
            charging <= charge_first;
            next     <= charge_first ? deq_cls : tick[7:5];
            if (charge_first)
              charge_pend <= 1'b0;
            else
              refill_pend <= 1'b0;
          end else if (turn) begin
            // A class left without a packet loses its deficit. One that still has a packet
            // its deficit covers is held, and keeps its deficit with the resume flag.
            state       <= S_SAVE;
            next        <= after_rr(drr_cand & allowed, cur);
            keep        <= drr_cand[cur];
            resume_kept <= resume;
          end
        end
        S_SAVE:
          state <= S_LOAD_DEFICIT;
        S_LOAD_DEFICIT:
          state <= S_LOAD_QUANTUM;
        S_LOAD_QUANTUM:
          state <= S_WAIT_DEFICIT;
        S_WAIT_DEFICIT:
          if (ram_rvalid) begin
            loaded <= ram_rdata;
            state  <= S_WAIT_QUANTUM;
          end
        default:
          if (ram_rvalid) begin
            if (bucket) begin
              bucket   <= 1'b0;
              charging <= 1'b0;
            end else begin
              deficit <= sum[DEF_W-1:0];
              cur     <= next;
              active  <= 1'b1;
            end
            state <= S_RUN;
          end
      endcase

      if (held_we)
        held[held_cls] <= held_sign;

      if (deq_valid && deq_ready) begin
        deq_valid   <= 1'b0;
        charge      <= len;
        charge_pend <= shape_mode[deq_cls];
        refill_older <= refill_pend;
        if (charge_drr)
          deficit <= diff[DEF_W-1:0];
      end
    end
  end

  // registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_pend      <= 1'b0;
      reg_we        <= 1'b0;
      reg_addr      <= '0;
      reg_wdata     <= '0;
      reg_read_pipe <= '0;
      strict_mode   <= '0;
      shape_mode    <= '0;
      local_ack     <= 1'b0;
      local_rdata   <= '0;
    end else begin
      local_ack   <= 1'b0;
      local_rdata <= '0;
      if (rb_req.valid) begin
        reg_pend  <= 1'b1;
        reg_we    <= rb_req.we;
        reg_addr  <= rb_req.addr[7:0];
        reg_wdata <= rb_req.wdata;
      end else if (reg_pend && (!reg_ram || reg_take)) begin
        reg_pend <= 1'b0;
        if (!reg_ram || reg_we)
          local_ack <= 1'b1;
        if (!reg_ram && reg_we && (reg_addr == 8'h00))
          strict_mode <= reg_wdata[NCLASS-1:0];
        if (!reg_ram && reg_we && (reg_addr == 8'h08))
          shape_mode <= reg_wdata[NCLASS-1:0];
        if (!reg_ram && !reg_we) begin
          case (reg_addr)
            8'h00:   local_rdata <= {24'd0, strict_mode};
            8'h04:   local_rdata <= {27'd0, state != S_INIT, active, cur};
            8'h08:   local_rdata <= {24'd0, shape_mode};
            default: ;
          endcase
        end
      end
      reg_read_pipe <= {reg_read_pipe[0], reg_take && !reg_we};
    end
  end

  // The current class's deficit is read from the working register, since its RAM copy is
  // only brought up to date when its turn ends.
  always_comb begin
    rb_rsp = '0;
    if (local_ack) begin
      rb_rsp.ack   = 1'b1;
      rb_rsp.rdata = local_rdata;
    end else if (reg_read_pipe[1] && ram_rvalid) begin
      rb_rsp.ack   = 1'b1;
      rb_rsp.rdata = ((reg_addr[7:5] == 3'b011) && active && (reg_cls == cur)) ? 32'(deficit) :
                                                                                 32'(ram_rdata);
    end
  end

`ifndef SYNTHESIS
  logic check;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      check <= 1'b0;
    else
      check <= 1'b1;

  always_ff @(posedge clk) begin
    if (check) begin
      if (deq_valid)
        assert (pkt_avail[deq_cls])
          else $error("tm_egress_sched %0d: class %0d offered without a packet", PORT, deq_cls);
      if (deq_valid && deq_ready && charge_drr)
        assert (deficit >= DEF_W'(len))
          else $error("tm_egress_sched %0d: deficit below the packet length", PORT);
      if (ram_rvalid && (state == S_WAIT_QUANTUM))
        assert (!reg_read_pipe[1])
          else $error("tm_egress_sched %0d: register read met a turn load", PORT);
      if ((tick[4:0] == 5'd0) && shape_mode[tick[7:5]])
        assert (!refill_pend)
          else $error("tm_egress_sched %0d: refill of class %0d still waiting at the next slot",
                      PORT, tick[7:5]);
    end
  end
`endif

  logic unused;
  assign unused = ram_single ^ ram_double ^ (|reg_wdata[31:WORD_W]);

endmodule
