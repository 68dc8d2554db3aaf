module wdb_dep_matrix #(
  parameter int ENTRIES = 40
) (
  input  logic               clk,
  input  logic               rst,
  input  logic [ENTRIES-1:0] alloc0,
  input  logic [ENTRIES-1:0] alloc1,
  input  logic [ENTRIES-1:0] match0,
  input  logic [ENTRIES-1:0] match1,
  input  logic               same_line,
  input  logic [ENTRIES-1:0] pick,
  output logic [ENTRIES-1:0] row_empty
);

  logic [ENTRIES-1:0][ENTRIES-1:0] depends;
  logic [ENTRIES-1:0]              row0;
  logic [ENTRIES-1:0]              row1;

  // port 1 also waits for port 0's request of the same cycle
  assign row0 = match0;
  assign row1 = match1 | (alloc0 & {ENTRIES{same_line}});

  // the column clear of a pick wins over a row set in the same cycle
  for (genvar i = 0; i < ENTRIES; i++) begin : g_row
    always_ff @(posedge clk) begin
      if (rst) begin
        depends[i] <= '0;
      end else if (alloc0[i]) begin
        depends[i] <= row0 & ~pick;
      end else if (alloc1[i]) begin
        depends[i] <= row1 & ~pick;
      end else begin
        depends[i] <= depends[i] & ~pick;
      end
    end

    assign row_empty[i] = ~|depends[i];
  end

endmodule
