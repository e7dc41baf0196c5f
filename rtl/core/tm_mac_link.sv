// Receive clock monitor: loss detection, frequency measurement and the front-end hold.
// The receive side divides RXC by 16 and we count both edges of that square wave over windows of
// 4,096 core cycles. No edge for 1,024 cycles, or a window outside the band of the speed in use,
// takes the port out of service. The front end is then held while a fresh window measures the
// clock, the speed is set from it, and the front end is released after a settling time.
module tm_mac_link
  import tm_mac_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        rx_toggle,        // RXC / 16, already synchronized
  input  logic        soft_hold,        // soft reset or receive disabled
  input  logic [1:0]  speed_mode,       // 0 auto, else forced speed code

  output logic        hold,             // synchronous hold of the front end
  output logic        fe_run,           // asynchronous reset of the front end, low = reset
  output logic [1:0]  speed,            // speed in use
  output logic [1:0]  measured,         // class of the last full window
  output logic [10:0] edge_count,       // edges in the last full window
  output logic        link_ok,
  output logic        ev_loss,
  output logic        ev_speed,
  output logic        pause_clear
);

  // Window bands assume clk_core at 50 MHz. A window of 4,096 cycles is 81.92 us and sees
  // 1,280 edges at 125 MHz, 256 at 25 MHz and 25.6 at 2.5 MHz, and each band is that +-25 %.
  localparam int WINDOW_W  = 12;
  localparam int QUIET_MAX = 1023;
  localparam int SETTLE_W  = 10;
  localparam int ASYNC_LAG = 255;

  function automatic logic [1:0] classify(input logic [10:0] edges);
    if ((edges >= 11'd960) && (edges <= 11'd1600))
      return SPEED_1000;
    else if ((edges >= 11'd192) && (edges <= 11'd320))
      return SPEED_100;
    else if ((edges >= 11'd19) && (edges <= 11'd32))
      return SPEED_10;
    else
      return SPEED_NONE;
  endfunction

  // edges and windows
  logic                toggle_q;
  logic                edge_seen;
  logic [WINDOW_W-1:0] window;
  logic                window_end;
  logic                window_restart;
  logic [10:0]         edges;
  logic [9:0]          quiet;
  logic                lost;
  logic [1:0]          window_class;

  assign edge_seen    = toggle_q ^ rx_toggle;
  assign window_end   = (window == '1);
  assign lost         = (quiet == 10'(QUIET_MAX));
  assign window_class = classify(edges);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      toggle_q   <= 1'b0;
      window     <= '0;
      edges      <= '0;
      quiet      <= '0;
      measured   <= SPEED_NONE;
      edge_count <= '0;
    end else begin
      toggle_q <= rx_toggle;
      quiet    <= edge_seen ? '0 : (lost ? quiet : quiet + 10'd1);

      if (window_restart) begin
        window <= '0;
        edges  <= '0;
      end else begin
        window <= window + 1'b1;
        if (window_end) begin
          edges      <= 11'(edge_seen);
          measured   <= window_class;
          edge_count <= edges;
        end else if (edge_seen && (edges != '1)) begin
          edges <= edges + 11'd1;
        end
      end
    end
  end

  // service state
  typedef enum logic [2:0] {L_HELD, L_LOST, L_MEASURE, L_SETTLE, L_RUN} link_state_t;

  link_state_t         state;
  logic [SETTLE_W-1:0] settle;
  logic [7:0]          hold_age;
  logic [1:0]          wanted;
  logic [1:0]          in_use_class;

  assign link_ok        = (state == L_RUN);
  assign wanted         = (speed_mode != SPEED_NONE) ? speed_mode : in_use_class;
  assign window_restart = (state == L_LOST) || (state == L_HELD);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= L_LOST;
      settle       <= '0;
      speed        <= SPEED_NONE;
      in_use_class <= SPEED_NONE;
      ev_loss      <= 1'b0;
      ev_speed     <= 1'b0;
      pause_clear  <= 1'b0;
    end else begin
      ev_loss     <= 1'b0;
      ev_speed    <= 1'b0;
      pause_clear <= 1'b0;

      case (state)
        L_HELD: begin
          if (!soft_hold)
            state <= L_LOST;
        end

        L_LOST: begin
          if (soft_hold)
            state <= L_HELD;
          else if (edge_seen)
            state <= L_MEASURE;
        end

        L_MEASURE: begin
          if (soft_hold) begin
            state <= L_HELD;
          end else if (lost) begin
            state <= L_LOST;
          end else if (window_end && (window_class != SPEED_NONE)) begin
            in_use_class <= window_class;
            speed        <= (speed_mode != SPEED_NONE) ? speed_mode : window_class;
            ev_speed     <= 1'b1;
            settle       <= '0;
            state        <= L_SETTLE;
          end
        end

        L_SETTLE: begin
          settle <= settle + 1'b1;
          if (soft_hold) begin
            state <= L_HELD;
          end else if (lost) begin
            state <= L_LOST;
          end else if (settle == '1) begin
            pause_clear <= 1'b1;
            state       <= L_RUN;
          end
        end

        default: begin
          if (soft_hold) begin
            pause_clear <= 1'b1;
            state       <= L_HELD;
          end else if (lost || (window_end && (window_class != in_use_class))) begin
            ev_loss     <= 1'b1;
            pause_clear <= 1'b1;
            if (lost)
              state <= L_LOST;
            else
              state <= L_MEASURE;
          end else if (wanted != speed) begin
            // forced speed changed by the host, the front end goes through a hold
            speed    <= wanted;
            ev_speed <= 1'b1;
            settle   <= '0;
            state    <= L_SETTLE;
          end
        end
      endcase
    end
  end

  // The front end is first held synchronously and reset asynchronously ASYNC_LAG cycles later,
  // so a running RXC never sees its reset asserted in mid-cycle. A stopped RXC gets the reset.
  // Both come straight from flops because they cross into clk_rx.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold     <= 1'b1;
      hold_age <= '0;
      fe_run   <= 1'b0;
    end else if (state == L_RUN) begin
      hold     <= 1'b0;
      hold_age <= '0;
      fe_run   <= 1'b1;
    end else begin
      hold     <= 1'b1;
      hold_age <= (hold_age == 8'(ASYNC_LAG)) ? hold_age : hold_age + 8'd1;
      if (hold_age == 8'(ASYNC_LAG))
        fe_run <= 1'b0;
    end
  end

endmodule
