// Host command engine and register bus master, core clock
//
// Command bytes come in from the host-to-core FIFO, one command at a time: we collect its
// address and data, put one strobe on the selected unit's rb_req, wait up to 32 cycles for
// the acknowledge and queue the answer bytes. A unit that stays silent gets an error answer,
// and we then keep ignoring its bus for another 32 cycles so that a late acknowledge cannot
// be taken for the next access. A write that sets the host soft reset is answered only after
// the reset, see the host protocol page.
module tm_host_cmd
  import tm_pkg::*;
#(
  parameter int LEVEL_W = 5
) (
  input  logic               clk,
  input  logic               rst_n,

  // host-to-core FIFO, read side
  input  logic               cmd_valid,
  output logic               cmd_ready,
  input  logic [7:0]         cmd_byte,

  // core-to-host FIFO, write side
  output logic               ans_valid,
  input  logic               ans_ready,
  output logic [7:0]         ans_byte,
  input  logic [LEVEL_W-1:0] ans_level,
  input  logic               tx_idle,       // synchronized from clk_host

  output rb_req_t [15:0]     rb_req,
  input  rb_rsp_t [15:0]     rb_rsp,

  input  logic               host_reset_req,
  output logic               soft_reset_host
);

  localparam logic [7:0] CMD_WRITE  = 8'h57;
  localparam logic [7:0] CMD_READ   = 8'h52;
  localparam logic [7:0] ANS_WRITE  = 8'h77;
  localparam logic [7:0] ANS_READ   = 8'h72;
  localparam logic [7:0] ANS_ERROR  = 8'h65;
  localparam logic [7:0] ANS_UNKNOWN = 8'h3F;
  localparam logic [31:0] NO_DATA   = 32'hDEADBEEF;

  // The host registers every response before it reaches us, so an acknowledge in cycle k
  // after the strobe is seen here with timer = k + 2.
  localparam int ACK_LIMIT   = 34;
  localparam int GUARD_END   = ACK_LIMIT + 32;
  localparam int DRAIN_WAIT  = 4;
  localparam int RESET_END   = 16;
  localparam int SETTLE_END  = 24;

  typedef enum logic [2:0] {IDLE, ARGS, REQUEST, WAIT, ANSWER, DRAIN, RESET} state_t;

  state_t          state;
  logic            is_write;
  logic [2:0]      count;
  logic [7:0]      args [6];
  logic [6:0]      timer;
  logic            timed_out;
  logic            reset_pending;
  logic [39:0]     answer;
  logic [2:0]      answer_left;
  logic [15:0]     valid_q;
  logic            req_we;
  logic [11:0]     req_addr;
  logic [31:0]     req_wdata;
  rb_rsp_t         rsp_q;
  logic [3:0]      unit;
  logic [2:0]      last_arg;
  rb_rsp_t         rsp_any;

  assign unit      = args[1][7:4];
  assign last_arg  = is_write ? 3'd5 : 3'd1;
  assign cmd_ready = (state == IDLE) || (state == ARGS);
  assign ans_valid = state == ANSWER;
  assign ans_byte  = answer[7:0];

  // Units drive zero unless they acknowledge, and only one access is ever outstanding, so the
  // responses are simply ORed.
  always_comb begin
    rsp_any = '0;
    for (int u = 0; u < 16; u++)
      rsp_any = rsp_any | rb_rsp[u];
  end

  // register bus, valid gated per unit
  for (genvar u = 0; u < 16; u++) begin : g_req
    assign rb_req[u] = {valid_q[u], req_we, req_addr, req_wdata};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state           <= IDLE;
      is_write        <= 1'b0;
      count           <= '0;
      timer           <= '0;
      timed_out       <= 1'b0;
      reset_pending   <= 1'b0;
      answer          <= '0;
      answer_left     <= '0;
      valid_q         <= '0;
      req_we          <= 1'b0;
      req_addr        <= '0;
      req_wdata       <= '0;
      rsp_q           <= '0;
      soft_reset_host <= 1'b0;
      for (int i = 0; i < 6; i++)
        args[i] <= 8'h00;
    end else begin
      valid_q <= '0;
      rsp_q   <= rsp_any;
      if (host_reset_req)
        reset_pending <= 1'b1;

      case (state)
        IDLE: begin
          count <= '0;
          if (cmd_valid) begin
            if (cmd_byte == CMD_WRITE || cmd_byte == CMD_READ) begin
              state    <= ARGS;
              is_write <= cmd_byte == CMD_WRITE;
            end else begin
              state       <= ANSWER;
              answer      <= {32'h0, ANS_UNKNOWN};
              answer_left <= 3'd1;
            end
          end
        end

        ARGS: begin
          if (cmd_valid) begin
            args[count] <= cmd_byte;
            count       <= count + 3'd1;
            if (count == last_arg)
              state <= REQUEST;
          end
        end

        REQUEST: begin
          state       <= WAIT;
          timer       <= '0;
          timed_out   <= 1'b0;
          valid_q     <= 16'(1) << unit;
          req_we      <= is_write;
          req_addr    <= {args[1][3:0], args[0]};
          req_wdata   <= {args[5], args[4], args[3], args[2]};
        end

        WAIT: begin
          timer <= timer + 7'd1;
          if (timed_out) begin
            if (timer == 7'(GUARD_END)) begin
              state       <= ANSWER;
              answer      <= is_write ? {32'h0, ANS_ERROR} : {NO_DATA, ANS_ERROR};
              answer_left <= is_write ? 3'd1 : 3'd5;
            end
          end else if (rsp_q.ack && timer != '0 && timer <= 7'(ACK_LIMIT)) begin
            answer      <= is_write ? {32'h0, ANS_WRITE} : {rsp_q.rdata, ANS_READ};
            answer_left <= is_write ? 3'd1 : 3'd5;
            if (reset_pending || host_reset_req) begin
              state <= DRAIN;
              timer <= '0;
            end else begin
              state <= ANSWER;
            end
          end else if (timer == 7'(ACK_LIMIT)) begin
            timed_out <= 1'b1;
          end
        end

        ANSWER: begin
          if (ans_ready) begin
            answer      <= answer >> 8;
            answer_left <= answer_left - 3'd1;
            if (answer_left == 3'd1)
              state <= IDLE;
          end
        end

        // Let the earlier answers leave the pins first. Once the FIFO reads empty here, the
        // synchronized idle flag needs a few cycles before it shows the last byte in flight.
        DRAIN: begin
          if (ans_level != '0)
            timer <= '0;
          else if (timer != 7'(DRAIN_WAIT))
            timer <= timer + 7'd1;
          else if (tx_idle) begin
            state           <= RESET;
            timer           <= '0;
            reset_pending   <= 1'b0;
            soft_reset_host <= 1'b1;
          end
        end

        RESET: begin
          timer <= timer + 7'd1;
          if (timer == 7'(RESET_END - 1))
            soft_reset_host <= 1'b0;
          if (timer == 7'(SETTLE_END - 1))
            state <= ANSWER;
        end

        default: state <= IDLE;
      endcase
    end
  end

endmodule
