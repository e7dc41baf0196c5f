// Trace capture: one of eight 128-bit signal groups into a 2,048-entry trace RAM
//
// The registers and the RAM read side run on the free clock. The capture engine runs behind a
// clock gate that is enabled from the arm write until the capture is complete or stopped, so
// the sampling flops only toggle while a capture is wanted. Each RAM word holds a sample and
// the cycles since the previous stored sample, and the host reads words one at a time through
// a read address and five data registers.
module tm_trace
  import tm_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic [7:0][127:0]     groups,      // signal groups, one is sampled
  input  logic [EV_W-1:0]       events,

  input  rb_req_t               rb_req,
  output rb_rsp_t               rb_rsp,
  input  mem_ctl_t              mem_ctl,
  output mem_stat_t             mem_stat
);

  localparam int DEPTH  = 2048;
  localparam int ADDR_W = $clog2(DEPTH);
  localparam logic [ADDR_W-1:0] PRE_RESET = ADDR_W'(DEPTH / 2);

  localparam logic [9:0] A_CTRL       = 10'h000;
  localparam logic [9:0] A_STATUS     = 10'h001;
  localparam logic [9:0] A_PRETRIG    = 10'h002;
  localparam logic [9:0] A_READ_ADDR  = 10'h003;
  localparam logic [9:0] A_DATA       = 10'h004;   // to 0x008
  localparam logic [9:0] A_FIRST      = 10'h009;
  localparam logic [9:0] A_VALUE      = 10'h010;   // to 0x013
  localparam logic [9:0] A_MASK       = 10'h014;   // to 0x017
  localparam logic [9:0] A_EVENT_MASK = 10'h018;   // and 0x019

  // configuration
  logic [2:0]           group_sel;
  logic [7:0]           group_hot;
  logic                 value_enable;
  logic                 event_enable;
  logic                 change_only;
  logic [ADDR_W-1:0]    pre_depth;
  logic [3:0][31:0]     value;
  logic [3:0][31:0]     mask;
  logic [1:0][31:0]     event_mask;
  logic                 arm_toggle;
  logic                 force_toggle;
  logic                 arm_force;
  logic                 armed;

  // capture
  logic                 cap_clk;
  logic                 cap_en;
  logic [127:0]         sample;
  logic [1:0]           phase;
  logic                 cap_arm_seen;
  logic [ADDR_W-1:0]    trig_addr;
  logic [ADDR_W-1:0]    first_addr;
  logic                 ram_we;
  logic [ADDR_W-1:0]    ram_waddr;
  logic [143:0]         ram_wdata;

  // read back
  logic [ADDR_W-1:0]    read_addr;
  logic                 fetch;
  logic [1:0]           fetch_stage;
  logic [143:0]         ram_rdata;
  logic [143:0]         hold;
  logic                 data_wait;
  logic [2:0]           data_index;
  logic [9:0]           word;

  assign word   = rb_req.addr[11:2];
  // one-hot select, an AND-OR is smaller than an 8-way multiplexer on 128 bits
  always_comb begin
    sample = '0;
    for (int g = 0; g < 8; g++)
      sample = sample | (groups[g] & {128{group_hot[g]}});
  end

  // capture behind the gate
  tm_clk_gate u_gate (
    .clk     (clk),
    .en      (armed),
    .test_en (1'b0),
    .clk_out (cap_clk),
    .en_out  (cap_en)
  );

  tm_trace_capture #(.ADDR_W(ADDR_W)) u_capture (
    .clk          (cap_clk),
    .en           (cap_en),
    .rst_n        (rst_n),
    .sample       (sample),
    .events       (events),
    .arm_toggle   (arm_toggle),
    .force_toggle (force_toggle),
    .arm_force    (arm_force),
    .value        (value),
    .mask         (mask),
    .event_mask   (event_mask),
    .value_enable (value_enable),
    .event_enable (event_enable),
    .change_only  (change_only),
    .pre_depth    (pre_depth),
    .phase        (phase),
    .arm_seen     (cap_arm_seen),
    .trig_addr    (trig_addr),
    .first_addr   (first_addr),
    .ram_we       (ram_we),
    .ram_waddr    (ram_waddr),
    .ram_wdata    (ram_wdata)
  );

  // Trace RAM in two halves of 72 bits, each with its own word code. One 144-bit code put
  // 17 blocks and a 153-bit correction on a single read path, which did not close at full size.
  // The upper half takes the next memory number after MEM_TR_RAM.
  mem_stat_t [1:0] half_stat;

  for (genvar h = 0; h < 2; h++) begin : g_half
    /* verilator lint_off PINCONNECTEMPTY */
    tm_sram_1c #(
      .DEPTH  (DEPTH),
      .WIDTH  (72),
      .CODE   (1'b0),
      .MEM_ID (MEM_TR_RAM + 8'(h))
    ) u_ram (
      .clk         (clk),
      .rst_n       (rst_n),
      .we          (ram_we),
      .waddr       (ram_waddr),
      .wdata       (ram_wdata[72 * h +: 72]),
      .re          (fetch),
      .raddr       (read_addr),
      .rdata       (ram_rdata[72 * h +: 72]),
      .rvalid      (),
      .rerr_single (),
      .rerr_double (),
      .mem_ctl     (mem_ctl),
      .mem_stat    (half_stat[h])
    );
    /* verilator lint_on PINCONNECTEMPTY */
  end

  assign mem_stat = half_stat[0] | half_stat[1];

  // registers and read back
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rb_rsp       <= '0;
      group_sel    <= '0;
      group_hot    <= 8'h01;
      value_enable <= 1'b0;
      event_enable <= 1'b0;
      change_only  <= 1'b0;
      pre_depth    <= PRE_RESET;
      value        <= '0;
      mask         <= '0;
      event_mask   <= '0;
      arm_toggle   <= 1'b0;
      force_toggle <= 1'b0;
      arm_force    <= 1'b0;
      armed        <= 1'b0;
      read_addr    <= '0;
      fetch        <= 1'b0;
      fetch_stage  <= '0;
      hold         <= '0;
      data_wait    <= 1'b0;
      data_index   <= '0;
    end else begin
      rb_rsp <= '0;
      fetch  <= 1'b0;

      // the gate closes once the engine has taken the arm and finished
      if (armed && cap_arm_seen == arm_toggle && phase == 2'd3)
        armed <= 1'b0;

      // trace RAM words reach hold two cycles after the fetch
      if (fetch)
        fetch_stage <= 2'd1;
      else if (fetch_stage == 2'd1)
        fetch_stage <= 2'd2;
      else if (fetch_stage == 2'd2) begin
        fetch_stage <= 2'd0;
        hold        <= ram_rdata;
      end

      if (data_wait && !fetch && fetch_stage == 2'd0) begin
        data_wait  <= 1'b0;
        rb_rsp.ack <= 1'b1;
        case (data_index)
          3'd0:    rb_rsp.rdata <= hold[31:0];
          3'd1:    rb_rsp.rdata <= hold[63:32];
          3'd2:    rb_rsp.rdata <= hold[95:64];
          3'd3:    rb_rsp.rdata <= hold[127:96];
          default: rb_rsp.rdata <= 32'(hold[143:128]);
        endcase
        // the last data register moves on to the next word
        if (data_index == 3'd4) begin
          read_addr <= read_addr + 1'b1;
          fetch     <= 1'b1;
        end
      end

      if (rb_req.valid) begin
        if (!rb_req.we && word >= A_DATA && word <= A_DATA + 10'd4) begin
          data_wait  <= 1'b1;
          data_index <= 3'(word - A_DATA);
        end else begin
          rb_rsp.ack <= 1'b1;
          if (rb_req.we) begin
            case (word)
              A_CTRL: begin
                group_sel    <= rb_req.wdata[6:4];
                group_hot    <= 8'(1) << rb_req.wdata[6:4];
                value_enable <= rb_req.wdata[8];
                event_enable <= rb_req.wdata[9];
                change_only  <= rb_req.wdata[12];
                // stop wins over arm in one write, so the engine never misses a toggle
                if (rb_req.wdata[0] && !rb_req.wdata[1]) begin
                  arm_toggle <= ~arm_toggle;
                  arm_force  <= rb_req.wdata[2];
                  armed      <= 1'b1;
                end
                if (rb_req.wdata[1])
                  armed <= 1'b0;
                if (rb_req.wdata[2])
                  force_toggle <= ~force_toggle;
              end
              A_PRETRIG: pre_depth <= rb_req.wdata[ADDR_W-1:0];
              A_READ_ADDR: begin
                read_addr <= rb_req.wdata[ADDR_W-1:0];
                fetch     <= 1'b1;
              end
              default: begin
                for (int k = 0; k < 4; k++) begin
                  if (word == A_VALUE + 10'(k)) value[k] <= rb_req.wdata;
                  if (word == A_MASK + 10'(k))  mask[k]  <= rb_req.wdata;
                end
                for (int k = 0; k < 2; k++)
                  if (word == A_EVENT_MASK + 10'(k)) event_mask[k] <= rb_req.wdata;
              end
            endcase
          end else begin
            case (word)
              A_CTRL:      rb_rsp.rdata <= 32'({change_only, 2'b00, event_enable, value_enable, 1'b0, group_sel, 4'h0});
              A_STATUS:    rb_rsp.rdata <= {5'h0, trig_addr, 13'h0, armed, phase};
              A_PRETRIG:   rb_rsp.rdata <= 32'(pre_depth);
              A_READ_ADDR: rb_rsp.rdata <= 32'(read_addr);
              A_FIRST:     rb_rsp.rdata <= 32'(first_addr);
              default: begin
                for (int k = 0; k < 4; k++) begin
                  if (word == A_VALUE + 10'(k)) rb_rsp.rdata <= value[k];
                  if (word == A_MASK + 10'(k))  rb_rsp.rdata <= mask[k];
                end
                for (int k = 0; k < 2; k++)
                  if (word == A_EVENT_MASK + 10'(k)) rb_rsp.rdata <= event_mask[k];
              end
            endcase
          end
        end
      end
    end
  end

endmodule
