// Host bridge unit testbench: FIFO chip model, dummy register units, PHY model, counter reference
`timescale 1ns / 1ps

module tb_host #(
  parameter bit PAD_REGS = 1'b0
);
  import tm_pkg::*;

  // clocks and resets
  logic clk_core = 1'b0;
  logic clk_host = 1'b0;
  logic arst_n   = 1'b0;
  logic rst_core_n;

  always #10    clk_core = ~clk_core;
  always #8.333 clk_host = ~clk_host;

  tm_reset_sync u_rst_core (.clk(clk_core), .arst_n(arst_n), .rst_n(rst_core_n));

  // DUT
  logic [7:0]            usb_d_in;
  logic [7:0]            usb_d_out;
  logic                  usb_d_oe;
  logic                  usb_rxf_n = 1'b1;
  logic                  usb_txe_n = 1'b1;
  logic                  usb_rd_n;
  logic                  usb_wr_n;
  logic                  usb_oe_n;
  logic                  usb_siwu_n;
  rb_req_t [15:0]        rb_req;
  rb_rsp_t [15:0]        rb_rsp;
  logic [NPORT-1:0]      soft_reset_rx;
  logic                  soft_reset_tx;
  logic                  soft_reset_host;
  logic                  desc_ready = 1'b0;
  logic [1:0]            ch_up = 2'b00;
  logic [NPORT-1:0]      link_ok = '0;
  logic                  mdc;
  logic                  mdio_out;
  logic                  mdio_oe;
  logic                  mdio_in;
  logic [NPORT-1:0]      phy_reset_n;
  logic [1:0]            sdram_rd_held = 2'b00;
  logic                  sdram_phase_step;
  logic                  sdram_phase_dir;
  mem_ctl_t              mem_ctl;
  mem_stat_t             mem_stat;
  logic [EV_W-1:0]       events = '0;
  logic                  enq_valid = 1'b0;
  logic [QID_W-1:0]      enq_qid = '0;
  logic [1:0]            deq_valid = '0;
  logic [1:0][QID_W-1:0] deq_qid = '0;

  // host FIFO pins of the core, and the pad registers of the FPGA top when PAD_REGS is set
  logic [7:0] core_d_in;
  logic [7:0] core_d_out;
  logic       core_d_oe;
  logic       core_rxf_n;
  logic       core_txe_n;
  logic       core_rd_n;
  logic       core_wr_n;
  logic       core_oe_n;

  tm_host #(.PAD_REGS(PAD_REGS)) dut (
    .*,
    .usb_d_in  (core_d_in),
    .usb_d_out (core_d_out),
    .usb_d_oe  (core_d_oe),
    .usb_rxf_n (core_rxf_n),
    .usb_txe_n (core_txe_n),
    .usb_rd_n  (core_rd_n),
    .usb_wr_n  (core_wr_n),
    .usb_oe_n  (core_oe_n)
  );

  if (PAD_REGS) begin : g_pads
    always_ff @(posedge clk_host or negedge arst_n) begin
      if (!arst_n) begin
        usb_d_out <= 8'h00;
        usb_d_oe  <= 1'b0;
        usb_rd_n  <= 1'b1;
        usb_wr_n  <= 1'b1;
        usb_oe_n  <= 1'b1;
      end else begin
        usb_d_out <= core_d_out;
        usb_d_oe  <= core_d_oe;
        usb_rd_n  <= core_rd_n;
        usb_wr_n  <= core_wr_n;
        usb_oe_n  <= core_oe_n;
      end
    end

    always_ff @(posedge clk_host) begin
      core_d_in  <= usb_d_in;
      core_rxf_n <= usb_rxf_n;
      core_txe_n <= usb_txe_n;
    end
  end else begin : g_wires
    assign usb_d_out  = core_d_out;
    assign usb_d_oe   = core_d_oe;
    assign usb_rd_n   = core_rd_n;
    assign usb_wr_n   = core_wr_n;
    assign usb_oe_n   = core_oe_n;
    assign core_d_in  = usb_d_in;
    assign core_rxf_n = usb_rxf_n;
    assign core_txe_n = usb_txe_n;
  end

  int errors = 0;

  task automatic fail(input string msg);
    errors++;
    $display("%0t ERROR: %s", $time, msg);
    if (errors > 20) $fatal(1, "too many errors");
  endtask

  // ---------------------------------------------------------------------------------------
  // FIFO chip model, synchronous 245 mode
  byte unsigned rxq[$];
  byte unsigned txq[$];
  logic [7:0]   chip_d = 8'h00;
  int           rx_stall = 0;      // percent of cycles with RXF# forced high
  int           tx_stall = 0;      // percent of cycles with TXE# forced high
  logic         prev_oe_n = 1'b1;
  int           rx_taken = 0;

  assign usb_d_in = !usb_oe_n ? chip_d : 8'hA5;

  always @(posedge clk_host) begin
    automatic bit          take  = !usb_rd_n && !usb_oe_n && !usb_rxf_n;
    automatic bit          put   = !usb_wr_n && !usb_txe_n;
    automatic logic [7:0]  wbyte = usb_d_out;

    if (dut.rst_host_n) begin
      if (usb_d_oe && !usb_oe_n) fail("bus contention: FPGA drives D while OE# is low");
      if (usb_d_oe && !prev_oe_n) fail("FPGA drives D in the cycle after OE# was low");
      if (!usb_rd_n && (usb_oe_n || prev_oe_n)) fail("RD# low without OE# low a cycle before");
      if (!usb_wr_n && !usb_d_oe) fail("WR# low while D is not driven");
      if (!usb_rd_n && !usb_wr_n) fail("RD# and WR# low together");
      if (usb_siwu_n !== 1'b1) fail("SIWU# not held high");
    end
    prev_oe_n = usb_oe_n;

    #1;
    if (take) begin
      void'(rxq.pop_front());
      rx_taken++;
    end
    if (put) txq.push_back(wbyte);
    usb_rxf_n = !(rxq.size() > 0 && $urandom_range(99) >= rx_stall);
    usb_txe_n = !($urandom_range(99) >= tx_stall);
    chip_d    = rxq.size() > 0 ? rxq[0] : 8'h5A;
  end

  // ---------------------------------------------------------------------------------------
  // dummy register units 1 to 14, ack_delay = 0 never answers
  int          ack_delay [16];
  int          count_down [16];
  rb_req_t     held [16];
  logic [31:0] unit_mem [16][int];

  always @(posedge clk_core) begin
    automatic rb_rsp_t [15:0] rsp = '0;
    automatic int nvalid = 0;
    for (int u = 0; u < 16; u++) begin
      if (rb_req[u].valid) nvalid++;
      if (u == RB_GLOBAL || u == RB_COUNT) continue;
      if (rb_req[u].valid) begin
        held[u]       = rb_req[u];
        count_down[u] = ack_delay[u];
      end
      if (count_down[u] > 0) begin
        count_down[u]--;
        if (count_down[u] == 0) begin
          rsp[u].ack = 1'b1;
          if (held[u].we)
            unit_mem[u][int'(held[u].addr)] = held[u].wdata;
          else
            rsp[u].rdata = unit_mem[u].exists(int'(held[u].addr)) ? unit_mem[u][int'(held[u].addr)] : 32'h0;
        end
      end
    end
    if (nvalid > 1) fail("more than one unit strobed");
    rb_rsp <= rsp;
  end

  // a valid is a one-cycle strobe
  rb_req_t [15:0] prev_req = '0;
  always @(posedge clk_core) begin
    for (int u = 0; u < 16; u++)
      if (rb_req[u].valid && prev_req[u].valid) fail($sformatf("unit %0d valid held two cycles", u));
    prev_req <= rb_req;
  end

  // ---------------------------------------------------------------------------------------
  // memory status of the other units
  always_comb begin
    mem_stat = '0;
    if (mem_ctl.sel == 8'h20) mem_stat = '{sbe_count: 16'h1234, dbe_count: 16'h0056, last_addr: 16'hBEEF};
  end

  int inj_single_seen = 0;
  int inj_double_seen = 0;
  int clear_seen = 0;
  int phase_steps = 0;
  logic phase_dir_at_step;
  logic prev_phase_dir = 1'b0;
  always @(posedge clk_core) begin
    if (mem_ctl.inj_single) inj_single_seen++;
    if (mem_ctl.inj_double) inj_double_seen++;
    if (mem_ctl.clear) clear_seen++;
    if (sdram_phase_step) begin
      phase_steps++;
      phase_dir_at_step = sdram_phase_dir;
      if (sdram_phase_dir !== prev_phase_dir) fail("phase direction changed with the step pulse");
    end
    prev_phase_dir <= sdram_phase_dir;
  end

  // ---------------------------------------------------------------------------------------
  // PHY model on MDIO, clause 22, drives 280 ns after the rising MDC edge
  logic [15:0] phy_regs [32][32];
  logic        phy_drive = 1'b0;
  logic        phy_val = 1'b1;
  int          mdio_bit = -1;
  int          ones = 0;
  logic [13:0] mdio_hdr;
  logic [15:0] mdio_data;
  logic        mdio_is_read;
  realtime     last_rise = 0;
  int          mdio_frames = 0;

  assign mdio_in = phy_drive ? phy_val : (mdio_oe ? mdio_out : 1'b1);

  always @(posedge mdc) begin
    automatic logic b = mdio_oe ? mdio_out : 1'b1;
    if (last_rise > 0 && $realtime - last_rise < 399.0) fail($sformatf("MDC period %0t ns", $realtime - last_rise));
    last_rise = $realtime;
    if (mdio_oe && phy_drive) fail("MDIO driven by both ends");
    if (mdio_bit < 0) begin
      if (mdio_oe && b) ones++;
      else if (mdio_oe && !b && ones >= 32) begin mdio_bit = 32; ones = 0; end
      else ones = 0;
    end else begin
      mdio_bit++;
      if (mdio_bit == 33 && b !== 1'b1) fail("MDIO ST wrong");
      if (mdio_bit >= 34 && mdio_bit <= 45) mdio_hdr = {mdio_hdr[12:0], b};
      if (mdio_bit == 45) begin
        mdio_is_read = mdio_hdr[11:10] == 2'b10;
        if (mdio_hdr[11:10] != 2'b10 && mdio_hdr[11:10] != 2'b01) fail("MDIO OP wrong");
      end
      if (mdio_is_read && mdio_bit >= 46 && mdio_bit <= 62) begin
        automatic int n = mdio_bit;
        fork
          begin
            #280;
            phy_drive = 1'b1;
            phy_val = (n == 46) ? 1'b0 : phy_regs[mdio_hdr[9:5]][mdio_hdr[4:0]][62 - n];
          end
        join_none
      end
      if (mdio_is_read && mdio_bit == 63) begin
        fork begin #280; phy_drive = 1'b0; end join_none
      end
      if (!mdio_is_read && mdio_bit == 46 && b !== 1'b1) fail("MDIO TA of write wrong");
      if (!mdio_is_read && mdio_bit == 47 && b !== 1'b0) fail("MDIO TA of write wrong");
      if (!mdio_is_read && mdio_bit >= 48) mdio_data = {mdio_data[14:0], b};
      if (mdio_bit == 63) begin
        if (!mdio_is_read) phy_regs[mdio_hdr[9:5]][mdio_hdr[4:0]] = mdio_data;
        mdio_frames++;
        mdio_bit = -1;
      end
    end
  end

  // ---------------------------------------------------------------------------------------
  // host side of the protocol
  function automatic void push_write(input logic [15:0] addr, input logic [31:0] data);
    rxq.push_back(8'h57);
    rxq.push_back(addr[7:0]);
    rxq.push_back(addr[15:8]);
    for (int i = 0; i < 4; i++) rxq.push_back(data[8*i +: 8]);
  endfunction

  function automatic void push_read(input logic [15:0] addr);
    rxq.push_back(8'h52);
    rxq.push_back(addr[7:0]);
    rxq.push_back(addr[15:8]);
  endfunction

  task automatic get_bytes(input int n, output byte unsigned b []);
    int waited = 0;
    while (txq.size() < n) begin
      @(posedge clk_host);
      waited++;
      if (waited > 20000) begin
        fail($sformatf("answer timed out, have %0d of %0d bytes", txq.size(), n));
        b = new [n];
        return;
      end
    end
    b = new [n];
    for (int i = 0; i < n; i++) b[i] = txq.pop_front();
  endtask

  task automatic expect_write(input string what);
    byte unsigned b [];
    get_bytes(1, b);
    if (b[0] != 8'h77) fail($sformatf("%s: write answer %02x", what, b[0]));
  endtask

  task automatic expect_read(input string what, input logic [31:0] data);
    byte unsigned b [];
    get_bytes(5, b);
    if (b[0] != 8'h72 || {b[4], b[3], b[2], b[1]} != data)
      fail($sformatf("%s: read answer %02x %08x, expected 72 %08x", what, b[0], {b[4], b[3], b[2], b[1]}, data));
  endtask

  task automatic read_value(input logic [15:0] addr, output logic [31:0] data);
    byte unsigned b [];
    push_read(addr);
    get_bytes(5, b);
    if (b[0] != 8'h72) fail($sformatf("read %04x answered %02x", addr, b[0]));
    data = {b[4], b[3], b[2], b[1]};
  endtask

  task automatic write_reg(input logic [15:0] addr, input logic [31:0] data);
    push_write(addr, data);
    expect_write($sformatf("write %04x", addr));
  endtask

  task automatic check_reg(input logic [15:0] addr, input logic [31:0] data, input string what);
    push_read(addr);
    expect_read(what, data);
  endtask

  task automatic core_cycles(input int n);
    repeat (n) @(posedge clk_core);
  endtask

  // ---------------------------------------------------------------------------------------
  // counter reference: every strobe that reaches the DUT's inputs
  longint unsigned ref_count [128];
  bit              traffic = 1'b0;
  bit              all_events = 1'b0;

  // Counts at the strobe of an access to unit 15 and at its acknowledge, the bounds of what the
  // read may return. The host registers its event inputs, so the lower bound leaves out the
  // strobes of the cycle before the access as well as those of its own cycle.
  longint unsigned at_req [128];
  longint unsigned at_ack [128];
  longint unsigned ref_prev [128];

  always @(posedge clk_core) begin
    if (dut.rb_req[RB_COUNT].valid) at_req = ref_prev;
    ref_prev = ref_count;
    if (rst_core_n) begin
      for (int i = 0; i < 64; i++) if (events[i]) ref_count[i]++;
      if (enq_valid) ref_count[64 + enq_qid]++;
      for (int s = 0; s < 2; s++) if (deq_valid[s]) ref_count[96 + deq_qid[s]]++;
    end
    if (dut.count_rsp.ack) at_ack = ref_count;
    #2;
    if (traffic) begin
      events    = all_events ? '1 : {$urandom, $urandom} & {$urandom, $urandom};
      enq_valid = all_events ? 1'b1 : 1'($urandom_range(1));
      enq_qid   = QID_W'($urandom);
      deq_valid = all_events ? 2'b11 : 2'($urandom);
      deq_qid[0] = {1'b0, 4'($urandom)};
      deq_qid[1] = {1'b1, 4'($urandom)};
    end else begin
      events    = '0;
      enq_valid = 1'b0;
      deq_valid = '0;
    end
  end

  function automatic logic [15:0] counter_addr(input int i);
    return 16'({4'(RB_COUNT), 12'(4 * i)});
  endfunction

  // largest pending count and longest counter access, checked against their bounds at the end
  int max_pending = 0;
  int max_count_latency = 0;
  int count_latency = -1;
  always @(posedge clk_core) begin
    if (dut.u_count.max_pending > max_pending) max_pending = dut.u_count.max_pending;
    if (dut.rb_req[RB_COUNT].valid) count_latency = 0;
    else if (count_latency >= 0) count_latency++;
    if (dut.count_rsp.ack) begin
      if (count_latency > max_count_latency) max_count_latency = count_latency;
      count_latency = -1;
    end
  end

  // ---------------------------------------------------------------------------------------
  // soft reset of the host side, timing of the pulse against the answer
  realtime host_reset_fall = 0;
  int      host_reset_pulses = 0;
  always @(negedge soft_reset_host) begin
    host_reset_fall = $realtime;
    host_reset_pulses++;
  end

  // ---------------------------------------------------------------------------------------
  initial begin
    logic [31:0] value;
    byte unsigned b [];
    logic [31:0] ref_mem [16][int];
    int n;

    for (int u = 0; u < 16; u++) begin
      ack_delay[u]  = 1 + (u * 7) % 32;
      count_down[u] = 0;
    end
    ack_delay[13] = 0;      // never answers
    ack_delay[12] = 40;     // answers too late
    ack_delay[11] = 32;     // at the limit
    ack_delay[1]  = 1;
    for (int p = 0; p < 32; p++)
      for (int r = 0; r < 32; r++)
        phy_regs[p][r] = 16'(p * 256 + r * 3 + 16'h8001);

    // a command waits in the chip when reset ends, so the first access follows at once
    push_read(16'h0000);
    #200;
    @(posedge clk_core);
    arst_n = 1'b1;
    expect_read("ID straight after reset", 32'h434D544D);

    $display("%0t test: global identity and scratch", $time);
    check_reg(16'h0004, 32'h0001_0000, "VERSION");
    write_reg(16'h0008, 32'hCAFEF00D);
    check_reg(16'h0008, 32'hCAFEF00D, "SCRATCH");
    check_reg(16'h0ff0, 32'h0, "unimplemented global address");

    $display("%0t test: every unit, acknowledge delays 1 to 32", $time);
    for (int u = 1; u < 15; u++) begin
      if (u == 12 || u == 13) continue;
      for (int k = 0; k < 3; k++) begin
        automatic logic [11:0] a = 12'(4 * ($urandom_range(1023)));
        automatic logic [31:0] d = $urandom;
        write_reg(16'({4'(u), a}), d);
        ref_mem[u][int'(a)] = d;
        check_reg(16'({4'(u), a}), d, $sformatf("unit %0d", u));
      end
    end

    $display("%0t test: timeout on a silent unit and on a late unit", $time);
    push_write(16'hD010, 32'h11112222);
    get_bytes(1, b);
    if (b[0] != 8'h65) fail($sformatf("silent unit write answered %02x", b[0]));
    push_read(16'hD010);
    get_bytes(5, b);
    if (b[0] != 8'h65 || b[1] != 8'hEF || b[2] != 8'hBE || b[3] != 8'hAD || b[4] != 8'hDE)
      fail("silent unit read answer wrong");
    push_read(16'hC020);
    get_bytes(5, b);
    if (b[0] != 8'h65) fail($sformatf("late unit read answered %02x", b[0]));
    // the late acknowledge must not be taken for the next access
    ack_delay[12] = 33;
    push_read(16'hC020);
    push_read(16'h0008);
    get_bytes(5, b);
    if (b[0] != 8'h65) fail($sformatf("33-cycle unit answered %02x", b[0]));
    expect_read("read after a late acknowledge", 32'hCAFEF00D);
    ack_delay[12] = 40;

    $display("%0t test: unknown command bytes", $time);
    rxq.push_back(8'h00);
    rxq.push_back(8'h72);
    rxq.push_back(8'hFF);
    get_bytes(3, b);
    foreach (b[i]) if (b[i] != 8'h3F) fail($sformatf("unknown byte %0d answered %02x", i, b[i]));
    check_reg(16'h0008, 32'hCAFEF00D, "after unknown bytes");

    $display("%0t test: back-to-back commands with RXF# and TXE# stalls", $time);
    for (int pass = 0; pass < 3; pass++) begin
      automatic byte unsigned expect_q[$];
      rx_stall = pass == 0 ? 0 : 30 * pass;
      tx_stall = pass == 0 ? 0 : 40 * pass;
      for (int k = 0; k < 60; k++) begin
        automatic int u = 1 + $urandom_range(10);
        automatic logic [11:0] a = 12'(4 * $urandom_range(7));
        automatic logic [31:0] d = $urandom;
        case ($urandom_range(3))
          0: begin
            push_write(16'({4'(u), a}), d);
            ref_mem[u][int'(a)] = d;
            expect_q.push_back(8'h77);
          end
          1, 2: begin
            push_read(16'({4'(u), a}));
            d = ref_mem[u].exists(int'(a)) ? ref_mem[u][int'(a)] : 32'h0;
            expect_q.push_back(8'h72);
            for (int i = 0; i < 4; i++) expect_q.push_back(d[8*i +: 8]);
          end
          default: begin
            rxq.push_back(8'h21);
            expect_q.push_back(8'h3F);
          end
        endcase
      end
      get_bytes(expect_q.size(), b);
      foreach (b[i])
        if (b[i] != expect_q[i]) begin
          fail($sformatf("back-to-back pass %0d byte %0d: %02x, expected %02x", pass, i, b[i], expect_q[i]));
          break;
        end
    end
    rx_stall = 0;
    tx_stall = 0;

    $display("%0t test: soft resets, PHY resets, status", $time);
    write_reg(16'h000C, 32'h0000_0015);
    core_cycles(2);
    if (soft_reset_rx !== 4'b0101 || soft_reset_tx !== 1'b1) fail("soft reset levels");
    check_reg(16'h000C, 32'h15, "SOFT_RESET");
    write_reg(16'h000C, 32'h0);
    write_reg(16'h0014, 32'h0000_0009);
    core_cycles(2);
    if (phy_reset_n !== 4'b0110) fail("PHY reset outputs");
    check_reg(16'h0014, 32'h9, "PHY_RESET");
    desc_ready = 1'b1;
    ch_up = 2'b10;
    link_ok = 4'b1011;
    sdram_rd_held = 2'b01;
    core_cycles(5);
    check_reg(16'h0010, 32'h0000_01B5, "STATUS");

    $display("%0t test: every STATUS bit alone in each state, within two cycles", $time);
    for (int bit_index = 0; bit_index < 10; bit_index++) begin
      if (bit_index == 3) continue;
      for (int state = 0; state < 2; state++) begin
        automatic logic [9:0] want = state == 0 ? 10'(1) << bit_index : ~(10'(1) << bit_index) & 10'h3F7;
        @(posedge clk_core);
        #2;
        desc_ready    = want[0];
        ch_up         = want[2:1];
        link_ok       = want[7:4];
        sdram_rd_held = want[9:8];
        core_cycles(2);
        #1;
        if (dut.u_regs.status !== 32'(want))
          fail($sformatf("STATUS %03x two cycles after its sources changed, expected %03x", dut.u_regs.status, want));
        check_reg(16'h0010, 32'(want), $sformatf("STATUS bit %0d, %0s", bit_index, state == 0 ? "alone" : "only one clear"));
      end
    end
    desc_ready    = 1'b1;
    ch_up         = 2'b10;
    link_ok       = 4'b1011;
    sdram_rd_held = 2'b01;

    $display("%0t test: host soft reset with an answer still waiting on TXE#", $time);
    tx_stall = 100;
    n = host_reset_pulses;
    push_read(16'h0000);
    push_write(16'h000C, 32'h0000_0100);
    #3000;
    if (host_reset_pulses != n) fail("host reset started before the earlier answer left");
    tx_stall = 0;
    expect_read("answer ahead of the host reset", 32'h434D544D);
    get_bytes(1, b);
    if (b[0] != 8'h77) fail($sformatf("host reset write answered %02x", b[0]));
    if (host_reset_pulses != n + 1) fail("host reset pulse missing");
    // the next command goes in as soon as the answer is out
    check_reg(16'h0008, 32'hCAFEF00D, "first access after the host reset");

    $display("%0t test: MDIO write and read on every port", $time);
    for (int p = 0; p < 4; p++) begin
      write_reg(16'h0020, 32'({1'b0, 2'b00, 2'(p), 3'b000, 5'(p + 4), 16'h1000 + 16'(p)}));
      do read_value(16'h0024, value); while (value[16]);
      if (phy_regs[p][p + 4] !== 16'h1000 + 16'(p)) fail($sformatf("MDIO write port %0d", p));
      write_reg(16'h0020, 32'({1'b1, 2'b00, 2'(p), 3'b000, 5'(7 * p), 16'h0}));
      do read_value(16'h0024, value); while (value[16]);
      if (value[15:0] !== phy_regs[p][7 * p]) fail($sformatf("MDIO read port %0d: %04x", p, value[15:0]));
    end
    // other PHY addresses and a command while busy
    write_reg(16'h0028, 32'h1F1E_1D1C);
    write_reg(16'h002C, 32'd3);
    check_reg(16'h002C, 32'd10, "MDIO_DIV clamp");
    write_reg(16'h0020, 32'h1300_0000 | (32'd9 << 16));
    write_reg(16'h0020, 32'h1000_0000);
    read_value(16'h0024, value);
    if (!value[17]) fail("MDIO overrun not flagged");
    do read_value(16'h0024, value); while (value[16]);
    if (value[15:0] !== phy_regs[5'h1F][9]) fail("MDIO read with PHY address 0x1F");
    write_reg(16'h0024, 32'h0002_0000);
    read_value(16'h0024, value);
    if (value[17]) fail("MDIO overrun not cleared");
    if (mdio_frames != 9) fail($sformatf("%0d MDIO frames, expected 9", mdio_frames));

    $display("%0t test: capture phase steps", $time);
    sdram_rd_held = 2'b01;
    core_cycles(4);
    write_reg(16'h0030, 32'h3);
    core_cycles(4);
    if (phase_steps != 0) fail("phase stepped while one controller still reads");
    read_value(16'h0030, value);
    if (!value[16]) fail("phase error not flagged");
    sdram_rd_held = 2'b11;
    write_reg(16'h0030, 32'h0001_0000);
    core_cycles(4);
    for (int k = 0; k < 6; k++) write_reg(16'h0030, 32'h3);
    core_cycles(4);
    if (phase_steps != 4 || phase_dir_at_step !== 1'b1) fail($sformatf("%0d phase steps up, expected 4", phase_steps));
    check_reg(16'h0030, 32'h0001_0304, "PHASE at the upper limit");
    write_reg(16'h0030, 32'h0001_0001);
    core_cycles(4);
    if (phase_steps != 5 || phase_dir_at_step !== 1'b0) fail("phase step down");
    check_reg(16'h0030, 32'h0000_0303, "PHASE after a step down");

    $display("%0t test: memory error control", $time);
    write_reg(16'h0040, 32'h0000_0120);
    write_reg(16'h0040, 32'h0000_0220);
    write_reg(16'h0040, 32'h0000_0420);
    if (inj_single_seen != 1 || inj_double_seen != 1 || clear_seen != 1) fail("memory control strobes");
    check_reg(16'h0040, 32'h20, "MEM_CTL");
    check_reg(16'h0044, 32'h0056_1234, "MEM_STAT0");
    check_reg(16'h0048, 32'h0000_BEEF, "MEM_STAT1");
    write_reg(16'h0040, {24'h0, MEM_HB_COUNT} | 32'h100);
    write_reg(16'h0040, {24'h0, MEM_HB_COUNT} | 32'h100);
    // the sweep reads each flipped word back within a pass
    core_cycles(80);
    check_reg(16'h0044, 32'h0000_0002, "MEM_STAT0 of the counter RAM");
    write_reg(16'h0040, 32'hFF);

    $display("%0t test: counters, exact after traffic stops", $time);
    traffic = 1'b1;
    core_cycles(3000);
    traffic = 1'b0;
    core_cycles(60);
    for (int i = 0; i < 128; i++) begin
      read_value(counter_addr(i), value);
      if (value != 32'(ref_count[i])) fail($sformatf("counter %0d = %0d, expected %0d", i, value, ref_count[i]));
    end

    $display("%0t test: counters read while every strobe is high", $time);
    all_events = 1'b1;
    traffic = 1'b1;
    for (int k = 0; k < 200; k++) begin
      automatic int i = $urandom_range(127);
      read_value(counter_addr(i), value);
      if (value < 32'(at_req[i]) || value > 32'(at_ack[i]))
        fail($sformatf("counter %0d read %0d outside %0d..%0d", i, value, at_req[i], at_ack[i]));
    end
    all_events = 1'b0;

    $display("%0t test: clear on read under traffic loses nothing", $time);
    begin
      // nothing has cleared a counter since reset, so the reads must add up to every strobe
      longint unsigned taken [128];
      longint unsigned low, high;
      write_reg(counter_addr(128), 32'h1);
      for (int i = 0; i < 128; i++) taken[i] = 0;
      for (int k = 0; k < 500; k++) begin
        automatic int i = k < 128 ? k : $urandom_range(127);
        read_value(counter_addr(i), value);
        taken[i] += value;
      end
      traffic = 1'b0;
      core_cycles(60);
      for (int i = 0; i < 128; i++) begin
        read_value(counter_addr(i), value);
        taken[i] += value;
        if (taken[i] != ref_count[i]) fail($sformatf("counter %0d: clear on read gave %0d, expected %0d", i, taken[i], ref_count[i]));
      end
      write_reg(counter_addr(128), 32'h0);

      $display("%0t test: counter load and clear all", $time);
      traffic = 1'b1;
      write_reg(counter_addr(5), 32'd1000);
      low  = at_ack[5];
      high = at_req[5];
      traffic = 1'b0;
      core_cycles(60);
      read_value(counter_addr(5), value);
      if (value < 1000 + 32'(ref_count[5] - low) || value > 1000 + 32'(ref_count[5] - high))
        fail($sformatf("counter 5 after a load under traffic: %0d, bounds %0d..%0d", value,
                       1000 + ref_count[5] - low, 1000 + ref_count[5] - high));
    end
    traffic = 1'b1;
    core_cycles(100);
    traffic = 1'b0;
    write_reg(counter_addr(128), 32'h2);
    core_cycles(60);
    check_reg(counter_addr(128), 32'h0, "CTRL after clear all");
    for (int i = 0; i < 128; i += 9) check_reg(counter_addr(i), 32'h0, $sformatf("counter %0d after clear all", i));

    $display("%0t test: clear all while events arrive", $time);
    for (int pass = 0; pass < 3; pass++) begin
      // every event from the cycle before the clear's strobe at the counters on is counted
      longint unsigned base [128];
      all_events = pass == 1;
      traffic = 1'b1;
      core_cycles(150 + 37 * pass);
      write_reg(counter_addr(128), 32'h2);
      base = at_req;
      read_value(counter_addr(128), value);
      if (!value[1] && pass == 0) fail("CTRL does not show the clear running");
      core_cycles(40 * pass);
      traffic = 1'b0;
      all_events = 1'b0;
      core_cycles(60);
      for (int i = 0; i < 128; i++) begin
        read_value(counter_addr(i), value);
        if (value != 32'(ref_count[i] - base[i]))
          fail($sformatf("pass %0d counter %0d after a clear under traffic: %0d, expected %0d", pass, i, value, ref_count[i] - base[i]));
      end
    end

    $display("%0t test: core reset in the middle of a command, resync with zero bytes", $time);
    rxq.push_back(8'h57);
    rxq.push_back(8'h08);
    #400;
    arst_n = 1'b0;
    #200;
    arst_n = 1'b1;
    n = 0;
    do begin
      rxq.push_back(8'h00);
      get_bytes(1, b);
      n++;
    end while (b[0] != 8'h3F && n < 8);
    if (n > 7) fail("no resync after reset");
    check_reg(16'h0008, 32'h0, "SCRATCH after reset");
    check_reg(16'h0000, 32'h434D544D, "ID after reset");

    if (txq.size() != 0) fail($sformatf("%0d stray answer bytes", txq.size()));
    $display("largest pending count %0d, longest counter access %0d cycles", max_pending, max_count_latency);
    if (max_pending < 30) fail("counter test never loaded the pending counts");
    if (max_count_latency > 32) fail("counter access over 32 cycles");
    if (errors == 0) $display("PASS tb_host");
    else $display("FAIL tb_host: %0d errors", errors);
    $finish;
  end

  initial begin
    #20ms;
    $fatal(1, "FAIL tb_host: global timeout");
  end

endmodule
