// Write packer sizes and types
package tm_packer_pkg;

  import tm_pkg::*;

  // The writer keeps 13 low bits of each queue position. Staged, sent and committed
  // positions of one queue are never more than 2,063 bytes apart, and bits 12 and 11
  // index the four-entry segment chain.
  localparam int LPOS_W    = 13;
  localparam int STAGE_AW  = 11;                      // 16 queues x 128 beats
  localparam int TIME_W    = 17;                      // timestamps in core cycles
  localparam int CFG_W     = 16;                      // flush limit and flush time
  localparam int DATA_FIFO = 8;                       // write data beats per channel
  localparam int FH_FIFO   = 4;
  localparam int LONG_FRAME = 512;                    // bytes, from header to end

  // write slot of one queue on one channel
  typedef enum logic [1:0] {
    SLOT_FREE = 2'd0,
    SLOT_SENT = 2'd1,
    SLOT_LOST = 2'd2,
    SLOT_DONE = 2'd3
  } slot_t;

  // request kept per queue and channel until it is performed
  typedef struct packed {
    logic [LPOS_W-1:0] lo;
    logic [LPOS_W-1:0] hi;
    logic [PTR_W-1:0]  ptr;
  } slot_req_t;

  // staging write for the writer's bookkeeping
  typedef struct packed {
    logic              valid;
    logic [LQID_W-1:0] qid;
    logic              full;     // a beat was completed into the ring
    logic              sop;      // the beat starts a frame with its header
    logic              eop;      // the beat ends a frame
    logic [LPOS_W-1:0] pos;      // staged position after the beat
  } staged_t;

endpackage
