module lisr_bank (a, y);
  input a;
  output y;
  wire n1;
  INVx2_ASAP7_75t_R u_inv0 (.A(a), .Y(n1));
  INVx2_ASAP7_75t_L u_inv1 (.A(n1), .Y(y));
