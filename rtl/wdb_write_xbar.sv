module wdb_write_xbar (
  input  logic                   clk,
  input  logic                   rst,
  input  logic [1:0]             beat_legal,
  input  logic [1:0]             beat_group,
  input  logic [1:0][5:0]        beat_entry,
  input  logic [1:0][255:0]      beat_data,
  input  logic [1:0][31:0]       beat_be,
  input  logic [1:0][31:0]       beat_parity,
  output logic [1:0]             write_valid,
  output logic [1:0][5:0]        write_entry,
  output logic [1:0][255:0]      write_data,
  output logic [1:0][31:0]       write_be,
  output logic [1:0][31:0]       write_parity,
  output logic [1:0][1:0]        queue_count_next
);

  localparam int BEAT_W = 6 + 256 + 32 + 32;

  logic [1:0][BEAT_W-1:0] arrival;

  assign arrival[0] = {beat_entry[0], beat_data[0], beat_be[0], beat_parity[0]};
  assign arrival[1] = {beat_entry[1], beat_data[1], beat_be[1], beat_parity[1]};

  for (genvar group = 0; group < 2; group++) begin : g_group
    logic                   arrive0;
    logic                   arrive1;
    logic [BEAT_W-1:0]      first_arrival;
    logic [1:0]             count;
    logic [2:0]             total;
    logic [2:0][BEAT_W-1:0] slot;
    logic [BEAT_W-1:0]      write_beat;

    assign arrive0 = beat_legal[0] & (beat_group[0] == group[0]);
    assign arrive1 = beat_legal[1] & (beat_group[1] == group[0]);
    assign first_arrival = arrive0 ? arrival[0] : arrival[1];
    assign total = 3'(count) + 3'(arrive0) + 3'(arrive1);

    // the oldest beat moves to the write register every cycle
    always_ff @(posedge clk) begin
      if (rst) begin
        write_valid[group] <= 1'b0;
      end else begin
        write_valid[group] <= total != 3'd0;
      end
    end

    always_ff @(posedge clk) begin
      if (count != 2'd0) begin
        write_beat <= slot[0];
      end else if (arrive0 | arrive1) begin
        write_beat <= first_arrival;
      end
    end

    // holding queue, oldest first, port 0's beat ahead of port 1's
    for (genvar k = 0; k < 3; k++) begin : g_slot
      logic [BEAT_W-1:0] next_slot;

      if (k < 2) begin : g_shift
        assign next_slot = slot[k+1];
      end else begin : g_tail
        assign next_slot = slot[k];
      end

      always_ff @(posedge clk) begin
        if (3'(k + 1) < 3'(count)) begin
          slot[k] <= next_slot;
        end else if ((3'(k + 1) == 3'(count)) & (arrive0 | arrive1)) begin
          slot[k] <= first_arrival;
        end else if ((3'(k) == 3'(count)) & arrive0 & arrive1) begin
          slot[k] <= arrival[1];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        count <= '0;
      end else begin
        count <= queue_count_next[group];
      end
    end

    assign queue_count_next[group] = rst ? 2'd0 : total == 3'd0 ? 2'd0 : 2'(total - 3'd1);

    assign {write_entry[group], write_data[group], write_be[group], write_parity[group]} = write_beat;
  end

endmodule
