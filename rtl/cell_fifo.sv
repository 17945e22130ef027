// Asynchronous cell FIFO

module cell_fifo
  import abr_pkg::*;
#(
  parameter int CELLS = 4
) (
  input  logic        wr_clk,
  input  logic        wr_rst_n,
  input  logic        wr_valid,
  input  logic [15:0] wr_data,
  input  logic        wr_commit,
  input  logic [1:0]  wr_tag,
  input  logic        wr_abort,
  output logic        wr_ready,
  output logic        wr_cleared,
  input  logic        rd_clk,
  input  logic        rd_rst_n,
  output logic        rd_valid,
  output logic [1:0]  rd_tag,
  input  logic [4:0]  rd_word,
  output logic [15:0] rd_data,
  input  logic        rd_pop,
  input  logic        test_mode
);

  localparam int PLACE_BITS = $clog2(CELLS);
  localparam int POINTER_BITS = PLACE_BITS + 1;

  typedef logic [POINTER_BITS-1:0] pointer_t;
  typedef logic [PLACE_BITS-1:0] place_t;

  function automatic pointer_t to_gray(input pointer_t value);
    return value ^ (value >> 1);
  endfunction

  function automatic pointer_t from_gray(input pointer_t gray);
    pointer_t value;
    value[POINTER_BITS-1] = gray[POINTER_BITS-1];
    for (int i = POINTER_BITS - 2; i >= 0; i--) begin
      value[i] = value[i+1] ^ gray[i];
    end
    return value;
  endfunction

  // Take the other side's reset in through a synchronizer. A reset of one side then clears the
  // other side on that side's own clock, so no reader there sees its inputs change between edges.
  logic wr_clear_n;
  logic rd_clear_n;

  sync_bit wr_clear_sync (
    .clk  (wr_clk),
    .rst_n(wr_rst_n),
    .d    (rd_rst_n),
    .q    (wr_clear_n)
  );

  sync_bit rd_clear_sync (
    .clk  (rd_clk),
    .rst_n(rd_rst_n),
    .d    (wr_rst_n),
    .q    (rd_clear_n)
  );

  assign wr_cleared = ~wr_clear_n;

  // Pass each side's clear back to the other side. These flops have no reset, because they must
  // follow the other side while their own side is reset.
  logic rd_clear_n_w;
  logic wr_clear_n_r;

  sync_bit rd_clear_back (
    .clk  (wr_clk),
    .rst_n(1'b1),
    .d    (rd_clear_n),
    .q    (rd_clear_n_w)
  );

  sync_bit wr_clear_back (
    .clk  (rd_clk),
    .rst_n(1'b1),
    .d    (wr_clear_n),
    .q    (wr_clear_n_r)
  );

  // write side pointers
  pointer_t wr_pointer;
  pointer_t wr_gray;
  pointer_t rd_gray_w;
  pointer_t rd_pointer_w;
  place_t   wr_place;

  assign wr_place = wr_pointer[PLACE_BITS-1:0];
  assign rd_pointer_w = from_gray(rd_gray_w);

  // writer position inside its cell
  logic [4:0] fill_word;
  logic       discard;
  logic       hold_w;
  logic       cell_closed;
  logic       early_close;
  logic       commit_taken;
  logic       write_taken;
  logic [4:0] fill_word_next;
  logic       discard_next;

  assign cell_closed = wr_commit | wr_abort;

  // A cut-short commit that comes with a word closes the cell without that word, which starts the next cell.
  assign early_close = wr_commit & wr_valid & (wr_tag == TAG_CUT_SHORT);

  assign commit_taken = wr_commit & ~discard & wr_clear_n;
  assign write_taken = wr_valid & wr_clear_n & (early_close ? 1'b1 : ~discard);

  always_comb begin
    fill_word_next = fill_word;
    if (cell_closed) begin
      fill_word_next = early_close ? 5'd1 : 5'd0;
    end else if (wr_valid) begin
      fill_word_next = fill_word + 5'd1;
    end
  end

  always_comb begin
    if (cell_closed) begin
      discard_next = (fill_word_next != 5'd0) & ~wr_clear_n;
    end else begin
      discard_next = (fill_word_next != 5'd0) & (discard | ~wr_clear_n);
    end
  end

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      fill_word <= 5'd0;
      discard <= 1'b0;
    end else begin
      fill_word <= fill_word_next;
      discard <= discard_next;
    end
  end

  // Zero the write pointer only while the reader is seen cleared as well. A running reader would
  // take the jump for new cells.
  logic wr_zero;

  assign wr_zero = ~wr_clear_n & ~rd_clear_n_w;

  always_ff @(posedge wr_clk) begin
    if (wr_zero) begin
      wr_pointer <= '0;
      wr_gray <= '0;
    end else if (commit_taken) begin
      wr_pointer <= wr_pointer + 1'b1;
      wr_gray <= to_gray(wr_pointer + 1'b1);
    end
  end

  // count free places beyond the cell being filled
  pointer_t used;
  logic     filling;

  assign used = wr_pointer - rd_pointer_w;
  assign filling = (fill_word != 5'd0);
  assign wr_ready = wr_clear_n & ~hold_w & ~discard
                  & ({1'b0, used} + {{POINTER_BITS{1'b0}}, filling} < (POINTER_BITS + 1)'(CELLS));

  // store the tag at commit
  logic [1:0] tag_store [CELLS];

  always_ff @(posedge wr_clk) begin
    if (commit_taken) begin
      tag_store[wr_place] <= wr_tag;
    end
  end

  // select the place and word of the next write
  place_t     target_place;
  logic [4:0] target_word;

  assign target_place = (early_close & commit_taken) ? wr_place + 1'b1 : wr_place;
  assign target_word = early_close ? 5'd0 : fill_word;

  // store words behind one clock gate each
  logic [15:0] storage [CELLS][CELL_WORDS];

  for (genvar place = 0; place < CELLS; place++) begin : g_place
    for (genvar word = 0; word < CELL_WORDS; word++) begin : g_word
      logic        word_write;
      logic        word_clk;
      logic [15:0] word_q;

      assign word_write = write_taken & (target_place == PLACE_BITS'(place)) & (target_word == 5'(word));

      clock_gate word_gate (
        .clk        (wr_clk),
        .enable     (word_write),
        .test_enable(test_mode),
        .gclk       (word_clk)
      );

      always_ff @(posedge word_clk) begin
        word_q <= wr_data;
      end

      assign storage[place][word] = word_q;
    end
  end

  // read side pointers
  pointer_t head;
  pointer_t head_gray;
  pointer_t wr_gray_r;
  place_t   head_place;
  place_t   read_place;
  place_t   word_place;
  logic     hold;
  logic     pop_taken;

  // Offer no cell during a clear, because the head is zeroed only a few cycles into it.
  assign head_place = head[PLACE_BITS-1:0];
  assign rd_valid = (head_gray != wr_gray_r) & ~hold & rd_clear_n;
  assign rd_tag = tag_store[head_place];
  assign pop_taken = rd_pop & rd_valid;
  assign word_place = (rd_word == 5'd0) ? head_place : read_place;

  // Zero the head only while the writer is seen cleared, so that a running writer never counts
  // free places from the jump.
  logic rd_zero;

  assign rd_zero = ~rd_clear_n & ~wr_clear_n_r;

  always_ff @(posedge rd_clk) begin
    if (rd_zero) begin
      head <= '0;
      head_gray <= '0;
    end else if (pop_taken) begin
      head <= head + 1'b1;
      head_gray <= to_gray(head + 1'b1);
    end
  end

  // Keep the place and storage of a cell that the reader is inside when the FIFO is cleared.
  // The reader then finishes it, and the writer is held off until the reader leaves the cell.
  // The place is not taken from the cleared head, so that a reader which decided to start a
  // cell just before the clear still reads that cell.
  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      read_place <= '0;
      hold <= 1'b0;
    end else begin
      if (rd_word == 5'd0 && rd_clear_n) begin
        read_place <= head_place;
      end
      hold <= (rd_word != 5'd0) & (hold | ~rd_clear_n);
    end
  end

  // read one word a cycle
  always_ff @(posedge rd_clk) begin
    if (rd_word < 5'(CELL_WORDS)) begin
      rd_data <= storage[word_place][rd_word];
    end else begin
      rd_data <= 16'h0000;
    end
  end

  // Synchronize the pointers. Each synchronizer follows the other side's pointer through a clear
  // and is reset only with its own side.
  for (genvar i = 0; i < POINTER_BITS; i++) begin : g_pointer_sync
    sync_bit wr_gray_sync (
      .clk  (rd_clk),
      .rst_n(rd_rst_n),
      .d    (wr_gray[i]),
      .q    (wr_gray_r[i])
    );

    sync_bit rd_gray_sync (
      .clk  (wr_clk),
      .rst_n(wr_rst_n),
      .d    (head_gray[i]),
      .q    (rd_gray_w[i])
    );
  end

  // Reset the hold synchronizer to 1 so that the writer stays off until the reader's hold is seen.
  sync_bit #(.RESET_VALUE(1'b1)) hold_sync (
    .clk  (wr_clk),
    .rst_n(wr_rst_n),
    .d    (hold),
    .q    (hold_w)
  );

endmodule
