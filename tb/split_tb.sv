// Reset split capture bench
`timescale 1ns/1ps

module split_tb;

  import abr_model::*;

  // clocks
  localparam real CORE_HALF = 4.287;
  localparam real PORT_HALF = 10.0;
  localparam real SLOT_NS = 40.0 * CORE_HALF;

  // A flop whose input changes this close to its edge may take either value.
  localparam real WINDOW = 0.1;

  logic core_clk = 1'b0;
  logic port_clk = 1'b0;
  logic spi_sck = 1'b0;

  initial forever #(CORE_HALF) core_clk = ~core_clk;

  initial begin
    #3.1;
    forever #(PORT_HALF) port_clk = ~port_clk;
  end

  real core_edge = 0.0;
  real port_edge = 0.0;

  always @(posedge core_clk) core_edge = $realtime;
  always @(posedge port_clk) port_edge = $realtime;

  // pins
  logic core_rst_n = 1'b1;
  logic port_rst_n = 1'b1;
  logic spi_rst_n = 1'b1;
  logic [15:0] rx_data = '0;
  logic rx_soc = 1'b0;
  logic rx_enb_n = 1'b1;
  logic [4:0] rx_addr = 5'd31;
  wire rx_clav;
  wire [15:0] tx_data;
  wire tx_soc;
  wire tx_enb_n;
  wire [4:0] tx_addr;
  logic tx_clav = 1'b1;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
  wire spi_miso;

  assign (weak0, weak1) rx_clav = 1'b0;

  abr_chip dut (
    .core_clk(core_clk),
    .port_clk(port_clk),
    .spi_sck(spi_sck),
    .core_rst_n(core_rst_n),
    .port_rst_n(port_rst_n),
    .spi_rst_n(spi_rst_n),
    .rx_data(rx_data),
    .rx_soc(rx_soc),
    .rx_enb_n(rx_enb_n),
    .rx_addr(rx_addr),
    .rx_clav(rx_clav),
    .tx_data(tx_data),
    .tx_soc(tx_soc),
    .tx_enb_n(tx_enb_n),
    .tx_addr(tx_addr),
    .tx_clav(tx_clav),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .scan_mode(1'b0),
    .scan_en(1'b0),
    .bist_mode(1'b0)
  );

  // The twin gets every input of dut, but sees the trial's reset two windows
  // later. Its flops therefore take at the edge inside the window what dut's
  // would have taken had the reset come just after that edge.
  bit skew = 1'b0;
  bit twin_running = 1'b1;
  logic core_rst_n_late = 1'b1;
  logic port_rst_n_late = 1'b1;
  logic spi_rst_n_late = 1'b1;

  always @(core_rst_n) core_rst_n_late <= #(2.0 * WINDOW) core_rst_n;
  always @(port_rst_n) port_rst_n_late <= #(2.0 * WINDOW) port_rst_n;
  always @(spi_rst_n) spi_rst_n_late <= #(2.0 * WINDOW) spi_rst_n;

  wire twin_core_rst_n = skew ? core_rst_n_late : core_rst_n;
  wire twin_port_rst_n = skew ? port_rst_n_late : port_rst_n;
  wire twin_spi_rst_n = skew ? spi_rst_n_late : spi_rst_n;
  wire twin_core_clk = core_clk & twin_running;
  wire twin_port_clk = port_clk & twin_running;
  wire twin_spi_sck = spi_sck & twin_running;
  wire twin_rx_clav;
  wire [15:0] twin_tx_data;
  wire twin_tx_soc;
  wire twin_tx_enb_n;
  wire [4:0] twin_tx_addr;
  wire twin_spi_miso;

  assign (weak0, weak1) twin_rx_clav = 1'b0;

  abr_chip twin (
    .core_clk(twin_core_clk),
    .port_clk(twin_port_clk),
    .spi_sck(twin_spi_sck),
    .core_rst_n(twin_core_rst_n),
    .port_rst_n(twin_port_rst_n),
    .spi_rst_n(twin_spi_rst_n),
    .rx_data(rx_data),
    .rx_soc(rx_soc),
    .rx_enb_n(rx_enb_n),
    .rx_addr(rx_addr),
    .rx_clav(twin_rx_clav),
    .tx_data(twin_tx_data),
    .tx_soc(twin_tx_soc),
    .tx_enb_n(twin_tx_enb_n),
    .tx_addr(twin_tx_addr),
    .tx_clav(tx_clav),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(twin_spi_miso),
    .scan_mode(1'b0),
    .scan_en(1'b0),
    .bist_mode(1'b0)
  );

  // error reporting
  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 30) $display("ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  // Registers that read another domain's state. Each entry gives its clock
  // (1 for port_clk), its unit in abr_core and its name there. The list is
  // expanded once for each use below.
  `define SPLIT_READERS \
    `SPLIT_READER(0, 0, u_rx_dispatch, state) \
    `SPLIT_READER(1, 0, u_rx_dispatch, fifo_word) \
    `SPLIT_READER(2, 0, u_tx_builder, writer) \
    `SPLIT_READER(3, 0, u_tx_builder, token_queued) \
    `SPLIT_READER(4, 0, u_tx_builder, token_fill) \
    `SPLIT_READER(5, 0, u_tx_builder, frm_count) \
    `SPLIT_READER(6, 0, u_spi_bridge, access_valid) \
    `SPLIT_READER(7, 0, u_spi_bridge, access_write) \
    `SPLIT_READER(8, 0, u_spi_bridge, access_addr) \
    `SPLIT_READER(9, 0, u_spi_bridge, access_wdata) \
    `SPLIT_READER(10, 0, u_host_regs, control_sched_en) \
    `SPLIT_READER(11, 0, u_host_regs, control_rx_en) \
    `SPLIT_READER(12, 0, u_host_regs, control_tx_en) \
    `SPLIT_READER(13, 0, u_host_regs, rx_phy_addr) \
    `SPLIT_READER(14, 0, u_host_regs, tx_phy_addr) \
    `SPLIT_READER(15, 0, u_host_regs, index_table) \
    `SPLIT_READER(16, 0, u_host_regs, index_entry) \
    `SPLIT_READER(17, 0, u_host_regs, data_lo) \
    `SPLIT_READER(18, 0, u_host_regs, data_hi) \
    `SPLIT_READER(19, 0, u_host_regs, range_first) \
    `SPLIT_READER(20, 0, u_host_regs, range_last) \
    `SPLIT_READER(21, 0, u_host_regs, rate_lo) \
    `SPLIT_READER(22, 0, u_host_regs, rate_hi) \
    `SPLIT_READER(23, 0, u_host_regs, param_template) \
    `SPLIT_READER(24, 1, u_utopia_tx, state) \
    `SPLIT_READER(25, 1, u_utopia_tx, read_word)

  localparam int READERS = 26;

  // name of one reader
  function automatic string reader_name(input int index);
    case (index)
      `define SPLIT_READER(INDEX, CLOCK, UNIT, NAME) \
        INDEX: return {`"UNIT`", ".", `"NAME`"};
      `SPLIT_READERS
      `undef SPLIT_READER
      default: return "";
    endcase
  endfunction

  // Compare one reader in dut and twin. A reader whose unit is held in reset
  // in dut takes its reset value whatever its inputs, so it is left out.
  function automatic bit reader_differs(input int index, input bit port_clock, output string text);
    text = "";
    case (index)
      `define SPLIT_READER(INDEX, CLOCK, UNIT, NAME) \
        INDEX: begin \
          if (CLOCK != port_clock || !dut.u_core.UNIT.rst_n) return 1'b0; \
          if (dut.u_core.UNIT.NAME === twin.u_core.UNIT.NAME) return 1'b0; \
          text = $sformatf("%s 0x%0h, 0x%0h had the reset come after the edge", reader_name(INDEX), \
                           dut.u_core.UNIT.NAME, twin.u_core.UNIT.NAME); \
          return 1'b1; \
        end
      `SPLIT_READERS
      `undef SPLIT_READER
      default: return 1'b0;
    endcase
  endfunction

  // value of one reader in the twin
  function automatic logic [63:0] twin_value(input int index);
    case (index)
      `define SPLIT_READER(INDEX, CLOCK, UNIT, NAME) \
        INDEX: return 64'(twin.u_core.UNIT.NAME);
      `SPLIT_READERS
      `undef SPLIT_READER
      default: return '0;
    endcase
  endfunction

  function automatic bit reader_clock(input int index);
    case (index)
      `define SPLIT_READER(INDEX, CLOCK, UNIT, NAME) \
        INDEX: return CLOCK;
      `SPLIT_READERS
      `undef SPLIT_READER
      default: return 1'b0;
    endcase
  endfunction

  // give one reader in dut the twin's value
  task automatic take_old(input int index);
    case (index)
      `define SPLIT_READER(INDEX, CLOCK, UNIT, NAME) \
        INDEX: dut.u_core.UNIT.NAME = twin.u_core.UNIT.NAME;
      `SPLIT_READERS
      `undef SPLIT_READER
      default: ;
    endcase
  endtask

  // compare every reader while both worlds must still agree
  function automatic int step_differences(output string text);
    int count;
    string one;
    count = 0;
    text = "";
    for (int index = 0; index < READERS; index++) begin
      if (reader_differs(index, 1'b0, one) || reader_differs(index, 1'b1, one)) begin
        count++;
        if (text == "") text = one;
      end
    end
    return count;
  endfunction

  // Injection. Before the trial both worlds must agree. At each edge inside
  // the trial's window the readers of that clock are compared, and the
  // split selected by +split gives the twin's value to some of them. Every
  // other flop keeps the value that it took after the reset, so even a
  // split that gives the old value to all the readers is one.
  int split_mask = 0;
  int differ_count = 0;
  int splits_injected = 0;
  bit trial_armed = 1'b0;
  bit trial_examined = 1'b0;

  function automatic bit window_open();
    return skew && (core_rst_n !== core_rst_n_late || port_rst_n !== port_rst_n_late ||
                    spi_rst_n !== spi_rst_n_late);
  endfunction

  task automatic examine(input bit port_clock);
    int differing [$];
    logic [63:0] previous [READERS];
    string text;
    int old_count;
    for (int index = 0; index < READERS; index++) previous[index] = twin_value(index);
    #(WINDOW / 2.0);

    // readers that took a new value at this edge in the twin
    for (int index = 0; index < READERS; index++)
      if (reader_clock(index) == port_clock && twin_value(index) !== previous[index])
        $display("SPLIT acted %s", reader_name(index));

    for (int index = 0; index < READERS; index++)
      if (reader_differs(index, port_clock, text)) begin
        differing.push_back(index);
        $display("SPLIT %s edge at %0.3f ns: %s", port_clock ? "port_clk" : "core_clk", $realtime - WINDOW / 2.0,
                 text);
      end
    differ_count += differing.size();
    old_count = 0;
    foreach (differing[position])
      if (split_mask[position]) begin
        take_old(differing[position]);
        old_count++;
        $display("SPLIT %s takes the value from before the reset", reader_name(differing[position]));
      end
    if (old_count > 0) splits_injected++;
  endtask

  always @(posedge core_clk) begin
    if (trial_armed && window_open()) begin
      trial_examined = 1'b1;
      examine(1'b0);
    end
  end

  always @(posedge port_clk) begin
    if (trial_armed && window_open()) begin
      trial_examined = 1'b1;
      examine(1'b1);
    end
  end

  // check that the twin keeps step until the trial
  always @(negedge core_clk) begin
    string text;
    if (!skew && twin_running) begin
      if (step_differences(text) != 0) fail({"twin out of step before the trial: ", text});
      if (rx_clav !== twin_rx_clav || tx_data !== twin_tx_data || tx_enb_n !== twin_tx_enb_n ||
          tx_addr !== twin_tx_addr || tx_soc !== twin_tx_soc || spi_miso !== twin_spi_miso)
        fail("twin outputs differ before the trial");
    end
  end

  // Drop a reset pin one window ahead of an edge of the reader's clock.
  // edges counts the reader's edges to pass first. With +after the pin
  // falls one window after that edge instead, and nothing is injected.
  bit reset_after = 1'b0;

  task automatic reset_before_edge(input bit port_clock, input int edges, input string pin);
    real period;
    real next_edge;
    real fall;
    period = port_clock ? 2.0 * PORT_HALF : 2.0 * CORE_HALF;
    repeat (edges) begin
      if (port_clock) @(posedge port_clk);
      else @(posedge core_clk);
    end
    next_edge = (port_clock ? port_edge : core_edge) + period;
    while (next_edge - WINDOW <= $realtime) next_edge += period;
    fall = reset_after ? next_edge + WINDOW : next_edge - WINDOW;
    #(fall - $realtime);
    if (!reset_after) begin
      skew = 1'b1;
      trial_armed = 1'b1;
    end
    case (pin)
      "core_rst_n": core_rst_n = 1'b0;
      "port_rst_n": port_rst_n = 1'b0;
      default: spi_rst_n = 1'b0;
    endcase
    $display("INFO trial: %s falls %0.3f ns %s the %s edge at %0.3f ns", pin, WINDOW, reset_after ? "after" : "before",
             port_clock ? "port_clk" : "core_clk", next_edge);

    // stop the twin once the window has closed
    #(3.0 * WINDOW);
    trial_armed = 1'b0;
    twin_running = 1'b0;
    if (!reset_after && !trial_examined) fail("no edge was examined in the trial's window");
    $display("SPLIT differ %0d", differ_count);
  endtask

  // transmit port slave and monitor
  int tx_word = -1;
  cell_t tx_cell;
  real tx_start = 0.0;
  real core_released = 0.0;
  real port_asserted = -1.0e9;
  int cells_seen = 0;
  int token_cells_seen = 0;
  int tokens_seen = 0;

  // device's view of each connection
  bit known [2048];
  bit surplus_ok [2048];
  int waiting [2048];
  int announced [2048];
  int backlogged [2048];
  int tokens [2048];

  initial begin
    for (int c = 0; c < 2048; c++) begin
      known[c] = 1'b0;
      surplus_ok[c] = 1'b0;
      waiting[c] = 0;
      announced[c] = 0;
      backlogged[c] = 0;
      tokens[c] = 0;
    end
  end

  function automatic void record_token(input int connection);
    tokens_seen++;
    if (!known[connection]) begin
      fail($sformatf("token for connection %0d, which was never set up", connection));
      return;
    end
    tokens[connection]++;
    if (tokens[connection] == announced[connection] + backlogged[connection] + 1)
      fail($sformatf("connection %0d has more tokens than the %0d cells announced and %0d in backlogs",
                     connection, announced[connection], backlogged[connection]));
    waiting[connection]--;
    if (waiting[connection] < 0) begin
      if (!surplus_ok[connection]) fail($sformatf("token for connection %0d with no cell waiting", connection));
      waiting[connection] = 0;
    end
  endfunction

  function automatic void tx_cell_done(input cell_t words);
    cells_seen++;
    if (!crc_good(words)) fail($sformatf("tx cell with a bad CRC-10, header %h %h", words[0], words[1]));
    if (tx_start < core_released) return;
    if (token_cell(words)) begin
      token_cells_seen++;
      for (int word = 3; word < 26; word++) begin
        if (words[word] == 16'h0000) continue;
        if (!words[word][15] || words[word][14:11] != 4'd0) fail($sformatf("bad token word %h", words[word]));
        else record_token(int'(words[word][10:0]));
      end
    end else if (!frm_cell(words)) begin
      fail($sformatf("unknown tx cell, header %h %h", words[0], words[1]));
    end
  endfunction

  always @(negedge port_clk) begin
    if (!port_rst_n || $realtime - port_asserted < 2.0 * PORT_HALF) begin
      tx_word = -1;
    end else if (tx_enb_n === 1'b0) begin
      if (tx_word < 0) begin
        if (tx_soc !== 1'b1) fail("tx cell starts without tx_soc");
        tx_word = 0;
        tx_start = $realtime;
      end else if (tx_soc !== 1'b0) begin
        fail($sformatf("tx_soc high at word %0d", tx_word));
      end
      tx_cell[tx_word] = tx_data;
      tx_word++;
      if (tx_word == 27) begin
        tx_cell_done(tx_cell);
        tx_word = -1;
      end
    end else if (tx_word >= 0) begin
      fail($sformatf("tx cell cut after %0d words", tx_word));
      tx_word = -1;
    end
  end

  always @(negedge port_rst_n) port_asserted = $realtime;

  // receive port master
  localparam logic [4:0] RX_PHY = 5'd3;
  localparam logic [4:0] TX_PHY = 5'd6;

  cell_t rx_jobs [$];
  bit rx_busy = 1'b0;
  logic rx_answer = 1'b0;
  int rx_refused = 0;
  int rx_cells_sent = 0;
  event rx_last_word;

  task automatic rx_step(input logic [4:0] address, input logic enable_n, input logic start, input logic [15:0] data);
    @(negedge port_clk);
    rx_answer = rx_clav;
    rx_addr = address;
    rx_enb_n = enable_n;
    rx_soc = start;
    rx_data = data;
  endtask

  // poll until the chip answers 1, then send the cell
  task automatic rx_send(input cell_t words);
    forever begin
      rx_step(RX_PHY, 1'b1, 1'b0, 16'h0000);
      rx_step(RX_PHY, 1'b1, 1'b0, 16'h0000);
      if (rx_answer === 1'b1) break;
      rx_step(5'd31, 1'b1, 1'b0, 16'h0000);
      rx_refused++;
      if (rx_refused == 2000) fail("rx_clav answered 0 to 2000 polls in a row");
    end
    rx_refused = 0;
    for (int word = 0; word < 27; word++) rx_step(5'd31, 1'b0, word == 0, words[word]);
    @(posedge port_clk);
    -> rx_last_word;
    rx_step(5'd31, 1'b1, 1'b0, 16'h0000);
    rx_cells_sent++;
  endtask

  initial begin : rx_driver
    cell_t words;
    forever begin
      if (rx_jobs.size() > 0) begin
        rx_busy = 1'b1;
        words = rx_jobs.pop_front();
        rx_send(words);
      end else begin
        rx_busy = 1'b0;
        rx_step(5'd31, 1'b1, 1'b0, 16'h0000);
      end
    end
  end

  task automatic rx_wait_idle();
    real start;
    start = $realtime;
    while ((rx_busy || rx_jobs.size() > 0) && $realtime - start < 100000.0) @(negedge port_clk);
    if (rx_busy || rx_jobs.size() > 0) fail($sformatf("%0d receive cells still wait to be sent", rx_jobs.size() + 1));
  endtask

  // queue-count messages
  logic [31:0] qc_pending [$];

  function automatic void announce(input int connection, input int count);
    qc_pending.push_back(qc_message(1'b0, 11'(connection), 12'(count)));
    waiting[connection] += count;
    announced[connection] += count;
  endfunction

  function automatic void backlog(input int connection);
    qc_pending.push_back(qc_message(1'b1, 11'(connection), 12'(waiting[connection])));
    backlogged[connection] += waiting[connection];
    surplus_ok[connection] = 1'b1;
  endfunction

  function automatic void qc_send();
    logic [10:0][31:0] messages;
    while (qc_pending.size() > 0) begin
      messages = '0;
      for (int index = 0; index < 11 && qc_pending.size() > 0; index++) messages[index] = qc_pending.pop_front();
      rx_jobs.push_back(qc_cell(messages));
    end
  endfunction

  // SPI master
  event frame_end;

  task automatic spi_frame(input logic [7:0] command, input logic [15:0] address, input logic [31:0] data,
                           output logic [31:0] read_data);
    logic [63:0] frame;
    frame = {command, address, 8'h00, data};
    read_data = '0;
    spi_cs_n = 1'b0;
    #50.0;
    for (int index = 0; index < 64; index++) begin
      spi_mosi = frame[63 - index];
      #50.0;
      if (index >= 32) read_data[63 - index] = spi_miso;
      spi_sck = 1'b1;
      if (index == 63) -> frame_end;
      #50.0;
      spi_sck = 1'b0;
    end
    #50.0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #200.0;
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    spi_frame(8'h02, address, data, unused);
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    spi_frame(8'h03, address, 32'h0, data);
  endtask

  task automatic expect_reg(input logic [15:0] address, input logic [31:0] wanted);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== wanted) fail($sformatf("register 0x%04h reads 0x%08h, expected 0x%08h", address, data, wanted));
  endtask

  // connections and their template
  localparam int FIRST = 100;
  localparam int CELL_TOKENS = 23;
  localparam int LAST = 107;

  logic [15:0] rate;
  logic [31:0] control_value;
  logic [31:0] range_value;
  logic [31:0] rate_lo_value;
  logic [31:0] rate_hi_value;
  logic [31:0] param_value;

  task automatic wait_init();
    logic [31:0] status;
    int tries;
    tries = 0;
    do begin
      reg_read(REG_STATUS, status);
      tries++;
    end while (!status[0] && tries < 20);
    if (!status[0]) fail("INIT_DONE never set");
  endtask

  // set up the ports and fill the connections
  task automatic configure();
    rate = rate_code(583200.0);
    control_value = {11'd0, TX_PHY, 3'd0, RX_PHY, 5'd0, 3'b000};
    reg_write(REG_CONTROL, control_value);
    control_value[2:0] = 3'b111;
    reg_write(REG_CONTROL, control_value);
    range_value = {5'd0, 11'(LAST), 5'd0, 11'(FIRST)};
    rate_lo_value = {16'h0000, rate};
    rate_hi_value = {rate, rate};
    param_value = {10'd0, fill_param(3'd7, 4'd0, 4'd0, 3'd0, 8'd255)};
    reg_write(REG_FILL_RANGE, range_value);
    reg_write(REG_FILL_RATE_LO, rate_lo_value);
    reg_write(REG_FILL_RATE_HI, rate_hi_value);
    reg_write(REG_FILL_PARAM, param_value);
    reg_write(REG_FILL_COMMAND, 32'd1);
    for (int c = FIRST; c <= LAST; c++) known[c] = 1'b1;
  endtask

  task automatic announce_all(input int count);
    for (int c = FIRST; c <= LAST; c++) announce(c, count);
    qc_send();
  endtask

  // every connection must get its tokens within the limit
  task automatic wait_drained(input real limit, input string after);
    real start;
    bit done;
    start = $realtime;
    do begin
      #1000.0;
      done = 1'b1;
      for (int c = FIRST; c <= LAST; c++) if (waiting[c] > 0) done = 1'b0;
    end while (!done && $realtime - start < limit);
    for (int c = FIRST; c <= LAST; c++)
      if (waiting[c] > 0)
        fail($sformatf("connection %0d still waits for %0d tokens %0.0f us after %s", c, waiting[c],
                       ($realtime - start) / 1000.0, after));
  endtask

  // Once the releases have stopped, every token in tx_builder's buffer must
  // have gone out in a cell.
  task automatic check_token_buffer();
    int seen;
    real quiet;
    quiet = $realtime;
    seen = tokens_seen;
    while ($realtime - quiet < 100.0 * SLOT_NS && $realtime < 1.8e6) begin
      #1000.0;
      if (tokens_seen != seen) begin
        seen = tokens_seen;
        quiet = $realtime;
      end
    end
    if (dut.u_core.u_tx_builder.token_fill != 0 || dut.u_core.u_tx_builder.token_queued != 0 ||
        dut.u_core.u_tx_builder.writer != 0)
      fail($sformatf("tx_builder holds %0d tokens and counts %0d for a cell, writer %0d, 100 slots after the last token",
                     dut.u_core.u_tx_builder.token_fill, dut.u_core.u_tx_builder.token_queued,
                     dut.u_core.u_tx_builder.writer));
  endtask

  // wait for the first token cell
  task automatic wait_tokens(input string what);
    int seen;
    real start;
    seen = token_cells_seen;
    start = $realtime;
    while (token_cells_seen == seen && $realtime - start < 50000.0) #100.0;
    if (token_cells_seen == seen) fail({"no token cell ", what});
  endtask

  // start-up of both worlds, reset pins in step
  task automatic power_up();
    core_rst_n = 1'b0;
    port_rst_n = 1'b0;
    spi_rst_n = 1'b0;
    #250.0;
    spi_rst_n = 1'b1;
    port_rst_n = 1'b1;
    core_rst_n = 1'b1;
    core_released = $realtime;
    #150.0;
    wait_init();
  endtask

  // Port reset while rx_dispatch takes a cell. A queue-count cell is sent
  // alone, and the reset falls ahead of a core edge counted from its last
  // word on the pins.
  task automatic trial_rx(input int offset);
    rx_wait_idle();
    #2000.0;
    announce(FIRST, 1);
    fork
      begin
        @(rx_last_word);
        reset_before_edge(1'b0, offset, "port_rst_n");
      end
    join_none
    qc_send();
    wait (!port_rst_n);
    #200.0;
    port_rst_n = 1'b1;
  endtask

  // Core reset while utopia_tx takes the Clav answer. The reset falls ahead
  // of a port edge counted from the first poll of a cell on the pins.
  task automatic trial_tx(input int offset);
    logic [4:0] previous;
    previous = tx_addr;
    forever begin
      @(posedge port_clk);
      #0.01;
      if (tx_addr == TX_PHY && tx_enb_n && previous == 5'd31) break;
      previous = tx_addr;
    end
    reset_before_edge(1'b1, offset, "core_rst_n");
    #200.0;
    core_rst_n = 1'b1;
    core_released = $realtime;
    for (int c = 0; c < 2048; c++) begin
      known[c] = 1'b0;
      surplus_ok[c] = 1'b0;
      waiting[c] = 0;
      announced[c] = 0;
      backlogged[c] = 0;
      tokens[c] = 0;
    end
  endtask

  // Port reset while tx_builder starts a token cell. The reset falls ahead
  // of a core edge counted from the edge at which a whole cell of tokens
  // waits.
  task automatic trial_builder(input int offset);
    int previous;
    previous = int'(dut.u_core.u_tx_builder.token_queued);
    forever begin
      @(posedge core_clk);
      #0.01;
      if (int'(dut.u_core.u_tx_builder.token_queued) >= CELL_TOKENS && previous < CELL_TOKENS) break;
      previous = int'(dut.u_core.u_tx_builder.token_queued);
    end
    reset_before_edge(1'b0, offset, "port_rst_n");
    #200.0;
    port_rst_n = 1'b1;
  endtask

  // SPI reset while a write of FILL_RANGE crosses into the core. The reset
  // falls ahead of a core edge counted from the frame's last rising edge of
  // spi_sck, and rises after spi_cs_n.
  logic [31:0] range_written;

  task automatic trial_spi(input int offset);
    range_written = {5'd0, 11'h2AA, 5'd0, 11'h155};
    fork
      begin
        @(frame_end);
        reset_before_edge(1'b0, offset, "spi_rst_n");
      end
    join_none
    reg_write(REG_FILL_RANGE, range_written);
    wait (!spi_rst_n);
    wait (spi_cs_n);
    #200.0;
    spi_rst_n = 1'b1;
    #150.0;
  endtask

  // registers after the SPI reset: the write is taken whole or not at all
  task automatic check_registers();
    logic [31:0] data;
    reg_read(REG_FILL_RANGE, data);
    if (data === range_written) $display("INFO FILL_RANGE took the write cut by the SPI reset");
    else if (data === range_value) $display("INFO FILL_RANGE kept its value through the SPI reset");
    else fail($sformatf("FILL_RANGE reads 0x%08h, neither its old value 0x%08h nor the written 0x%08h", data,
                        range_value, range_written));
    expect_reg(REG_CONTROL, control_value);
    expect_reg(REG_FILL_RATE_LO, rate_lo_value);
    expect_reg(REG_FILL_RATE_HI, rate_hi_value);
    expect_reg(REG_FILL_PARAM, param_value);
    expect_reg(REG_TABLE_INDEX, 32'h0);
    expect_reg(REG_TABLE_DATA_LO, 32'h0);
    expect_reg(REG_TABLE_DATA_HI, 32'h0);
    reg_write(REG_FILL_RANGE, range_value);
    expect_reg(REG_FILL_RANGE, range_value);
  endtask

  // watchdog
  initial begin
    #2.0e6;
    $display("ERROR watchdog expired at %0.0f ns", $realtime);
    $display("TEST FAIL");
    $finish;
  end

  initial begin
    string place;
    int offset;
    place = "rx";
    offset = 0;
    void'($value$plusargs("place=%s", place));
    void'($value$plusargs("offset=%d", offset));
    void'($value$plusargs("split=%d", split_mask));
    reset_after = $test$plusargs("after");
    if (reset_after) $display("INFO place %s, offset %0d, reset after the edge", place, offset);
    else $display("INFO place %s, offset %0d, split %0d", place, offset, split_mask);

    power_up();
    configure();
    announce_all(40);
    wait_tokens("before the trial");

    // the trial
    case (place)
      "rx": trial_rx(offset);
      "tx": trial_tx(offset);
      "builder": trial_builder(offset);
      "spi": trial_spi(offset);
      default: fail($sformatf("unknown place %s", place));
    endcase

    // traffic after the reset
    case (place)
      "rx", "builder": begin
        #100.0;
        for (int c = FIRST; c <= LAST; c++) backlog(c);
        qc_send();
      end
      "tx": begin
        #150.0;
        wait_init();
        configure();
      end
      "spi": check_registers();
      default: ;
    endcase
    announce_all(23);
    rx_wait_idle();
    wait_tokens("after the reset");
    wait_drained(200000.0, "the last cells were announced");
    check_token_buffer();

    $display("INFO %0d tx cells, %0d tokens, %0d rx cells sent", cells_seen, tokens_seen, rx_cells_sent);
    $display("SPLIT injected %0d", splits_injected);
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("INFO %0d errors", errors);
      $display("TEST FAIL");
    end
    $finish;
  end

endmodule
