// ------------------------------------------------------------------------------
// mac_nets_no_mac.v : planted netlist without the RLS MAC
// ------------------------------------------------------------------------------
module veq(clk, d, q);
  input clk;
  input d;
  output q;
  wire _000001_;
  wire _000002_;
  wire _000003_;
  wire _000004_;
  wire _000005_;
  wire _000006_;
  wire _000007_;
  wire _000008_;
  wire _000009_;
  wire _000010_;
  wire _000011_;
  wire _000012_;
  wire _000013_;
  wire _000014_;
  wire _000015_;
  wire _000016_;
  wire _000017_;
  wire _000018_;
  wire _000019_;
  wire _000020_;
  wire _000021_;
  wire _000022_;
  wire _000023_;
  wire _000024_;
  wire _000025_;
  wire _000026_;
  wire _000027_;
  wire _000028_;
  wire _000029_;
  wire _000030_;
  wire _000031_;
  wire _000032_;
  wire _000033_;
  wire _000034_;
  wire _000035_;
  wire _000036_;
  DFFHQNx1_ASAP7_75t_L \u_rls.u_datapath.u_div.ready$_DFF_P_  (
    .QN(_000001_),
    .CLK(clk),
    .D(d)
  );
  INVx1_ASAP7_75t_L _100000_ (
    .Y(_000002_),
    .A(_000001_)
  );
  DFFHQNx1_ASAP7_75t_L \u_rls.u_datapath.phi_re[0][0]$_DFF_P_  (
    .QN(_000003_),
    .CLK(clk),
    .D(_000002_)
  );
  INVx1_ASAP7_75t_L _100001_ (
    .Y(_000004_),
    .A(_000003_)
  );
  DFFHQNx1_ASAP7_75t_L \u_rls.u_datapath.w_re[0][0]$_DFF_P_  (
    .QN(_000005_),
    .CLK(clk),
    .D(_000004_)
  );
  INVx1_ASAP7_75t_L _100002_ (
    .Y(_000006_),
    .A(_000005_)
  );
  DFFHQNx1_ASAP7_75t_L \u_rls.u_matrix.rd_word[0]$_DFF_P_  (
    .QN(_000007_),
    .CLK(clk),
    .D(_000006_)
  );
  INVx1_ASAP7_75t_L _100003_ (
    .Y(_000008_),
    .A(_000007_)
  );
  DFFHQNx1_ASAP7_75t_L \u_rls.u_seq.iss_valid$_DFF_P_  (
    .QN(_000009_),
    .CLK(clk),
    .D(_000008_)
  );
  INVx1_ASAP7_75t_L _100004_ (
    .Y(_000010_),
    .A(_000009_)
  );
  DFFHQNx1_ASAP7_75t_L \u_rls.upd_mu[0]$_DFF_P_  (
    .QN(_000011_),
    .CLK(clk),
    .D(_000010_)
  );
  INVx1_ASAP7_75t_L _100005_ (
    .Y(_000012_),
    .A(_000011_)
  );
  DFFHQNx1_ASAP7_75t_L \u_kernel_store.rd_valid$_DFF_P_  (
    .QN(_000013_),
    .CLK(clk),
    .D(_000012_)
  );
  INVx1_ASAP7_75t_L _100006_ (
    .Y(_000014_),
    .A(_000013_)
  );
  DFFHQNx1_ASAP7_75t_L \u_coeff.g_staged[0].g_comp[0].staged[0]$_DFF_P_  (
    .QN(_000015_),
    .CLK(clk),
    .D(_000014_)
  );
  INVx1_ASAP7_75t_L _100007_ (
    .Y(_000016_),
    .A(_000015_)
  );
  DFFHQNx1_ASAP7_75t_L \u_window.g_two.lin1_previous[0]$_DFF_P_  (
    .QN(_000017_),
    .CLK(clk),
    .D(_000016_)
  );
  INVx1_ASAP7_75t_L _100008_ (
    .Y(_000018_),
    .A(_000017_)
  );
  DFFHQNx1_ASAP7_75t_L \u_centroids.d_value[0]$_DFF_P_  (
    .QN(_000019_),
    .CLK(clk),
    .D(_000018_)
  );
  INVx1_ASAP7_75t_L _100009_ (
    .Y(_000020_),
    .A(_000019_)
  );
  DFFHQNx1_ASAP7_75t_L \u_regs.cfg_mu[0]$_DFF_P_  (
    .QN(_000021_),
    .CLK(clk),
    .D(_000020_)
  );
  INVx1_ASAP7_75t_L _100010_ (
    .Y(_000022_),
    .A(_000021_)
  );
  DFFHQNx1_ASAP7_75t_L \u_input.g_lane[0].delay[0]$_DFF_P_  (
    .QN(_000023_),
    .CLK(clk),
    .D(_000022_)
  );
  INVx1_ASAP7_75t_L _100011_ (
    .Y(_000024_),
    .A(_000023_)
  );
  DFFHQNx1_ASAP7_75t_L \g_basis[0].u_basis.s8_symbol[0]$_DFF_P_  (
    .QN(_000025_),
    .CLK(clk),
    .D(_000024_)
  );
  INVx1_ASAP7_75t_L _100012_ (
    .Y(_000026_),
    .A(_000025_)
  );
  DFFHQNx1_ASAP7_75t_L \g_lane[0].u_taps.g_out[0].s11_rows[0]$_DFF_P_  (
    .QN(_000027_),
    .CLK(clk),
    .D(_000026_)
  );
  INVx1_ASAP7_75t_L _100013_ (
    .Y(_000028_),
    .A(_000027_)
  );
  DFFHQNx1_ASAP7_75t_L \g_lane[0].u_slicer.y_out[0]$_DFF_P_  (
    .QN(_000029_),
    .CLK(clk),
    .D(_000028_)
  );
  INVx1_ASAP7_75t_L _100014_ (
    .Y(_000030_),
    .A(_000029_)
  );
  DFFHQNx1_ASAP7_75t_L \u_beat_ctrl.beat_en$_DFF_P_  (
    .QN(_000031_),
    .CLK(clk),
    .D(_000030_)
  );
  INVx1_ASAP7_75t_L _100015_ (
    .Y(_000032_),
    .A(_000031_)
  );
  DFFHQNx1_ASAP7_75t_L \u_ahb_slave.hrdata[0]$_DFF_P_  (
    .QN(_000033_),
    .CLK(clk),
    .D(_000032_)
  );
  INVx1_ASAP7_75t_L _100016_ (
    .Y(_000034_),
    .A(_000033_)
  );
  DFFHQNx1_ASAP7_75t_L \u_reset_sync.sync[0]$_DFF_P_  (
    .QN(_000035_),
    .CLK(clk),
    .D(_000034_)
  );
  INVx1_ASAP7_75t_L _100017_ (
    .Y(_000036_),
    .A(_000035_)
  );
  fakeregfile_128x64 \u_rls.u_matrix.g_bank[0].u_bank.u_macro  (
    .rclk(clk),
    .wclk(clk),
    .rdata_out({ q }),
    .ren_in(_000036_)
  );
endmodule
