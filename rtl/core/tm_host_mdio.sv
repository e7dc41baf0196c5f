// Clause 22 MDIO master on the shared MDC
//
// The frame engine runs on the divider's clock and enable, one MDC half period per enable.
// The core side hands it a command with a toggle and sees it finish through another toggle,
// which needs no synchronizer because the divided clock is derived from clk_core. MDIO input
// is synchronized in clk_core and sampled at the rising MDC edge, so with the 400 ns minimum
// period the PHY has 340 ns after the previous rising edge to drive the bit.
module tm_host_mdio (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [7:0]  ratio,       // enables every ratio cycles, MDC period 2 * ratio cycles
  input  logic        start,       // ignored while busy
  input  logic        read,
  input  logic [4:0]  phy_addr,
  input  logic [4:0]  reg_addr,
  input  logic [15:0] wdata,
  output logic        busy,
  output logic [15:0] rdata,

  output logic        mdc,
  output logic        mdio_out,
  output logic        mdio_oe,
  input  logic        mdio_in
);

  logic        mdio_clk;
  logic        mdio_en;
  logic        mdio_sync;
  logic        request;
  logic        accepted;
  logic        done;
  logic        active;
  logic        phase;
  logic        reading;
  logic [5:0]  bit_index;
  logic [5:0]  next_bit;
  logic [31:0] shift;

  tm_clk_div #(.W(8)) u_div (
    .clk     (clk),
    .rst_n   (rst_n),
    .ratio   (ratio),
    .clk_out (mdio_clk),
    .en_out  (mdio_en)
  );

  tm_sync u_sync_in (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (mdio_in),
    .q     (mdio_sync)
  );

  // command handshake, core clock
  assign busy = request != done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      request <= 1'b0;
    else if (start && !busy)
      request <= ~request;
  end

  // frame engine: 32 preamble ones, ST, OP, PHYAD, REGAD, TA, 16 data bits
  assign next_bit = bit_index + 6'd1;

  always_ff @(posedge mdio_clk or negedge rst_n) begin
    if (!rst_n) begin
      accepted  <= 1'b0;
      done      <= 1'b0;
      active    <= 1'b0;
      phase     <= 1'b0;
      reading   <= 1'b0;
      bit_index <= '0;
      shift     <= '0;
      rdata     <= '0;
      mdc       <= 1'b0;
      mdio_out  <= 1'b1;
      mdio_oe   <= 1'b0;
    end else if (mdio_en) begin
      if (!active) begin
        mdc <= 1'b0;
        if (request != accepted) begin
          accepted  <= request;
          active    <= 1'b1;
          phase     <= 1'b0;
          reading   <= read;
          bit_index <= '0;
          mdio_oe   <= 1'b1;
          mdio_out  <= 1'b1;
          shift     <= {2'b01, read ? 2'b10 : 2'b01, phy_addr, reg_addr,
                        read ? 2'b11 : 2'b10, read ? 16'h0000 : wdata};
        end
      end else if (!phase) begin
        mdc   <= 1'b1;
        phase <= 1'b1;
        if (reading && bit_index >= 6'd48)
          rdata <= {rdata[14:0], mdio_sync};
      end else begin
        mdc   <= 1'b0;
        phase <= 1'b0;
        if (bit_index == 6'd63) begin
          active   <= 1'b0;
          done     <= accepted;
          mdio_oe  <= 1'b0;
          mdio_out <= 1'b1;
        end else begin
          bit_index <= next_bit;
          if (next_bit >= 6'd32) begin
            mdio_out <= shift[31];
            shift    <= {shift[30:0], 1'b0};
          end
          // the PHY drives from the second turnaround bit of a read
          if (reading && next_bit >= 6'd46)
            mdio_oe <= 1'b0;
        end
      end
    end
  end

endmodule
