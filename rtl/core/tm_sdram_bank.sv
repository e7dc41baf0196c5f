// SDRAM bank machine: open row and the command spacing of one bank
module tm_sdram_bank
  import tm_sdram_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        act,
  input  logic        pre,        // this bank or all banks
  input  logic        refresh,
  input  logic        mrs,
  input  logic        rd_q,       // READ to this bank, one cycle ago
  input  logic        wr_q,       // WRITE to this bank, one cycle ago
  input  logic [11:0] act_row,
  output logic        open,
  output logic [11:0] row,
  output logic        act_ok,
  output logic        rw_ok,
  output logic        rw_due,     // rw_ok next cycle unless this bank is activated now
  output logic        pre_ok
);

  // Each counter holds the cycles still to wait, and a command reloads it without comparing.
  // That is safe because the engine's own spacing never lets a later command need a shorter
  // wait than what is left of an earlier one (ACTIVE to PRECHARGE is at least tRAS, and a
  // column command comes at least tRCD after ACTIVE). The SDRAM model checks every spacing.
  // Column commands arrive registered, one cycle late, so they load two less and block the
  // precharge in the cycle in between.
  logic [3:0] act_wait;
  logic [3:0] rw_wait;
  logic [3:0] pre_wait;
  logic [3:0] act_next;
  logic [3:0] rw_next;
  logic [3:0] pre_next;
  logic       pre_done;

  function automatic logic [3:0] count_down(input logic [3:0] now);
    return (now == '0) ? '0 : now - 1'b1;
  endfunction

  always_comb begin
    if (act)
      act_next = 4'(T_RC - 1);
    else if (pre)
      act_next = 4'(T_RP - 1);
    else if (refresh)
      act_next = 4'(T_RFC - 1);
    else if (mrs)
      act_next = 4'(T_MRD - 1);
    else
      act_next = count_down(act_wait);

    rw_next = act ? 4'(T_RCD - 1) : count_down(rw_wait);

    if (act)
      pre_next = 4'(T_RAS - 1);
    else if (refresh)
      pre_next = 4'(T_RFC - 1);
    else if (mrs)
      pre_next = 4'(T_MRD - 1);
    else if (wr_q)
      pre_next = 4'(WR_TO_PRE - 2);
    else if (rd_q)
      pre_next = 4'(RD_TO_PRE - 2);
    else
      pre_next = count_down(pre_wait);
  end

  // the ok flags are registered with the counters, so no compare sits in front of a command
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open     <= 1'b0;
      row      <= '0;
      act_wait <= '0;
      rw_wait  <= '0;
      pre_wait <= '0;
      act_ok   <= 1'b1;
      rw_ok    <= 1'b1;
      pre_done <= 1'b1;
    end else begin
      if (act) begin
        open <= 1'b1;
        row  <= act_row;
      end else if (pre) begin
        open <= 1'b0;
      end
      act_wait <= act_next;
      rw_wait  <= rw_next;
      pre_wait <= pre_next;
      // every load is at least 1, so a flag is set only by counting down
      act_ok   <= !(act || pre || refresh || mrs) && (act_wait <= 4'd1);
      rw_ok    <= !act && (rw_wait <= 4'd1);
      pre_done <= !(act || refresh || mrs || wr_q || rd_q) && (pre_wait <= 4'd1);
    end
  end

  assign pre_ok = pre_done && !rd_q && !wr_q;
  assign rw_due = (rw_wait <= 4'd1);

endmodule
