module wdb_egress (
  input  logic               clk,
  input  logic               rst_early,
  input  logic               rst,
  input  logic               picked_valid,
  input  logic [5:0]         picked_index,
  input  logic [45:0]        picked_line,
  input  logic               picked_port,
  input  logic [1:0]         picked_absent,
  input  logic [1:0][24:0]   attr_word,
  input  logic [1:0][255:0]  bank_data,
  input  logic [1:0][31:0]   bank_be,
  input  logic [1:0][31:0]   bank_parity,
  output logic               stage_valid,
  output logic               flit_valid,
  output logic               mc_req_valid,
  output logic [6:0]         mc_req_opcode,
  output logic [5:0]         mc_req_txnid,
  output logic [51:0]        mc_req_addr,
  output logic [2:0]         mc_req_size,
  output logic               mc_req_ns,
  output logic [3:0]         mc_req_memattr,
  output logic [3:0]         mc_req_qos,
  output logic               mc_dat0_valid,
  output logic [5:0]         mc_dat0_txnid,
  output logic [255:0]       mc_dat0_data,
  output logic [31:0]        mc_dat0_be,
  output logic [31:0]        mc_dat0_parity,
  output logic               mc_dat1_valid,
  output logic [5:0]         mc_dat1_txnid,
  output logic [255:0]       mc_dat1_data,
  output logic [31:0]        mc_dat1_be,
  output logic [31:0]        mc_dat1_parity
);

  logic [5:0]  stage_index;
  logic [45:0] stage_line;
  logic        stage_port;
  logic [1:0]  stage_absent;
  logic [24:0] attr;

  // P1 stage
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= picked_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (picked_valid) begin
      stage_index <= picked_index;
      stage_line <= picked_line;
      stage_port <= picked_port;
      stage_absent <= picked_absent;
    end
  end

  // P2 stage, flits registered
  assign attr = stage_port ? attr_word[1] : attr_word[0];

  always_ff @(posedge clk) begin
    if (rst_early) begin
      mc_req_valid <= 1'b0;
      mc_dat0_valid <= 1'b0;
      mc_dat1_valid <= 1'b0;
    end else begin
      mc_req_valid <= stage_valid & ~rst;
      mc_dat0_valid <= stage_valid & ~rst;
      mc_dat1_valid <= stage_valid & ~rst;
    end
  end

  assign flit_valid = mc_req_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      mc_req_opcode <= '0;
      mc_req_txnid <= '0;
      mc_req_addr <= '0;
      mc_req_size <= '0;
      mc_req_ns <= 1'b0;
      mc_req_memattr <= '0;
      mc_req_qos <= '0;
    end else if (stage_valid) begin
      mc_req_opcode <= attr[24:18];
      mc_req_txnid <= stage_index;
      mc_req_addr <= {stage_line, attr[17:12]};
      mc_req_size <= attr[11:9];
      mc_req_ns <= attr[8];
      mc_req_memattr <= attr[7:4];
      mc_req_qos <= attr[3:0];
    end
  end

  // an absent beat leaves as data 0, byte enables 0 and parity all ones
  always_ff @(posedge clk) begin
    if (rst) begin
      mc_dat0_txnid <= '0;
      mc_dat0_data <= '0;
      mc_dat0_be <= '0;
      mc_dat0_parity <= '0;
    end else if (stage_valid) begin
      mc_dat0_txnid <= stage_index;
      mc_dat0_data <= bank_data[0] & {256{~stage_absent[0]}};
      mc_dat0_be <= bank_be[0] & {32{~stage_absent[0]}};
      mc_dat0_parity <= bank_parity[0] | {32{stage_absent[0]}};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mc_dat1_txnid <= '0;
      mc_dat1_data <= '0;
      mc_dat1_be <= '0;
      mc_dat1_parity <= '0;
    end else if (stage_valid) begin
      mc_dat1_txnid <= stage_index;
      mc_dat1_data <= bank_data[1] & {256{~stage_absent[1]}};
      mc_dat1_be <= bank_be[1] & {32{~stage_absent[1]}};
      mc_dat1_parity <= bank_parity[1] | {32{stage_absent[1]}};
    end
  end

endmodule
