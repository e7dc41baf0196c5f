// Trace capture engine, clocked by the trace clock gate
//
// While armed we store one sample per cycle (or only samples that changed) into the circular
// trace RAM, each with the number of cycles since the previous stored sample. A trigger counts
// only once the pre-trigger number of samples has been stored, and from the trigger on we store
// enough samples to fill the rest of the RAM, then stop. The capture then starts pre_depth
// samples before the trigger sample. The logic is written with the gated clock and its enable
// and restarts whenever the arm toggle differs from the one it last saw.
module tm_trace_capture
  import tm_pkg::*;
#(
  parameter int ADDR_W = 11
) (
  input  logic               clk,          // gated clock
  input  logic               en,           // its enable
  input  logic               rst_n,

  input  logic [127:0]       sample,
  input  logic [EV_W-1:0]    events,

  input  logic               arm_toggle,
  input  logic               force_toggle,
  input  logic               arm_force,     // the arm write also forced a trigger
  input  logic [127:0]       value,
  input  logic [127:0]       mask,
  input  logic [EV_W-1:0]    event_mask,
  input  logic               value_enable,
  input  logic               event_enable,
  input  logic               change_only,
  input  logic [ADDR_W-1:0]  pre_depth,

  output logic [1:0]         phase,        // 0 filling, 1 waiting for trigger, 2 after trigger, 3 done
  output logic               arm_seen,
  output logic [ADDR_W-1:0]  trig_addr,
  output logic [ADDR_W-1:0]  first_addr,

  output logic               ram_we,
  output logic [ADDR_W-1:0]  ram_waddr,
  output logic [143:0]       ram_wdata
);

  localparam logic [1:0] FILLING = 2'd0;
  localparam logic [1:0] WAITING = 2'd1;
  localparam logic [1:0] AFTER   = 2'd2;
  localparam logic [1:0] DONE    = 2'd3;

  logic              force_seen;
  logic              restart;
  logic [127:0]      sample_q;
  logic [EV_W-1:0]   events_q;
  logic [127:0]      last;
  logic              have_last;
  logic [15:0]       delta;
  logic [ADDR_W:0]   count;
  logic [ADDR_W-1:0] wptr;
  logic              hit;
  logic              trigger;
  logic              store;
  logic [ADDR_W:0]   post_depth;

  localparam int DEPTH = 1 << ADDR_W;

  // samples from the trigger on, the trigger sample included
  assign post_depth = (ADDR_W + 1)'(DEPTH) - (ADDR_W + 1)'(pre_depth);

  assign restart = arm_toggle != arm_seen;
  assign hit     = (value_enable && ((sample_q ^ value) & mask) == '0) ||
                   (event_enable && (events_q & event_mask) != '0) ||
                   (force_toggle != force_seen);
  assign trigger = phase == WAITING && hit;
  assign store   = !restart && phase != DONE && (!change_only || !have_last || sample_q != last || trigger);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arm_seen   <= 1'b0;
      force_seen <= 1'b0;
      sample_q   <= '0;
      events_q   <= '0;
      last       <= '0;
      have_last  <= 1'b0;
      delta      <= '0;
      count      <= '0;
      wptr       <= '0;
      phase      <= DONE;
      trig_addr  <= '0;
      first_addr <= '0;
    end else if (en) begin
      sample_q <= sample;
      events_q <= events;

      // a forced trigger waits until the pre-trigger part is full
      if (phase != FILLING)
        force_seen <= force_toggle;

      if (delta != 16'hFFFF)
        delta <= delta + 16'd1;

      if (restart) begin
        arm_seen   <= arm_toggle;
        // A force written with the arm toggled force_toggle in the same write, so we keep it
        // pending here instead of taking it as already seen.
        force_seen <= force_toggle ^ arm_force;
        have_last  <= 1'b0;
        delta      <= '0;
        count      <= '0;
        wptr       <= '0;
        first_addr <= '0;
        phase      <= pre_depth == '0 ? WAITING : FILLING;
      end else if (store) begin
        last      <= sample_q;
        have_last <= 1'b1;
        delta     <= 16'd1;
        wptr      <= wptr + 1'b1;

        case (phase)
          FILLING: begin
            count <= count + 1'b1;
            if (count + 1'b1 == (ADDR_W + 1)'(pre_depth))
              phase <= WAITING;
          end
          WAITING: begin
            if (trigger) begin
              trig_addr  <= wptr;
              first_addr <= wptr - pre_depth;
              count      <= (ADDR_W + 1)'(1);
              phase      <= post_depth == (ADDR_W + 1)'(1) ? DONE : AFTER;
            end
          end
          AFTER: begin
            count <= count + 1'b1;
            if (count + 1'b1 == post_depth)
              phase <= DONE;
          end
          default: ;
        endcase
      end
    end
  end

  assign ram_we    = en && store;
  assign ram_waddr = wptr;
  assign ram_wdata = {delta, sample_q};

endmodule
