// SDRAM read path: fixed-phase transfer of the captured DQ, latency tap and beat assembly.
// The DQ input register sits in the I/O cell on clk_sdram_rd, and its output is taken into
// clk_sdram here on every cycle. Each READ command drops a tag into a delay line, and the tap
// chosen by the capture latency marks the cycle in which word 0 of that beat is in the
// transfer register. Four words make a beat, which goes to the read-data FIFO.
module tm_sdram_rdpath
  import tm_sdram_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic [31:0]       dq_in,         // clk_sdram_rd, straight from the input register
  input  logic [3:0]        latency,
  input  logic              issue,         // READ command goes out this edge
  input  logic              issue_side,
  input  logic [3:0]        issue_id,
  input  logic              issue_last,
  input  logic [BEAT_ADDR_W-1:0] issue_addr,
  output logic              push,
  output sd_rbeat_t         push_beat,
  input  logic [$clog2(RD_DEPTH):0] fifo_level,
  output logic              room,          // another READ may be issued
  output logic              idle           // no READ waiting for its data
);

  typedef struct packed {
    logic       valid;
    logic       side;
    logic [3:0] id;
    logic       last;
    logic [2:0] slot;
  } tag_t;

  // fixed-phase transfer from clk_sdram_rd
  logic [31:0] dq_q;

  always_ff @(posedge clk)
    dq_q <= dq_in;

  // READ addresses, kept in eight slots used in turn, and the tag carries the slot number.
  // The slot at the pointer takes the address in every cycle and keeps it once a READ moves
  // the pointer on. READs are at least four cycles apart, so a slot is written again no
  // sooner than 28 cycles later, long after its tag has left the delay line.
  logic [2:0]                    slot;
  logic [7:0][BEAT_ADDR_W-1:0]   slot_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      slot <= '0;
    else
      slot <= slot + 3'(issue);
  end

  always_ff @(posedge clk)
    slot_addr[slot] <= issue_addr;

  // tag delay line, stage k holds the READ of k cycles ago
  tag_t [CAPTURE_MAX-1:0] line;
  tag_t                 tap;
  tag_t                 entry;

  assign entry.valid = issue;
  assign entry.side  = issue_side;
  assign entry.id    = issue_id;
  assign entry.last  = issue_last;
  assign entry.slot  = slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      line <= '0;
    else
      line <= {line[CAPTURE_MAX-2:0], entry};
  end

  // The tap is registered, so it is taken one stage early
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      tap <= '0;
    else if (latency == '0)
      tap <= entry;
    else
      tap <= line[latency - 1'b1];
  end

  // beat assembly
  logic [1:0]      word;
  logic            busy;
  logic [2:0][31:0] held;
  logic            held_side;
  logic [3:0]      held_id;
  logic            held_last;
  logic [BEAT_ADDR_W-1:0] held_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word      <= '0;
      busy      <= 1'b0;
      held_side <= 1'b0;
      held_id   <= '0;
      held_last <= 1'b0;
      held_addr <= '0;
    end else if (tap.valid) begin
      word      <= 2'd1;
      busy      <= 1'b1;
      held_side <= tap.side;
      held_id   <= tap.id;
      held_last <= tap.last;
      held_addr <= slot_addr[tap.slot];
    end else if (busy) begin
      word <= word + 1'b1;
      busy <= (word != 2'd3);
    end
  end

  always_ff @(posedge clk) begin
    if (tap.valid)
      held[0] <= dq_q;
    else if (busy && word != 2'd3)
      held[word] <= dq_q;
  end

  assign push                = busy && (word == 2'd3);
  assign push_beat.side = held_side;
  assign push_beat.id   = held_id;
  assign push_beat.last = held_last;
  assign push_beat.addr = held_addr;
  assign push_beat.data = {dq_q, held[2], held[1], held[0]};

  // Beats issued but not yet pushed are counted against the FIFO, so it can never overflow.
  // The FIFO level is registered first and the room flag is a cycle late as well, and
  // neither sees the READ of the current cycle, so three entries are kept spare. The
  // four-cycle READ spacing means no more than one READ can be missing from the sum.
  localparam int LW = $clog2(RD_DEPTH) + 2;
  localparam logic [LW-1:0] ROOM_LIMIT = LW'(RD_DEPTH - 4);

  logic [$clog2(RD_DEPTH):0] inflight;
  logic [$clog2(RD_DEPTH):0] level_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inflight <= '0;
      level_q  <= '0;
      room     <= 1'b0;
    end else begin
      inflight <= inflight + issue - push;
      level_q  <= fifo_level;
      room     <= (LW'(level_q) + LW'(inflight)) <= ROOM_LIMIT;
    end
  end

  assign idle = (inflight == '0);

`ifndef SYNTHESIS
  // Every READ between its issue and its beat assembly holds a slot, so at most seven may be
  // in flight for the slot at the pointer to be free.
  always @(posedge clk or negedge rst_n) begin
    if (rst_n) begin : live_slots
      int live;
      live = int'(tap.valid);
      for (int k = 0; k < CAPTURE_MAX; k++)
        live += int'(line[k].valid);
      assert (live <= 7)
        else $error("tm_sdram_rdpath: READ address slot written while its tag is in flight");
    end
  end
`endif

endmodule
