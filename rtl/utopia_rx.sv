// UTOPIA receive port

module utopia_rx
  import abr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] rx_data,
  input  logic        rx_soc,
  input  logic        rx_enb_n,
  input  logic [4:0]  rx_addr,
  output logic        rx_clav,
  output logic        rx_clav_oe,
  input  logic [4:0]  phy_addr,
  input  logic        accept,
  output logic        fifo_wr_valid,
  output logic [15:0] fifo_wr_data,
  output logic        fifo_wr_commit,
  output logic [1:0]  fifo_wr_tag,
  output logic        fifo_wr_abort,
  input  logic        fifo_wr_ready,
  input  logic        fifo_wr_cleared,
  input  logic        clav_rst_n,
  output logic        ev_dropped_toggle
);

  localparam logic [4:0] NULL_ADDRESS = 5'h1F;

  // synchronize the accept level
  logic accept_sync;

  sync_bit accept_sync_bit (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (accept),
    .q    (accept_sync)
  );

  // Load the PHY address while accept is low, and answer polls only once two samples agree.
  // A sample taken while the host rewrites the address can hold a mix of old and new bits.
  // Hold it while the FIFO is cleared, so that polls of the old address are answered with 0 in a
  // core reset. The copy has no reset and loads in every cycle of a port reset instead, so that
  // the first poll after the reset is answered.
  logic [4:0] address_sample;
  logic [4:0] address_used;
  logic       address_settled;

  always_ff @(posedge clk) begin
    if (!rst_n || (!accept_sync && !fifo_wr_cleared)) begin
      address_sample <= phy_addr;
      address_used <= address_sample;
    end
  end

  assign address_settled = (address_sample == address_used);

  // register the pins
  logic [15:0] data_q;
  logic        soc_q;
  logic        enb_n_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_q <= 16'h0000;
      soc_q <= 1'b0;
      enb_n_q <= 1'b1;
    end else begin
      data_q <= rx_data;
      soc_q <= rx_soc;
      enb_n_q <= rx_enb_n;
    end
  end

  // follow the selection
  logic hit_q;
  logic selected;
  logic selected_now;
  logic word_ours;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      selected <= 1'b0;
    end else if (enb_n_q) begin
      selected <= hit_q;
    end
  end

  assign selected_now = enb_n_q ? hit_q : selected;
  assign word_ours = ~enb_n_q & selected;

  // decide on each new cell
  logic last_answer;
  logic take;
  logic capturing;
  logic cell_start;

  assign take = last_answer & fifo_wr_ready;
  assign cell_start = word_ours & soc_q;

  // Decode rx_addr, rx_enb_n and rx_soc ahead of the Clav flops, because the answer is due in the next cycle.
  // A first word on the pins, or one just registered, has no place counted in the FIFO yet, so answer 0 then.
  logic poll_hit;
  logic starting;
  logic answer;

  assign poll_hit = (rx_addr == address_used) & (rx_addr != NULL_ADDRESS) & address_settled;
  assign starting = (~rx_enb_n & rx_soc & selected_now) | (cell_start & take);
  assign answer = accept_sync & fifo_wr_ready & ~starting;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_q <= 1'b0;
    end else begin
      hit_q <= poll_hit;
    end
  end

  // Clear the answer flop at once with either reset, so that a core reset turns an answer already given to 0
  // before the FIFO clear has crossed. No other flop reads that reset.
  always_ff @(posedge clk or negedge clav_rst_n) begin
    if (!clav_rst_n) begin
      rx_clav <= 1'b0;
    end else begin
      rx_clav <= poll_hit & answer;
    end
  end

  assign rx_clav_oe = hit_q;

  // remember the answer of the last poll
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_answer <= 1'b0;
    end else if (fifo_wr_cleared) begin
      last_answer <= 1'b0;
    end else if (hit_q) begin
      last_answer <= rx_clav;
    end
  end

  // capture words into the FIFO
  logic [4:0] index;
  logic [9:0] crc;
  logic [9:0] crc_next;
  logic       payload_word;

  assign payload_word = (index >= 5'd3);
  assign crc_next = crc10_word(crc, data_q);
  assign fifo_wr_data = data_q;

  always_comb begin
    fifo_wr_valid = 1'b0;
    fifo_wr_commit = 1'b0;
    fifo_wr_tag = TAG_GOOD;
    fifo_wr_abort = 1'b0;
    if (capturing && fifo_wr_cleared) begin
      fifo_wr_abort = 1'b1;
    end else if (capturing && cell_start) begin
      fifo_wr_commit = 1'b1;
      fifo_wr_tag = TAG_CUT_SHORT;
      fifo_wr_valid = take;
    end else if (capturing && word_ours) begin
      fifo_wr_valid = 1'b1;
      if (index == 5'(CELL_WORDS - 1)) begin
        fifo_wr_commit = 1'b1;
        fifo_wr_tag = (crc_next == 10'd0) ? TAG_GOOD : TAG_CRC_ERROR;
      end
    end else if (cell_start) begin
      fifo_wr_valid = take;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capturing <= 1'b0;
      index <= 5'd0;
      crc <= 10'd0;
      ev_dropped_toggle <= 1'b0;
    end else begin
      if (cell_start) begin
        capturing <= take;
        index <= 5'd1;
        crc <= 10'd0;
        ev_dropped_toggle <= ev_dropped_toggle ^ ~take;
      end else if (capturing && fifo_wr_cleared) begin
        capturing <= 1'b0;
      end else if (capturing && word_ours) begin
        index <= index + 5'd1;
        if (payload_word) begin
          crc <= crc_next;
        end
        if (index == 5'(CELL_WORDS - 1)) begin
          capturing <= 1'b0;
        end
      end
    end
  end

endmodule
