// SDRAM command engine, clk_sdram domain.
// Requests are served in arrival order from a current register (C) with one request of
// look-ahead (N). While C moves its beats with one READ or WRITE per beat, the free command
// slots between them precharge and activate N's bank, so a change of bank costs no data
// cycles. The engine also runs initialisation, refresh and the orderly stop that a channel
// reset needs: no new column command, then precharge all, then NOP.
module tm_sdram_engine
  import tm_sdram_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pin_rst_n,       // synchronous copy of the board reset, pin registers only

  // requests from the crossing FIFOs
  input  logic [$clog2(CMD_DEPTH):0] cmd_level,
  output logic        cmd_pop,
  input  sd_cmd_t     cmd,
  input  logic [$clog2(WD_DEPTH):0] wd_level,
  output logic        wd_pop,
  input  sd_wbeat_t   wd,
  output logic        done_push,
  output sd_done_t    done,
  input  logic [$clog2(CMP_DEPTH):0] done_level,

  // read path
  output logic        rd_issue,
  output logic        rd_issue_side,
  output logic [3:0]  rd_issue_id,
  output logic        rd_issue_last,
  output logic [BEAT_ADDR_W-1:0] rd_issue_addr,
  input  logic        rd_room,
  input  logic        rd_idle,

  // channel control
  input  logic        down_req,
  output logic        down_ack,
  output logic        up,
  output logic        fifo_flush,
  input  logic        fifo_in_reset,
  input  logic        hold_req,
  output logic        hold_ack,
  input  logic [11:0] ref_interval,
  output logic        ref_overrun,

  // statistics
  output logic        busy,
  output logic        col_issued,

  // SDRAM pins, straight from flops
  output logic        sd_cke,
  output logic        sd_cs_n,
  output logic        sd_ras_n,
  output logic        sd_cas_n,
  output logic        sd_we_n,
  output logic [1:0]  sd_ba,
  output logic [11:0] sd_a,
  output logic [3:0]  sd_dqm,
  output logic [31:0] sd_dq_out,
  output logic        sd_dq_oe
);

  logic        st_down;
  logic        st_pwrup;
  logic        st_init_pre;
  logic        st_init_ref;
  logic        st_init_mrs;
  logic        st_run;
  logic        st_ref_pre;
  logic        st_ref;
  logic        st_drain;
  logic        cold;
  logic        initialised;
  logic [14:0] count;

  // current and next request
  sd_cmd_t c;
  sd_cmd_t n;
  logic    c_valid;
  logic    c_started;
  logic    c_last;
  logic    n_valid;

  // Bank status of C and N, registered from the bank machines. A flag is one cycle old, so
  // after anything that changes it (a new request, ACTIVE or PRECHARGE) the settle bit
  // blocks the commands that depend on it for one cycle.
  logic    c_hit;
  logic    c_conf;
  logic    n_hit;
  logic    n_conf;
  logic    n_same;
  logic    c_settle;
  logic    n_settle;
  logic    c_hit_next;
  logic    c_conf_next;
  logic    c_settle_next;
  logic    n_same_next;
  logic    n_settle_next;
  logic    c_step;

  // what C and N may do as far as their banks and the channel state go, one cycle ahead
  logic    c_ready;
  logic    c_pre_ready;
  logic    c_act_ready;
  logic    n_ready;

  // bus and bank-to-bank spacing, column commands counted from their registered copy
  logic [3:0] rd_wait;
  logic [3:0] wr_wait;
  logic [3:0] rrd_wait;
  logic       col_q;
  logic       col_q_write;
  logic [1:0] col_q_bank;
  logic       rd_ok;
  logic       wr_ok;

  // FIFO levels, registered so that no FIFO pointer logic sits in front of a command choice
  logic       cmd_has;
  logic       wd_has;
  logic       done_room;

  // refresh
  logic [11:0] interval;
  logic [11:0] ref_timer;
  logic [3:0]  pending;
  logic        owed;
  logic        ref_tick;

  // write beat in flight on the pins
  logic        wr_active;
  logic [1:0]  wr_word;
  logic [3:0][31:0] wd_words;
  logic [3:0][3:0]  wd_masks;

  assign wd_words = wd.data;
  assign wd_masks = wd.mask;

  // bank machines
  logic [3:0]        b_act;
  logic [3:0]        b_pre;
  logic [3:0]        b_rd_q;
  logic [3:0]        b_wr_q;
  logic [3:0]        b_open;
  logic [3:0][11:0]  b_row;
  logic [3:0]        b_act_ok;
  logic [3:0]        b_rw_ok;
  logic [3:0]        b_rw_due;
  logic [3:0]        b_pre_ok;
  logic [11:0]       act_row;

  // command choice
  logic run;
  logic ref_urgent;
  logic ref_now;
  logic col_go;
  logic c_pre_go;
  logic c_act_go;
  logic n_prep;
  logic n_pre_go;
  logic n_act_go;
  logic c_pre_want;
  logic c_act_want;
  logic n_pre_want;
  logic n_act_want;
  logic [3:0] c_oh;
  logic [3:0] n_oh;
  logic rrd_ok;
  logic [3:0] pending_next;
  logic pre_all_go;
  logic ref_go;
  logic mrs_go;
  logic all_cmd;
  logic c_load;
  logic n_load;
  logic drain_quiet;
  logic all_pre_ok;
  logic all_act_ok;
  logic any_open;
  logic nop_q;
  logic c_bus_ok;
  logic any_col;
  logic any_pre;
  logic any_act;

  logic [3:0]  nx_cmd;
  logic [1:0]  nx_ba;
  logic [11:0] nx_a;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    tm_sdram_bank u_bank (
      .clk     (clk),
      .rst_n   (rst_n),
      .act     (b_act[b]),
      .pre     (b_pre[b]),
      .refresh (ref_go),
      .mrs     (mrs_go),
      .rd_q    (b_rd_q[b]),
      .wr_q    (b_wr_q[b]),
      .act_row (act_row),
      .open    (b_open[b]),
      .row     (b_row[b]),
      .act_ok  (b_act_ok[b]),
      .rw_ok   (b_rw_ok[b]),
      .rw_due  (b_rw_due[b]),
      .pre_ok  (b_pre_ok[b])
    );
  end

  // All-bank commands look at bank flags registered one cycle earlier. That is exact after a
  // cycle without a command (nop_q), because then the counters have only counted down.
  // drain_quiet is a cycle late as well, and a column command in the cycle it misses clears
  // nop_q, which holds the drain until drain_quiet has seen the command.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      all_pre_ok  <= 1'b1;
      all_act_ok  <= 1'b1;
      any_open    <= 1'b0;
      nop_q       <= 1'b1;
      drain_quiet <= 1'b1;
    end else begin
      all_pre_ok  <= &b_pre_ok;
      all_act_ok  <= &b_act_ok;
      any_open    <= |b_open;
      nop_q       <= !(col_go || any_pre || any_act || ref_go || mrs_go);
      drain_quiet <= rd_idle && !wr_active;
    end
  end

  // Refresh goes ahead when the engine is idle, or at the end of a request once REF_URGENT
  // refreshes are owed. One short of the limit it takes the next beat boundary, and C picks
  // up again afterwards from its own bank state. The choice is registered, and a cycle late
  // is harmless because the refresh states close the banks by their own timers.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      ref_now <= 1'b0;
    else
      ref_now <= owed &&
                 ((!c_valid && !n_valid && !cmd_has) ||
                  (ref_urgent && (!c_valid || !c_started)) ||
                  (pending >= 4'(REF_LIMIT - 1)));
  end
  assign run         = st_run && !down_req;

  // Commands for C first. N's bank is prepared only in cycles where C is open and waits for
  // the data bus, so the two never compete for a command slot. Every input here is a flop,
  // and the banks are selected by one-hot copies of the bank numbers. The request and
  // channel terms come from the ready flags a cycle ahead, so only the bus, FIFO and bank
  // flags are decided in the cycle of the command.
  always_comb begin
    if (c.write)
      col_go = c_ready && wr_ok && wd_has && (!c_last || done_room);
    else
      col_go = c_ready && rd_ok && rd_room && (c_started || !hold_req);

    c_pre_want = c_pre_ready && c_valid && !c_settle;
    c_act_want = c_act_ready && c_valid && !c_settle && rrd_ok;
    c_pre_go   = c_pre_want && |(c_oh & b_pre_ok);
    c_act_go   = c_act_want && |(c_oh & b_act_ok);

    n_prep     = n_ready && c_valid && !n_settle && (c.write ? !wr_ok : !rd_ok);
    n_pre_want = n_prep && n_conf;
    n_act_want = n_prep && !n_hit && !n_conf && rrd_ok;
    n_pre_go   = n_pre_want && |(n_oh & b_pre_ok);
    n_act_go   = n_act_want && |(n_oh & b_act_ok);
  end

  // all-bank commands
  assign pre_all_go = nop_q && all_pre_ok &&
                      (st_init_pre || (st_ref_pre && any_open) || (st_drain && drain_quiet && any_open));
  assign ref_go     = nop_q && all_act_ok && !any_open &&
                      (st_init_ref || st_ref || (st_down && initialised && owed));
  assign mrs_go     = nop_q && all_act_ok && st_init_mrs;
  assign all_cmd    = pre_all_go || ref_go || mrs_go;

  // request registers
  // C is loaded in the cycle after its last column command, which still leaves the next
  // one free to go at the bus spacing
  assign c_load  = run && !ref_urgent && n_valid && !c_valid;
  assign n_load  = run && cmd_has && (!n_valid || c_load);
  assign cmd_pop = n_load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c         <= '0;
      n         <= '0;
      c_oh      <= 4'b0001;
      n_oh      <= 4'b0001;
      c_valid   <= 1'b0;
      c_started <= 1'b0;
      c_last    <= 1'b0;
      n_valid   <= 1'b0;
    end else begin
      if (c_load) begin
        c         <= n;
        c_oh      <= n_oh;
        c_valid   <= 1'b1;
        c_started <= 1'b0;
        c_last    <= (n.beats == 6'd1);
      end else if (col_go) begin
        c.col     <= c.col + 1'b1;
        c.beats   <= c.beats - 1'b1;
        c_started <= 1'b1;
        c_last    <= (c.beats == 6'd2);
        c_valid   <= !c_last;
      end

      if (n_load) begin
        n       <= cmd;
        n_oh    <= 4'b0001 << cmd.bank;
        n_valid <= 1'b1;
      end else if (c_load) begin
        n_valid <= 1'b0;
      end

      // requests not yet finished are dropped when the channel stops
      if (st_drain) begin
        c_valid <= 1'b0;
        n_valid <= 1'b0;
      end
    end
  end

  // C's row against every bank's row, registered
  // The compare takes C's next row (N's row when N moves up) and each bank's present row.
  // The only row change that can reach C's own bank is C's own ACTIVE, which opens C's row,
  // so in the cycle after it (c_act_q) C is taken as a hit whatever the late compare says.
  logic [3:0] row_match;
  logic [3:0] c_row_match;
  logic [3:0] n_row_match;
  logic       c_act_q;

  for (genvar b = 0; b < 4; b++) begin : g_match
    assign c_row_match[b] = (b_row[b] == c.row);
    assign n_row_match[b] = (b_row[b] == n.row);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_match <= '0;
      c_act_q   <= 1'b0;
    end else begin
      row_match <= c_load ? n_row_match : c_row_match;
      c_act_q   <= c_act_go;
    end
  end

  assign c_hit_next    = c_act_q || |(c_oh & b_open & row_match);
  assign c_conf_next   = !c_act_q && |(c_oh & b_open & ~row_match);
  assign c_settle_next = c_load || c_pre_go || c_act_go || all_cmd;
  assign n_same_next   = (n.bank == c.bank);
  assign n_settle_next = n_load || c_load || n_pre_go || n_act_go || all_cmd;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c_hit    <= 1'b0;
      c_conf   <= 1'b0;
      n_hit    <= 1'b0;
      n_conf   <= 1'b0;
      n_same   <= 1'b0;
      c_settle <= 1'b1;
      n_settle <= 1'b1;
    end else begin
      c_hit    <= c_hit_next;
      c_conf   <= c_conf_next;
      n_hit    <= |(n_oh & b_open & n_row_match);
      n_conf   <= |(n_oh & b_open & ~n_row_match);
      n_same   <= n_same_next;
      c_settle <= c_settle_next;
      n_settle <= n_settle_next;
    end
  end

  // Ready flags one cycle ahead
  // Each flag is its command's condition less the bus, FIFO and bank flags, built from the
  // next values of the registers it reads except for this cycle's command choice. The
  // settle bits cover the choice instead: whatever moves C or N (a new request, an ACTIVE
  // or PRECHARGE of its bank, an all-bank command) sets one, and it blocks the stale flag
  // in the next cycle. c_ready needs no settle bit, because after such a change C's row is
  // closed or still inside tRCD. It takes c_valid a cycle early, which is safe because the
  // bus flags block the two cycles after every column command. down_req is taken a cycle
  // early, so one more command can leave as the drain starts, and the drain waits for it
  // like any other.
  assign c_step = st_run && !down_req && !(ref_now && owed) && c_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c_ready     <= 1'b0;
      c_pre_ready <= 1'b0;
      c_act_ready <= 1'b0;
      n_ready     <= 1'b0;
    end else begin
      c_ready     <= c_step && c_hit_next && |(c_oh & b_rw_due);
      c_pre_ready <= c_step && c_conf_next;
      c_act_ready <= c_step && !c_hit_next && !c_conf_next;
      n_ready     <= st_run && !down_req && !(ref_now && owed) && (pending < 4'(REF_URGENT)) &&
                     c_hit_next && n_valid && !n_same_next;
    end
  end

  // bank machine strobes
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      b_act[b]  = ((c_act_want && c_oh[b]) || (n_act_want && n_oh[b])) && b_act_ok[b];
      b_pre[b]  = (((c_pre_want && c_oh[b]) || (n_pre_want && n_oh[b])) && b_pre_ok[b]) || pre_all_go;
      b_rd_q[b] = col_q && !col_q_write && (col_q_bank == 2'(b));
      b_wr_q[b] = col_q && col_q_write && (col_q_bank == 2'(b));
    end
    act_row = c_hit ? n.row : c.row;
  end

  // bus turnaround and ACTIVE spacing
  function automatic logic [3:0] count_down(input logic [3:0] now);
    return (now == '0) ? '0 : now - 1'b1;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      col_q       <= 1'b0;
      col_q_write <= 1'b0;
      col_q_bank  <= '0;
      rd_wait     <= '0;
      wr_wait     <= '0;
      rrd_wait    <= '0;
      rrd_ok      <= 1'b1;
      rd_ok       <= 1'b1;
      wr_ok       <= 1'b1;
      cmd_has     <= 1'b0;
      wd_has      <= 1'b0;
      done_room   <= 1'b0;
      done_push   <= 1'b0;
      done        <= '0;
    end else begin
      col_q <= col_go;
      if (col_go) begin
        col_q_write <= c.write;
        col_q_bank  <= c.bank;
      end

      if (col_q) begin
        rd_wait <= 4'((col_q_write ? WR_TO_RD : COL_TO_COL) - 2);
        wr_wait <= 4'((col_q_write ? COL_TO_COL : RD_TO_WR) - 2);
      end else begin
        rd_wait <= count_down(rd_wait);
        wr_wait <= count_down(wr_wait);
      end

      rrd_wait <= (c_act_go || n_act_go) ? 4'(T_RRD - 1) : count_down(rrd_wait);

      // the same spacing as flags, one cycle ahead: each load is at least 2
      rrd_ok <= !(c_act_go || n_act_go) && (rrd_wait <= 4'd1);
      rd_ok  <= !col_go && !col_q && (rd_wait <= 4'd1);
      wr_ok  <= !col_go && !col_q && (wr_wait <= 4'd1);

      cmd_has   <= cmd_pop ? (cmd_level > ($clog2(CMD_DEPTH) + 1)'(1)) : (cmd_level != '0);
      wd_has    <= wd_pop ? (wd_level > ($clog2(WD_DEPTH) + 1)'(1)) : (wd_level != '0);
      done_room <= done_level <= ($clog2(CMP_DEPTH) + 1)'(CMP_DEPTH - 3);

      // the completion leaves one cycle after the last WRITE command
      done_push <= col_go && c.write && c_last;
      if (col_go) begin
        done.side <= c.side;
        done.id   <= c.id;
      end
    end
  end


  // refresh timer and postponed refreshes
  assign pending_next = pending + 4'(ref_tick) - 4'(ref_go && owed);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      interval    <= REF_INTERVAL_RESET;
      ref_timer   <= REF_INTERVAL_RESET;
      ref_tick    <= 1'b0;
      pending     <= '0;
      owed        <= 1'b0;
      ref_urgent  <= 1'b0;
      ref_overrun <= 1'b0;
    end else begin
      if (ref_interval < REF_INTERVAL_MIN)
        interval <= REF_INTERVAL_MIN;
      else if (ref_interval > REF_INTERVAL_MAX)
        interval <= REF_INTERVAL_MAX;
      else
        interval <= ref_interval;

      // one tick per interval, registered
      if (!initialised || (ref_timer == '0))
        ref_timer <= interval - 1'b1;
      else
        ref_timer <= ref_timer - 1'b1;
      ref_tick <= initialised && (ref_timer == '0);

      pending    <= pending_next;
      owed       <= (pending_next != '0);
      ref_urgent <= (pending >= 4'(REF_URGENT));
      if (ref_tick && (pending == 4'(REF_LIMIT)))
        ref_overrun <= 1'b1;
    end
  end

  // Channel state, one flop per state. Each transition is a term of flops and of the
  // all-bank commands, so the state logic stays short.
  logic leave_down;
  logic pwrup_done;
  logic init_pre_done;
  logic init_ref_done;
  logic run_to_drain;
  logic run_to_ref;
  logic ref_pre_done;
  logic ref_done;
  logic drain_done;
  logic pwrup_end;

  assign leave_down    = st_down && !fifo_flush && !fifo_in_reset && !ref_go;
  assign pwrup_done    = st_pwrup && pwrup_end;
  assign init_pre_done = st_init_pre && pre_all_go;
  assign init_ref_done = st_init_ref && ref_go && (count == 15'd1);
  assign run_to_drain  = st_run && down_req;
  assign run_to_ref    = st_run && !down_req && ref_now && owed;
  assign ref_pre_done  = st_ref_pre && ((nop_q && !any_open) || pre_all_go);
  assign ref_done      = st_ref && ref_go && (pending == 4'd1) && !ref_tick;
  assign drain_done    = st_drain && drain_quiet && nop_q && !any_open && all_act_ok;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      st_down     <= 1'b1;
      st_pwrup    <= 1'b0;
      st_init_pre <= 1'b0;
      st_init_ref <= 1'b0;
      st_init_mrs <= 1'b0;
      st_run      <= 1'b0;
      st_ref_pre  <= 1'b0;
      st_ref      <= 1'b0;
      st_drain    <= 1'b0;
      cold        <= 1'b1;
      initialised <= 1'b0;
      count       <= '0;
      pwrup_end   <= 1'b0;
      fifo_flush  <= 1'b1;
      down_ack    <= 1'b0;
      up          <= 1'b0;
      hold_ack    <= 1'b0;
    end else begin
      st_down     <= (st_down && !leave_down) || drain_done;
      st_pwrup    <= (st_pwrup && !pwrup_done) || (leave_down && cold);
      st_init_pre <= (st_init_pre && !init_pre_done) || (leave_down && !cold) || pwrup_done;
      st_init_ref <= (st_init_ref && !init_ref_done) || init_pre_done;
      st_init_mrs <= (st_init_mrs && !mrs_go) || init_ref_done;
      st_run      <= (st_run && !run_to_drain && !run_to_ref) || mrs_go || ref_done;
      st_ref_pre  <= (st_ref_pre && !ref_pre_done) || run_to_ref;
      st_ref      <= (st_ref && !ref_done) || ref_pre_done;
      st_drain    <= (st_drain && !drain_done) || run_to_drain;

      if (st_pwrup)
        cold <= 1'b0;
      if (mrs_go)
        initialised <= 1'b1;

      if (leave_down)
        count <= '0;
      else if (st_pwrup)
        count <= count + 1'b1;
      else if (init_pre_done)
        count <= 15'(INIT_REFS);
      else if (ref_go && st_init_ref)
        count <= count - 1'b1;
      pwrup_end <= st_pwrup && (count == 15'(PWRUP_WAIT - 2));

      // this side of the crossing FIFOs is held in reset from the end of the drain until
      // the core side lets go of the request
      if (drain_done)
        fifo_flush <= 1'b1;
      else if (st_down && !down_req)
        fifo_flush <= 1'b0;

      down_ack <= st_down && fifo_flush && fifo_in_reset;
      up       <= (st_run && !down_req) || st_ref_pre || st_ref;
      hold_ack <= hold_req && rd_idle && !rd_issue && !(c_valid && !c.write && c_started);
    end
  end

  // write beat on the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_active <= 1'b0;
      wr_word   <= '0;
    end else if (col_go && c.write) begin
      wr_active <= 1'b1;
      wr_word   <= 2'd1;
    end else if (wr_active) begin
      wr_active <= (wr_word != 2'd3);
      wr_word   <= wr_word + 1'b1;
    end
  end

  assign wd_pop = wr_active && (wr_word == 2'd3);

  // read tags
  assign rd_issue      = col_go && !c.write;
  assign rd_issue_side = c.side;
  assign rd_issue_id   = c.id;
  assign rd_issue_last = c_last;
  assign rd_issue_addr = {c.row, c.bank, c.col};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      busy <= 1'b0;
    else
      busy <= c_valid || n_valid || cmd_has || wr_active || !rd_idle;
  end

  assign col_issued = col_q;

`ifndef SYNTHESIS
  // full command conditions
  always @(posedge clk or negedge rst_n) begin
    if (rst_n) begin
      assert (c_hit_next == (b_open[c.bank] && (b_row[c.bank] == c.row)))
        else $error("registered row compare differs from the bank's row");
      assert (!col_go || (st_run && c_valid && c_hit && !c_settle && |(c_oh & b_rw_ok)))
        else $error("column command without its bank ready");
      assert (!c_pre_go || (st_run && c_valid && c_conf && !c_settle))
        else $error("precharge for C out of turn");
      assert (!c_act_go || (st_run && c_valid && !c_hit && !c_conf && !c_settle))
        else $error("activate for C out of turn");
      assert (!(n_pre_go || n_act_go) ||
              (st_run && !ref_urgent && c_valid && c_hit && n_valid && !n_same && !n_settle))
        else $error("command for N out of turn");
    end
  end
`endif

  // Next command on the pins. Bank and address follow from which request owns the slot,
  // not from the command chosen, so they do not wait for the choice: C owns it unless C is
  // open and waits for the bus, and only a PRECHARGE of one bank needs A10 low.
  assign c_bus_ok = c.write ? wr_ok : rd_ok;
  assign any_col  = col_go;
  assign any_pre  = c_pre_go || n_pre_go || pre_all_go;
  assign any_act  = c_act_go || n_act_go;

  always_comb begin
    nx_cmd[3] = 1'b0;
    nx_cmd[2] = !(any_pre || any_act || ref_go || mrs_go);
    nx_cmd[1] = !(any_col || ref_go || mrs_go);
    nx_cmd[0] = !((any_col && c.write) || any_pre || mrs_go);

    if (!st_run) begin
      nx_ba = '0;
      nx_a  = st_init_mrs ? MODE_WORD : 12'h400;
    end else if (c_hit && !c_bus_ok) begin
      nx_ba = n.bank;
      nx_a  = n_conf ? (n.row & 12'hBFF) : n.row;
    end else if (c_hit) begin
      nx_ba = c.bank;
      nx_a  = {4'b0000, c.col, 2'b00};
    end else begin
      nx_ba = c.bank;
      nx_a  = c_conf ? (c.row & 12'hBFF) : c.row;
    end
  end

  // Pin registers take the board reset synchronously, so no pin ever changes between clock
  // edges. A channel reset reaches them only through the commands above.
  always_ff @(posedge clk) begin
    if (!pin_rst_n) begin
      sd_cke    <= 1'b0;
      {sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n} <= CMD_INHIBIT;
      sd_ba     <= '0;
      sd_a      <= '0;
      sd_dqm    <= '0;
      sd_dq_out <= '0;
      sd_dq_oe  <= 1'b0;
    end else begin
      sd_cke <= 1'b1;
      {sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n} <= nx_cmd;
      sd_ba  <= nx_ba;
      sd_a   <= nx_a;
      // wr_word is 0 between beats, so the data need not wait for the command choice.
      // DQ and DQM are driven whenever a WRITE of C could go, whether or not it does,
      // because wr_ok keeps that clear of read data and of the DQM of a READ.
      sd_dq_out <= wd_words[wr_word];
      if ((c_ready && c.write && wr_ok) || wr_active) begin
        sd_dqm   <= ~wd_masks[wr_word];
        sd_dq_oe <= 1'b1;
      end else begin
        sd_dqm   <= '0;
        sd_dq_oe <= 1'b0;
      end
    end
  end

endmodule
