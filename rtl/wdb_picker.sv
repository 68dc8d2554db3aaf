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

  function automatic logic [ENTRIES-1:0] prefix_or(input logic [ENTRIES-1:0] value);
    logic [ENTRIES-1:0] result;
    result = value;
    for (int span = 1; span < ENTRIES; span = span * 2) begin
      result = result | (result << span);
    end
    return result;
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
  logic [ENTRIES-1:0] prefix_upper;
  logic [ENTRIES-1:0] prefix_all;
  logic [ENTRIES-1:0] pick_upper;
  logic [ENTRIES-1:0] pick_all;
  logic               any_upper;

  assign entry_ready = allocated & beats_written & row_empty & {ENTRIES{release_enable & credit_term}};

  // first ready entry at or above the pointer, else the lowest
  assign ready_upper = entry_ready & pointer_mask;
  assign prefix_upper = prefix_or(ready_upper);
  assign prefix_all = prefix_or(entry_ready);
  assign pick_upper = ready_upper & ~(prefix_upper << 1);
  assign pick_all = entry_ready & ~(prefix_all << 1);
  assign any_upper = prefix_upper[ENTRIES-1];
  assign pick_valid = prefix_all[ENTRIES-1];
  assign pick = any_upper ? pick_upper : pick_all;

  // the pointer is kept as a mask of the entries at or above it
  always_ff @(posedge clk) begin
    if (rst) begin
      pointer_mask <= '1;
    end else if (pick_valid) begin
      pointer_mask <= any_upper ? prefix_upper << 1 : prefix_all << 1;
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
