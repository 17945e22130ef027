// Rate engine stand-in
`timescale 1ns/1ps
module rate_stub (
  input  logic clk, input logic rst_n,
  input  logic upd_valid, input logic [63:0] upd_rate_word,
  input  logic [3:0] upd_rif, input logic [3:0] upd_rdf,
  input  logic upd_bn, input logic upd_ci, input logic upd_ni, input logic [15:0] upd_er,
  output logic upd_done, output logic [63:0] upd_new_rate_word,
  input  logic rel_valid, input logic [63:0] rel_rate_word,
  input  logic rel_frm, input logic rel_cut, input logic [2:0] rel_cdf,
  output logic rel_done, output logic [15:0] rel_new_acr,
  output logic [12:0] rel_interval, output logic rel_low_rate, output logic rel_below_tcr,
  input  logic draw_valid, input logic [15:0] draw_acr,
  output logic draw_done, output logic draw_release, output logic draw_out_of_rate,
  input  logic [31:0] draw_pattern
);
  // update: ACR + 16 (CI 0) or - 16 (CI 1), ER from the cell
  logic [3:0] uv; logic [3:0][63:0] uw;
  // release: ACR - 1 on a cut
  logic [3:0] rv; logic [3:0][15:0] ra; logic [3:0][12:0] ri; logic [3:0] rl;
  logic [1:0] dv; logic [1:0] dr; logic [1:0] dt;
  logic [4:0] draw_index;
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      uv <= '0; rv <= '0; dv <= '0; draw_index <= '0;
    end else begin
      uv <= {uv[2:0], upd_valid};
      uw <= {uw[2:0], {upd_ci ? upd_rate_word[63:48] - 16'd16 : upd_rate_word[63:48] + 16'd16, upd_rate_word[47:16], upd_er}};
      rv <= {rv[2:0], rel_valid};
      ra <= {ra[2:0], rel_cut ? rel_rate_word[63:48] - 16'd1 : rel_rate_word[63:48]};
      ri <= {ri[2:0], (rel_rate_word[15:0] > 16'd7168) ? 13'd7168 : rel_rate_word[12:0]};
      rl <= {rl[2:0], rel_rate_word[15:0] > 16'd7168};
      dv <= {dv[0], draw_valid};
      dr <= {dr[0], draw_pattern[draw_index]};
      dt <= {dt[0], draw_acr[14:0] < 15'h4680};
      if (draw_valid) draw_index <= draw_index + 5'd1;
    end
  end
  assign upd_done = uv[3]; assign upd_new_rate_word = uw[3];
  assign rel_done = rv[3]; assign rel_new_acr = ra[3]; assign rel_interval = ri[3];
  assign rel_low_rate = rl[3]; assign rel_below_tcr = ra[3][14:0] < 15'h4680;
  assign draw_done = dv[1]; assign draw_release = dr[1]; assign draw_out_of_rate = dt[1];
endmodule
