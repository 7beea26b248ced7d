// Two scan flops in one chain, the second clocked through a clock gate whose test enable is scan_en.
module gated_scan_pair (clk, enable, scan_en, scan_in, d, scan_out);
  input clk;
  input enable;
  input scan_en;
  input scan_in;
  input d;
  output scan_out;

  wire gated_clk;
  wire chain;

  ICGx2_ASAP7_75t_L u_gate (.CLK(clk), .ENA(enable), .SE(scan_en), .GCLK(gated_clk));
  SDFHx1_ASAP7_75t_L u_free (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in), .QN(chain));
  SDFHx1_ASAP7_75t_L u_gated (.CLK(gated_clk), .D(d), .SE(scan_en), .SI(chain), .QN(scan_out));
endmodule
