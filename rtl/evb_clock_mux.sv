// Two-input clock mux on a kit cell, so that synthesis keeps it whole.
module evb_clock_mux (
  input  logic clk_0,
  input  logic clk_1,
  input  logic select,
  output logic clk_out
);

  sky130_fd_sc_hd__mux2_4 u_mux (
    .A0 (clk_0),
    .A1 (clk_1),
    .S  (select),
    .X  (clk_out)
  );

endmodule
