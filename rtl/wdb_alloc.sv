module wdb_alloc #(
  parameter int ENTRIES = 40
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic [1:0]              request_legal,
  input  logic [1:0][1:0]         request_absent,
  input  logic [ENTRIES-1:0]      pick,
  input  logic                    pick_valid,
  input  logic [ENTRIES-1:0]      picked,
  input  logic                    picked_valid,
  output logic [ENTRIES-1:0]      allocated,
  output logic [ENTRIES-1:0]      alloc0,
  output logic [ENTRIES-1:0]      alloc1,
  output logic [5:0]              alloc0_index,
  output logic [5:0]              alloc1_index,
  output logic [5:0]              free_count_next,
  output logic [5:0]              live_count,
  output logic                    any_allocated,
  output logic                    picked_port,
  output logic [1:0]              picked_absent
);

  function automatic logic [ENTRIES-1:0] prefix_or(input logic [ENTRIES-1:0] value);
    logic [ENTRIES-1:0] result;
    result = value;
    for (int span = 1; span < ENTRIES; span = span * 2) begin
      result = result | (result << span);
    end
    return result;
  endfunction

  function automatic logic [ENTRIES-1:0] suffix_or(input logic [ENTRIES-1:0] value);
    logic [ENTRIES-1:0] result;
    result = value;
    for (int span = 1; span < ENTRIES; span = span * 2) begin
      result = result | (result >> span);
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

  logic [ENTRIES-1:0]      free;
  logic [ENTRIES-1:0]      free_next;
  logic [ENTRIES-1:0]      lowest_free;
  logic [ENTRIES-1:0]      highest_free;
  logic [ENTRIES-1:0]      reserved0;
  logic [ENTRIES-1:0]      reserved1;
  logic [5:0]              free_count;
  logic [5:0]              live_next;
  logic [ENTRIES-1:0]      entry_port;
  logic [ENTRIES-1:0][1:0] entry_absent;

  assign alloc0 = reserved0 & {ENTRIES{request_legal[0]}};
  assign alloc1 = reserved1 & {ENTRIES{request_legal[1]}};

  // entries set aside for the next cycle
  assign free_next = rst ? '1 : (free & ~alloc0 & ~alloc1) | picked;
  assign lowest_free = free_next & ~(prefix_or(free_next) << 1);
  assign highest_free = free_next & ~(suffix_or(free_next) >> 1);

  always_ff @(posedge clk) begin
    free <= free_next;
    reserved0 <= lowest_free;
    reserved1 <= highest_free;
    alloc0_index <= encode(lowest_free);
    alloc1_index <= encode(highest_free);
  end

  // entry counts
  assign free_count_next = rst ? 6'(ENTRIES) : free_count - 6'(request_legal[0]) - 6'(request_legal[1]) + 6'(picked_valid);
  assign live_next = rst ? '0 : live_count + 6'(request_legal[0]) + 6'(request_legal[1]) - 6'(pick_valid);

  always_ff @(posedge clk) begin
    free_count <= free_count_next;
    live_count <= live_next;
    any_allocated <= |live_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      allocated <= '0;
    end else begin
      allocated <= (allocated | alloc0 | alloc1) & ~pick;
    end
  end

  // owner port and absent beats
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    always_ff @(posedge clk) begin
      if (alloc0[i]) begin
        entry_port[i] <= 1'b0;
        entry_absent[i] <= request_absent[0];
      end else if (alloc1[i]) begin
        entry_port[i] <= 1'b1;
        entry_absent[i] <= request_absent[1];
      end
    end
  end

  always_comb begin
    picked_port = 1'b0;
    picked_absent = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      picked_port = picked_port | (picked[i] & entry_port[i]);
      picked_absent = picked_absent | ({2{picked[i]}} & entry_absent[i]);
    end
  end

endmodule
