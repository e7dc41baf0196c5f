// Receive FIFO: 512 beats in a dual-clock SRAM, committed a whole frame at a time.
// The receive side writes beats at an uncommitted pointer, and at a good frame end it writes the
// frame length into the length FIFO, advances the committed pointer and then the committed frame
// count, whose Gray copy crosses to the core. A bad frame rewinds the write pointer. The core side
// turns each length into beat positions, reads through a four-entry prefetch and returns its
// read pointer in Gray code, one beat at a time, for the free space.
module tm_mac_rx_buf
  import tm_pkg::*;
  import tm_mac_pkg::*;
#(
  parameter logic [7:0] MEM_ID = MEM_RXFIFO0
) (
  // receive side, outside the clock-loss reset
  input  logic              clk_rx,
  input  logic              rst_rx_n,
  input  logic              hold,           // front end held, reload the write pointer
  input  logic              beat_we,
  input  logic [127:0]      beat_data,
  input  logic              end_valid,
  input  logic              end_store,
  input  logic [10:0]       end_len,
  input  logic [9:0]        xoff_level,
  input  logic [9:0]        xon_level,
  output logic              above_xoff,
  output logic              below_xon,
  output logic              ev_ok,
  output logic              ev_ovf,

  // core side
  input  logic              clk_core,
  input  logic              rst_core_n,
  output logic              rx_valid,
  input  logic              rx_ready,
  output beat_t             rx_beat,
  output logic [LEN_W-1:0]  rx_len,
  input  mem_ctl_t          mem_ctl,
  output mem_stat_t         mem_stat
);

  // read pointer crossing back, one beat per step
  logic [9:0] free_gray;
  logic [9:0] free_gray_rx;
  logic [9:0] read_ptr_rx;
  logic [9:0] used;

  tm_sync #(.WIDTH(10)) u_free_sync (
    .clk   (clk_rx),
    .rst_n (rst_rx_n),
    .d     (free_gray),
    .q     (free_gray_rx)
  );

  // The occupancy is registered and so lags the write pointer by a cycle. That is safe because
  // beats of the front end are at least two cycles apart, and a late read pointer only makes
  // the FIFO look fuller.
  logic [9:0] write_ptr;

  always_ff @(posedge clk_rx or negedge rst_rx_n) begin
    if (!rst_rx_n) begin
      read_ptr_rx <= '0;
      used        <= '0;
    end else begin
      read_ptr_rx <= ungray10(free_gray_rx);
      used        <= write_ptr - read_ptr_rx;
    end
  end

  // write and commit
  logic [9:0]   commit_ptr;
  logic [7:0]   commit_count;
  logic [7:0]   commit_gray;
  logic         frame_ovf;
  logic         ram_we;
  logic         commit;

  assign ram_we = !hold && beat_we && !used[9] && !frame_ovf;
  assign commit = !hold && end_valid && end_store && !frame_ovf;

  // write port, the beat and then its check bits
  // The code is linear, so a beat's check bits are the XOR of those of its low 32-bit words and
  // of its high 32-bit words, each with the other words zeroed. Both parts are encoded and
  // registered, and the XOR comes a cycle later at the SRAM input, which keeps each step short
  // at 167 MHz. The encoders read wr_data, which holds for two cycles because front-end beats
  // are at least two cycles apart, so the SRAM is written two cycles after the pointer moves.
  localparam logic [127:0] LOW_WORDS = {32'h0, 32'hFFFF_FFFF, 32'h0, 32'hFFFF_FFFF};

  logic              wr_stage;
  logic              wr_en;
  logic [RXF_AW-1:0] wr_addr;
  logic [127:0]      wr_data;
  logic [15:0]       ecc_low;
  logic [15:0]       ecc_high;
  logic [15:0]       ecc_low_q;
  logic [15:0]       ecc_high_q;

  tm_beat_ecc_enc u_ecc_low (
    .data (wr_data & LOW_WORDS),
    .ecc  (ecc_low)
  );

  tm_beat_ecc_enc u_ecc_high (
    .data (wr_data & ~LOW_WORDS),
    .ecc  (ecc_high)
  );

  always_ff @(posedge clk_rx or negedge rst_rx_n) begin
    if (!rst_rx_n) begin
      wr_stage <= 1'b0;
      wr_en    <= 1'b0;
    end else begin
      wr_stage <= ram_we;
      wr_en    <= wr_stage;
    end
  end

  always_ff @(posedge clk_rx) begin
    if (ram_we) begin
      wr_addr <= write_ptr[RXF_AW-1:0];
      wr_data <= beat_data;
    end
    ecc_low_q  <= ecc_low;
    ecc_high_q <= ecc_high;
  end

  always_ff @(posedge clk_rx or negedge rst_rx_n) begin
    if (!rst_rx_n) begin
      write_ptr    <= '0;
      commit_ptr   <= '0;
      commit_count <= '0;
      commit_gray  <= '0;
      frame_ovf    <= 1'b0;
      ev_ok        <= 1'b0;
      ev_ovf       <= 1'b0;
      above_xoff   <= 1'b0;
      below_xon    <= 1'b1;
    end else begin
      ev_ok  <= 1'b0;
      ev_ovf <= 1'b0;

      if (hold) begin
        write_ptr <= commit_ptr;
        frame_ovf <= 1'b0;
      end else begin
        if (beat_we && (used[9] || frame_ovf))
          frame_ovf <= 1'b1;
        if (ram_we)
          write_ptr <= write_ptr + 10'd1;

        if (end_valid) begin
          if (commit) begin
            commit_ptr   <= write_ptr;
            commit_count <= commit_count + 8'd1;
          end else begin
            write_ptr <= commit_ptr;
          end
          frame_ovf <= 1'b0;
          ev_ok     <= commit;
          ev_ovf    <= end_store && frame_ovf;
        end
      end

      // the Gray copy follows one cycle after the length is written
      commit_gray <= gray8(commit_count);

      above_xoff <= (used > xoff_level);
      below_xon  <= (used < xon_level);
    end
  end

  // frame lengths, written at the commit, read by the core after the count has crossed
  logic [6:0]  len_raddr;
  logic [10:0] len_rdata;

  tm_rf #(.DEPTH(RXF_FRAMES), .WIDTH(11)) u_len (
    .wclk  (clk_rx),
    .we    (commit),
    .waddr (commit_count[6:0]),
    .wdata (end_len),
    .raddr (len_raddr),
    .rdata (len_rdata)
  );

  // beat storage
  logic [RXF_AW-1:0] ram_raddr;
  logic              ram_re;
  word144_t          ram_rdata;
  logic              ram_rvalid;
  logic              ram_single;
  logic              ram_double;

  tm_sram_2c #(.DEPTH(RXF_DEPTH), .WIDTH(144), .CODE(1'b1), .MEM_ID(MEM_ID)) u_ram (
    .wclk        (clk_rx),
    .wrst_n      (rst_rx_n),
    .we          (wr_en),
    .waddr       (wr_addr),
    .wdata       ({wr_data, ecc_low_q ^ ecc_high_q}),
    .rclk        (clk_core),
    .rrst_n      (rst_core_n),
    .re          (ram_re),
    .raddr       (ram_raddr),
    .rdata       (ram_rdata),
    .rvalid      (ram_rvalid),
    .rerr_single (ram_single),
    .rerr_double (ram_double),
    .mem_ctl     (mem_ctl),
    .mem_stat    (mem_stat)
  );

  // core side: committed frames
  logic [7:0] commit_gray_core;
  logic [7:0] frames_committed;
  logic [7:0] frames_started;

  tm_sync #(.WIDTH(8)) u_commit_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (commit_gray),
    .q     (commit_gray_core)
  );

  assign frames_committed = ungray8(commit_gray_core);
  assign len_raddr        = frames_started[6:0];

  // read requests
  typedef struct packed {
    logic        sop;
    logic        eop;
    logic [3:0]  hi;
    logic [10:0] len;
  } tag_t;

  typedef struct packed {
    word144_t word;
    logic     err;
    tag_t     tag;
  } entry_t;

  logic        issuing;
  logic [10:0] cur_len;
  logic [6:0]  beats_left;
  logic        first_beat;
  logic [8:0]  read_addr;
  logic [9:0]  free_ptr;
  tag_t        tag_new;
  tag_t        tag_d1;
  tag_t        tag_d2;
  logic        re_d1;
  logic        re_d2;
  logic [2:0]  pf_level;
  logic        credit;
  logic        last_beat;
  logic [3:0]  last_hi;

  assign last_hi       = cur_len[3:0] - 4'd1;
  assign last_beat     = (beats_left == 7'd1);
  assign credit        = (3'(pf_level) + 3'(re_d1) + 3'(re_d2)) < 3'd4;
  assign ram_re        = issuing && credit;
  assign ram_raddr     = read_addr;

  always_comb begin
    tag_new.sop = first_beat;
    tag_new.eop = last_beat;
    tag_new.hi  = last_beat ? last_hi : 4'hF;
    tag_new.len = cur_len;
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      issuing        <= 1'b0;
      cur_len        <= '0;
      beats_left     <= '0;
      first_beat     <= 1'b0;
      read_addr      <= '0;
      frames_started <= '0;
      free_ptr       <= '0;
      free_gray      <= '0;
      re_d1          <= 1'b0;
      re_d2          <= 1'b0;
      tag_d1         <= '0;
      tag_d2         <= '0;
    end else begin
      if (!issuing) begin
        if (frames_committed != frames_started) begin
          issuing        <= 1'b1;
          cur_len        <= len_rdata;
          beats_left     <= 7'((len_rdata + 11'd15) >> 4);
          first_beat     <= 1'b1;
          frames_started <= frames_started + 8'd1;
        end
      end else if (ram_re) begin
        read_addr  <= read_addr + 9'd1;
        beats_left <= beats_left - 7'd1;
        first_beat <= 1'b0;
        if (last_beat)
          issuing <= 1'b0;
      end

      re_d1  <= ram_re;
      re_d2  <= re_d1;
      tag_d1 <= tag_new;
      tag_d2 <= tag_d1;

      // a beat is free once its data are out of the SRAM
      if (ram_rvalid) begin
        free_ptr  <= free_ptr + 10'd1;
        free_gray <= gray10(free_ptr + 10'd1);
      end
    end
  end

  // prefetch
  entry_t pf_in;
  entry_t pf_out;
  logic   pf_valid;
  logic   pf_wready;
  logic   unused_pf;

  assign pf_in.word = ram_rdata;
  assign pf_in.err  = ram_double;
  assign pf_in.tag  = tag_d2;

  tm_sfifo #(.WIDTH($bits(entry_t)), .DEPTH(4)) u_prefetch (
    .clk     (clk_core),
    .rst_n   (rst_core_n),
    .w_valid (ram_rvalid),
    .w_ready (pf_wready),
    .w_data  (pf_in),
    .r_valid (pf_valid),
    .r_ready (rx_ready),
    .r_data  (pf_out),
    .level   (pf_level)
  );

  assign unused_pf = pf_wready ^ ram_single;

  assign rx_valid     = pf_valid;
  assign rx_beat.data = pf_out.word.data;
  assign rx_beat.ecc  = pf_out.word.ecc;
  assign rx_beat.sop  = pf_out.tag.sop;
  assign rx_beat.eop  = pf_out.tag.eop;
  assign rx_beat.lo   = 4'd0;
  assign rx_beat.hi   = pf_out.tag.hi;
  assign rx_beat.err  = pf_out.err;
  assign rx_len       = pf_out.tag.len;

endmodule
