// ----------------------------------------------------------------------------
// constant_register.v : one planted register with a constant next state
// ----------------------------------------------------------------------------

// kept[0] holds or loads zero, through a term that is zero in logic only
// (data AND NOT data). The other registers load more than one value. rare[0]
// toggles only on one value of key, which random patterns do not meet, so it
// must be refuted by the exact check.

module planted (clk, rst_n, en, data, set, clr, key, q);
  input clk;
  input rst_n;
  input en;
  input data;
  input set;
  input clr;
  input [23:0] key;
  output [5:0] q;
  wire data_n;
  wire en_n;
  wire zero;
  wire one;
  wire kept_qn;
  wire kept_d;
  wire count_qn;
  wire count_d;
  wire held_qn;
  wire held_d;
  wire sticky_qn;
  wire sticky_raised_n;
  wire sticky_d;
  wire sync_qn;
  wire [7:0] key_group;
  wire [1:0] key_half;
  wire match;
  wire rare_qn;
  wire rare_d;

  // planted register
  INVx1_ASAP7_75t_L u_data_n (.Y(data_n), .A(data));
  AND2x2_ASAP7_75t_L u_zero (.Y(zero), .A(data), .B(data_n));
  AO21x1_ASAP7_75t_L u_kept_d (.Y(kept_d), .A1(q[0]), .A2(en), .B(zero));
  DFFHQNx1_ASAP7_75t_L \kept[0]$_DFFE_PP_  (.QN(kept_qn), .CLK(clk), .D(kept_d));
  INVx1_ASAP7_75t_L u_kept_q (.Y(q[0]), .A(kept_qn));

  // toggle
  XOR2x2_ASAP7_75t_L u_count_d (.Y(count_d), .A(q[1]), .B(en));
  DFFHQNx1_ASAP7_75t_L \count[0]$_DFF_P_  (.QN(count_qn), .CLK(clk), .D(count_d));
  INVx1_ASAP7_75t_L u_count_q (.Y(q[1]), .A(count_qn));

  // load enable
  INVx1_ASAP7_75t_L u_en_n (.Y(en_n), .A(en));
  AO22x1_ASAP7_75t_L u_held_d (.Y(held_d), .A1(en), .A2(data), .B1(en_n), .B2(q[2]));
  DFFHQNx1_ASAP7_75t_L \held[0]$_DFFE_PP_  (.QN(held_qn), .CLK(clk), .D(held_d));
  INVx1_ASAP7_75t_L u_held_q (.Y(q[2]), .A(held_qn));

  // sticky flag with a clear
  NOR2x1_ASAP7_75t_L u_sticky_raised_n (.Y(sticky_raised_n), .A(q[3]), .B(set));
  NOR2x1_ASAP7_75t_L u_sticky_d (.Y(sticky_d), .A(clr), .B(sticky_raised_n));
  DFFHQNx1_ASAP7_75t_L \sticky$_DFF_P_  (.QN(sticky_qn), .CLK(clk), .D(sticky_d));
  INVx1_ASAP7_75t_L u_sticky_q (.Y(q[3]), .A(sticky_qn));

  // D tied high, but the asynchronous reset loads the other value
  TIEHIx1_ASAP7_75t_L u_one (.H(one));
  DFFASRHQNx1_ASAP7_75t_L \sync$_DFF_PN0_  (.QN(sync_qn), .CLK(clk), .D(one), .RESETN(rst_n), .SETN(one));
  INVx1_ASAP7_75t_L u_sync_q (.Y(q[4]), .A(sync_qn));

  // toggle on key 24'hFFF000
  AND3x1_ASAP7_75t_L u_key_group_0 (.Y(key_group[0]), .A(key[23]), .B(key[22]), .C(key[21]));
  AND3x1_ASAP7_75t_L u_key_group_1 (.Y(key_group[1]), .A(key[20]), .B(key[19]), .C(key[18]));
  AND3x1_ASAP7_75t_L u_key_group_2 (.Y(key_group[2]), .A(key[17]), .B(key[16]), .C(key[15]));
  AND3x1_ASAP7_75t_L u_key_group_3 (.Y(key_group[3]), .A(key[14]), .B(key[13]), .C(key[12]));
  NOR3x1_ASAP7_75t_L u_key_group_4 (.Y(key_group[4]), .A(key[11]), .B(key[10]), .C(key[9]));
  NOR3x1_ASAP7_75t_L u_key_group_5 (.Y(key_group[5]), .A(key[8]), .B(key[7]), .C(key[6]));
  NOR3x1_ASAP7_75t_L u_key_group_6 (.Y(key_group[6]), .A(key[5]), .B(key[4]), .C(key[3]));
  NOR3x1_ASAP7_75t_L u_key_group_7 (.Y(key_group[7]), .A(key[2]), .B(key[1]), .C(key[0]));
  AND4x1_ASAP7_75t_L u_key_half_0 (.Y(key_half[0]), .A(key_group[0]), .B(key_group[1]), .C(key_group[2]), .D(key_group[3]));
  AND4x1_ASAP7_75t_L u_key_half_1 (.Y(key_half[1]), .A(key_group[4]), .B(key_group[5]), .C(key_group[6]), .D(key_group[7]));
  AND2x2_ASAP7_75t_L u_match (.Y(match), .A(key_half[0]), .B(key_half[1]));
  XOR2x2_ASAP7_75t_L u_rare_d (.Y(rare_d), .A(q[5]), .B(match));
  DFFHQNx1_ASAP7_75t_L \rare[0]$_DFF_P_  (.QN(rare_qn), .CLK(clk), .D(rare_d));
  INVx1_ASAP7_75t_L u_rare_q (.Y(q[5]), .A(rare_qn));
endmodule
