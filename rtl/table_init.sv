// Table clear and fill

module table_init (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  output logic        init_write,
  output logic [8:0]  init_addr,
  output logic        init_done,
  input  logic        fill_start,
  input  logic [10:0] fill_first,
  input  logic [10:0] fill_last,
  input  logic [63:0] fill_rate,
  input  logic [21:0] fill_param,
  output logic        fill_busy,
  output logic        fill_req,
  output logic [10:0] fill_conn,
  output logic [63:0] fill_rate_word,
  output logic [63:0] fill_param_word,
  input  logic        fill_grant
);

  import abr_pkg::*;

  // clear every word after reset
  logic clearing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing <= 1'b0;
      init_addr <= '0;
      init_done <= 1'b0;
    end else if (enable && !init_done) begin
      clearing <= 1'b1;
      if (clearing) begin
        init_addr <= init_addr + 9'd1;
        if (init_addr == 9'd511) begin
          clearing <= 1'b0;
          init_done <= 1'b1;
        end
      end
    end
  end

  assign init_write = clearing;

  // fill a connection range from the template
  logic [10:0] last_conn;
  logic [63:0] rate_template;
  logic [21:0] param_template;
  logic [2:0]  nrm_code;
  logic [7:0]  nrm_mask;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_busy <= 1'b0;
      fill_conn <= '0;
      last_conn <= '0;
      rate_template <= '0;
      param_template <= '0;
    end else if (fill_busy) begin
      if (fill_grant) begin
        fill_conn <= fill_conn + 11'd1;
        if (fill_conn == last_conn) begin
          fill_busy <= 1'b0;
        end
      end
    end else if (fill_start && init_done) begin
      fill_busy <= fill_first <= fill_last;
      fill_conn <= fill_first;
      last_conn <= fill_last;
      rate_template <= fill_rate;
      param_template <= fill_param;
    end
  end

  assign fill_req = fill_busy;

  // seed cells since the last forward RM cell with the index modulo Nrm
  always_comb begin
    nrm_code = param_template[FILL_NRM_LSB +: 3];
    case (nrm_code)
      3'd3: nrm_mask = 8'd15;
      3'd4: nrm_mask = 8'd31;
      3'd5: nrm_mask = 8'd63;
      3'd6: nrm_mask = 8'd127;
      3'd7: nrm_mask = 8'd255;
      default: nrm_mask = 8'd7;
    endcase
    fill_rate_word = rate_template;
    fill_param_word = '0;
    fill_param_word[PARAM_SINCE_FRM_LSB +: PARAM_SINCE_FRM_WIDTH] = fill_conn[7:0] & nrm_mask;
    fill_param_word[PARAM_NRM_LSB +: PARAM_NRM_WIDTH] = nrm_code;
    fill_param_word[PARAM_RIF_LSB +: PARAM_RIF_WIDTH] = param_template[FILL_RIF_LSB +: 4];
    fill_param_word[PARAM_RDF_LSB +: PARAM_RDF_WIDTH] = param_template[FILL_RDF_LSB +: 4];
    fill_param_word[PARAM_CDF_LSB +: PARAM_CDF_WIDTH] = param_template[FILL_CDF_LSB +: 3];
    fill_param_word[PARAM_CRM_LSB +: PARAM_CRM_WIDTH] = param_template[FILL_CRM_LSB +: 8];
  end

endmodule
