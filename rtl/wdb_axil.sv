module wdb_axil (
  input  logic        aclk,
  input  logic        rst_pin,
  input  logic        rst_early,
  input  logic        rst,
  input  logic        core_in_reset,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [7:0]  s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [7:0]  s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        write_strobe,
  output logic [5:0]  write_word,
  output logic [31:0] write_data,
  output logic [3:0]  write_bytes,
  output logic [5:0]  read_word,
  input  logic [31:0] read_data
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // registers at word addresses 0 to 6, byte offset ignored
  function automatic logic listed(input logic [5:0] word);
    return word <= 6'd6;
  endfunction

  logic [5:0]  aw_word;
  logic        write_ready_next;
  logic        write_fire;
  logic        read_ready_next;
  logic        read_fire;
  logic        write_response;
  logic        read_response;

  // responses are decoded from the addresses sampled when ready rises, which
  // AXI holds until the transfer, to keep the decoders off the input paths
  always_ff @(posedge aclk) begin
    aw_word <= s_axi_awaddr[7:2];
    read_word <= s_axi_araddr[7:2];
  end

  // write channels
  assign write_ready_next = ~rst_early & ~core_in_reset & s_axi_awvalid & s_axi_wvalid & ~s_axi_awready & ~write_response;

  assign write_fire = s_axi_awready & s_axi_awvalid & s_axi_wvalid;

  always_ff @(posedge aclk) begin
    s_axi_awready <= write_ready_next;
    s_axi_wready <= write_ready_next;
  end

  // the reset pin itself clears a pending response at the first edge that
  // samples it low and masks the valid before that edge, because AXI wants
  // BVALID and RVALID low during reset and the synchronizer acts two edges late
  always_ff @(posedge aclk) begin
    if (rst_pin | rst_early) begin
      write_response <= 1'b0;
    end else begin
      write_response <= write_fire | (write_response & ~s_axi_bready);
    end
  end

  assign s_axi_bvalid = write_response & ~rst_pin;

  always_ff @(posedge aclk) begin
    if (rst) begin
      s_axi_bresp <= OKAY;
    end else if (write_fire) begin
      s_axi_bresp <= listed(aw_word) ? OKAY : SLVERR;
    end
  end

  // write strobe to the core, one aclk cycle
  always_ff @(posedge aclk) begin
    if (rst) begin
      write_strobe <= 1'b0;
    end else begin
      write_strobe <= write_fire;
    end
  end

  always_ff @(posedge aclk) begin
    if (s_axi_awready) begin
      write_word <= s_axi_awaddr[7:2];
      write_data <= s_axi_wdata;
      write_bytes <= s_axi_wstrb;
    end
  end

  // read channels
  assign read_ready_next = ~rst_early & ~core_in_reset & s_axi_arvalid & ~s_axi_arready & ~read_response;

  assign read_fire = s_axi_arready & s_axi_arvalid;

  always_ff @(posedge aclk) begin
    s_axi_arready <= read_ready_next;
  end

  always_ff @(posedge aclk) begin
    if (rst_pin | rst_early) begin
      read_response <= 1'b0;
    end else begin
      read_response <= read_fire | (read_response & ~s_axi_rready);
    end
  end

  assign s_axi_rvalid = read_response & ~rst_pin;

  always_ff @(posedge aclk) begin
    if (rst) begin
      s_axi_rdata <= '0;
      s_axi_rresp <= OKAY;
    end else if (read_fire) begin
      s_axi_rdata <= read_data;
      s_axi_rresp <= listed(read_word) ? OKAY : SLVERR;
    end
  end

endmodule
