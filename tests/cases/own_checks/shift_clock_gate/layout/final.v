module lisr_bank (clk, enable, data, scan_en, scan_in, scan_out);
  input clk;
  input enable;
  input data;
  input scan_en;
  input scan_in;
  output scan_out;
  wire gated_clk;
  wire chain;
  ICGx1_ASAP7_75t_R u_clock_gate (.CLK(clk), .ENA(enable), .SE(scan_en), .GCLK(gated_clk));
  SDFHx1_ASAP7_75t_R u_gated (.CLK(gated_clk), .D(data), .SE(scan_en), .SI(scan_in), .QN(chain));
  SDFHx1_ASAP7_75t_R u_ungated (.CLK(clk), .D(data), .SE(scan_en), .SI(chain), .QN(scan_out));
endmodule
