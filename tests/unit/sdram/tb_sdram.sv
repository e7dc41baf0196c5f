// SDRAM controller unit testbench: four requesters, reference memory, board delays, SDRAM model
`timescale 1ns / 1ps

module tb_sdram;
  import tm_pkg::*;

  // run options
  string       test;
  int unsigned seed;
  real         phase_ns;
  int          errors;

  // board figures (assumed): clock to pad, flight, input buffer, input register window
  localparam real T_PAD    = 2.5;
  localparam real T_FLIGHT = 0.3;
  localparam real T_IBUF   = 1.0;
  localparam real T_SU     = 0.5;
  localparam real T_H      = 0.5;

  // register offsets
  localparam logic [11:0] R_CTRL    = 12'h000;
  localparam logic [11:0] R_STATUS  = 12'h004;
  localparam logic [11:0] R_CAPTURE = 12'h008;
  localparam logic [11:0] R_REFRESH = 12'h00C;
  localparam logic [11:0] R_WR_REQS = 12'h010;
  localparam logic [11:0] R_RD_REQS = 12'h014;
  localparam logic [11:0] R_CYCLES  = 12'h018;
  localparam logic [11:0] R_BUSY    = 12'h01C;
  localparam logic [11:0] R_DATA    = 12'h020;
  localparam logic [11:0] R_ECC     = 12'h024;
  localparam logic [11:0] R_POISON  = 12'h028;
  localparam int          POISON_ENTRIES = tm_sdram_pkg::POISON_ENTRIES;

  // clocks
  logic clk_core     = 1'b0;
  logic clk_sdram    = 1'b0;
  logic clk_sdram_rd = 1'b0;

  always #10 clk_core = ~clk_core;
  always #4  clk_sdram = ~clk_sdram;

  always begin
    @(posedge clk_sdram);
    fork begin #(phase_ns) clk_sdram_rd = 1'b1; end join_none
    @(negedge clk_sdram);
    fork begin #(phase_ns) clk_sdram_rd = 1'b0; end join_none
  end

  // resets: the board reset feeds both domains, the core reset can also be pulsed alone
  logic arst_n     = 1'b0;
  logic core_arst_n = 1'b1;
  logic power_n    = 1'b0;
  logic rst_core_n;

  tm_reset_sync u_rst_core (.clk(clk_core), .arst_n(arst_n && core_arst_n), .rst_n(rst_core_n));

  // DUT
  logic     [1:0]          wr_valid = '0;
  logic     [1:0]          wr_ready;
  sd_req_t  [1:0]          wr_req = '0;
  logic     [1:0]          wr_urgent = '0;
  logic     [1:0][AGE_W-1:0] wr_wait = '0;
  logic     [1:0]          wd_valid = '0;
  logic     [1:0]          wd_ready;
  word144_t [1:0]          wd_data = '0;
  logic     [1:0][15:0]    wd_mask = '0;
  logic     [1:0]          wc_valid;
  logic     [REQ_ID_W-1:0] wc_id;
  logic     [1:0]          rd_valid = '0;
  logic     [1:0]          rd_ready;
  sd_req_t  [1:0]          rd_req = '0;
  logic     [1:0]          rd_urgent = '0;
  logic     [1:0][AGE_W-1:0] rd_wait = '0;
  logic     [1:0]          rd_taken;
  logic     [1:0]          rr_valid;
  word144_t                rr_data;
  logic     [REQ_ID_W-1:0] rr_id;
  logic                    rr_last;
  logic                    ch_up;
  logic                    rd_held;
  logic                    sd_cke, sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n;
  logic [1:0]              sd_ba;
  logic [11:0]             sd_a;
  logic [3:0]              sd_dqm;
  logic [31:0]             sd_dq_out;
  logic                    sd_dq_oe;
  logic [31:0]             sd_dq_in;
  rb_req_t                 rb_req = '0;
  rb_rsp_t                 rb_rsp;
  logic                    ev_reinit;
  logic                    ev_wecc;

  tm_sdram_ctrl #(.CHANNEL(1'b0)) dut (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .clk_sdram    (clk_sdram),
    .arst_sdram_n (arst_n),
    .clk_sdram_rd (clk_sdram_rd),
    .wr_valid     (wr_valid),
    .wr_ready     (wr_ready),
    .wr_req       (wr_req),
    .wr_urgent    (wr_urgent),
    .wr_wait      (wr_wait),
    .wd_valid     (wd_valid),
    .wd_ready     (wd_ready),
    .wd_data      (wd_data),
    .wd_mask      (wd_mask),
    .wc_valid     (wc_valid),
    .wc_id        (wc_id),
    .rd_valid     (rd_valid),
    .rd_ready     (rd_ready),
    .rd_req       (rd_req),
    .rd_urgent    (rd_urgent),
    .rd_wait      (rd_wait),
    .rd_taken     (rd_taken),
    .rr_valid     (rr_valid),
    .rr_data      (rr_data),
    .rr_id        (rr_id),
    .rr_last      (rr_last),
    .ch_up        (ch_up),
    .rd_held      (rd_held),
    .sd_cke       (sd_cke),
    .sd_cs_n      (sd_cs_n),
    .sd_ras_n     (sd_ras_n),
    .sd_cas_n     (sd_cas_n),
    .sd_we_n      (sd_we_n),
    .sd_ba        (sd_ba),
    .sd_a         (sd_a),
    .sd_dqm       (sd_dqm),
    .sd_dq_out    (sd_dq_out),
    .sd_dq_oe     (sd_dq_oe),
    .sd_dq_in     (sd_dq_in),
    .rb_req       (rb_req),
    .rb_rsp       (rb_rsp),
    .ev_reinit    (ev_reinit),
    .ev_wecc      (ev_wecc)
  );

  // board: pins reach the device after the pad and flight delays, and the clock is inverted
  logic        dev_clk = 1'b0;
  logic [56:0] pins;
  logic [56:0] dev_pins;
  logic        dev_cke, dev_cs_n, dev_ras_n, dev_cas_n, dev_we_n, dev_oe;
  logic [1:0]  dev_ba;
  logic [11:0] dev_a;
  logic [3:0]  dev_dqm;
  logic [31:0] dev_dq;
  logic [31:0] mem_dq;
  logic        mem_drive;
  logic        mem_valid;

  always @(clk_sdram) dev_clk <= #(T_PAD + T_FLIGHT) !clk_sdram;

  assign pins = {sd_cke, sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n, sd_ba, sd_a, sd_dqm, sd_dq_out, sd_dq_oe};
  always @(pins) dev_pins <= #(T_PAD + T_FLIGHT) pins;
  assign {dev_cke, dev_cs_n, dev_ras_n, dev_cas_n, dev_we_n, dev_ba, dev_a, dev_dqm, dev_dq, dev_oe} = dev_pins;

  tb_sdram_model u_mem (
    .clk           (dev_clk),
    .power_n       (power_n),
    .cke           (dev_cke),
    .cs_n          (dev_cs_n),
    .ras_n         (dev_ras_n),
    .cas_n         (dev_cas_n),
    .we_n          (dev_we_n),
    .ba            (dev_ba),
    .a             (dev_a),
    .dqm           (dev_dqm),
    .dq_in         (dev_dq),
    .dq_in_driven  (dev_oe),
    .dq_out        (mem_dq),
    .dq_out_driven (mem_drive),
    .dq_out_valid  (mem_valid)
  );

  // read data back at the FPGA input register, which samples on clk_sdram_rd
  logic [31:0] io_dq;
  logic        io_valid;
  real         t_io_change = -1.0e9;
  real         t_io_sample = -1.0e9;
  logic        io_sampled_valid;
  int          marginal;

  always @(mem_dq or mem_drive or mem_valid) begin
    io_dq    <= #(T_FLIGHT + T_IBUF) mem_drive ? mem_dq : $urandom;
    io_valid <= #(T_FLIGHT + T_IBUF) mem_drive && mem_valid;
  end

  always @(io_dq or io_valid) begin
    if (io_sampled_valid && ($realtime - t_io_sample < T_H))
      marginal++;
    t_io_change = $realtime;
  end

  always @(posedge clk_sdram_rd) begin
    sd_dq_in <= io_dq;
    io_sampled_valid = io_valid;
    t_io_sample = $realtime;
    if (io_valid && ($realtime - t_io_change < T_SU))
      marginal++;
  end

  // SECDED reference, positions 1 to 71 with check bits at powers of two
  function automatic logic [7:0] secded(input logic [63:0] d);
    logic [71:0] cw;
    logic [7:0]  c;
    int          n;
    cw = '0;
    n  = 0;
    for (int p = 1; p <= 71; p++)
      if ((p & (p - 1)) != 0) begin
        cw[p] = d[n];
        n++;
      end
    c = '0;
    for (int k = 0; k < 7; k++)
      for (int p = 1; p <= 71; p++)
        if ((p >> k) & 1)
          c[k] ^= cw[p];
    c[7] = ^cw ^ ^c[6:0];
    return c;
  endfunction

  function automatic logic [15:0] beat_ecc(input logic [127:0] d);
    return {secded(d[127:64]), secded(d[63:0])};
  endfunction

  // reference memory in word addresses, with blank words as the model returns them
  logic [31:0] ref_mem [int];
  bit          ref_unknown [int];

  function automatic int model_cell(input int addr);
    return ((addr >> 8) & 3) << 20 | ((addr >> 10) & 12'hFFF) << 8 | (addr & 8'hFF);
  endfunction

  function automatic logic [31:0] ref_peek(input int addr);
    int loc;
    loc = model_cell(addr);
    return ref_mem.exists(addr) ? ref_mem[addr] : 32'(loc) * 32'h9E37_79B1 ^ 32'h5A5A_0F0F;
  endfunction

  // requests
  typedef struct {
    bit                  write;
    int                  side;
    int                  addr;
    int                  beats;
    logic [3:0]          id;
    logic [31:0][127:0]  data;
    logic [31:0][15:0]   mask;
    logic [31:0][1:0]    inject;
    logic [31:0][1:0]    bad_half;     // halves given the error: 1 low, 2 high, 3 both
    int                  cols_at;      // column commands seen by the SDRAM at acceptance
    bit                  urgent;
    int                  since;        // age stamp of an urgent request
  } req_t;

  // requester r: 0 and 1 write for side 0 and 1, 2 and 3 read for side 0 and 1
  req_t        todo [4][$];
  req_t        sent [4][$];
  req_t        cur [4];
  bit          presenting [4];
  int          data_left [2];
  int          data_index [2];
  int          beat_index [2];
  logic [3:0]  next_id [4];
  int          outstanding_max;
  int          done_count [4];
  bit          traffic;
  bit          stalls;
  bit          slow_data;          // write data at a third of the core rate, slower than the SDRAM
  int          burst_fixed;
  bit          inject_ecc;
  int          ptr_pool [16];
  int          pool_size;
  int          first_cycle_accesses;
  bit          up_seen;
  int          wecc_events;
  int          read_mismatches;
  int          poisoned_beats;
  int          poison_lost;
  bit          mismatch_ok;
  bit [3:0]    enabled;
  int          down_checks;

  // Wait bound: a request accepted into its holding register has ahead of it its own
  // requester's previous request, fewer than AHEAD_LIMIT beats granted before that one, and
  // one burst of each of the other three. Its completion or last read beat then reaches
  // clk_core within 7 more beats (220 ns at 32 ns a beat).
  localparam int RETURN_BEATS = 7;
  localparam int WAIT_BOUND   = tm_sdram_pkg::AHEAD_LIMIT - 1 + 4 * 32 + RETURN_BEATS;

  bit          bound_check;
  int          wait_worst [2];
  int          wait_count [2];

  function automatic int cols();
    return u_mem.n_read + u_mem.n_write;
  endfunction

  // column commands of other requests between acceptance and completion
  task automatic check_wait(input req_t x);
    int others;
    if (!bound_check)
      return;
    others = cols() - x.cols_at - x.beats;
    wait_count[x.write ? 0 : 1]++;
    if (others > wait_worst[x.write ? 0 : 1])
      wait_worst[x.write ? 0 : 1] = others;
    if (others > WAIT_BOUND)
      fail($sformatf("%s of %0d beats waited %0d beats of other requests, bound %0d",
                     x.write ? "write" : "read", x.beats, others, WAIT_BOUND));
  endtask

  // Age order. An urgent request carries the stamp of its queue, and its requester flags it
  // with the largest wait among its presented and held requests. A wait of 128 steps or more
  // reads as 255, as the requesters report it. The front registers the flags and the order of
  // the ranks (the wait, plus WRITE_LEAD for a write), so a grant is checked against what we
  // drove one cycle before it. Stamps are counted here without the 8-bit wrap.
  int stamp = 0;
  int stamp_step = 0;

  always @(posedge clk_core) begin
    stamp_step = (stamp_step + 1) % AGE_TICK;
    if (stamp_step == 0)
      stamp <= stamp + 1;
  end

  function automatic int age_of(input req_t x);
    return (stamp - x.since >= 2 ** (AGE_W - 1)) ? 2 ** AGE_W - 1 : stamp - x.since;
  endfunction

  function automatic int rank_of(input int r, input int wait_steps);
    return wait_steps + ((r < 2) ? WRITE_LEAD : 0);
  endfunction

  // An urgent request waits from its hand-over to its grant at most for the beats granted
  // before it arrived, fewer than AHEAD_LIMIT plus the burst of the last grant, and for the
  // bursts granted meanwhile to urgent requesters with a larger rank (or an equal one, which
  // goes in round-robin order).
  localparam int AGE_BOUND = tm_sdram_pkg::AHEAD_LIMIT - 1 + 32;

  bit          age_check;
  bit   [3:0]  urgent_due;
  int          since_due [4];
  int          urgent_share;       // one request in this many urgent at random, 0 for none
  req_t        held [4];
  bit   [3:0]  held_valid;
  int          older_beats [4];    // beats granted to older urgent requesters while held
  bit   [3:0]  slot_q;
  bit          up_q;
  bit   [3:0]  flag_q [2];
  int          wait_q [2][4];
  int          cols_q;
  logic [1:0]  taken_q;
  int          age_grants;         // grants while an urgent holding register waited
  int          age_contended;      // of those, with two or more urgent
  int          age_urgent;         // urgent requests checked against the bound
  int          age_worst;
  int          age_worst_bound;
  int          age_worst_older;
  int          age_worst_excess;   // wait beyond the older urgent bursts
  int          lead_wins;          // writes granted over an urgent read with a larger wait
  int          lead_beaten;        // reads granted over an urgent write, its wait within 40 of theirs
  int          lead_saturated;     // writes at 255 granted over an urgent read at 255
  int          taken_count [2];
  int          read_grants [2];

  // Grants are seen at the ports: a full holding register shows as ready low, so ready
  // rising with the channel up means the request was granted in the cycle before.
  task automatic age_step();
    bit [3:0] slot;
    bit [3:0] granted;
    bit [3:0] seen;
    slot    = ch_up ? ~{rd_ready, wr_ready} : 4'b0000;
    granted = slot_q & ~slot & {4{ch_up && up_q}};
    seen    = slot_q & flag_q[1];

    // largest rank first
    if (age_check && seen != '0 && granted != '0) begin
      age_grants++;
      if ($countones(seen) > 1)
        age_contended++;
      for (int g = 0; g < 4; g++) begin
        if (!granted[g])
          continue;
        if (!seen[g])
          fail($sformatf("requester %0d granted while urgent requesters %b wait", g, seen));
        for (int u = 0; u < 4; u++) begin
          if (!seen[g] || !seen[u] || (u == g))
            continue;
          if (rank_of(u, wait_q[1][u]) > rank_of(g, wait_q[1][g]))
            fail($sformatf("requester %0d granted with wait %0d (rank %0d) while requester %0d waits %0d (rank %0d)",
                           g, wait_q[1][g], rank_of(g, wait_q[1][g]), u, wait_q[1][u], rank_of(u, wait_q[1][u])));
          else if ((g < 2) && (u >= 2) && (wait_q[1][u] > wait_q[1][g]))
            lead_wins++;
          else if ((g < 2) && (u >= 2) && (wait_q[1][u] == 2 ** AGE_W - 1))
            lead_saturated++;
          else if ((g >= 2) && (u < 2) && (wait_q[1][g] - wait_q[1][u] <= 2 * WRITE_LEAD))
            lead_beaten++;
        end
      end
    end

    // read grants against rd_taken
    for (int s = 0; s < 2; s++) begin
      if (taken_q[s] && !(up_q && ch_up) && !granted[2 + s])
        fail($sformatf("rd_taken[%0d] with no read of side %0d granted", s, s));
      if (up_q && ch_up && (taken_q[s] != granted[2 + s]))
        fail($sformatf("rd_taken[%0d] %0d for a cycle in which side %0d's read grant was %0d",
                       s, taken_q[s], s, granted[2 + s]));
      read_grants[s] += granted[2 + s];
      taken_count[s] += rd_taken[s];
    end

    // wait of each urgent request from hand-over to grant
    for (int r = 0; r < 4; r++) begin
      if (!held_valid[r])
        continue;
      if (granted[r]) begin
        if (age_check && held[r].urgent && held[r].cols_at >= 0) begin
          automatic int waited = cols_q - held[r].cols_at;
          automatic int bound  = AGE_BOUND + older_beats[r];
          age_urgent++;
          if (waited > age_worst) begin
            age_worst       = waited;
            age_worst_bound = bound;
            age_worst_older = older_beats[r];
          end
          if (waited - older_beats[r] > age_worst_excess)
            age_worst_excess = waited - older_beats[r];
          if (waited > bound)
            fail($sformatf("urgent request of requester %0d waited %0d beats from hand-over to grant, bound %0d",
                           r, waited, bound));
        end
        held_valid[r] = 1'b0;
      end else begin
        for (int g = 0; g < 4; g++)
          if (granted[g] && seen[g] && seen[r] && rank_of(g, wait_q[1][g]) >= rank_of(r, wait_q[1][r]))
            older_beats[r] += held[g].beats;
      end
    end
    if (!ch_up)
      held_valid = '0;

    slot_q    = slot;
    up_q      = ch_up;
    flag_q[1] = flag_q[0];
    flag_q[0] = {rd_urgent, wr_urgent};
    wait_q[1] = wait_q[0];
    wait_q[0] = '{int'(wr_wait[0]), int'(wr_wait[1]), int'(rd_wait[0]), int'(rd_wait[1])};
    cols_q    = cols();
    taken_q   = rd_taken;
  endtask

  function automatic bit overlap(input req_t x, input req_t y);
    return (x.addr < y.addr + 4 * y.beats) && (y.addr < x.addr + 4 * x.beats);
  endfunction

  // a read never overlaps a write in flight, and writes of the two sides never overlap
  function automatic bit conflicts(input req_t x, input int self);
    for (int r = 0; r < 4; r++) begin
      if (r == self)
        continue;
      if (!x.write && r >= 2)
        continue;
      if (presenting[r] && overlap(x, cur[r]))
        return 1'b1;
      for (int i = 0; i < todo[r].size(); i++)
        if (overlap(x, todo[r][i]))
          return 1'b1;
      for (int i = 0; i < sent[r].size(); i++)
        if (overlap(x, sent[r][i]))
          return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic req_t make_req(input int r);
    req_t x;
    int   ptr;
    int   blk;
    int   start;
    x.write = (r < 2);
    x.side  = r % 2;
    ptr     = ptr_pool[$urandom_range(pool_size - 1)];
    blk     = $urandom_range(1);
    if (burst_fixed > 0) begin
      start   = 32 - burst_fixed == 0 ? 0 : $urandom_range((32 - burst_fixed) / burst_fixed) * burst_fixed;
      x.beats = burst_fixed;
    end else begin
      start   = $urandom_range(31);
      x.beats = $urandom_range(1, 32 - start);
      if ($urandom_range(3) == 0)
        x.beats = 1;
    end
    x.addr = (ptr << 8) | (blk << 7) | (start << 2);
    x.id   = '0;
    x.urgent = 1'b0;
    x.since  = 0;
    for (int b = 0; b < 32; b++) begin
      x.data[b]   = {$urandom, $urandom, $urandom, $urandom};
      x.mask[b]   = ($urandom_range(3) == 0) ? 16'($urandom) : 16'hFFFF;
      x.inject[b] = '0;
      x.bad_half[b] = $urandom_range(1) ? 2'b10 : 2'b01;
      if (inject_ecc && x.write)
        x.inject[b] = ($urandom_range(7) == 0) ? 2'd1 : ($urandom_range(15) == 0) ? 2'd2 : 2'd0;
    end
    return x;
  endfunction

  // one flipped bit, or two in the same 72-bit half, in each half that bad_half selects
  function automatic word144_t to_bus(input logic [127:0] d, input logic [1:0] inject,
                                      input logic [1:0] bad_half);
    word144_t w;
    int       p1;
    int       p2;
    w.data = d;
    w.ecc  = beat_ecc(d);
    for (int half = 0; half < 2; half++) begin
      p1 = $urandom_range(71);
      p2 = (p1 + 1 + $urandom_range(70)) % 72;
      if (inject != 2'd0 && bad_half[half])
        flip(w, half, p1);
      if (inject == 2'd2 && bad_half[half])
        flip(w, half, p2);
    end
    return w;
  endfunction

  function automatic void flip(inout word144_t w, input int half, input int p);
    if (p < 64)
      w.data[64 * half + p] = !w.data[64 * half + p];
    else
      w.ecc[8 * half + p - 64] = !w.ecc[8 * half + p - 64];
  endfunction

  // Poison reference, beat address to the halves read back with poisoned check bits. A
  // half written with a double error is marked, a half written whole and clean is cleared,
  // and a new beat that finds all entries in use is counted and left clean.
  logic [1:0] ref_poison [int];

  function automatic logic [15:0] poison_bits(input logic [1:0] halves);
    return {6'd0, {2{halves[1]}}, 6'd0, {2{halves[0]}}};
  endfunction

  task automatic commit_poison(input req_t x, input int b);
    int         key;
    logic [1:0] written;
    logic [1:0] whole;
    logic [1:0] bad;
    key = (x.addr >> 2) + b;
    for (int h = 0; h < 2; h++) begin
      written[h] = |x.mask[b][8 * h +: 8];
      whole[h]   = &x.mask[b][8 * h +: 8];
    end
    bad = (x.inject[b] == 2'd2) ? (x.bad_half[b] & written) : 2'b00;
    if (ref_poison.exists(key)) begin
      ref_poison[key] = (ref_poison[key] | bad) & ~(whole & ~bad);
      if (ref_poison[key] == '0)
        ref_poison.delete(key);
    end else if (bad != '0) begin
      if (ref_poison.size() < POISON_ENTRIES)
        ref_poison[key] = bad;
      else
        poison_lost++;
    end
  endtask

  // apply a completed write to the reference
  task automatic commit_write(input req_t x);
    for (int b = 0; b < x.beats; b++)
      commit_poison(x, b);
    for (int b = 0; b < x.beats; b++)
      for (int w = 0; w < 4; w++) begin
        int          addr;
        logic [31:0] v;
        addr = x.addr + 4 * b + w;
        v = ref_peek(addr);
        for (int i = 0; i < 4; i++)
          if (x.mask[b][4 * w + i])
            v[8 * i +: 8] = x.data[b][32 * w + 8 * i +: 8];
        ref_mem[addr] = v;
        if (x.inject[b] == 2'd2 && (x.mask[b][4 * w +: 4] != '0))
          ref_unknown[addr] = 1'b1;
        else if (x.mask[b][4 * w +: 4] == 4'hF && ref_unknown.exists(addr))
          ref_unknown.delete(addr);
      end
  endtask

  task automatic fail(input string what);
    errors++;
    if (errors <= 30)
      $display("%t ERROR: %s", $realtime, what);
  endtask

  // ch_up checks
  logic ch_up_q = 1'b0;

  always @(posedge clk_core) begin
    ch_up_q <= ch_up;
    if (!ch_up && (wc_valid != '0 || rr_valid != '0))
      fail("completion or read beat while ch_up is low");
    if (!ch_up && (wr_ready != '0 || rd_ready != '0 || wd_ready != '0))
      fail("ready while ch_up is low");
    if (ch_up && !ch_up_q && up_seen) begin
      for (int s = 0; s < 2; s++) begin
        if (wr_valid[s] && wr_ready[s])
          first_cycle_accesses++;
        if (wr_valid[s] && !wr_ready[s])
          fail("write request refused in the first cycle of ch_up");
        if (rd_valid[s] && rd_ready[s])
          first_cycle_accesses++;
        if (rd_valid[s] && !rd_ready[s])
          fail("read request refused in the first cycle of ch_up");
      end
    end
    if (ch_up)
      up_seen = 1'b1;
  end

  // no column command reaches the SDRAM from 200 ns after ch_up falls until it rises again,
  // apart from the initialisation (which has none)
  int cols_down;

  always @(negedge ch_up) begin
    if (arst_n) begin
      #200;
      cols_down = u_mem.n_read + u_mem.n_write;
      @(posedge ch_up);
      if (arst_n && u_mem.n_read + u_mem.n_write != cols_down)
        fail($sformatf("%0d column commands while the channel was down",
                       u_mem.n_read + u_mem.n_write - cols_down));
      down_checks++;
    end
  end

  // request ports: every requester loses its requests when ch_up falls, and sends them
  // again in order
  always @(posedge clk_core) begin
    age_step();
    if (ch_up_q && !ch_up) begin
      for (int r = 0; r < 4; r++)
        while (sent[r].size() > 0)
          todo[r].push_front(sent[r].pop_back());
      for (int s = 0; s < 2; s++) begin
        data_left[s]  = 0;
        beat_index[s] = 0;
      end
    end

    for (int r = 0; r < 4; r++) begin
      automatic int  s = r % 2;
      automatic bit  accepted = (r < 2) ? (wr_valid[s] && wr_ready[s]) : (rd_valid[s] && rd_ready[s]);

      if (accepted) begin
        presenting[r] = 1'b0;
        cur[r].cols_at = cols();
        sent[r].push_back(cur[r]);
        held[r]        = cur[r];
        held_valid[r]  = 1'b1;
        older_beats[r] = 0;
        if (r < 2) begin
          data_left[s]  = cur[r].beats;
          data_index[s] = 0;
        end
      end

      // next request: stalled while a write's data are still going out
      if (!presenting[r] && !(r < 2 && data_left[s] > 0)) begin
        if (todo[r].size() == 0 && traffic &&
            (sent[r].size() < outstanding_max) && ($urandom_range(stalls ? 3 : 0) == 0)) begin
          req_t x;
          x = make_req(r);
          if (!conflicts(x, r))
            todo[r].push_back(x);
        end
        if (todo[r].size() > 0 && (sent[r].size() < outstanding_max)) begin
          cur[r]        = todo[r].pop_front();
          cur[r].id     = next_id[r];
          next_id[r]    = next_id[r] + 1'b1;
          presenting[r] = 1'b1;
          if (urgent_share > 0 && $urandom_range(urgent_share - 1) == 0) begin
            cur[r].urgent = 1'b1;
            cur[r].since  = stamp - $urandom_range(60);
          end
        end
      end
      if (presenting[r] && urgent_due[r]) begin
        cur[r].urgent = 1'b1;
        cur[r].since  = since_due[r];
        urgent_due[r] = 1'b0;
      end

      // flag and largest wait of the presented and held requests, any wait while not flagged
      begin
        automatic bit flag = 1'b0;
        automatic int most = 0;
        if (presenting[r] && cur[r].urgent) begin
          flag = 1'b1;
          most = age_of(cur[r]);
        end
        if (held_valid[r] && held[r].urgent) begin
          flag = 1'b1;
          most = (age_of(held[r]) > most) ? age_of(held[r]) : most;
        end
        if (!flag)
          most = $urandom_range(2 ** AGE_W - 1);
        if (r < 2) begin
          wr_urgent[s] <= flag;
          wr_wait[s]   <= AGE_W'(most);
        end else begin
          rd_urgent[s] <= flag;
          rd_wait[s]   <= AGE_W'(most);
        end
      end

      if (r < 2) begin
        wr_valid[s]  <= presenting[r];
        wr_req[s]    <= '{addr: WADDR_W'(cur[r].addr), beats: BURST_W'(cur[r].beats), id: cur[r].id};
      end else begin
        rd_valid[s]  <= presenting[r];
        rd_req[s]    <= '{addr: WADDR_W'(cur[r].addr), beats: BURST_W'(cur[r].beats), id: cur[r].id};
      end
    end

    // write data beats
    for (int s = 0; s < 2; s++) begin
      if (wd_valid[s] && wd_ready[s]) begin
        data_index[s]++;
        data_left[s]--;
      end
      if (data_left[s] > 0 && sent[s].size() > 0 && (!stalls || $urandom_range(4) != 0) &&
          (!slow_data || $urandom_range(2) == 0)) begin
        automatic req_t x = sent[s][sent[s].size() - 1];
        wd_valid[s] <= 1'b1;
        wd_data[s]  <= to_bus(x.data[data_index[s]], x.inject[data_index[s]], x.bad_half[data_index[s]]);
        wd_mask[s]  <= x.mask[data_index[s]];
      end else begin
        wd_valid[s] <= 1'b0;
      end
    end
  end

  // write completions, in order for each side
  always @(posedge clk_core) begin
    for (int s = 0; s < 2; s++)
      if (wc_valid[s]) begin
        if (sent[s].size() == 0) begin
          fail($sformatf("write completion on side %0d with nothing outstanding", s));
        end else if (data_left[s] > 0 && sent[s].size() == 1) begin
          fail($sformatf("write completion on side %0d before its data", s));
        end else begin
          automatic req_t x = sent[s].pop_front();
          if (wc_id != x.id)
            fail($sformatf("write completion id %0d, expected %0d", wc_id, x.id));
          check_wait(x);
          commit_write(x);
          done_count[s]++;
        end
      end
    if (ev_wecc)
      wecc_events++;
  end

  // read beats, in order for each side
  always @(posedge clk_core) begin
    for (int s = 0; s < 2; s++)
      if (rr_valid[s]) begin
        if (sent[2 + s].size() == 0) begin
          fail($sformatf("read beat on side %0d with nothing outstanding", s));
        end else begin
          automatic req_t x = sent[2 + s][0];
          automatic int   b = beat_index[s];
          if (rr_id != x.id)
            fail($sformatf("read beat id %0d, expected %0d", rr_id, x.id));
          if (rr_last != (b == x.beats - 1))
            fail("read beat last flag");
          begin
            automatic int         key = (x.addr >> 2) + b;
            automatic logic [1:0] halves = ref_poison.exists(key) ? ref_poison[key] : 2'b00;
            if (rr_data.ecc != (beat_ecc(rr_data.data) ^ poison_bits(halves)))
              fail($sformatf("read beat check bits at %06h, poisoned halves %b expected", 4 * key, halves));
            if (halves != '0)
              poisoned_beats++;
          end
          for (int w = 0; w < 4; w++) begin
            automatic int addr = x.addr + 4 * b + w;
            if (!ref_unknown.exists(addr) && rr_data.data[32 * w +: 32] !== ref_peek(addr)) begin
              read_mismatches++;
              if (!mismatch_ok)
                fail($sformatf("read data at %06h: %08h, expected %08h", addr,
                               rr_data.data[32 * w +: 32], ref_peek(addr)));
            end
          end
          if (b == x.beats - 1) begin
            check_wait(x);
            void'(sent[2 + s].pop_front());
            beat_index[s] = 0;
            done_count[2 + s]++;
          end else begin
            beat_index[s] = b + 1;
          end
        end
      end
  end

  // nothing may be read from the SDRAM while reads are held
  int   reads_at_hold;
  logic rd_held_q = 1'b0;

  always @(posedge clk_core) begin
    rd_held_q <= rd_held;
    if (rd_held && !rd_held_q)
      reads_at_hold = u_mem.n_read;
    if (rd_held && (u_mem.n_read != reads_at_hold))
      fail("READ issued while rd_held is high");
  end

  always @(posedge clk_sdram)
    if (rd_held && mem_drive)
      fail("read data on the bus while rd_held is high");

  // register access, driven just after the clock edge
  task automatic rb_access(input logic we, input logic [11:0] addr, input logic [31:0] wdata,
                           output logic [31:0] rdata);
    @(posedge clk_core);
    #1;
    rb_req = '{valid: 1'b1, we: we, addr: addr, wdata: wdata};
    @(posedge clk_core);
    #1;
    rb_req = '0;
    for (int i = 0; i < 40 && !rb_rsp.ack; i++) begin
      @(posedge clk_core);
      #1;
    end
    if (!rb_rsp.ack)
      fail("register access not acknowledged");
    rdata = rb_rsp.rdata;
  endtask

  task automatic rb_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    rb_access(1'b1, addr, data, unused);
  endtask

  task automatic rb_read(input logic [11:0] addr, output logic [31:0] data);
    rb_access(1'b0, addr, '0, data);
  endtask

  always @(posedge clk_core)
    if (!rb_rsp.ack && rb_rsp != '0)
      fail("register response not zero without ack");

  // waits
  task automatic wait_up(input int limit_us);
    for (int i = 0; i < limit_us * 50 && !ch_up; i++)
      @(posedge clk_core);
    if (!ch_up)
      fail("ch_up did not rise");
  endtask

  task automatic wait_idle(input int limit_us);
    bit idle;
    for (int i = 0; i < limit_us * 50; i++) begin
      @(posedge clk_core);
      idle = 1'b1;
      for (int r = 0; r < 4; r++)
        if (todo[r].size() != 0 || sent[r].size() != 0 || presenting[r])
          idle = 1'b0;
      if (idle)
        break;
    end
    if (!idle)
      fail("traffic did not drain");
  endtask

  task automatic run_us(input int us);
    repeat (us * 50) @(posedge clk_core);
  endtask

  // read back every word the reference knows, as side 0 reads
  task automatic read_back();
    int addrs [$];
    int last_block;
    traffic = 1'b0;
    wait_idle(2000);
    last_block = -1;
    foreach (ref_mem[addr])
      if ((addr >> 7) != last_block) begin
        req_t x;
        last_block = addr >> 7;
        x = make_req(2);
        x.addr  = last_block << 7;
        x.beats = 32;
        todo[2].push_back(x);
      end
    wait_idle(5000);
  endtask

  task automatic board_reset();
    arst_n  = 1'b0;
    power_n = 1'b0;
    #200;
    for (int r = 0; r < 4; r++) begin
      todo[r].delete();
      sent[r].delete();
      presenting[r] = 1'b0;
    end
    for (int s = 0; s < 2; s++) begin
      data_left[s]  = 0;
      beat_index[s] = 0;
    end
    wr_valid = '0;
    rd_valid = '0;
    wd_valid = '0;
    ref_mem.delete();
    ref_unknown.delete();
    ref_poison.delete();
    power_n = 1'b1;
    #100;
    arst_n = 1'b1;
  endtask

  task automatic soft_reset(input int hold_us);
    rb_write(R_CTRL, 32'h1);
    run_us(hold_us);
    rb_write(R_CTRL, 32'h0);
  endtask

  // efficiency over a window of saturated traffic, from the controller's own counters
  task automatic measure(input string name, input int us, input real floor_pct);
    logic [31:0] cycles;
    logic [31:0] busy;
    logic [31:0] data;
    real         pct;
    rb_write(R_CTRL, 32'h4);
    run_us(us);
    rb_read(R_CYCLES, cycles);
    rb_read(R_BUSY, busy);
    rb_read(R_DATA, data);
    pct = 100.0 * real'(data) / real'(busy);
    $display("EFFICIENCY %-28s data %0d busy %0d cycles %0d: %0.1f%% of busy, %0.1f%% of all",
             name, data, busy, cycles, pct, 100.0 * real'(data) / real'(cycles));
    // a negative floor marks a figure that is only reported
    if (floor_pct >= 0.0 && pct < floor_pct)
      fail($sformatf("%s efficiency %0.1f%% below %0.1f%%", name, pct, floor_pct));
  endtask

  // tests
  task automatic t_random();
    traffic = 1'b1;
    stalls  = 1'b1;
    run_us(400);
    read_back();
  endtask

  task automatic t_reset();
    real t_release;
    traffic = 1'b1;
    stalls  = 1'b1;
    for (int k = 0; k < 4; k++) begin
      int accesses_before;
      run_us(20 + $urandom_range(30));
      accesses_before = first_cycle_accesses;
      soft_reset(k == 3 ? 300 : $urandom_range(0, 5));
      t_release = $realtime;
      wait_up(50);
      $display("RESET soft reset %0d: ch_up back %0.2f us after the bit was cleared", k,
               ($realtime - t_release) / 1000.0);
      run_us(2);
      if (first_cycle_accesses == accesses_before)
        fail("no access in the first cycle after ch_up rose");
    end
    run_us(50);
    read_back();
  endtask

  task automatic t_core_reset();
    traffic = 1'b1;
    stalls  = 1'b1;
    for (int k = 0; k < 3; k++) begin
      int accesses_before;
      run_us(20 + $urandom_range(30));
      accesses_before = first_cycle_accesses;
      core_arst_n = 1'b0;
      ref_poison.delete();
      run_us(1 + $urandom_range(3));
      core_arst_n = 1'b1;
      wait_up(50);
      run_us(2);
      if (first_cycle_accesses == accesses_before)
        fail("no access in the first cycle after ch_up rose");
    end
    run_us(50);
    read_back();
  endtask

  task automatic t_board_reset();
    int accesses_before;
    traffic = 1'b1;
    stalls  = 1'b1;
    run_us(60);
    accesses_before = first_cycle_accesses;
    board_reset();
    wait_up(300);
    run_us(2);
    if (first_cycle_accesses == accesses_before)
      fail("no access in the first cycle after ch_up rose");
    run_us(60);
    read_back();
  endtask

  task automatic t_ecc();
    logic [31:0] v;
    traffic    = 1'b1;
    stalls     = 1'b0;
    inject_ecc = 1'b1;
    run_us(100);
    inject_ecc = 1'b0;
    read_back();
    rb_read(R_ECC, v);
    $display("ECC corrected %0d, uncorrectable %0d, ev_wecc %0d", v[15:0], v[31:16], wecc_events);
    if (v[15:0] == 0 || v[31:16] == 0)
      fail("ECC injection did not reach both counters");
    if (v[31:16] != 16'(wecc_events))
      fail("ev_wecc count differs from the register");
    rb_read(R_POISON, v);
    $display("ECC poisoned beats read %0d, poison table %0d in use, %0d lost (%0d expected)",
             poisoned_beats, v[20:16], v[15:0], poison_lost);
    if (poisoned_beats == 0)
      fail("no read beat came back poisoned");
    if (v[15:0] != 16'(poison_lost) || v[20:16] != 5'(ref_poison.size()))
      fail("poison table count or use differs from the reference");
  endtask

  // one write or read request of its own, sent when the ports are idle
  task automatic send(input req_t x);
    traffic = 1'b0;
    wait_idle(200);
    todo[x.write ? x.side : 2 + x.side].push_back(x);
    wait_idle(200);
  endtask

  function automatic req_t fixed_req(input bit write, input int addr, input int beats);
    req_t x;
    x       = make_req(write ? 0 : 2);
    x.addr  = addr;
    x.beats = beats;
    for (int b = 0; b < 32; b++) begin
      x.mask[b]     = 16'hFFFF;
      x.inject[b]   = 2'd0;
      x.bad_half[b] = 2'b01;
    end
    return x;
  endfunction

  task automatic expect_poison(input string step, input int beats, input int used, input int lost);
    logic [31:0] v;
    rb_read(R_POISON, v);
    $display("POISON %-36s %0d beats read poisoned, table %0d in use, %0d lost", step,
             poisoned_beats, v[20:16], v[15:0]);
    if (poisoned_beats != beats)
      fail($sformatf("%s: %0d poisoned read beats, expected %0d", step, poisoned_beats, beats));
    if (v[20:16] != 5'(used) || v[15:0] != 16'(lost))
      fail($sformatf("%s: poison table %0d in use and %0d lost, expected %0d and %0d", step,
                     v[20:16], v[15:0], used, lost));
    if (ref_poison.size() != used || poison_lost != lost)
      fail($sformatf("%s: reference holds %0d and lost %0d", step, ref_poison.size(), poison_lost));
    poisoned_beats = 0;
  endtask

  // Poisoned writes read back poisoned, a clean rewrite clears the mark, and a full table
  // counts the beat it cannot hold.
  task automatic t_poison();
    req_t x;
    int   a;
    int   b;
    logic [31:0] v;
    a = ptr_pool[0] << 8;
    b = ptr_pool[2] << 8;

    // beats 1, 3 and 5 with the low half, the high half and both halves bad
    x = fixed_req(1, a, 8);
    x.inject[1] = 2'd2;
    x.inject[3] = 2'd2;
    x.inject[5] = 2'd2;
    x.bad_half[1] = 2'b01;
    x.bad_half[3] = 2'b10;
    x.bad_half[5] = 2'b11;
    // beat 6 bad in a half it does not write, so nothing is marked
    x.inject[6] = 2'd2;
    x.bad_half[6] = 2'b10;
    x.mask[6] = 16'h00FF;
    send(x);
    send(fixed_req(0, a, 8));
    expect_poison("poisoned write", 3, 3, 0);

    // beat 3 written again over its low half only, with that half bad, joins its own entry
    x = fixed_req(1, a + 12, 1);
    x.inject[0]   = 2'd2;
    x.bad_half[0] = 2'b01;
    x.mask[0]     = 16'h00FF;
    send(x);
    send(fixed_req(0, a, 8));
    expect_poison("bad rewrite of a marked beat", 3, 3, 0);

    // beat 1 rewritten clean over its low half, beat 3 only partly over its high half
    x = fixed_req(1, a + 4, 1);
    x.mask[0] = 16'h00FF;
    send(x);
    x = fixed_req(1, a + 12, 1);
    x.mask[0] = 16'h0FFF;
    send(x);
    send(fixed_req(0, a, 8));
    expect_poison("clean and partial rewrite", 2, 2, 0);

    // beat 5 rewritten clean over its low half only
    x = fixed_req(1, a + 20, 1);
    x.mask[0] = 16'h00FF;
    send(x);
    send(fixed_req(0, a, 8));
    expect_poison("half of a two-half mark cleared", 2, 2, 0);

    // 20 more bad beats for the entries left free
    x = fixed_req(1, b, 20);
    for (int k = 0; k < 20; k++) begin
      x.inject[k]   = 2'd2;
      x.bad_half[k] = 2'b10;
    end
    send(x);
    send(fixed_req(0, b, 20));
    expect_poison("table overflow", POISON_ENTRIES - 2, POISON_ENTRIES, 22 - POISON_ENTRIES);

    // clean rewrites free every entry
    send(fixed_req(1, a, 8));
    send(fixed_req(1, b, 20));
    send(fixed_req(0, a, 8));
    send(fixed_req(0, b, 20));
    expect_poison("clean rewrite of both", 0, 0, 22 - POISON_ENTRIES);

    rb_write(R_CTRL, 32'h4);
    rb_read(R_POISON, v);
    if (v[15:0] != 0)
      fail("CTRL[2] did not clear the lost-mark count");
    poison_lost = 0;

    // a soft reset keeps the table, a core reset clears it
    x = fixed_req(1, a, 2);
    x.inject[0] = 2'd2;
    send(x);
    soft_reset(2);
    wait_up(50);
    send(fixed_req(0, a, 2));
    expect_poison("after a soft reset", 1, 1, 0);
    core_arst_n = 1'b0;
    ref_poison.delete();
    run_us(1);
    core_arst_n = 1'b1;
    wait_up(50);
    send(fixed_req(0, a, 2));
    expect_poison("after a core reset", 0, 0, 0);
    traffic = 1'b1;
  endtask

  // capture latency sweep, then a phase step during traffic
  task automatic t_capture();
    // the last phase is outside the permitted range, where no latency works
    real phases [5] = '{0.25, 1.0, 1.5, 2.0, 3.0};
    traffic = 1'b1;
    stalls  = 1'b0;
    run_us(20);
    foreach (phases[p]) begin
      for (int lat = 3; lat <= 8; lat++) begin
        int  m0;
        int  mm0;
        bit  pass;
        rb_write(R_CTRL, 32'h2);
        for (int i = 0; i < 2000 && !rd_held; i++)
          @(posedge clk_core);
        if (!rd_held)
          fail("rd_held did not rise");
        run_us(1);
        phase_ns = phases[p];
        rb_write(R_CAPTURE, lat);
        run_us(1);
        m0  = marginal;
        mm0 = read_mismatches;
        mismatch_ok = 1'b1;
        rb_write(R_CTRL, 32'h0);
        run_us(15);
        rb_write(R_CTRL, 32'h2);
        for (int i = 0; i < 2000 && !rd_held; i++)
          @(posedge clk_core);
        pass = (read_mismatches == mm0) && (marginal == m0);
        $display("CAPTURE phase %0.2f ns latency %0d: %s (%0d mismatched words, %0d marginal samples)",
                 phase_ns, lat, pass ? "pass" : "fail", read_mismatches - mm0, marginal - m0);
        if ((lat == 5) && (phase_ns <= 2.0) && !pass)
          fail($sformatf("capture latency 5 fails at phase %0.2f ns", phase_ns));
        if (((lat != 5) || (phase_ns > 2.0)) && pass)
          fail($sformatf("capture latency %0d passes at phase %0.2f ns", lat, phase_ns));
      end
    end
    // back to the build setting, reads flushed of any wrong data
    phase_ns = 1.0;
    rb_write(R_CAPTURE, 5);
    mismatch_ok = 1'b0;
    rb_write(R_CTRL, 32'h0);
    traffic = 1'b0;
    wait_idle(500);
    for (int r = 2; r < 4; r++)
      todo[r].delete();
    traffic = 1'b1;
    // step the phase in traffic under the hold protocol
    for (int k = 0; k < 8; k++) begin
      run_us(5);
      rb_write(R_CTRL, 32'h2);
      for (int i = 0; i < 2000 && !rd_held; i++)
        @(posedge clk_core);
      phase_ns = 0.25 + 0.25 * k;
      run_us(1);
      rb_write(R_CTRL, 32'h0);
    end
    run_us(20);
    read_back();
  endtask

  task automatic t_efficiency();
    stalls          = 1'b0;
    outstanding_max = 2;
    burst_fixed     = 32;
    // one writer and one reader: bursts alternate
    traffic = 1'b1;
    enable_only(1, 0, 0, 1);
    run_us(20);
    measure("32 beats, write/read", 200, 95.0);
    traffic = 1'b0;
    wait_idle(100);
    // all four: two writes, then two reads
    enable_only(1, 1, 1, 1);
    traffic = 1'b1;
    run_us(20);
    measure("32 beats, four requesters", 200, 95.0);
    traffic = 1'b0;
    wait_idle(100);
    // four-beat bursts over random banks and rows
    burst_fixed     = 4;
    outstanding_max = 4;
    traffic = 1'b1;
    run_us(20);
    measure("4 beats, four requesters", 200, 80.0);
    traffic = 1'b0;
    wait_idle(100);
    burst_fixed = 1;
    traffic = 1'b1;
    run_us(20);
    measure("1 beat, four requesters", 200, -1.0);
    traffic = 1'b0;
    wait_idle(100);
    burst_fixed     = 0;
    outstanding_max = 4;
    enable_only(1, 1, 1, 1);
  endtask

  // Saturated traffic from all four requesters, each keeping many requests outstanding, and
  // every request checked against the wait bound: 32-beat bursts first, then random sizes.
  task automatic t_bound();
    stalls          = 1'b0;
    outstanding_max = 16;
    bound_check     = 1'b1;
    burst_fixed     = 32;
    traffic         = 1'b1;
    run_us(200);
    traffic = 1'b0;
    wait_idle(200);
    burst_fixed = 0;
    traffic     = 1'b1;
    run_us(200);
    traffic = 1'b0;
    wait_idle(200);
    $display("BOUND writes %0d, worst wait %0d beats; reads %0d, worst wait %0d beats; bound %0d",
             wait_count[0], wait_worst[0], wait_count[1], wait_worst[1], WAIT_BOUND);
    if (wait_count[0] < 100 || wait_count[1] < 100)
      fail("too few requests checked against the wait bound");
    bound_check = 1'b0;
    outstanding_max = 4;
    read_back();
  endtask

  // All four requesters saturated with 32-beat bursts. Every round, two or three of them get
  // an urgent request, and the next round starts once all of them are granted. In the first
  // 300 rounds, five in turn are: two with waits at least 21 steps apart in any order; a write
  // and a read whose wait is 1 to 19 steps larger, so the write must win by its lead; a write
  // and a read whose wait is 21 to 40 steps larger, so the read must win; and a write and a
  // read both saturated at 255, where the write must win with rank 275, which 8 bits would
  // wrap to 19. In the last 150 the write data come slowly and both writers are the oldest
  // urgent requesters, so an urgent write is often held back by the other side's write data
  // while a read could go.
  task automatic t_age_order();
    int rounds;
    stalls          = 1'b0;
    outstanding_max = 16;
    burst_fixed     = 32;
    age_check       = 1'b1;
    traffic         = 1'b1;
    run_us(20);
    rounds = 0;
    for (int round = 0; round < 450; round++) begin
      int order [4] = '{0, 1, 2, 3};
      int reqs [$];
      int waits [$];
      int count;
      int kind;
      slow_data = (round >= 300);
      kind      = (round % 5 < 2) ? 0 : round % 5 - 1;
      if (slow_data || (kind == 0)) begin
        order.shuffle();
        count = 2 + $urandom_range(1);
        if (slow_data) begin
          order[count - 1] = $urandom_range(1);
          order[count - 2] = 1 - order[count - 1];
          if (count == 3)
            order[0] = 2 + $urandom_range(1);
        end
        for (int k = 0; k < count; k++) begin
          reqs.push_back(order[k]);
          waits.push_back(20 + 50 * k + $urandom_range(29));
        end
      end else begin
        int write;
        int read;
        int write_wait;
        write = $urandom_range(1);
        read  = 2 + $urandom_range(1);
        case (kind)
          1:       write_wait = 30 + $urandom_range(60);
          2:       write_wait = 30 + $urandom_range(60);
          default: write_wait = 2 ** (AGE_W - 1) + $urandom_range(100);
        endcase
        reqs  = '{write, read};
        waits = '{write_wait, 0};
        case (kind)
          1:       waits[1] = write_wait + 1 + $urandom_range(WRITE_LEAD - 2);
          2:       waits[1] = write_wait + WRITE_LEAD + 1 + $urandom_range(WRITE_LEAD - 1);
          default: waits[1] = 2 ** (AGE_W - 1) + $urandom_range(100);
        endcase
        // sometimes a third urgent requester far below both
        if ($urandom_range(1)) begin
          reqs.push_back($urandom_range(1) ? 1 - write : 5 - read);
          waits.push_back($urandom_range(10));
        end
      end

      // A write waiting in its holding register is flagged there, because its requester
      // presents nothing more until its data are sent. In the rounds on the lead a request of
      // either kind is flagged in its holding register, so that the write and the read meet
      // there. The wait of such a request is not measured, since it may have waited for other
      // requests before it became urgent.
      foreach (reqs[k]) begin
        automatic int r = reqs[k];
        automatic bit in_place = slow_data ? (r < 2) : (kind != 0);
        since_due[r] = stamp - waits[k];
        if (in_place && held_valid[r] && !held[r].urgent) begin
          held[r].urgent  = 1'b1;
          held[r].since   = since_due[r];
          held[r].cols_at = -1;
        end else begin
          urgent_due[r] = 1'b1;
        end
      end
      for (int i = 0; i < 5000; i++) begin
        automatic bit busy = (urgent_due != '0);
        @(posedge clk_core);
        for (int r = 0; r < 4; r++)
          if ((presenting[r] && cur[r].urgent) || (held_valid[r] && held[r].urgent))
            busy = 1'b1;
        if (!busy)
          break;
      end
      rounds++;
      repeat ($urandom_range(50)) @(posedge clk_core);
    end
    traffic   = 1'b0;
    slow_data = 1'b0;
    wait_idle(200);
    $display("AGE %0d rounds, %0d grants with urgent requesters waiting, %0d with two or more",
             rounds, age_grants, age_contended);
    $display("AGE %0d urgent requests, worst wait %0d beats from hand-over to grant (bound %0d = %0d + %0d beats of older urgent bursts)",
             age_urgent, age_worst, age_worst_bound, AGE_BOUND, age_worst_older);
    $display("AGE worst wait beyond the older urgent bursts %0d beats, bound %0d", age_worst_excess, AGE_BOUND);
    $display("AGE %0d writes granted by their lead over a read with a larger wait, %0d at 255 over a read at 255, %0d reads granted over a write within %0d steps",
             lead_wins, lead_saturated, lead_beaten, 2 * WRITE_LEAD);
    if (age_contended < 300 || age_urgent < 400)
      fail("too few urgent grants checked");
    if (lead_wins < 20 || lead_saturated < 10 || lead_beaten < 20)
      fail("too few grants decided by the write lead");
    age_check       = 1'b0;
    burst_fixed     = 0;
    outstanding_max = 4;
    read_back();
  endtask

  // Random traffic with stalls and one request in four urgent: every rd_taken pulse must
  // match a read grant of its own side, and the pulses must add up to the reads completed.
  task automatic t_urgent_read_taken();
    traffic      = 1'b1;
    stalls       = 1'b1;
    urgent_share = 4;
    age_check    = 1'b1;
    run_us(1600);
    read_back();
    $display("TAKEN side 0: %0d pulses, %0d read grants, %0d reads completed; side 1: %0d pulses, %0d read grants, %0d reads completed",
             taken_count[0], read_grants[0], done_count[2], taken_count[1], read_grants[1], done_count[3]);
    $display("TAKEN %0d grants with urgent requesters waiting, %0d with two or more; %0d urgent requests, worst wait %0d beats (bound %0d), %0d beyond the older urgent bursts (bound %0d)",
             age_grants, age_contended, age_urgent, age_worst, age_worst_bound, age_worst_excess, AGE_BOUND);
    for (int s = 0; s < 2; s++)
      if (taken_count[s] != done_count[2 + s] || read_grants[s] != done_count[2 + s])
        fail($sformatf("side %0d: %0d rd_taken pulses and %0d read grants for %0d reads", s,
                       taken_count[s], read_grants[s], done_count[2 + s]));
    if (taken_count[0] < 1000 || taken_count[1] < 1000 || age_contended < 300)
      fail("too few read grants or urgent grants checked");
    urgent_share = 0;
    age_check    = 1'b0;
  endtask

  task automatic enable_only(input bit w0, input bit w1, input bit r0, input bit r1);
    enabled = {r1, r0, w1, w0};
  endtask

  // refresh count over a window, against the interval set in the register
  task automatic refresh_window(input string name, input int us, input int interval);
    int   accesses_before;
    real  expect_refs;
    accesses_before = u_mem.n_ref;
    run_us(us);
    expect_refs = real'(us) * 1000.0 / (8.0 * real'(interval));
    $display("REFRESH %-34s %0d commands in %0d us, %0.1f expected, most intervals owed %0d",
             name, u_mem.n_ref - accesses_before, us, expect_refs, u_mem.max_debt);
    if ((real'(u_mem.n_ref - accesses_before) < expect_refs - 5.0) || (real'(u_mem.n_ref - accesses_before) > expect_refs + 5.0))
      fail($sformatf("%s: refresh count off", name));
  endtask

  task automatic t_refresh();
    logic [31:0] v;
    stalls      = 1'b0;
    burst_fixed = 32;
    run_us(20);
    refresh_window("idle, 15.6 us", 400, 1950);
    traffic = 1'b1;
    run_us(20);
    refresh_window("saturated, 15.6 us", 800, 1950);
    if (u_mem.max_debt > 5)
      fail("refresh postponed by more than five intervals");
    rb_write(R_REFRESH, 975);
    run_us(20);
    refresh_window("saturated, 7.8 us", 400, 975);
    traffic = 1'b0;
    wait_idle(100);
    refresh_window("idle, 7.8 us", 400, 975);
    rb_read(R_STATUS, v);
    if (v[4])
      fail("refresh overrun reported");
    burst_fixed = 0;
    read_back();
  endtask

  // the generator only fills enabled requesters
  always @(posedge clk_core)
    for (int r = 0; r < 4; r++)
      if (!enabled[r])
        todo[r].delete();

  initial begin
    logic [31:0] v;
    if (!$value$plusargs("test=%s", test))
      test = "random";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    phase_ns        = 1.0;
    errors          = 0;
    outstanding_max = 4;
    burst_fixed     = 0;
    traffic         = 1'b0;
    stalls          = 1'b0;
    slow_data       = 1'b0;
    inject_ecc      = 1'b0;
    enabled         = 4'hF;
    bound_check     = 1'b0;
    wait_worst      = '{0, 0};
    wait_count      = '{0, 0};
    age_check       = 1'b0;
    urgent_due      = '0;
    urgent_share    = 0;
    held_valid      = '0;
    slot_q          = '0;
    up_q            = 1'b0;
    flag_q          = '{4'b0, 4'b0};
    taken_q         = '0;
    age_grants      = 0;
    age_contended   = 0;
    age_urgent      = 0;
    age_worst       = 0;
    age_worst_bound = 0;
    age_worst_older = 0;
    age_worst_excess = 0;
    lead_wins       = 0;
    lead_beaten     = 0;
    lead_saturated  = 0;
    taken_count     = '{0, 0};
    read_grants     = '{0, 0};
    pool_size       = 10;
    for (int i = 0; i < 16; i++)
      ptr_pool[i] = $urandom_range(16383);
    // two segments in one bank with different rows
    ptr_pool[1] = (ptr_pool[0] & 3) | (($urandom_range(4095)) << 2);
    for (int r = 0; r < 4; r++)
      next_id[r] = 4'(r * 4);

    #50;
    power_n = 1'b1;
    #100;
    arst_n = 1'b1;
    wait_up(300);
    rb_read(R_STATUS, v);
    if (v[1:0] != 2'b11)
      fail($sformatf("status %h after initialisation", v));
    if (u_mem.init_refs != 8)
      fail($sformatf("%0d AUTO REFRESH in the initialisation", u_mem.init_refs));

    case (test)
      "random":      t_random();
      "reset":       t_reset();
      "core_reset":  t_core_reset();
      "board_reset": t_board_reset();
      "ecc":         t_ecc();
      "poison":      t_poison();
      "capture":     t_capture();
      "efficiency":  t_efficiency();
      "refresh":     t_refresh();
      "bound":       t_bound();
      "age_order":   t_age_order();
      "urgent_read_taken": t_urgent_read_taken();
      default:       fail($sformatf("unknown test %s", test));
    endcase

    traffic = 1'b0;
    wait_idle(500);
    rb_read(R_WR_REQS, v);
    $display("requests: %0d writes and %0d reads completed, %0d write requests counted",
             done_count[0] + done_count[1], done_count[2] + done_count[3], v);
    if (done_count[0] + done_count[1] == 0 || done_count[2] + done_count[3] == 0)
      fail("no traffic completed");
    $display("channel down %0d times with no column command", down_checks);
    $display("SDRAM model: %0d ACT, %0d READ, %0d WRITE, %0d PRE, %0d REF, %0d LMR, %0d errors",
             u_mem.n_act, u_mem.n_read, u_mem.n_write, u_mem.n_pre, u_mem.n_ref, u_mem.n_mrs,
             u_mem.errors);
    errors += u_mem.errors;
    if (errors == 0)
      $display("PASS tb_sdram %s", test);
    else
      $display("FAIL tb_sdram %s: %0d errors", test, errors);
    $finish;
  end

endmodule
