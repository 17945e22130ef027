// ABR chip testbench
`timescale 1ns/1ps

module abr_tb;

  import abr_model::*;

  // clocks
  real core_period = 8.573;
  real slot_ns = 171.46;
  logic core_clk = 1'b0;
  logic port_clk = 1'b0;
  logic spi_sck = 1'b0;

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
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic bist_mode = 1'b0;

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
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .bist_mode(bist_mode)
  );

  // other PHY and pull on the shared Clav line
  localparam logic [4:0] OTHER_PHY = 5'd12;
  logic other_drive = 1'b0;
  logic other_value = 1'b0;
  logic pull_level = 1'b0;
  assign rx_clav = other_drive ? other_value : 1'bz;
  assign (weak0, weak1) rx_clav = pull_level;

  always @(posedge port_clk) begin
    other_drive <= rx_addr == OTHER_PHY;
    other_value <= 1'($urandom);
    pull_level <= 1'($urandom);
  end

  // generate clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 8.573;
    slot_ns = 20.0 * core_period;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #3.1;
    forever #10.0 port_clk = ~port_clk;
  end

  // error reporting
  int errors = 0;
  string test_name = "workload";
  bit stop_at_error = 1'b0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 40) $display("ERROR at %0.1f ns: %s", $realtime, message);
    if (stop_at_error) begin
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void expect_equal(input string what, input longint seen, input longint wanted);
    if (seen != wanted) fail($sformatf("%s is 0x%0h, expected 0x%0h", what, seen, wanted));
  endfunction

  // expected state of the chip
  logic [4:0] rx_phy = 5'd0;
  logic [4:0] tx_phy = 5'd0;
  logic [4:0] tx_phy_old = 5'd0;
  real tx_phy_changed = 0.0;
  real rx_phy_changed = 0.0;
  bit rx_enabled = 1'b1;
  bit armed = 1'b0;
  real core_released = -1.0e9;
  real core_asserted = -1.0e9;
  real port_asserted = -1.0e9;
  real port_released = -1.0e9;
  bit bist_phase = 1'b0;
  bit init_watch = 1'b0;
  real init_first_clav = 0.0;

  // per-connection configuration and observations
  logic [15:0] conf_pcr [2048];
  logic [15:0] conf_mcr [2048];
  bit conf_known [2048];
  bit conf_out_of_rate [2048];
  bit conf_below_tcr [2048];
  bit conf_gap_stats [2048];
  real conf_min_gap [2048];
  int release_count [2048];
  int token_count [2048];
  int frm_count [2048];
  int oor_count [2048];
  int dev_queue [2048];
  int surplus_allowed [2048];
  real last_event [2048];
  real first_event [2048];
  real second_event [2048];
  logic [15:0] last_ccr [2048];
  int snapshot [2048];

  int releases_seen = 0;
  int tokens_seen = 0;
  int frms_seen = 0;
  int token_cells_seen = 0;
  int cells_seen = 0;
  int low_rate_releases = 0;
  bit garbage_ok = 1'b0;
  bit checking_queue = 1'b1;
  real gap_sum = 0.0;
  int gap_number = 0;
  real gap_least = 1.0e12;
  real gap_most = 0.0;
  bit count_low_rate = 1'b0;
  bit low_rate_conn [2048];

  // anchors for rate measurement
  int anchor_events = 0;
  real anchor_time = 0.0;
  int anchor_releases = 0;
  bit anchor_copy = 1'b0;

  initial begin
    for (int c = 0; c < 2048; c++) begin
      conf_pcr[c] = '0;
      conf_mcr[c] = '0;
      conf_known[c] = 1'b0;
      conf_out_of_rate[c] = 1'b0;
      conf_below_tcr[c] = 1'b0;
      conf_gap_stats[c] = 1'b0;
      conf_min_gap[c] = 0.0;
      release_count[c] = 0;
      token_count[c] = 0;
      frm_count[c] = 0;
      oor_count[c] = 0;
      dev_queue[c] = 0;
      surplus_allowed[c] = 0;
      last_event[c] = -1.0;
      first_event[c] = -1.0;
      second_event[c] = -1.0;
      last_ccr[c] = '0;
      snapshot[c] = 0;
      low_rate_conn[c] = 1'b0;
    end
  end

  // record one release seen on tx
  function automatic void record_release(input int connection, input int kind, input real event_time);
    real gap;
    releases_seen++;
    release_count[connection]++;
    if (!conf_known[connection] && !garbage_ok)
      fail($sformatf("release of connection %0d, which was never set up", connection));
    if (count_low_rate && low_rate_conn[connection]) low_rate_releases++;
    if (conf_below_tcr[connection] && kind == 0 && !garbage_ok)
      fail($sformatf("token of connection %0d, whose ACR is below the TCR of 10 cells/s", connection));
    if (conf_below_tcr[connection] && kind == 1 && !garbage_ok)
      fail($sformatf("in-rate forward RM cell of connection %0d, whose ACR is below the TCR of 10 cells/s", connection));
    if (kind == 0) begin
      tokens_seen++;
      token_count[connection]++;
      dev_queue[connection]--;
      if (dev_queue[connection] < 0) begin
        if (surplus_allowed[connection] > 0) begin
          surplus_allowed[connection]--;
          dev_queue[connection] = 0;
        end else if (checking_queue && !garbage_ok) begin
          fail($sformatf("token for connection %0d with no cell queued", connection));
          dev_queue[connection] = 0;
        end
      end
    end else if (kind == 1) begin
      frms_seen++;
      frm_count[connection]++;
    end else begin
      frms_seen++;
      oor_count[connection]++;
      if (!conf_out_of_rate[connection] && !garbage_ok)
        fail($sformatf("out-of-rate forward RM cell of connection %0d", connection));
    end
    if (last_event[connection] >= 0.0 && !garbage_ok) begin
      gap = (event_time - last_event[connection]) / slot_ns;
      if (conf_min_gap[connection] > 0.0 && gap < conf_min_gap[connection])
        fail($sformatf("connection %0d released %0.1f slots after its last release, interval allows %0.1f",
                       connection, gap, conf_min_gap[connection]));
      if (conf_gap_stats[connection]) begin
        gap_sum += gap;
        gap_number++;
        if (gap < gap_least) gap_least = gap;
        if (gap > gap_most) gap_most = gap;
      end
    end
    if (first_event[connection] < 0.0) first_event[connection] = event_time;
    else if (second_event[connection] < 0.0) second_event[connection] = event_time;
    last_event[connection] = event_time;
  endfunction

  // check one whole cell from tx
  function automatic void tx_cell_done(input cell_t words, input real start_time, input int idle_before);
    int tokens;
    int connection;
    real event_time;
    cells_seen++;
    if (!crc_good(words)) fail($sformatf("tx cell with a bad CRC-10, header %h %h", words[0], words[1]));
    if (words[2] != 16'h0000) fail("tx cell word 2 is not zero");

    // skip cells that left before the last core reset ended
    if (start_time < core_released) return;
    if (token_cell(words)) begin
      tokens = 0;
      for (int word = 0; word < 23; word++)
        if (words[3 + word] != 16'h0000) tokens++;
      if (tokens == 0) fail("token cell without tokens");
      token_cells_seen++;
      for (int word = 0; word < 23; word++) begin
        if (words[3 + word] == 16'h0000) continue;
        if (!words[3 + word][15] || words[3 + word][14:11] != 4'd0) begin
          fail($sformatf("bad token word %h", words[3 + word]));
          continue;
        end
        connection = int'(words[3 + word][10:0]);
        if (tokens == 23) event_time = start_time - real'(22 - word) * slot_ns;
        else event_time = start_time - 32.0 * slot_ns;
        record_release(connection, 0, event_time);
      end
      if (tokens == 23 && idle_before >= 4) begin
        anchor_time = start_time;
        anchor_releases = releases_seen;
        if (anchor_copy) begin
          for (int c = 0; c < 2048; c++) snapshot[c] = release_count[c];
          anchor_copy = 1'b0;
        end
        anchor_events++;
      end
    end else if (frm_cell(words)) begin
      connection = int'(cell_vci(words));
      if (conf_known[connection] && !garbage_ok && !frm_payload_good(words, conf_pcr[connection], conf_mcr[connection]))
        fail($sformatf("forward RM cell of connection %0d has payload %h %h %h %h %h", connection,
                       words[3], words[4], words[5], words[6], words[7]));
      last_ccr[connection] = words[5];
      record_release(connection, words[1][0] ? 2 : 1, start_time);
    end else begin
      fail($sformatf("unknown tx cell, header %h %h", words[0], words[1]));
    end
  endfunction

  // transmit port slave and monitor
  int tx_word = -1;
  cell_t tx_cell;
  real tx_start = 0.0;
  int tx_idle = 0;
  logic tx_prev_enb = 1'b1;
  logic [4:0] tx_prev_addr = 5'd31;
  logic tx_prev_clav = 1'b1;
  logic tx_prev2_clav = 1'b1;
  logic tx_avail = 1'b1;
  int tx_cut_cells = 0;
  bit tx_quiet = 1'b0;

  always @(negedge port_clk) tx_clav <= tx_avail;

  function automatic bit tx_address_ok(input logic [4:0] address);
    if (address == 5'd31 || address == tx_phy) return 1'b1;
    return address == tx_phy_old && $realtime - tx_phy_changed < 20000.0;
  endfunction

  always @(negedge port_clk) begin
    if (armed && !port_rst_n) begin
      if (tx_word >= 0) tx_cut_cells++;
      tx_word = -1;

      // Skip the edge on which the reset pin fell. The pin is lowered in the
      // same time step, so the asynchronous reset may not have reached the
      // outputs yet. check_tx_idle judges them 2 ns after every assertion.
      if ($realtime > port_asserted) begin
        if (tx_enb_n !== 1'b1) fail("tx_enb_n is not high during the port reset");
        if (tx_soc !== 1'b0) fail("tx_soc is not low during the port reset");
        if (tx_data !== 16'h0000) fail($sformatf("tx_data is 0x%04h during the port reset", tx_data));
        if (tx_addr !== 5'd31) fail($sformatf("tx_addr is %0d during the port reset", tx_addr));
      end
    end else if (armed) begin
      if (tx_enb_n == 1'b0) begin
        if (tx_word < 0) begin
          if (tx_quiet) fail("tx cell started while the transmit port must be idle");
          if (tx_soc !== 1'b1) fail("tx cell starts without tx_soc");
          if (!tx_prev_enb) fail("tx_enb_n fell without a selection cycle");
          if (!tx_address_ok(tx_prev_addr) || tx_prev_addr == 5'd31)
            fail($sformatf("tx cell selected with address %0d", tx_prev_addr));
          if (!tx_clav && !tx_prev_clav && !tx_prev2_clav) fail("tx cell started while tx_clav was 0");
          tx_word = 0;
          tx_start = $realtime;
        end else if (tx_soc !== 1'b0) begin
          fail($sformatf("tx_soc high at word %0d", tx_word));
        end
        tx_cell[tx_word] = tx_data;
        tx_word++;
        if (tx_word == 27) begin
          tx_cell_done(tx_cell, tx_start, tx_idle);
          tx_word = -1;
          tx_idle = 0;
        end
      end else begin
        if (tx_word >= 0) begin
          fail($sformatf("tx cell paused or cut after %0d words", tx_word));
          tx_word = -1;
        end
        if (tx_soc !== 1'b0) fail("tx_soc high outside a cell");
        if (!tx_address_ok(tx_addr) && core_rst_n && $realtime - core_released > 20000.0 &&
            $realtime - port_released > 100.0)
          fail($sformatf("tx_addr is %0d between cells", tx_addr));
        tx_idle++;
      end
    end
    tx_prev_enb = tx_enb_n;
    tx_prev_addr = tx_addr;
    tx_prev2_clav = tx_prev_clav;
    tx_prev_clav = tx_clav;
  end

  // receive port master
  typedef struct packed {
    cell_t words;
    logic [4:0] cut_after;
    logic ignore_clav;
    logic pauses;
  } rx_job_t;

  rx_job_t rx_jobs[$];
  bit rx_busy = 1'b0;
  int rx_cells_sent = 0;
  bit brm_stream = 1'b0;
  int stream_first = 0;
  int stream_last = 0;
  int stream_next = 0;
  logic [15:0] stream_er [2048];
  logic [4:0] rx_last_addr = 5'd31;
  logic rx_answer = 1'b0;
  int rx_word_sent = -1;

  always @(negedge core_rst_n) core_asserted = $realtime;

  function automatic string clav_must_be_zero();
    if (!core_rst_n) return $sformatf("%0.0f ns into the core reset", $realtime - core_asserted);
    if (bist_phase) return "in BIST";
    if (!rx_enabled && $realtime - rx_phy_changed > 2000.0) return "with RX_EN 0";
    if ($realtime - core_released < 512.0 * core_period) return "before INIT_DONE";
    return "";
  endfunction

  // check the Clav line after the poll of the last cycle
  function automatic void clav_check(input logic answer);
    if (!armed || !port_rst_n || $realtime - port_released < 200.0) return;
    if (rx_last_addr == OTHER_PHY && rx_last_addr != rx_phy) begin
      if (answer !== other_value) fail("rx_clav driven by the chip while another PHY answers");
    end else if (rx_last_addr == rx_phy && $realtime - rx_phy_changed > 2000.0) begin
      if (answer && clav_must_be_zero() != "")
        fail({"rx_clav answers 1 ", clav_must_be_zero(), answer === pull_level ? ", as the pull (not driven?)" : ""});
      if (answer && init_watch) begin
        init_watch = 1'b0;
        init_first_clav = $realtime;
      end
    end else if (rx_last_addr != rx_phy && $realtime - rx_phy_changed > 2000.0) begin
      if (answer !== pull_level) fail("rx_clav driven outside the cycle after a poll of the chip");
    end
  endfunction

  task automatic rx_step(input logic [4:0] address, input logic enable_n, input logic start,
                         input logic [15:0] data);
    @(negedge port_clk);
    rx_answer = rx_clav;
    clav_check(rx_answer);
    rx_addr = address;
    rx_enb_n = enable_n;
    rx_soc = start;
    rx_data = data;
    rx_last_addr = address;
  endtask

  task automatic rx_send(input rx_job_t job);
    logic [4:0] during;
    int length;
    rx_step(rx_phy, 1'b1, 1'b0, 16'h0000);
    rx_step(rx_phy, 1'b1, 1'b0, 16'h0000);
    if (!rx_answer && !job.ignore_clav) begin
      rx_step(5'd31, 1'b1, 1'b0, 16'h0000);
      rx_jobs.push_front(job);
      return;
    end
    length = job.cut_after == 5'd0 ? 27 : int'(job.cut_after);
    for (int word = 0; word < length; word++) begin
      if (job.pauses && word > 0 && ($urandom % 4) == 0) begin
        rx_step(rx_phy, 1'b1, 1'b0, 16'($urandom));
        if (($urandom % 2) == 0) rx_step(rx_phy, 1'b1, 1'b0, 16'($urandom));
      end
      during = (word % 3 == 0) ? OTHER_PHY : 5'd31;
      rx_word_sent = word;
      rx_step(during, 1'b0, word == 0, job.words[word]);
    end
    rx_step(5'd31, 1'b1, 1'b0, 16'h0000);
    rx_word_sent = -1;
    rx_cells_sent++;
  endtask

  initial begin : rx_driver
    rx_job_t job;
    logic [4:0] idle_pattern [3];
    int idle_index;
    idle_index = 0;
    forever begin
      if (rx_jobs.size() > 0) begin
        rx_busy = 1'b1;
        job = rx_jobs.pop_front();
        rx_send(job);
        rx_busy = rx_jobs.size() > 0;
      end else if (brm_stream) begin
        rx_busy = 1'b1;
        job.words = brm_cell(11'(stream_next), 1'b0, 1'b0, 1'b1, stream_er[stream_next]);
        job.cut_after = 5'd0;
        job.ignore_clav = 1'b0;
        job.pauses = 1'b0;
        stream_next = stream_next >= stream_last ? stream_first : stream_next + 1;
        rx_send(job);
        rx_busy = rx_jobs.size() > 0;
      end else begin
        idle_pattern[0] = rx_phy;
        idle_pattern[1] = OTHER_PHY;
        idle_pattern[2] = 5'd31;
        rx_step(idle_pattern[idle_index], 1'b1, 1'b0, 16'h0000);
        idle_index = idle_index == 2 ? 0 : idle_index + 1;
      end
    end
  end

  function automatic void rx_queue(input cell_t words, input int cut_after = 0, input bit ignore_clav = 0,
                                   input bit pauses = 0);
    rx_job_t job;
    job.words = words;
    job.cut_after = 5'(cut_after);
    job.ignore_clav = ignore_clav;
    job.pauses = pauses;
    rx_jobs.push_back(job);
    rx_busy = 1'b1;
  endfunction

  task automatic rx_wait_idle();
    while (rx_busy || rx_jobs.size() > 0) @(negedge port_clk);
  endtask

  // queue-count messages
  logic [31:0] qc_pending[$];

  function automatic void announce(input int connection, input int count);
    qc_pending.push_back(qc_message(1'b0, 11'(connection), 12'(count)));
    dev_queue[connection] += count;
  endfunction

  function automatic void send_backlog(input int connection);
    qc_pending.push_back(qc_message(1'b1, 11'(connection), 12'(dev_queue[connection])));
  endfunction

  function automatic cell_t qc_pack();
    logic [10:0][31:0] messages;
    messages = '0;
    for (int index = 0; index < 11 && qc_pending.size() > 0; index++)
      messages[index] = qc_pending.pop_front();
    return qc_cell(messages);
  endfunction

  function automatic void qc_send();
    while (qc_pending.size() > 0) rx_queue(qc_pack());
  endfunction

  // SPI master
  real spi_read_time = 0.0;
  real spi_write_time = 0.0;

  task automatic spi_frame(input logic [7:0] command, input logic [15:0] address, input logic [31:0] data,
                           output logic [31:0] read_data, input int clocks = 64);
    logic [63:0] frame;
    frame = {command, address, 8'h00, data};
    read_data = '0;
    spi_cs_n = 1'b0;
    #50.0;
    for (int index = 0; index < clocks; index++) begin
      spi_mosi = frame[63 - index];
      #50.0;
      if (index >= 32) read_data[63 - index] = spi_miso;
      if (index == 23) spi_read_time = $realtime;
      if (index == 63) spi_write_time = $realtime;
      spi_sck = 1'b1;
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

  task automatic expect_reg(input logic [15:0] address, input logic [31:0] wanted,
                            input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) != (wanted & mask))
      fail($sformatf("register 0x%04h reads 0x%08h, expected 0x%08h under mask 0x%08h", address, data, wanted, mask));
  endtask

  // CONTROL with the PHY addresses loaded while the enables are low
  task automatic set_control(input bit sched, input bit rx_on, input bit tx_on,
                             input logic [4:0] rx_address = 5'd3, input logic [4:0] tx_address = 5'd6);
    if (rx_address != rx_phy || tx_address != tx_phy) begin
      reg_write(REG_CONTROL, {11'd0, tx_address, 3'd0, rx_address, 5'd0, 3'b000});
      rx_enabled = 1'b0;
      tx_phy_old = tx_phy;
      tx_phy_changed = $realtime;
      rx_phy_changed = $realtime;
      rx_phy = rx_address;
      tx_phy = tx_address;
    end
    if (rx_on) rx_enabled = 1'b1;
    reg_write(REG_CONTROL, {11'd0, tx_address, 3'd0, rx_address, 5'd0, tx_on, rx_on, sched});
    if (rx_on != rx_enabled) rx_phy_changed = $realtime;
    rx_enabled = rx_on;
  endtask

  // table access
  task automatic table_read(input logic [1:0] table_number, input int index, output logic [63:0] word);
    logic [31:0] low;
    logic [31:0] high;
    reg_write(REG_TABLE_INDEX, {14'd0, table_number, 5'd0, 11'(index)});
    reg_write(REG_TABLE_COMMAND, 32'd1);
    reg_read(REG_TABLE_DATA_HI, high);
    reg_read(REG_TABLE_DATA_LO, low);
    word = {high, low};
  endtask

  task automatic table_read_low(input logic [1:0] table_number, input int index, output logic [31:0] low);
    reg_write(REG_TABLE_INDEX, {14'd0, table_number, 5'd0, 11'(index)});
    reg_write(REG_TABLE_COMMAND, 32'd1);
    reg_read(REG_TABLE_DATA_LO, low);
  endtask

  task automatic table_write(input logic [1:0] table_number, input int index, input logic [63:0] word);
    reg_write(REG_TABLE_INDEX, {14'd0, table_number, 5'd0, 11'(index)});
    reg_write(REG_TABLE_DATA_LO, word[31:0]);
    reg_write(REG_TABLE_DATA_HI, word[63:32]);
    reg_write(REG_TABLE_COMMAND, 32'd2);
  endtask

  // fill a range from a template and note it
  task automatic configure(input int first, input int last, input logic [15:0] acr, input logic [15:0] pcr,
                           input logic [15:0] mcr, input logic [15:0] er, input logic [21:0] param,
                           input real min_gap = 0.0);
    reg_write(REG_FILL_RANGE, {5'd0, 11'(last), 5'd0, 11'(first)});
    reg_write(REG_FILL_RATE_LO, {mcr, er});
    reg_write(REG_FILL_RATE_HI, {acr, pcr});
    reg_write(REG_FILL_PARAM, {10'd0, param});
    reg_write(REG_FILL_COMMAND, 32'd1);
    for (int c = first; c <= last; c++) begin
      conf_known[c] = 1'b1;
      conf_pcr[c] = pcr;
      conf_mcr[c] = mcr;
      conf_min_gap[c] = min_gap;
      stream_er[c] = acr;
    end
    #(real'(last - first + 1) * 4.0 * core_period + 500.0);
  endtask

  task automatic wait_slots(input real slots);
    #(slots * slot_ns);
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // wait until the tokens in flight have come out
  task automatic flush_tokens();
    wait_slots(60.0);
    #2000.0;
  endtask

  // resets
  task automatic pulse_reset(input bit core, input bit port, input bit spi, input real length = 200.0);
    if (core) core_rst_n = 1'b0;
    if (port) begin
      port_asserted = $realtime;
      port_rst_n = 1'b0;
    end
    if (spi) spi_rst_n = 1'b0;
    fork
      #(length);
      if (port) check_tx_idle($sformatf("the port reset at %0.1f ns", port_asserted));
    join
    if (spi) spi_rst_n = 1'b1;
    if (core) after_core_reset();
    if (port) begin
      port_rst_n = 1'b1;
      port_released = $realtime;
    end
    if (core) core_rst_n = 1'b1;
  endtask

  // expected state after a core reset
  function automatic void after_core_reset();
    core_released = $realtime;
    init_watch = 1'b1;
    tx_phy_old = tx_phy;
    tx_phy_changed = $realtime;
    rx_phy_changed = $realtime;
    rx_phy = 5'd0;
    tx_phy = 5'd0;
    rx_enabled = 1'b1;
    for (int c = 0; c < 2048; c++) begin
      conf_known[c] = 1'b0;
      dev_queue[c] = 0;
      last_event[c] = -1.0;
    end
  endfunction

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

  task automatic wait_fill();
    logic [31:0] status;
    int tries;
    tries = 0;
    do begin
      reg_read(REG_STATUS, status);
      tries++;
    end while (status[5] && tries < 20);
    if (status[5]) fail("FILL_BUSY never cleared");
  endtask

  task automatic check_init_time();
    real cycles;
    #(700.0 * core_period + 200.0);
    if (init_watch) begin
      fail("rx_clav never answered 1 after the core reset");
      init_watch = 1'b0;
      return;
    end
    cycles = (init_first_clav - core_released) / core_period;
    $display("INFO receive port ready %0.0f core cycles after the core reset", cycles);
    if (cycles < 512.0 || cycles > 600.0 + 200.0 / core_period)
      fail($sformatf("rx_clav first answered 1 after %0.0f core cycles, INIT_DONE must come at 512 to 600", cycles));
  endtask

  // transmit outputs shortly after a port reset is asserted
  task automatic check_tx_idle(input string when);
    #2.0;
    if (tx_enb_n !== 1'b1) fail({"tx_enb_n is not high 2 ns after ", when});
    if (tx_soc !== 1'b0) fail({"tx_soc is not low 2 ns after ", when});
    if (tx_data !== 16'h0000) fail($sformatf("tx_data is 0x%04h 2 ns after %s", tx_data, when));
    if (tx_addr !== 5'd31) fail($sformatf("tx_addr is %0d 2 ns after %s", tx_addr, when));
  endtask

  task automatic power_up();
    spi_cs_n = 1'b1;
    core_rst_n = 1'b0;
    port_asserted = $realtime;
    port_rst_n = 1'b0;
    spi_rst_n = 1'b0;
    armed = 1'b1;
    check_tx_idle("the first reset");
    if (spi_miso !== 1'b0) fail("spi_miso is not low in the first reset");
    #248.0;
    spi_rst_n = 1'b1;
    #20.0;
    after_core_reset();
    port_rst_n = 1'b1;
    port_released = $realtime;
    core_rst_n = 1'b1;
    #150.0;
    wait_init();
  endtask

  // rate arithmetic figures used by several runs
  localparam logic [15:0] LINE_RATE = 16'h6CC8;

  function automatic logic [63:0] rate_image(input logic [15:0] acr, input logic [15:0] pcr,
                                             input logic [15:0] mcr, input logic [15:0] er);
    return {acr, pcr, mcr, er};
  endfunction

  task automatic read_rate(input int connection, output logic [63:0] word);
    table_read(TABLE_RATE, connection, word);
  endtask

  // wait for a token cell fit to anchor a measurement
  task automatic next_anchor(output real when, output int count);
    int seen;
    seen = anchor_events;
    wait (anchor_events != seen);
    when = anchor_time;
    count = anchor_releases;
  endtask

  task automatic counter_pair(input logic [15:0] address, output longint value, output real when);
    logic [31:0] data;
    reg_read(address, data);
    value = longint'(data);
    when = spi_read_time;
  endtask

  // peak workload
  task automatic run_workload();
    logic [15:0] rate;
    real start_a;
    real start_b;
    int count_a;
    int count_b;
    longint slots_0, slots_1, releases_0, releases_1, visits_0, visits_1, lost_0, lost_1;
    real time_r0, time_r1, unused;
    real tx_rate, register_rate, slot_share;
    int window_releases, starved, least;
    logic [31:0] data;

    rate = rate_code(2900.0);
    $display("INFO workload: 2048 connections at ACR 0x%04h (%0.1f cells/s), Nrm 8", rate, rate_value(rate));
    set_control(1'b0, 1'b1, 1'b1);
    configure(0, 2047, rate, rate, 16'h0000, rate, fill_param(3'd2, 4'd4, 4'd4, 3'd0, 8'd255));
    set_control(1'b1, 1'b1, 1'b1);
    for (int c = 0; c < 2048; c++) announce(c, 64);
    qc_send();
    stream_first = 0;
    stream_last = 2047;
    stream_next = 0;
    brm_stream = 1'b1;
    $display("INFO workload: %0d queue-count cells queued, backward RM stream on", rx_jobs.size());

    // warm up
    wait_slots(2200.0);
    $display("INFO workload: warm-up done, %0d releases seen", releases_seen);

    // measure
    anchor_copy = 1'b1;
    next_anchor(start_a, count_a);
    counter_pair(REG_SLOTS, slots_0, unused);
    counter_pair(REG_RELEASES, releases_0, time_r0);
    counter_pair(REG_WALK_VISITS, visits_0, unused);
    counter_pair(REG_LOST_SLOTS, lost_0, unused);
    $display("FIGURE window_start_ns %0.0f", start_a);
    wait_slots(4096.0 - 4.0 * 6.7e3 / slot_ns);
    for (int c = 0; c < 2048; c++) snapshot[c] = release_count[c] - snapshot[c];
    counter_pair(REG_SLOTS, slots_1, unused);
    counter_pair(REG_RELEASES, releases_1, time_r1);
    counter_pair(REG_WALK_VISITS, visits_1, unused);
    counter_pair(REG_LOST_SLOTS, lost_1, unused);
    next_anchor(start_b, count_b);
    $display("FIGURE window_end_ns %0.0f", start_b);

    // per-connection share: counts between the two anchors
    window_releases = count_b - count_a;
    tx_rate = real'(window_releases) / ((start_b - start_a) / 1000.0);
    register_rate = real'(releases_1 - releases_0) / ((time_r1 - time_r0) / 1000.0);
    slot_share = real'(releases_1 - releases_0) / real'(slots_1 - slots_0);
    $display("INFO workload: %0d releases in %0.1f us on tx, %0d releases in %0d slots by the registers",
             window_releases, (start_b - start_a) / 1000.0, releases_1 - releases_0, slots_1 - slots_0);
    $display("FIGURE release_rate_mcps %0.4f", tx_rate);
    $display("FIGURE register_release_rate_mcps %0.4f", register_rate);
    $display("FIGURE releases_per_slot %0.4f", slot_share);
    $display("FIGURE visits_per_slot %0.3f", real'(visits_1 - visits_0) / real'(slots_1 - slots_0));
    reg_read(REG_DUE_HIGH_WATER, data);
    $display("FIGURE due_high_water %0d", data);
    reg_read(REG_CARRIED_HIGH_WATER, data);
    $display("FIGURE carried_high_water %0d", data);
    $display("FIGURE lost_slots_window %0d", lost_1 - lost_0);
    $display("FIGURE lost_slots %0d", lost_1);
    if (tx_rate < 5.83) fail($sformatf("release rate %0.4f per us is below 5.83", tx_rate));
    if (tx_rate > register_rate * 1.005 || tx_rate < register_rate * 0.995)
      fail($sformatf("release rate on tx %0.4f and by the registers %0.4f differ", tx_rate, register_rate));

    // starvation over the register window
    starved = 0;
    least = 1 << 30;
    for (int c = 0; c < 2048; c++) begin
      if (snapshot[c] < least) least = snapshot[c];
      if (real'(snapshot[c]) < 0.5 * real'(releases_1 - releases_0) / 2048.0) starved++;
    end
    $display("INFO workload: fewest releases of one connection in the window %0d, fair share %0.2f", least,
             real'(releases_1 - releases_0) / 2048.0);
    if (starved > 0) fail($sformatf("%0d connections got less than half their share", starved));

    // receive side
    brm_stream = 1'b0;
    rx_wait_idle();
    #3000.0;
    expect_reg(REG_RX_CRC_ERRORS, 32'd0);
    expect_reg(REG_RX_MALFORMED, 32'd0);
    expect_reg(REG_RX_DROPPED, 32'd0);
    reg_read(REG_RX_BRM_CELLS, data);
    $display("INFO workload: %0d backward RM cells taken, %0d cells sent", data, rx_cells_sent);
    if (int'(data) != rx_cells_sent - 187) fail("RX_BRM_CELLS does not match the cells sent");
  endtask

  // Slow the core clock so that the read of MONITOR comes the given number
  // of core cycles after the write that starts a conversion. At full speed
  // SPI cannot read within 300 core cycles of a write.
  task automatic conversion_time(input real cycles, input bit valid_wanted);
    real full_period;
    real started;
    real seen;
    logic [31:0] data;

    // 64th rising edge of the write to the 24th of the read
    full_period = core_period;
    core_period = (50.0 + 200.0 + 24.0 * 100.0 + 50.0) / cycles;
    wait_core(4);
    reg_write(REG_MONITOR, 32'd1);
    started = spi_write_time;
    reg_read(REG_MONITOR, data);
    seen = (spi_read_time - started) / core_period;
    $display("INFO registers: MONITOR reads 0x%08h %0.1f core cycles after the start, core clock %0.2f ns", data,
             seen, core_period);
    if (seen < cycles - 0.5 || seen > cycles + 0.5)
      fail($sformatf("MONITOR read %0.1f core cycles after the start, meant %0.1f", seen, cycles));
    if (data[31] != valid_wanted)
      fail($sformatf("MONITOR valid is %0d %0.1f core cycles after the start; the model converts in 64", data[31],
                     seen));

    // back to full speed
    core_period = full_period;
    wait_core(4);
    #(100.0 * core_period);
  endtask

  // registers, tables and fill
  task automatic run_registers();
    logic [31:0] data;
    logic [63:0] word;
    logic [63:0] pattern;
    logic [21:0] param;
    logic [15:0] address_list [8];

    // reset values
    $display("INFO registers: reset values");
    expect_reg(REG_CHIP_ID, ID_VALUE);
    expect_reg(REG_CONTROL, 32'h0000_0007);
    expect_reg(REG_STATUS, 32'h0000_0001, 32'h0000_007F);
    for (int address = 3; address <= 10; address++)
      if (address != 6) expect_reg(16'(address), 32'h0);
    for (int address = 16'h10; address <= 16'h21; address++)
      if (address != 16'h17 && address != 16'h1D) expect_reg(16'(address), 32'h0);
    expect_reg(REG_MONITOR, 32'h0);
    expect_reg(REG_BIST_RESULT, 32'h0);

    // read-write registers
    $display("INFO registers: access types");
    address_list[0] = REG_TABLE_INDEX;
    address_list[1] = REG_TABLE_DATA_LO;
    address_list[2] = REG_TABLE_DATA_HI;
    address_list[3] = REG_FILL_RANGE;
    address_list[4] = REG_FILL_RATE_LO;
    address_list[5] = REG_FILL_RATE_HI;
    address_list[6] = REG_FILL_PARAM;
    address_list[7] = REG_FILL_RATE_LO;
    for (int index = 0; index < 7; index++) begin
      logic [31:0] mask;
      mask = 32'hFFFF_FFFF;
      if (address_list[index] == REG_TABLE_INDEX) mask = 32'h0003_07FF;
      if (address_list[index] == REG_FILL_RANGE) mask = 32'h07FF_07FF;
      if (address_list[index] == REG_FILL_PARAM) mask = 32'h003F_FFFF;
      reg_write(address_list[index], index % 2 == 0 ? 32'hA5A5_5A5A : 32'h5A5A_A5A5);
      expect_reg(address_list[index], index % 2 == 0 ? 32'hA5A5_5A5A : 32'h5A5A_A5A5, mask);
      reg_write(address_list[index], 32'h0);
    end
    set_control(1'b0, 1'b1, 1'b1, 5'd21, 5'd10);
    expect_reg(REG_CONTROL, 32'h000A_1506);

    // read-only and unlisted addresses
    reg_write(REG_CHIP_ID, 32'h0);
    expect_reg(REG_CHIP_ID, ID_VALUE);
    reg_write(REG_BIST_RESULT, 32'hFFFF_FFFF);
    expect_reg(REG_BIST_RESULT, 32'h0);
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    expect_reg(REG_STATUS, 32'h1, 32'h7F);
    reg_write(16'h8001, 32'h0);
    reg_write(16'h0101, 32'h0);
    expect_reg(REG_CONTROL, 32'h000A_1506);
    expect_reg(16'h0017, 32'h0);
    expect_reg(16'h0032, 32'h0);
    expect_reg(16'h8001, 32'h0);
    expect_reg(16'hFFFF, 32'h0);

    // SPI frames that must do nothing
    $display("INFO registers: ignored frames");
    begin
      logic [31:0] unused;
      spi_frame(8'h05, REG_CONTROL, 32'h0, unused);
      spi_frame(8'h05, REG_CHIP_ID, 32'h0, data);
      expect_equal("read with an unknown command", data, 0);

      // Read a nonzero register just before each ignored frame, so that
      // read data left in the SPI shifter would show on spi_miso.
      expect_reg(REG_CHIP_ID, ID_VALUE);
      spi_frame(8'h05, REG_CHIP_ID, 32'h0, data);
      expect_equal("unknown command after a read", data, 0);
      expect_reg(REG_CONTROL, 32'h000A_1506);
      spi_frame(8'h83, REG_CONTROL, 32'h0, data);
      expect_equal("command 0x83 after a read", data, 0);
      spi_frame(8'h02, REG_CONTROL, 32'h0, unused, 40);
      spi_frame(8'h02, REG_CONTROL, 32'h0, unused, 63);
      spi_frame(8'h03, REG_CHIP_ID, 32'h0, unused, 30);
    end
    expect_reg(REG_CONTROL, 32'h000A_1506);

    // counters count and clear on write
    $display("INFO registers: counters");
    rx_queue(brm_cell(11'd7, 1'b0, 1'b0, 1'b1, 16'h0000));
    rx_queue(brm_cell(11'd8, 1'b0, 1'b0, 1'b1, 16'h0000));
    begin
      cell_t bad;
      bad = brm_cell(11'd9, 1'b0, 1'b0, 1'b1, 16'h0000);
      bad[12][3] = ~bad[12][3];
      rx_queue(bad);
    end
    rx_wait_idle();
    #3000.0;
    expect_reg(REG_RX_CELLS, 32'd3);
    expect_reg(REG_RX_BRM_CELLS, 32'd2);
    expect_reg(REG_RX_CRC_ERRORS, 32'd1);

    // write every other register, counters included
    $display("INFO registers: writes elsewhere keep the counts");
    reg_write(REG_CONTROL, 32'h000A_1506);
    for (int address = 3; address <= 10; address++)
      if (address != 6) reg_write(16'(address), 32'h0);
    reg_write(REG_RX_MALFORMED, 32'h0);
    for (int address = 16'h14; address <= 16'h21; address++) reg_write(16'(address), 32'h0);
    reg_write(REG_MONITOR, 32'h0);
    reg_write(REG_BIST_RESULT, 32'h0);
    expect_reg(REG_RX_CELLS, 32'd3);
    expect_reg(REG_RX_BRM_CELLS, 32'd2);
    expect_reg(REG_RX_CRC_ERRORS, 32'd1);
    reg_write(REG_RX_CELLS, 32'h1234);
    expect_reg(REG_RX_CELLS, 32'd0);
    expect_reg(REG_RX_BRM_CELLS, 32'd2);
    expect_reg(REG_RX_CRC_ERRORS, 32'd1);
    reg_write(REG_RX_BRM_CELLS, 32'h0);
    expect_reg(REG_RX_BRM_CELLS, 32'd0);
    expect_reg(REG_RX_CRC_ERRORS, 32'd1);
    reg_write(REG_RX_CRC_ERRORS, 32'h0);
    expect_reg(REG_RX_CRC_ERRORS, 32'd0);

    // tables with the scheduler stopped
    $display("INFO registers: table access");
    pattern = {32'h9ABC_DEF0, 32'h1357_2468};
    table_write(TABLE_RATE, 5, pattern);
    table_read(TABLE_RATE, 5, word);
    expect_equal("rate word 5", word, pattern);
    pattern = param_word(11'd77, 12'd0, 8'd19, 8'd3, fill_param(3'd4, 4'd5, 4'd6, 3'd2, 8'd200), 3'd7);
    table_write(TABLE_PARAM, 1234, pattern);
    table_read(TABLE_PARAM, 1234, word);
    expect_equal("parameter word 1234", word, pattern);
    table_write(TABLE_HEAD, 100, 64'h0000_0000_0000_0123);
    table_read(TABLE_HEAD, 100, word);
    expect_equal("calendar head 100", word, 64'h0123);
    table_write(TABLE_TAIL, 1023, 64'h0000_0000_0000_07FF);
    table_read(TABLE_TAIL, 1023, word);
    expect_equal("calendar tail 1023", word, 64'h07FF);

    // writes while the scheduler runs
    set_control(1'b1, 1'b1, 1'b1, 5'd21, 5'd10);
    table_write(TABLE_PARAM, 1234, param_word(11'd500, 12'd0, 8'd1, 8'd2, fill_param(3'd3, 4'd1, 4'd2, 3'd1, 8'd9), 3'd2));
    table_read(TABLE_PARAM, 1234, word);
    expect_equal("parameter word written while scheduling",
                 word, param_word(11'd77, 12'd0, 8'd1, 8'd2, fill_param(3'd3, 4'd1, 4'd2, 3'd1, 8'd9), 3'd7));
    table_write(TABLE_HEAD, 100, 64'h0000_0000_0000_8456);
    table_read(TABLE_HEAD, 100, word);
    if (word == 64'h8456) fail("calendar head written while scheduling took the host's value");
    set_control(1'b0, 1'b1, 1'b1, 5'd21, 5'd10);

    // fill
    $display("INFO registers: fill");
    param = fill_param(3'd3, 4'd7, 4'd9, 3'd5, 8'd33);
    configure(10, 20, 16'h5A01, 16'h5B02, 16'h4203, 16'h5104, param);
    for (int c = 9; c <= 21; c += 6) begin
      table_read(TABLE_RATE, c, word);
      expect_equal($sformatf("rate word %0d after the fill", c), word,
                   (c >= 10 && c <= 20) ? 64'h5A01_5B02_4203_5104 : 64'h0);
      table_read(TABLE_PARAM, c, word);
      if (c >= 10 && c <= 20)
        expect_equal($sformatf("parameter word %0d after the fill", c), word & ~(64'h7FF << 53),
                     filled_param(11'(c), param));
      else
        expect_equal($sformatf("parameter word %0d outside the fill", c), word[52:0], 53'd7);
    end
    param = fill_param(3'd6, 4'd2, 4'd8, 3'd4, 8'd70);
    reg_write(REG_FILL_RANGE, {5'd0, 11'd2047, 5'd0, 11'd0});
    reg_write(REG_FILL_PARAM, {10'd0, param});
    reg_write(REG_FILL_COMMAND, 32'd1);
    expect_reg(REG_STATUS, 32'h21, 32'h7F);

    // scan mode holds miso low
    scan_mode = 1'b1;
    reg_read(REG_CHIP_ID, data);
    expect_equal("CHIP_ID read in scan mode", data, 0);
    scan_mode = 1'b0;
    #200.0;
    expect_reg(REG_CHIP_ID, ID_VALUE);

    // monitor, while the fill ends
    $display("INFO registers: monitor");
    reg_write(REG_MONITOR, 32'd1);
    expect_reg(REG_MONITOR, MONITOR_MODEL_VALUE);
    #(8192.0 * core_period - 30000.0);
    expect_reg(REG_STATUS, 32'h41, 32'h7F);
    expect_reg(REG_MONITOR, MONITOR_MODEL_VALUE);

    // a second conversion reads the same codes
    reg_write(REG_MONITOR, 32'd1);
    expect_reg(REG_MONITOR, MONITOR_MODEL_VALUE);
    table_read(TABLE_PARAM, 2047, word);
    expect_equal("parameter word 2047 after the full fill", word & ~(64'h7FF << 53), filled_param(11'd2047, param));

    // conversion time, one read 60 and one 76 core cycles after the start
    $display("INFO registers: monitor conversion time");
    conversion_time(60.0, 1'b0);
    conversion_time(76.0, 1'b1);

    // core reset clears registers and tables
    $display("INFO registers: core reset");
    pulse_reset(1'b1, 1'b0, 1'b0);
    check_init_time();
    expect_reg(REG_CONTROL, 32'h7);
    expect_reg(REG_FILL_RANGE, 32'h0);
    table_read(TABLE_RATE, 5, word);
    expect_equal("rate word 5 after the core reset", word, 64'h0);
    table_read(TABLE_PARAM, 1234, word);
    expect_equal("parameter word 1234 after the core reset", word, 64'h7);
    table_read(TABLE_TAIL, 1023, word);
    expect_equal("calendar tail 1023 after the core reset", word[15], 0);
  endtask

  // backward RM rules
  task automatic run_rates();
    logic [15:0] acr [16];
    logic [15:0] pcr [16];
    logic [15:0] mcr [16];
    logic [15:0] er [16];
    logic [3:0] rif [16];
    logic [3:0] rdf [16];
    logic [63:0] word;
    logic ci, ni, bn;
    logic [15:0] cell_er;
    int connection;
    int base [4];
    logic [15:0] k_acr;
    logic [15:0] k_pcr;
    logic [15:0] k_mcr;
    int k_unack;
    int k_frms;
    int k_connection;
    int l_connection;
    logic [63:0] l_word;
    logic [31:0] data;

    set_control(1'b0, 1'b1, 1'b1);

    // four templates
    base[0] = 100;
    base[1] = 200;
    base[2] = 300;
    base[3] = 400;
    for (int group = 0; group < 4; group++) begin
      logic [15:0] g_acr, g_pcr, g_mcr;
      logic [3:0] g_rif, g_rdf;
      case (group)
        0: begin g_pcr = rate_code(100000.0); g_acr = g_pcr; g_mcr = rate_code(1000.0); g_rif = 4'd3; g_rdf = 4'd2; end
        1: begin g_pcr = LINE_RATE; g_acr = rate_code(5000.0); g_mcr = 16'h0; g_rif = 4'd0; g_rdf = 4'd3; end
        2: begin g_pcr = rate_code(3.0); g_acr = rate_code(1.5); g_mcr = 16'h0; g_rif = 4'd15; g_rdf = 4'd1; end
        default: begin g_pcr = rate_code(1.0e6); g_acr = rate_code(300000.0); g_mcr = rate_code(5000.0); g_rif = 4'd6; g_rdf = 4'd4; end
      endcase
      configure(base[group], base[group] + 3, g_acr, g_pcr, g_mcr, 16'h0, fill_param(3'd2, g_rif, g_rdf, 3'd0, 8'd8));
      for (int member = 0; member < 4; member++) begin
        acr[group * 4 + member] = g_acr;
        pcr[group * 4 + member] = g_pcr;
        mcr[group * 4 + member] = g_mcr;
        er[group * 4 + member] = 16'h0;
        rif[group * 4 + member] = g_rif;
        rdf[group * 4 + member] = g_rdf;
      end
    end

    // CDF cut after CRM unanswered forward RM cells
    $display("INFO rates: CDF cut and unanswered count");
    k_connection = 517;
    k_pcr = rate_code(583200.0);
    k_mcr = rate_code(100000.0);
    k_acr = k_pcr;
    configure(k_connection, k_connection, k_acr, k_pcr, k_mcr, k_pcr, fill_param(3'd2, 4'd1, 4'd1, 3'd6, 8'd2));

    // line-rate connection that saturates the unanswered count
    l_connection = 900;
    configure(l_connection, l_connection, LINE_RATE, LINE_RATE, 16'h0, LINE_RATE, fill_param(3'd2, 4'd1, 4'd1, 3'd0, 8'd255));
    announce(l_connection, 4095);
    announce(k_connection, 400);
    set_control(1'b1, 1'b1, 1'b1);
    qc_send();

    // Send each increment in its own cell, so that most of them meet a
    // release of the line-rate connection. Every one must saturate.
    for (int index = 0; index < 6; index++) begin
      announce(l_connection, 2000);
      rx_queue(qc_pack(), 0, 0, 1);
    end

    // rate rules and the CDF cut side by side
    fork
      begin
        // random backward RM cells, model alongside
        $display("INFO rates: backward RM cells against the model");
        for (int round = 0; round < 6; round++) begin
          for (int index = 0; index < 16; index++) begin
            connection = base[index / 4] + index % 4;
            ci = ($urandom % 3) == 0;
            ni = ($urandom % 2) == 0;
            bn = ($urandom % 2) == 0;
            case ($urandom % 4)
              0: cell_er = pcr[index];
              1: cell_er = rate_code(rate_value(pcr[index]) * 4.0);
              2: cell_er = rate_code(rate_value(pcr[index]) * real'($urandom % 1000) / 1000.0);
              default: cell_er = (round == 2 && index == 15) ? 16'h0 : 16'($urandom) & 16'h7FFF;
            endcase

            // end on the two rules without an ER limit, so every result depends on RIF or RDF
            if (round >= 3) begin
              ci = (round + index) % 2 == 0;
              ni = 1'b0;
              cell_er = rate_code(rate_value(pcr[index]) * 4.0);
            end
            rx_queue(brm_cell(11'(connection), bn, ci, ni, cell_er), 0, 0, index % 2);
            acr[index] = brm_acr(acr[index], pcr[index], mcr[index], rif[index], rdf[index], ci, ni, cell_er);
            er[index] = cell_er;
          end
        end
        rx_wait_idle();
        #3000.0;
        for (int index = 0; index < 16; index++) begin
          connection = base[index / 4] + index % 4;
          read_rate(connection, word);
          if (word != rate_image(acr[index], pcr[index], mcr[index], er[index]))
            fail($sformatf("connection %0d rate word %h, model %h (ACR %0.3f against %0.3f cells/s)", connection, word,
                           rate_image(acr[index], pcr[index], mcr[index], er[index]),
                           rate_value(word[63:48]), rate_value(acr[index])));
        end

      end
      begin
        k_unack = 0;
        k_frms = 0;
        while (k_frms < 10) begin
          wait (frm_count[k_connection] != k_frms);
          k_frms++;
          if (k_unack >= 2) k_acr = cdf_acr(k_acr, k_pcr, k_mcr, 3'd6);
          else k_acr = rate_hold(k_acr, k_mcr, k_pcr);
          if (k_unack < 255) k_unack++;
          if (last_ccr[k_connection] != k_acr)
            fail($sformatf("forward RM cell %0d of connection %0d has CCR %h, model %h", k_frms, k_connection,
                           last_ccr[k_connection], k_acr));
          if (k_frms == 6) begin
            rx_jobs.push_front({brm_cell(11'(k_connection), 1'b0, 1'b0, 1'b0, k_pcr), 5'd0, 1'b0, 1'b0});
            k_acr = brm_acr(k_acr, k_pcr, k_mcr, 4'd1, 4'd1, 1'b0, 1'b0, k_pcr);
            k_unack = 0;
          end
        end
        $display("INFO rates: %0d forward RM cells of connection %0d matched the model", k_frms, k_connection);

      end
      begin
        // The table read ends long before the first thread reads, since
        // its 96 cells take about 60 us on the receive port.
        table_read(TABLE_PARAM, l_connection, l_word);
        $display("INFO rates: queue count %0d after the saturating increments, %0d tokens seen", param_queue(l_word),
                 token_count[l_connection]);
        if (param_queue(l_word) + token_count[l_connection] + 40 < 4095)
          fail($sformatf("queue count %0d after increments past 4095, with %0d tokens seen", param_queue(l_word),
                         token_count[l_connection]));
      end
    join
    expect_reg(REG_RX_BRM_CELLS, 32'd97);
    expect_reg(REG_QC_OVERFLOWS, 32'd6);

    // stop both and check saturation
    wait (frm_count[l_connection] >= 262);
    qc_pending.push_back(qc_message(1'b1, 11'(l_connection), 12'd0));
    qc_pending.push_back(qc_message(1'b1, 11'(k_connection), 12'd0));
    qc_send();
    surplus_allowed[l_connection] = 1 << 20;
    surplus_allowed[k_connection] = 1 << 20;
    rx_wait_idle();
    flush_tokens();
    reg_read(REG_UNACK_OVERFLOWS, data);
    $display("INFO rates: %0d forward RM cells of connection %0d, UNACK_OVERFLOWS %0d", frm_count[l_connection],
             l_connection, data);
    expect_equal("UNACK_OVERFLOWS", data, frm_count[l_connection] - 255);
    table_read(TABLE_PARAM, l_connection, word);
    expect_equal("unanswered count at saturation", param_unanswered(word), 255);
    expect_equal("queue count after the backlog of 0", param_queue(word), 0);
    expect_equal("revolutions of an unlinked connection", param_revolutions(word), 7);
  endtask

  // queue counts
  localparam int FILL_FIRST = 1200;
  localparam int FILL_LAST = 1247;

  task automatic run_queues();
    logic [63:0] word;
    logic [31:0] low_half;
    logic [10:0][31:0] messages;
    logic [10:0][31:0] padding;
    int least, most;
    int qa, qb, qd;
    cell_t bad;
    logic [15:0] rate;
    logic [21:0] param;

    set_control(1'b0, 1'b1, 1'b1);
    rate = rate_code(5832000.0 / 1000.0);
    param = fill_param(3'd2, 4'd1, 4'd1, 3'd0, 8'd8);
    configure(40, 47, rate, rate, 16'h0, 16'h0, param);

    // message order inside one cell
    $display("INFO queues: messages in one cell and saturation");
    messages = '0;
    messages[0] = qc_message(1'b0, 11'd41, 12'd5);
    messages[1] = qc_message(1'b1, 11'd41, 12'd3);
    messages[2] = qc_message(1'b0, 11'd41, 12'd2);
    messages[3] = qc_message(1'b0, 11'd41, 12'd100) & 32'h7FFF_FFFF;
    messages[4] = qc_message(1'b0, 11'd42, 12'd7);
    messages[5] = qc_message(1'b0, 11'd43, 12'd4000);
    messages[6] = qc_message(1'b0, 11'd43, 12'd90);
    messages[7] = qc_message(1'b0, 11'd43, 12'd10);
    messages[8] = qc_message(1'b0, 11'd43, 12'd1);

    // Fill other connections from the same template in the middle of a
    // stream of queue-count cells, so that messages and fill writes meet in
    // one bank. Backlogs of 0 to connections in no list pad the stream on
    // both sides of the cell above. The fill command takes effect 6.4 us
    // into its frame, and the stream reaches the core from about 4.3 us on.
    reg_write(REG_FILL_RANGE, {5'd0, 11'(FILL_LAST), 5'd0, 11'(FILL_FIRST)});
    fork
      reg_write(REG_FILL_COMMAND, 32'd1);
      begin
        #3500.0;
        for (int index = 0; index < 7; index++) begin
          if (index == 3) begin
            rx_queue(qc_cell(messages));
            continue;
          end
          for (int slot = 0; slot < 11; slot++)
            padding[slot] = qc_message(1'b1, 11'(1300 + index * 11 + slot), 12'd0);
          rx_queue(qc_cell(padding));
        end
      end
    join
    rx_wait_idle();
    #3000.0;
    table_read(TABLE_PARAM, 41, word);
    expect_equal("queue count after increment, backlog, increment", param_queue(word), 5);
    table_read(TABLE_PARAM, 42, word);
    expect_equal("queue count of connection 42", param_queue(word), 7);
    table_read(TABLE_PARAM, 43, word);
    expect_equal("saturated queue count", param_queue(word), 4095);
    expect_reg(REG_QC_OVERFLOWS, 32'd2);
    expect_reg(REG_RX_QC_MESSAGES, 32'd74);
    messages = '0;
    messages[0] = qc_message(1'b1, 11'd41, 12'd0);
    messages[1] = qc_message(1'b1, 11'd42, 12'd0);
    messages[2] = qc_message(1'b1, 11'd43, 12'd0);
    messages[3] = qc_message(1'b1, 11'd44, 12'd0);
    messages[4] = qc_message(1'b0, 11'd45, 12'd0);
    rx_queue(qc_cell(messages));
    rx_wait_idle();
    #3000.0;
    table_read(TABLE_PARAM, 43, word);
    expect_equal("queue count after a backlog of 0", param_queue(word), 0);

    // counts of zero leave a connection out of the lists
    for (int c = 44; c <= 45; c++) begin
      table_read(TABLE_PARAM, c, word);
      expect_equal($sformatf("revolutions of connection %0d after a count of 0", c), param_revolutions(word), 7);
    end

    // Read back the low half of every parameter word of the fill that met
    // the messages. It holds the template and the revolutions, which tell a
    // filled word from a cleared one, and reading one half saves a frame.
    $display("INFO queues: reading back the fill of %0d to %0d", FILL_FIRST, FILL_LAST);
    table_read(TABLE_RATE, FILL_FIRST, word);
    expect_equal($sformatf("rate word %0d after the fill", FILL_FIRST), word, rate_image(rate, rate, 16'h0, 16'h0));
    table_read(TABLE_PARAM, FILL_LAST, word);
    expect_equal($sformatf("parameter word %0d after the fill", FILL_LAST), word & ~(64'h7FF << 53),
                 filled_param(11'(FILL_LAST), param));
    for (int c = FILL_FIRST; c < FILL_LAST; c++) begin
      table_read_low(TABLE_PARAM, c, low_half);
      expect_equal($sformatf("parameter word %0d after the fill, bits 31..0", c), low_half,
                   filled_param(11'(c), param) & 64'hFFFF_FFFF);
    end

    // N cells give N tokens
    $display("INFO queues: N cells give N tokens, Nrm 8 and 256");
    qa = 61;
    qb = 302;
    qd = 733;
    configure(qa, qa, rate_code(5832000.0 / 4.0), rate_code(5832000.0 / 4.0), 16'h0, 16'h0,
              fill_param(3'd2, 4'd1, 4'd1, 3'd0, 8'd8));
    configure(qb, qb, rate_code(5832000.0 / 2.0), rate_code(5832000.0 / 2.0), 16'h0, 16'h0,
              fill_param(3'd7, 4'd1, 4'd1, 3'd0, 8'd8));
    configure(qd, qd, rate_code(5832000.0 / 60.0), rate_code(5832000.0 / 60.0), 16'h0, 16'h0,
              fill_param(3'd2, 4'd1, 4'd1, 3'd0, 8'd8), 20.0);
    set_control(1'b1, 1'b1, 1'b1);

    // refill the other connections, so that these messages meet a fill too
    reg_write(REG_FILL_RANGE, {5'd0, 11'd2047, 5'd0, 11'd1200});
    reg_write(REG_FILL_COMMAND, 32'd1);
    announce(qa, 20);
    announce(qb, 300);
    qc_send();
    announce(qa, 17);
    announce(qd, 6);
    qc_send();

    // increment lost to a CRC-10 error, then a backlog
    dev_queue[qd] += 4;
    bad = qc_cell({320'd0, qc_message(1'b0, 11'(qd), 12'd4)});
    bad[20][0] = ~bad[20][0];
    rx_queue(bad);
    wait (token_count[qd] >= 3);
    send_backlog(qd);
    qc_send();
    wait_slots(700.0);
    flush_tokens();
    expect_equal($sformatf("tokens of connection %0d (Nrm 8)", qa), token_count[qa], 37);
    expect_equal($sformatf("tokens of connection %0d (Nrm 256)", qb), token_count[qb], 300);
    expect_equal($sformatf("tokens of connection %0d after the CRC error and backlog", qd), token_count[qd], 10);
    frm_bounds(37, qa % 8, 8, least, most);
    expect_equal("forward RM cells with Nrm 8", frm_count[qa], least);
    frm_bounds(300, qb % 256, 256, least, most);
    expect_equal("forward RM cells with Nrm 256", frm_count[qb], least);
    expect_reg(REG_RX_CRC_ERRORS, 32'd1);
    table_read(TABLE_PARAM, qb, word);
    expect_equal("queue count after the last token", param_queue(word), 0);
    expect_equal("revolutions after the last token", param_revolutions(word), 7);

    // port reset in mid-traffic, then backlogs
    $display("INFO queues: port reset in mid-traffic");
    configure(1100, 1123, rate_code(5832000.0 / 24.0), rate_code(5832000.0 / 24.0), 16'h0, 16'h0,
              fill_param(3'd2, 4'd1, 4'd1, 3'd0, 8'd8));
    for (int c = 1100; c <= 1123; c++) announce(c, 24);
    qc_send();
    rx_wait_idle();
    stream_first = 1100;
    stream_last = 1123;
    stream_next = 1100;
    brm_stream = 1'b1;
    wait_slots(300.0);
    wait (tx_word == 5);
    pulse_reset(1'b0, 1'b1, 1'b0);
    #20.0;
    for (int c = 1100; c <= 1123; c++) begin
      surplus_allowed[c] = 8;
      send_backlog(c);
    end
    qc_send();
    wait_slots(700.0);
    brm_stream = 1'b0;
    flush_tokens();
    for (int c = 1100; c <= 1123; c++)
      if (dev_queue[c] != 0) fail($sformatf("connection %0d has %0d cells left without tokens", c, dev_queue[c]));
    $display("INFO queues: %0d tx cells cut by the port reset", tx_cut_cells);

    fill_in_chain();
    fill_in_list();
  endtask

  // connections of the fill in a calendar list
  localparam int REFILLED = 300;
  localparam int BEHIND = 301;
  localparam int FOLLOWER = 207;

  // fill of a connection in the overflow chain while scheduling is stopped
  task automatic fill_in_chain();
    logic [15:0] rate;
    logic [21:0] param;
    logic [63:0] word;
    int tokens_before [12];
    int got;

    $display("INFO queues: fill of connection 108 in the overflow chain with SCHED_EN 0");
    pulse_reset(1'b1, 1'b0, 1'b0);
    check_init_time();
    set_control(1'b0, 1'b1, 1'b1);
    rate = rate_code(1944.0);
    param = fill_param(3'd7, 4'd1, 4'd1, 3'd0, 8'd8);
    configure(0, 2047, rate, rate, 16'h0, rate, param, 2900.0);
    for (int c = 100; c <= 111; c++) begin
      tokens_before[c - 100] = token_count[c];
      announce(c, 1);
    end
    qc_send();
    rx_wait_idle();
    #3000.0;

    // 100 to 106 fill the due queue, 107 to 111 wait on the overflow chain
    table_read(TABLE_PARAM, 108, word);
    $display("INFO queues: connection 108 has revolutions %0d and next %0d before the fill", param_revolutions(word),
             word[63:53]);
    if (param_revolutions(word) != 3'd0 || word[63:53] != 11'd109)
      fail("connection 108 is not in the overflow chain ahead of 109, so the fill case does not run");

    // refill 108 alone from the same template
    reg_write(REG_FILL_RANGE, {5'd0, 11'd108, 5'd0, 11'd108});
    reg_write(REG_FILL_COMMAND, 32'd1);
    wait_fill();

    // The fill clears the queue count, so 108 must send nothing more.
    dev_queue[108] = 0;
    set_control(1'b1, 1'b1, 1'b1);
    wait_slots(100.0);
    flush_tokens();
    for (int c = 100; c <= 111; c++) begin
      got = token_count[c] - tokens_before[c - 100];
      if (got != (c == 108 ? 0 : 1))
        fail($sformatf("connection %0d got %0d tokens after the fill of 108 in the overflow chain with SCHED_EN 0, expected %0d",
                       c, got, c == 108 ? 0 : 1));
    end
  endtask

  // Fill the head of a calendar list while scheduling is stopped, then send
  // it a backlog while the due queue is full and another link follows. The
  // list is built by hand in slot SLOTS + 40. The walker reaches it about 40
  // slots after SCHED_EN is set when SLOTS equals the slot number, and within
  // a revolution otherwise.
  task automatic fill_in_list();
    logic [15:0] rate;
    logic [15:0] fast;
    logic [21:0] param;
    logic [31:0] data;
    int list_slot;
    int tokens_before [2048];
    int waited;
    int wanted;
    int got;

    $display("INFO queues: fill of connection %0d in a calendar list with SCHED_EN 0, then its backlog", REFILLED);
    pulse_reset(1'b1, 1'b0, 1'b0);
    check_init_time();
    set_control(1'b0, 1'b1, 1'b1);
    reg_read(REG_SLOTS, data);
    list_slot = (int'(data) + 40) % 1024;
    rate = rate_code(1944.0);
    param = fill_param(3'd7, 4'd1, 4'd1, 3'd0, 8'd8);
    configure(200, FOLLOWER, rate, rate, 16'h0, rate, param, 2900.0);
    configure(REFILLED, BEHIND, rate, rate, 16'h0, rate, param, 2900.0);
    for (int c = 0; c < 2048; c++) tokens_before[c] = token_count[c];

    // list of the slot: the refilled connection, then the one behind it
    table_write(TABLE_PARAM, REFILLED, param_word(11'(BEHIND), 12'd1, 8'd0, 8'(REFILLED % 256), param, 3'd0));
    table_write(TABLE_PARAM, BEHIND, param_word(11'd0, 12'd1, 8'd0, 8'(BEHIND % 256), param, 3'd0));
    table_write(TABLE_HEAD, list_slot, {48'd0, 1'b1, 4'd0, 11'(REFILLED)});
    table_write(TABLE_TAIL, list_slot, {48'd0, 1'b1, 4'd0, 11'(BEHIND)});
    dev_queue[REFILLED] = 1;
    dev_queue[BEHIND] = 1;

    // seven links fill the due queue
    for (int c = 200; c < FOLLOWER; c++) announce(c, 1);
    qc_send();
    rx_wait_idle();
    #3000.0;

    // refill the list's head for an interval of 250 slots
    fast = rate_code(23328.0);
    reg_write(REG_FILL_RANGE, {5'd0, 11'(REFILLED), 5'd0, 11'(REFILLED)});
    reg_write(REG_FILL_RATE_LO, {16'h0, fast});
    reg_write(REG_FILL_RATE_HI, {fast, fast});
    reg_write(REG_FILL_COMMAND, 32'd1);
    wait_fill();
    conf_pcr[REFILLED] = fast;
    conf_min_gap[REFILLED] = 240.0;
    dev_queue[REFILLED] = 2;

    // a backlog of 2 for it, then a link that would chain behind it
    send_backlog(REFILLED);
    announce(FOLLOWER, 1);
    qc_send();
    rx_wait_idle();
    #3000.0;
    set_control(1'b1, 1'b1, 1'b1);

    // wait for the list, then for the second token of the refilled connection
    waited = 0;
    while (waited < 1100 && token_count[BEHIND] == tokens_before[BEHIND]) begin
      wait_slots(20.0);
      waited += 20;
    end
    $display("INFO queues: connection %0d got its token within %0d slots", BEHIND, waited);
    wait_slots(300.0);
    flush_tokens();
    for (int c = 200; c <= BEHIND; c++) begin
      if (c > FOLLOWER && c < REFILLED) continue;
      wanted = c == REFILLED ? 2 : 1;
      got = token_count[c] - tokens_before[c];
      if (got != wanted)
        fail($sformatf("connection %0d got %0d tokens after the fill of %0d in a calendar list with SCHED_EN 0, expected %0d",
                       c, got, REFILLED, wanted));
    end
  endtask

  // calendar cases
  task automatic run_calendar();
    logic [15:0] rate_a, rate_b, rate_c, slow;
    longint slots_0, slots_1, releases_0, releases_1;
    real unused;
    int fast;
    int earlier;
    int count;
    logic [21:0] param;
    logic [31:0] data;
    logic [63:0] word;
    logic [10:0][31:0] messages;
    int list_slot;

    param = fill_param(3'd2, 4'd1, 4'd1, 3'd0, 8'd8);

    // Build a list of seven due connections in one slot and one of two in
    // the next by hand. Only six entries are read in a slot, so the rest of
    // the first list is carried and must be joined to the second.
    $display("INFO calendar: a carried list joined to the next slot's own list");
    set_control(1'b0, 1'b1, 1'b1);
    reg_read(REG_SLOTS, data);
    list_slot = (int'(data) + 40) % 1024;
    configure(1200, 1208, rate_code(1000.0), rate_code(1000.0), 16'h0, 16'h0, param);

    // write the entries, then the parameter words, with the common half once
    reg_write(REG_TABLE_DATA_HI, 32'h0);
    for (int entry = 0; entry < 4; entry++) begin
      reg_write(REG_TABLE_INDEX, {14'd0, entry % 2 == 0 ? TABLE_HEAD : TABLE_TAIL, 5'd0, 11'((list_slot + entry / 2) % 1024)});
      reg_write(REG_TABLE_DATA_LO, {16'd0, 1'b1, 4'd0, 11'(entry == 0 ? 1200 : (entry == 1 ? 1206 : (entry == 2 ? 1207 : 1208)))});
      reg_write(REG_TABLE_COMMAND, 32'd2);
    end
    word = param_word(11'd0, 12'd1, 8'd0, 8'd0, param, 3'd0);
    reg_write(REG_TABLE_DATA_LO, word[31:0]);
    for (int c = 1200; c <= 1208; c++) begin
      word = param_word((c == 1206 || c == 1208) ? 11'd0 : 11'(c + 1), 12'd1, 8'd0, 8'd0, param, 3'd0);
      reg_write(REG_TABLE_INDEX, {14'd0, TABLE_PARAM, 5'd0, 11'(c)});
      reg_write(REG_TABLE_DATA_HI, word[63:32]);
      reg_write(REG_TABLE_COMMAND, 32'd2);
      dev_queue[c] = 1;
    end

    // The slot was near SLOTS when scheduling stopped, so the lists come up
    // in about 40 slots. Wait a whole revolution at most in case it was not.
    set_control(1'b1, 1'b1, 1'b1);
    count = 0;
    while (count < 1100 && tokens_seen < 9) begin
      wait_slots(20.0);
      count += 20;
    end
    $display("INFO calendar: %0d tokens of the hand-built lists within %0d slots", tokens_seen, count);
    flush_tokens();
    for (int c = 1200; c <= 1208; c++)
      if (token_count[c] != 1)
        fail($sformatf("connection %0d of the hand-built lists got %0d tokens, expected 1", c, token_count[c]));

    // line-rate connection alone
    $display("INFO calendar: line-rate connection alone");
    set_control(1'b1, 1'b1, 1'b1);
    configure(7, 7, LINE_RATE, LINE_RATE, 16'h0, 16'h0, param);
    announce(7, 1500);
    qc_send();
    wait_slots(100.0);
    counter_pair(REG_SLOTS, slots_0, unused);
    counter_pair(REG_RELEASES, releases_0, unused);
    earlier = release_count[7];
    wait_slots(512.0);
    counter_pair(REG_SLOTS, slots_1, unused);
    counter_pair(REG_RELEASES, releases_1, unused);
    count = release_count[7] - earlier;
    $display("INFO calendar: %0d releases in %0d slots, %0d seen on tx", releases_1 - releases_0,
             slots_1 - slots_0, count);
    if (releases_1 - releases_0 < slots_1 - slots_0 - 1) fail("the line-rate connection missed slots");
    if (count < slots_1 - slots_0 - 30) fail("too few releases of the line-rate connection on tx");
    qc_pending.push_back(qc_message(1'b1, 11'd7, 12'd0));
    qc_send();
    surplus_allowed[7] = 1 << 20;

    // increments that meet the releases of a line-rate connection
    $display("INFO calendar: increments while a line-rate connection is released");
    configure(8, 8, LINE_RATE, LINE_RATE, 16'h0, 16'h0, param);
    announce(8, 40);
    qc_send();
    rx_wait_idle();
    wait_slots(10.0);
    for (int index = 0; index < 55; index++) announce(8, 1 + (index * 7) % 9);
    qc_send();
    rx_wait_idle();

    // Send pairs of single-cell increments with zero increments to another
    // connection between them, and vary the gaps between cells, so that the
    // queue keeps running empty while increments arrive.
    for (int index = 0; index < 40; index++) begin
      messages = '0;
      messages[0] = qc_message(1'b0, 11'd8, 12'd1);
      for (int pad = 1; pad <= index % 10; pad++) messages[pad] = qc_message(1'b0, 11'd2047, 12'd0);
      messages[index % 10 + 1] = qc_message(1'b0, 11'd8, 12'd1);
      dev_queue[8] += 2;
      rx_queue(qc_cell(messages));
      rx_wait_idle();
      #(real'(index) * 23.0);
    end
    for (int waited = 0; waited < 1000 && dev_queue[8] > 0; waited += 20) wait_slots(20.0);
    flush_tokens();
    $display("INFO calendar: connection 8 got %0d tokens, %0d cells left without tokens", token_count[8], dev_queue[8]);
    if (dev_queue[8] != 0) fail($sformatf("connection 8 has %0d cells left without tokens", dev_queue[8]));

    // intervals near one revolution
    $display("INFO calendar: intervals near 1024 slots and a line-rate connection last in a long list");
    rate_a = 16'h5800 | 16'd201;
    rate_b = 16'h5800 | 16'd200;
    rate_c = 16'h5800 | 16'd199;
    configure(100, 100, rate_a, rate_a, 16'h0, 16'h0, param, interval(rate_a) - 40.0);
    configure(201, 201, rate_b, rate_b, 16'h0, 16'h0, param, interval(rate_b) - 40.0);
    configure(302, 302, rate_c, rate_c, 16'h0, 16'h0, param, interval(rate_c) - 40.0);
    announce(100, 200);
    qc_send();

    // long list with the line-rate connection last
    slow = rate_code(5832000.0 / 5000.0);
    configure(1000, 1059, slow, slow, 16'h0, 16'h0, param, 4900.0);
    fast = 1060;
    configure(fast, fast, LINE_RATE, LINE_RATE, 16'h0, 16'h0, param);
    announce(201, 200);
    qc_send();
    wait_slots(300.0);
    announce(302, 200);
    for (int c = 1000; c <= 1059; c++) announce(c, 1);
    announce(fast, 1500);
    qc_send();
    rx_wait_idle();
    counter_pair(REG_SLOTS, slots_0, unused);
    counter_pair(REG_RELEASES, releases_0, unused);
    wait_slots(300.0);
    counter_pair(REG_SLOTS, slots_1, unused);
    counter_pair(REG_RELEASES, releases_1, unused);
    $display("INFO calendar: %0d releases in %0d slots with the long list", releases_1 - releases_0,
             slots_1 - slots_0);
    if (releases_1 - releases_0 < slots_1 - slots_0 - 2) fail("slots went empty while connections were due");
    for (int c = 1000; c <= 1059; c++)
      if (release_count[c] != 1) fail($sformatf("slow connection %0d released %0d times", c, release_count[c]));
    earlier = release_count[fast];
    wait_slots(512.0);
    count = release_count[fast] - earlier;
    if (count < 500) fail($sformatf("line-rate connection got %0d of 512 slots after the list", count));
    for (int waited = 0; waited < 3000 && release_count[302] < 3; waited += 50) wait_slots(50.0);
    for (int c = 100; c <= 302; c += 101)
      $display("INFO calendar: connection %0d, %0d releases, mean interval %0.2f slots, model %0.2f", c,
               release_count[c], (last_event[c] - first_event[c]) / slot_ns / real'(release_count[c] - 1),
               interval(c == 100 ? rate_a : (c == 201 ? rate_b : rate_c)));
    if (release_count[100] < 3 || release_count[201] < 3 || release_count[302] < 3)
      fail("connections near one revolution were not released often enough");

    // slight overload
    $display("INFO calendar: 1008 connections at 5832 cells/s");
    pulse_reset(1'b1, 1'b0, 1'b0);
    check_init_time();
    set_control(1'b0, 1'b1, 1'b1);
    configure(0, 1007, rate_code(5832.0), rate_code(5832.0), 16'h0, 16'h0, param, 960.0);
    for (int c = 0; c < 1008; c++) begin
      announce(c, 10);
      release_count[c] = 0;
    end
    set_control(1'b1, 1'b1, 1'b1);
    qc_send();
    wait_slots(1150.0);
    for (int c = 0; c < 1008; c++) begin
      conf_gap_stats[c] = 1'b1;
      snapshot[c] = release_count[c];
    end
    gap_sum = 0.0;
    gap_number = 0;
    gap_least = 1.0e12;
    gap_most = 0.0;
    counter_pair(REG_SLOTS, slots_0, unused);
    counter_pair(REG_RELEASES, releases_0, unused);
    wait_slots(1512.0);
    counter_pair(REG_SLOTS, slots_1, unused);
    counter_pair(REG_RELEASES, releases_1, unused);
    $display("INFO calendar: %0d releases in %0d slots, mean gap %0.2f slots over %0d gaps, least %0.1f, most %0.1f",
             releases_1 - releases_0, slots_1 - slots_0, gap_sum / real'(gap_number), gap_number, gap_least, gap_most);
    if (real'(releases_1 - releases_0) < 0.995 * real'(slots_1 - slots_0)) fail("line not full under overload");
    if (gap_number == 0 || gap_sum / real'(gap_number) < 1003.0 || gap_sum / real'(gap_number) > 1013.0)
      fail("mean interval under 0.8% overload is not near 1008 slots");
    if (gap_most > 1060.0) fail("a connection waited far beyond its share under overload");
    for (int c = 0; c < 1008; c++)
      if (release_count[c] - snapshot[c] < 1)
        fail($sformatf("connection %0d starved, %0d releases in 1512 slots", c, release_count[c] - snapshot[c]));
  endtask

  // low rates
  task automatic run_lowrate();
    logic [15:0] low;
    logic [15:0] fast;
    logic [21:0] param;
    longint slots_0, slots_1, releases_0, releases_1;
    real unused;
    real expected;
    int x;
    int x_tokens;
    real low_first;
    real low_last;
    int missing;
    real visits_from;
    real visits_to;
    real window_from;
    real window_to;
    int second_visits;
    int outside;

    param = fill_param(3'd2, 4'd0, 4'd1, 3'd0, 8'd8);
    low = rate_code(100.0);
    fast = rate_code(5832000.0 / 48.0);
    x = 2047;
    set_control(1'b0, 1'b1, 1'b1);
    configure(0, 1999, low, low, 16'h0, low, param, 7000.0);
    configure(2000, 2047, fast, fast, 16'h0, fast, param);
    for (int c = 0; c < 2000; c++) begin
      announce(c, 8);
      low_rate_conn[c] = 1'b1;
    end
    for (int c = 2000; c < 2047; c++) announce(c, 1000);
    announce(x, 1000);
    conf_out_of_rate[x] = 1'b1;
    set_control(1'b1, 1'b1, 1'b1);
    qc_send();
    $display("INFO lowrate: 2000 connections at %0.1f cells/s, 48 at %0.1f cells/s", rate_value(low), rate_value(fast));

    // ER of 0 on a connection with MCR 0
    rx_queue(brm_cell(11'(x), 1'b0, 1'b0, 1'b1, 16'h0));
    rx_wait_idle();
    wait_slots(1500.0);
    x_tokens = token_count[x];

    // first releases of the low-rate connections
    low_first = 1.0e12;
    low_last = 0.0;
    missing = 0;
    for (int c = 0; c < 2000; c++) begin
      if (first_event[c] < 0.0) missing++;
      else if (first_event[c] < low_first) low_first = first_event[c];
      if (first_event[c] > low_last) low_last = first_event[c];
    end
    $display("INFO lowrate: first low-rate releases from %0.0f to %0.0f ns", low_first, low_last);
    if (missing > 0) fail($sformatf("%0d low-rate connections had no first release", missing));

    // Run the three measurements side by side. The raised connection is
    // checked 4,468 slots after its backward RM cell, which lets its next
    // low-rate visit come first.
    low_rate_releases = 0;
    count_low_rate = 1'b1;
    fork
      begin
        wait_slots(3000.0);
        if (token_count[x] != x_tokens)
          fail($sformatf("connection %0d sent %0d tokens with ACR 0", x, token_count[x] - x_tokens));
        rx_queue(brm_cell(11'(x), 1'b0, 1'b0, 1'b0, fast));
        wait_slots(4468.0);
        $display("INFO lowrate: connection %0d got %0d tokens after the rate was raised, %0d out-of-rate cells", x,
                 token_count[x] - x_tokens, oor_count[x]);
        if (token_count[x] - x_tokens < 10) fail("tokens did not resume after the backward RM cell raised the rate");
      end
      begin
        wait_slots(7168.0);
        count_low_rate = 1'b0;
        expected = 2000.0 * rate_value(low) / LOW_RATE_LIMIT;
        $display("INFO lowrate: %0d low-rate releases in 7168 slots, model %0.1f", low_rate_releases, expected);
        if (real'(low_rate_releases) < 0.7 * expected || real'(low_rate_releases) > 1.3 * expected)
          fail("low-rate release probability does not give ACR");
      end
      begin
        // Measure over the second visits. They come 7,168 slots after the
        // first releases, which a token dates up to 32 slots early, and a
        // drawn release may wait up to 8 slots in the due queue. Both
        // counters are read before the earliest visit and after the last.
        visits_from = low_first + 7168.0 * slot_ns;
        visits_to = low_last + (7168.0 + 32.0 + 8.0) * slot_ns;
        #(visits_from - 2.0 * 6700.0 - $realtime);
        counter_pair(REG_SLOTS, slots_0, unused);
        counter_pair(REG_RELEASES, releases_0, window_from);
        #(visits_to - 2000.0 - $realtime);
        counter_pair(REG_SLOTS, slots_1, window_to);
        counter_pair(REG_RELEASES, releases_1, unused);
        if (window_from > visits_from || window_to < visits_to)
          fail("the line-full window does not cover the second visits");
        $display("INFO lowrate: %0d releases in %0d slots over the second visits, window from %0.0f to %0.0f slots",
                 releases_1 - releases_0, slots_1 - slots_0, (window_from - low_first) / slot_ns,
                 (window_to - low_first) / slot_ns);
        if (real'(releases_1 - releases_0) < 0.995 * real'(slots_1 - slots_0)) begin
          fail("line not full with low-rate connections");
          counter_pair(REG_LOST_SLOTS, slots_0, unused);
          counter_pair(REG_WALK_VISITS, slots_1, unused);
          counter_pair(REG_DUE_HIGH_WATER, releases_0, unused);
          counter_pair(REG_CARRIED_HIGH_WATER, releases_1, unused);
          $display("INFO lowrate: LOST_SLOTS %0d, WALK_VISITS %0d, DUE_HIGH_WATER %0d, CARRIED_HIGH_WATER %0d",
                   slots_0, slots_1, releases_0, releases_1);
        end
      end
    join

    // Every release drawn at a second visit must lie in the window of both
    // counters, allowing for the 32 slots by which a token can be dated early.
    second_visits = 0;
    outside = 0;
    for (int c = 0; c < 2000; c++) begin
      if (second_event[c] < 0.0 || second_event[c] - first_event[c] > 7400.0 * slot_ns) continue;
      second_visits++;
      if (second_event[c] < window_from - 32.0 * slot_ns || second_event[c] > window_to) outside++;
    end
    $display("INFO lowrate: %0d releases at second visits, %0d outside the window", second_visits, outside);
    if (second_visits == 0 || outside > 0)
      fail($sformatf("%0d of %0d releases at second visits fall outside the line-full window", outside, second_visits));

    tcr_links();
  endtask

  // Link connections below TCR by an increment on an idle line. The pairs
  // start at a multiple of 8 less one, so the fill seeds cells since the
  // last forward RM cell with 7 and 0.
  task automatic tcr_links();
    logic [15:0] acr;
    logic [15:0] pcr;
    logic [63:0] word;
    int first;
    int tokens_before [2048];
    int frms_before [2048];
    int oors_before [2048];

    $display("INFO lowrate: connections below TCR linked by an increment");
    pulse_reset(1'b1, 1'b0, 1'b0);
    check_init_time();
    set_control(1'b1, 1'b1, 1'b1);
    for (int pair = 0; pair < 4; pair++) begin
      first = 1607 + 8 * pair;
      acr = pair < 2 ? 16'h0000 : rate_code(5.0);
      pcr = pair % 2 == 0 ? acr : rate_code(1000.0);
      configure(first, first + 1, acr, pcr, acr, 16'h0, fill_param(3'd2, 4'd1, 4'd1, 3'd0, 8'd8));
      for (int c = first; c <= first + 1; c++) begin
        conf_out_of_rate[c] = 1'b1;
        conf_below_tcr[c] = below_tcr(acr);
        tokens_before[c] = token_count[c];
        frms_before[c] = frm_count[c];
        oors_before[c] = oor_count[c];
        announce(c, 2);
      end
    end
    qc_send();
    rx_wait_idle();
    wait_slots(50.0);
    flush_tokens();

    // out-of-rate forward RM cells alone, and every count as it was
    for (int pair = 0; pair < 4; pair++) begin
      first = 1607 + 8 * pair;
      for (int c = first; c <= first + 1; c++) begin
        $display("INFO lowrate: connection %0d, ACR 0x%04h, %0d tokens, %0d in-rate and %0d out-of-rate forward RM cells",
                 c, pair < 2 ? 16'h0000 : rate_code(5.0), token_count[c] - tokens_before[c], frm_count[c] - frms_before[c],
                 oor_count[c] - oors_before[c]);
        if (oor_count[c] == oors_before[c])
          fail($sformatf("connection %0d below TCR sent no out-of-rate forward RM cell after its link", c));
        table_read(TABLE_PARAM, c, word);
        expect_equal($sformatf("queue count of connection %0d below TCR", c), param_queue(word), 2);
        expect_equal($sformatf("unanswered count of connection %0d below TCR", c), param_unanswered(word), 0);
        expect_equal($sformatf("cells since the last forward RM cell of connection %0d below TCR", c), word[32:25],
                     c % 8);
      end
    end
  endtask

  // resets
  task automatic run_resets();
    logic [31:0] data;
    logic [63:0] word;
    logic [21:0] param;
    logic [15:0] rate;
    int applied_most;
    int applied_least;
    longint brm_before;
    real unused;
    int earlier;

    param = fill_param(3'd2, 4'd1, 4'd1, 3'd0, 8'd8);
    rate = rate_code(5832000.0 / 400.0);

    // traffic
    set_control(1'b1, 1'b1, 1'b1);
    configure(0, 199, rate, rate, 16'h0, rate, param, 360.0);
    for (int c = 0; c < 200; c++) announce(c, 30);
    qc_send();
    rx_wait_idle();
    stream_first = 0;
    stream_last = 199;
    stream_next = 0;
    brm_stream = 1'b1;
    wait_slots(300.0);

    // SPI reset inside a write frame
    $display("INFO resets: SPI reset alone");
    begin
      logic [31:0] unused_data;
      fork
        spi_frame(8'h02, REG_CONTROL, 32'h0, unused_data, 40);
        begin
          #(30.0 * 100.0);
          spi_rst_n = 1'b0;
        end
      join
      #100.0;
      spi_rst_n = 1'b1;
      #100.0;
    end
    expect_reg(REG_CONTROL, {11'd0, tx_phy, 3'd0, rx_phy, 5'd0, 3'b111});
    earlier = releases_seen;
    wait_slots(100.0);
    if (releases_seen == earlier) fail("releases stopped after the SPI reset");

    // port reset inside a transmit cell
    $display("INFO resets: port reset alone");

    // Assert the reset while tx_soc is high, so that a flop the reset
    // misses stays high under it.
    wait (tx_word == 1);
    if (tx_soc !== 1'b1) fail("tx_soc is not high during the first word");
    pulse_reset(1'b0, 1'b1, 1'b0);
    wait_slots(100.0);
    wait (tx_word == 9);
    pulse_reset(1'b0, 1'b1, 1'b0);
    for (int c = 0; c < 200; c++) begin
      surplus_allowed[c] = 8;
      send_backlog(c);
    end
    qc_send();
    wait_slots(200.0);
    earlier = releases_seen;
    wait_slots(100.0);
    if (releases_seen == earlier) fail("releases stopped after the port reset");

    // core reset inside a transmit cell, with an access right after
    $display("INFO resets: core reset alone");
    wait (tx_word == 10);
    earlier = cells_seen;
    brm_stream = 1'b0;
    core_rst_n = 1'b0;
    #200.0;
    after_core_reset();
    core_rst_n = 1'b1;
    expect_reg(REG_STATUS, 32'h0, 32'h1);
    expect_reg(REG_CHIP_ID, ID_VALUE);
    check_init_time();
    if (cells_seen == earlier) fail("the tx cell in transfer at the core reset did not go out whole");
    expect_reg(REG_CONTROL, 32'h7);
    table_read(TABLE_PARAM, 5, word);
    expect_equal("parameter word 5 after the core reset", word, 64'h7);

    // all three together from the shortest pulse, random tables before
    $display("INFO resets: random table contents, then all resets together");
    set_control(1'b0, 1'b1, 1'b1);
    garbage_ok = 1'b1;
    for (int index = 0; index < 2; index++) begin
      table_write(TABLE_HEAD, int'($urandom % 1024), {48'd0, 1'b1, 4'd0, 11'($urandom)});
      table_write(TABLE_PARAM, int'($urandom % 2048), {32'($urandom), 32'($urandom)});
      table_write(TABLE_RATE, int'($urandom % 2048), {32'($urandom), 32'($urandom)});
    end
    set_control(1'b1, 1'b1, 1'b1);
    wait_slots(300.0);
    wait (tx_word == 3 || tx_word < 0);
    pulse_reset(1'b1, 1'b1, 1'b1);
    #120.0;
    expect_reg(REG_CHIP_ID, ID_VALUE);
    check_init_time();
    #3000.0;
    garbage_ok = 1'b0;

    // no connection released twice in one interval afterwards
    set_control(1'b0, 1'b1, 1'b1);
    configure(300, 399, rate_code(5832000.0 / 300.0), rate_code(5832000.0 / 300.0), 16'h0, 16'h0, param, 260.0);
    for (int c = 300; c < 400; c++) announce(c, 20);
    set_control(1'b1, 1'b1, 1'b1);
    qc_send();
    wait_slots(700.0);

    // port reset swept across a receive transfer and its crossing
    $display("INFO resets: port reset swept across a receive cell");
    set_control(1'b0, 1'b1, 1'b1);
    configure(1500, 1500, 16'h7E00, 16'h7FFF, 16'h0, 16'h7FFF, param);
    counter_pair(REG_RX_BRM_CELLS, brm_before, unused);
    applied_most = 0;
    applied_least = 0;
    for (int offset = 0; offset <= 52; offset += 2) begin
      rx_queue(brm_cell(11'd1500, 1'b1, 1'b1, 1'b0, 16'h7FFF));
      wait (rx_word_sent == 0);
      #((real'(offset) * 20.0) + real'(offset % 5) * 1.7);
      pulse_reset(1'b0, 1'b1, 1'b0);
      if (offset >= 26) applied_most++;
      if (offset >= 48) applied_least++;
      rx_wait_idle();
      #400.0;
    end
    #3000.0;
    counter_pair(REG_RX_BRM_CELLS, data, unused);
    read_rate(1500, word);
    $display("INFO resets: %0d of the swept cells taken, ACR 0x%04h", data - brm_before, word[63:48]);
    if (int'(data - brm_before) > applied_most || int'(data - brm_before) < applied_least)
      fail($sformatf("%0d swept cells taken, expected %0d to %0d", data - brm_before, applied_least, applied_most));
    if (word[63:48] != rate_code(power2(31 - int'(data - brm_before))))
      fail($sformatf("ACR 0x%04h after %0d halvings, model 0x%04h", word[63:48], data - brm_before,
                     rate_code(power2(31 - int'(data - brm_before)))));

    // Hold a core reset for its minimum of 200 ns, from 50 ns after rising
    // edge 22 to 50 ns after edge 24, so that the request edge of a read of
    // CONTROL falls inside it. CONTROL still holds 0x0006_0306 from the sweep
    // above, and the bridge holds 0x0000_7FFF from the rate word read just
    // before, so a stale or late answer would not read as zero.
    $display("INFO resets: core reset across the request edge of a read");
    fork
      spi_frame(8'h03, REG_CONTROL, 32'h0, data);
      begin
        repeat (22) @(posedge spi_sck);
        #50.0;
        core_rst_n = 1'b0;
        repeat (2) @(posedge spi_sck);
        #50.0;
        after_core_reset();
        core_rst_n = 1'b1;
      end
    join
    if (data !== 32'h0)
      fail($sformatf("read of CONTROL requested in the core reset returns 0x%08h, expected 0x00000000", data));
    wait_init();
    expect_reg(REG_CONTROL, 32'h7);

    // core reset swept across a transmit transfer
    $display("INFO resets: core reset swept across a transmit cell");
    for (int offset = 0; offset < 27; offset += 4) begin
      pulse_reset(1'b1, 1'b0, 1'b0);
      #(700.0 * core_period);
      reg_write(REG_FILL_RATE_HI, {LINE_RATE, LINE_RATE});
      reg_write(REG_FILL_COMMAND, 32'd1);
      conf_known[0] = 1'b1;
      conf_pcr[0] = LINE_RATE;
      conf_mcr[0] = 16'h0;
      announce(0, 100);
      qc_send();
      wait (tx_word == offset + 1);
      earlier = cells_seen;
      core_rst_n = 1'b0;
      wait (tx_word < 0);
      if (cells_seen != earlier + 1) fail($sformatf("tx cell cut by a core reset at word %0d", offset));
      #200.0;
      after_core_reset();
      core_rst_n = 1'b1;
    end
    check_init_time();
    expect_reg(REG_RX_CELLS, 32'd0);
    rx_queue(brm_cell(11'd9, 1'b0, 1'b0, 1'b1, 16'h0));
    rx_queue(brm_cell(11'd9, 1'b0, 1'b0, 1'b1, 16'h0));
    rx_wait_idle();
    #2000.0;
    expect_reg(REG_RX_CELLS, 32'd2);
  endtask

  // memory BIST
  function automatic string bist_macro_name(input int index);
    string names[10] = '{"u_rate0", "u_rate1", "u_rate2", "u_rate3", "u_param0", "u_param1", "u_param2", "u_param3",
                         "u_cal_head", "u_cal_tail"};
    return names[index];
  endfunction

  task automatic run_bist();
    logic [31:0] data;
    logic [21:0] param;
    logic [9:0] fail_mask;
    string flagged;
    int earlier;
    real released;
    real deadline;

    // A fault case names the macros that BIST must flag
    fail_mask = '0;
    if ($value$plusargs("bist_fail_mask=%h", fail_mask))
      $display("INFO bist: expecting fail flags 0x%03h", fail_mask);

    param = fill_param(3'd2, 4'd1, 4'd1, 3'd0, 8'd8);
    set_control(1'b1, 1'b1, 1'b1);
    configure(20, 20, rate_code(5832000.0 / 8.0), rate_code(5832000.0 / 8.0), 16'h0, 16'h0, param);
    announce(20, 3000);
    qc_send();
    wait_slots(200.0);

    // bist_mode alone must not stop the chip
    bist_mode = 1'b1;
    earlier = release_count[20];
    wait_slots(100.0);
    expect_reg(REG_STATUS, 32'h1, 32'h3);
    if (release_count[20] == earlier) fail("bist_mode without a core reset stopped the releases");

    // enter BIST
    $display("INFO bist: entering BIST through a core reset");
    core_rst_n = 1'b0;
    wait (tx_word < 0);
    #200.0;
    after_core_reset();
    bist_phase = 1'b1;
    tx_quiet = 1'b1;
    core_rst_n = 1'b1;
    released = $realtime;
    deadline = released + 200000.0 * core_period;
    init_watch = 1'b0;
    #2000.0;
    expect_reg(REG_STATUS, 32'h2, 32'h2);

    // poll until 200,000 core cycles after the reset
    do begin
      #(($realtime + 50000.0 < deadline) ? 50000.0 : deadline - $realtime);
      reg_read(REG_BIST_RESULT, data);
    end while (!data[16] && $realtime < deadline);
    $display("INFO bist: BIST_RESULT 0x%08h read %0.0f core cycles after the reset", data,
             ($realtime - released) / core_period);
    flagged = "";
    for (int index = 0; index < 10; index++) begin
      if (data[index]) flagged = {flagged, " ", bist_macro_name(index)};
    end
    $display("INFO bist: flagged macros:%s", flagged == "" ? " none" : flagged);
    expect_equal("BIST_RESULT within 200,000 core cycles", data, {15'h0, 1'b1, 6'h0, fail_mask});
    expect_reg(REG_STATUS, fail_mask != '0 ? 32'hE : 32'h6, 32'hE);

    // leave BIST and run traffic again
    $display("INFO bist: leaving BIST through a core reset");
    bist_mode = 1'b0;
    pulse_reset(1'b1, 1'b0, 1'b0);
    bist_phase = 1'b0;
    tx_quiet = 1'b0;
    check_init_time();
    expect_reg(REG_STATUS, 32'h1, 32'hF);
    expect_reg(REG_BIST_RESULT, 32'h0);
    set_control(1'b1, 1'b1, 1'b1);
    configure(20, 20, rate_code(5832000.0 / 8.0), rate_code(5832000.0 / 8.0), 16'h0, 16'h0, param);
    announce(20, 30);
    qc_send();
    wait_slots(400.0);
    flush_tokens();
    if (dev_queue[20] != 0) fail($sformatf("%0d cells without tokens after BIST", dev_queue[20]));
  endtask

  // receive errors, Clav sharing and transmit stalls
  task automatic run_cells();
    logic [15:0] acr;
    logic [15:0] pcr;
    logic [63:0] word;
    cell_t words;
    int good;
    int whole;
    int malformed;
    int earlier;
    logic [31:0] lost;
    logic [31:0] lost_before;
    int least;
    int most;

    set_control(1'b0, 1'b1, 1'b1, 5'd17, 5'd23);
    pcr = rate_code(200000.0);
    acr = pcr;
    configure(50, 50, acr, pcr, 16'h0, pcr, fill_param(3'd2, 4'd3, 4'd2, 3'd0, 8'd8));
    good = 0;
    whole = 0;
    malformed = 0;

    // good cells with pauses
    $display("INFO cells: good, bad and malformed receive cells");
    for (int index = 0; index < 4; index++) begin
      rx_queue(brm_cell(11'd50, 1'b0, 1'b1, 1'b0, pcr), 0, 0, 1);
      acr = brm_acr(acr, pcr, 16'h0, 4'd3, 4'd2, 1'b1, 1'b0, pcr);
      good++;
      whole++;
    end

    // CRC-10 errors
    words = brm_cell(11'd50, 1'b0, 1'b1, 1'b0, pcr);
    words[26][0] = ~words[26][0];
    rx_queue(words);
    words = brm_cell(11'd50, 1'b0, 1'b1, 1'b0, pcr);
    words[3][15] = ~words[3][15];
    rx_queue(words);
    whole += 2;

    // misaddressed or of an unknown kind
    words = brm_cell(11'd50, 1'b0, 1'b1, 1'b0, pcr);
    words[0][4] = 1'b1;
    rx_queue(seal(words));
    words = brm_cell(11'd50, 1'b0, 1'b1, 1'b0, pcr);
    words[0][3:0] = 4'h1;
    rx_queue(seal(words));
    words = brm_cell(11'd50, 1'b0, 1'b1, 1'b0, pcr);
    words[1][15:4] = 12'd2049 & 12'hFFF;
    words[0][3:0] = 4'd0;
    rx_queue(seal(words));
    rx_queue(rm_cell(11'd50, 1'b0, 1'b0, 1'b1, 1'b0, pcr, 16'h0, 16'h0));
    words = brm_cell(11'd50, 1'b0, 1'b1, 1'b0, pcr);
    words[3][15:8] = 8'h02;
    rx_queue(seal(words));
    words = brm_cell(11'd50, 1'b0, 1'b1, 1'b0, pcr);
    words[1][3:1] = 3'b000;
    rx_queue(seal(words));
    words = qc_cell({11{qc_message(1'b0, 11'd50, 12'd1)}});
    words[1][3:1] = 3'b010;
    rx_queue(seal(words));
    malformed += 7;
    whole += 7;

    // cut short, then a good cell
    rx_queue(brm_cell(11'd50, 1'b0, 1'b1, 1'b0, pcr), 12);
    rx_queue(brm_cell(11'd50, 1'b0, 1'b1, 1'b0, pcr));
    acr = brm_acr(acr, pcr, 16'h0, 4'd3, 4'd2, 1'b1, 1'b0, pcr);
    malformed++;
    good++;
    whole++;
    rx_wait_idle();
    #3000.0;
    expect_reg(REG_RX_CELLS, 32'(whole));
    expect_reg(REG_RX_BRM_CELLS, 32'(good));
    expect_reg(REG_RX_CRC_ERRORS, 32'd2);
    expect_reg(REG_RX_MALFORMED, 32'(malformed));
    read_rate(50, word);
    expect_equal("rate word after good and bad cells", word, rate_image(acr, pcr, 16'h0, pcr));

    // cell sent while Clav answered 0
    $display("INFO cells: cell sent against rx_clav 0");
    set_control(1'b0, 1'b0, 1'b1, 5'd17, 5'd23);
    #3000.0;
    rx_queue(brm_cell(11'd50, 1'b0, 1'b1, 1'b0, pcr), 0, 1);
    rx_wait_idle();
    #2000.0;
    set_control(1'b0, 1'b1, 1'b1, 5'd17, 5'd23);
    expect_reg(REG_RX_DROPPED, 32'd1);
    expect_reg(REG_RX_BRM_CELLS, 32'(good));

    // transmit slave that stalls
    $display("INFO cells: transmit stalls");

    // fill Nrm codes 3 to 6, one to each connection
    for (int c = 60; c <= 63; c++) begin
      configure(c, c, rate_code(5832000.0 / 6.0), rate_code(5832000.0 / 6.0), 16'h0, 16'h0,
                fill_param(3'(c - 57), 4'd1, 4'd1, 3'd0, 8'd8));
      table_read(TABLE_PARAM, c, word);
      expect_equal($sformatf("parameter word %0d after the fill", c), word & ~(64'h7FF << 53),
                   filled_param(11'(c), fill_param(3'(c - 57), 4'd1, 4'd1, 3'd0, 8'd8)));
    end
    for (int c = 60; c <= 63; c++) announce(c, 150);
    set_control(1'b1, 1'b1, 1'b1, 5'd17, 5'd23);
    qc_send();
    for (int index = 0; index < 60; index++) begin
      repeat (10 + $urandom % 150) @(negedge port_clk);
      tx_avail = ~tx_avail;
    end
    tx_avail = 1'b1;
    wait_slots(1200.0);
    flush_tokens();
    for (int c = 60; c <= 63; c++) begin
      if (dev_queue[c] != 0) fail($sformatf("connection %0d has %0d cells without tokens after stalls", c, dev_queue[c]));
      frm_bounds(150, c % nrm_value(3'(c - 57)), nrm_value(3'(c - 57)), least, most);
      expect_equal($sformatf("forward RM cells of connection %0d (Nrm %0d)", c, nrm_value(3'(c - 57))), frm_count[c],
                   least);
    end

    // Connection 255, whose number ends in eight ones, filled with each Nrm
    // code in turn: the seeded cells-since-FRM count takes every bit of the
    // code's mask. Nrm 256 comes last, so the count of 255 makes the
    // connection's first cell a forward RM cell, and one queued cell brings
    // one forward RM cell with its token.
    $display("INFO cells: fills of connection 255 with Nrm codes 0 to 7, then one cell at Nrm 256");
    for (int code = 0; code <= 7; code++) begin
      configure(255, 255, rate_code(5832000.0 / 6.0), rate_code(5832000.0 / 6.0), 16'h0, 16'h0,
                fill_param(3'(code), 4'd1, 4'd1, 3'd0, 8'd8));
      table_read(TABLE_PARAM, 255, word);
      expect_equal($sformatf("parameter word 255 after the fill with Nrm code %0d", code), word & ~(64'h7FF << 53),
                   filled_param(11'd255, fill_param(3'(code), 4'd1, 4'd1, 3'd0, 8'd8)));
    end
    announce(255, 1);
    qc_send();
    rx_wait_idle();
    wait_slots(20.0);
    flush_tokens();
    expect_equal("tokens of connection 255 (Nrm 256)", token_count[255], 1);
    frm_bounds(1, 255 % nrm_value(3'd7), nrm_value(3'd7), least, most);
    expect_equal("forward RM cells of connection 255 (Nrm 256)", frm_count[255], least);

    // core reset with cells waiting for the slave
    $display("INFO cells: core reset drops the cells not yet started");
    for (int c = 60; c <= 63; c++) announce(c, 300);
    qc_send();
    rx_wait_idle();
    wait_slots(50.0);
    reg_read(REG_LOST_SLOTS, lost_before);
    tx_avail = 1'b0;
    repeat (4) @(negedge port_clk);
    wait (tx_word < 0);
    wait_slots(300.0);
    reg_read(REG_LOST_SLOTS, lost);
    $display("INFO cells: %0d slots lost with the slave stalled", lost - lost_before);
    if (lost == lost_before) fail("the transmit side never filled while the slave stalled");
    earlier = cells_seen;
    core_rst_n = 1'b0;
    #200.0;
    after_core_reset();
    core_rst_n = 1'b1;
    tx_quiet = 1'b1;
    tx_avail = 1'b1;
    #30000.0;
    tx_quiet = 1'b0;
    if (cells_seen != earlier) fail($sformatf("%0d tx cells sent after the core reset", cells_seen - earlier));
    check_init_time();
  endtask

  // watchdog
  initial begin
    real limit;
    limit = 8.0e6;
    #(limit);
    $display("ERROR watchdog expired at %0.0f ns", $realtime);
    $display("BENCH FAIL");
    $finish;
  end

  // run selection
  initial begin
    void'($value$plusargs("test=%s", test_name));
    stop_at_error = $test$plusargs("stop_at_error");
    $display("INFO run %s, core clock %0.3f ns", test_name, core_period);

    // random inputs before the first reset
    repeat (40) begin
      @(negedge port_clk);
      rx_data = 16'($urandom);
      rx_addr = 5'($urandom);
      rx_enb_n = 1'b1;
    end
    rx_addr = 5'd31;
    power_up();
    $display("INFO chip initialised at %0.0f ns", $realtime);

    case (test_name)
      "workload": run_workload();
      "registers": run_registers();
      "rates": run_rates();
      "queues": run_queues();
      "calendar": run_calendar();
      "lowrate": run_lowrate();
      "resets": run_resets();
      "bist": run_bist();
      "cells": run_cells();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    #2000.0;
    $display("INFO %0d tx cells, %0d tokens, %0d forward RM cells, %0d rx cells sent", cells_seen, tokens_seen,
             frms_seen, rx_cells_sent);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("INFO %0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
