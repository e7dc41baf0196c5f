// Behavioural x32 SDR SDRAM for the controller unit test, with timing checks (figures assumed)
`timescale 1ns / 1ps

module tb_sdram_model #(
  parameter real T_RCD     = 18.0,
  parameter real T_RP      = 18.0,
  parameter real T_RAS     = 42.0,
  parameter real T_RC      = 60.0,
  parameter real T_RRD     = 12.0,
  parameter real T_WR      = 12.0,
  parameter int  T_WR_CK   = 2,
  parameter real T_RFC     = 60.0,
  parameter int  T_MRD_CK  = 2,
  parameter real T_REFI    = 15625.0,
  parameter int  POSTPONE  = 8,
  parameter real T_PWRUP   = 100000.0,
  parameter real T_AC      = 5.4,
  parameter real T_OH      = 2.5,
  parameter real T_LZ      = 1.0,
  parameter real T_HZ      = 5.4,
  parameter real T_IS      = 1.5,
  parameter real T_IH      = 0.8
) (
  input  logic        clk,
  input  logic        power_n,      // low: power off, contents lost
  input  logic        cke,
  input  logic        cs_n,
  input  logic        ras_n,
  input  logic        cas_n,
  input  logic        we_n,
  input  logic [1:0]  ba,
  input  logic [11:0] a,
  input  logic [3:0]  dqm,
  input  logic [31:0] dq_in,
  input  logic        dq_in_driven,
  output logic [31:0] dq_out,
  output logic        dq_out_driven,
  output logic        dq_out_valid     // dq_out holds a word, not the garbage around it
);

  // results for the testbench
  int  errors;
  int  n_act;
  int  n_read;
  int  n_write;
  int  n_pre;
  int  n_ref;
  int  n_mrs;
  int  init_refs;
  int  max_debt;
  bit  mode_set;

  // contents: words never written read as a function of their address
  logic [31:0] mem [int];

  function automatic logic [31:0] blank(input int addr);
    return 32'(addr) * 32'h9E37_79B1 ^ 32'h5A5A_0F0F;
  endfunction

  function automatic logic [31:0] peek(input int addr);
    return mem.exists(addr) ? mem[addr] : blank(addr);
  endfunction

  task automatic fail(input string what);
    errors++;
    if (errors <= 20)
      $display("%t SDRAM model: %s", $realtime, what);
  endtask

  // device state
  real         t_power;
  bit          init_pre;
  bit          first_mrs;
  int          bl;
  int          cl;
  bit [3:0]    open;
  logic [11:0] row [4];
  real         t_act [4];
  real         t_pre [4];
  longint      c_wr_end [4];
  real         t_wr_end [4];
  real         t_act_any;
  real         t_pre_any;
  real         t_ref;
  longint      c_mrs;
  longint      cyc;
  real         t_edge;
  real         t_ref_base;
  int          refs_since;
  bit          debt_flagged;

  // burst in progress
  int          wr_left;
  int          wr_k;
  int          wr_base;
  int          wr_bank;
  typedef struct packed {
    logic        valid;
    logic [3:0]  mask;
    logic [1:0]  bank;
    logic [31:0] data;
  } out_word_t;
  out_word_t   out_q [longint];

  // input setup and hold
  real t_in_change;

  always @(cke or cs_n or ras_n or cas_n or we_n or ba or a or dqm) begin
    t_in_change = $realtime;
    if (power_n && mode_set && ($realtime - t_edge < T_IH))
      fail("command or address hold time");
  end

  always @(dq_in or dq_in_driven) begin
    if (dq_in_driven) begin
      t_in_change = $realtime;
      if (power_n && mode_set && ($realtime - t_edge < T_IH) && (wr_left > 0))
        fail("write data hold time");
    end
  end

  // two drivers on DQ at once
  always @(dq_in_driven or dq_out_driven)
    if (dq_in_driven && dq_out_driven)
      fail("bus contention on DQ");

  initial begin
    errors   = 0;
    dq_out   = '0;
    dq_out_driven = 1'b0;
    dq_out_valid  = 1'b0;
    t_edge   = -1.0e9;
    cyc      = 0;
    t_in_change = -1.0e9;
  end

  task automatic power_up();
    mem.delete();
    out_q.delete();
    t_power    = $realtime;
    init_pre   = 1'b0;
    mode_set   = 1'b0;
    first_mrs  = 1'b0;
    bl         = 0;
    cl         = 0;
    open       = '0;
    init_refs  = 0;
    wr_left    = 0;
    refs_since = 0;
    debt_flagged = 1'b0;
    max_debt   = 0;
    t_act_any  = -1.0e9;
    t_pre_any  = -1.0e9;
    t_ref      = -1.0e9;
    c_mrs      = -100;
    for (int b = 0; b < 4; b++) begin
      t_act[b]    = -1.0e9;
      t_pre[b]    = -1.0e9;
      t_wr_end[b] = -1.0e9;
      c_wr_end[b] = -100;
    end
  endtask

  always @(posedge power_n)
    power_up();

  // read data on the pins: each word is valid from tAC after the edge before the one that
  // samples it until tOH after that edge, with garbage around it
  task automatic drive_word(input out_word_t now_word, input out_word_t next_word);
    if (now_word.valid) begin
      #(T_OH);
      dq_out       = $urandom;
      dq_out_valid = 1'b0;
      if (next_word.valid) begin
        #(T_AC - T_OH);
        dq_out       = masked(next_word);
        dq_out_valid = (next_word.mask == '0);
      end else begin
        #(T_HZ - T_OH);
        dq_out_driven = 1'b0;
      end
    end else if (next_word.valid) begin
      #(T_LZ);
      dq_out_driven = 1'b1;
      dq_out        = $urandom;
      #(T_AC - T_LZ);
      dq_out       = masked(next_word);
      dq_out_valid = (next_word.mask == '0);
    end
  endtask

  function automatic logic [31:0] masked(input out_word_t w);
    logic [31:0] v;
    v = $urandom;
    for (int i = 0; i < 4; i++)
      if (!w.mask[i])
        v[8 * i +: 8] = w.data[8 * i +: 8];
    return v;
  endfunction

  function automatic int location(input int bank, input logic [11:0] r, input int col);
    return (bank << 20) | (int'(r) << 8) | col;
  endfunction

  always @(posedge clk) begin
    real now;
    logic [3:0] cmd;
    out_word_t  now_word;
    out_word_t  next_word;
    now = $realtime;
    cyc++;

    if (power_n && mode_set && (now - t_in_change < T_IS))
      fail("command, address or write data setup time");
    t_edge = now;
    cmd = {cs_n, ras_n, cas_n, we_n};

    // read words on the pins
    now_word  = out_q.exists(cyc) ? out_q[cyc] : '0;
    next_word = out_q.exists(cyc + 1) ? out_q[cyc + 1] : '0;
    if (out_q.exists(cyc - 2))
      out_q.delete(cyc - 2);
    // read DQM masks the word two edges later
    if (out_q.exists(cyc + 2) && (dqm != '0)) begin
      out_word_t w;
      w = out_q[cyc + 2];
      w.mask = dqm;
      out_q[cyc + 2] = w;
    end
    fork
      drive_word(now_word, next_word);
    join_none

    if (!power_n) begin
      // nothing
    end else begin
      if (!cke && (cmd != 4'b1111) && (cmd != 4'b0111) && !cs_n)
        fail("command with CKE low");

      // write burst words after the first, unless a column command or a precharge of the
      // bank ends the burst at this edge
      if (wr_left > 0 &&
          !(cke && !cs_n && ras_n && !cas_n) &&
          !(cke && !cs_n && !ras_n && cas_n && !we_n && (a[10] || ba == 2'(wr_bank)))) begin
        write_word(wr_bank, wr_base, wr_k);
        wr_k++;
        wr_left--;
      end

      if (cke && !cs_n) begin
        if ((now - t_power < T_PWRUP) && (cmd != 4'b0111))
          fail("command within the power-up wait");
        unique case (cmd)
          4'b0111: ;
          4'b0011: do_act();
          4'b0101: do_read();
          4'b0100: do_write();
          4'b0010: do_pre();
          4'b0001: do_ref();
          4'b0000: do_mrs();
          default: fail($sformatf("unexpected command %b", cmd));
        endcase
      end

      // refresh owed since the first mode register load
      if (first_mrs) begin
        int debt;
        debt = int'($floor((now - t_ref_base) / T_REFI)) - refs_since;
        if (debt > max_debt)
          max_debt = debt;
        if (debt > POSTPONE && !debt_flagged) begin
          debt_flagged = 1'b1;
          fail($sformatf("refresh overdue, %0d intervals owed", debt));
        end
      end
    end
  end

  task automatic write_word(input int bank, input int base, input int k);
    int col;
    int addr;
    logic [31:0] v;
    col = (base & ~(bl - 1)) | ((base + k) & (bl - 1));
    addr = location(bank, row[bank], col);
    if (!dq_in_driven)
      fail("write data not driven");
    v = peek(addr);
    for (int i = 0; i < 4; i++)
      if (!dqm[i])
        v[8 * i +: 8] = dq_in[8 * i +: 8];
    mem[addr] = v;
    c_wr_end[bank] = cyc;
    t_wr_end[bank] = $realtime;
  endtask

  task automatic cut_write(input string why);
    if (wr_left > 0) begin
      fail($sformatf("write burst cut by %s", why));
      wr_left = 0;
    end
  endtask

  task automatic check_ready(input string what);
    if (!mode_set)
      fail($sformatf("%s before the mode register is loaded", what));
    if (($realtime - t_ref) < T_RFC)
      fail($sformatf("%s within tRFC of AUTO REFRESH", what));
    if ((cyc - c_mrs) < T_MRD_CK)
      fail($sformatf("%s within tMRD of LOAD MODE", what));
  endtask

  task automatic do_act();
    int b;
    b = ba;
    n_act++;
    check_ready("ACTIVE");
    if (open[b])
      fail($sformatf("ACTIVE to open bank %0d", b));
    if ($realtime - t_pre[b] < T_RP)
      fail($sformatf("tRP violated on bank %0d", b));
    if ($realtime - t_act[b] < T_RC)
      fail($sformatf("tRC violated on bank %0d", b));
    if ($realtime - t_act_any < T_RRD)
      fail("tRRD violated");
    open[b]   = 1'b1;
    row[b]    = a;
    t_act[b]  = $realtime;
    t_act_any = $realtime;
  endtask

  task automatic column_checks(input string what, input int b);
    check_ready(what);
    if (!open[b])
      fail($sformatf("%s to closed bank %0d", what, b));
    if ($realtime - t_act[b] < T_RCD)
      fail($sformatf("tRCD violated on bank %0d", b));
    if (a[10])
      fail($sformatf("%s with auto precharge", what));
    if (a[11] || a[9:8] != 2'b00)
      fail($sformatf("%s column address above 255", what));
  endtask

  task automatic do_read();
    int b;
    int base;
    b = ba;
    base = a[7:0];
    n_read++;
    column_checks("READ", b);
    cut_write("READ");
    // a new READ ends the previous burst at its first word
    for (int k = 0; k < 8; k++)
      if (out_q.exists(cyc + cl + k))
        out_q.delete(cyc + cl + k);
    for (int k = 0; k < bl; k++) begin
      out_word_t w;
      int col;
      col = (base & ~(bl - 1)) | ((base + k) & (bl - 1));
      w.valid = 1'b1;
      w.mask  = '0;
      w.bank  = 2'(b);
      w.data  = peek(location(b, row[b], col));
      out_q[cyc + cl + k] = w;
    end
  endtask

  task automatic do_write();
    int b;
    b = ba;
    n_write++;
    column_checks("WRITE", b);
    cut_write("WRITE");
    for (int k = 0; k < 8; k++)
      if (out_q.exists(cyc + k)) begin
        fail("WRITE over read data");
        out_q.delete(cyc + k);
      end
    wr_bank = b;
    wr_base = a[7:0];
    wr_k    = 1;
    wr_left = bl - 1;
    write_word(b, wr_base, 0);
  endtask

  task automatic close_bank(input int b);
    if (open[b]) begin
      if ($realtime - t_act[b] < T_RAS)
        fail($sformatf("tRAS violated on bank %0d", b));
      if (($realtime - t_wr_end[b] < T_WR) || (cyc - c_wr_end[b] < T_WR_CK))
        fail($sformatf("tWR violated on bank %0d", b));
      for (int k = cl; k < cl + 8; k++)
        if (out_q.exists(cyc + k) && out_q[cyc + k].bank == 2'(b)) begin
          fail($sformatf("PRECHARGE cuts a read burst on bank %0d", b));
          out_q.delete(cyc + k);
        end
      if (wr_left > 0 && wr_bank == b)
        cut_write("PRECHARGE");
    end
    open[b]  = 1'b0;
    t_pre[b] = $realtime;
  endtask

  task automatic do_pre();
    n_pre++;
    if ((cyc - c_mrs) < T_MRD_CK)
      fail("PRECHARGE within tMRD of LOAD MODE");
    if (($realtime - t_ref) < T_RFC)
      fail("PRECHARGE within tRFC of AUTO REFRESH");
    if (a[10]) begin
      init_pre = 1'b1;
      for (int b = 0; b < 4; b++)
        close_bank(b);
    end else begin
      if (!init_pre)
        fail("PRECHARGE of one bank before the first PRECHARGE ALL");
      close_bank(ba);
    end
    t_pre_any = $realtime;
  endtask

  task automatic do_ref();
    n_ref++;
    if (!init_pre)
      fail("AUTO REFRESH before the first PRECHARGE ALL");
    if (open != '0)
      fail("AUTO REFRESH with a bank open");
    if ($realtime - t_pre_any < T_RP)
      fail("tRP violated before AUTO REFRESH");
    if ($realtime - t_ref < T_RFC)
      fail("tRFC violated");
    if ((cyc - c_mrs) < T_MRD_CK)
      fail("AUTO REFRESH within tMRD of LOAD MODE");
    if (!first_mrs)
      init_refs++;
    else
      refs_since++;
    t_ref = $realtime;
  endtask

  task automatic do_mrs();
    n_mrs++;
    if (open != '0)
      fail("LOAD MODE with a bank open");
    if ($realtime - t_pre_any < T_RP)
      fail("tRP violated before LOAD MODE");
    if ($realtime - t_ref < T_RFC)
      fail("tRFC violated before LOAD MODE");
    if (!first_mrs && init_refs < 2)
      fail("fewer than two AUTO REFRESH before the first LOAD MODE");
    unique case (a[2:0])
      3'b000:  bl = 1;
      3'b001:  bl = 2;
      3'b010:  bl = 4;
      3'b011:  bl = 8;
      default: begin bl = 1; fail("reserved burst length"); end
    endcase
    cl = int'(a[6:4]);
    if (cl != 2 && cl != 3)
      fail("reserved CAS latency");
    if (a[3] || a[9] || a[8:7] != 2'b00 || a[11:10] != 2'b00 || ba != 2'b00)
      fail("unexpected mode register bits");
    mode_set = 1'b1;
    c_mrs    = cyc;
    if (!first_mrs) begin
      first_mrs  = 1'b1;
      t_ref_base = $realtime;
    end
  endtask

endmodule
