module wdb_bank_group (
  input  logic         clk,
  input  logic         write_valid,
  input  logic [5:0]   write_entry,
  input  logic [255:0] write_data,
  input  logic [31:0]  write_be,
  input  logic [31:0]  write_parity,
  input  logic         read_enable,
  input  logic [5:0]   read_entry,
  output logic [255:0] read_data,
  output logic [31:0]  read_be,
  output logic [31:0]  read_parity
);

  // one macro per 64-bit lane
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    wdb_sram_64x64 u_data (
      .clk(clk),
      .write_enable(write_valid),
      .write_address(write_entry),
      .write_data(write_data[64*lane +: 64]),
      .read_enable(read_enable),
      .read_address(read_entry),
      .read_data(read_data[64*lane +: 64])
    );
  end

  // byte enables and parity
  wdb_sram_64x64 u_side (
    .clk(clk),
    .write_enable(write_valid),
    .write_address(write_entry),
    .write_data({write_parity, write_be}),
    .read_enable(read_enable),
    .read_address(read_entry),
    .read_data({read_parity, read_be})
  );

endmodule
