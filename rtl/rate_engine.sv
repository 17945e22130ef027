// ABR rate engine

module rate_engine
  import abr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // backward RM update
  input  logic        upd_valid,
  input  logic [63:0] upd_rate_word,
  input  logic [3:0]  upd_rif,
  input  logic [3:0]  upd_rdf,
  input  logic        upd_bn,
  input  logic        upd_ci,
  input  logic        upd_ni,
  input  logic [15:0] upd_er,
  output logic        upd_done,
  output logic [63:0] upd_new_rate_word,

  // release
  input  logic        rel_valid,
  input  logic [63:0] rel_rate_word,
  input  logic        rel_frm,
  input  logic        rel_cut,
  input  logic [2:0]  rel_cdf,
  output logic        rel_done,
  output logic [15:0] rel_new_acr,
  output logic [12:0] rel_interval,
  output logic        rel_low_rate,
  output logic        rel_below_tcr,

  // low-rate draw
  input  logic        draw_valid,
  input  logic [15:0] draw_acr,
  output logic        draw_done,
  output logic        draw_release
);

  localparam longint unsigned SLOT_RATE = 64'd5832000;

  // 814 cells/s, the lowest rate with an interval of at most 7,168 slots
  localparam logic [14:0] LOW_RATE_KEY = {1'b1, 5'd9, 9'd302};
  localparam logic [12:0] LOW_RATE_INTERVAL = 13'd7168;

  // 10 cells/s (TCR)
  localparam logic [14:0] TCR_KEY = {1'b1, 5'd3, 9'd128};

  // Draw thresholds against a 24-bit random number. A rate 2^e x M/512
  // releases with probability M x 2^e x DRAW_SCALE / 2^40, which is
  // rate x 7,168 / 5,832,000.
  localparam logic [21:0] DRAW_SCALE = 22'(((64'd7168 << 31) + SLOT_RATE / 2) / SLOT_RATE);
  localparam logic [23:0] DRAW_TCR_THRESHOLD = 24'(((64'd71680 << 24) + SLOT_RATE / 2) / SLOT_RATE);

  // Rates are compared as 15-bit keys (nz, exponent, mantissa), in which
  // a word with nz clear is zero whatever its other bits hold.
  function automatic logic [14:0] rate_key(input logic [15:0] rate);
    return rate[14] ? rate[14:0] : 15'd0;
  endfunction

  function automatic logic [9:0] significand(input logic [14:0] key);
    return {key[14], key[8:0]};
  endfunction

  // Divide a significand by 2^k, rounding up
  function automatic logic [10:0] divide_up(input logic [9:0] value, input logic [3:0] k);
    logic [9:0] quotient;
    logic [9:0] remainder;
    quotient = value >> k;
    remainder = value & ~(10'h3FF << k);
    return 11'(quotient) + 11'(remainder != 10'd0);
  endfunction

  // Take rate x (1 - 2^-k), rounded down. With M = 1 + m/512, the product
  // M x (1 - 2^-k) is either at least 1, giving M - M/2^k at the same
  // exponent, or at least 1/2, giving 2M - M/2^(k-1) one exponent lower.
  // Rounding each quotient up rounds the difference down.
  function automatic logic [14:0] decrease_key(input logic [14:0] key, input logic [3:0] k);
    logic [10:0] same;
    logic [10:0] lower;
    logic [4:0] exponent;
    same = {1'b0, significand(key)} - divide_up(significand(key), k);
    lower = {significand(key), 1'b0} - divide_up(significand(key), k - 4'd1);
    exponent = key[13:9];
    if (!key[14] || k == 4'd0 || (!same[9] && exponent == 5'd0)) begin
      return 15'd0;
    end
    if (same[9]) begin
      return {1'b1, exponent, same[8:0]};
    end
    return {1'b1, exponent - 5'd1, lower[8:0]};
  endfunction

  // Hold a rate between MCR and PCR, MCR winning when they cross
  function automatic logic [14:0] clamp_key(input logic [14:0] value,
                                            input logic [14:0] upper,
                                            input logic [14:0] lower);
    logic [14:0] limited;
    limited = value < upper ? value : upper;
    return limited < lower ? lower : limited;
  endfunction

  // Random sources

  // Dither source: x^23 + x^5 + 1, twelve steps a cycle
  logic [22:0] dither_lfsr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dither_lfsr <= 23'h2B5A3C;
    end else begin
      dither_lfsr <= {dither_lfsr[11:0] ^ dither_lfsr[16:5], dither_lfsr[22:12]};
    end
  end

  // Draw source: x^31 + x^3 + 1, 24 steps a cycle
  logic [30:0] draw_lfsr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      draw_lfsr <= 31'h3A1C5E97;
    end else begin
      draw_lfsr <= {draw_lfsr[23:0] ^ draw_lfsr[26:3], draw_lfsr[30:24]};
    end
  end

  // Backward RM update

  logic [14:0] upd_acr_key;
  logic [14:0] upd_pcr_key;
  logic [14:0] upd_er_key;
  logic signed [7:0] upd_acr_exponent;
  logic signed [7:0] upd_step_exponent;
  logic signed [7:0] upd_exponent_difference;
  logic signed [7:0] upd_exponent_distance;
  logic upd_acr_larger;

  // Take the keys
  assign upd_acr_key = rate_key(upd_rate_word[RATE_ACR_LSB +: 16]);
  assign upd_pcr_key = rate_key(upd_rate_word[RATE_PCR_LSB +: 16]);
  assign upd_er_key = rate_key(upd_er);

  // Order the increase operands ACR and PCR x RIF by exponent. A zero
  // operand gets the exponent -64, so it always shifts out.
  assign upd_acr_exponent = upd_acr_key[14] ? 8'(upd_acr_key[13:9]) : -8'sd64;
  assign upd_step_exponent = upd_pcr_key[14] ? 8'(upd_pcr_key[13:9]) - 8'(upd_rif) : -8'sd64;
  assign upd_exponent_difference = upd_acr_exponent - upd_step_exponent;
  assign upd_acr_larger = upd_exponent_difference >= 0;
  assign upd_exponent_distance = upd_acr_larger ? upd_exponent_difference : -upd_exponent_difference;

  logic        upd1_valid;
  logic        upd1_decrease;
  logic        upd1_increase;
  logic [14:0] upd1_acr;
  logic [14:0] upd1_cap;
  logic [14:0] upd1_mcr;
  logic [47:0] upd1_kept;
  logic [3:0]  upd1_rdf;
  logic [9:0]  upd1_big_significand;
  logic signed [7:0] upd1_big_exponent;
  logic [9:0]  upd1_small_significand;
  logic [3:0]  upd1_distance;

  // Stage 1: keys, ER and PCR cap, operand order
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upd1_valid <= 1'b0;
      upd1_decrease <= 1'b0;
      upd1_increase <= 1'b0;
      upd1_acr <= '0;
      upd1_cap <= '0;
      upd1_mcr <= '0;
      upd1_kept <= '0;
      upd1_rdf <= '0;
      upd1_big_significand <= '0;
      upd1_big_exponent <= '0;
      upd1_small_significand <= '0;
      upd1_distance <= '0;
    end else begin
      upd1_valid <= upd_valid;
      upd1_decrease <= upd_ci;
      upd1_increase <= !upd_ci && !upd_ni;
      upd1_acr <= upd_acr_key;
      upd1_cap <= upd_er_key < upd_pcr_key ? upd_er_key : upd_pcr_key;
      upd1_mcr <= rate_key(upd_rate_word[RATE_MCR_LSB +: 16]);
      upd1_kept <= {upd_rate_word[RATE_PCR_LSB +: 16], upd_rate_word[RATE_MCR_LSB +: 16], upd_er};
      upd1_rdf <= upd_rdf;
      upd1_big_significand <= upd_acr_larger ? significand(upd_acr_key) : significand(upd_pcr_key);
      upd1_big_exponent <= upd_acr_larger ? upd_acr_exponent : upd_step_exponent;
      upd1_small_significand <= upd_acr_larger ? significand(upd_pcr_key) : significand(upd_acr_key);
      upd1_distance <= upd_exponent_distance > 8'sd15 ? 4'd15 : upd_exponent_distance[3:0];
    end
  end

  logic        upd2_valid;
  logic        upd2_decrease;
  logic        upd2_increase;
  logic [14:0] upd2_acr;
  logic [14:0] upd2_cap;
  logic [14:0] upd2_mcr;
  logic [47:0] upd2_kept;
  logic [14:0] upd2_decreased;
  logic [9:0]  upd2_big_significand;
  logic signed [7:0] upd2_big_exponent;
  logic [9:0]  upd2_small_significand;

  // Stage 2: decrease result, increase operand aligned
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upd2_valid <= 1'b0;
      upd2_decrease <= 1'b0;
      upd2_increase <= 1'b0;
      upd2_acr <= '0;
      upd2_cap <= '0;
      upd2_mcr <= '0;
      upd2_kept <= '0;
      upd2_decreased <= '0;
      upd2_big_significand <= '0;
      upd2_big_exponent <= '0;
      upd2_small_significand <= '0;
    end else begin
      upd2_valid <= upd1_valid;
      upd2_decrease <= upd1_decrease;
      upd2_increase <= upd1_increase;
      upd2_acr <= upd1_acr;
      upd2_cap <= upd1_cap;
      upd2_mcr <= upd1_mcr;
      upd2_kept <= upd1_kept;
      upd2_decreased <= decrease_key(upd1_acr, upd1_rdf);
      upd2_big_significand <= upd1_big_significand;
      upd2_big_exponent <= upd1_big_exponent;
      upd2_small_significand <= upd1_small_significand >> upd1_distance;
    end
  end

  logic [10:0] upd_sum;
  logic signed [7:0] upd_sum_exponent;
  logic [8:0]  upd_sum_mantissa;
  logic [14:0] upd_increased;
  logic [14:0] upd_new_acr;

  // Add and renormalize by at most one place. Bits shifted out of the
  // smaller operand lie below the result's last mantissa bit, so the
  // truncated sum is the exact sum rounded down.
  assign upd_sum = 11'(upd2_big_significand) + 11'(upd2_small_significand);
  assign upd_sum_exponent = upd_sum[10] ? upd2_big_exponent + 8'sd1 : upd2_big_exponent;
  assign upd_sum_mantissa = upd_sum[10] ? upd_sum[9:1] : upd_sum[8:0];

  always_comb begin
    if (upd_sum[10:9] == 2'b00 || upd_sum_exponent < 0) begin
      upd_increased = 15'd0;
    end else if (upd_sum_exponent > 8'sd31) begin
      upd_increased = 15'h7FFF;
    end else begin
      upd_increased = {1'b1, upd_sum_exponent[4:0], upd_sum_mantissa};
    end
  end

  // Choose the rule
  always_comb begin
    if (upd2_decrease) begin
      upd_new_acr = upd2_decreased;
    end else if (upd2_increase) begin
      upd_new_acr = upd_increased;
    end else begin
      upd_new_acr = upd2_acr;
    end
  end

  logic        upd3_valid;
  logic [14:0] upd3_acr;
  logic [14:0] upd3_cap;
  logic [14:0] upd3_mcr;
  logic [47:0] upd3_kept;

  // Stage 3: new ACR before the limits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upd3_valid <= 1'b0;
      upd3_acr <= '0;
      upd3_cap <= '0;
      upd3_mcr <= '0;
      upd3_kept <= '0;
    end else begin
      upd3_valid <= upd2_valid;
      upd3_acr <= upd_new_acr;
      upd3_cap <= upd2_cap;
      upd3_mcr <= upd2_mcr;
      upd3_kept <= upd2_kept;
    end
  end

  // Stage 4: limit to ER and PCR, then MCR
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upd_done <= 1'b0;
      upd_new_rate_word <= '0;
    end else begin
      upd_done <= upd3_valid;
      upd_new_rate_word <= {1'b0, clamp_key(upd3_acr, upd3_cap, upd3_mcr), upd3_kept};
    end
  end

  // Release

  logic [14:0] rel_acr_key;
  logic [2:0]  rel_cut_shift;
  logic        rel_apply_cut;

  // Cut ACR by CDF = 2^(k-7), which is a decrease with k' = 7 - k
  assign rel_acr_key = rate_key(rel_rate_word[RATE_ACR_LSB +: 16]);
  assign rel_cut_shift = 3'd7 - rel_cdf;
  assign rel_apply_cut = rel_cut && rel_cdf != 3'd0;

  logic        rel1_valid;
  logic [14:0] rel1_acr;
  logic [14:0] rel1_pcr;
  logic [14:0] rel1_mcr;

  // Stage 1: CDF cut
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rel1_valid <= 1'b0;
      rel1_acr <= '0;
      rel1_pcr <= '0;
      rel1_mcr <= '0;
    end else begin
      rel1_valid <= rel_valid;
      rel1_acr <= rel_apply_cut ? decrease_key(rel_acr_key, {1'b0, rel_cut_shift}) : rel_acr_key;
      rel1_pcr <= rate_key(rel_rate_word[RATE_PCR_LSB +: 16]);
      rel1_mcr <= rate_key(rel_rate_word[RATE_MCR_LSB +: 16]);
    end
  end

  logic        rel2_valid;
  logic [14:0] rel2_acr;

  // Stage 2: hold between MCR and PCR
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rel2_valid <= 1'b0;
      rel2_acr <= '0;
    end else begin
      rel2_valid <= rel1_valid;
      rel2_acr <= clamp_key(rel1_acr, rel1_pcr, rel1_mcr);
    end
  end

  logic [22:0] rel_reciprocal;
  logic [4:0]  rel_octave;

  // Look up the interval of the mantissa at exponent 9. It is shifted down
  // by the octaves above in the next stage. Exponents below 9 are low
  // rates, whose interval is not used.
  rate_reciprocal u_reciprocal (
    .mantissa   (rel2_acr[8:0]),
    .reciprocal (rel_reciprocal)
  );

  assign rel_octave = rel2_acr[13:9] > 5'd9 ? rel2_acr[13:9] - 5'd9 : 5'd0;

  logic        rel3_valid;
  logic [14:0] rel3_acr;
  logic [22:0] rel3_reciprocal;
  logic [4:0]  rel3_octave;
  logic        rel3_low_rate;
  logic        rel3_below_tcr;

  // Stage 3: reciprocal of the mantissa
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rel3_valid <= 1'b0;
      rel3_acr <= '0;
      rel3_reciprocal <= '0;
      rel3_octave <= '0;
      rel3_low_rate <= 1'b0;
      rel3_below_tcr <= 1'b0;
    end else begin
      rel3_valid <= rel2_valid;
      rel3_acr <= rel2_acr;
      rel3_reciprocal <= rel_reciprocal;
      rel3_octave <= rel_octave;
      rel3_low_rate <= rel2_acr < LOW_RATE_KEY;
      rel3_below_tcr <= rel2_acr < TCR_KEY;
    end
  end

  logic [25:0] rel_quotient;
  logic [26:0] rel_dithered;

  // Scale to the exponent, in 1/4096 slot units
  assign rel_quotient = {rel3_reciprocal, 3'b000} >> rel3_octave;

  // Add a uniform fraction before dropping the twelve fraction bits, so
  // the mean interval keeps the fraction
  assign rel_dithered = 27'(rel_quotient) + 27'(dither_lfsr[11:0]);

  // Stage 4: interval, dithered, and flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rel_done <= 1'b0;
      rel_new_acr <= '0;
      rel_interval <= '0;
      rel_low_rate <= 1'b0;
      rel_below_tcr <= 1'b0;
    end else begin
      rel_done <= rel3_valid;
      rel_new_acr <= {1'b0, rel3_acr};
      rel_low_rate <= rel3_low_rate;
      rel_below_tcr <= rel3_below_tcr;
      if (rel3_low_rate) begin
        rel_interval <= LOW_RATE_INTERVAL;
      end else if (rel_dithered[26:12] == 15'd0) begin
        rel_interval <= 13'd1;
      end else begin
        rel_interval <= rel_dithered[24:12];
      end
    end
  end

  // Low-rate draw

  logic [14:0] draw_key;

  assign draw_key = rate_key(draw_acr);

  logic        draw1_valid;
  logic        draw1_below_tcr;
  logic        draw1_certain;
  logic [3:0]  draw1_exponent;
  logic [31:0] draw1_product;

  // Stage 1: rate scaled to a probability
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      draw1_valid <= 1'b0;
      draw1_below_tcr <= 1'b0;
      draw1_certain <= 1'b0;
      draw1_exponent <= '0;
      draw1_product <= '0;
    end else begin
      draw1_valid <= draw_valid;
      draw1_below_tcr <= draw_key < TCR_KEY;
      draw1_certain <= draw_key >= LOW_RATE_KEY;
      draw1_exponent <= draw_key[12:9];
      draw1_product <= 32'(significand(draw_key)) * 32'(DRAW_SCALE);
    end
  end

  logic [40:0] draw_scaled;
  logic [24:0] draw_threshold;
  logic        draw_hit;

  // Exponents above 9 only come with draw1_certain set
  assign draw_scaled = 41'(draw1_product) << draw1_exponent;
  assign draw_threshold = draw_scaled[40:16];

  always_comb begin
    if (draw1_certain) begin
      draw_hit = 1'b1;
    end else if (draw1_below_tcr) begin
      draw_hit = draw_lfsr[23:0] < DRAW_TCR_THRESHOLD;
    end else begin
      draw_hit = 25'(draw_lfsr[23:0]) < draw_threshold;
    end
  end

  // Stage 2: draw
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      draw_done <= 1'b0;
      draw_release <= 1'b0;
    end else begin
      draw_done <= draw1_valid;
      draw_release <= draw1_valid && draw_hit;
    end
  end

endmodule
