// Read reassembler sizes and types
package tm_reasm_pkg;

  import tm_pkg::*;

  localparam int SEG_W     = POS_W - 11;      // segment number along a queue's chain
  localparam int RING_AW   = 11;              // head buffer beats, 16 queues x 128
  localparam int FILL_DEPTH = 32;             // read data beats buffered per channel
  localparam int CLIP_BEATS = 16;             // shortest burst cut to fit the fill credit
  localparam int LEVEL_W   = $clog2(FILL_DEPTH) + 1;

  // per-queue state, one register-file row per queue, written only by the engine
  typedef struct packed {
    logic [POS_W-1:0] fetch;       // next byte to request from SDRAM
    logic [POS_W-1:0] arrive;      // every byte before it is in the head buffer
    logic [POS_W-1:0] read;        // header of the pending packet
    logic             hdr_valid;
    logic [LEN_W-1:0] len;
    logic [POS_W-1:0] pkt_end;     // end of the pending packet
    logic             parse_busy;
    logic             skipping;
    logic             cur_valid;   // segment of the fetch position is known
    logic [PTR_W-1:0] cur_ptr;
    logic [SEG_W-1:0] cur_seg;
    logic             fh_valid;    // first header of the current segment
    logic [10:0]      fh_offset;
    logic             prev_valid;  // previous segment not yet released
    logic [PTR_W-1:0] prev_ptr;
    logic             older;       // channel of the older of two outstanding reads
  } queue_row_t;

  // outstanding read of one queue on one channel
  typedef struct packed {
    logic [WADDR_W-1:0] addr;
    logic [BURST_W-1:0] beats;
    logic [POS_W-1:0]   last;      // fetch position after the read
  } read_slot_t;

  typedef enum logic [3:0] {
    OP_NONE,
    OP_INIT,
    OP_REG,
    OP_LOOKUP_RSP,
    OP_PARSED,
    OP_TX_DONE,
    OP_DEQ,
    OP_ARRIVED,
    OP_RESEND,
    OP_RELEASE,
    OP_LOOKUP,
    OP_SKIP,
    OP_PARSE,
    OP_FETCH
  } op_t;

  typedef enum logic [1:0] {
    LK_HEAD,
    LK_NEXT,
    LK_RETRY
  } lookup_kind_t;

  // per-queue register fields read through the engine
  typedef enum logic [2:0] {
    QF_COMMIT,
    QF_FETCH,
    QF_ARRIVE,
    QF_READ,
    QF_STATE,
    QF_SEGMENT
  } queue_field_t;

endpackage
