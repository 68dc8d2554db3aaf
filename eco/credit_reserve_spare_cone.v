// The CREDIT_RESERVE change built only from the masters of the base
// layout's spare groups, for the metal-only ECO. The reserve register, the
// BAD_RESERVE status bit and the read data are credit_reserve_cone.v's cells
// mapped onto those masters. The credit term is not rebuilt: the base's own
// last gates stay, which already select between the counts with and
// without a pick after the pick arrives, and only their DAT "count is zero"
// terms are replaced by "count is below the reserve" terms built here from
// the counters' registers. Ports and register names follow
// credit_reserve_cone.v: inputs are nets of the synthesized netlist, each
// rdata output takes over the loads of one base net, each *_low output takes
// over given input pins of the base's credit-term gates (the stage lists
// them), and the stage joins the registers' clock, scan input and scan
// enable.
module credit_reserve_spare_cone (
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
  // the DAT counters and their returned-credit registers, each its QN (~bit)
  input  _00436_, input _00437_, input _00438_, input _00425_,  // ~dat0_credits[0..3]
  input  _03813_,  // ~returned[1], a DAT0 credit came back
  input  _00433_, input _00434_, input _00435_, input _00426_,  // ~dat1_credits[0..3]
  input  _00424_,  // ~returned[2], a DAT1 credit came back
  input  _00180_, input _00178_, input _03149_, input _00175_, input _00176_, input _00177_,  // ~read_word[0..5]
  input  _23808_,  // read transfer
  input  _23817_,  // ~register-slave reset
  input  _09853_,  // next s_axi_rdata[4]
  input  _09852_,  // next s_axi_rdata[5]
  output dat0_kept_low,   // the DAT0 count without a pick is below the reserve
  output dat1_kept_low,   // the DAT1 count without a pick is below the reserve
  output dat0_taken_low,  // the DAT0 count with a pick is below the reserve
  output dat1_taken_low,  // the DAT1 count with a pick is below the reserve
  output rdata_4_next,
  output rdata_5_next
);

  wire reserve_write, reserve_keep, reserve_load;
  wire reserve_mux_0, reserve_mux_1, reserve_reset_n;
  wire reserve_next_0, reserve_next_1, reserve_next_0_n, reserve_next_1_n;
  wire reserve_0_n, reserve_1_n, status_4_n;
  wire status_clear_4, status_keep_4_n, reserve_zero_data, reserve_zero_n, status_4_next;
  wire write_ctrl_n, read_high_23, read_high_45, read_high_zero, read_low_0, read_low_3;
  wire ctrl_word, ctrl_read, status_word, status_read, status_live_n, status_4_read;
  wire rdata_4_keep, rdata_4_next_n, ctrl_live_n, ctrl_read_reserve_1;

  // CREDIT_RESERVE, ahead of its register: each mux gives the next value
  // (a write of 0 keeps the register), reset gives 1 (bit 0) and 0 (bit 1)
  INVx2_ASAP7_75t_L eco_write_ctrl_n (.A(_23038_), .Y(write_ctrl_n));
  NOR2x1_ASAP7_75t_L eco_reserve_write (.A(write_ctrl_n), .B(_06480_), .Y(reserve_write));
  OAI21x1_ASAP7_75t_L eco_reserve_keep (.A1(_22462_), .A2(_22460_), .B(reserve_write), .Y(reserve_keep));
  INVx2_ASAP7_75t_L eco_reserve_load (.A(reserve_keep), .Y(reserve_load));
  AOI22x1_ASAP7_75t_L eco_reserve_mux_0 (.A1(reserve_load), .A2(_06473_), .B1(reserve_keep), .B2(reserve_0_n), .Y(reserve_mux_0));
  NOR2x1_ASAP7_75t_L eco_reserve_next_0_n (.A(_21330_), .B(reserve_mux_0), .Y(reserve_next_0_n));
  INVx2_ASAP7_75t_L eco_reserve_next_0 (.A(reserve_next_0_n), .Y(reserve_next_0));
  AOI22x1_ASAP7_75t_L eco_reserve_mux_1 (.A1(reserve_load), .A2(_06472_), .B1(reserve_keep), .B2(reserve_1_n), .Y(reserve_mux_1));
  INVx2_ASAP7_75t_L eco_reserve_reset_n (.A(_21330_), .Y(reserve_reset_n));
  NAND2x1_ASAP7_75t_L eco_reserve_next_1_n (.A(reserve_mux_1), .B(reserve_reset_n), .Y(reserve_next_1_n));
  INVx2_ASAP7_75t_L eco_reserve_next_1 (.A(reserve_next_1_n), .Y(reserve_next_1));
  SDFHx1_ASAP7_75t_L \u_csr.credit_reserve[0]$_DFF_P_ (.D(reserve_next_0), .QN(reserve_0_n));
  SDFHx1_ASAP7_75t_L \u_csr.credit_reserve[1]$_DFF_P_ (.D(reserve_next_1), .QN(reserve_1_n));

  // credit term. The base registers the term from
  // ~rst & ~(take ? (some count with a pick is zero) : (some count without a
  // pick is zero)), and its gates take each link's zero term on its own
  // input pins, so the DAT links' terms are replaced by "below the reserve
  // r" here and the REQ link's stay. A link's counter c (c3..c0) and its
  // returned credit ret give c + ret without a pick (c = 15 keeps 15) and
  // c + ret - 1 with one (0 wraps to 15), so with h = ~c3 & ~c2 and
  // s = 2*c1 + c0 + ret:
  //   kept_low  = h & (s < r)  = r1 ? (k2 | r0 & k3) : r0 & k1
  //   taken_low = h & (1 <= s <= r) = r1 ? (t2 | r0 & t3) : r0 & t1
  // with k1 = h & s < 1, k2 = h & s < 2, k3 = h & s < 3, t1 = h & s == 1,
  // t2 = h & 1 <= s <= 2 and t3 = h & 1 <= s <= 3. The six terms come from
  // registers and have most of the cycle; the reserve is ahead of its
  // register and comes late, so it meets only the last two cells.
  wire dat0_z_n_d, dat0_c1_reg;
  wire dat0_r0, dat0_z_n, dat0_z, dat0_t, dat0_h_n, dat0_c1, dat0_g0_n, dat0_g1_n;
  wire dat0_k1, dat0_k2, dat0_k3, dat0_t1, dat0_t2, dat0_t3;
  wire dat0_kept_hi_n, dat0_kept_lo_n, dat0_taken_hi_n, dat0_taken_lo_n;
  wire dat1_z_n_d, dat1_c1_reg;
  wire dat1_r0, dat1_z_n, dat1_z, dat1_t, dat1_h_n, dat1_c1, dat1_g0_n, dat1_g1_n;
  wire dat1_k1, dat1_k2, dat1_k3, dat1_t1, dat1_t2, dat1_t3;
  wire dat1_kept_hi_n, dat1_kept_lo_n, dat1_taken_hi_n, dat1_taken_lo_n;

  // DAT0: p = c0 + ret is 0 (z), at least 1 (z_n) or 2 (t); g0_n and g1_n
  // are ~(h & ~c1) and ~(h & c1). z_n reaches five cells in several spare
  // groups, and the counter's c1 register already drives a dozen base
  // pins, so each goes through a spare buffer: without them run 43a's
  // route left DAT1's z_n at 354 ps of slew and the c1 register's base pins
  // at 323 ps, over the 320 ps limit
  NAND2x1_ASAP7_75t_L eco_dat0_z_n (.A(_00436_), .B(_03813_), .Y(dat0_z_n_d));
  BUFx2_ASAP7_75t_L eco_dat0_z_n_buf (.A(dat0_z_n_d), .Y(dat0_z_n));
  INVx2_ASAP7_75t_L eco_dat0_z (.A(dat0_z_n), .Y(dat0_z));
  NOR2x1_ASAP7_75t_L eco_dat0_t (.A(_00436_), .B(_03813_), .Y(dat0_t));
  NAND2x1_ASAP7_75t_L eco_dat0_h_n (.A(_00438_), .B(_00425_), .Y(dat0_h_n));
  BUFx2_ASAP7_75t_L eco_dat0_c1_buf (.A(_00437_), .Y(dat0_c1_reg));
  INVx2_ASAP7_75t_L eco_dat0_c1 (.A(dat0_c1_reg), .Y(dat0_c1));
  OR2x2_ASAP7_75t_L eco_dat0_g0_n (.A(dat0_h_n), .B(dat0_c1), .Y(dat0_g0_n));
  OR2x2_ASAP7_75t_L eco_dat0_g1_n (.A(dat0_h_n), .B(dat0_c1_reg), .Y(dat0_g1_n));
  NOR2x1_ASAP7_75t_L eco_dat0_k1 (.A(dat0_g0_n), .B(dat0_z_n), .Y(dat0_k1));
  NOR2x1_ASAP7_75t_L eco_dat0_k2 (.A(dat0_g0_n), .B(dat0_t), .Y(dat0_k2));
  AOI21x1_ASAP7_75t_L eco_dat0_k3 (.A1(dat0_c1), .A2(dat0_z_n), .B(dat0_h_n), .Y(dat0_k3));
  AND2x2_ASAP7_75t_L eco_dat0_t1 (.A(dat0_k2), .B(dat0_z_n), .Y(dat0_t1));
  OAI22x1_ASAP7_75t_L eco_dat0_t2 (.A1(dat0_g0_n), .A2(dat0_z), .B1(dat0_g1_n), .B2(dat0_z_n), .Y(dat0_t2));
  OAI22x1_ASAP7_75t_L eco_dat0_t3 (.A1(dat0_g0_n), .A2(dat0_z), .B1(dat0_g1_n), .B2(dat0_t), .Y(dat0_t3));
  // the reserve: r0 from a copy of its own, r1 and ~r1 select
  INVx2_ASAP7_75t_L eco_dat0_r0 (.A(reserve_next_0_n), .Y(dat0_r0));
  AOI21x1_ASAP7_75t_L eco_dat0_kept_hi (.A1(dat0_r0), .A2(dat0_k3), .B(dat0_k2), .Y(dat0_kept_hi_n));
  NAND2x1_ASAP7_75t_L eco_dat0_kept_lo (.A(dat0_r0), .B(dat0_k1), .Y(dat0_kept_lo_n));
  OAI22x1_ASAP7_75t_L eco_dat0_kept_low (.A1(reserve_next_1), .A2(dat0_kept_lo_n), .B1(reserve_next_1_n), .B2(dat0_kept_hi_n), .Y(dat0_kept_low));
  AOI21x1_ASAP7_75t_L eco_dat0_taken_hi (.A1(dat0_r0), .A2(dat0_t3), .B(dat0_t2), .Y(dat0_taken_hi_n));
  NAND2x1_ASAP7_75t_L eco_dat0_taken_lo (.A(dat0_r0), .B(dat0_t1), .Y(dat0_taken_lo_n));
  OAI22x1_ASAP7_75t_L eco_dat0_taken_low (.A1(reserve_next_1), .A2(dat0_taken_lo_n), .B1(reserve_next_1_n), .B2(dat0_taken_hi_n), .Y(dat0_taken_low));

  // DAT1, the same
  NAND2x1_ASAP7_75t_L eco_dat1_z_n (.A(_00433_), .B(_00424_), .Y(dat1_z_n_d));
  BUFx2_ASAP7_75t_L eco_dat1_z_n_buf (.A(dat1_z_n_d), .Y(dat1_z_n));
  INVx2_ASAP7_75t_L eco_dat1_z (.A(dat1_z_n), .Y(dat1_z));
  NOR2x1_ASAP7_75t_L eco_dat1_t (.A(_00433_), .B(_00424_), .Y(dat1_t));
  NAND2x1_ASAP7_75t_L eco_dat1_h_n (.A(_00435_), .B(_00426_), .Y(dat1_h_n));
  BUFx2_ASAP7_75t_L eco_dat1_c1_buf (.A(_00434_), .Y(dat1_c1_reg));
  INVx2_ASAP7_75t_L eco_dat1_c1 (.A(dat1_c1_reg), .Y(dat1_c1));
  OR2x2_ASAP7_75t_L eco_dat1_g0_n (.A(dat1_h_n), .B(dat1_c1), .Y(dat1_g0_n));
  OR2x2_ASAP7_75t_L eco_dat1_g1_n (.A(dat1_h_n), .B(dat1_c1_reg), .Y(dat1_g1_n));
  NOR2x1_ASAP7_75t_L eco_dat1_k1 (.A(dat1_g0_n), .B(dat1_z_n), .Y(dat1_k1));
  NOR2x1_ASAP7_75t_L eco_dat1_k2 (.A(dat1_g0_n), .B(dat1_t), .Y(dat1_k2));
  AOI21x1_ASAP7_75t_L eco_dat1_k3 (.A1(dat1_c1), .A2(dat1_z_n), .B(dat1_h_n), .Y(dat1_k3));
  AND2x2_ASAP7_75t_L eco_dat1_t1 (.A(dat1_k2), .B(dat1_z_n), .Y(dat1_t1));
  OAI22x1_ASAP7_75t_L eco_dat1_t2 (.A1(dat1_g0_n), .A2(dat1_z), .B1(dat1_g1_n), .B2(dat1_z_n), .Y(dat1_t2));
  OAI22x1_ASAP7_75t_L eco_dat1_t3 (.A1(dat1_g0_n), .A2(dat1_z), .B1(dat1_g1_n), .B2(dat1_t), .Y(dat1_t3));
  INVx2_ASAP7_75t_L eco_dat1_r0 (.A(reserve_next_0_n), .Y(dat1_r0));
  AOI21x1_ASAP7_75t_L eco_dat1_kept_hi (.A1(dat1_r0), .A2(dat1_k3), .B(dat1_k2), .Y(dat1_kept_hi_n));
  NAND2x1_ASAP7_75t_L eco_dat1_kept_lo (.A(dat1_r0), .B(dat1_k1), .Y(dat1_kept_lo_n));
  OAI22x1_ASAP7_75t_L eco_dat1_kept_low (.A1(reserve_next_1), .A2(dat1_kept_lo_n), .B1(reserve_next_1_n), .B2(dat1_kept_hi_n), .Y(dat1_kept_low));
  AOI21x1_ASAP7_75t_L eco_dat1_taken_hi (.A1(dat1_r0), .A2(dat1_t3), .B(dat1_t2), .Y(dat1_taken_hi_n));
  NAND2x1_ASAP7_75t_L eco_dat1_taken_lo (.A(dat1_r0), .B(dat1_t1), .Y(dat1_taken_lo_n));
  OAI22x1_ASAP7_75t_L eco_dat1_taken_low (.A1(reserve_next_1), .A2(dat1_taken_lo_n), .B1(reserve_next_1_n), .B2(dat1_taken_hi_n), .Y(dat1_taken_low));

  // ERR_STATUS.BAD_RESERVE, set by a write of 0 and cleared by a write of 1
  NOR2x1_ASAP7_75t_L eco_status_clear_4 (.A(_22497_), .B(_06473_), .Y(status_clear_4));
  OR2x2_ASAP7_75t_L eco_status_keep_4 (.A(status_4_n), .B(status_clear_4), .Y(status_keep_4_n));
  AND2x2_ASAP7_75t_L eco_reserve_zero_data (.A(_06473_), .B(_06472_), .Y(reserve_zero_data));
  NAND2x1_ASAP7_75t_L eco_reserve_zero (.A(reserve_write), .B(reserve_zero_data), .Y(reserve_zero_n));
  AOI21x1_ASAP7_75t_L eco_status_4_next (.A1(reserve_zero_n), .A2(status_keep_4_n), .B(_21330_), .Y(status_4_next));
  SDFHx1_ASAP7_75t_L \u_csr.err_status[4]$_SDFF_PP0_ (.D(status_4_next), .QN(status_4_n));

  // read data: at a read of CTRL bits 5 and 4 give the field, and at a read
  // of ERR_STATUS bit 4 gives BAD_RESERVE, where the base reads 2'b01 and 0
  AND2x2_ASAP7_75t_L eco_read_high_23 (.A(_03149_), .B(_00175_), .Y(read_high_23));
  AND2x2_ASAP7_75t_L eco_read_high_45 (.A(_00176_), .B(_00177_), .Y(read_high_45));
  AND2x2_ASAP7_75t_L eco_read_high_zero (.A(read_high_23), .B(read_high_45), .Y(read_high_zero));
  AND2x2_ASAP7_75t_L eco_read_low_0 (.A(_00180_), .B(_00178_), .Y(read_low_0));
  NOR2x1_ASAP7_75t_L eco_read_low_3 (.A(_00180_), .B(_00178_), .Y(read_low_3));
  AND2x2_ASAP7_75t_L eco_ctrl_word (.A(read_high_zero), .B(read_low_0), .Y(ctrl_word));
  AND2x2_ASAP7_75t_L eco_ctrl_read (.A(ctrl_word), .B(_23808_), .Y(ctrl_read));
  AND2x2_ASAP7_75t_L eco_status_word (.A(read_high_zero), .B(read_low_3), .Y(status_word));
  AND2x2_ASAP7_75t_L eco_status_read (.A(status_word), .B(_23808_), .Y(status_read));
  NAND2x1_ASAP7_75t_L eco_status_live (.A(status_read), .B(_23817_), .Y(status_live_n));
  NOR2x1_ASAP7_75t_L eco_status_4_read (.A(status_live_n), .B(status_4_n), .Y(status_4_read));
  NAND2x1_ASAP7_75t_L eco_rdata_4_keep (.A(ctrl_read), .B(reserve_0_n), .Y(rdata_4_keep));
  AOI21x1_ASAP7_75t_L eco_rdata_4_n (.A1(_09853_), .A2(rdata_4_keep), .B(status_4_read), .Y(rdata_4_next_n));
  INVx2_ASAP7_75t_L eco_rdata_4 (.A(rdata_4_next_n), .Y(rdata_4_next));
  NAND2x1_ASAP7_75t_L eco_ctrl_live (.A(ctrl_read), .B(_23817_), .Y(ctrl_live_n));
  NOR2x1_ASAP7_75t_L eco_ctrl_read_5 (.A(ctrl_live_n), .B(reserve_1_n), .Y(ctrl_read_reserve_1));
  OR2x2_ASAP7_75t_L eco_rdata_5 (.A(_09852_), .B(ctrl_read_reserve_1), .Y(rdata_5_next));

endmodule
