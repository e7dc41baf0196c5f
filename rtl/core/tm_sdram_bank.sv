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
  output logic        rw_due,     // rw_ok in the next cycle, unless this bank is activated now
  output logic        pre_ok
);

  // Each counter holds the cycles still to wait, and a command reloads it without comparing.
  // That is safe because the engine's own spacing never lets a later command need a shorter
  // wait than what is left of an earlier one (ACTIVE to PRECHARGE is at least tRAS, and a
  // column command comes at least tRCD after ACTIVE). The SDRAM model checks every spacing.
  // Every command reaches the counters registered, one cycle late, so the command choice
  // ends at a few flops instead of the counters. The loads are two less, and the flags,
  // which still take the command at once, stay low in the cycle in between. The open row
  // follows a command at once as well.
  logic [3:0] act_wait;
  logic [3:0] rw_wait;
  logic [3:0] pre_wait;
  logic [3:0] act_next;
  logic [3:0] rw_next;
  logic [3:0] pre_next;
  logic       act_q;
  logic       pre_q;
  logic       refresh_q;
  logic       mrs_q;
  logic       pre_done;
  logic       any_q;

  function automatic logic [3:0] count_down(input logic [3:0] now);
    return (now == '0) ? '0 : now - 1'b1;
  endfunction

  always_comb begin
    if (act_q)
      act_next = 4'(T_RC - 2);
    else if (pre_q)
      act_next = 4'(T_RP - 2);
    else if (refresh_q)
      act_next = 4'(T_RFC - 2);
    else if (mrs_q)
      act_next = 4'(T_MRD - 2);
    else
      act_next = count_down(act_wait);

    rw_next = act_q ? 4'(T_RCD - 2) : count_down(rw_wait);

    if (act_q)
      pre_next = 4'(T_RAS - 2);
    else if (refresh_q)
      pre_next = 4'(T_RFC - 2);
    else if (mrs_q)
      pre_next = 4'(T_MRD - 2);
    else if (wr_q)
      pre_next = 4'(WR_TO_PRE - 2);
    else if (rd_q)
      pre_next = 4'(RD_TO_PRE - 2);
    else
      pre_next = count_down(pre_wait);
  end

  assign any_q = act_q || pre_q || refresh_q || mrs_q;

  // the flags are registered with the counters, so no compare sits in front of a command
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open      <= 1'b0;
      row       <= '0;
      act_q     <= 1'b0;
      pre_q     <= 1'b0;
      refresh_q <= 1'b0;
      mrs_q     <= 1'b0;
      act_wait  <= '0;
      rw_wait   <= '0;
      pre_wait  <= '0;
      act_ok    <= 1'b1;
      rw_ok     <= 1'b1;
      pre_done  <= 1'b1;
    end else begin
      if (act) begin
        open <= 1'b1;
        row  <= act_row;
      end else if (pre) begin
        open <= 1'b0;
      end
      act_q     <= act;
      pre_q     <= pre;
      refresh_q <= refresh;
      mrs_q     <= mrs;
      act_wait  <= act_next;
      rw_wait   <= rw_next;
      pre_wait  <= pre_next;
      act_ok    <= !(act || pre || refresh || mrs || any_q) && (act_wait <= 4'd1);
      rw_ok     <= !act && rw_due;
      pre_done  <= !(act || refresh || mrs || act_q || refresh_q || mrs_q || wr_q || rd_q) &&
                   (pre_wait <= 4'd1);
    end
  end

  assign rw_due = !act_q && (rw_wait <= 4'd1);
  assign pre_ok = pre_done && !rd_q && !wr_q;

endmodule
