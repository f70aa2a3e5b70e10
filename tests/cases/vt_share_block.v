// A block of four cells, two of them SLVT, for the failure case of scripts/vt_share.py
module vt_share_block (a, y);
  input a;
  output y;
  wire n1;
  wire n2;
  wire n3;
  INVx1_ASAP7_75t_SL first (.A(a), .Y(n1));
  INVx1_ASAP7_75t_SL second (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_R third (.A(n2), .Y(n3));
  BUFx2_ASAP7_75t_L fourth (.A(n3), .Y(y));
endmodule
