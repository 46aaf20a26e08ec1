// A tile with three hold buffers, written by hand. hold1 pads a link input
// and is classed. hold2 drives nothing and hold3 has no driver, so neither
// can be classed and the total must not add up.
module cgra_tile (clk, link_w_in, link_w_out);
  input clk;
  input link_w_in;
  output link_w_out;

  wire padded;
  wire dangling;
  wire undriven;
  wire late;

  BUFx2_ASAP7_75t_R hold1 (.A(link_w_in), .Y(padded));
  DFFHQNx1_ASAP7_75t_R first (.CLK(clk), .D(padded), .QN(link_w_out));

  BUFx2_ASAP7_75t_R hold2 (.A(link_w_in), .Y(dangling));

  BUFx2_ASAP7_75t_R hold3 (.A(undriven), .Y(late));
  DFFHQNx1_ASAP7_75t_R second (.CLK(clk), .D(late), .QN());
endmodule
