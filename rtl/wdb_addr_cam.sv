module wdb_addr_cam #(
  parameter int ENTRIES = 40
) (
  input  logic               clk,
  input  logic [45:0]        line0,
  input  logic [45:0]        line1,
  input  logic [ENTRIES-1:0] alloc0,
  input  logic [ENTRIES-1:0] alloc1,
  input  logic [ENTRIES-1:0] allocated,
  input  logic [ENTRIES-1:0] picked,
  output logic [ENTRIES-1:0] match0,
  output logic [ENTRIES-1:0] match1,
  output logic               same_line,
  output logic [45:0]        picked_line
);

  logic [ENTRIES-1:0][45:0] line;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    always_ff @(posedge clk) begin
      if (alloc0[i]) begin
        line[i] <= line0;
      end else if (alloc1[i]) begin
        line[i] <= line1;
      end
    end

    assign match0[i] = allocated[i] & (line[i] == line0);
    assign match1[i] = allocated[i] & (line[i] == line1);
  end

  assign same_line = line0 == line1;

  // read port for the entry picked in the previous cycle
  always_comb begin
    picked_line = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      picked_line = picked_line | ({46{picked[i]}} & line[i]);
    end
  end

endmodule
