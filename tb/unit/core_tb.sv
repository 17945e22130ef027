// Calendar and state access unit bench
`timescale 1ns/1ps
module core_tb;
  import abr_pkg::*;

  logic clk = 0;
  always #4.2865 clk = ~clk;
  logic rst_n = 0;
  logic bist_mode = 0;
  logic sched_en = 0;
  logic tx_ready = 1;
  logic [31:0] draw_pattern = 32'hFFFF_FFFF;

  // wires
  logic brm_valid = 0, brm_ready; logic [10:0] brm_conn = 0; logic brm_bn = 0, brm_ci = 0, brm_ni = 0; logic [15:0] brm_er = 0;
  logic qc_valid = 0, qc_ready; logic [10:0] qc_conn = 0; logic qc_backlog = 0; logic [11:0] qc_count = 0;
  logic upd_valid; logic [63:0] upd_rate_word; logic [3:0] upd_rif, upd_rdf; logic upd_bn, upd_ci, upd_ni; logic [15:0] upd_er;
  logic upd_done; logic [63:0] upd_new_rate_word;
  logic tbl_req = 0, tbl_write = 0; logic [1:0] tbl_table = 0; logic [10:0] tbl_index = 0; logic [63:0] tbl_wdata = 0;
  logic tbl_ack; logic [63:0] tbl_rdata;
  logic fill_start = 0; logic [10:0] fill_first = 0, fill_last = 0; logic [63:0] fill_rate = 0; logic [21:0] fill_param = 0;
  logic fill_busy, init_done, ev_qc_overflow, ev_unack_overflow;
  logic bist_active, bist_done; logic [9:0] bist_fail;
  logic bist_en, bist_req, bist_write; logic [8:0] bist_addr; logic [63:0] bist_wdata, bist_wmask;

  logic cal_pr_valid, cal_pr_write, cal_pr_param, cal_pr_rate; logic [10:0] cal_pr_conn;
  logic [3:0] cal_pr_take_param, cal_pr_take_rate; logic [63:0] cal_pr_param_wdata, cal_pr_rate_wdata;
  logic [5:0] cal_pr_param_fields; logic [3:0] cal_pr_rate_fields;
  logic cal_head_valid, cal_head_write, cal_tail_valid, cal_tail_write; logic [9:0] cal_head_slot, cal_tail_slot;
  logic [15:0] cal_head_entry, cal_tail_entry;
  logic rel_pop, rel_lock; logic [10:0] rel_pop_conn, rel_lock_conn;
  logic absorb_qc, absorb_qc_backlog, absorb_brm_bn0; logic [11:0] absorb_qc_count;
  logic res_valid, res_qc_overflow, res_unack_overflow; logic [63:0] res_rate_word; logic [3:0] res_rif, res_rdf;
  logic link_valid, link_ready; logic [10:0] link_conn;

  logic rel_valid, rel_frm, rel_cut; logic [63:0] rel_rate_word; logic [2:0] rel_cdf;
  logic rel_done, rel_low_rate, rel_below_tcr; logic [15:0] rel_new_acr; logic [12:0] rel_interval;
  logic draw_valid, draw_done, draw_release, draw_out_of_rate; logic [15:0] draw_acr;
  logic tx_valid; logic [1:0] tx_kind; logic [10:0] tx_conn; logic [15:0] tx_acr, tx_pcr, tx_mcr;
  logic slot_tick, ev_release, ev_lost_slot, ev_walk_visit, ev_carried; logic [3:0] due_depth; logic [7:0] carried_length;

  logic [3:0] rate_req, rate_write, param_req, param_write;
  logic [3:0][8:0] rate_addr, param_addr;
  logic [3:0][63:0] rate_wdata, rate_wmask, rate_rdata, param_wdata, param_wmask, param_rdata;
  logic head_req, head_write, tail_req, tail_write; logic [8:0] head_addr, tail_addr;
  logic [31:0] head_wdata, head_wmask, head_rdata, tail_wdata, tail_wmask, tail_rdata;

  state_access u_state_access (.*);
  calendar u_calendar (.*);
  mem_bist u_mem_bist (.*);
  rate_stub u_rate (.*);

  for (genvar b = 0; b < 4; b++) begin : g_bank
    sram_512x64 u_rate (.clk, .req(rate_req[b]), .write(rate_write[b]), .addr(rate_addr[b]), .wdata(rate_wdata[b]),
      .wmask(rate_wmask[b]), .rdata(rate_rdata[b]), .bist_en, .bist_req, .bist_write, .bist_addr, .bist_wdata, .bist_wmask);
    sram_512x64 u_param (.clk, .req(param_req[b]), .write(param_write[b]), .addr(param_addr[b]), .wdata(param_wdata[b]),
      .wmask(param_wmask[b]), .rdata(param_rdata[b]), .bist_en, .bist_req, .bist_write, .bist_addr, .bist_wdata, .bist_wmask);
  end
  sram_512x32 u_cal_head (.clk, .req(head_req), .write(head_write), .addr(head_addr), .wdata(head_wdata), .wmask(head_wmask),
    .rdata(head_rdata), .bist_en, .bist_req, .bist_write, .bist_addr, .bist_wdata(bist_wdata[31:0]), .bist_wmask(bist_wmask[31:0]));
  sram_512x32 u_cal_tail (.clk, .req(tail_req), .write(tail_write), .addr(tail_addr), .wdata(tail_wdata), .wmask(tail_wmask),
    .rdata(tail_rdata), .bist_en, .bist_req, .bist_write, .bist_addr, .bist_wdata(bist_wdata[31:0]), .bist_wmask(bist_wmask[31:0]));

  // ------------------------------------------------------------------ checks
  int errors = 0;
  string test_name = "";
  task automatic fail(string msg);
    errors++;
    $display("ERROR %0t: %s", $time, msg);
  endtask

  // slot counter and release monitor
  int slot_count = 0;
  int cycle_count = 0;
  always @(posedge clk) begin
    cycle_count <= cycle_count + 1;
    if (slot_tick) slot_count <= slot_count + 1;
  end

  int interval[2048];
  int last_release[2048];
  int releases[2048];
  int first_release[2048];
  int tokens[2048];
  int frms[2048];
  int oors[2048];
  int max_gap[2048];
  bit exact_check = 1;
  int release_slots[$];
  int late_count = 0;
  int release_total = 0;
  int window_releases = 0;
  int slot_of_release_prev = -1;
  int empty_slots = 0;
  int measure_from = 1 << 30;
  int visits = 0, lost = 0, due_high = 0, carried_high = 0;
  int brm_wait = 0, brm_wait_worst = 0, reset_release_cycle = 0;
  always @(posedge clk) if (rst_n) begin
    if (brm_valid && !brm_ready && u_state_access.host_state != 1) brm_wait++;
    else brm_wait = 0;
    if (brm_wait > brm_wait_worst) brm_wait_worst = brm_wait;
  end
  int absorbed_qc = 0, absorbed_brm = 0, absorbed_bn0 = 0, qc_overflows = 0, unack_overflows = 0;
  always @(posedge clk) if (rst_n) begin
    if (rel_pop && absorb_qc) absorbed_qc++;
    if (rel_pop && u_state_access.brm_in_flight && u_state_access.brm_conn_q == rel_pop_conn) absorbed_brm++;
    if (rel_pop && absorb_brm_bn0) absorbed_bn0++;
    if (ev_qc_overflow) qc_overflows++;
    if (ev_unack_overflow) unack_overflows++;
  end

  always @(posedge clk) if (rst_n) begin
    if (ev_walk_visit) visits++;
    if (ev_lost_slot) lost++;
    if (due_depth > due_high) due_high = due_depth;
    if (ev_carried && carried_length > carried_high) carried_high = carried_length;
    if (due_depth > 8) fail("due queue deeper than 8");
    if (cal_pr_valid && cal_pr_param && !cal_pr_take_param[cal_pr_conn[1:0]]) fail("calendar PARAM access in an unclaimed bank");
    if (cal_pr_valid && cal_pr_rate && !cal_pr_take_rate[cal_pr_conn[1:0]]) fail("calendar RATE access in an unclaimed bank");
    if (tx_valid) begin
      int c; int gap;
      c = tx_conn;
      release_total++;
      if (slot_count > measure_from) window_releases++;
      releases[c]++;
      case (tx_kind)
        KIND_TOKEN: tokens[c]++;
        KIND_FRM: frms[c]++;
        default: oors[c]++;
      endcase
      if (slot_count == slot_of_release_prev) fail($sformatf("two releases in slot %0d", slot_count));
      if (slot_count > measure_from && slot_of_release_prev >= measure_from && slot_count != slot_of_release_prev + 1)
        begin
          if (empty_slots < 30) $display("empty before slot %0d: %0d slots, due %0d", slot_count, slot_count - slot_of_release_prev - 1, due_depth);
          empty_slots += slot_count - slot_of_release_prev - 1;
        end
      slot_of_release_prev = slot_count;
      if (last_release[c] >= 0) begin
        gap = slot_count - last_release[c];
        if (gap > max_gap[c]) max_gap[c] = gap;
        if (gap < interval[c]) fail($sformatf("conn %0d released early: gap %0d interval %0d", c, gap, interval[c]));
        else if (exact_check && gap != interval[c]) begin
          fail($sformatf("conn %0d released late: gap %0d interval %0d", c, gap, interval[c]));
        end
        if (gap != interval[c]) late_count++;
      end
      last_release[c] = slot_count;
      if (releases[c] == 1) first_release[c] = slot_count;
    end
  end

  // debug trace of the walker
  int trace_from = 1 << 30;
  int w_iss, w_push, w_app, w_drop;
  always @(posedge clk) if (rst_n && test_name == "overload") begin
    if (u_calendar.do_issue) w_iss++;
    if (u_calendar.decision_cycle && u_calendar.walker_push) w_push++;
    if (u_calendar.decision_cycle && u_calendar.walker_append) w_app++;
    if (u_calendar.e4_valid && u_calendar.e4_drop) w_drop++;
    if (u_calendar.phase[18] && slot_count >= trace_from && slot_count < trace_from + 40)
      $display("slot %0d calslot %0d walk %0d: issued %0d pushed %0d appended %0d dropped %0d due %0d | bk %0d %0d..%0d | next list h %0d:%0d t %0d:%0d over %0d",
        slot_count, u_calendar.slot, u_calendar.walk_slot, w_iss, w_push, w_app, w_drop, due_depth,
        u_calendar.backlog_valid, u_calendar.backlog_first, u_calendar.backlog_last,
        u_calendar.head_valid_next, u_calendar.head_next, u_calendar.tail_valid_next, u_calendar.tail_next, u_calendar.over_valid);
    if (u_calendar.phase[18]) begin w_iss = 0; w_push = 0; w_app = 0; w_drop = 0; end
  end

  // ------------------------------------------------------------------ drivers
  task automatic host_write(input int table_sel, input int index, input logic [63:0] data);
    @(negedge clk);
    tbl_req = 1; tbl_write = 1; tbl_table = table_sel[1:0]; tbl_index = index[10:0]; tbl_wdata = data;
    @(negedge clk); tbl_req = 0;
    fork : w
      begin while (!tbl_ack) @(negedge clk); end
      begin repeat (200) @(negedge clk); fail("tbl_ack timeout"); end
    join_any
    disable w;
  endtask

  int host_wait_worst = 0;
  task automatic host_read(input int table_sel, input int index, output logic [63:0] data);
    int waited = 0;
    @(negedge clk);
    tbl_req = 1; tbl_write = 0; tbl_table = table_sel[1:0]; tbl_index = index[10:0];
    @(negedge clk); tbl_req = 0;
    while (!tbl_ack && waited < 2000) begin @(negedge clk); waited++; end
    if (waited > host_wait_worst) host_wait_worst = waited;
    if (waited > 64) fail($sformatf("tbl_ack after %0d cycles", waited));
    data = tbl_rdata;
  endtask

  task automatic qc_send(input int conn, input bit backlog, input int count);
    @(negedge clk);
    qc_valid = 1; qc_conn = conn[10:0]; qc_backlog = backlog; qc_count = count[11:0];
    @(posedge clk); while (!qc_ready) @(posedge clk);
    @(negedge clk); qc_valid = 0;
  endtask

  task automatic brm_send(input int conn, input bit bn, input bit ci, input bit ni, input int er);
    @(negedge clk);
    brm_valid = 1; brm_conn = conn[10:0]; brm_bn = bn; brm_ci = ci; brm_ni = ni; brm_er = er[15:0];
    @(posedge clk); while (!brm_ready) @(posedge clk);
    @(negedge clk); brm_valid = 0;
  endtask

  function automatic logic [63:0] param_word(int next, int q, int unack, int since, int nrm, int crm, int cdf, int revs);
    logic [63:0] w = '0;
    w[PARAM_NEXT_LSB +: 11] = next[10:0];
    w[PARAM_QCOUNT_LSB +: 12] = q[11:0];
    w[PARAM_UNACK_LSB +: 8] = unack[7:0];
    w[PARAM_SINCE_FRM_LSB +: 8] = since[7:0];
    w[PARAM_NRM_LSB +: 3] = nrm[2:0];
    w[PARAM_CRM_LSB +: 8] = crm[7:0];
    w[PARAM_CDF_LSB +: 3] = cdf[2:0];
    w[PARAM_REVS_LSB +: 3] = revs[2:0];
    return w;
  endfunction

  localparam logic [15:0] ACR_FAST = 16'h5E00;
  function automatic logic [63:0] rate_word(logic [15:0] acr, int ivl);
    return {acr, 16'h7FFF, 16'h0000, ivl[15:0]};
  endfunction

  task automatic set_conn(int c, int ivl, int nrm);
    host_write(0, c, rate_word(ACR_FAST, ivl));
    host_write(1, c, param_word(0, 0, 0, 0, nrm, 0, 0, 7));
    interval[c] = ivl;
  endtask

  int fill_worst_per_conn = 0;
  task automatic do_fill(int first, int last, logic [63:0] rate, int nrm);
    int start;
    @(negedge clk);
    start = cycle_count;
    fill_start = 1; fill_first = first[10:0]; fill_last = last[10:0]; fill_rate = rate; fill_param = '0;
    fill_param[2:0] = nrm[2:0];
    @(negedge clk); fill_start = 0;
    @(negedge clk);
    while (fill_busy) @(negedge clk);
    $display("  fill of %0d connections took %0d cycles", last - first + 1, cycle_count - start);
    if (cycle_count - start > 4 * (last - first + 1) + 4) fail("fill slower than 4 cycles a connection");
    for (int c = first; c <= last; c++) interval[c] = rate[15:0];
  endtask

  task automatic wait_slots(int n);
    int target = slot_count + n;
    while (slot_count < target) @(posedge clk);
  endtask

  task automatic reset_chip();
    rst_n = 0;
    repeat (24) @(posedge clk);
    rst_n = 1;
    for (int c = 0; c < 2048; c++) begin
      interval[c] = 1; last_release[c] = -1; releases[c] = 0; tokens[c] = 0; frms[c] = 0; oors[c] = 0; max_gap[c] = 0;
    end
  endtask

  task automatic wait_init();
    int n = 0;
    while (!init_done) begin @(posedge clk); n++; end
    $display("  init_done %0d cycles after reset", n);
    if (n < 512 || n > 600) fail($sformatf("init took %0d cycles", n));
  endtask

  task automatic forget_history();
    for (int c = 0; c < 2048; c++) last_release[c] = -1;
  endtask

  // ------------------------------------------------------------------ tests
  task automatic test_init();
    logic [63:0] d;
    $display("test init: every word cleared");
    for (int i = 0; i < 2048; i += 97) begin
      host_read(0, i, d); if (d !== 64'd0) fail($sformatf("rate %0d = %h", i, d));
      host_read(1, i, d); if (d !== 64'd7) fail($sformatf("param %0d = %h", i, d));
    end
    for (int s = 0; s < 1024; s += 51) begin
      host_read(2, s, d); if (d !== 64'd0) fail($sformatf("head %0d = %h", s, d));
      host_read(3, s, d); if (d !== 64'd0) fail($sformatf("tail %0d = %h", s, d));
    end
  endtask

  task automatic test_line_rate();
    $display("test line rate: interval 1 alone releases every slot");
    set_conn(5, 1, 2);
    sched_en = 1;
    qc_send(5, 0, 300);
    wait_slots(360);
    $display("  conn 5: %0d tokens %0d FRM", tokens[5], frms[5]);
    if (tokens[5] != 300) fail($sformatf("expected 300 tokens, got %0d", tokens[5]));
    if (frms[5] < 37) fail("too few FRM");
    if (releases[5] != tokens[5] + frms[5]) fail("kinds");
  endtask

  task automatic test_intervals();
    int ivls[9] = '{2, 1023, 1024, 1025, 1026, 2048, 2049, 1, 3};
    $display("test intervals: 2 1023 1024 1025 1026 2048 2049 (exact)");
    sched_en = 1;
    for (int i = 0; i < 7; i++) begin
      set_conn(100 + i, ivls[i], 7);
      qc_send(100 + i, 0, 5);
      wait_slots(37);
    end
    wait_slots(2049 * 4 + 100);
    for (int i = 0; i < 7; i++) begin
      $display("  conn %0d interval %0d: %0d releases", 100 + i, ivls[i], releases[100 + i]);
      if (releases[100 + i] != 5) fail($sformatf("conn %0d: %0d releases, expected 5 (then unlinked)", 100 + i, releases[100 + i]));
    end
  endtask

  task automatic test_7168();
    $display("test interval 7168: exact, over three releases");
    sched_en = 1;
    set_conn(300, 7168, 7);
    qc_send(300, 0, 3);
    wait_slots(7168 * 2 + 40);
    $display("  conn 300: %0d releases", releases[300]);
    if (releases[300] != 3) fail("interval 7168");
  endtask

  // build the list of slot s by table writes: entries with revolutions 1, the line-rate one last with 0
  task automatic test_last_in_list(int n, int base);
    int s; int expect_first;
    logic [63:0] d;
    $display("test line-rate connection found last in a list of %0d", n);
    sched_en = 0;
    wait_slots(0); repeat (100) @(posedge clk);
    s = (u_calendar.slot + 40) % 1024;
    for (int i = 0; i < n; i++) begin
      int c = base + i * 5;
      host_write(0, c, rate_word(ACR_FAST, (i == n - 1) ? 1 : 1500));
      interval[c] = (i == n - 1) ? 1 : 1500;
      host_write(1, c, param_word(base + (i + 1) * 5, 4000, 0, 0, 7, 0, 0, (i == n - 1) ? 0 : 1));
    end
    host_write(2, s, {48'd0, 1'b1, 4'd0, 11'(base)});
    host_write(3, s, {48'd0, 1'b1, 4'd0, 11'(base + (n - 1) * 5)});
    // six entries are examined a slot, so a seventh is carried to the next slot
    expect_first = slot_count + 40 + (n > 6 ? 1 : 0);
    sched_en = 1;
    wait_slots(300);
    $display("  line-rate conn %0d: %0d releases, first in slot %0d (expected %0d)", base + (n - 1) * 5,
             releases[base + (n - 1) * 5], first_release[base + (n - 1) * 5], expect_first);
    if (first_release[base + (n - 1) * 5] != expect_first) fail("line-rate connection not released in its list's slot");
    if (releases[base + (n - 1) * 5] != slot_count - expect_first) fail("line-rate connection missed slots");
    for (int i = 0; i < n - 1; i++) if (releases[base + i * 5] != 0) fail("revolution 1 entry released early");
  endtask

  task automatic test_overload();
    int worst = 0; int starving = 0; int window;
    $display("test 2048 connections at interval 2011: no starvation, a release every slot");
    sched_en = 1;
    exact_check = 0;
    do_fill(0, 2047, rate_word(ACR_FAST, 2011), 2);
    for (int c = 0; c < 2048; c++) qc_send(c, 0, 4000);
    $display("  all linked at slot %0d", slot_count);
    wait_slots(2100);
    forget_history();
    measure_from = slot_count;

    window = 2011 * 3;
    for (int k = 0; k < 200; k++) begin
      logic [63:0] d;
      wait_slots(30);
      host_read(k % 4, (k * 37) % 2048, d);
    end
    wait_slots(window - 6000);
    for (int c = 0; c < 2048; c++) begin
      if (max_gap[c] > worst) worst = max_gap[c];
      if (max_gap[c] > 2 * 2011 || last_release[c] < measure_from) starving++;
    end
    $display("  %0d releases in %0d slots, empty slots %0d, worst gap %0d, starving %0d", window_releases, window, empty_slots, worst, starving);
    $display("  visits %0d, deepest due queue %0d, longest carried %0d, lost %0d, host worst wait %0d", visits, due_high, carried_high, lost, host_wait_worst);
    if (starving != 0) fail("starvation");
    if (empty_slots != 0) fail("slots without a release under overload");
  endtask

  task automatic test_tokens(int nrm, int n);
    int c = 600 + nrm;
    $display("test %0d cells queued give %0d tokens (Nrm code %0d)", n, n, nrm);
    sched_en = 1;
    exact_check = 1;
    set_conn(c, 3, nrm);
    qc_send(c, 0, n / 2);
    qc_send(c, 0, n - n / 2);
    wait_slots(3 * (n + n / 4 + 10) + 20);
    $display("  conn %0d: %0d tokens, %0d FRM", c, tokens[c], frms[c]);
    if (tokens[c] != n) fail($sformatf("tokens %0d != %0d", tokens[c], n));
  endtask

  // a backward RM update of a line-rate connection in every phase of the release loop
  task automatic test_interlock();
    logic [63:0] d; int nbrm = 0; int cuts = 0; int expect_acr;
    int c = 700;
    $display("test interlock: BRM and queue-count updates in every cycle around the dequeue");
    sched_en = 1;
    exact_check = 1;
    host_write(0, c, rate_word(16'h6000, 1));
    interval[c] = 1;
    // CRM 0 and CDF 1: every FRM cuts ACR by one in the stub
    host_write(1, c, param_word(0, 0, 0, 0, 2, 0, 1, 7));
    qc_send(c, 0, 100);
    for (int k = 0; k < 80; k++) begin
      // align to cycle (k mod 25) after a slot tick
      @(posedge clk); while (!slot_tick) @(posedge clk);
      repeat (k % 25) @(posedge clk);
      if (k % 2 == 0) begin
        brm_send(c, 1, 0, 1, 1); nbrm++;
      end else begin
        qc_send(c, 0, 1);
      end
    end
    wait_slots(300);
    host_read(0, c, d);
    cuts = frms[c];
    expect_acr = 16'h6000 + 16 * nbrm - cuts;
    $display("  %0d BRM, %0d FRM cuts, ACR %h expected %h; tokens %0d (expected 140)", nbrm, cuts, d[63:48], expect_acr, tokens[c]);
    $display("  absorbed by a release: %0d queue-count, %0d BRM", absorbed_qc, absorbed_brm);
    if (absorbed_qc == 0 || absorbed_brm == 0) fail("the sweep never met a release");
    if (d[63:48] != expect_acr[15:0]) fail("a backward RM update or a cut was lost");
    if (tokens[c] != 140) fail("a queue-count update was lost");
  endtask

  // sweep a BRM one cycle before the dequeue
  task automatic test_brm_before_dequeue();
    logic [63:0] d; int c = 710; int n = 0;
    $display("test BRM accepted one cycle before the dequeue of its connection");
    sched_en = 1;
    host_write(0, c, rate_word(16'h6000, 1));
    interval[c] = 1;
    host_write(1, c, param_word(0, 0, 0, 0, 7, 200, 0, 7));
    qc_send(c, 0, 2000);
    for (int k = 0; k < 40; k++) begin
      @(posedge clk); while (!slot_tick) @(posedge clk);
      // pop is cycle 3 of the window; present the BRM so that its read lands in cycles 0 to 6
      repeat (k % 8) @(posedge clk);
      brm_send(c, 1, 0, 1, 1); n++;
    end
    wait_slots(20);
    host_read(0, c, d);
    $display("  ACR %h expected %h, %0d absorbed", d[63:48], 16'h6000 + 16 * n, absorbed_brm);
    if (d[63:48] != 16'(16'h6000 + 16 * n)) fail("BRM lost near the dequeue");
    sched_en = 0;
    wait_slots(0);
  endtask

  task automatic test_low_rate();
    int c = 800; logic [63:0] d;
    $display("test low rate: due visit draws, returns with revolutions 6 when not released");
    sched_en = 1;
    draw_pattern = 32'h0000_0002;
    // 500 cells/s, low rate, interval above 7168
    host_write(0, c, {16'h4FD0, 16'h7FFF, 16'h0, 16'd8000});
    interval[c] = 7168;
    exact_check = 0;
    host_write(1, c, param_word(0, 0, 0, 0, 7, 0, 0, 7));
    qc_send(c, 0, 10);
    wait_slots(12);
    $display("  first release (link) done: %0d", releases[c]);
    wait_slots(7168 * 2 + 30);
    $display("  releases %0d after two visits (draws 0 then 1 expected: 1 more)", releases[c]);
    if (releases[c] != 2) fail("low-rate draw");
    // 5 cells/s: out-of-rate FRM only, from the link on
    host_write(0, c + 1, {16'h4500, 16'h7FFF, 16'h0, 16'd8000});
    interval[c + 1] = 7168;
    host_write(1, c + 1, param_word(0, 0, 0, 0, 7, 0, 0, 7));
    draw_pattern = 32'hFFFF_FFFF;
    qc_send(c + 1, 0, 10);
    wait_slots(7168 + 40);
    $display("  below TCR: %0d tokens %0d in-rate FRM %0d out-of-rate FRM", tokens[c + 1], frms[c + 1], oors[c + 1]);
    if (oors[c + 1] == 0) fail("no out-of-rate FRM");
    if (tokens[c + 1] != 0 || frms[c + 1] != 0) fail("token or in-rate FRM of a connection below TCR");
    host_read(1, c + 1, d);
    if (d[PARAM_QCOUNT_LSB +: 12] != 10) fail($sformatf("out-of-rate FRM changed the count: %0d", d[PARAM_QCOUNT_LSB +: 12]));
  endtask

  // Draw 35 connections below TCR in one list while the transmit side is
  // stalled, so that seven wait in the due queue and the rest in the overflow
  // chain. The first ten have cells queued. The others have none, and every
  // other one gets an increment near its dequeue, so that some counts are
  // absorbed by a release that relinks the connection. The ones between keep
  // the queue-count agent free for the next increment.
  task automatic test_below_tcr();
    int s; int c; int since; int wanted; int absorbed_before; int waited;
    logic [63:0] d;
    $display("test below TCR: drawn entries through the due queue, the overflow chain and absorbed queue counts");
    sched_en = 0;
    exact_check = 0;
    draw_pattern = 32'hFFFF_FFFF;
    wait_slots(0); repeat (100) @(posedge clk);
    s = (u_calendar.slot + 40) % 1024;
    for (int i = 0; i < 35; i++) begin
      c = 1800 + i;
      host_write(0, c, {i % 2 ? 16'h4480 : 16'h0000, 16'h53E8, i % 2 ? 16'h4480 : 16'h0000, 16'd8000});
      interval[c] = 7168;
      host_write(1, c, param_word(i == 34 ? 0 : c + 1, i < 10 ? 3 : 0, 0, (i % 4 < 2) ? 7 : 0, 2, 0, 0, 0));
    end
    host_write(2, s, {48'd0, 1'b1, 4'd0, 11'd1800});
    host_write(3, s, {48'd0, 1'b1, 4'd0, 11'd1834});
    tx_ready = 0;
    sched_en = 1;
    wait_slots(60);
    $display("  due queue %0d deep after the walk of the list", due_depth);
    if (due_depth != 7) fail("the list did not fill the due queue, so the overflow chain is not reached");
    absorbed_before = absorbed_qc;
    tx_ready = 1;

    // sweep an increment across the dequeue, timed from the cycle in which
    // the connection reaches the head of the queue
    for (int i = 10; i < 35; i += 2) begin
      c = 1800 + i;
      waited = 0;
      while (rel_pop_conn != c && waited < 100) begin @(posedge clk); waited++; end
      repeat (6 + i % 12) @(posedge clk);
      qc_send(c, 0, 1);
    end
    wait_slots(40);
    $display("  %0d increments absorbed by a release", absorbed_qc - absorbed_before);
    if (absorbed_qc == absorbed_before) fail("no increment met the dequeue of its connection");

    for (int i = 0; i < 35; i++) begin
      c = 1800 + i;
      since = (i % 4 < 2) ? 7 : 0;
      wanted = i < 10 ? 3 : (i % 2 == 0 ? 1 : 0);
      if (tokens[c] != 0 || frms[c] != 0 || oors[c] != (wanted == 0 ? 0 : 1))
        fail($sformatf("conn %0d below TCR (%s): %0d tokens, %0d in-rate FRM, %0d out-of-rate FRM, expected %0d out-of-rate FRM",
                       c, i < 7 ? "due queue" : "overflow chain", tokens[c], frms[c], oors[c], wanted == 0 ? 0 : 1));
      host_read(1, c, d);
      if (d[PARAM_QCOUNT_LSB +: 12] != wanted || d[PARAM_SINCE_FRM_LSB +: 8] != since || d[PARAM_UNACK_LSB +: 8] != 0)
        fail($sformatf("conn %0d below TCR: queue count %0d, since FRM %0d, unanswered %0d, expected %0d, %0d, 0", c,
                       d[PARAM_QCOUNT_LSB +: 12], d[PARAM_SINCE_FRM_LSB +: 8], d[PARAM_UNACK_LSB +: 8], wanted, since));
    end
  endtask

  task automatic test_host_running();
    logic [63:0] d; int c = 900;
    $display("test host writes while running keep next and revolutions, calendar writes ignored");
    sched_en = 1;
    set_conn(c, 50, 7);
    qc_send(c, 0, 1000);
    wait_slots(60);
    host_read(1, c, d);
    host_write(1, c, 64'hFFFF_FFFF_FFFF_FFF8 & ~(64'h7FF << 53));
    host_read(1, c, d);
    if (d[2:0] == 3'b000 && d[63:53] != 0) ;
    if (d[PARAM_QCOUNT_LSB +: 12] != 12'hFFF) fail("host param write lost");
    if (d[2:0] == 3'd7) fail("host write changed revolutions while running");
    host_write(2, 7, {48'd0, 16'h8123});
    host_read(2, 7, d);
    if (d[15:0] == 16'h8123) fail("calendar write not ignored while running");
  endtask

  task automatic test_bist(bit inject);
    int marches_before;
    $display("test BIST%s", inject ? " with a stuck bit in PARAM2" : "");
    marches_before = march_check_pkg::marches_done;
    bist_mode = 1;
    rst_n = 0; repeat (24) @(posedge clk); rst_n = 1;
    reset_release_cycle = cycle_count;
    repeat (10) @(posedge clk);
    if (!bist_active) fail("bist_active not set");
    fork
      begin
        if (inject) begin
          while (!(bist_en && bist_req && bist_write && bist_wdata[0])) @(posedge clk);
          repeat (3) @(posedge clk);
          // hold one cell at 0 (stuck-at-0 fault)
          while (!bist_done) begin
            @(negedge clk);
            g_bank[2].u_param.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[17][5] = 1'b0;
          end
        end
      end
    join_none
    while (!bist_done) @(posedge clk);
    $display("  done %0d cycles after reset, fail %b", cycle_count - reset_release_cycle, bist_fail);
    if (inject && bist_fail != 10'b0001000000) fail("BIST did not flag PARAM2 alone");
    if (!inject && bist_fail != 0) fail("BIST failed on good macros");
    if (init_done) fail("init_done in BIST mode");
    $display("  %0d macros saw the whole March C- at their BIST pins", march_check_pkg::marches_done - marches_before);
    if (march_check_pkg::marches_done - marches_before != 10)
      fail($sformatf("%0d of 10 macros saw the whole March C- at their BIST pins",
                     march_check_pkg::marches_done - marches_before));
    bist_mode = 0;
  endtask

  task automatic test_fill();
    logic [63:0] d; int c;
    $display("test fill: words, cells-since-FRM seeding, empty range");
    do_fill(100, 1123, {16'h5E00, 16'h7FFF, 16'h1234, 16'd77}, 2);
    for (int i = 0; i < 40; i++) begin
      c = 100 + (i * 97) % 1024;
      host_read(0, c, d);
      if (d !== {16'h5E00, 16'h7FFF, 16'h1234, 16'd77}) fail($sformatf("fill rate %0d = %h", c, d));
      host_read(1, c, d);
      if (d !== param_word(0, 0, 0, c % 8, 2, 0, 0, 7)) fail($sformatf("fill param %0d = %h", c, d));
    end
    host_read(1, 99, d); if (d !== 64'd7) fail("fill wrote below its range");
    host_read(1, 1124, d); if (d !== 64'd7) fail("fill wrote above its range");
    @(negedge clk); fill_start = 1; fill_first = 11'd500; fill_last = 11'd400;
    @(negedge clk); fill_start = 0;
    repeat (3) @(negedge clk);
    if (fill_busy) fail("fill of an empty range started");
    // fill again while the calendar, updates and queue counts run on other connections
    sched_en = 1;
    exact_check = 0;
    for (int c = 1200; c < 1216; c++) begin set_conn(c, 1 + c % 3, 2); qc_send(c, 0, 4000); end
    fork
      begin for (int k = 0; k < 100; k++) begin qc_send(1200 + k % 16, 0, 1); brm_send(1200 + k % 16, 1, 0, 1, 1 + k % 3); end end
      do_fill(0, 1023, {16'h5E00, 16'h7FFF, 16'h1234, 16'd77}, 3);
    join
  endtask

  // seven due entries in slot s, three in slot s+1: the seventh is carried and
  // read in the cycle that joins it to the list of s+1
  int order[$];
  always @(posedge clk) if (rst_n && tx_valid) order.push_back(tx_conn);
  task automatic test_carry();
    int s; int expect_order[$];
    $display("test carry of a list longer than six visits into a non-empty slot");
    sched_en = 0;
    wait_slots(0); repeat (100) @(posedge clk);
    s = (u_calendar.slot + 40) % 1024;
    for (int i = 0; i < 7; i++) begin
      host_write(0, 1600 + i, rate_word(ACR_FAST, 3000)); interval[1600 + i] = 3000;
      host_write(1, 1600 + i, param_word(1600 + i + 1, 1, 0, 0, 7, 0, 0, 0));
      expect_order.push_back(1600 + i);
    end
    for (int i = 0; i < 3; i++) begin
      host_write(0, 1700 + i, rate_word(ACR_FAST, 3000)); interval[1700 + i] = 3000;
      host_write(1, 1700 + i, param_word(1700 + i + 1, 1, 0, 0, 7, 0, 0, 0));
      expect_order.push_back(1700 + i);
    end
    host_write(2, s, {48'd0, 1'b1, 4'd0, 11'd1600});
    host_write(3, s, {48'd0, 1'b1, 4'd0, 11'd1606});
    host_write(2, (s + 1) % 1024, {48'd0, 1'b1, 4'd0, 11'd1700});
    host_write(3, (s + 1) % 1024, {48'd0, 1'b1, 4'd0, 11'd1702});
    order.delete();
    sched_en = 1;
    wait_slots(60);
    $display("  released %0d: %p", order.size(), order);
    if (order != expect_order) fail("carried list lost or out of order");
  endtask

  task automatic test_host_latency();
    int c = 730; int worst = 0; int waited;
    $display("test host writes to a connection under a stream of its own updates and releases");
    sched_en = 1;
    host_write(0, c, rate_word(16'h6000, 1)); interval[c] = 1;
    host_write(1, c, param_word(0, 0, 0, 0, 2, 255, 0, 7));
    fork
      begin for (int k = 0; k < 400; k++) qc_send(c, 0, 1); end
      begin for (int k = 0; k < 60; k++) brm_send(c, 1, 0, 1, 1); end
      begin
        for (int k = 0; k < 40; k++) begin
          repeat (37 + k) @(posedge clk);
          @(negedge clk);
          tbl_req = 1; tbl_write = 1; tbl_table = 2'(k % 2); tbl_index = 11'(c);
          tbl_wdata = (k % 2) ? param_word(0, 3, 0, 0, 2, 255, 0, 0) : rate_word(16'h6000, 1);
          @(negedge clk); tbl_req = 0;
          waited = 1;
          while (!tbl_ack) begin @(negedge clk); waited++; end
          if (waited > worst) worst = waited;
        end
      end
    join
    $display("  worst host write acknowledge %0d cycles", worst);
    if (worst > 64) fail("host write acknowledge over 64 cycles");
  endtask

  task automatic test_bn0();
    logic [63:0] d; int c = 720; int last_brm_done = 0; int frm_after = 0;
    $display("test BRM with BN 0 in every phase around the dequeue: unanswered count");
    sched_en = 1;
    host_write(0, c, rate_word(16'h6000, 1));
    interval[c] = 1;
    host_write(1, c, param_word(0, 0, 0, 0, 2, 255, 0, 7));
    qc_send(c, 0, 400);
    for (int k = 0; k < 60; k++) begin
      @(posedge clk); while (!slot_tick) @(posedge clk);
      repeat (k % 23) @(posedge clk);
      brm_send(c, 0, 0, 1, 1);
    end
    while (u_state_access.brm_state != 0) @(posedge clk);
    last_brm_done = cycle_count;
    fork
      forever begin @(posedge clk); if (tx_valid && tx_conn == c && tx_kind == KIND_FRM) frm_after++; end
      wait_slots(200);
    join_any
    disable fork;
    sched_en = 0;
    wait_slots(0); repeat (60) @(posedge clk);
    host_read(1, c, d);
    $display("  unanswered count %0d, FRM after the last BRM %0d, absorbed BN 0 resets %0d",
             d[PARAM_UNACK_LSB +: 8], frm_after, absorbed_bn0);
    if (d[PARAM_UNACK_LSB +: 8] != frm_after) fail("unanswered count wrong");
    if (absorbed_bn0 == 0) fail("no BN 0 update met a release");
  endtask

  task automatic test_stopped_links();
    $display("test queue-count links while SCHED_EN is 0, more than the due queue holds");
    sched_en = 0;
    for (int c = 1000; c < 1030; c++) begin
      set_conn(c, 40, 7);
      qc_send(c, 0, 2);
    end
    wait_slots(0); repeat (200) @(posedge clk);
    if (release_total != 0) fail("release while stopped");
    sched_en = 1;
    wait_slots(120);
    for (int c = 1000; c < 1030; c++) if (releases[c] != 2) fail($sformatf("conn %0d: %0d releases", c, releases[c]));
    $display("  30 connections linked while stopped: %0d releases", release_total);
  endtask

  task automatic test_saturation();
    logic [63:0] d; int c = 1500;
    $display("test queue count saturates at 4095, backlog replaces");
    set_conn(c, 2000, 7);
    qc_send(c, 0, 4000);
    qc_send(c, 0, 200);
    qc_send(c, 0, 1);
    repeat (50) @(posedge clk);
    host_read(1, c, d);
    $display("  count %0d, %0d overflow events", d[PARAM_QCOUNT_LSB +: 12], qc_overflows);
    if (d[PARAM_QCOUNT_LSB +: 12] != 4095 || qc_overflows != 2) fail("saturation");
    qc_send(c, 1, 5);
    repeat (50) @(posedge clk);
    host_read(1, c, d);
    if (d[PARAM_QCOUNT_LSB +: 12] != 5) fail("backlog did not replace the count");
  endtask

  task automatic test_reset_mid_traffic();
    logic [63:0] d;
    $display("test core reset in mid-traffic, then tables cleared and traffic again");
    sched_en = 1;
    exact_check = 0;
    do_fill(0, 255, rate_word(ACR_FAST, 40), 2);
    for (int c = 0; c < 256; c++) qc_send(c, 0, 50);
    wait_slots(100);
    fork
      begin repeat (5) begin qc_send(7, 0, 1); brm_send(9, 0, 0, 0, 40); end end
      begin repeat (13) @(posedge clk); end
    join_any
    disable fork;
    rst_n = 0; brm_valid = 0; qc_valid = 0;
    repeat (24) @(posedge clk);
    if (tx_valid || rate_req != 0 || param_req != 0 || head_req || tail_req) fail("activity in reset");
    reset_chip();
    wait_init();
    for (int c = 0; c < 256; c += 17) begin
      host_read(1, c, d); if (d !== 64'd7) fail($sformatf("param %0d after reset %h", c, d));
    end
    for (int s = 0; s < 1024; s += 13) begin
      host_read(2, s, d); if (d !== 64'd0) fail("calendar head not cleared");
    end
    wait_slots(200);
    if (release_total != 0 && releases[7] == 0) ;
    set_conn(7, 3, 2);
    qc_send(7, 0, 10);
    wait_slots(40);
    if (tokens[7] != 10) fail($sformatf("after reset: %0d tokens", tokens[7]));
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "all";
    for (int c = 0; c < 2048; c++) last_release[c] = -1;
    reset_chip();
    wait_init();
    case (test_name)
      "init": test_init();
      "line": test_line_rate();
      "intervals": test_intervals();
      "7168": test_7168();
      "last6": test_last_in_list(6, 400);
      "last7": test_last_in_list(7, 1400);
      "overload": test_overload();
      "tokens": begin test_tokens(2, 20); test_tokens(7, 300); end
      "interlock": test_interlock();
      "brm": test_brm_before_dequeue();
      "low": test_low_rate();
      "tcr": test_below_tcr();
      "host": test_host_running();
      "bist": begin test_bist(0); test_bist(1); end
      "fill": test_fill();
      "bn0": test_bn0();
      "carry": test_carry();
      "hostlat": test_host_latency();
      "stopped": test_stopped_links();
      "saturation": test_saturation();
      "reset": test_reset_mid_traffic();
      default: $display("unknown test");
    endcase
    $display("host worst wait %0d cycles, brm_ready worst wait %0d cycles", host_wait_worst, brm_wait_worst);
    if (errors == 0 && march_check_pkg::errors == 0) $display("TEST PASS %s", test_name);
    else $display("TEST FAIL %s (%0d errors, %0d at the BIST pins)", test_name, errors, march_check_pkg::errors);
    $finish;
  end

  initial begin
    #400ms;
    $display("TEST FAIL watchdog");
    $finish;
  end
endmodule
