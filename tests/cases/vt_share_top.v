// A level of two cells and two instances of a block, for the failure case of scripts/vt_share.py
module vt_share_top (a, y);
  input a;
  output y;
  wire n1;
  wire n2;
  INVx1_ASAP7_75t_SL first (.A(a), .Y(n1));
  BUFx2_ASAP7_75t_L second (.A(n1), .Y(n2));
  vt_share_block \gen_block[0].block  (.a(n2), .y());
  vt_share_block \gen_block[1].block  (.a(n2), .y(y));
endmodule
