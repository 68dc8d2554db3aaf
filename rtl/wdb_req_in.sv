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
  input  logic                 req_enable_next,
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

  localparam int REQ_W = 7 + 12 + 11 + 52 + 3 + 1 + 4 + 4;

  logic [1:0]            valid_in;
  logic [1:0][REQ_W-1:0] request_in;
  logic [1:0][REQ_W-1:0] request;
  logic [1:0]            ready;
  logic [1:0]            capture_enable;
  logic [1:0][15:0]      ready_table;
  logic [1:0]            ready_next;

  assign valid_in = {rxreq1_valid, rxreq0_valid};
  assign request_in[0] = {rxreq0_opcode, rxreq0_txnid, rxreq0_srcid, rxreq0_addr, rxreq0_size, rxreq0_ns, rxreq0_memattr, rxreq0_qos};
  assign request_in[1] = {rxreq1_opcode, rxreq1_txnid, rxreq1_srcid, rxreq1_addr, rxreq1_size, rxreq1_ns, rxreq1_memattr, rxreq1_qos};
  assign rxreq0_ready = ready[0];
  assign rxreq1_ready = ready[1];

  // capture registers
  assign capture_enable = (valid_in & ready) | {2{rst_early | rst}};

  for (genvar port = 0; port < 2; port++) begin : g_capture
    logic             capture_clk;
    logic [REQ_W-1:0] captured;

    wdb_clock_gate u_capture_gate (
      .clk(clk),
      .enable(capture_enable[port]),
      .test_enable(scan_en),
      .gclk(capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      captured <= request_in[port];
    end

    assign request[port] = captured;
  end

  always_ff @(posedge clk) begin
    request_valid <= valid_in & ready & {2{~rst}};
  end

  // request check in R1
  for (genvar port = 0; port < 2; port++) begin : g_check
    logic [6:0]  opcode;
    logic [51:0] addr;
    logic [2:0]  size;
    logic        ns;
    logic [3:0]  memattr;
    logic [3:0]  qos;
    logic        full;
    logic        partial;

    assign {opcode, request_txnid[port], request_srcid[port], addr, size, ns, memattr, qos} = request[port];

    assign full = opcode[0];
    assign request_legal[port] = request_valid[port] & (opcode[6:3] == 4'b0011) & ~opcode[1] & (size != 3'd7) & (~full | (size == 3'd6));

    // a write below 64 bytes lies in one half of the line
    assign partial = size != 3'd6;
    assign request_absent[port] = {partial & ~addr[5], partial & addr[5]};

    assign request_line[port] = addr[51:6];
    assign request_attr[port] = {6'b001110, full, addr[5:0], size, ns, memattr, qos};
  end

  // next ready, with the port inputs as late selects of precomputed terms.
  // Both ports are ready while two entries are spare. With one spare, it is
  // offered to the favoured port, and the favour passes to the other port
  // when the favoured one takes a request or stays idle while the other
  // waits, so neither port can keep the last entry from the other.
  logic       favour;
  logic [3:0] favour_table;
  logic       favour_next;

  for (genvar pattern = 0; pattern < 16; pattern++) begin : g_ready
    logic       valid0;
    logic       valid1;
    logic       taken0;
    logic       taken1;
    logic [1:0] room;
    logic       two_spare;
    logic       one_spare;
    logic       favour_pass;
    logic       favour_after;

    assign valid0 = (pattern / 8) % 2 == 1;
    assign valid1 = (pattern / 4) % 2 == 1;
    assign taken0 = valid0 & ready[0];
    assign taken1 = valid1 & ready[1];

    for (genvar port = 0; port < 2; port++) begin : g_room
      logic [2:0] queued;
      logic [2:0] own;

      assign queued = ((pattern / (2 - port)) % 2 == 1) ? rsp_count_pop[port] : rsp_count_stay[port];
      assign own = port == 0 ? 3'(taken0) : 3'(taken1);
      assign room[port] = req_enable_next & (queued + own <= 3'd3);
    end

    assign two_spare = free_count_next >= 6'd2 + 6'(taken0) + 6'(taken1);
    assign one_spare = free_count_next >= 6'd1 + 6'(taken0) + 6'(taken1);

    assign favour_pass = favour ? (taken1 | (~valid1 & valid0)) : (taken0 | (~valid0 & valid1));
    assign favour_after = favour ^ favour_pass;

    assign ready_table[0][pattern] = room[0] & (two_spare | (one_spare & (~favour_after | ~room[1])));
    assign ready_table[1][pattern] = room[1] & (two_spare | (one_spare & (favour_after | ~room[0])));

    if (pattern % 4 == 0) begin : g_favour
      assign favour_table[pattern / 4] = favour_after;
    end
  end

  assign ready_next[0] = ready_table[0][{rxreq0_valid, rxreq1_valid, txrsp0_ready, txrsp1_ready}];
  assign ready_next[1] = ready_table[1][{rxreq0_valid, rxreq1_valid, txrsp0_ready, txrsp1_ready}];
  assign favour_next = favour_table[{rxreq0_valid, rxreq1_valid}];

  always_ff @(posedge clk) begin
    if (rst_early) begin
      ready <= '0;
    end else begin
      ready <= ready_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      favour <= 1'b0;
    end else begin
      favour <= favour_next;
    end
  end

endmodule
