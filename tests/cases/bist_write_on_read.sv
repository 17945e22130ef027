// BIST write enable stuck active, RTL bench
`timescale 1ns/1ps

// Hold A_BIST_WEN high at the pin of the macro named by
// +bist_write_on_read=NAME. Every BIST read of that macro then writes its data
// inputs and returns them, so memory BIST must flag it and no other macro.
module bist_write_on_read;

  string target = "";
  int selected = -1;

  // BIST pins of the ten macros, in the order of the BIST_RESULT flags
  wire [9:0] bist_clk = {
    abr_tb.dut.u_core.u_cal_tail.u_macro.A_BIST_CLK,
    abr_tb.dut.u_core.u_cal_head.u_macro.A_BIST_CLK,
    abr_tb.dut.u_core.u_param3.u_macro.A_BIST_CLK,
    abr_tb.dut.u_core.u_param2.u_macro.A_BIST_CLK,
    abr_tb.dut.u_core.u_param1.u_macro.A_BIST_CLK,
    abr_tb.dut.u_core.u_param0.u_macro.A_BIST_CLK,
    abr_tb.dut.u_core.u_rate3.u_macro.A_BIST_CLK,
    abr_tb.dut.u_core.u_rate2.u_macro.A_BIST_CLK,
    abr_tb.dut.u_core.u_rate1.u_macro.A_BIST_CLK,
    abr_tb.dut.u_core.u_rate0.u_macro.A_BIST_CLK
  };
  wire [9:0] bist_en = {
    abr_tb.dut.u_core.u_cal_tail.u_macro.A_BIST_EN,
    abr_tb.dut.u_core.u_cal_head.u_macro.A_BIST_EN,
    abr_tb.dut.u_core.u_param3.u_macro.A_BIST_EN,
    abr_tb.dut.u_core.u_param2.u_macro.A_BIST_EN,
    abr_tb.dut.u_core.u_param1.u_macro.A_BIST_EN,
    abr_tb.dut.u_core.u_param0.u_macro.A_BIST_EN,
    abr_tb.dut.u_core.u_rate3.u_macro.A_BIST_EN,
    abr_tb.dut.u_core.u_rate2.u_macro.A_BIST_EN,
    abr_tb.dut.u_core.u_rate1.u_macro.A_BIST_EN,
    abr_tb.dut.u_core.u_rate0.u_macro.A_BIST_EN
  };
  wire [9:0] bist_men = {
    abr_tb.dut.u_core.u_cal_tail.u_macro.A_BIST_MEN,
    abr_tb.dut.u_core.u_cal_head.u_macro.A_BIST_MEN,
    abr_tb.dut.u_core.u_param3.u_macro.A_BIST_MEN,
    abr_tb.dut.u_core.u_param2.u_macro.A_BIST_MEN,
    abr_tb.dut.u_core.u_param1.u_macro.A_BIST_MEN,
    abr_tb.dut.u_core.u_param0.u_macro.A_BIST_MEN,
    abr_tb.dut.u_core.u_rate3.u_macro.A_BIST_MEN,
    abr_tb.dut.u_core.u_rate2.u_macro.A_BIST_MEN,
    abr_tb.dut.u_core.u_rate1.u_macro.A_BIST_MEN,
    abr_tb.dut.u_core.u_rate0.u_macro.A_BIST_MEN
  };
  wire [9:0] bist_wen = {
    abr_tb.dut.u_core.u_cal_tail.u_macro.A_BIST_WEN,
    abr_tb.dut.u_core.u_cal_head.u_macro.A_BIST_WEN,
    abr_tb.dut.u_core.u_param3.u_macro.A_BIST_WEN,
    abr_tb.dut.u_core.u_param2.u_macro.A_BIST_WEN,
    abr_tb.dut.u_core.u_param1.u_macro.A_BIST_WEN,
    abr_tb.dut.u_core.u_param0.u_macro.A_BIST_WEN,
    abr_tb.dut.u_core.u_rate3.u_macro.A_BIST_WEN,
    abr_tb.dut.u_core.u_rate2.u_macro.A_BIST_WEN,
    abr_tb.dut.u_core.u_rate1.u_macro.A_BIST_WEN,
    abr_tb.dut.u_core.u_rate0.u_macro.A_BIST_WEN
  };
  wire [9:0] bist_ren = {
    abr_tb.dut.u_core.u_cal_tail.u_macro.A_BIST_REN,
    abr_tb.dut.u_core.u_cal_head.u_macro.A_BIST_REN,
    abr_tb.dut.u_core.u_param3.u_macro.A_BIST_REN,
    abr_tb.dut.u_core.u_param2.u_macro.A_BIST_REN,
    abr_tb.dut.u_core.u_param1.u_macro.A_BIST_REN,
    abr_tb.dut.u_core.u_param0.u_macro.A_BIST_REN,
    abr_tb.dut.u_core.u_rate3.u_macro.A_BIST_REN,
    abr_tb.dut.u_core.u_rate2.u_macro.A_BIST_REN,
    abr_tb.dut.u_core.u_rate1.u_macro.A_BIST_REN,
    abr_tb.dut.u_core.u_rate0.u_macro.A_BIST_REN
  };

  // force the named macro's pin from time 0 to the end of the run
  initial begin
    if ($value$plusargs("bist_write_on_read=%s", target)) begin
      case (target)
        "u_rate0": begin selected = 0; force abr_tb.dut.u_core.u_rate0.u_macro.A_BIST_WEN = 1'b1; end
        "u_rate1": begin selected = 1; force abr_tb.dut.u_core.u_rate1.u_macro.A_BIST_WEN = 1'b1; end
        "u_rate2": begin selected = 2; force abr_tb.dut.u_core.u_rate2.u_macro.A_BIST_WEN = 1'b1; end
        "u_rate3": begin selected = 3; force abr_tb.dut.u_core.u_rate3.u_macro.A_BIST_WEN = 1'b1; end
        "u_param0": begin selected = 4; force abr_tb.dut.u_core.u_param0.u_macro.A_BIST_WEN = 1'b1; end
        "u_param1": begin selected = 5; force abr_tb.dut.u_core.u_param1.u_macro.A_BIST_WEN = 1'b1; end
        "u_param2": begin selected = 6; force abr_tb.dut.u_core.u_param2.u_macro.A_BIST_WEN = 1'b1; end
        "u_param3": begin selected = 7; force abr_tb.dut.u_core.u_param3.u_macro.A_BIST_WEN = 1'b1; end
        "u_cal_head": begin selected = 8; force abr_tb.dut.u_core.u_cal_head.u_macro.A_BIST_WEN = 1'b1; end
        "u_cal_tail": begin selected = 9; force abr_tb.dut.u_core.u_cal_tail.u_macro.A_BIST_WEN = 1'b1; end
        default: $fatal(1, "bist_case: unknown macro %s", target);
      endcase
      $display("bist_case: %s A_BIST_WEN held at 1", target);
    end
  end

  // Count the BIST reads of each macro that have A_BIST_WEN high as well, so
  // that the run shows the fault in place and every other macro clean.
  string names [10] = '{"u_rate0", "u_rate1", "u_rate2", "u_rate3", "u_param0", "u_param1", "u_param2", "u_param3",
                        "u_cal_head", "u_cal_tail"};
  int write_through [10];
  int reads [10];

  for (genvar index = 0; index < 10; index++) begin : g_count
    always @(posedge bist_clk[index]) begin
      if (bist_en[index] && bist_men[index] && bist_ren[index]) begin
        reads[index]++;
        if (bist_wen[index]) write_through[index]++;
      end
    end
  end

  // report at the end of the march
  initial begin
    wait (selected >= 0);
    wait (bist_en != '0);
    wait (bist_en == '0);
    for (int index = 0; index < 10; index++) begin
      $display("bist_case: %s %0d of %0d BIST reads wrote through", names[index], write_through[index],
               reads[index]);
    end
  end

endmodule

bind abr_tb bist_write_on_read fault_write_on_read ();
