// Destination lookup and class mapping for the first beat of a frame
//
// A request carries the first beat of a port's head frame and is registered on entry. In the
// next cycle we hash the destination address into a 512-entry direct-mapped table, read the
// entry and work out the class from the VLAN priority or the DSCP. Two cycles later the entry
// is compared with the address and the result goes out registered, four cycles after the
// request. The table is
// written and read back from registers through the same RAM ports, cleared after reset, and a
// register read only takes the read port in a cycle without a request.
module tm_classifier_lookup
  import tm_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic                        req_valid,
  input  logic [1:0]                  req_port,
  input  logic [127:0]                req_data,
  input  logic [LEN_W-1:0]            req_len,

  output logic                        res_valid,
  output logic [1:0]                  res_port,
  output logic [QID_W-1:0]            res_qid,
  output logic [LEN_W-1:0]            res_len,
  output logic                        res_hit,
  output logic                        res_vlan,

  input  logic [NPORT-1:0][1:0]       default_port,
  input  logic [NPORT-1:0][2:0]       default_class,
  input  logic [7:0][2:0]             pcp_map,
  input  logic [63:0][2:0]            dscp_map,

  // table commands from the registers
  input  logic                        cmd_write,     // write {valid, port, mac} at hash(mac)
  input  logic                        cmd_read,      // read the entry at cmd_index
  input  logic [47:0]                 cmd_mac,
  input  logic [1:0]                  cmd_port,
  input  logic                        cmd_entry_valid,
  input  logic [8:0]                  cmd_index,
  output logic                        busy,
  output logic [8:0]                  cmd_hash,
  output logic [47:0]                 read_mac,
  output logic [1:0]                  read_port,
  output logic                        read_valid,
  output logic                        read_done,     // strobe with the read result
  output logic                        init_done,

  input  mem_ctl_t                    mem_ctl,
  output mem_stat_t                   mem_stat
);

  localparam int TABLE_DEPTH = 512;
  localparam int INDEX_W     = $clog2(TABLE_DEPTH);
  localparam int ENTRY_W     = 1 + 2 + 48;

  localparam logic [15:0] TPID_VLAN = 16'h8100;
  localparam logic [15:0] TYPE_IPV4 = 16'h0800;
  localparam logic [15:0] TYPE_IPV6 = 16'h86DD;

  // Address byte 0 (first on the wire) is the most significant, as addresses are written.
  function automatic logic [47:0] dest_addr(input logic [127:0] data);
    logic [47:0] mac;
    for (int i = 0; i < 6; i++)
      mac[47 - 8 * i -: 8] = data[8 * i +: 8];
    return mac;
  endfunction

  function automatic logic [INDEX_W-1:0] table_hash(input logic [47:0] mac);
    return mac[8:0] ^ mac[17:9] ^ mac[26:18] ^ mac[35:27] ^ mac[44:36] ^ {6'b000000, mac[47:45]};
  endfunction

  typedef struct packed {
    logic              valid;
    logic [1:0]        port;
    logic [47:0]       mac;
    logic [2:0]        cls;
    logic              vlan;
    logic [LEN_W-1:0]  len;
  } stage_t;

  logic                in_valid;
  logic [1:0]          in_port;
  logic [127:0]        in_data;
  logic [LEN_W-1:0]    in_len;
  logic [47:0]         req_mac;
  logic [15:0]         ether_type;
  // bit 4 of byte 14 and the low bits of byte 15 belong to no class field
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0]          byte14;
  logic [7:0]          byte15;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [5:0]          dscp;
  logic [2:0]          req_cls;
  logic                req_vlan;
  stage_t              st1, st2;

  logic                init_run;
  logic [INDEX_W-1:0]  init_index;
  logic                pend_write;
  logic                pend_read;
  logic                read_start;
  logic [1:0]          read_stage;
  logic [47:0]         pend_mac;
  logic [1:0]          pend_port;
  logic                pend_valid;
  logic [INDEX_W-1:0]  pend_index;

  logic                ram_we;
  logic [INDEX_W-1:0]  ram_waddr;
  logic [ENTRY_W-1:0]  ram_wdata;
  logic                ram_re;
  logic [INDEX_W-1:0]  ram_raddr;
  logic [ENTRY_W-1:0]  ram_rdata;
  logic                entry_valid;
  logic [1:0]          entry_port;
  logic [47:0]         entry_mac;
  logic                hit;

  // request register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_port  <= '0;
      in_data  <= '0;
      in_len   <= '0;
    end else begin
      in_valid <= req_valid;
      if (req_valid) begin
        in_port <= req_port;
        in_data <= req_data;
        in_len  <= req_len;
      end
    end
  end

  // class of the frame
  assign req_mac    = dest_addr(in_data);
  assign ether_type = {in_data[8 * 12 +: 8], in_data[8 * 13 +: 8]};
  assign byte14     = in_data[8 * 14 +: 8];
  assign byte15     = in_data[8 * 15 +: 8];
  assign req_vlan   = ether_type == TPID_VLAN;
  assign dscp       = ether_type == TYPE_IPV4 ? byte15[7:2] : {byte14[3:0], byte15[7:6]};

  always_comb begin
    if (req_vlan)
      req_cls = pcp_map[byte14[7:5]];
    else if (ether_type == TYPE_IPV4 || ether_type == TYPE_IPV6)
      req_cls = dscp_map[dscp];
    else
      req_cls = default_class[in_port];
  end

  // lookup pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      st1       <= '0;
      st2       <= '0;
      res_valid <= 1'b0;
      res_port  <= '0;
      res_qid   <= '0;
      res_len   <= '0;
      res_hit   <= 1'b0;
      res_vlan  <= 1'b0;
    end else begin
      st1 <= {in_valid, in_port, req_mac, req_cls, req_vlan, in_len};
      st2 <= st1;

      res_valid <= st2.valid;
      res_port  <= st2.port;
      res_qid   <= {hit ? entry_port : default_port[st2.port], st2.cls};
      res_len   <= st2.len;
      res_hit   <= hit;
      res_vlan  <= st2.vlan;
    end
  end

  assign {entry_valid, entry_port, entry_mac} = ram_rdata;
  assign hit = entry_valid && entry_mac == st2.mac;

  // table maintenance: clear after reset, then commands one at a time
  assign busy       = init_run || pend_write || pend_read || read_stage != '0;
  assign init_done  = !init_run;
  assign cmd_hash   = table_hash(cmd_mac);
  assign read_start = pend_read && !init_run && !in_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_run   <= 1'b1;
      init_index <= '0;
      pend_write <= 1'b0;
      pend_read  <= 1'b0;
      read_stage <= '0;
      pend_mac   <= '0;
      pend_port  <= '0;
      pend_valid <= 1'b0;
      pend_index <= '0;
      read_mac   <= '0;
      read_port  <= '0;
      read_valid <= 1'b0;
      read_done  <= 1'b0;
    end else begin
      read_done <= 1'b0;

      if (init_run) begin
        init_index <= init_index + 1'b1;
        if (init_index == INDEX_W'(TABLE_DEPTH - 1))
          init_run <= 1'b0;
      end

      if (!busy && cmd_write) begin
        pend_write <= 1'b1;
        pend_mac   <= cmd_mac;
        pend_port  <= cmd_port;
        pend_valid <= cmd_entry_valid;
        pend_index <= cmd_hash;
      end else if (!busy && cmd_read) begin
        pend_read  <= 1'b1;
        pend_index <= cmd_index;
      end

      if (pend_write && !init_run)
        pend_write <= 1'b0;

      if (read_start) begin
        pend_read  <= 1'b0;
        read_stage <= 2'd1;
      end else if (read_stage == 2'd1) begin
        read_stage <= 2'd2;
      end else if (read_stage == 2'd2) begin
        read_stage <= 2'd0;
        read_done  <= 1'b1;
        read_mac   <= entry_mac;
        read_port  <= entry_port;
        read_valid <= entry_valid;
      end
    end
  end

  assign ram_we    = init_run || pend_write;
  assign ram_waddr = init_run ? init_index : pend_index;
  assign ram_wdata = init_run ? '0 : {pend_valid, pend_port, pend_mac};
  assign ram_re    = in_valid || read_start;
  assign ram_raddr = in_valid ? table_hash(req_mac) : pend_index;

  /* verilator lint_off PINCONNECTEMPTY */
  tm_sram_1c #(
    .DEPTH  (TABLE_DEPTH),
    .WIDTH  (ENTRY_W),
    .CODE   (1'b0),
    .MEM_ID (MEM_CL_ADDR)
  ) u_table (
    .clk         (clk),
    .rst_n       (rst_n),
    .we          (ram_we),
    .waddr       (ram_waddr),
    .wdata       (ram_wdata),
    .re          (ram_re),
    .raddr       (ram_raddr),
    .rdata       (ram_rdata),
    .rvalid      (),
    .rerr_single (),
    .rerr_double (),
    .mem_ctl     (mem_ctl),
    .mem_stat    (mem_stat)
  );
  /* verilator lint_on PINCONNECTEMPTY */

`ifndef SYNTHESIS
  // the datapath only asks for lookups once the table is clear, checked after a first reset
  bit reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      reset_seen <= 1'b1;
    else if (reset_seen)
      assert (!(in_valid && init_run)) else $error("lookup during table clear");
`endif

endmodule
