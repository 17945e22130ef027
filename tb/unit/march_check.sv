// March C- at the macro pins

package march_check_pkg;
  int errors = 0;
  int marches_done = 0;
endpackage

module march_check (
  input logic        clk,
  input logic        men,
  input logic        bist_en,
  input logic        bist_men,
  input logic        bist_wen,
  input logic        bist_ren,
  input logic [8:0]  bist_addr,
  input logic [31:0] bist_din,
  input logic [31:0] bist_bm
);

  import march_check_pkg::*;

  // position in the march
  int element = 0;
  int address = 0;
  bit second_op = 1'b0;
  bit armed = 1'b0;
  bit en_before = 1'b0;
  bit enables_before = 1'b0;
  int quiet_left = 0;
  string path;

  initial path = $sformatf("%m");

  // operations of each element, from the specification
  function automatic bit element_reads(input int number);
    return number != 0;
  endfunction

  function automatic bit element_writes(input int number);
    return number != 5;
  endfunction

  function automatic bit element_down(input int number);
    return number == 3 || number == 4;
  endfunction

  function automatic bit read_value(input int number);
    return number == 2 || number == 4;
  endfunction

  function automatic bit write_value(input int number);
    return number == 1 || number == 3;
  endfunction

  function automatic void report(input string message);
    errors++;
    if (errors <= 20) $display("ERROR at %0.1f ns: %s: %s", $realtime, path, message);
  endfunction

  // step to the next operation
  function automatic void advance();
    if (element_reads(element) && element_writes(element) && !second_op) begin
      second_op = 1'b1;
      return;
    end
    second_op = 1'b0;
    if (element_down(element) ? address > 0 : address < 511) begin
      address += element_down(element) ? -1 : 1;
      return;
    end
    element++;
    address = element_down(element) ? 511 : 0;
    if (element == 6) marches_done++;
  endfunction

  // check one BIST access against the next operation
  function automatic void check_access();
    bit is_read;
    bit is_write;
    bit want_read;
    is_read = bist_ren && !bist_wen;
    is_write = bist_wen && !bist_ren;
    want_read = element_reads(element) && !second_op;
    if (element > 5) begin
      report("BIST access after the last element");
      return;
    end
    if (!is_read && !is_write) begin
      report($sformatf("BIST access with A_BIST_WEN %b and A_BIST_REN %b in element M%0d at %0d",
                       bist_wen, bist_ren, element, address));
    end else if (is_read != want_read) begin
      report($sformatf("BIST %s in element M%0d at %0d, expected a %s", is_read ? "read" : "write", element,
                       address, want_read ? "read" : "write"));
    end
    if (bist_addr != 9'(address))
      report($sformatf("BIST address %0d in element M%0d, expected %0d", bist_addr, element, address));
    if (is_write && (bist_din != {32{write_value(element)}} || bist_bm != '1))
      report($sformatf("BIST write of %h under mask %h in element M%0d at %0d", bist_din, bist_bm, element,
                       address));
    advance();
  endfunction

  // Start checking once A_BIST_EN has been seen low, because random start
  // states leave the BIST flops at any value until the first core reset.
  always @(posedge clk) begin
    if (armed) begin
      if (bist_en != en_before) begin
        if (enables_before || men || bist_men)
          report("A_MEN or A_BIST_MEN high next to a change of A_BIST_EN");
        quiet_left = 1;
        if (bist_en) begin
          element = 0;
          address = 0;
          second_op = 1'b0;
        end else if (element != 6) begin
          report($sformatf("A_BIST_EN cleared in element M%0d at %0d", element, address));
        end
      end else if (quiet_left > 0) begin
        if (men || bist_men) report("A_MEN or A_BIST_MEN high next to a change of A_BIST_EN");
        quiet_left--;
      end else if (bist_en) begin
        if (men) report("functional A_MEN high in BIST");
        if (bist_men) check_access();
      end
    end
    if (!bist_en) armed = 1'b1;
    en_before = bist_en;
    enables_before = men || bist_men;
  end

endmodule

bind RM_IHPSG13_1P_512x64_c2_bm_bist march_check u_march_check (
  .clk      (A_BIST_CLK),
  .men      (A_MEN),
  .bist_en  (A_BIST_EN),
  .bist_men (A_BIST_MEN),
  .bist_wen (A_BIST_WEN),
  .bist_ren (A_BIST_REN),
  .bist_addr(A_BIST_ADDR),
  .bist_din (A_BIST_DIN[31:0]),
  .bist_bm  (A_BIST_BM[31:0])
);

bind RM_IHPSG13_1P_512x32_c2_bm_bist march_check u_march_check (
  .clk      (A_BIST_CLK),
  .men      (A_MEN),
  .bist_en  (A_BIST_EN),
  .bist_men (A_BIST_MEN),
  .bist_wen (A_BIST_WEN),
  .bist_ren (A_BIST_REN),
  .bist_addr(A_BIST_ADDR),
  .bist_din (A_BIST_DIN),
  .bist_bm  (A_BIST_BM)
);
