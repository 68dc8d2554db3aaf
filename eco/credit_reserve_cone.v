// Inputs are nets of the synthesized netlist, which the layout keeps on the
// driver's side of every buffer it adds. Each output takes over the loads of
// one base net, as the ECO stage lists them. The new registers keep the names
// of the ECO synthesis, and the stage joins their clock, scan input and scan
// enable.
module credit_reserve_cone (
  input  _18744_,  // core reset
  input  _22263_,  // ~(write take & CTRL word)
  // three write fields come straight from their registers' QN, ahead of the
  // base's hold buffers, and the ECO stage's hold repair pads them again
  input  _04651_,  // ~write_bytes[0]
  input  _04644_,  // ~write_data[4]
  input  _04643_,  // ~write_data[5]
  input  _22308_,  // write_data[4], behind its hold buffer
  input  _22306_,  // write_data[5], behind its hold buffer
  input  _22343_,  // ~ERR_STATUS write
  input  _11585_, input _11584_, input _11583_, input _11633_,  // next REQ credits
  input  _11588_, input _11587_, input _11586_, input _11632_,  // next DAT0 credits
  input  _11591_, input _11590_, input _11589_, input _11631_,  // next DAT1 credits
  input  _00176_,  // ~read_word[0]
  input  _23773_,  // read_word[5:1] == 0
  input  _23768_,  // ~(read_word[5:1] == 1)
  input  _23744_,  // ~read transfer
  input  _23893_,  // read data bit 4, as s_axi_rdata[4] takes it
  input  _23885_,  // read data bit 5, as s_axi_rdata[5] takes it
  output credit_term_next,
  output rdata_4_next,
  output rdata_5_next
);

  wire reserve_write, reserve_load, reserve_keep;
  wire reserve_next_0, reserve_next_1, reserve_next_0_n, reserve_next_1_n, reserve_mux_0;
  wire reserve_0_n, reserve_1_n, reserve_1, status_4_n;
  wire status_clear_4, status_keep_4_n, reserve_zero_n, status_4_next;
  wire dat0_enough, dat1_enough, req_any;
  wire ctrl_read_reserve_0_n, status_read_4;

  // CREDIT_RESERVE, ahead of its register
  NOR2x1_ASAP7_75t_L eco_reserve_write (.A(_22263_), .B(_04651_), .Y(reserve_write));
  OA21x2_ASAP7_75t_L eco_reserve_load (.A1(_22308_), .A2(_22306_), .B(reserve_write), .Y(reserve_load));
  OAI21x1_ASAP7_75t_L eco_reserve_keep (.A1(_22308_), .A2(_22306_), .B(reserve_write), .Y(reserve_keep));
  AOI221x1_ASAP7_75t_L eco_reserve_next_1 (.A1(reserve_load), .A2(_04643_), .B1(reserve_keep), .B2(reserve_1_n), .C(_18744_), .Y(reserve_next_1));
  AO221x1_ASAP7_75t_L eco_reserve_next_1_n (.A1(reserve_load), .A2(_04643_), .B1(reserve_keep), .B2(reserve_1_n), .C(_18744_), .Y(reserve_next_1_n));
  AOI22x1_ASAP7_75t_L eco_reserve_mux_0 (.A1(reserve_load), .A2(_04644_), .B1(reserve_keep), .B2(reserve_0_n), .Y(reserve_mux_0));
  OR2x2_ASAP7_75t_L eco_reserve_next_0 (.A(_18744_), .B(reserve_mux_0), .Y(reserve_next_0));
  NOR2x1_ASAP7_75t_L eco_reserve_next_0_n (.A(_18744_), .B(reserve_mux_0), .Y(reserve_next_0_n));
  SDFHx1_ASAP7_75t_L \u_csr.credit_reserve[0]$_DFF_P_ (.D(reserve_next_0), .QN(reserve_0_n));
  SDFHx1_ASAP7_75t_L \u_csr.credit_reserve[1]$_DFF_P_ (.D(reserve_next_1), .QN(reserve_1_n));

  // credit term: every DAT link holds at least CREDIT_RESERVE
  OA332x1_ASAP7_75t_L eco_dat0_enough (.A1(_11588_), .A2(reserve_next_1_n), .A3(reserve_next_0_n), .B1(_11587_), .B2(_11588_), .B3(reserve_next_0_n), .C1(_11587_), .C2(reserve_next_1_n), .Y(dat0_enough));
  OA332x1_ASAP7_75t_L eco_dat1_enough (.A1(_11591_), .A2(reserve_next_1_n), .A3(reserve_next_0_n), .B1(_11590_), .B2(_11591_), .B3(reserve_next_0_n), .C1(_11590_), .C2(reserve_next_1_n), .Y(dat1_enough));
  OR4x1_ASAP7_75t_L eco_req_any (.A(_11585_), .B(_11584_), .C(_11583_), .D(_11633_), .Y(req_any));
  OA331x1_ASAP7_75t_L eco_credit_term (.A1(_11632_), .A2(_11586_), .A3(dat0_enough), .B1(_11631_), .B2(_11589_), .B3(dat1_enough), .C1(req_any), .Y(credit_term_next));

  // ERR_STATUS.BAD_RESERVE, set by a write of 0 and cleared by a write of 1
  NOR2x1_ASAP7_75t_L eco_status_clear_4 (.A(_22343_), .B(_04644_), .Y(status_clear_4));
  OR2x2_ASAP7_75t_L eco_status_keep_4 (.A(status_4_n), .B(status_clear_4), .Y(status_keep_4_n));
  NAND3x1_ASAP7_75t_L eco_reserve_zero (.A(reserve_write), .B(_04644_), .C(_04643_), .Y(reserve_zero_n));
  AOI21x1_ASAP7_75t_L eco_status_4_next (.A1(reserve_zero_n), .A2(status_keep_4_n), .B(_18744_), .Y(status_4_next));
  SDFHx1_ASAP7_75t_L \u_csr.err_status[4]$_SDFF_PP0_ (.D(status_4_next), .QN(status_4_n));

  // read data: CTRL[5:4] and ERR_STATUS[4] in place of their constants
  NAND3x1_ASAP7_75t_L eco_ctrl_read_4 (.A(_23773_), .B(_00176_), .C(reserve_0_n), .Y(ctrl_read_reserve_0_n));
  NOR3x1_ASAP7_75t_L eco_status_read_4 (.A(_23768_), .B(_00176_), .C(status_4_n), .Y(status_read_4));
  AO221x1_ASAP7_75t_L eco_rdata_4 (.A1(_23893_), .A2(_23744_), .B1(_23893_), .B2(ctrl_read_reserve_0_n), .C(status_read_4), .Y(rdata_4_next));
  INVx1_ASAP7_75t_L eco_reserve_1 (.A(reserve_1_n), .Y(reserve_1));
  AO31x2_ASAP7_75t_L eco_rdata_5 (.A1(_23773_), .A2(_00176_), .A3(reserve_1), .B(_23885_), .Y(rdata_5_next));

endmodule
