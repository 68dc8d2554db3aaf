// Inputs are nets of the synthesized netlist, which the layout keeps on the
// driver's side of every buffer it adds. Each output takes over the loads of
// one base net, as the ECO stage lists them. The new registers keep the names
// of the ECO synthesis, and the stage joins their clock, scan input and scan
// enable.
module credit_reserve_cone (
  input  _21330_,  // core reset
  input  _23038_,  // write take & CTRL word
  // three write fields come straight from their registers' QN, ahead of the
  // base's hold buffers, and the ECO stage's hold repair pads them again
  input  _06480_,  // ~write_bytes[0]
  input  _06473_,  // ~write_data[4]
  input  _06472_,  // ~write_data[5]
  input  _22462_,  // write_data[4], behind its hold buffer
  input  _22460_,  // write_data[5], behind its hold buffer
  input  _22497_,  // ~ERR_STATUS write
  input  _11612_, input _11611_, input _11610_, input _11627_,  // next REQ credits
  input  _11615_, input _11614_, input _11613_, input _11626_,  // next DAT0 credits
  input  _11618_, input _11617_, input _11616_, input _11625_,  // next DAT1 credits
  input  _00180_, input _00178_, input _03149_, input _00175_, input _00176_, input _00177_,  // ~read_word[0..5]
  input  _23808_,  // read transfer
  input  _23817_,  // ~register-slave reset
  input  _09853_,  // next s_axi_rdata[4]
  input  _09852_,  // next s_axi_rdata[5]
  output credit_term_next,
  output rdata_4_next,
  output rdata_5_next
);

  wire reserve_write, reserve_load, reserve_keep;
  wire reserve_next_0, reserve_next_1, reserve_next_0_n, reserve_next_1_n, reserve_mux_0;
  wire reserve_0_n, reserve_1_n, reserve_1, status_4_n;
  wire status_clear_4, status_keep_4_n, reserve_zero_n, status_4_next;
  wire dat0_enough, dat1_enough, req_any;
  wire write_ctrl_n, read_word_0, read_word_1, read_high_zero, ctrl_read, status_read, status_4;
  wire rdata_4_keep, ctrl_read_1;

  // CREDIT_RESERVE, ahead of its register
  INVx1_ASAP7_75t_L eco_write_ctrl_n (.A(_23038_), .Y(write_ctrl_n));
  NOR2x1_ASAP7_75t_L eco_reserve_write (.A(write_ctrl_n), .B(_06480_), .Y(reserve_write));
  OA21x2_ASAP7_75t_L eco_reserve_load (.A1(_22462_), .A2(_22460_), .B(reserve_write), .Y(reserve_load));
  OAI21x1_ASAP7_75t_L eco_reserve_keep (.A1(_22462_), .A2(_22460_), .B(reserve_write), .Y(reserve_keep));
  AOI221x1_ASAP7_75t_L eco_reserve_next_1 (.A1(reserve_load), .A2(_06472_), .B1(reserve_keep), .B2(reserve_1_n), .C(_21330_), .Y(reserve_next_1));
  AO221x1_ASAP7_75t_L eco_reserve_next_1_n (.A1(reserve_load), .A2(_06472_), .B1(reserve_keep), .B2(reserve_1_n), .C(_21330_), .Y(reserve_next_1_n));
  AOI22x1_ASAP7_75t_L eco_reserve_mux_0 (.A1(reserve_load), .A2(_06473_), .B1(reserve_keep), .B2(reserve_0_n), .Y(reserve_mux_0));
  OR2x2_ASAP7_75t_L eco_reserve_next_0 (.A(_21330_), .B(reserve_mux_0), .Y(reserve_next_0));
  NOR2x1_ASAP7_75t_L eco_reserve_next_0_n (.A(_21330_), .B(reserve_mux_0), .Y(reserve_next_0_n));
  SDFHx1_ASAP7_75t_L \u_csr.credit_reserve[0]$_DFF_P_ (.D(reserve_next_0), .QN(reserve_0_n));
  SDFHx1_ASAP7_75t_L \u_csr.credit_reserve[1]$_DFF_P_ (.D(reserve_next_1), .QN(reserve_1_n));

  // credit term: every DAT link holds at least CREDIT_RESERVE
  OA332x1_ASAP7_75t_L eco_dat0_enough (.A1(_11615_), .A2(reserve_next_1_n), .A3(reserve_next_0_n), .B1(_11614_), .B2(_11615_), .B3(reserve_next_0_n), .C1(_11614_), .C2(reserve_next_1_n), .Y(dat0_enough));
  OA332x1_ASAP7_75t_L eco_dat1_enough (.A1(_11618_), .A2(reserve_next_1_n), .A3(reserve_next_0_n), .B1(_11617_), .B2(_11618_), .B3(reserve_next_0_n), .C1(_11617_), .C2(reserve_next_1_n), .Y(dat1_enough));
  OR4x1_ASAP7_75t_L eco_req_any (.A(_11612_), .B(_11611_), .C(_11610_), .D(_11627_), .Y(req_any));
  OA331x1_ASAP7_75t_L eco_credit_term (.A1(_11626_), .A2(_11613_), .A3(dat0_enough), .B1(_11625_), .B2(_11616_), .B3(dat1_enough), .C1(req_any), .Y(credit_term_next));

  // ERR_STATUS.BAD_RESERVE, set by a write of 0 and cleared by a write of 1
  NOR2x1_ASAP7_75t_L eco_status_clear_4 (.A(_22497_), .B(_06473_), .Y(status_clear_4));
  OR2x2_ASAP7_75t_L eco_status_keep_4 (.A(status_4_n), .B(status_clear_4), .Y(status_keep_4_n));
  NAND3x1_ASAP7_75t_L eco_reserve_zero (.A(reserve_write), .B(_06473_), .C(_06472_), .Y(reserve_zero_n));
  AOI21x1_ASAP7_75t_L eco_status_4_next (.A1(reserve_zero_n), .A2(status_keep_4_n), .B(_21330_), .Y(status_4_next));
  SDFHx1_ASAP7_75t_L \u_csr.err_status[4]$_SDFF_PP0_ (.D(status_4_next), .QN(status_4_n));

  // read data: at a read of CTRL bits 5 and 4 give the field, and at a read
  // of ERR_STATUS bit 4 gives BAD_RESERVE, where the base reads 2'b01 and 0
  INVx1_ASAP7_75t_L eco_read_word_0 (.A(_00180_), .Y(read_word_0));
  INVx1_ASAP7_75t_L eco_read_word_1 (.A(_00178_), .Y(read_word_1));
  AND4x1_ASAP7_75t_L eco_read_high_zero (.A(_03149_), .B(_00175_), .C(_00176_), .D(_00177_), .Y(read_high_zero));
  AND4x1_ASAP7_75t_L eco_ctrl_read (.A(read_high_zero), .B(_00178_), .C(_00180_), .D(_23808_), .Y(ctrl_read));
  AND5x1_ASAP7_75t_L eco_status_read (.A(read_high_zero), .B(read_word_1), .C(read_word_0), .D(_23808_), .E(_23817_), .Y(status_read));
  INVx1_ASAP7_75t_L eco_status_4 (.A(status_4_n), .Y(status_4));
  NAND2x1_ASAP7_75t_L eco_rdata_4_keep (.A(ctrl_read), .B(reserve_0_n), .Y(rdata_4_keep));
  AO22x1_ASAP7_75t_L eco_rdata_4 (.A1(_09853_), .A2(rdata_4_keep), .B1(status_read), .B2(status_4), .Y(rdata_4_next));
  INVx1_ASAP7_75t_L eco_reserve_1 (.A(reserve_1_n), .Y(reserve_1));
  AND3x1_ASAP7_75t_L eco_ctrl_read_1 (.A(ctrl_read), .B(_23817_), .C(reserve_1), .Y(ctrl_read_1));
  OR2x2_ASAP7_75t_L eco_rdata_5 (.A(_09852_), .B(ctrl_read_1), .Y(rdata_5_next));

endmodule
