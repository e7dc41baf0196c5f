// Packer aligner: places each classifier beat at its queue's write position.
// A beat is accepted against the queue's byte position, its check bits are decoded, it is
// rotated by the queue's byte offset and merged with the queue's residue beat, and the
// check bits of the result are generated again. Completed beats go into the staging ring
// and the new residue stays in a register file until more bytes arrive. The bytes of a beat
// with an uncorrectable error are tracked by lane, and every 64-bit half that holds one of
// them is written with poisoned check bits instead of a clean code.
module tm_packer_align
  import tm_pkg::*;
  import tm_packer_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,

  input  logic                             in_valid,
  output logic                             in_ready,
  input  beat_t                            in_beat,
  input  logic [LQID_W-1:0]                in_qid,

  // segment bookkeeping
  input  logic [NQ_SIDE-1:0][1:0]          seg_ahead,
  input  logic                             fh_space,
  input  logic [NQ_SIDE-1:0]               fh_pending,
  output logic                             cross_valid,
  output logic [LQID_W-1:0]                cross_qid,
  output logic                             hdr_valid,
  output logic [LQID_W-1:0]                hdr_qid,
  output logic [1:0]                       hdr_seg,
  output logic [10:0]                      hdr_offset,

  // staging ring write port
  output logic                             stage_we,
  output logic [STAGE_AW-1:0]              stage_waddr,
  output word144_t                         stage_wdata,

  // staged state for the writer
  output logic [NQ_SIDE-1:0][LPOS_W-1:0]   staged_pos,
  output staged_t                          staged,
  input  logic [LQID_W-1:0]                residue_raddr,
  output word144_t                         residue_rdata,

  // accepted positions and input errors for the registers
  output logic                             accept_we,
  output logic [LQID_W-1:0]                accept_qid,
  output logic [POS_W-1:0]                 accept_pos_next,
  output logic                             ecc_single,
  output logic                             ecc_double
);

  // input register with a skid entry, so in_ready comes from a flop
  beat_t             head_beat;
  logic [LQID_W-1:0] head_qid;
  logic              head_valid;
  beat_t             skid_beat;
  logic [LQID_W-1:0] skid_qid;
  logic              skid_valid;
  logic              take;
  logic              advance;
  logic              head_free;
  logic              skid_next;

  assign take      = in_valid && in_ready;
  assign head_free = advance || !head_valid;
  assign skid_next = !head_free && (skid_valid || take);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready   <= 1'b0;
    end else begin
      if (head_free)
        head_valid <= skid_valid || take;
      skid_valid <= skid_next;
      in_ready   <= !skid_next;
    end
  end

  // bytes in the beat, worked out before the accept stage
  logic [4:0] head_count;

  function automatic logic [4:0] bytes_of(input logic [3:0] hi, input logic [3:0] lo);
    return 5'(hi) - 5'(lo) + 5'd1;
  endfunction

  always_ff @(posedge clk) begin
    if (head_free) begin
      head_beat  <= skid_valid ? skid_beat : in_beat;
      head_qid   <= skid_valid ? skid_qid : in_qid;
      head_count <= skid_valid ? bytes_of(skid_beat.hi, skid_beat.lo) : bytes_of(in_beat.hi, in_beat.lo);
    end
    if (take && !head_free) begin
      skid_beat <= in_beat;
      skid_qid  <= in_qid;
    end
  end

  // accept: byte position of the queue
  logic [NQ_SIDE-1:0] started;     // accept_pos holds a value
  logic [NQ_SIDE-1:0] fh_done;     // a first header is placed in the current segment
  logic [NQ_SIDE-1:0] last_beat;   // position in the last beat of its segment
  logic [POS_W-1:0]   accept_rdata;
  logic [POS_W-1:0]   accept_pos;
  logic [4:0]         count;
  logic [3:0]         offset;
  logic [3:0]         rotate;
  logic [4:0]         fill;
  logic [POS_W-1:0]   next_pos;
  logic               crossing;
  logic               needs_header;
  logic [1:0]         ahead;
  logic               segment_ok;
  logic [15:0]        keep;

  assign accept_pos   = started[head_qid] ? accept_rdata : '0;
  assign count        = head_count;
  assign offset       = accept_pos[3:0];
  assign rotate       = offset - head_beat.lo;
  assign fill         = 5'(offset) + count;
  assign next_pos     = accept_pos + POS_W'(count);
  assign crossing     = (accept_pos[10:4] == 7'h7F) && fill[4];
  assign needs_header = head_beat.sop && !fh_done[head_qid];
  assign ahead        = seg_ahead[head_qid];
  // The segment check does not wait for the position read: a queue in the last beat of its
  // segment needs the next segment whether or not this beat crosses into it.
  assign segment_ok   = (ahead != 2'd0) && !(last_beat[head_qid] && (ahead != 2'd2));
  assign advance      = head_valid && segment_ok
                        && (!needs_header || (fh_space && !fh_pending[head_qid]));

  // lanes that hold the beat's bytes
  logic [15:0] lanes;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      keep[i]  = 4'(i) < offset;
      lanes[i] = (4'(i) >= head_beat.lo) && (4'(i) <= head_beat.hi);
    end
  end

  tm_rf #(.DEPTH(NQ_SIDE), .WIDTH(POS_W)) u_accept_pos (
    .wclk  (clk),
    .we    (advance),
    .waddr (head_qid),
    .wdata (next_pos),
    .raddr (head_qid),
    .rdata (accept_rdata)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started   <= '0;
      fh_done   <= '0;
      last_beat <= '0;
    end else if (advance) begin
      started[head_qid]   <= 1'b1;
      last_beat[head_qid] <= next_pos[10:4] == 7'h7F;
      if (crossing)
        fh_done[head_qid] <= 1'b0;
      else if (head_beat.sop)
        fh_done[head_qid] <= 1'b1;
    end
  end

  // segment events go out a cycle later, which the segment block allows for
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cross_valid <= 1'b0;
      hdr_valid   <= 1'b0;
    end else begin
      cross_valid <= advance && crossing;
      hdr_valid   <= advance && needs_header;
    end
  end

  always_ff @(posedge clk) begin
    cross_qid  <= head_qid;
    hdr_qid    <= head_qid;
    hdr_seg    <= accept_pos[12:11];
    hdr_offset <= accept_pos[10:0];
  end

  assign accept_we       = advance;
  assign accept_qid      = head_qid;
  assign accept_pos_next = next_pos;

  // pipeline state carried from accept to the ring write
  typedef struct packed {
    logic [LQID_W-1:0] qid;
    logic [3:0]        rotate;
    logic [15:0]       keep;       // lanes taken from the residue
    logic              full;
    logic              sop;
    logic              eop;
    logic [8:0]        beat;       // position of the completed beat, bits 12 to 4
    logic [LPOS_W-1:0] next_pos;
  } meta_t;

  meta_t        s1_meta;
  meta_t        s2_meta;
  meta_t        s3_meta;
  meta_t        s4_meta;
  logic         s1_valid;
  logic         s2_valid;
  logic         s3_valid;
  logic         s4_valid;
  logic [127:0] s1_data;
  logic [15:0]  s1_ecc;
  logic         s1_err;
  logic [15:0]  s1_lanes;
  logic [127:0] s2_data;
  logic [15:0]  s2_poison;
  logic [127:0] s3_rotated;
  logic [127:0] s3_residue;
  logic [127:0] s4_merged;
  logic [127:0] s4_residue;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
    end else begin
      s1_valid <= advance;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      s1_data          <= head_beat.data;
      s1_ecc           <= head_beat.ecc;
      s1_err           <= head_beat.err;
      s1_lanes         <= lanes;
      s1_meta.qid      <= head_qid;
      s1_meta.rotate   <= rotate;
      s1_meta.keep     <= keep;
      s1_meta.full     <= fill[4];
      s1_meta.sop      <= head_beat.sop;
      s1_meta.eop      <= head_beat.eop;
      s1_meta.beat     <= accept_pos[12:4];
      s1_meta.next_pos <= next_pos[LPOS_W-1:0];
    end
  end

  // decode
  logic [127:0] corrected;
  logic         dec_single;
  logic         dec_double;
  logic         uncorrectable;

  tm_beat_ecc_dec u_dec (
    .data      (s1_data),
    .ecc       (s1_ecc),
    .corrected (corrected),
    .single    (dec_single),
    .double    (dec_double)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ecc_single <= 1'b0;
      ecc_double <= 1'b0;
    end else begin
      ecc_single <= s1_valid && dec_single;
      ecc_double <= s1_valid && uncorrectable;
    end
  end

  // A beat that arrives marked bad counts as uncorrectable whatever its check bits say.
  assign uncorrectable = dec_double || s1_err;

  always_ff @(posedge clk) begin
    s2_data   <= corrected;
    s2_poison <= uncorrectable ? s1_lanes : '0;
    s2_meta   <= s1_meta;
  end

  // rotate up by the lane difference, one stage per bit of the amount
  logic [4:0][127:0] shift;
  logic [4:0][15:0]  shift_poison;

  assign shift[0]        = s2_data;
  assign shift_poison[0] = s2_poison;

  for (genvar k = 0; k < 4; k++) begin : g_rotate
    localparam int L = 1 << k;
    localparam int B = 8 * L;
    assign shift[k + 1]        = s2_meta.rotate[k] ? {shift[k][127-B:0], shift[k][127:128-B]} : shift[k];
    assign shift_poison[k + 1] = s2_meta.rotate[k] ? {shift_poison[k][15-L:0], shift_poison[k][15:16-L]}
                                                   : shift_poison[k];
  end

  // residue file, read one stage ahead of the merge
  logic [127:0]      residue_read;
  logic [127:0]      residue_in;
  logic [127:0]      merged;
  logic [127:0]      residue_next;
  logic              bypass_valid;
  logic [LQID_W-1:0] bypass_qid;
  logic [127:0]      bypass_data;
  logic              bypass_hit;

  // poisoned lanes, kept beside the data
  logic [15:0]       poison_read;
  logic [15:0]       poison_in;
  logic [15:0]       poison_merged;
  logic [15:0]       poison_next;
  logic [15:0]       bypass_poison;
  logic [15:0]       s3_rot_poison;
  logic [15:0]       s3_res_poison;
  logic [15:0]       s4_merged_poison;
  logic [15:0]       s4_residue_poison;

  tm_rf #(.DEPTH(NQ_SIDE), .WIDTH(16)) u_residue_poison (
    .wclk  (clk),
    .we    (s3_valid),
    .waddr (s3_meta.qid),
    .wdata (poison_next),
    .raddr (s2_meta.qid),
    .rdata (poison_read)
  );

  tm_rf #(.DEPTH(NQ_SIDE), .WIDTH(128)) u_residue (
    .wclk  (clk),
    .we    (s3_valid),
    .waddr (s3_meta.qid),
    .wdata (residue_next),
    .raddr (s2_meta.qid),
    .rdata (residue_read)
  );

  always_ff @(posedge clk) begin
    s3_rotated    <= shift[4];
    s3_residue    <= residue_read;
    s3_rot_poison <= shift_poison[4];
    s3_res_poison <= poison_read;
    s3_meta       <= s2_meta;
  end

  // merge
  // The residue file is written at the end of this stage, one cycle after the next beat
  // read it, so a beat that follows its own queue takes the residue from the bypass.
  assign bypass_hit = bypass_valid && (bypass_qid == s3_meta.qid);
  assign residue_in = bypass_hit ? bypass_data : s3_residue;

  for (genvar i = 0; i < 16; i++) begin : g_merge
    assign merged[8 * i +: 8] = s3_meta.keep[i] ? residue_in[8 * i +: 8] : s3_rotated[8 * i +: 8];
  end

  assign residue_next = s3_meta.full ? s3_rotated : merged;

  // A full beat leaves only its wrapped lanes, those below the old offset, as the residue.
  assign poison_in     = bypass_hit ? bypass_poison : s3_res_poison;
  assign poison_merged = (s3_meta.keep & poison_in) | (~s3_meta.keep & s3_rot_poison);
  assign poison_next   = s3_meta.full ? (s3_rot_poison & s3_meta.keep) : poison_merged;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      bypass_valid <= 1'b0;
    else if (s3_valid)
      bypass_valid <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (s3_valid) begin
      bypass_qid    <= s3_meta.qid;
      bypass_data   <= residue_next;
      bypass_poison <= poison_next;
    end
    s4_merged         <= merged;
    s4_residue        <= residue_next;
    s4_merged_poison  <= poison_merged;
    s4_residue_poison <= poison_next;
    s4_meta           <= s3_meta;
  end

  // encode and write
  logic [15:0] merged_ecc;
  logic [15:0] residue_ecc;

  tm_beat_ecc_enc u_enc_full (.data(s4_merged), .ecc(merged_ecc));
  tm_beat_ecc_enc u_enc_residue (.data(s4_residue), .ecc(residue_ecc));

  // Check bits 1 and 0 of a half are inverted to poison it. Every SECDED decoder of the
  // design sees two flipped check bits, which it reports as uncorrectable.
  function automatic logic [15:0] poison_code(input logic [15:0] code, input logic [15:0] poison);
    logic [15:0] mask;
    mask = {6'd0, {2{|poison[15:8]}}, 6'd0, {2{|poison[7:0]}}};
    return code ^ mask;
  endfunction

  assign stage_we    = s4_valid && s4_meta.full;
  assign stage_waddr = {s4_meta.qid, s4_meta.beat[6:0]};
  assign stage_wdata = {s4_merged, poison_code(merged_ecc, s4_merged_poison)};

  tm_rf #(.DEPTH(NQ_SIDE), .WIDTH(144)) u_residue_coded (
    .wclk  (clk),
    .we    (s4_valid),
    .waddr (s4_meta.qid),
    .wdata ({s4_residue, poison_code(residue_ecc, s4_residue_poison)}),
    .raddr (residue_raddr),
    .rdata (residue_rdata)
  );

  // The writer decides between ring and residue file from staged_pos, so the position,
  // the ring write and the residue file all change on the same edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      staged_pos <= '0;
    else if (s4_valid)
      staged_pos[s4_meta.qid] <= s4_meta.next_pos;
  end

  assign staged.valid = s4_valid;
  assign staged.qid   = s4_meta.qid;
  assign staged.full  = s4_meta.full;
  assign staged.sop   = s4_meta.sop;
  assign staged.eop   = s4_meta.eop;
  assign staged.pos   = s4_meta.next_pos;

  logic unused;
  assign unused = ^{head_beat.hi, fill[3:0], s4_meta.rotate, s4_meta.keep, s4_meta.beat[8:7]};

endmodule
