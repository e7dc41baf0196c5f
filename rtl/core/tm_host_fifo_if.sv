// Host bridge pins in synchronous 245 FIFO mode, clk_host domain
//
// We either read command bytes from the bridge chip into the host-to-core FIFO or write answer
// bytes from the core-to-host FIFO, never both. Answers win as soon as one is waiting, which is
// safe because the core answers each command once and the host only sends more after that.
// Every pin is driven from a flop and a byte moves on an edge where the registered strobe and
// the sampled RXF# or TXE# are both low.
module tm_host_fifo_if #(
  parameter int LEVEL_W = 5,
  parameter int DEPTH   = 16
) (
  input  logic               clk,
  input  logic               rst_n,

  input  logic [7:0]         usb_d_in,
  output logic [7:0]         usb_d_out,
  output logic               usb_d_oe,
  input  logic               usb_rxf_n,
  input  logic               usb_txe_n,
  output logic               usb_rd_n,
  output logic               usb_wr_n,
  output logic               usb_oe_n,

  // host-to-core FIFO, write side
  output logic               cmd_valid,
  output logic [7:0]         cmd_byte,
  input  logic [LEVEL_W-1:0] cmd_level,

  // core-to-host FIFO, read side
  input  logic               ans_valid,
  output logic               ans_ready,
  input  logic [7:0]         ans_byte,

  output logic               tx_idle
);

  typedef enum logic [1:0] {IDLE, OPEN, READ, WRITE} state_t;

  state_t state;
  logic   room;
  logic   got_byte;
  logic   sent_byte;

  // Two places are kept free: one for the byte in cmd_byte and one for the byte that can still
  // move on the edge after RD# is seen high.
  assign room      = cmd_level <= LEVEL_W'(DEPTH - 3);
  assign got_byte  = state == READ && !usb_rd_n && !usb_rxf_n;
  assign sent_byte = !usb_wr_n && !usb_txe_n;
  assign ans_ready = state == WRITE ? (usb_wr_n || sent_byte) : (state == IDLE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state     <= IDLE;
      usb_oe_n  <= 1'b1;
      usb_rd_n  <= 1'b1;
      usb_wr_n  <= 1'b1;
      usb_d_oe  <= 1'b0;
      usb_d_out <= 8'h00;
      cmd_valid <= 1'b0;
      cmd_byte  <= 8'h00;
      tx_idle   <= 1'b1;
    end else begin
      cmd_valid <= got_byte;
      if (got_byte)
        cmd_byte <= usb_d_in;
      tx_idle <= !ans_valid && usb_wr_n;

      case (state)
        // OE# has been high for at least a cycle here, so either direction may start
        IDLE: begin
          if (ans_valid) begin
            state     <= WRITE;
            usb_d_oe  <= 1'b1;
            usb_d_out <= ans_byte;
            usb_wr_n  <= 1'b0;
          end else if (!usb_rxf_n && room) begin
            state    <= OPEN;
            usb_oe_n <= 1'b0;
          end
        end

        OPEN: begin
          if (!usb_rxf_n && room && !ans_valid) begin
            state    <= READ;
            usb_rd_n <= 1'b0;
          end else begin
            state    <= IDLE;
            usb_oe_n <= 1'b1;
          end
        end

        READ: begin
          if (usb_rxf_n || !room || ans_valid) begin
            state    <= IDLE;
            usb_rd_n <= 1'b1;
            usb_oe_n <= 1'b1;
          end
        end

        WRITE: begin
          if (usb_wr_n || sent_byte) begin
            if (ans_valid) begin
              usb_d_out <= ans_byte;
              usb_wr_n  <= 1'b0;
            end else begin
              state    <= IDLE;
              usb_wr_n <= 1'b1;
              usb_d_oe <= 1'b0;
            end
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

endmodule
