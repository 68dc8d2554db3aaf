module wdb_attr_store (
  input  logic             clk,
  input  logic             cam_clk,
  input  logic             attr_clk,
  input  logic             rst,
  input  logic [1:0]       write,
  input  logic [1:0][5:0]  write_entry,
  input  logic [1:0][24:0] write_word,
  input  logic             read_enable,
  input  logic [5:0]       read_entry,
  output logic [1:0]       write_pending,
  output logic [1:0][24:0] read_word
);

  logic [1:0][5:0]  entry;
  logic [1:0][24:0] word;

  // written at the end of R2
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pending <= '0;
    end else begin
      write_pending <= write;
    end
  end

  for (genvar port = 0; port < 2; port++) begin : g_port
    logic [63:0] read_data;

    always_ff @(posedge cam_clk) begin
      if (write[port]) begin
        entry[port] <= write_entry[port];
        word[port] <= write_word[port];
      end
    end

    wdb_sram_64x64 u_attr (
      .clk(attr_clk),
      .write_enable(write_pending[port]),
      .write_address(entry[port]),
      .write_data({39'd0, word[port]}),
      .read_enable(read_enable),
      .read_address(read_entry),
      .read_data(read_data)
    );

    assign read_word[port] = read_data[24:0];
  end

endmodule
