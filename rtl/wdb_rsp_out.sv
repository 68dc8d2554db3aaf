module wdb_rsp_out (
  input  logic             clk,
  input  logic             rst_early,
  input  logic             rst,
  input  logic [1:0]       push,
  input  logic [1:0][10:0] push_tgtid,
  input  logic [1:0][11:0] push_txnid,
  input  logic [1:0][5:0]  push_dbid,
  input  logic             txrsp0_ready,
  input  logic             txrsp1_ready,
  output logic             txrsp0_valid,
  output logic [10:0]      txrsp0_tgtid,
  output logic [11:0]      txrsp0_txnid,
  output logic [5:0]       txrsp0_dbid,
  output logic             txrsp1_valid,
  output logic [10:0]      txrsp1_tgtid,
  output logic [11:0]      txrsp1_txnid,
  output logic [5:0]       txrsp1_dbid,
  output logic [1:0][2:0]  count_stay,
  output logic [1:0][2:0]  count_pop
);

  localparam int RSP_W = 11 + 12 + 6;

  logic [1:0]                   port_ready;
  logic [1:0][3:0]              valid;
  logic [1:0][3:0][RSP_W-1:0]   slot;

  assign port_ready = {txrsp1_ready, txrsp0_ready};

  // slot 0 is the head register that drives the port
  for (genvar port = 0; port < 2; port++) begin : g_port
    logic [RSP_W-1:0]      push_data;
    logic [3:0]            shifted;
    logic [3:0]            load_stay;
    logic [3:0]            load_pop;
    logic [3:0]            valid_stay;
    logic [3:0]            valid_pop;
    logic [3:0]            valid_next;
    logic [3:0][RSP_W-1:0] slot_stay;
    logic [3:0][RSP_W-1:0] slot_pop;

    assign push_data = {push_tgtid[port], push_txnid[port], push_dbid[port]};

    // queue if the head stays
    assign load_stay = ~valid[port] & {valid[port][2:0], 1'b1} & {4{push[port]}};
    assign valid_stay = valid[port] | load_stay;

    // queue if the head leaves
    assign shifted = {1'b0, valid[port][3:1]};
    assign load_pop = ~shifted & {shifted[2:0], 1'b1} & {4{push[port]}};
    assign valid_pop = shifted | load_pop;

    for (genvar k = 0; k < 3; k++) begin : g_slot
      assign slot_pop[k] = load_pop[k] ? push_data : shifted[k] ? slot[port][k+1] : slot[port][k];
    end

    // the REQ ready rule keeps a push away from a full queue
    assign slot_pop[3] = slot[port][3];

    for (genvar k = 0; k < 4; k++) begin : g_stay
      assign slot_stay[k] = load_stay[k] ? push_data : slot[port][k];
    end

    // the port ready only selects
    assign valid_next = port_ready[port] ? valid_pop : valid_stay;

    always_ff @(posedge clk) begin
      if (rst_early) begin
        valid[port][0] <= 1'b0;
      end else begin
        valid[port][0] <= valid_next[0] & ~rst;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        valid[port][3:1] <= '0;
      end else begin
        valid[port][3:1] <= valid_next[3:1];
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        slot[port][0] <= '0;
      end else begin
        slot[port][0] <= port_ready[port] ? slot_pop[0] : slot_stay[0];
      end
    end

    always_ff @(posedge clk) begin
      slot[port][3:1] <= port_ready[port] ? slot_pop[3:1] : slot_stay[3:1];
    end

    assign count_stay[port] = rst ? '0 : 3'(valid_stay[0]) + 3'(valid_stay[1]) + 3'(valid_stay[2]) + 3'(valid_stay[3]);
    assign count_pop[port] = rst ? '0 : 3'(valid_pop[0]) + 3'(valid_pop[1]) + 3'(valid_pop[2]) + 3'(valid_pop[3]);
  end

  assign txrsp0_valid = valid[0][0];
  assign {txrsp0_tgtid, txrsp0_txnid, txrsp0_dbid} = slot[0][0];
  assign txrsp1_valid = valid[1][0];
  assign {txrsp1_tgtid, txrsp1_txnid, txrsp1_dbid} = slot[1][0];

endmodule
