// SRAM read side: the second latency stage with correction, and the error counters of one memory.
// The stored word from the first stage is normally checked and corrected on its way into the
// output register, so rdata comes straight from flops. With SPLIT (beat code only) the syndrome
// is located before that register and the flip is made after it, which takes the correction off
// the block RAM output at the cost of one LUT level on rdata. Counters saturate at 0xFFFF, and a
// clear in the same cycle as an error wins.
module tm_mem_check
  import tm_pkg::*;
#(
  parameter int         WIDTH  = 36,
  parameter bit         CODE   = 1'b0,
  parameter bit         SPLIT  = 1'b0,
  parameter int         AW     = 9,
  parameter logic [7:0] MEM_ID = 8'hFF,
  parameter int         R      = (WIDTH <= 1) ? 2 : (WIDTH <= 4) ? 3 : (WIDTH <= 11) ? 4 : (WIDTH <= 26) ? 5 :
                                 (WIDTH <= 57) ? 6 : (WIDTH <= 120) ? 7 : (WIDTH <= 247) ? 8 : 9,
  parameter int         SW     = CODE ? WIDTH : WIDTH + R + 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  input  logic [SW-1:0]    in_word,
  input  logic [AW-1:0]    in_addr,
  output logic [WIDTH-1:0] rdata,
  output logic             rvalid,
  output logic             rerr_single,
  output logic             rerr_double,
  input  mem_ctl_t         mem_ctl,
  output mem_stat_t        mem_stat
);

  if (SPLIT && !CODE) begin : g_bad_split
    $error("tm_mem_check: SPLIT needs CODE 1");
  end

  logic [AW-1:0] out_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      rvalid <= 1'b0;
    else
      rvalid <= in_valid;
  end

  always_ff @(posedge clk) begin
    if (in_valid)
      out_addr <= in_addr;
  end

  if (SPLIT) begin : g_split
    // locate both halves before the register
    logic [1:0][15:0] lo_hot;
    logic [1:0][7:0]  hi_hot;
    logic [1:0]       parity;
    logic [1:0]       half_single;
    logic [1:0]       half_double;

    for (genvar h = 0; h < 2; h++) begin : g_locate
      tm_secded_locate #(.W(64)) u_locate (
        .data   (in_word[16 + 64 * h +: 64]),
        .check  (in_word[8 * h +: 8]),
        .lo_hot (lo_hot[h]),
        .hi_hot (hi_hot[h]),
        .parity (parity[h]),
        .single (half_single[h]),
        .double (half_double[h])
      );
    end

    logic [SW-1:0]    held_word;
    logic [1:0][15:0] held_lo;
    logic [1:0][7:0]  held_hi;
    logic [1:0]       held_parity;
    logic [1:0]       held_single;
    logic [1:0]       held_double;

    always_ff @(posedge clk) begin
      if (in_valid) begin
        held_word   <= in_word;
        held_lo     <= lo_hot;
        held_hi     <= hi_hot;
        held_parity <= parity;
        held_single <= half_single;
        held_double <= half_double;
      end
    end

    // flip after the register
    logic [127:0] data;
    logic [15:0]  ecc;

    for (genvar h = 0; h < 2; h++) begin : g_flip
      tm_secded_flip #(.W(64)) u_flip (
        .data            (held_word[16 + 64 * h +: 64]),
        .check           (held_word[8 * h +: 8]),
        .lo_hot          (held_lo[h]),
        .hi_hot          (held_hi[h]),
        .parity          (held_parity[h]),
        .corrected       (data[64 * h +: 64]),
        .corrected_check (ecc[8 * h +: 8])
      );
    end

    assign rdata       = {data, ecc};
    assign rerr_double = rvalid && (|held_double);
    assign rerr_single = rvalid && (|held_single) && !(|held_double);
  end else begin : g_direct
    logic [WIDTH-1:0] corrected;
    logic             fix_single;
    logic             fix_double;

    if (CODE) begin : g_beat
      logic [15:0]  ecc;
      logic [127:0] data;
      logic [1:0]   half_single;
      logic [1:0]   half_double;

      for (genvar h = 0; h < 2; h++) begin : g_half
        tm_secded_fix #(.W(64)) u_fix (
          .data            (in_word[16 + 64 * h +: 64]),
          .check           (in_word[8 * h +: 8]),
          .corrected       (data[64 * h +: 64]),
          .corrected_check (ecc[8 * h +: 8]),
          .single          (half_single[h]),
          .double          (half_double[h])
        );
      end

      assign corrected  = {data, ecc};
      assign fix_double = |half_double;
      assign fix_single = (|half_single) && !fix_double;
    end else begin : g_word
      logic [R:0] check;

      tm_secded_fix #(.W(WIDTH), .R(R)) u_fix (
        .data            (in_word[WIDTH-1:0]),
        .check           (in_word[SW-1:WIDTH]),
        .corrected       (corrected),
        .corrected_check (check),
        .single          (fix_single),
        .double          (fix_double)
      );

      logic unused;
      assign unused = ^check;
    end

    // output stage
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        rerr_single <= 1'b0;
        rerr_double <= 1'b0;
      end else begin
        rerr_single <= in_valid && fix_single;
        rerr_double <= in_valid && fix_double;
      end
    end

    always_ff @(posedge clk) begin
      if (in_valid)
        rdata <= corrected;
    end
  end

  // counters
  logic        selected;
  logic [15:0] sbe_count;
  logic [15:0] dbe_count;
  logic [15:0] last_addr;

  assign selected = (mem_ctl.sel == MEM_ID);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sbe_count <= '0;
      dbe_count <= '0;
      last_addr <= '0;
    end else if (selected && mem_ctl.clear) begin
      sbe_count <= '0;
      dbe_count <= '0;
      last_addr <= '0;
    end else begin
      if (rerr_single && (sbe_count != 16'hFFFF))
        sbe_count <= sbe_count + 16'd1;
      if (rerr_double && (dbe_count != 16'hFFFF))
        dbe_count <= dbe_count + 16'd1;
      if (rerr_single || rerr_double)
        last_addr <= 16'(out_addr);
    end
  end

  logic unused_ctl;
  assign unused_ctl = mem_ctl.inj_single ^ mem_ctl.inj_double;

  assign mem_stat = selected ? {sbe_count, dbe_count, last_addr} : '0;

endmodule
