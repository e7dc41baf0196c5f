// SDRAM controller core side: requester ports, arbitration, write-data check and read return.
// Each requester has a one-request holding register, and one request at a time is picked into
// the command FIFO, only while fewer than AHEAD_LIMIT granted beats wait to be performed. While
// any requester flags an idle-queue request as urgent, only the urgent holding register with the
// largest wait may be picked, and otherwise a round robin over all four picks. A write's data
// beats follow it into the write-data FIFO before another write is picked, and the channel state
// machine here runs the core half of the reset handshake.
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
  input  logic     [1:0]              wr_urgent,
  input  logic     [1:0][AGE_W-1:0]   wr_wait,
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
  input  logic     [1:0]              rd_urgent,
  input  logic     [1:0][AGE_W-1:0]   rd_wait,
  output logic     [1:0]              rd_taken,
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
  output logic                        ecc_double,
  output logic                        poison_overflow,
  output logic [$clog2(POISON_ENTRIES):0] poison_used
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
  logic [3:0] rotate;
  logic [1:0] last;

  logic ahead_ok;

  assign request = {rslot_valid, wslot_valid & {2{owed == '0}}} & {4{ch_up && cmd_ready && ahead_ok}};

  always_comb begin
    rotate = '0;
    for (int k = 1; k <= 4; k++) begin
      if (rotate == '0 && request[(int'(last) + k) % 4])
        rotate[(int'(last) + k) % 4] = 1'b1;
    end
  end

  // The urgent flags and the order of the waits are registered, so the comparators stay off
  // the grant path. The arbitration therefore sees both one cycle late, which only delays a
  // service-order hint.
  logic [3:0]            flagged;
  logic [15:0]           older;   // bit 4 * i + j: wait i larger than wait j
  logic [4*AGE_W-1:0]    age;
  logic [3:0]            urgent;
  logic [3:0]            first;

  assign age = {rd_wait, wr_wait};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flagged <= '0;
      older   <= '0;
    end else begin
      flagged <= {rd_urgent, wr_urgent};
      for (int i = 0; i < 4; i++)
        for (int j = 0; j < 4; j++)
          older[4 * i + j] <= (i != j) && (age[AGE_W * i +: AGE_W] > age[AGE_W * j +: AGE_W]);
    end
  end

  // the urgent holding register with the largest wait, equal waits in round-robin order
  assign urgent = {rslot_valid, wslot_valid} & flagged;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      first[i] = urgent[i];
      for (int j = 0; j < 4; j++) begin
        if (j != i && urgent[j] && !older[4 * i + j]
            && (older[4 * j + i] || ((j - int'(last) + 3) % 4 < (i - int'(last) + 3) % 4)))
          first[i] = 1'b0;
      end
    end
  end

  // Nothing else is granted while the first urgent one is held back by its write data, the
  // beat limit or the command FIFO, because a burst granted then would be ahead of it.
  assign grant    = (urgent != '0) ? (request & first) : rotate;
  assign rd_taken = grant[3:2];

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
  logic [BEAT_ADDR_W-1:0] stage_addr;
  logic [BEAT_ADDR_W-1:0] data_addr;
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
      stage_addr  <= '0;
      data_addr   <= '0;
    end else if (!up_next) begin
      owed        <= '0;
      stage_valid <= 1'b0;
    end else begin
      if (wr_granted) begin
        owed      <= cmd.beats;
        owner     <= grant[1];
        data_addr <= {cmd.row, cmd.bank, cmd.col};
      end else if (wd_take) begin
        owed           <= owed - 1'b1;
        data_addr[5:0] <= data_addr[5:0] + 1'b1;
      end
      stage_valid <= wd_take;
      if (wd_take) begin
        stage_data <= wd_data[owner];
        stage_mask <= wd_mask[owner];
        stage_addr <= data_addr;
      end
    end
  end

  // Beats granted and not yet performed: read beats until they are back, and write beats
  // until the SDRAM side has taken them from the write-data FIFO. The flag is registered
  // and cleared after every grant, so the next grant sees the sum that includes this one.
  logic [AHEAD_W-1:0] reads_ahead;
  logic [AHEAD_W-1:0] ahead;

  assign ahead = reads_ahead + AHEAD_W'(owed) + AHEAD_W'(stage_valid) + AHEAD_W'(wd_level);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reads_ahead <= '0;
      ahead_ok    <= 1'b0;
    end else if (!up_next) begin
      reads_ahead <= '0;
      ahead_ok    <= 1'b0;
    end else begin
      reads_ahead <= reads_ahead + (rd_granted ? AHEAD_W'(cmd.beats) : '0) - AHEAD_W'(rb_valid);
      ahead_ok    <= !cmd_push && (ahead < AHEAD_W'(AHEAD_LIMIT));
    end
  end

  // write check, one code per 64-bit half
  logic [127:0] fixed;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0]  fixed_ecc;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0]   fix_single;
  logic [1:0]   fix_double;
  logic [1:0]   half_written;
  logic [1:0]   half_whole;

  for (genvar h = 0; h < 2; h++) begin : g_check
    tm_secded_fix #(.W(64)) u_check (
      .data            (stage_data.data[64 * h +: 64]),
      .check           (stage_data.ecc[8 * h +: 8]),
      .corrected       (fixed[64 * h +: 64]),
      .corrected_check (fixed_ecc[8 * h +: 8]),
      .single          (fix_single[h]),
      .double          (fix_double[h])
    );

    assign half_written[h] = |stage_mask[8 * h +: 8];
    assign half_whole[h]   = &stage_mask[8 * h +: 8];
  end

  assign wd_push    = stage_valid;
  assign wd.data    = fixed;
  assign wd.mask    = stage_mask;
  assign ecc_single = stage_valid && (fix_single != '0) && (fix_double == '0);
  assign ecc_double = stage_valid && (fix_double != '0);

  // A half written with an uncorrectable error is marked in the poison table and read back
  // with poisoned check bits. Only the halves that the beat writes are marked, because the
  // SDRAM keeps the old bytes of a half whose byte enables are all clear.
  logic [1:0] read_poison;

  tm_sdram_poison u_poison (
    .clk         (clk),
    .rst_n       (rst_n),
    .write       (wd_push),
    .write_addr  (stage_addr),
    .write_bad   (fix_double & half_written),
    .write_whole (half_whole),
    .read_addr   (rbeat.addr),
    .read_poison (read_poison),
    .overflow    (poison_overflow),
    .used        (poison_used)
  );

  // Read beats and completions are taken as they arrive. They are passed on only while the
  // channel is up, so nothing that was in flight at a reset comes out afterwards. A read
  // beat is held one cycle while the poison table looks up its address.
  logic         return_valid;
  logic         return_side;
  logic [3:0]   return_id;
  logic         return_last;
  logic [127:0] return_data;
  logic [15:0]  rr_ecc;

  assign rb_pop = rb_valid;
  assign dn_pop = dn_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_valid <= 1'b0;
      return_side  <= 1'b0;
      return_id    <= '0;
      return_last  <= 1'b0;
      return_data  <= '0;
    end else begin
      return_valid <= rb_valid && up_next;
      if (rb_valid) begin
        return_side <= rbeat.side;
        return_id   <= rbeat.id;
        return_last <= rbeat.last;
        return_data <= rbeat.data;
      end
    end
  end

  tm_beat_ecc_enc u_regen (
    .data (return_data),
    .ecc  (rr_ecc)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rr_valid <= '0;
      rr_data  <= '0;
      rr_id    <= '0;
      rr_last  <= 1'b0;
      wc_valid <= '0;
      wc_id    <= '0;
    end else begin
      rr_valid <= {2{return_valid && up_next}} & (return_side ? 2'b10 : 2'b01);
      wc_valid <= {2{dn_valid && up_next}} & (dn.side ? 2'b10 : 2'b01);
      if (return_valid) begin
        rr_data.data <= return_data;
        rr_data.ecc  <= rr_ecc ^ {6'd0, {2{read_poison[1]}}, 6'd0, {2{read_poison[0]}}};
        rr_id   <= return_id;
        rr_last <= return_last;
      end
      if (dn_valid)
        wc_id <= dn.id;
    end
  end

  // read hold: request, acknowledge and release, so a quick clear and set of the register
  // bit can never show a stale acknowledge as rd_held
  typedef enum logic [1:0] {H_IDLE, H_REQ, H_HELD, H_RELEASE} hold_t;

  hold_t hold;

  // hold_req crosses into clk_sdram, so it is a flop of its own and high exactly in H_REQ and
  // H_HELD. A decode of the state would glitch on the H_REQ to H_HELD step.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold     <= H_IDLE;
      hold_req <= 1'b0;
      rd_held  <= 1'b0;
    end else begin
      unique case (hold)
        H_IDLE:    if (hold_reads && !hold_ack) hold <= H_REQ;
        H_REQ:     if (!hold_reads) hold <= H_RELEASE;
                   else if (hold_ack) hold <= H_HELD;
        H_HELD:    if (!hold_reads) hold <= H_RELEASE;
        H_RELEASE: if (!hold_ack) hold <= H_IDLE;
        default:   hold <= H_IDLE;
      endcase
      hold_req <= hold_reads && (hold_req || ((hold == H_IDLE) && !hold_ack));
      rd_held  <= (hold == H_HELD) && hold_reads;
    end
  end

endmodule
