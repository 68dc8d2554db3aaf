module wdb_axil (
  input  logic        aclk,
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
  output logic [7:0]  write_address,
  output logic [31:0] write_data,
  output logic [3:0]  write_bytes,
  output logic [7:0]  read_address,
  input  logic [31:0] read_data
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  function automatic logic listed(input logic [7:0] address);
    return (address[7:5] == 3'd0) & (address[1:0] == 2'd0) & (address[4:2] != 3'd7);
  endfunction

  logic [7:0]  aw_address;
  logic [31:0] w_data;
  logic [3:0]  w_strobe;
  logic        write_ready_next;
  logic        read_ready_next;

  // payload sampled when valid is first seen; it is stable until the transfer
  always_ff @(posedge aclk) begin
    aw_address <= s_axi_awaddr;
    w_data <= s_axi_wdata;
    w_strobe <= s_axi_wstrb;
    read_address <= s_axi_araddr;
  end

  // write channels
  assign write_ready_next = ~rst_early & ~core_in_reset & s_axi_awvalid & s_axi_wvalid & ~s_axi_awready & ~s_axi_bvalid;

  always_ff @(posedge aclk) begin
    s_axi_awready <= write_ready_next;
    s_axi_wready <= write_ready_next;
  end

  always_ff @(posedge aclk) begin
    if (rst_early) begin
      s_axi_bvalid <= 1'b0;
    end else begin
      s_axi_bvalid <= s_axi_awready | (s_axi_bvalid & ~s_axi_bready);
    end
  end

  always_ff @(posedge aclk) begin
    if (rst) begin
      s_axi_bresp <= OKAY;
    end else if (s_axi_awready) begin
      s_axi_bresp <= listed(aw_address) ? OKAY : SLVERR;
    end
  end

  // write strobe to the core, one aclk cycle
  always_ff @(posedge aclk) begin
    if (rst) begin
      write_strobe <= 1'b0;
    end else begin
      write_strobe <= s_axi_awready;
    end
  end

  always_ff @(posedge aclk) begin
    if (s_axi_awready) begin
      write_address <= aw_address;
      write_data <= w_data;
      write_bytes <= w_strobe;
    end
  end

  // read channels
  assign read_ready_next = ~rst_early & ~core_in_reset & s_axi_arvalid & ~s_axi_arready & ~s_axi_rvalid;

  always_ff @(posedge aclk) begin
    s_axi_arready <= read_ready_next;
  end

  always_ff @(posedge aclk) begin
    if (rst_early) begin
      s_axi_rvalid <= 1'b0;
    end else begin
      s_axi_rvalid <= s_axi_arready | (s_axi_rvalid & ~s_axi_rready);
    end
  end

  always_ff @(posedge aclk) begin
    if (rst) begin
      s_axi_rdata <= '0;
      s_axi_rresp <= OKAY;
    end else if (s_axi_arready) begin
      s_axi_rdata <= read_data;
      s_axi_rresp <= listed(read_address) ? OKAY : SLVERR;
    end
  end

endmodule
