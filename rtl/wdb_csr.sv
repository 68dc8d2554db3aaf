module wdb_csr (
  input  logic        clk,
  input  logic        rst_early,
  input  logic        rst,
  input  logic        write_strobe,
  input  logic [5:0]  write_word,
  input  logic [31:0] write_data,
  input  logic [3:0]  write_bytes,
  input  logic [5:0]  read_word,
  output logic [31:0] read_data,
  input  logic [1:0]  request_legal,
  input  logic        bad_request,
  input  logic        bad_beat,
  input  logic        parity_error,
  input  logic        credit_overflow,
  input  logic [1:0]  beat_written,
  input  logic        line_picked,
  input  logic [5:0]  live_count,
  input  logic [3:0]  req_credits,
  input  logic [3:0]  dat0_credits,
  input  logic [3:0]  dat1_credits,
  output logic        req_enable_next,
  output logic        release_enable,
  output logic [10:0] hn_id,
  output logic [10:0] mc_id
);

  logic        strobe_seen;
  logic        write_take;
  logic        write_ctrl;
  logic        write_nodeid;
  logic        write_err;
  logic        clear_counters;
  logic        req_enable;
  logic [3:0]  err_status;
  logic [3:0]  err_event;
  logic [31:0] req_count;
  logic [31:0] beat_count;
  logic [31:0] line_count;
  logic [1:0]  req_increment;
  logic [1:0]  beat_increment;

  // the strobe lasts one aclk cycle and is seen at two clk edges, of which
  // the first is taken. This register takes the early reset, whose last edge
  // is followed by a main reset edge, so a write whose first edge falls in a
  // core reset is never replayed at its second.
  always_ff @(posedge clk) begin
    if (rst_early) begin
      strobe_seen <= 1'b0;
    end else begin
      strobe_seen <= write_strobe;
    end
  end

  assign write_take = write_strobe & ~strobe_seen;
  assign write_ctrl = write_take & (write_word == 6'h00);
  assign write_nodeid = write_take & (write_word == 6'h01);
  assign write_err = write_take & (write_word == 6'h03) & write_bytes[0];
  assign clear_counters = write_ctrl & write_bytes[1] & write_data[8];

  // control, with REQ_EN ahead of its register for the REQ ready terms
  assign req_enable_next = rst ? 1'b0 : (write_ctrl & write_bytes[0]) ? write_data[0] : req_enable;

  always_ff @(posedge clk) begin
    req_enable <= req_enable_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      release_enable <= 1'b1;
    end else if (write_ctrl & write_bytes[0]) begin
      release_enable <= write_data[1];
    end
  end

  // node IDs
  always_ff @(posedge clk) begin
    if (rst) begin
      hn_id <= '0;
      mc_id <= '0;
    end else if (write_nodeid) begin
      if (write_bytes[0]) begin
        hn_id[7:0] <= write_data[7:0];
      end
      if (write_bytes[1]) begin
        hn_id[10:8] <= write_data[10:8];
      end
      if (write_bytes[2]) begin
        mc_id[7:0] <= write_data[23:16];
      end
      if (write_bytes[3]) begin
        mc_id[10:8] <= write_data[26:24];
      end
    end
  end

  // errors, an event wins over a clear
  assign err_event = {credit_overflow, parity_error, bad_beat, bad_request};

  always_ff @(posedge clk) begin
    if (rst) begin
      err_status <= '0;
    end else begin
      err_status <= (err_status & ~({4{write_err}} & write_data[3:0])) | err_event;
    end
  end

  // counters, a clear keeps the events of its own cycle
  assign req_increment = 2'(request_legal[0]) + 2'(request_legal[1]);
  assign beat_increment = 2'(beat_written[0]) + 2'(beat_written[1]);

  always_ff @(posedge clk) begin
    if (rst) begin
      req_count <= '0;
      beat_count <= '0;
      line_count <= '0;
    end else if (clear_counters) begin
      req_count <= 32'(req_increment);
      beat_count <= 32'(beat_increment);
      line_count <= 32'(line_picked);
    end else begin
      req_count <= req_count + 32'(req_increment);
      beat_count <= beat_count + 32'(beat_increment);
      line_count <= line_count + 32'(line_picked);
    end
  end

  // read mux, sampled by the register slave at the read transfer
  always_comb begin
    case (read_word)
      6'h00: read_data = {23'd0, 1'b0, 2'd0, 2'd1, 2'd0, release_enable, req_enable};
      6'h01: read_data = {5'd0, mc_id, 5'd0, hn_id};
      6'h02: read_data = {4'd0, dat1_credits, 4'd0, dat0_credits, 4'd0, req_credits, 2'd0, live_count};
      6'h03: read_data = {28'd0, err_status};
      6'h04: read_data = req_count;
      6'h05: read_data = beat_count;
      6'h06: read_data = line_count;
      default: read_data = '0;
    endcase
  end

endmodule
