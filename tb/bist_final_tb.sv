// Memory BIST on the final netlist
`timescale 1ns/1ps

// One macro's BIST port, checked against a shadow copy of what was written
module bist_macro_watch #(
  parameter string NAME = "",
  parameter int WIDTH = 64
) (
  input logic             clk,
  input logic             bist_en,
  input logic             bist_men,
  input logic             bist_wen,
  input logic             bist_ren,
  input logic [8:0]       bist_addr,
  input logic [WIDTH-1:0] bist_din,
  input logic [WIDTH-1:0] bist_bm,
  input logic [WIDTH-1:0] dout
);

  logic [WIDTH-1:0] shadow [512];
  logic [WIDTH-1:0] known [512];
  bit written [512];
  bit read [512];
  int writes = 0;
  int reads = 0;
  int compared = 0;
  int mismatches = 0;
  bit pending = 1'b0;
  logic [8:0] pending_addr;
  logic [WIDTH-1:0] expected;
  logic [WIDTH-1:0] expected_known;

  initial begin
    for (int index = 0; index < 512; index++) begin
      known[index] = '0;
      shadow[index] = '0;
    end
  end

  // record each access of the BIST port
  always @(posedge clk) begin
    if (bist_en && bist_men && bist_wen) begin
      shadow[bist_addr] = (shadow[bist_addr] & ~bist_bm) | (bist_din & bist_bm);
      known[bist_addr] = known[bist_addr] | bist_bm;
      written[bist_addr] = 1'b1;
      writes++;
    end else if (bist_en && bist_men && bist_ren) begin
      expected = shadow[bist_addr];
      expected_known = known[bist_addr];
      pending_addr = bist_addr;
      pending = 1'b1;
      read[bist_addr] = 1'b1;
      reads++;
    end
  end

  // compare the read data half a cycle after the read edge
  always @(negedge clk) begin
    if (pending) begin
      pending = 1'b0;
      compared++;
      if ((dout & expected_known) !== (expected & expected_known)) begin
        if (mismatches < 3)
          $display("bist_final: %s read 0x%03h gave %h, written %h", NAME, pending_addr, dout, expected);
        mismatches++;
      end
    end
  end

  final begin
    int written_count;
    int read_count;
    written_count = 0;
    read_count = 0;
    for (int index = 0; index < 512; index++) begin
      written_count += written[index];
      read_count += read[index];
    end
    $display("BIST_MACRO %s writes %0d reads %0d written_addresses %0d read_addresses %0d compared %0d mismatches %0d",
             NAME, writes, reads, written_count, read_count, compared, mismatches);
  end

endmodule

module bist_final_tb;

  abr_tb bench ();

  // watch the ten macros at their pins in the netlist
  bist_macro_watch #(.NAME("u_rate0"), .WIDTH(64)) watch_u_rate0 (
    .clk      (bench.dut.\u_core.u_rate0.u_macro .A_BIST_CLK),
    .bist_en  (bench.dut.\u_core.u_rate0.u_macro .A_BIST_EN),
    .bist_men (bench.dut.\u_core.u_rate0.u_macro .A_BIST_MEN),
    .bist_wen (bench.dut.\u_core.u_rate0.u_macro .A_BIST_WEN),
    .bist_ren (bench.dut.\u_core.u_rate0.u_macro .A_BIST_REN),
    .bist_addr(bench.dut.\u_core.u_rate0.u_macro .A_BIST_ADDR),
    .bist_din (bench.dut.\u_core.u_rate0.u_macro .A_BIST_DIN),
    .bist_bm  (bench.dut.\u_core.u_rate0.u_macro .A_BIST_BM),
    .dout     (bench.dut.\u_core.u_rate0.u_macro .A_DOUT)
  );

  bist_macro_watch #(.NAME("u_rate1"), .WIDTH(64)) watch_u_rate1 (
    .clk      (bench.dut.\u_core.u_rate1.u_macro .A_BIST_CLK),
    .bist_en  (bench.dut.\u_core.u_rate1.u_macro .A_BIST_EN),
    .bist_men (bench.dut.\u_core.u_rate1.u_macro .A_BIST_MEN),
    .bist_wen (bench.dut.\u_core.u_rate1.u_macro .A_BIST_WEN),
    .bist_ren (bench.dut.\u_core.u_rate1.u_macro .A_BIST_REN),
    .bist_addr(bench.dut.\u_core.u_rate1.u_macro .A_BIST_ADDR),
    .bist_din (bench.dut.\u_core.u_rate1.u_macro .A_BIST_DIN),
    .bist_bm  (bench.dut.\u_core.u_rate1.u_macro .A_BIST_BM),
    .dout     (bench.dut.\u_core.u_rate1.u_macro .A_DOUT)
  );

  bist_macro_watch #(.NAME("u_rate2"), .WIDTH(64)) watch_u_rate2 (
    .clk      (bench.dut.\u_core.u_rate2.u_macro .A_BIST_CLK),
    .bist_en  (bench.dut.\u_core.u_rate2.u_macro .A_BIST_EN),
    .bist_men (bench.dut.\u_core.u_rate2.u_macro .A_BIST_MEN),
    .bist_wen (bench.dut.\u_core.u_rate2.u_macro .A_BIST_WEN),
    .bist_ren (bench.dut.\u_core.u_rate2.u_macro .A_BIST_REN),
    .bist_addr(bench.dut.\u_core.u_rate2.u_macro .A_BIST_ADDR),
    .bist_din (bench.dut.\u_core.u_rate2.u_macro .A_BIST_DIN),
    .bist_bm  (bench.dut.\u_core.u_rate2.u_macro .A_BIST_BM),
    .dout     (bench.dut.\u_core.u_rate2.u_macro .A_DOUT)
  );

  bist_macro_watch #(.NAME("u_rate3"), .WIDTH(64)) watch_u_rate3 (
    .clk      (bench.dut.\u_core.u_rate3.u_macro .A_BIST_CLK),
    .bist_en  (bench.dut.\u_core.u_rate3.u_macro .A_BIST_EN),
    .bist_men (bench.dut.\u_core.u_rate3.u_macro .A_BIST_MEN),
    .bist_wen (bench.dut.\u_core.u_rate3.u_macro .A_BIST_WEN),
    .bist_ren (bench.dut.\u_core.u_rate3.u_macro .A_BIST_REN),
    .bist_addr(bench.dut.\u_core.u_rate3.u_macro .A_BIST_ADDR),
    .bist_din (bench.dut.\u_core.u_rate3.u_macro .A_BIST_DIN),
    .bist_bm  (bench.dut.\u_core.u_rate3.u_macro .A_BIST_BM),
    .dout     (bench.dut.\u_core.u_rate3.u_macro .A_DOUT)
  );

  bist_macro_watch #(.NAME("u_param0"), .WIDTH(64)) watch_u_param0 (
    .clk      (bench.dut.\u_core.u_param0.u_macro .A_BIST_CLK),
    .bist_en  (bench.dut.\u_core.u_param0.u_macro .A_BIST_EN),
    .bist_men (bench.dut.\u_core.u_param0.u_macro .A_BIST_MEN),
    .bist_wen (bench.dut.\u_core.u_param0.u_macro .A_BIST_WEN),
    .bist_ren (bench.dut.\u_core.u_param0.u_macro .A_BIST_REN),
    .bist_addr(bench.dut.\u_core.u_param0.u_macro .A_BIST_ADDR),
    .bist_din (bench.dut.\u_core.u_param0.u_macro .A_BIST_DIN),
    .bist_bm  (bench.dut.\u_core.u_param0.u_macro .A_BIST_BM),
    .dout     (bench.dut.\u_core.u_param0.u_macro .A_DOUT)
  );

  bist_macro_watch #(.NAME("u_param1"), .WIDTH(64)) watch_u_param1 (
    .clk      (bench.dut.\u_core.u_param1.u_macro .A_BIST_CLK),
    .bist_en  (bench.dut.\u_core.u_param1.u_macro .A_BIST_EN),
    .bist_men (bench.dut.\u_core.u_param1.u_macro .A_BIST_MEN),
    .bist_wen (bench.dut.\u_core.u_param1.u_macro .A_BIST_WEN),
    .bist_ren (bench.dut.\u_core.u_param1.u_macro .A_BIST_REN),
    .bist_addr(bench.dut.\u_core.u_param1.u_macro .A_BIST_ADDR),
    .bist_din (bench.dut.\u_core.u_param1.u_macro .A_BIST_DIN),
    .bist_bm  (bench.dut.\u_core.u_param1.u_macro .A_BIST_BM),
    .dout     (bench.dut.\u_core.u_param1.u_macro .A_DOUT)
  );

  bist_macro_watch #(.NAME("u_param2"), .WIDTH(64)) watch_u_param2 (
    .clk      (bench.dut.\u_core.u_param2.u_macro .A_BIST_CLK),
    .bist_en  (bench.dut.\u_core.u_param2.u_macro .A_BIST_EN),
    .bist_men (bench.dut.\u_core.u_param2.u_macro .A_BIST_MEN),
    .bist_wen (bench.dut.\u_core.u_param2.u_macro .A_BIST_WEN),
    .bist_ren (bench.dut.\u_core.u_param2.u_macro .A_BIST_REN),
    .bist_addr(bench.dut.\u_core.u_param2.u_macro .A_BIST_ADDR),
    .bist_din (bench.dut.\u_core.u_param2.u_macro .A_BIST_DIN),
    .bist_bm  (bench.dut.\u_core.u_param2.u_macro .A_BIST_BM),
    .dout     (bench.dut.\u_core.u_param2.u_macro .A_DOUT)
  );

  bist_macro_watch #(.NAME("u_param3"), .WIDTH(64)) watch_u_param3 (
    .clk      (bench.dut.\u_core.u_param3.u_macro .A_BIST_CLK),
    .bist_en  (bench.dut.\u_core.u_param3.u_macro .A_BIST_EN),
    .bist_men (bench.dut.\u_core.u_param3.u_macro .A_BIST_MEN),
    .bist_wen (bench.dut.\u_core.u_param3.u_macro .A_BIST_WEN),
    .bist_ren (bench.dut.\u_core.u_param3.u_macro .A_BIST_REN),
    .bist_addr(bench.dut.\u_core.u_param3.u_macro .A_BIST_ADDR),
    .bist_din (bench.dut.\u_core.u_param3.u_macro .A_BIST_DIN),
    .bist_bm  (bench.dut.\u_core.u_param3.u_macro .A_BIST_BM),
    .dout     (bench.dut.\u_core.u_param3.u_macro .A_DOUT)
  );

  bist_macro_watch #(.NAME("u_cal_head"), .WIDTH(32)) watch_u_cal_head (
    .clk      (bench.dut.\u_core.u_cal_head.u_macro .A_BIST_CLK),
    .bist_en  (bench.dut.\u_core.u_cal_head.u_macro .A_BIST_EN),
    .bist_men (bench.dut.\u_core.u_cal_head.u_macro .A_BIST_MEN),
    .bist_wen (bench.dut.\u_core.u_cal_head.u_macro .A_BIST_WEN),
    .bist_ren (bench.dut.\u_core.u_cal_head.u_macro .A_BIST_REN),
    .bist_addr(bench.dut.\u_core.u_cal_head.u_macro .A_BIST_ADDR),
    .bist_din (bench.dut.\u_core.u_cal_head.u_macro .A_BIST_DIN),
    .bist_bm  (bench.dut.\u_core.u_cal_head.u_macro .A_BIST_BM),
    .dout     (bench.dut.\u_core.u_cal_head.u_macro .A_DOUT)
  );

  bist_macro_watch #(.NAME("u_cal_tail"), .WIDTH(32)) watch_u_cal_tail (
    .clk      (bench.dut.\u_core.u_cal_tail.u_macro .A_BIST_CLK),
    .bist_en  (bench.dut.\u_core.u_cal_tail.u_macro .A_BIST_EN),
    .bist_men (bench.dut.\u_core.u_cal_tail.u_macro .A_BIST_MEN),
    .bist_wen (bench.dut.\u_core.u_cal_tail.u_macro .A_BIST_WEN),
    .bist_ren (bench.dut.\u_core.u_cal_tail.u_macro .A_BIST_REN),
    .bist_addr(bench.dut.\u_core.u_cal_tail.u_macro .A_BIST_ADDR),
    .bist_din (bench.dut.\u_core.u_cal_tail.u_macro .A_BIST_DIN),
    .bist_bm  (bench.dut.\u_core.u_cal_tail.u_macro .A_BIST_BM),
    .dout     (bench.dut.\u_core.u_cal_tail.u_macro .A_DOUT)
  );

  // faults of the bad cases, off unless a case asks for them
  bist_case fault ();

endmodule
