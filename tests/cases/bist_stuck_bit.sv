// Stuck read data bit for bist-final-bad
`timescale 1ns/1ps

// Hold bit 17 of PARAM2's read data at 0 when +bist_case is given. The march
// reads ones there in two of its elements, so PARAM2 alone must fail.
module bist_case;

  initial begin
    if ($test$plusargs("bist_case")) begin
      $display("bist_case: u_param2 read data bit 17 stuck at 0");
      force bist_final_tb.bench.dut.\u_core.u_param2.u_macro .A_DOUT[17] = 1'b0;
    end
  end

endmodule
