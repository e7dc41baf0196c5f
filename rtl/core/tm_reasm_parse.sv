// Reassembler header parser: reads the 4-byte header of one queue from the head buffer
module tm_reasm_parse
  import tm_pkg::*;
  import tm_reasm_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  output logic                     idle,
  input  logic                     start,
  input  logic [LQID_W-1:0]        start_qid,
  input  logic [10:0]              start_offset,

  output logic                     rd_req,
  output logic [RING_AW-1:0]       rd_addr,
  input  logic                     rd_grant,
  input  logic                     rd_valid,
  input  word144_t                 rd_data,
  input  logic                     rd_double,

  output logic                     done,
  output logic [LQID_W-1:0]        done_qid,
  output logic                     ok,
  output logic [LEN_W-1:0]         len,
  input  logic                     ack
);

  typedef enum logic [2:0] {
    P_IDLE,
    P_READ_FIRST,
    P_READ_SECOND,
    P_WAIT,
    P_BYTES,
    P_CHECK,
    P_DONE
  } parse_state_t;

  parse_state_t      state;
  logic [LQID_W-1:0] qid;
  logic [10:0]       offset;
  logic              two_beats;
  logic [1:0]        pending;
  logic              got_first;
  logic [18:0][7:0]  window;        // the first beat and three bytes of the next
  logic [1:0]        byte_count;
  logic [4:0]        byte_index;
  logic [31:0]       header;
  /* verilator lint_off UNUSEDSIGNAL */
  hdr_t              fields;
  /* verilator lint_on UNUSEDSIGNAL */

  // A header that starts in the last three lanes of a beat runs on into the next beat.
  assign two_beats = (offset[3:0] > 4'd12);
  assign idle      = (state == P_IDLE);
  assign rd_req    = (state == P_READ_FIRST) || (state == P_READ_SECOND);
  assign rd_addr   = {qid, offset[10:4] + ((state == P_READ_SECOND) ? 7'd1 : 7'd0)};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state     <= P_IDLE;
      qid       <= '0;
      offset    <= '0;
      pending   <= '0;
      got_first <= 1'b0;
      done      <= 1'b0;
      ok        <= 1'b0;
      len       <= '0;
    end else begin
      if (rd_req && rd_grant)
        pending <= pending + 2'd1 - 2'(rd_valid);
      else
        pending <= pending - 2'(rd_valid);

      if (rd_valid)
        got_first <= 1'b1;

      case (state)
        P_IDLE: begin
          if (start) begin
            state     <= P_READ_FIRST;
            qid       <= start_qid;
            offset    <= start_offset;
            got_first <= 1'b0;
          end
        end
        P_READ_FIRST:
          if (rd_grant && two_beats)
            state <= P_READ_SECOND;
          else if (rd_grant)
            state <= P_WAIT;
        P_READ_SECOND:
          if (rd_grant)
            state <= P_WAIT;
        P_WAIT:
          if ((pending == 2'd1) && rd_valid)
            state <= P_BYTES;
        P_BYTES:
          if (byte_count == 2'd3)
            state <= P_CHECK;
        P_CHECK: begin
          state <= P_DONE;
          done  <= 1'b1;
          ok    <= hdr_ok(header);
          len   <= fields.len;
        end
        default: begin
          if (ack) begin
            state <= P_IDLE;
            done  <= 1'b0;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rd_valid && !got_first)
      window[15:0] <= rd_data.data;
    if (rd_valid && got_first)
      window[18:16] <= rd_data.data[23:0];
    byte_count <= (state == P_BYTES) ? byte_count + 2'd1 : 2'd0;
    if (state == P_BYTES)
      header <= {window[byte_index], header[31:8]};
  end

  assign fields = hdr_unpack(header);

  // one header byte a cycle, from lane offset + 0 to offset + 3 of the window
  assign byte_index = 5'(offset[3:0]) + 5'(byte_count);

  assign done_qid = qid;

  // The header is judged by its own CRC-8 and never by the check bits, because a half that
  // the packer poisoned for the end of a bad frame can also hold the next frame's header.
  // The CRC-8 finds every error of up to three bits in the four header bytes.
  logic unused;
  assign unused = ^{rd_data.ecc, rd_double};

endmodule
