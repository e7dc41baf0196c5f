// MAC constants, speed codes and the Ethernet CRC
package tm_mac_pkg;

  // speed codes, also the forced values of the SPEED register
  localparam logic [1:0] SPEED_NONE = 2'd0;
  localparam logic [1:0] SPEED_10   = 2'd1;
  localparam logic [1:0] SPEED_100  = 2'd2;
  localparam logic [1:0] SPEED_1000 = 2'd3;

  // receive FIFO
  localparam int RXF_DEPTH   = 512;                 // beats of 16 bytes, 8 KB
  localparam int RXF_AW      = 9;
  localparam int RXF_FRAMES  = 128;                 // length FIFO entries
  localparam int RXF_MAX_BEATS = 96;                // 1,522 bytes rounded up to whole beats
  localparam logic [9:0] XOFF_LEVEL_RESET = 10'd192;   // 3 KB
  localparam logic [9:0] XON_LEVEL_RESET  = 10'd96;    // 1.5 KB

  // transmit FIFO
  localparam int TXF_DEPTH = 32;
  localparam int TXF_START = 24;                    // beats buffered before a long frame starts

  // transmit FIFO entry, a beat after its check bits have been used
  typedef struct packed {
    logic [127:0] data;
    logic         sop;
    logic         eop;
    logic [3:0]   lo;
    logic [3:0]   hi;
    logic         bad;      // err set or uncorrectable
  } tx_word_t;

  // frame lengths, destination address to FCS
  localparam logic [10:0] LEN_MIN      = 11'd64;
  localparam logic [10:0] LEN_MAX      = 11'd1518;
  localparam logic [10:0] LEN_MAX_VLAN = 11'd1522;

  localparam logic [15:0] TYPE_VLAN    = 16'h8100;
  localparam logic [15:0] TYPE_CONTROL = 16'h8808;
  localparam logic [15:0] OPCODE_PAUSE = 16'h0001;

  // CRC-32 of IEEE 802.3, reflected, one byte
  // Run over a frame including its FCS from all ones, the register ends at CRC_RESIDUE.
  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB20E3;

  function automatic logic [31:0] crc32_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] c;
    c = crc;
    for (int i = 0; i < 8; i++)
      c = (c[0] ^ data[i]) ? ((c >> 1) ^ 32'hEDB88320) : (c >> 1);
    return c;
  endfunction

  function automatic logic [9:0] gray10(input logic [9:0] bin);
    return bin ^ (bin >> 1);
  endfunction

endpackage
