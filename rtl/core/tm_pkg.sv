// Packet buffer core: shared sizes, formats and helpers
package tm_pkg;

  /* verilator lint_off UNUSEDPARAM */
  /* verilator lint_off UNUSEDSIGNAL */

  // sizes
  localparam int NPORT       = 4;
  localparam int NCLASS      = 8;
  localparam int NQ          = NPORT * NCLASS;     // 32 queues
  localparam int NQ_SIDE     = NQ / 2;             // 16 queues per side
  localparam int BEAT_BYTES  = 16;
  localparam int SEG_BYTES   = 2048;
  localparam int SEG_BEATS   = SEG_BYTES / BEAT_BYTES;   // 128
  localparam int BLK_BYTES   = 512;
  localparam int BLK_BEATS   = BLK_BYTES / BEAT_BYTES;   // 32, also the burst cap
  localparam int NSEG        = 16384;
  localparam int PTR_W       = 14;
  localparam int LEN_W       = 11;                 // frame length, 64 to 1522
  localparam int POS_W       = 28;                 // queue stream byte position, modulo 2**28
  localparam int QID_W       = 5;
  localparam int LQID_W      = 4;                  // queue index within one side
  localparam int WADDR_W     = 22;                 // SDRAM word address, {ptr, column}
  localparam int BURST_W     = 6;                  // 1 to 32 beats
  localparam int REQ_ID_W    = 4;
  localparam int HDR_BYTES   = 4;
  localparam int MIN_FRAME   = 64;
  localparam int MAX_FRAME   = 1522;
  localparam int SKIP_W      = 13;                 // bytes lost to one header skip, up to two segments

  // age stamps of idle-queue requests, one step every AGE_TICK core cycles
  localparam int AGE_W       = 8;
  localparam int AGE_TICK    = 16;

  // core beat: 128 data bits, SECDED over each 64-bit half, sidebands
  // Byte i of the stream sits in data[8*i +: 8]. Valid lanes are lo..hi inclusive.
  typedef struct packed {
    logic [127:0] data;
    logic [15:0]  ecc;    // ecc[7:0] covers data[63:0], ecc[15:8] covers data[127:64]
    logic         sop;
    logic         eop;
    logic [3:0]   lo;
    logic [3:0]   hi;
    logic         err;
  } beat_t;

  localparam int BEAT_W = $bits(beat_t);   // 155

  // data and check bits as stored in memories and carried to SDRAM
  typedef struct packed {
    logic [127:0] data;
    logic [15:0]  ecc;
  } word144_t;

  // in-band packet header, 4 bytes ahead of every frame
  // byte0 len[7:0], byte1 {port, class, len[10:8]}, byte2 flags, byte3 CRC-8 of bytes 0 to 2
  typedef struct packed {
    logic [7:0]   flags;
    logic [1:0]   port;
    logic [2:0]   cls;
    logic [10:0]  len;
  } hdr_t;

  localparam int HDR_FLAG_VLAN = 0;
  localparam int HDR_FLAG_HIT  = 1;

  // CRC-8, polynomial x^8 + x^2 + x + 1, initial value 0, no reflection
  function automatic logic [7:0] crc8(input logic [23:0] bytes);
    logic [7:0] crc;
    crc = 8'h00;
    for (int i = 0; i < 3; i++) begin
      crc = crc ^ bytes[8*i +: 8];
      for (int b = 0; b < 8; b++)
        crc = crc[7] ? {crc[6:0], 1'b0} ^ 8'h07 : {crc[6:0], 1'b0};
    end
    return crc;
  endfunction

  function automatic logic [31:0] hdr_pack(input hdr_t h);
    logic [23:0] body;
    body = {h.flags, h.port, h.cls, h.len[10:8], h.len[7:0]};
    return {crc8(body), body};
  endfunction

  function automatic hdr_t hdr_unpack(input logic [31:0] bytes);
    hdr_t h;
    h.len   = {bytes[10:8], bytes[7:0]};
    h.cls   = bytes[13:11];
    h.port  = bytes[15:14];
    h.flags = bytes[23:16];
    return h;
  endfunction

  function automatic logic hdr_ok(input logic [31:0] bytes);
    hdr_t h;
    h = hdr_unpack(bytes);
    return (crc8(bytes[23:0]) == bytes[31:24]) && (h.len >= LEN_W'(MIN_FRAME)) && (h.len <= LEN_W'(MAX_FRAME));
  endfunction

  // queue numbering: qid = {port, class}, side = port[1]
  function automatic logic side_of(input logic [QID_W-1:0] qid);
    return qid[4];
  endfunction

  // SDRAM placement of a stream position inside its segment
  // Block b of a segment is in channel b[0], columns (b[1] * 128) onwards, row ptr[13:2], bank ptr[1:0].
  function automatic logic channel_of(input logic [10:0] seg_offset);
    return seg_offset[9];
  endfunction

  function automatic logic [WADDR_W-1:0] word_addr(input logic [PTR_W-1:0] ptr, input logic [10:0] seg_offset);
    // column = {block[1], beat within block, word within beat}
    return {ptr, seg_offset[10], seg_offset[8:2]};
  endfunction

  // register bus, core clock, one request at a time
  typedef struct packed {
    logic        valid;    // one-cycle strobe
    logic        we;
    logic [11:0] addr;     // byte address inside the unit, 32-bit aligned
    logic [31:0] wdata;
  } rb_req_t;

  typedef struct packed {
    logic        ack;      // one-cycle strobe, at most 32 cycles after valid
    logic [31:0] rdata;
  } rb_rsp_t;

  // memory error control, broadcast in the core clock
  typedef struct packed {
    logic [7:0] sel;
    logic       inj_single;   // one-cycle strobe, flips one bit of the next write
    logic       inj_double;   // one-cycle strobe, flips two bits of the next write
    logic       clear;        // one-cycle strobe, clears the selected memory's counters
  } mem_ctl_t;

  typedef struct packed {
    logic [15:0] sbe_count;   // corrected errors, saturating
    logic [15:0] dbe_count;   // uncorrectable errors, saturating
    logic [15:0] last_addr;   // address of the last error of either kind
  } mem_stat_t;

  // memory identifiers for mem_ctl_t.sel
  localparam logic [7:0] MEM_RXFIFO0    = 8'h00;   // +port
  localparam logic [7:0] MEM_CL_ADDR    = 8'h08;
  localparam logic [7:0] MEM_CL_OCC     = 8'h09;
  localparam logic [7:0] MEM_PK_STAGE0  = 8'h10;   // +side
  localparam logic [7:0] MEM_DS_NEXT    = 8'h18;
  localparam logic [7:0] MEM_DS_FH      = 8'h19;
  localparam logic [7:0] MEM_DS_QUEUE   = 8'h1A;
  localparam logic [7:0] MEM_RA_HEAD0   = 8'h20;   // +side
  localparam logic [7:0] MEM_SC_STATE0  = 8'h28;   // +port
  localparam logic [7:0] MEM_HB_COUNT   = 8'h30;
  localparam logic [7:0] MEM_TR_RAM     = 8'h38;   // +half, bits 71:0 and 143:72

  // SDRAM request as it crosses into a controller
  typedef struct packed {
    logic [WADDR_W-1:0]  addr;    // word address, beat aligned (addr[1:0] == 0)
    logic [BURST_W-1:0]  beats;   // 1 to 32, never crossing a 512-byte block
    logic [REQ_ID_W-1:0] id;
  } sd_req_t;

  // event strobes counted by the host block, core clock
  localparam int EV_W       = 64;
  localparam int EV_PER_MAC = 10;
  localparam int EV_MAC_RX_OK      = 0;
  localparam int EV_MAC_RX_FCS     = 1;
  localparam int EV_MAC_RX_LEN     = 2;
  localparam int EV_MAC_RX_OVF     = 3;
  localparam int EV_MAC_TX_OK      = 4;
  localparam int EV_MAC_TX_FCS     = 5;
  localparam int EV_MAC_PAUSE_TX   = 6;
  localparam int EV_MAC_PAUSE_RX   = 7;
  localparam int EV_MAC_CLK_LOSS   = 8;
  localparam int EV_MAC_SPEED_SET  = 9;

  // positions in the 64-bit event vector
  localparam int EV_MAC_BASE   = 0;    // + 10 * port
  localparam int EV_CL_DROP    = 40;   // + ingress port
  localparam int EV_CL_PAUSE   = 44;   // + ingress port, admission pause asserted
  localparam int EV_PK_FLUSH   = 48;   // + side
  localparam int EV_RA_HDR_ERR = 50;   // + side
  localparam int EV_RA_SKIP    = 52;   // + side, segments skipped after a header error
  localparam int EV_SD_REINIT  = 54;   // + channel
  localparam int EV_SD_WECC    = 56;   // + channel, uncorrectable write data
  localparam int EV_TX_ECC     = 58;   // + side, uncorrectable egress beat
  localparam int EV_DS_EMPTY   = 60;   // allocation found the free list empty
  localparam int EV_TR_TRIG    = 61;

  // register bus units, host address bits [15:12]
  localparam int RB_GLOBAL  = 0;
  localparam int RB_MAC0    = 1;   // + port
  localparam int RB_CL      = 5;
  localparam int RB_PK0     = 6;   // + side
  localparam int RB_DS      = 8;
  localparam int RB_RA0     = 9;   // + side
  localparam int RB_SC      = 11;  // all four ports, address bits [9:8] select the port
  localparam int RB_SD0     = 12;  // + channel
  localparam int RB_TR      = 14;
  localparam int RB_COUNT   = 15;

  /* verilator lint_on UNUSEDSIGNAL */
  /* verilator lint_on UNUSEDPARAM */

endpackage
