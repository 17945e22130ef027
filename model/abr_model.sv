// ABR reference model
`timescale 1ns/1ps

package abr_model;

  // cell as 27 words, word 0 first
  typedef logic [26:0][15:0] cell_t;

  localparam real SLOT_RATE = 5832000.0;
  localparam int LOW_RATE_INTERVAL = 7168;
  localparam real LOW_RATE_LIMIT = SLOT_RATE / real'(LOW_RATE_INTERVAL);
  localparam real TCR = 10.0;

  localparam logic [31:0] ID_VALUE = 32'h4142_5201;

  // MONITOR after a conversion of the behavioural monitor
  localparam logic [31:0] MONITOR_MODEL_VALUE = 32'h80FF_019C;

  // register addresses
  localparam logic [15:0] REG_CHIP_ID = 16'h0000;
  localparam logic [15:0] REG_CONTROL = 16'h0001;
  localparam logic [15:0] REG_STATUS = 16'h0002;
  localparam logic [15:0] REG_TABLE_INDEX = 16'h0003;
  localparam logic [15:0] REG_TABLE_DATA_LO = 16'h0004;
  localparam logic [15:0] REG_TABLE_DATA_HI = 16'h0005;
  localparam logic [15:0] REG_TABLE_COMMAND = 16'h0006;
  localparam logic [15:0] REG_FILL_RANGE = 16'h0007;
  localparam logic [15:0] REG_FILL_RATE_LO = 16'h0008;
  localparam logic [15:0] REG_FILL_RATE_HI = 16'h0009;
  localparam logic [15:0] REG_FILL_PARAM = 16'h000A;
  localparam logic [15:0] REG_FILL_COMMAND = 16'h000B;
  localparam logic [15:0] REG_RX_CELLS = 16'h0010;
  localparam logic [15:0] REG_RX_CRC_ERRORS = 16'h0011;
  localparam logic [15:0] REG_RX_MALFORMED = 16'h0012;
  localparam logic [15:0] REG_RX_BRM_CELLS = 16'h0013;
  localparam logic [15:0] REG_RX_QC_MESSAGES = 16'h0014;
  localparam logic [15:0] REG_QC_OVERFLOWS = 16'h0015;
  localparam logic [15:0] REG_UNACK_OVERFLOWS = 16'h0016;
  localparam logic [15:0] REG_TX_TOKENS = 16'h0018;
  localparam logic [15:0] REG_TX_FRM_CELLS = 16'h0019;
  localparam logic [15:0] REG_TX_TOKEN_CELLS = 16'h001A;
  localparam logic [15:0] REG_LOST_SLOTS = 16'h001B;
  localparam logic [15:0] REG_RELEASES = 16'h001C;
  localparam logic [15:0] REG_SLOTS = 16'h001D;
  localparam logic [15:0] REG_WALK_VISITS = 16'h001E;
  localparam logic [15:0] REG_DUE_HIGH_WATER = 16'h001F;
  localparam logic [15:0] REG_CARRIED_HIGH_WATER = 16'h0020;
  localparam logic [15:0] REG_RX_DROPPED = 16'h0021;
  localparam logic [15:0] REG_MONITOR = 16'h0030;
  localparam logic [15:0] REG_BIST_RESULT = 16'h0031;

  // table numbers
  localparam logic [1:0] TABLE_RATE = 2'd0;
  localparam logic [1:0] TABLE_PARAM = 2'd1;
  localparam logic [1:0] TABLE_HEAD = 2'd2;
  localparam logic [1:0] TABLE_TAIL = 2'd3;

  // powers of two
  function automatic real power2(input int exponent);
    real value;
    value = 1.0;
    if (exponent >= 0) begin
      repeat (exponent) value = value * 2.0;
    end else begin
      repeat (-exponent) value = value / 2.0;
    end
    return value;
  endfunction

  // ATM rate format to cells/s
  function automatic real rate_value(input logic [15:0] code);
    if (!code[14]) return 0.0;
    return power2(int'(code[13:9])) * (1.0 + real'(code[8:0]) / 512.0);
  endfunction

  // cells/s to ATM rate format, mantissa rounded down
  function automatic logic [15:0] rate_code(input real rate);
    int exponent;
    int mantissa;
    real scaled;
    if (rate < 1.0) return 16'h0000;
    exponent = 0;
    while (exponent < 31 && rate >= power2(exponent + 1)) exponent++;
    scaled = (rate / power2(exponent) - 1.0) * 512.0;
    mantissa = $rtoi(scaled);
    if (mantissa > 511) mantissa = 511;
    return {1'b0, 1'b1, exponent[4:0], mantissa[8:0]};
  endfunction

  function automatic logic [15:0] rate_min(input logic [15:0] a, input logic [15:0] b);
    return (rate_value(a) <= rate_value(b)) ? a : b;
  endfunction

  function automatic logic [15:0] rate_max(input logic [15:0] a, input logic [15:0] b);
    return (rate_value(a) >= rate_value(b)) ? a : b;
  endfunction

  // hold between MCR and PCR
  function automatic logic [15:0] rate_hold(input logic [15:0] acr, input logic [15:0] mcr,
                                            input logic [15:0] pcr);
    logic [15:0] held;
    held = rate_max(acr, mcr);
    held = rate_min(held, pcr);
    if (!held[14]) held = 16'h0000;
    return held;
  endfunction

  // backward RM rule on ACR
  function automatic logic [15:0] brm_acr(input logic [15:0] acr, input logic [15:0] pcr,
                                          input logic [15:0] mcr, input logic [3:0] rif_code,
                                          input logic [3:0] rdf_code, input logic ci,
                                          input logic ni, input logic [15:0] er);
    real rate;
    logic [15:0] result;
    rate = rate_value(acr);
    if (ci) begin
      rate = rate - rate * power2(-int'(rdf_code));
    end else if (!ni) begin
      rate = rate + rate_value(pcr) * power2(-int'(rif_code));
      if (rate > rate_value(pcr)) rate = rate_value(pcr);
    end
    result = rate_code(rate);
    result = rate_min(result, er);
    return rate_hold(result, mcr, pcr);
  endfunction

  // CDF cut at an in-rate forward RM cell
  function automatic logic [15:0] cdf_acr(input logic [15:0] acr, input logic [15:0] pcr,
                                          input logic [15:0] mcr, input logic [2:0] cdf_code);
    real rate;
    logic [15:0] result;
    if (cdf_code == 3'd0) return rate_hold(acr, mcr, pcr);
    rate = rate_value(acr);
    rate = rate - rate * power2(int'(cdf_code) - 7);
    result = rate_max(rate_code(rate), mcr);
    return rate_hold(result, mcr, pcr);
  endfunction

  // slots between releases
  function automatic real interval(input logic [15:0] acr);
    real rate;
    rate = rate_value(acr);
    if (rate <= 0.0) return 1.0e12;
    if (rate >= SLOT_RATE) return 1.0;
    return SLOT_RATE / rate;
  endfunction

  function automatic bit low_rate(input logic [15:0] acr);
    return rate_value(acr) < LOW_RATE_LIMIT;
  endfunction

  function automatic bit below_tcr(input logic [15:0] acr);
    return rate_value(acr) < TCR;
  endfunction

  // release probability of a low-rate visit
  function automatic real visit_probability(input logic [15:0] acr);
    real rate;
    rate = rate_value(acr);
    if (rate < TCR) return TCR / LOW_RATE_LIMIT;
    if (rate >= LOW_RATE_LIMIT) return 1.0;
    return rate / LOW_RATE_LIMIT;
  endfunction

  function automatic int nrm_value(input logic [2:0] nrm_code);
    if (nrm_code < 3'd2) return 8;
    return 1 << (int'(nrm_code) + 1);
  endfunction

  // in-rate forward RM cells that must come with a given token count
  function automatic void frm_bounds(input int tokens, input int since_start, input int nrm,
                                     output int least, output int most);
    int earlier;
    least = 0;
    earlier = nrm - 1 - since_start;
    if (earlier < 0) earlier = 0;
    while (earlier < tokens) begin
      least++;
      earlier += nrm - 1;
    end
    most = least + 1;
  endfunction

  // CRC-10 as polynomial division of the 374 bits followed by ten zeros
  function automatic logic [9:0] crc10(input cell_t words);
    logic [10:0] remainder;
    logic data_bit;
    remainder = '0;
    for (int position = 0; position < 384; position++) begin
      if (position < 374) data_bit = words[3 + position / 16][15 - position % 16];
      else data_bit = 1'b0;
      remainder = {remainder[9:0], data_bit};
      if (remainder[10]) remainder = remainder ^ 11'h633;
    end
    return remainder[9:0];
  endfunction

  function automatic cell_t seal(input cell_t words);
    cell_t sealed;
    sealed = words;
    sealed[26] = {6'd0, crc10(words)};
    return sealed;
  endfunction

  function automatic bit crc_good(input cell_t words);
    return words[26][15:10] == 6'd0 && words[26][9:0] == crc10(words);
  endfunction

  // header words
  function automatic cell_t header(input logic [7:0] vpi, input logic [15:0] vci,
                                   input logic [2:0] pti, input logic clp);
    cell_t words;
    words = '0;
    words[0] = {4'd0, vpi, vci[15:12]};
    words[1] = {vci[11:0], pti, clp};
    return words;
  endfunction

  function automatic logic [15:0] cell_vci(input cell_t words);
    return {words[0][3:0], words[1][15:4]};
  endfunction

  function automatic logic [7:0] cell_vpi(input cell_t words);
    return words[0][11:4];
  endfunction

  function automatic logic [2:0] cell_pti(input cell_t words);
    return words[1][3:1];
  endfunction

  // RM payload
  function automatic cell_t rm_cell(input logic [10:0] connection, input logic dir,
                                    input logic bn, input logic ci, input logic ni,
                                    input logic [15:0] er, input logic [15:0] ccr,
                                    input logic [15:0] mcr);
    cell_t words;
    words = header(8'd0, {5'd0, connection}, 3'b110, 1'b0);
    words[3] = {8'h01, dir, bn, ci, ni, 1'b0, 3'b000};
    words[4] = er;
    words[5] = ccr;
    words[6] = mcr;
    for (int word = 11; word <= 25; word++) words[word] = 16'h6A6A;
    return seal(words);
  endfunction

  function automatic cell_t brm_cell(input logic [10:0] connection, input logic bn,
                                     input logic ci, input logic ni, input logic [15:0] er);
    return rm_cell(connection, 1'b1, bn, ci, ni, er, 16'h0000, 16'h0000);
  endfunction

  // queue-count message and cell
  function automatic logic [31:0] qc_message(input logic backlog, input logic [10:0] connection,
                                             input logic [11:0] count);
    return {1'b1, backlog, 3'd0, connection, 4'd0, count};
  endfunction

  function automatic cell_t qc_cell(input logic [10:0][31:0] messages);
    cell_t words;
    words = header(8'd0, 16'd2048, 3'b000, 1'b0);
    for (int index = 0; index < 11; index++) begin
      words[3 + 2 * index] = messages[index][31:16];
      words[4 + 2 * index] = messages[index][15:0];
    end
    return seal(words);
  endfunction

  // token cell parsing
  function automatic bit token_cell(input cell_t words);
    return words[0] == 16'h0000 && words[1] == {12'd2049 & 12'hFFF, 3'b000, 1'b0};
  endfunction

  function automatic bit frm_cell(input cell_t words);
    return words[0] == 16'h0000 && cell_vci(words) < 16'd2048 && cell_pti(words) == 3'b110;
  endfunction

  // forward RM payload as the chip must send it
  function automatic bit frm_payload_good(input cell_t words, input logic [15:0] pcr,
                                          input logic [15:0] mcr);
    bit good;
    good = words[2] == 16'h0000 && words[3] == 16'h0100 && words[4] == pcr && words[6] == mcr;
    for (int word = 7; word <= 10; word++) good &= words[word] == 16'h0000;
    for (int word = 11; word <= 25; word++) good &= words[word] == 16'h6A6A;
    return good;
  endfunction

  // table words
  function automatic logic [63:0] rate_word(input logic [15:0] acr, input logic [15:0] pcr,
                                            input logic [15:0] mcr, input logic [15:0] er);
    return {acr, pcr, mcr, er};
  endfunction

  function automatic logic [21:0] fill_param(input logic [2:0] nrm_code, input logic [3:0] rif_code,
                                             input logic [3:0] rdf_code, input logic [2:0] cdf_code,
                                             input logic [7:0] crm);
    return {crm, cdf_code, rdf_code, rif_code, nrm_code};
  endfunction

  function automatic logic [63:0] param_word(input logic [10:0] next, input logic [11:0] queue,
                                             input logic [7:0] unanswered, input logic [7:0] since,
                                             input logic [21:0] template_bits,
                                             input logic [2:0] revolutions);
    return {next, queue, unanswered, since, template_bits[2:0], template_bits[6:3],
            template_bits[10:7], template_bits[13:11], template_bits[21:14], revolutions};
  endfunction

  function automatic logic [11:0] param_queue(input logic [63:0] word);
    return word[52:41];
  endfunction

  function automatic logic [7:0] param_unanswered(input logic [63:0] word);
    return word[40:33];
  endfunction

  function automatic logic [2:0] param_revolutions(input logic [63:0] word);
    return word[2:0];
  endfunction

  // fill image of a connection in no list
  function automatic logic [63:0] filled_param(input logic [10:0] connection,
                                               input logic [21:0] template_bits);
    int since;
    since = int'(connection) % nrm_value(template_bits[2:0]);
    return param_word(11'd0, 12'd0, 8'd0, since[7:0], template_bits, 3'd7);
  endfunction

endpackage
