// Holds the readout out of reset, as if its reset were left unconnected.
module four_state_lost_reset;

  initial begin
    force four_state_tb.dut.u_readout.reset = 1'b0;
  end

endmodule
