// Release 1.0 egress scheduler, the reference of the shaping-off test. Made by 'make r10' from
// rtl/core/tm_egress_sched.sv of commit a60efbf with the module renamed; do not edit.
// Egress scheduler for one port.
// Strict classes go first, highest class number first. The other classes share the port
// by deficit round robin: the class whose turn it is sends while its deficit covers its head
// packet, and a turn change stores that deficit and loads the next class's deficit plus its
// quantum. Deficits and quanta live in the state RAM and pass through one datapath, one RAM
// access per cycle, and the current class's deficit is held in a working register.
module tm_egress_sched_r10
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
  localparam int QUANTUM_W = 16;
  localparam logic [QUANTUM_W-1:0] QUANTUM_RESET = 16'd1536;

  // state RAM word addresses: {class, field}
  localparam logic FIELD_DEFICIT = 1'b0;
  localparam logic FIELD_QUANTUM = 1'b1;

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
  logic [3:0]        init_addr;
  logic [NCLASS-1:0] strict_mode;
  logic [2:0]        cur;
  logic [2:0]        next;
  logic              active;
  logic              keep;
  logic [DEF_W-1:0]  deficit;
  logic [DEF_W-1:0]  loaded;
  logic [LEN_W-1:0]  charge;
  logic              charge_drr;

  // state RAM port
  logic              ram_we;
  logic [3:0]        ram_waddr;
  logic [DEF_W-1:0]  ram_wdata;
  logic              ram_re;
  logic [3:0]        ram_raddr;
  logic [DEF_W-1:0]  ram_rdata;
  logic              ram_rvalid;
  logic              ram_single;
  logic              ram_double;

  tm_sram_1c #(
    .DEPTH  (16),
    .WIDTH  (DEF_W),
    .CODE   (1'b0),
    .MEM_ID (MEM_SC_STATE0 + 8'(PORT))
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

  assign reg_cls = reg_addr[4:2];
  // quanta at 0x40, deficits at 0x60
  assign reg_ram = (reg_addr[7:5] == 3'b010) || ((reg_addr[7:5] == 3'b011) && !reg_we);

  // candidates
  logic [NCLASS-1:0] strict_cand;
  logic [NCLASS-1:0] drr_cand;
  logic              cur_fits;
  logic              decide;
  logic              grant_strict;
  logic              grant_drr;
  logic              turn;

  always_comb begin
    strict_cand  = pkt_avail & strict_mode;
    drr_cand     = pkt_avail & ~strict_mode;
    cur_fits     = active && drr_cand[cur] && (deficit >= DEF_W'(pkt_len[cur]));
    // pkt_avail is current only while deq_ready is high
    decide       = (state == S_RUN) && !deq_valid && deq_ready;
    grant_strict = decide && (strict_cand != '0);
    grant_drr    = decide && (strict_cand == '0) && cur_fits;
    turn         = decide && (strict_cand == '0) && !cur_fits && (drr_cand != '0) && !reg_pend;
    reg_take     = reg_pend && (state == S_RUN) && reg_ram;
  end

  // one RAM access per cycle
  always_comb begin
    ram_we    = 1'b0;
    ram_waddr = {cur, FIELD_DEFICIT};
    ram_wdata = keep ? deficit : '0;
    ram_re    = 1'b0;
    ram_raddr = {next, FIELD_DEFICIT};
    case (state)
      S_INIT: begin
        ram_we    = 1'b1;
        ram_waddr = init_addr;
        ram_wdata = init_addr[0] ? DEF_W'(QUANTUM_RESET) : '0;
      end
      S_SAVE:
        ram_we = active;
      S_LOAD_DEFICIT:
        ram_re = 1'b1;
      S_LOAD_QUANTUM: begin
        ram_re    = 1'b1;
        ram_raddr = {next, FIELD_QUANTUM};
      end
      S_RUN: begin
        if (reg_take && reg_we) begin
          ram_we    = 1'b1;
          ram_waddr = {reg_cls, FIELD_QUANTUM};
          ram_wdata = DEF_W'(reg_wdata[QUANTUM_W-1:0]);
        end else if (reg_take) begin
          ram_re    = 1'b1;
          ram_raddr = {reg_cls, reg_addr[5] ? FIELD_DEFICIT : FIELD_QUANTUM};
        end
      end
      default: ;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= S_INIT;
      init_addr  <= '0;
      cur        <= '0;
      next       <= '0;
      active     <= 1'b0;
      keep       <= 1'b0;
      deficit    <= '0;
      loaded     <= '0;
      deq_valid  <= 1'b0;
      deq_cls    <= '0;
      charge     <= '0;
      charge_drr <= 1'b0;
    end else begin
      case (state)
        S_INIT: begin
          init_addr <= init_addr + 4'd1;
          if (init_addr == 4'd15)
            state <= S_RUN;
        end
        S_RUN: begin
          if (grant_strict) begin
            deq_valid  <= 1'b1;
            deq_cls    <= highest(strict_cand);
            charge_drr <= 1'b0;
          end else if (grant_drr) begin
            deq_valid  <= 1'b1;
            deq_cls    <= cur;
            charge     <= pkt_len[cur];
            charge_drr <= 1'b1;
          end else if (turn) begin
            // a class left without a packet loses its deficit
            state <= S_SAVE;
            next  <= after_rr(drr_cand, cur);
            keep  <= drr_cand[cur];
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
            deficit <= loaded + ram_rdata;
            cur     <= next;
            active  <= 1'b1;
            state   <= S_RUN;
          end
      endcase

      if (deq_valid && deq_ready) begin
        deq_valid <= 1'b0;
        if (charge_drr)
          deficit <= deficit - DEF_W'(charge);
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
        if (!reg_ram && !reg_we) begin
          case (reg_addr)
            8'h00:   local_rdata <= {24'd0, strict_mode};
            8'h04:   local_rdata <= {27'd0, state != S_INIT, active, cur};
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
      rb_rsp.rdata = (reg_addr[5] && active && (reg_cls == cur)) ? 32'(deficit) : 32'(ram_rdata);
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
        assert (deficit >= DEF_W'(charge))
          else $error("tm_egress_sched %0d: deficit below the packet length", PORT);
      if (ram_rvalid && (state == S_WAIT_QUANTUM))
        assert (!reg_read_pipe[1])
          else $error("tm_egress_sched %0d: register read met a turn load", PORT);
    end
  end
`endif

  logic unused;
  assign unused = ram_single ^ ram_double ^ (|reg_wdata[31:QUANTUM_W]);

endmodule
