module hn_wdb #(
  parameter int ENTRIES = 40
) (
  input  logic         clk,
  input  logic         aclk,
  input  logic         rst_n,
  input  logic         aresetn,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  input  logic         rxreq0_valid,
  output logic         rxreq0_ready,
  input  logic [6:0]   rxreq0_opcode,
  input  logic [11:0]  rxreq0_txnid,
  input  logic [10:0]  rxreq0_srcid,
  input  logic [51:0]  rxreq0_addr,
  input  logic [2:0]   rxreq0_size,
  input  logic         rxreq0_ns,
  input  logic [3:0]   rxreq0_memattr,
  input  logic [3:0]   rxreq0_qos,

  input  logic         rxreq1_valid,
  output logic         rxreq1_ready,
  input  logic [6:0]   rxreq1_opcode,
  input  logic [11:0]  rxreq1_txnid,
  input  logic [10:0]  rxreq1_srcid,
  input  logic [51:0]  rxreq1_addr,
  input  logic [2:0]   rxreq1_size,
  input  logic         rxreq1_ns,
  input  logic [3:0]   rxreq1_memattr,
  input  logic [3:0]   rxreq1_qos,

  input  logic         rxdat0_valid,
  output logic         rxdat0_ready,
  input  logic [11:0]  rxdat0_txnid,
  input  logic [1:0]   rxdat0_dataid,
  input  logic [255:0] rxdat0_data,
  input  logic [31:0]  rxdat0_be,
  input  logic [31:0]  rxdat0_parity,

  input  logic         rxdat1_valid,
  output logic         rxdat1_ready,
  input  logic [11:0]  rxdat1_txnid,
  input  logic [1:0]   rxdat1_dataid,
  input  logic [255:0] rxdat1_data,
  input  logic [31:0]  rxdat1_be,
  input  logic [31:0]  rxdat1_parity,

  output logic         txrsp0_valid,
  input  logic         txrsp0_ready,
  output logic [10:0]  txrsp0_tgtid,
  output logic [10:0]  txrsp0_srcid,
  output logic [11:0]  txrsp0_txnid,
  output logic [5:0]   txrsp0_dbid,

  output logic         txrsp1_valid,
  input  logic         txrsp1_ready,
  output logic [10:0]  txrsp1_tgtid,
  output logic [10:0]  txrsp1_srcid,
  output logic [11:0]  txrsp1_txnid,
  output logic [5:0]   txrsp1_dbid,

  output logic         mc_link_active,
  output logic         mc_req_valid,
  input  logic         mc_req_lcrdv,
  output logic [6:0]   mc_req_opcode,
  output logic [5:0]   mc_req_txnid,
  output logic [10:0]  mc_req_srcid,
  output logic [10:0]  mc_req_tgtid,
  output logic [51:0]  mc_req_addr,
  output logic [2:0]   mc_req_size,
  output logic         mc_req_ns,
  output logic [3:0]   mc_req_memattr,
  output logic [3:0]   mc_req_qos,

  output logic         mc_dat0_valid,
  input  logic         mc_dat0_lcrdv,
  output logic [5:0]   mc_dat0_txnid,
  output logic [255:0] mc_dat0_data,
  output logic [31:0]  mc_dat0_be,
  output logic [31:0]  mc_dat0_parity,

  output logic         mc_dat1_valid,
  input  logic         mc_dat1_lcrdv,
  output logic [5:0]   mc_dat1_txnid,
  output logic [255:0] mc_dat1_data,
  output logic [31:0]  mc_dat1_be,
  output logic [31:0]  mc_dat1_parity,

  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [7:0]   s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [7:0]   s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp
);

  // resets
  logic core_sync;
  logic core_main;
  logic core_reset_early;
  logic core_reset;
  logic reg_sync;
  logic reg_main;
  logic reg_reset_early;
  logic reg_reset;
  logic core_reset_seen;
  logic core_reset_coming;

  wdb_sync u_core_sync (
    .clk(clk),
    .d(rst_n),
    .q(core_sync)
  );

  always_ff @(posedge clk) begin
    core_main <= ~core_sync;
  end

  wdb_sync u_reg_sync (
    .clk(aclk),
    .d(aresetn),
    .q(reg_sync)
  );

  always_ff @(posedge aclk) begin
    reg_main <= ~reg_sync;
  end

  // test mode lets the tester drive reset directly during capture
  assign core_reset_early = test_mode ? ~rst_n : ~core_sync;
  assign core_reset = test_mode ? ~rst_n : core_main;
  assign reg_reset_early = test_mode ? ~aresetn : ~reg_sync;
  assign reg_reset = test_mode ? ~aresetn : reg_main;

  // the register slave must know of a core reset from the aclk edge that
  // first samples rst_n low, two edges before the synchronizer tells it, or a
  // register write that it takes then lands on a reset edge and is lost
  always_ff @(posedge clk) begin
    core_reset_seen <= ~rst_n;
  end

  assign core_reset_coming = ~rst_n | core_reset_seen;

  assign scan_out = '0;

  // memory-side links take credits from the cycle after this rises
  always_ff @(posedge clk) begin
    mc_link_active <= ~core_reset_early;
  end

  // unit interconnect
  logic [1:0]              request_valid;
  logic [1:0]              request_legal;
  logic [1:0][45:0]        request_line;
  logic [1:0][1:0]         request_absent;
  logic [1:0][24:0]        request_attr;
  logic [1:0][10:0]        request_srcid;
  logic [1:0][11:0]        request_txnid;
  logic [ENTRIES-1:0]      allocated;
  logic [ENTRIES-1:0]      alloc0;
  logic [ENTRIES-1:0]      alloc1;
  logic [1:0][5:0]         alloc_index;
  logic [5:0]              free_count_next;
  logic [5:0]              live_count;
  logic                    any_allocated;
  logic                    picked_port;
  logic [1:0]              picked_absent;
  logic [ENTRIES-1:0]      match0;
  logic [ENTRIES-1:0]      match1;
  logic                    same_line;
  logic [45:0]             picked_line;
  logic [ENTRIES-1:0]      row_empty;
  logic [ENTRIES-1:0]      beats_written;
  logic [ENTRIES-1:0]      pick;
  logic                    pick_valid;
  logic [ENTRIES-1:0]      picked;
  logic [5:0]              picked_index;
  logic                    picked_valid;
  logic                    credit_term;
  logic [3:0]              req_credits;
  logic [3:0]              dat0_credits;
  logic [3:0]              dat1_credits;
  logic                    credit_overflow;
  logic [1:0][2:0]         rsp_count_stay;
  logic [1:0][2:0]         rsp_count_pop;
  logic [1:0]              beat_valid;
  logic [1:0]              beat_legal;
  logic [1:0]              beat_group;
  logic [1:0][5:0]         beat_entry;
  logic [1:0][255:0]       beat_data;
  logic [1:0][31:0]        beat_be;
  logic [1:0][31:0]        beat_parity;
  logic                    bad_beat;
  logic                    parity_error;
  logic [1:0]              write_valid;
  logic [1:0][5:0]         write_entry;
  logic [1:0][255:0]       write_data;
  logic [1:0][31:0]        write_be;
  logic [1:0][31:0]        write_parity;
  logic [1:0][1:0]         queue_count_next;
  logic [1:0][255:0]       bank_data;
  logic [1:0][31:0]        bank_be;
  logic [1:0][31:0]        bank_parity;
  logic [1:0]              attr_pending;
  logic [1:0][24:0]        attr_word;
  logic                    stage_valid;
  logic                    flit_valid;
  logic                    req_enable_next;
  logic                    release_enable;
  logic [10:0]             hn_id;
  logic [10:0]             mc_id;
  logic                    cfg_strobe;
  logic [5:0]              cfg_write_word;
  logic [31:0]             cfg_write_data;
  logic [3:0]              cfg_write_bytes;
  logic [5:0]              cfg_read_word;
  logic [31:0]             cfg_read_data;

  // root clock gates
  logic core_resets;
  logic matrix_clk;
  logic cam_clk;
  logic line_clk;
  logic attr_clk;

  assign core_resets = core_reset_early | core_reset;

  wdb_clock_gate u_matrix_gate (
    .clk(clk),
    .enable(any_allocated | (|request_valid) | core_resets),
    .test_enable(scan_en),
    .gclk(matrix_clk)
  );

  wdb_clock_gate u_cam_gate (
    .clk(clk),
    .enable((|request_valid) | core_resets),
    .test_enable(scan_en),
    .gclk(cam_clk)
  );

  wdb_clock_gate u_line_gate (
    .clk(clk),
    .enable((|beat_valid) | (|write_valid) | picked_valid | stage_valid | flit_valid | core_resets),
    .test_enable(scan_en),
    .gclk(line_clk)
  );

  wdb_clock_gate u_attr_gate (
    .clk(clk),
    .enable((|attr_pending) | picked_valid | core_resets),
    .test_enable(scan_en),
    .gclk(attr_clk)
  );

  // request path
  wdb_req_in u_req_in (
    .clk(clk),
    .rst_early(core_reset_early),
    .rst(core_reset),
    .scan_en(scan_en),
    .rxreq0_valid(rxreq0_valid),
    .rxreq0_ready(rxreq0_ready),
    .rxreq0_opcode(rxreq0_opcode),
    .rxreq0_txnid(rxreq0_txnid),
    .rxreq0_srcid(rxreq0_srcid),
    .rxreq0_addr(rxreq0_addr),
    .rxreq0_size(rxreq0_size),
    .rxreq0_ns(rxreq0_ns),
    .rxreq0_memattr(rxreq0_memattr),
    .rxreq0_qos(rxreq0_qos),
    .rxreq1_valid(rxreq1_valid),
    .rxreq1_ready(rxreq1_ready),
    .rxreq1_opcode(rxreq1_opcode),
    .rxreq1_txnid(rxreq1_txnid),
    .rxreq1_srcid(rxreq1_srcid),
    .rxreq1_addr(rxreq1_addr),
    .rxreq1_size(rxreq1_size),
    .rxreq1_ns(rxreq1_ns),
    .rxreq1_memattr(rxreq1_memattr),
    .rxreq1_qos(rxreq1_qos),
    .txrsp0_ready(txrsp0_ready),
    .txrsp1_ready(txrsp1_ready),
    .req_enable_next(req_enable_next),
    .free_count_next(free_count_next),
    .rsp_count_stay(rsp_count_stay),
    .rsp_count_pop(rsp_count_pop),
    .request_valid(request_valid),
    .request_legal(request_legal),
    .request_line(request_line),
    .request_absent(request_absent),
    .request_attr(request_attr),
    .request_srcid(request_srcid),
    .request_txnid(request_txnid)
  );

  wdb_alloc #(
    .ENTRIES(ENTRIES)
  ) u_alloc (
    .clk(clk),
    .rst(core_reset),
    .request_legal(request_legal),
    .request_absent(request_absent),
    .pick(pick),
    .pick_valid(pick_valid),
    .picked(picked),
    .picked_valid(picked_valid),
    .allocated(allocated),
    .alloc0(alloc0),
    .alloc1(alloc1),
    .alloc0_index(alloc_index[0]),
    .alloc1_index(alloc_index[1]),
    .free_count_next(free_count_next),
    .live_count(live_count),
    .any_allocated(any_allocated),
    .picked_port(picked_port),
    .picked_absent(picked_absent)
  );

  wdb_addr_cam #(
    .ENTRIES(ENTRIES)
  ) u_addr_cam (
    .clk(cam_clk),
    .line0(request_line[0]),
    .line1(request_line[1]),
    .alloc0(alloc0),
    .alloc1(alloc1),
    .allocated(allocated),
    .picked(picked),
    .match0(match0),
    .match1(match1),
    .same_line(same_line),
    .picked_line(picked_line)
  );

  wdb_rsp_out u_rsp_out (
    .clk(clk),
    .rst_early(core_reset_early),
    .rst(core_reset),
    .push(request_legal),
    .push_tgtid(request_srcid),
    .push_txnid(request_txnid),
    .push_dbid(alloc_index),
    .txrsp0_ready(txrsp0_ready),
    .txrsp1_ready(txrsp1_ready),
    .txrsp0_valid(txrsp0_valid),
    .txrsp0_tgtid(txrsp0_tgtid),
    .txrsp0_txnid(txrsp0_txnid),
    .txrsp0_dbid(txrsp0_dbid),
    .txrsp1_valid(txrsp1_valid),
    .txrsp1_tgtid(txrsp1_tgtid),
    .txrsp1_txnid(txrsp1_txnid),
    .txrsp1_dbid(txrsp1_dbid),
    .count_stay(rsp_count_stay),
    .count_pop(rsp_count_pop)
  );

  wdb_attr_store u_attr_store (
    .clk(clk),
    .cam_clk(cam_clk),
    .attr_clk(attr_clk),
    .rst(core_reset),
    .write(request_legal),
    .write_entry(alloc_index),
    .write_word(request_attr),
    .read_enable(picked_valid),
    .read_entry(picked_index),
    .write_pending(attr_pending),
    .read_word(attr_word)
  );

  // pick loop
  wdb_dep_matrix #(
    .ENTRIES(ENTRIES)
  ) u_dep_matrix (
    .clk(matrix_clk),
    .rst(core_reset),
    .alloc0(alloc0),
    .alloc1(alloc1),
    .match0(match0),
    .match1(match1),
    .same_line(same_line),
    .pick(pick),
    .row_empty(row_empty)
  );

  wdb_picker #(
    .ENTRIES(ENTRIES)
  ) u_picker (
    .clk(clk),
    .rst(core_reset),
    .allocated(allocated),
    .beats_written(beats_written),
    .row_empty(row_empty),
    .release_enable(release_enable),
    .credit_term(credit_term),
    .pick(pick),
    .pick_valid(pick_valid),
    .picked(picked),
    .picked_index(picked_index),
    .picked_valid(picked_valid)
  );

  wdb_credits u_credits (
    .clk(clk),
    .rst(core_reset),
    .mc_req_lcrdv(mc_req_lcrdv),
    .mc_dat0_lcrdv(mc_dat0_lcrdv),
    .mc_dat1_lcrdv(mc_dat1_lcrdv),
    .take(pick_valid),
    .credit_term(credit_term),
    .req_credits(req_credits),
    .dat0_credits(dat0_credits),
    .dat1_credits(dat1_credits),
    .overflow(credit_overflow)
  );

  // beat path
  wdb_dat_in #(
    .ENTRIES(ENTRIES)
  ) u_dat_in (
    .clk(clk),
    .rst_early(core_reset_early),
    .rst(core_reset),
    .scan_en(scan_en),
    .rxdat0_valid(rxdat0_valid),
    .rxdat0_ready(rxdat0_ready),
    .rxdat0_txnid(rxdat0_txnid),
    .rxdat0_dataid(rxdat0_dataid),
    .rxdat0_data(rxdat0_data),
    .rxdat0_be(rxdat0_be),
    .rxdat0_parity(rxdat0_parity),
    .rxdat1_valid(rxdat1_valid),
    .rxdat1_ready(rxdat1_ready),
    .rxdat1_txnid(rxdat1_txnid),
    .rxdat1_dataid(rxdat1_dataid),
    .rxdat1_data(rxdat1_data),
    .rxdat1_be(rxdat1_be),
    .rxdat1_parity(rxdat1_parity),
    .allocated(allocated),
    .alloc0(alloc0),
    .alloc1(alloc1),
    .request_absent(request_absent),
    .write_valid(write_valid),
    .write_entry(write_entry),
    .queue_count_next(queue_count_next),
    .beat_valid(beat_valid),
    .beat_legal(beat_legal),
    .beat_group(beat_group),
    .beat_entry(beat_entry),
    .beat_data(beat_data),
    .beat_be(beat_be),
    .beat_parity(beat_parity),
    .bad_beat(bad_beat),
    .parity_error(parity_error),
    .beats_written(beats_written)
  );

  wdb_write_xbar u_write_xbar (
    .clk(line_clk),
    .rst(core_reset),
    .beat_legal(beat_legal),
    .beat_group(beat_group),
    .beat_entry(beat_entry),
    .beat_data(beat_data),
    .beat_be(beat_be),
    .beat_parity(beat_parity),
    .write_valid(write_valid),
    .write_entry(write_entry),
    .write_data(write_data),
    .write_be(write_be),
    .write_parity(write_parity),
    .queue_count_next(queue_count_next)
  );

  for (genvar group = 0; group < 2; group++) begin : g_bank
    wdb_bank_group u_bank_group (
      .clk(line_clk),
      .write_valid(write_valid[group]),
      .write_entry(write_entry[group]),
      .write_data(write_data[group]),
      .write_be(write_be[group]),
      .write_parity(write_parity[group]),
      .read_enable(picked_valid),
      .read_entry(picked_index),
      .read_data(bank_data[group]),
      .read_be(bank_be[group]),
      .read_parity(bank_parity[group])
    );
  end

  // release path
  wdb_egress u_egress (
    .clk(line_clk),
    .rst_early(core_reset_early),
    .rst(core_reset),
    .picked_valid(picked_valid),
    .picked_index(picked_index),
    .picked_line(picked_line),
    .picked_port(picked_port),
    .picked_absent(picked_absent),
    .attr_word(attr_word),
    .bank_data(bank_data),
    .bank_be(bank_be),
    .bank_parity(bank_parity),
    .stage_valid(stage_valid),
    .flit_valid(flit_valid),
    .mc_req_valid(mc_req_valid),
    .mc_req_opcode(mc_req_opcode),
    .mc_req_txnid(mc_req_txnid),
    .mc_req_addr(mc_req_addr),
    .mc_req_size(mc_req_size),
    .mc_req_ns(mc_req_ns),
    .mc_req_memattr(mc_req_memattr),
    .mc_req_qos(mc_req_qos),
    .mc_dat0_valid(mc_dat0_valid),
    .mc_dat0_txnid(mc_dat0_txnid),
    .mc_dat0_data(mc_dat0_data),
    .mc_dat0_be(mc_dat0_be),
    .mc_dat0_parity(mc_dat0_parity),
    .mc_dat1_valid(mc_dat1_valid),
    .mc_dat1_txnid(mc_dat1_txnid),
    .mc_dat1_data(mc_dat1_data),
    .mc_dat1_be(mc_dat1_be),
    .mc_dat1_parity(mc_dat1_parity)
  );

  // source and target IDs come straight from NODEID
  assign txrsp0_srcid = hn_id;
  assign txrsp1_srcid = hn_id;
  assign mc_req_srcid = hn_id;
  assign mc_req_tgtid = mc_id;

  // registers
  wdb_csr u_csr (
    .clk(clk),
    .rst_early(core_reset_early),
    .rst(core_reset),
    .write_strobe(cfg_strobe),
    .write_word(cfg_write_word),
    .write_data(cfg_write_data),
    .write_bytes(cfg_write_bytes),
    .read_word(cfg_read_word),
    .read_data(cfg_read_data),
    .request_legal(request_legal),
    .bad_request(|(request_valid & ~request_legal)),
    .bad_beat(bad_beat),
    .parity_error(parity_error),
    .credit_overflow(credit_overflow),
    .beat_written(write_valid),
    .line_picked(pick_valid),
    .live_count(live_count),
    .req_credits(req_credits),
    .dat0_credits(dat0_credits),
    .dat1_credits(dat1_credits),
    .req_enable_next(req_enable_next),
    .release_enable(release_enable),
    .hn_id(hn_id),
    .mc_id(mc_id)
  );

  wdb_axil u_axil (
    .aclk(aclk),
    .rst_pin(~aresetn),
    .rst_early(reg_reset_early),
    .rst(reg_reset),
    .core_in_reset(core_reset_coming | core_resets),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .write_strobe(cfg_strobe),
    .write_word(cfg_write_word),
    .write_data(cfg_write_data),
    .write_bytes(cfg_write_bytes),
    .read_word(cfg_read_word),
    .read_data(cfg_read_data)
  );

endmodule
