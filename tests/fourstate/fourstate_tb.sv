`timescale 1ns/1ps

`ifndef DUT
`define DUT hn_wdb
`endif

module fourstate_tb;

  localparam integer CHECK_FROM = 12;
  localparam integer LIMIT = 1500;
`ifdef CHECK_MACROS
  localparam WATCHED = 1;
`else
  localparam WATCHED = 0;
`endif

  reg          clk, aclk;
  reg          rst_n, aresetn, scan_en, test_mode;
  reg  [15:0]  scan_in;
  wire [15:0]  scan_out;
  reg          rxreq0_valid, rxreq0_ns, rxreq1_valid, rxreq1_ns;
  wire         rxreq0_ready, rxreq1_ready;
  reg  [6:0]   rxreq0_opcode, rxreq1_opcode;
  reg  [11:0]  rxreq0_txnid, rxreq1_txnid;
  reg  [10:0]  rxreq0_srcid, rxreq1_srcid;
  reg  [51:0]  rxreq0_addr, rxreq1_addr;
  reg  [2:0]   rxreq0_size, rxreq1_size;
  reg  [3:0]   rxreq0_memattr, rxreq0_qos, rxreq1_memattr, rxreq1_qos;
  reg          rxdat0_valid, rxdat1_valid;
  wire         rxdat0_ready, rxdat1_ready;
  reg  [11:0]  rxdat0_txnid, rxdat1_txnid;
  reg  [1:0]   rxdat0_dataid, rxdat1_dataid;
  reg  [255:0] rxdat0_data, rxdat1_data;
  reg  [31:0]  rxdat0_be, rxdat0_parity, rxdat1_be, rxdat1_parity;
  wire         txrsp0_valid, txrsp1_valid;
  reg          txrsp0_ready, txrsp1_ready;
  wire [10:0]  txrsp0_tgtid, txrsp0_srcid, txrsp1_tgtid, txrsp1_srcid;
  wire [11:0]  txrsp0_txnid, txrsp1_txnid;
  wire [5:0]   txrsp0_dbid, txrsp1_dbid;
  wire         mc_link_active;
  wire         mc_req_valid, mc_req_ns;
  reg          mc_req_lcrdv, mc_dat0_lcrdv, mc_dat1_lcrdv;
  wire [6:0]   mc_req_opcode;
  wire [5:0]   mc_req_txnid, mc_dat0_txnid, mc_dat1_txnid;
  wire [10:0]  mc_req_srcid, mc_req_tgtid;
  wire [51:0]  mc_req_addr;
  wire [2:0]   mc_req_size;
  wire [3:0]   mc_req_memattr, mc_req_qos;
  wire         mc_dat0_valid, mc_dat1_valid;
  wire [255:0] mc_dat0_data, mc_dat1_data;
  wire [31:0]  mc_dat0_be, mc_dat0_parity, mc_dat1_be, mc_dat1_parity;
  reg          s_axi_awvalid, s_axi_wvalid, s_axi_bready, s_axi_arvalid, s_axi_rready;
  wire         s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid;
  reg  [7:0]   s_axi_awaddr, s_axi_araddr;
  reg  [31:0]  s_axi_wdata;
  reg  [3:0]   s_axi_wstrb;
  wire [1:0]   s_axi_bresp, s_axi_rresp;
  wire [31:0]  s_axi_rdata;

  `DUT dut (.*);

  integer cycle, unknowns, flits, first_bad;
  reg [8*40:1] first_port;
  reg [5:0] dbid_of [0:15];
  reg       owned [0:15];

  // clocks: aclk rises with every second clk edge
  initial begin
    clk = 0;
    aclk = 0;
    forever begin
      #0.555 clk = 1;
      aclk = ~aclk;
      #0.556 clk = 0;
    end
  end

  // ---------------------------------------------------------------- checks

  task report(input [8*40:1] name);
    begin
      unknowns = unknowns + 1;
      if (first_bad < 0) begin
        first_bad = cycle;
        first_port = name;
      end
      if (unknowns <= 10) $display("unknown value on %0s in cycle %0d", name, cycle);
    end
  endtask

  // any X or Z bit makes the reduction unknown. Icarus 13 misreports $isunknown of a concatenation.
  function unknown(input [511:0] value);
    unknown = (^value) === 1'bx;
  endfunction

  // outputs settle before the falling edge, so they are checked there
  always @(negedge clk) begin
    cycle = cycle + 1;
    if (cycle >= CHECK_FROM) begin
      if (unknown(rxreq0_ready)) report("rxreq0_ready");
      if (unknown(rxreq1_ready)) report("rxreq1_ready");
      if (unknown(rxdat0_ready)) report("rxdat0_ready");
      if (unknown(rxdat1_ready)) report("rxdat1_ready");
      if (unknown(txrsp0_valid)) report("txrsp0_valid");
      if (unknown(txrsp1_valid)) report("txrsp1_valid");
      if (txrsp0_valid === 1'b1 && unknown({txrsp0_tgtid, txrsp0_srcid, txrsp0_txnid, txrsp0_dbid})) report("txrsp0 fields");
      if (txrsp1_valid === 1'b1 && unknown({txrsp1_tgtid, txrsp1_srcid, txrsp1_txnid, txrsp1_dbid})) report("txrsp1 fields");
      if (unknown(mc_link_active)) report("mc_link_active");
      if (unknown(mc_req_valid)) report("mc_req_valid");
      if (unknown(mc_dat0_valid)) report("mc_dat0_valid");
      if (unknown(mc_dat1_valid)) report("mc_dat1_valid");
      if (mc_req_valid === 1'b1 && unknown({mc_req_opcode, mc_req_txnid, mc_req_srcid, mc_req_tgtid, mc_req_addr,
                                               mc_req_size, mc_req_ns, mc_req_memattr, mc_req_qos})) report("mc_req fields");
      if (mc_dat0_valid === 1'b1 && unknown({mc_dat0_txnid, mc_dat0_data, mc_dat0_be, mc_dat0_parity})) report("mc_dat0 fields");
      if (mc_dat1_valid === 1'b1 && unknown({mc_dat1_txnid, mc_dat1_data, mc_dat1_be, mc_dat1_parity})) report("mc_dat1 fields");
      if (unknown(s_axi_awready)) report("s_axi_awready");
      if (unknown(s_axi_wready)) report("s_axi_wready");
      if (unknown(s_axi_arready)) report("s_axi_arready");
      if (unknown(s_axi_bvalid)) report("s_axi_bvalid");
      if (unknown(s_axi_rvalid)) report("s_axi_rvalid");
      if (s_axi_bvalid === 1'b1 && unknown(s_axi_bresp)) report("s_axi_bresp");
      if (s_axi_rvalid === 1'b1 && unknown({s_axi_rdata, s_axi_rresp})) report("s_axi_rdata or rresp");
    end
    if (txrsp0_valid === 1'b1 && txrsp0_txnid < 16) begin
      dbid_of[txrsp0_txnid] = txrsp0_dbid;
      owned[txrsp0_txnid] = 1;
    end
    if (txrsp1_valid === 1'b1 && txrsp1_txnid < 16) begin
      dbid_of[txrsp1_txnid] = txrsp1_dbid;
      owned[txrsp1_txnid] = 1;
    end
    if (mc_req_valid === 1'b1) flits = flits + 1;
    if (cycle > LIMIT) finish("the traffic did not finish");
  end

  task finish(input [8*40:1] why);
    begin
      if (unknowns > 0)
        $display("FOURSTATE FAIL: %0d unknown values from cycle %0d on, the first on %0s", unknowns, first_bad, first_port);
      else if (same_word(0) > 0)
        $display("FOURSTATE FAIL: %0d macro clock edges wrote and read one word", same_word(0));
      else if (why != "")
        $display("FOURSTATE FAIL: %0s (%0d flits by cycle %0d)", why, flits, cycle);
      else
        $display("FOURSTATE PASS: no control output unknown in cycles %0d to %0d%0s, %0d flits", CHECK_FROM, cycle,
                 WATCHED ? ", no macro word written and read at one edge" : "", flits);
      $finish;
    end
  endtask

`ifdef CHECK_MACROS
  // every macro, at every edge of its own clock: never a write and a read of one word
`define WATCH(name, path) fourstate_macro_watch name (.clk(path.clk), .write_enable(path.write_enable), \
    .write_address(path.write_address), .read_enable(path.read_enable), .read_address(path.read_address));
  `WATCH(watch_g0_lane0, dut.g_bank[0].u_bank_group.g_lane[0].u_data)
  `WATCH(watch_g0_lane1, dut.g_bank[0].u_bank_group.g_lane[1].u_data)
  `WATCH(watch_g0_lane2, dut.g_bank[0].u_bank_group.g_lane[2].u_data)
  `WATCH(watch_g0_lane3, dut.g_bank[0].u_bank_group.g_lane[3].u_data)
  `WATCH(watch_g0_side, dut.g_bank[0].u_bank_group.u_side)
  `WATCH(watch_g1_lane0, dut.g_bank[1].u_bank_group.g_lane[0].u_data)
  `WATCH(watch_g1_lane1, dut.g_bank[1].u_bank_group.g_lane[1].u_data)
  `WATCH(watch_g1_lane2, dut.g_bank[1].u_bank_group.g_lane[2].u_data)
  `WATCH(watch_g1_lane3, dut.g_bank[1].u_bank_group.g_lane[3].u_data)
  `WATCH(watch_g1_side, dut.g_bank[1].u_bank_group.u_side)
  `WATCH(watch_attr0, dut.u_attr_store.g_port[0].u_attr)
  `WATCH(watch_attr1, dut.u_attr_store.g_port[1].u_attr)

  function integer same_word(input dummy);
    same_word = watch_g0_lane0.count + watch_g0_lane1.count + watch_g0_lane2.count + watch_g0_lane3.count
                + watch_g0_side.count + watch_g1_lane0.count + watch_g1_lane1.count + watch_g1_lane2.count
                + watch_g1_lane3.count + watch_g1_side.count + watch_attr0.count + watch_attr1.count;
  endfunction
`else
  function integer same_word(input dummy);
    same_word = 0;
  endfunction
`endif

  // ---------------------------------------------------------------- stimulus

  task automatic request(input port, input [6:0] opcode, input [2:0] size, input [51:0] addr, input [11:0] txnid);
    begin
      @(negedge clk);
      if (port == 0) begin
        rxreq0_valid = 1; rxreq0_opcode = opcode; rxreq0_size = size; rxreq0_addr = addr; rxreq0_txnid = txnid;
        rxreq0_srcid = 11'h20 + txnid; rxreq0_ns = txnid[0]; rxreq0_memattr = txnid[3:0]; rxreq0_qos = ~txnid[3:0];
        while (rxreq0_ready !== 1'b1) @(negedge clk);
        @(negedge clk);
        rxreq0_valid = 0;
      end else begin
        rxreq1_valid = 1; rxreq1_opcode = opcode; rxreq1_size = size; rxreq1_addr = addr; rxreq1_txnid = txnid;
        rxreq1_srcid = 11'h20 + txnid; rxreq1_ns = txnid[0]; rxreq1_memattr = txnid[3:0]; rxreq1_qos = ~txnid[3:0];
        while (rxreq1_ready !== 1'b1) @(negedge clk);
        @(negedge clk);
        rxreq1_valid = 0;
      end
    end
  endtask

  function [31:0] parity_of(input [255:0] data);
    integer k;
    begin
      for (k = 0; k < 32; k = k + 1) parity_of[k] = ~^data[8*k +: 8];
    end
  endfunction

  // both ports at once, one beat each
  task automatic beats(input [11:0] txnid0, input [1:0] dataid0, input [11:0] txnid1, input [1:0] dataid1);
    begin
      @(negedge clk);
      rxdat0_valid = 1; rxdat0_txnid = txnid0; rxdat0_dataid = dataid0;
      rxdat0_data = {8{txnid0[7:0] ^ 8'h5a, 24'h13579b}}; rxdat0_be = 32'hffff_ffff; rxdat0_parity = parity_of(rxdat0_data);
      rxdat1_valid = 1; rxdat1_txnid = txnid1; rxdat1_dataid = dataid1;
      rxdat1_data = {8{txnid1[7:0] ^ 8'ha5, 24'h2468ac}}; rxdat1_be = 32'h0f0f_0f0f; rxdat1_parity = parity_of(rxdat1_data);
      while (rxdat0_ready !== 1'b1) @(negedge clk);
      @(negedge clk);
      rxdat0_valid = 0;
      rxdat1_valid = 0;
    end
  endtask

  task automatic reg_write(input [7:0] addr, input [31:0] data);
    begin
      @(posedge aclk);
      #0.2 s_axi_awvalid = 1; s_axi_wvalid = 1; s_axi_awaddr = addr; s_axi_wdata = data; s_axi_wstrb = 4'hf;
      @(posedge aclk);
      while (s_axi_awready !== 1'b1) @(posedge aclk);
      #0.2 s_axi_awvalid = 0; s_axi_wvalid = 0; s_axi_bready = 1;
      @(posedge aclk);
      while (s_axi_bvalid !== 1'b1) @(posedge aclk);
      #0.2 s_axi_bready = 0;
    end
  endtask

  task automatic reg_read(input [7:0] addr);
    begin
      @(posedge aclk);
      #0.2 s_axi_arvalid = 1; s_axi_araddr = addr;
      @(posedge aclk);
      while (s_axi_arready !== 1'b1) @(posedge aclk);
      #0.2 s_axi_arvalid = 0; s_axi_rready = 1;
      @(posedge aclk);
      while (s_axi_rvalid !== 1'b1) @(posedge aclk);
      #0.2 s_axi_rready = 0;
    end
  endtask

  integer k;

  initial begin
    cycle = 0;
    unknowns = 0;
    flits = 0;
    first_bad = -1;
    first_port = "";
    for (k = 0; k < 16; k = k + 1) owned[k] = 0;
    {rst_n, aresetn, scan_en, test_mode, scan_in} = 0;
    {rxreq0_valid, rxreq0_ns, rxreq0_opcode, rxreq0_txnid, rxreq0_srcid, rxreq0_addr, rxreq0_size, rxreq0_memattr, rxreq0_qos} = 0;
    {rxreq1_valid, rxreq1_ns, rxreq1_opcode, rxreq1_txnid, rxreq1_srcid, rxreq1_addr, rxreq1_size, rxreq1_memattr, rxreq1_qos} = 0;
    {rxdat0_valid, rxdat0_txnid, rxdat0_dataid, rxdat0_data, rxdat0_be, rxdat0_parity} = 0;
    {rxdat1_valid, rxdat1_txnid, rxdat1_dataid, rxdat1_data, rxdat1_be, rxdat1_parity} = 0;
    {txrsp0_ready, txrsp1_ready, mc_req_lcrdv, mc_dat0_lcrdv, mc_dat1_lcrdv} = 0;
    {s_axi_awvalid, s_axi_wvalid, s_axi_bready, s_axi_arvalid, s_axi_rready, s_axi_awaddr, s_axi_araddr, s_axi_wdata, s_axi_wstrb} = 0;
    repeat (8) @(negedge clk);
    rst_n = 1;
    aresetn = 1;
    txrsp0_ready = 1;
    txrsp1_ready = 1;

    // credits from the first cycle of mc_link_active
    while (mc_link_active !== 1'b1) @(negedge clk);
    {mc_req_lcrdv, mc_dat0_lcrdv, mc_dat1_lcrdv} = 3'b111;
    repeat (6) @(negedge clk);
    {mc_req_lcrdv, mc_dat0_lcrdv, mc_dat1_lcrdv} = 3'b000;
    reg_write(8'h0c, 32'h0000_000f);
    reg_write(8'h00, 32'h0000_0013);
    reg_write(8'h04, 32'h0123_0456);
    reg_read(8'h00);

    // four full lines, a partial line in each half, one illegal request
    fork
      begin
        request(0, 7'h1d, 3'd6, 52'h1_2345_6780, 12'd1);
        request(0, 7'h19, 3'd6, 52'h1_2345_67c0, 12'd3);
        request(0, 7'h1c, 3'd3, 52'h1_2345_6808, 12'd5);
        request(0, 7'h7f, 3'd6, 52'h1_2345_6900, 12'd7);
      end
      begin
        request(1, 7'h1d, 3'd6, 52'h2_2345_6780, 12'd2);
        request(1, 7'h1d, 3'd6, 52'h1_2345_6780, 12'd4);
        request(1, 7'h18, 3'd4, 52'h2_2345_6830, 12'd6);
      end
    join
    repeat (6) @(negedge clk);
    if (!owned[1] || !owned[2] || !owned[3] || !owned[4] || !owned[5] || !owned[6]) finish("a legal request got no DBIDResp");

    beats({6'd0, dbid_of[1]}, 2'd0, {6'd0, dbid_of[2]}, 2'd0);
    beats({6'd0, dbid_of[1]}, 2'd2, {6'd0, dbid_of[2]}, 2'd2);
    beats({6'd0, dbid_of[3]}, 2'd0, {6'd0, dbid_of[4]}, 2'd2);
    beats({6'd0, dbid_of[4]}, 2'd0, {6'd0, dbid_of[3]}, 2'd2);
    // a copy and a beat with DataID 1, both illegal
    beats({6'd0, dbid_of[5]}, 2'd0, {6'd0, dbid_of[4]}, 2'd1);
    beats({6'd0, dbid_of[6]}, 2'd2, {6'd0, dbid_of[6]}, 2'd2);
    reg_read(8'h0c);
    reg_read(8'h08);
    while (flits < 6 && cycle < LIMIT) @(negedge clk);
    repeat (20) @(negedge clk);
    reg_read(8'h18);

    // a lone request on port 0 from idle, its beats, then its pick
    @(negedge clk);
    {mc_req_lcrdv, mc_dat0_lcrdv, mc_dat1_lcrdv} = 3'b111;
    @(negedge clk);
    {mc_req_lcrdv, mc_dat0_lcrdv, mc_dat1_lcrdv} = 3'b000;
    request(0, 7'h19, 3'd6, 52'h3_2345_6840, 12'd9);
    while (!owned[9] && cycle < LIMIT) @(negedge clk);
    beats({6'd0, dbid_of[9]}, 2'd0, {6'd0, dbid_of[9]}, 2'd2);
    while (flits < 7 && cycle < LIMIT) @(negedge clk);
    repeat (20) @(negedge clk);
    finish("");
  end

endmodule

`ifdef CHECK_MACROS
module fourstate_macro_watch (
  input       clk,
  input       write_enable,
  input [5:0] write_address,
  input       read_enable,
  input [5:0] read_address
);
  integer count = 0;

  always @(posedge clk)
    if (write_enable === 1'b1 && read_enable === 1'b1 && write_address === read_address) begin
      count = count + 1;
      if (count <= 10) $display("same word written and read in %m in cycle %0d: address %0d", fourstate_tb.cycle, write_address);
    end
endmodule
`endif
