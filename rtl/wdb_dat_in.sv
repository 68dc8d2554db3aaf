module wdb_dat_in #(
  parameter int ENTRIES = 40
) (
  input  logic                    clk,
  input  logic                    rst_early,
  input  logic                    rst,
  input  logic                    scan_en,
  input  logic                    rxdat0_valid,
  output logic                    rxdat0_ready,
  input  logic [11:0]             rxdat0_txnid,
  input  logic [1:0]              rxdat0_dataid,
  input  logic [255:0]            rxdat0_data,
  input  logic [31:0]             rxdat0_be,
  input  logic [31:0]             rxdat0_parity,
  input  logic                    rxdat1_valid,
  output logic                    rxdat1_ready,
  input  logic [11:0]             rxdat1_txnid,
  input  logic [1:0]              rxdat1_dataid,
  input  logic [255:0]            rxdat1_data,
  input  logic [31:0]             rxdat1_be,
  input  logic [31:0]             rxdat1_parity,
  input  logic [ENTRIES-1:0]      allocated,
  input  logic [ENTRIES-1:0]      alloc0,
  input  logic [ENTRIES-1:0]      alloc1,
  input  logic [1:0][1:0]         request_absent,
  input  logic [1:0]              write_valid,
  input  logic [1:0][5:0]         write_entry,
  input  logic [1:0][1:0]         queue_count_next,
  output logic [1:0]              beat_valid,
  output logic [1:0]              beat_legal,
  output logic [1:0]              beat_group,
  output logic [1:0][5:0]         beat_entry,
  output logic [1:0][255:0]       beat_data,
  output logic [1:0][31:0]        beat_be,
  output logic [1:0][31:0]        beat_parity,
  output logic                    bad_beat,
  output logic                    parity_error,
  output logic [ENTRIES-1:0]      beats_written
);

  localparam int DAT_W = 12 + 2 + 256 + 32 + 32;

  logic [1:0]              valid_in;
  logic [1:0][DAT_W-1:0]   beat_in;
  logic [1:0]              ready;
  logic [1:0]              capture_enable;
  logic [1:0][11:0]        txnid;
  logic [1:0][1:0]         dataid;
  logic [ENTRIES-1:0][1:0] taken;
  logic [ENTRIES-1:0][1:0] written;
  logic [1:0]              parity_bad;
  logic                    ready_next;

  assign valid_in = {rxdat1_valid, rxdat0_valid};
  assign beat_in[0] = {rxdat0_txnid, rxdat0_dataid, rxdat0_data, rxdat0_be, rxdat0_parity};
  assign beat_in[1] = {rxdat1_txnid, rxdat1_dataid, rxdat1_data, rxdat1_be, rxdat1_parity};
  assign rxdat0_ready = ready[0];
  assign rxdat1_ready = ready[1];

  // capture registers
  assign capture_enable = (valid_in & ready) | {2{rst_early | rst}};

  for (genvar port = 0; port < 2; port++) begin : g_capture
    logic             capture_clk;
    logic [DAT_W-1:0] captured;

    wdb_clock_gate u_capture_gate (
      .clk(clk),
      .enable(capture_enable[port]),
      .test_enable(scan_en),
      .gclk(capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      captured <= beat_in[port];
    end

    assign {txnid[port], dataid[port], beat_data[port], beat_be[port], beat_parity[port]} = captured;
  end

  always_ff @(posedge clk) begin
    beat_valid <= valid_in & ready & {2{~rst}};
  end

  // beat check in D1
  for (genvar port = 0; port < 2; port++) begin : g_check
    logic [ENTRIES-1:0] entry_hit;
    logic [ENTRIES-1:0] taken_beat;
    logic               expected;
    logic               duplicate;
    logic [31:0]        byte_odd;

    for (genvar i = 0; i < ENTRIES; i++) begin : g_hit
      assign entry_hit[i] = txnid[port] == 12'(i);
      assign taken_beat[i] = dataid[port][1] ? taken[i][1] : taken[i][0];
    end

    assign expected = |(entry_hit & allocated & ~taken_beat);

    // port 0 wins a beat that both ports carry
    if (port == 0) begin : g_first
      assign duplicate = 1'b0;
    end else begin : g_second
      assign duplicate = beat_valid[0] & (txnid[0] == txnid[1]) & (dataid[0] == dataid[1]);
    end

    assign beat_legal[port] = beat_valid[port] & ~dataid[port][0] & expected & ~duplicate;
    assign beat_group[port] = dataid[port][1];
    assign beat_entry[port] = txnid[port][5:0];

    for (genvar b = 0; b < 32; b++) begin : g_byte
      assign byte_odd[b] = ^{beat_data[port][8*b +: 8], beat_parity[port][b]};
    end

    assign parity_bad[port] = beat_valid[port] & ~&byte_odd;
  end

  assign bad_beat = |(beat_valid & ~beat_legal);
  assign parity_error = |parity_bad;

  // taken and written flags, absent beats count from allocation
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic [1:0] take;
    logic [1:0] write;

    for (genvar b = 0; b < 2; b++) begin : g_beat
      assign take[b] = (beat_legal[0] & (beat_entry[0] == 6'(i)) & (beat_group[0] == b[0])) | (beat_legal[1] & (beat_entry[1] == 6'(i)) & (beat_group[1] == b[0]));
      assign write[b] = write_valid[b] & (write_entry[b] == 6'(i));
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        taken[i] <= '0;
        written[i] <= '0;
      end else if (alloc0[i]) begin
        taken[i] <= request_absent[0];
        written[i] <= request_absent[0];
      end else if (alloc1[i]) begin
        taken[i] <= request_absent[1];
        written[i] <= request_absent[1];
      end else begin
        taken[i] <= taken[i] | take;
        written[i] <= written[i] | write;
      end
    end

    assign beats_written[i] = &written[i];
  end

  // ready while neither holding queue will hold more than one beat
  assign ready_next = (queue_count_next[0] <= 2'd1) & (queue_count_next[1] <= 2'd1);

  always_ff @(posedge clk) begin
    if (rst_early) begin
      ready <= '0;
    end else begin
      ready <= {2{ready_next}};
    end
  end

endmodule
