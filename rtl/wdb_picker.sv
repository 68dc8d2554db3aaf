module wdb_picker #(
  parameter int ENTRIES = 40
) (
  input  logic               clk,
  input  logic               rst,
  input  logic [ENTRIES-1:0] allocated,
  input  logic [ENTRIES-1:0] beats_written,
  input  logic [ENTRIES-1:0] row_empty,
  input  logic               release_enable,
  input  logic               credit_term,
  output logic [ENTRIES-1:0] pick,
  output logic               pick_valid,
  output logic [ENTRIES-1:0] picked,
  output logic [5:0]         picked_index,
  output logic               picked_valid
);

  localparam int GROUP = 8;
  localparam int GROUPS = (ENTRIES + GROUP - 1) / GROUP;

  // bits set below each position, two-level over groups of eight
  function automatic logic [ENTRIES-1:0] below(input logic [ENTRIES-1:0] value);
    logic [GROUPS*GROUP-1:0] padded;
    logic [GROUPS-1:0]       group_any;
    logic [GROUPS-1:0]       lower_any;
    logic [GROUPS*GROUP-1:0] result;
    padded = (GROUPS * GROUP)'(value);
    for (int g = 0; g < GROUPS; g++) begin
      group_any[g] = |padded[g*GROUP +: GROUP];
    end
    for (int g = 0; g < GROUPS; g++) begin
      lower_any[g] = 1'b0;
      for (int h = 0; h < g; h++) begin
        lower_any[g] = lower_any[g] | group_any[h];
      end
    end
    for (int i = 0; i < GROUPS * GROUP; i++) begin
      result[i] = lower_any[i / GROUP];
      for (int j = (i / GROUP) * GROUP; j < i; j++) begin
        result[i] = result[i] | padded[j];
      end
    end
    return result[ENTRIES-1:0];
  endfunction

  function automatic logic [5:0] encode(input logic [ENTRIES-1:0] onehot);
    logic [5:0] index;
    index = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      index = index | ({6{onehot[i]}} & 6'(i));
    end
    return index;
  endfunction

  logic [ENTRIES-1:0] entry_ready;
  logic [ENTRIES-1:0] pointer_mask;
  logic [ENTRIES-1:0] ready_upper;
  logic [ENTRIES-1:0] below_upper;
  logic [ENTRIES-1:0] below_all;
  logic [ENTRIES-1:0] pick_upper;
  logic [ENTRIES-1:0] pick_all;
  logic               any_upper;

  assign entry_ready = allocated & beats_written & row_empty & {ENTRIES{release_enable & credit_term}};

  // first ready entry at or above the pointer, else the lowest
  assign ready_upper = entry_ready & pointer_mask;
  assign below_upper = below(ready_upper);
  assign below_all = below(entry_ready);
  assign pick_upper = ready_upper & ~below_upper;
  assign pick_all = entry_ready & ~below_all;
  assign any_upper = |ready_upper;
  assign pick_valid = |entry_ready;
  assign pick = any_upper ? pick_upper : pick_all;

  // the pointer is kept as a mask of the entries at or above it, and the
  // entries above the pick are those with a ready entry below them
  always_ff @(posedge clk) begin
    if (rst) begin
      pointer_mask <= '1;
    end else if (pick_valid) begin
      pointer_mask <= any_upper ? below_upper : below_all;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      picked <= '0;
      picked_index <= '0;
      picked_valid <= 1'b0;
    end else begin
      picked <= pick;
      picked_index <= any_upper ? encode(pick_upper) : encode(pick_all);
      picked_valid <= pick_valid;
    end
  end

endmodule
