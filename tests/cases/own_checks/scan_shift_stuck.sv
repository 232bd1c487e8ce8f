// Holds the first chain of band 1 at zero where it enters the band, as an open link would.
module scan_shift_stuck;

  initial begin
    force scan_shift_tb.dut.u_band1.scan_in[0] = 1'b0;
  end

endmodule
