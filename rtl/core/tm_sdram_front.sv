// SDRAM controller core side: requester ports, arbitration, write-data check and read return.
// Each requester has a one-request holding register, and a round robin over the four picks
// one request at a time into the command FIFO. A write's data beats follow it into the
// write-data FIFO before another write is picked, which keeps both FIFOs in one order.
// The channel state machine here runs the core half of the reset handshake.
module tm_sdram_front
  import tm_pkg::*;
  import tm_sdram_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        board_rst_n,

  // writes from the packers
  input  logic     [1:0]              wr_valid,
  output logic     [1:0]              wr_ready,
  input  sd_req_t  [1:0]              wr_req,
  input  logic     [1:0]              wd_valid,
  output logic     [1:0]              wd_ready,
  input  word144_t [1:0]              wd_data,
  input  logic     [1:0][15:0]        wd_mask,
  output logic     [1:0]              wc_valid,
  output logic     [REQ_ID_W-1:0]     wc_id,

  // reads from the reassemblers
  input  logic     [1:0]              rd_valid,
  output logic     [1:0]              rd_ready,
  input  sd_req_t  [1:0]              rd_req,
  output logic     [1:0]              rr_valid,
  output word144_t                    rr_data,
  output logic     [REQ_ID_W-1:0]     rr_id,
  output logic                        rr_last,

  // core sides of the crossing FIFOs
  output logic                        cmd_push,
  input  logic                        cmd_ready,
  output sd_cmd_t                     cmd,
  output logic                        wd_push,
  input  logic [$clog2(WD_DEPTH):0]   wd_level,
  output sd_wbeat_t                   wd,
  input  logic                        rb_valid,
  output logic                        rb_pop,
  input  sd_rbeat_t                   rbeat,
  input  logic                        dn_valid,
  output logic                        dn_pop,
  input  sd_done_t                    dn,

  // channel reset handshake
  input  logic                        soft_reset,
  output logic                        down_req,
  input  logic                        sd_down,
  input  logic                        sd_up,
  output logic                        fifo_flush,
  input  logic                        fifo_in_reset,
  output logic                        ch_up,
  output logic                        ev_reinit,

  // read hold for a capture phase step
  input  logic                        hold_reads,
  output logic                        hold_req,
  input  logic                        hold_ack,
  output logic                        rd_held,

  // statistics strobes
  output logic                        wr_granted,
  output logic                        rd_granted,
  output logic                        ecc_single,
  output logic                        ecc_double
);

  // channel state
  typedef enum logic [2:0] {C_DOWN, C_FLUSH, C_RELEASE, C_INIT, C_UP} chan_t;

  chan_t chan;
  chan_t chan_next;
  logic  up_next;

  always_comb begin
    chan_next = chan;
    unique case (chan)
      C_DOWN:
        if (sd_down && !sd_up)
          chan_next = C_FLUSH;
      C_FLUSH:
        if (fifo_in_reset && !soft_reset)
          chan_next = C_RELEASE;
      C_RELEASE:
        if (!fifo_in_reset)
          chan_next = C_INIT;
      C_INIT:
        if (sd_up && !sd_down && soft_reset)
          chan_next = C_DOWN;
        else if (sd_up && !sd_down)
          chan_next = C_UP;
      C_UP:
        if (soft_reset || !sd_up)
          chan_next = C_DOWN;
      default:
        chan_next = C_DOWN;
    endcase
  end

  assign up_next = (chan_next == C_UP);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chan      <= C_DOWN;
      down_req  <= 1'b1;
      ch_up     <= 1'b0;
      ev_reinit <= 1'b0;
    end else begin
      chan      <= chan_next;
      down_req  <= (chan_next == C_DOWN) || (chan_next == C_FLUSH) || (chan_next == C_RELEASE);
      ch_up     <= up_next;
      ev_reinit <= up_next && (chan == C_INIT);
    end
  end

  // The flush flop drives the reset of this side of the crossing FIFOs. It takes only the
  // board reset: a core reset alone must not move the pointers while the SDRAM side still
  // reads them, so it goes through the handshake like a soft reset.
  always_ff @(posedge clk or negedge board_rst_n) begin
    if (!board_rst_n)
      fifo_flush <= 1'b1;
    else if (chan_next == C_FLUSH)
      fifo_flush <= 1'b1;
    else if (chan_next == C_RELEASE)
      fifo_flush <= 1'b0;
  end

  // request holding registers
  logic    [1:0] wslot_valid;
  logic    [1:0] rslot_valid;
  sd_req_t [1:0] wslot;
  sd_req_t [1:0] rslot;

  assign wr_ready = {2{ch_up}} & ~wslot_valid;
  assign rd_ready = {2{ch_up}} & ~rslot_valid;

  // round robin over {read 1, read 0, write 1, write 0}
  logic [5:0] owed;
  logic       owner;
  logic [3:0] request;
  logic [3:0] grant;
  logic [1:0] last;

  assign request = {rslot_valid, wslot_valid & {2{owed == '0}}} & {4{ch_up && cmd_ready}};

  always_comb begin
    grant = '0;
    for (int k = 1; k <= 4; k++) begin
      if (grant == '0 && request[(int'(last) + k) % 4])
        grant[(int'(last) + k) % 4] = 1'b1;
    end
  end

  assign wr_granted = |grant[1:0];
  assign rd_granted = |grant[3:2];
  assign cmd_push   = |grant;

  always_comb begin
    sd_req_t picked;
    unique case (1'b1)
      grant[1]: picked = wslot[1];
      grant[2]: picked = rslot[0];
      grant[3]: picked = rslot[1];
      default:  picked = wslot[0];
    endcase
    cmd.write = |grant[1:0];
    cmd.side  = grant[1] || grant[3];
    cmd.id    = picked.id;
    cmd.beats = picked.beats;
    cmd.row   = picked.addr[21:10];
    cmd.bank  = picked.addr[9:8];
    cmd.col   = picked.addr[7:2];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wslot_valid <= '0;
      rslot_valid <= '0;
      wslot       <= '0;
      rslot       <= '0;
      last        <= 2'd3;
    end else if (!up_next) begin
      wslot_valid <= '0;
      rslot_valid <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (wr_valid[s] && wr_ready[s]) begin
          wslot[s]       <= wr_req[s];
          wslot_valid[s] <= 1'b1;
        end else if (grant[s]) begin
          wslot_valid[s] <= 1'b0;
        end
        if (rd_valid[s] && rd_ready[s]) begin
          rslot[s]       <= rd_req[s];
          rslot_valid[s] <= 1'b1;
        end else if (grant[2 + s]) begin
          rslot_valid[s] <= 1'b0;
        end
      end
      if (cmd_push)
        last <= (grant[1] ? 2'd1 : 2'd0) | (grant[2] ? 2'd2 : 2'd0) | (grant[3] ? 2'd3 : 2'd0);
    end
  end

  // write data: one beat staged ahead of the check, so the FIFO keeps one entry spare
  logic     stage_valid;
  word144_t stage_data;
  logic [15:0] stage_mask;
  logic     room;
  logic     wd_take;

  assign room     = (wd_level <= ($clog2(WD_DEPTH) + 1)'(WD_DEPTH - 2));
  assign wd_ready = {2{ch_up && (owed != '0) && room}} & (owner ? 2'b10 : 2'b01);
  assign wd_take  = |(wd_valid & wd_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owed        <= '0;
      owner       <= 1'b0;
      stage_valid <= 1'b0;
      stage_data  <= '0;
      stage_mask  <= '0;
    end else if (!up_next) begin
      owed        <= '0;
      stage_valid <= 1'b0;
    end else begin
      if (wr_granted) begin
        owed  <= cmd.beats;
        owner <= grant[1];
      end else if (wd_take) begin
        owed <= owed - 1'b1;
      end
      stage_valid <= wd_take;
      if (wd_take) begin
        stage_data <= wd_data[owner];
        stage_mask <= wd_mask[owner];
      end
    end
  end

  logic [127:0] fixed;
  logic         fix_single;
  logic         fix_double;

  tm_beat_ecc_dec u_check (
    .data      (stage_data.data),
    .ecc       (stage_data.ecc),
    .corrected (fixed),
    .single    (fix_single),
    .double    (fix_double)
  );

  assign wd_push    = stage_valid;
  assign wd.data    = fixed;
  assign wd.mask    = stage_mask;
  assign ecc_single = stage_valid && fix_single;
  assign ecc_double = stage_valid && fix_double;

  // Read beats and completions are taken as they arrive. They are passed on only while the
  // channel is up, so nothing that was in flight at a reset comes out afterwards.
  logic [15:0] rr_ecc;

  tm_beat_ecc_enc u_regen (
    .data (rbeat.data),
    .ecc  (rr_ecc)
  );

  assign rb_pop = rb_valid;
  assign dn_pop = dn_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rr_valid <= '0;
      rr_data  <= '0;
      rr_id    <= '0;
      rr_last  <= 1'b0;
      wc_valid <= '0;
      wc_id    <= '0;
    end else begin
      rr_valid <= {2{rb_valid && up_next}} & (rbeat.side ? 2'b10 : 2'b01);
      wc_valid <= {2{dn_valid && up_next}} & (dn.side ? 2'b10 : 2'b01);
      if (rb_valid) begin
        rr_data.data <= rbeat.data;
        rr_data.ecc  <= rr_ecc;
        rr_id   <= rbeat.id;
        rr_last <= rbeat.last;
      end
      if (dn_valid)
        wc_id <= dn.id;
    end
  end

  // read hold: request, acknowledge and release, so a quick clear and set of the register
  // bit can never show a stale acknowledge as rd_held
  typedef enum logic [1:0] {H_IDLE, H_REQ, H_HELD, H_RELEASE} hold_t;

  hold_t hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold    <= H_IDLE;
      rd_held <= 1'b0;
    end else begin
      unique case (hold)
        H_IDLE:    if (hold_reads && !hold_ack) hold <= H_REQ;
        H_REQ:     if (!hold_reads) hold <= H_RELEASE;
                   else if (hold_ack) hold <= H_HELD;
        H_HELD:    if (!hold_reads) hold <= H_RELEASE;
        H_RELEASE: if (!hold_ack) hold <= H_IDLE;
        default:   hold <= H_IDLE;
      endcase
      rd_held <= (hold == H_HELD) && hold_reads;
    end
  end

  assign hold_req = (hold == H_REQ) || (hold == H_HELD);

endmodule
