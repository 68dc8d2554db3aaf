module wdb_req_in (
  input  logic                 clk,
  input  logic                 rst_early,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 rxreq0_valid,
  output logic                 rxreq0_ready,
  input  logic [6:0]           rxreq0_opcode,
  input  logic [11:0]          rxreq0_txnid,
  input  logic [10:0]          rxreq0_srcid,
  input  logic [51:0]          rxreq0_addr,
  input  logic [2:0]           rxreq0_size,
  input  logic                 rxreq0_ns,
  input  logic [3:0]           rxreq0_memattr,
  input  logic [3:0]           rxreq0_qos,
  input  logic                 rxreq1_valid,
  output logic                 rxreq1_ready,
  input  logic [6:0]           rxreq1_opcode,
  input  logic [11:0]          rxreq1_txnid,
  input  logic [10:0]          rxreq1_srcid,
  input  logic [51:0]          rxreq1_addr,
  input  logic [2:0]           rxreq1_size,
  input  logic                 rxreq1_ns,
  input  logic [3:0]           rxreq1_memattr,
  input  logic [3:0]           rxreq1_qos,
  input  logic                 txrsp0_ready,
  input  logic                 txrsp1_ready,
  input  logic                 req_enable,
  input  logic [5:0]           free_count_next,
  input  logic [1:0][2:0]      rsp_count_stay,
  input  logic [1:0][2:0]      rsp_count_pop,
  output logic [1:0]           request_valid,
  output logic [1:0]           request_legal,
  output logic [1:0][45:0]     request_line,
  output logic [1:0][1:0]      request_absent,
  output logic [1:0][24:0]     request_attr,
  output logic [1:0][10:0]     request_srcid,
  output logic [1:0][11:0]     request_txnid
);

  logic [1:0]       valid_in;
  logic [1:0]       ready;
  logic [1:0]       capture_enable;
  logic [1:0][6:0]  opcode_in;
  logic [1:0][11:0] txnid_in;
  logic [1:0][10:0] srcid_in;
  logic [1:0][51:0] addr_in;
  logic [1:0][2:0]  size_in;
  logic [1:0]       ns_in;
  logic [1:0][3:0]  memattr_in;
  logic [1:0][3:0]  qos_in;
  logic [1:0][6:0]  opcode;
  logic [1:0][51:0] addr;
  logic [1:0][2:0]  size;
  logic [1:0]       ns;
  logic [1:0][3:0]  memattr;
  logic [1:0][3:0]  qos;
  logic [1:0][7:0]  ready_table;
  logic [1:0]       ready_next;

  assign valid_in = {rxreq1_valid, rxreq0_valid};
  assign rxreq0_ready = ready[0];
  assign rxreq1_ready = ready[1];

  // capture registers
  assign capture_enable = (valid_in & ready) | {2{rst_early | rst}};

  assign opcode_in = {rxreq1_opcode, rxreq0_opcode};
  assign txnid_in = {rxreq1_txnid, rxreq0_txnid};
  assign srcid_in = {rxreq1_srcid, rxreq0_srcid};
  assign addr_in = {rxreq1_addr, rxreq0_addr};
  assign size_in = {rxreq1_size, rxreq0_size};
  assign ns_in = {rxreq1_ns, rxreq0_ns};
  assign memattr_in = {rxreq1_memattr, rxreq0_memattr};
  assign qos_in = {rxreq1_qos, rxreq0_qos};

  for (genvar port = 0; port < 2; port++) begin : g_capture
    logic        capture_clk;
    logic [6:0]  opcode_q;
    logic [11:0] txnid_q;
    logic [10:0] srcid_q;
    logic [51:0] addr_q;
    logic [2:0]  size_q;
    logic        ns_q;
    logic [3:0]  memattr_q;
    logic [3:0]  qos_q;

    wdb_clock_gate u_capture_gate (
      .clk(clk),
      .enable(capture_enable[port]),
      .test_enable(scan_en),
      .gclk(capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      opcode_q <= opcode_in[port];
      txnid_q <= txnid_in[port];
      srcid_q <= srcid_in[port];
      addr_q <= addr_in[port];
      size_q <= size_in[port];
      ns_q <= ns_in[port];
      memattr_q <= memattr_in[port];
      qos_q <= qos_in[port];
    end

    assign opcode[port] = opcode_q;
    assign request_txnid[port] = txnid_q;
    assign request_srcid[port] = srcid_q;
    assign addr[port] = addr_q;
    assign size[port] = size_q;
    assign ns[port] = ns_q;
    assign memattr[port] = memattr_q;
    assign qos[port] = qos_q;
  end

  always_ff @(posedge clk) begin
    request_valid <= valid_in & ready & {2{~rst}};
  end

  // request check in R1
  for (genvar port = 0; port < 2; port++) begin : g_check
    logic opcode_ok;
    logic full;
    logic partial_beat;

    assign opcode_ok = (opcode[port][6:3] == 4'b0011) & ~opcode[port][1];
    assign full = opcode[port][0];
    assign request_legal[port] = request_valid[port] & opcode_ok & (size[port] != 3'd7) & (~full | (size[port] == 3'd6));

    // a write below 64 bytes lies in one half of the line
    assign partial_beat = size[port] != 3'd6;
    assign request_absent[port] = {partial_beat & ~addr[port][5], partial_beat & addr[port][5]};

    assign request_line[port] = addr[port][51:6];
    assign request_attr[port] = {6'b001110, full, addr[port][5:0], size[port], ns[port], memattr[port], qos[port]};
  end

  // ready for the next cycle; the port inputs only select among precomputed terms
  always_comb begin
    for (int port = 0; port < 2; port++) begin
      for (int sel = 0; sel < 8; sel++) begin
        logic       taken0;
        logic       taken1;
        logic [2:0] queued;
        logic [2:0] own;
        logic [5:0] needed;
        taken0 = sel[2] & ready[0];
        taken1 = sel[1] & ready[1];
        queued = sel[0] ? rsp_count_pop[port] : rsp_count_stay[port];
        own = port == 0 ? 3'(taken0) : 3'(taken1);
        needed = 6'(port + 1) + 6'(taken0) + 6'(taken1);
        ready_table[port][sel] = ~rst_early & req_enable & (free_count_next >= needed) & (queued + own <= 3'd3);
      end
    end
  end

  assign ready_next[0] = ready_table[0][{rxreq0_valid, rxreq1_valid, txrsp0_ready}];
  assign ready_next[1] = ready_table[1][{rxreq0_valid, rxreq1_valid, txrsp1_ready}];

  always_ff @(posedge clk) begin
    ready <= ready_next;
  end

endmodule
