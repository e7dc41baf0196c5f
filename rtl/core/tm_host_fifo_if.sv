// Host bridge pins in synchronous 245 FIFO mode, clk_host domain
//
// We either read command bytes from the bridge chip into the host-to-core FIFO or write answer
// bytes from the core-to-host FIFO, never both. Answers win as soon as one is waiting, which is
// safe because the core answers each command once and the host only sends more after that.
// Every pin is driven from a flop. With PAD_REGS = 1 the pad ring adds one register on every
// pin in each direction, so we learn whether a byte moved two edges after we drove the strobe.
// Reads then keep RD# low and count the bytes as they are seen, and each write holds WR# low
// for one cycle and waits for the answer before the next byte or a retry.
module tm_host_fifo_if #(
  parameter int LEVEL_W  = 5,
  parameter int DEPTH    = 16,
  parameter bit PAD_REGS = 1'b0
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

  typedef enum logic [2:0] {IDLE, OPEN, READ, WRITE, WAIT} state_t;

  // strobes as the chip sees them at the edge whose RXF# and TXE# we have now
  localparam int SEEN_DELAY = PAD_REGS ? 2 : 0;

  // One place for the byte in cmd_byte and one for the byte that can move on the edge after
  // RD# is seen high. The pad registers put two more bytes on the way.
  localparam int KEEP_FREE = 3 + SEEN_DELAY;

  state_t state;
  logic   room;
  logic   rd_seen_n;
  logic   wr_seen_n;
  logic   got_byte;
  logic   sent_byte;
  logic   wr_free;

  if (PAD_REGS) begin : g_seen
    logic [1:0] rd_delay;
    logic [1:0] wr_delay;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        rd_delay <= 2'b11;
        wr_delay <= 2'b11;
      end else begin
        rd_delay <= {rd_delay[0], usb_rd_n};
        wr_delay <= {wr_delay[0], usb_wr_n};
      end
    end

    assign rd_seen_n = rd_delay[1];
    assign wr_seen_n = wr_delay[1];
  end else begin : g_direct
    assign rd_seen_n = usb_rd_n;
    assign wr_seen_n = usb_wr_n;
  end

  assign room      = cmd_level <= LEVEL_W'(DEPTH - KEEP_FREE);
  assign got_byte  = !rd_seen_n && !usb_rxf_n;
  assign sent_byte = !wr_seen_n && !usb_txe_n;

  // the answer byte is taken from the FIFO as it goes onto the pins
  assign wr_free   = usb_wr_n || sent_byte;
  assign ans_ready = state == IDLE || (state == WRITE && wr_free) || (state == WAIT && sent_byte);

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
      tx_idle <= !ans_valid && usb_wr_n && state != WAIT;

      case (state)
        // OE# has been high for at least a cycle here, so either direction may start
        IDLE: begin
          if (ans_valid) begin
            state     <= PAD_REGS ? WAIT : WRITE;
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
          if (wr_free) begin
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

        // WR# low for one cycle, then wait for the edge that tells whether the byte moved
        WAIT: begin
          usb_wr_n <= 1'b1;
          if (!wr_seen_n) begin
            if (usb_txe_n) begin
              usb_wr_n <= 1'b0;
            end else if (ans_valid) begin
              usb_d_out <= ans_byte;
              usb_wr_n  <= 1'b0;
            end else begin
              state    <= IDLE;
              usb_d_oe <= 1'b0;
            end
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

endmodule
