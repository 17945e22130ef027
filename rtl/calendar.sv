// Calendar scheduler

module calendar (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 sched_en,
  input  logic                 init_done,

  output logic                 rel_valid,
  output logic [63:0]          rel_rate_word,
  output logic                 rel_frm,
  output logic                 rel_cut,
  output logic [2:0]           rel_cdf,
  input  logic                 rel_done,
  input  logic [15:0]          rel_new_acr,
  input  logic [12:0]          rel_interval,
  input  logic                 rel_low_rate,
  input  logic                 rel_below_tcr,

  output logic                 draw_valid,
  output logic [15:0]          draw_acr,
  input  logic                 draw_done,
  input  logic                 draw_release,

  input  logic                 tx_ready,
  output logic                 tx_valid,
  output logic [1:0]           tx_kind,
  output logic [10:0]          tx_conn,
  output logic [15:0]          tx_acr,
  output logic [15:0]          tx_pcr,
  output logic [15:0]          tx_mcr,
  output logic                 slot_tick,

  output logic                 ev_release,
  output logic                 ev_lost_slot,
  output logic                 ev_walk_visit,
  output logic [3:0]           due_depth,
  output logic                 ev_carried,
  output logic [7:0]           carried_length,

  output logic                 cal_pr_valid,
  output logic                 cal_pr_write,
  output logic [10:0]          cal_pr_conn,
  output logic                 cal_pr_param,
  output logic                 cal_pr_rate,
  output logic [3:0]           cal_pr_take_param,
  output logic [3:0]           cal_pr_take_rate,
  output logic [63:0]          cal_pr_param_wdata,
  output logic [5:0]           cal_pr_param_fields,
  output logic [63:0]          cal_pr_rate_wdata,
  output logic [3:0]           cal_pr_rate_fields,
  output logic                 cal_head_valid,
  output logic                 cal_head_write,
  output logic [9:0]           cal_head_slot,
  output logic [15:0]          cal_head_entry,
  output logic                 cal_tail_valid,
  output logic                 cal_tail_write,
  output logic [9:0]           cal_tail_slot,
  output logic [15:0]          cal_tail_entry,

  output logic                 rel_pop,
  output logic [10:0]          rel_pop_conn,
  output logic                 rel_lock,
  output logic [10:0]          rel_lock_conn,
  input  logic                 absorb_qc,
  input  logic                 absorb_qc_backlog,
  input  logic [11:0]          absorb_qc_count,
  input  logic                 absorb_brm_bn0,
  output logic                 res_valid,
  output logic [63:0]          res_rate_word,
  output logic [3:0]           res_rif,
  output logic [3:0]           res_rdf,
  output logic                 res_qc_overflow,
  output logic                 res_unack_overflow,
  input  logic                 link_valid,
  input  logic [10:0]          link_conn,
  output logic                 link_ready,

  input  logic [3:0][63:0]     rate_rdata,
  input  logic [3:0][63:0]     param_rdata,
  input  logic [31:0]          head_rdata,
  input  logic [31:0]          tail_rdata
);

  import abr_pkg::*;

  // cycles of the 20-cycle window
  localparam logic [4:0] CYCLE_LAST = 5'd19;
  localparam logic [4:0] CYCLE_LINK = 5'd0;
  localparam logic [4:0] CYCLE_WRITE_BACK = 5'd2;
  localparam logic [4:0] CYCLE_POP = 5'd3;
  localparam logic [4:0] CYCLE_FINAL = 5'd4;
  localparam logic [4:0] CYCLE_AGE = 5'd5;
  localparam logic [4:0] CYCLE_REFILL = 5'd7;
  localparam logic [4:0] CYCLE_LINK_QUEUE = 5'd10;
  localparam logic [4:0] CYCLE_RESULT = 5'd13;
  localparam logic [4:0] CYCLE_RUN_SAMPLE = 5'd14;
  localparam logic [4:0] CYCLE_LIST_READ = 5'd15;
  localparam logic [4:0] CYCLE_CARRY = 5'd17;
  localparam logic [4:0] CYCLE_LIST_DATA = 5'd18;

  // field enables of the write ports
  localparam int FIELD_REVS = 0;
  localparam int FIELD_SINCE = 2;
  localparam int FIELD_UNACK = 3;
  localparam int FIELD_QCOUNT = 4;
  localparam int FIELD_NEXT = 5;
  localparam int FIELD_ACR = 3;

  localparam int DUE_PLACES = 8;

  // An ACR code below this is under 813.6 cells/s (814 = 2^9 x 1.58984375).
  localparam logic [14:0] LOW_RATE_LIMIT = {1'b1, 5'd9, 9'd302};

  // An ACR code below this is under the TCR of 10 cells/s.
  localparam logic [14:0] TCR_LIMIT = {1'b1, 5'd3, 9'd128};

  // slot timer
  logic [19:0] phase;
  logic        run_next;
  logic       active;
  logic [9:0] slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 20'd1;
      run_next <= 1'b0;
      active <= 1'b0;
      slot <= '0;
    end else if (init_done) begin
      phase <= {phase[18:0], phase[19]};
      if (phase[CYCLE_RUN_SAMPLE]) begin
        run_next <= sched_en;
      end
      if (phase[CYCLE_LAST]) begin
        active <= run_next;
        if (run_next) begin
          slot <= slot + 10'd1;
        end
      end
    end
  end

  assign slot_tick = active && phase[0];

  // cycle classes
  logic first_issue_cycle;
  logic next_issue_cycle;
  logic data_cycle;
  logic decision_cycle;

  always_comb begin
    first_issue_cycle = phase[19];
    next_issue_cycle = phase[2] || phase[5] || phase[8] || phase[11] || phase[14];
    data_cycle = next_issue_cycle || phase[17];
    decision_cycle = phase[1] || phase[6] || phase[9] || phase[12] || phase[15] || phase[18];
  end

  // due queue
  logic [DUE_PLACES-1:0][10:0] due_conn;
  logic [3:0]                  due_count;
  logic [3:0]                  due_old;
  logic                        due_room;

  // Keep the last place for a line-rate connection coming back.
  assign due_room = due_count <= 4'd6;

  // due connections that found the queue full, chained through their next fields
  logic        over_valid;
  logic [10:0] over_head;
  logic [10:0] over_tail;
  logic        refill_pending;
  logic        hold_valid;
  logic [10:0] hold_conn;

  // release start
  logic pop;
  logic lost;

  // Qualify the pop a cycle early so that only tx_ready is late.
  logic pop_due;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pop_due <= 1'b0;
    end else begin
      pop_due <= active && phase[CYCLE_POP - 5'd1] && due_count != 4'd0;
    end
  end

  assign pop = pop_due && tx_ready;
  assign lost = pop_due && !tx_ready;

  // walker state
  logic        list_read;
  logic [9:0]  list_slot;
  logic        head_valid_next;
  logic [10:0] head_next;
  logic        tail_valid_next;
  logic [10:0] tail_next;

  logic        backlog_valid;
  logic [10:0] backlog_first;
  logic [10:0] backlog_last;

  logic        walk_on;
  logic [9:0]  walk_slot;
  logic [10:0] walk_last;
  logic        link_pending;
  logic [10:0] link_tail;
  logic [10:0] link_head;
  logic        in_backlog;

  logic        prev_valid;
  logic [10:0] prev_conn;
  logic        prev_backlog;
  logic        prev_is_last;
  logic        prev_is_link;
  logic [1:0]  issued_delay;
  logic [7:0]  carried_count;

  // entry pipeline
  logic        e1_valid;
  logic [10:0] e1_conn;
  logic [2:0]  e1_revs;
  logic [14:0] e1_acr;
  logic        e2_valid;
  logic [10:0] e2_conn;
  logic        e2_due;
  logic        e2_drop;
  logic        e2_low;
  logic [2:0]  e2_revs;
  logic [14:0] e2_acr;
  logic        e3_valid;
  logic [10:0] e3_conn;
  logic        e3_due;
  logic        e3_drop;
  logic        e3_low;
  logic [2:0]  e3_revs;
  logic        e4_valid;
  logic [10:0] e4_conn;
  logic        e4_due;
  logic        e4_drop;
  logic        e4_low;
  logic [2:0]  e4_revs;

  // new list of the slot being walked
  logic        list_open;
  logic [9:0]  list_slot_open;
  logic        new_valid;
  logic [10:0] new_head;
  logic [10:0] new_tail;
  logic [2:0]  new_tail_revs;
  logic        new_tail_dirty;
  logic        final_valid;
  logic [10:0] final_conn;
  logic [2:0]  final_revs;

  // releaser state
  logic [12:0] rel_step;
  logic [10:0] rel_conn;
  logic        keep_qc;
  logic        keep_qc_backlog;
  logic [11:0] keep_qc_count;
  logic        keep_bn0;
  logic [63:0] rel_param;
  logic [63:0] rel_rate;
  logic        rel_qzero;
  logic        rel_frm_q;
  logic        rel_cut_q;
  logic [1:0]  rel_kind;
  logic [11:0] rel_qcount;
  logic [7:0]  rel_unack;
  logic [7:0]  rel_since;
  logic        rel_unack_full;
  logic [15:0] rel_acr_q;
  logic [12:0] rel_interval_q;
  logic        append_pending;
  logic [9:0]  target_q;
  logic        head_forward;
  logic [9:0]  head_forward_slot;
  logic [10:0] head_forward_conn;

  // read data of the entry just read and of the overflow head
  logic [63:0] entry_param;
  logic [63:0] entry_rate;
  logic [63:0] over_head_param;

  assign entry_param = param_rdata[prev_conn[1:0]];
  assign entry_rate = rate_rdata[prev_conn[1:0]];
  assign over_head_param = param_rdata[over_head[1:0]];

  // candidate entry of the walker
  logic [10:0] memory_next;
  logic        cand_valid;
  logic [10:0] cand;
  logic [10:0] cand_last;
  logic        issue_cycle;
  logic        do_issue;
  logic        do_carry;
  logic        backlog_now;

  always_comb begin
    memory_next = entry_param[PARAM_NEXT_LSB +: PARAM_NEXT_WIDTH];
    if (first_issue_cycle) begin
      cand_valid = run_next && (backlog_valid || head_valid_next);
      cand = backlog_valid ? backlog_first : head_next;
      cand_last = backlog_valid ? (tail_valid_next ? tail_next : backlog_last) : tail_next;
      issue_cycle = run_next;
    end else begin
      cand_valid = prev_valid && !prev_is_last;
      cand = prev_is_link ? link_head : memory_next;
      cand_last = walk_last;
      issue_cycle = next_issue_cycle && active && walk_on;
    end
    do_issue = issue_cycle && cand_valid;
    do_carry = phase[CYCLE_CARRY] && cand_valid;
    backlog_now = first_issue_cycle ? backlog_valid : in_backlog;
  end

  // walker
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      list_read <= 1'b0;
      list_slot <= '0;
      head_valid_next <= 1'b0;
      head_next <= '0;
      tail_valid_next <= 1'b0;
      tail_next <= '0;
      backlog_valid <= 1'b0;
      backlog_first <= '0;
      backlog_last <= '0;
      walk_on <= 1'b0;
      walk_slot <= '0;
      walk_last <= '0;
      link_pending <= 1'b0;
      link_tail <= '0;
      link_head <= '0;
      in_backlog <= 1'b0;
      prev_valid <= 1'b0;
      prev_conn <= '0;
      prev_backlog <= 1'b0;
      prev_is_last <= 1'b0;
      prev_is_link <= 1'b0;
      issued_delay <= '0;
      carried_count <= '0;
      ev_carried <= 1'b0;
      carried_length <= '0;
    end else begin
      ev_carried <= 1'b0;

      // read the lists of the slot after next
      if (init_done && phase[CYCLE_LIST_READ]) begin
        list_read <= run_next;
        list_slot <= slot + 10'd2;
      end

      // take the list ends, with the head that the releaser writes after the read
      if (phase[CYCLE_LIST_DATA] && list_read) begin
        if (head_forward && head_forward_slot == list_slot) begin
          head_valid_next <= 1'b1;
          head_next <= head_forward_conn;
        end else begin
          head_valid_next <= list_slot[0] ? head_rdata[16 + ENTRY_VALID_BIT] : head_rdata[ENTRY_VALID_BIT];
          head_next <= list_slot[0] ? head_rdata[26:16] : head_rdata[10:0];
        end
        tail_valid_next <= list_slot[0] ? tail_rdata[16 + ENTRY_VALID_BIT] : tail_rdata[ENTRY_VALID_BIT];
        tail_next <= list_slot[0] ? tail_rdata[26:16] : tail_rdata[10:0];
      end

      // start a walk, the carried list first
      if (first_issue_cycle && init_done) begin
        walk_on <= run_next;
        link_pending <= 1'b0;
        if (run_next) begin
          walk_slot <= list_slot;
          walk_last <= cand_last;
          link_pending <= backlog_valid && head_valid_next;
          link_tail <= backlog_last;
          link_head <= head_next;
          in_backlog <= backlog_valid;
          backlog_valid <= 1'b0;
        end
      end

      // follow the list
      if (first_issue_cycle || data_cycle) begin
        prev_valid <= do_issue;
        if (do_issue) begin
          prev_conn <= cand;
          prev_backlog <= backlog_now;
        end
      end
      if (issue_cycle && !cand_valid && !first_issue_cycle) begin
        walk_on <= 1'b0;
      end

      // carry what is left at the end of the window
      if (do_carry) begin
        backlog_valid <= 1'b1;
        backlog_first <= cand;
        backlog_last <= cand_last;
      end
      if (phase[CYCLE_CARRY]) begin
        walk_on <= 1'b0;
      end

      // compare each issued entry with the list ends
      prev_is_last <= prev_conn == walk_last;
      prev_is_link <= link_pending && prev_conn == link_tail;

      // count the carried entries until the walker catches up
      issued_delay <= {issued_delay[0], do_issue};
      if (do_issue && backlog_now && carried_count != 8'd255) begin
        carried_count <= carried_count + 8'd1;
        if (carried_count == 8'd254) begin
          ev_carried <= 1'b1;
          carried_length <= 8'd255;
        end
      end
      if (issued_delay[1] && prev_backlog && prev_conn == link_tail) begin
        in_backlog <= 1'b0;
        ev_carried <= 1'b1;
        carried_length <= carried_count;
        carried_count <= '0;
      end
    end
  end

  // entry pipeline, draw for low rates in its third stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e1_valid <= 1'b0;
      e1_conn <= '0;
      e1_revs <= '0;
      e1_acr <= '0;
      e2_valid <= 1'b0;
      e2_conn <= '0;
      e2_due <= 1'b0;
      e2_drop <= 1'b0;
      e2_low <= 1'b0;
      e2_revs <= '0;
      e2_acr <= '0;
      e3_valid <= 1'b0;
      e3_conn <= '0;
      e3_due <= 1'b0;
      e3_drop <= 1'b0;
      e3_low <= 1'b0;
      e3_revs <= '0;
      e4_valid <= 1'b0;
      e4_conn <= '0;
      e4_due <= 1'b0;
      e4_drop <= 1'b0;
      e4_low <= 1'b0;
      e4_revs <= '0;
    end else begin
      e1_valid <= data_cycle && prev_valid;
      e1_conn <= prev_conn;
      e1_revs <= entry_param[PARAM_REVS_LSB +: PARAM_REVS_WIDTH];
      e1_acr <= entry_rate[RATE_ACR_LSB +: 15];

      e2_valid <= e1_valid;
      e2_conn <= e1_conn;
      e2_due <= e1_revs == 3'd0;
      e2_drop <= e1_revs == REVS_UNLINKED;
      e2_low <= e1_acr < LOW_RATE_LIMIT;
      e2_revs <= e1_revs - 3'd1;
      e2_acr <= e1_acr;

      e3_valid <= e2_valid;
      e3_conn <= e2_conn;
      e3_due <= e2_due;
      e3_drop <= e2_drop;
      e3_low <= e2_low;
      e3_revs <= e2_revs;

      e4_valid <= e3_valid;
      e4_conn <= e3_conn;
      e4_due <= e3_due;
      e4_drop <= e3_drop;
      e4_low <= e3_low;
      e4_revs <= e3_revs;
    end
  end

  assign draw_valid = e2_valid && e2_due && e2_low;
  assign draw_acr = {1'b0, e2_acr};

  // decide each examined entry
  logic       entry_released;
  logic       walker_push;
  logic       walker_append;
  logic       push_to_queue;
  logic [2:0] append_revs;

  always_comb begin
    entry_released = e4_due && (!e4_low || (draw_done && draw_release));
    walker_push = decision_cycle && e4_valid && !e4_drop && entry_released;
    walker_append = decision_cycle && e4_valid && !e4_drop && !entry_released;
    push_to_queue = due_room && !over_valid;
    append_revs = e4_due ? 3'd6 : e4_revs;
  end

  assign ev_walk_visit = e4_valid;

  // release results
  logic        line_rate;
  logic [9:0]  target;
  logic [2:0]  relink_revs;
  logic        prepend;
  logic        sram_append;
  logic [12:0] qc_sum;
  logic [11:0] final_qcount;
  logic [7:0]  final_unack;
  logic        relink_now;
  logic [2:0]  final_rel_revs;
  logic        insert_due;
  logic [12:0] interval_less_two;

  always_comb begin
    line_rate = rel_interval_q == 13'd1;
    target = slot + rel_interval_q[9:0];
    interval_less_two = rel_interval_q - 13'd2;
    relink_revs = interval_less_two[12:10];
    prepend = !rel_qzero && !line_rate && list_open && target == list_slot_open;
    sram_append = !rel_qzero && !line_rate && !prepend;
    qc_sum = {1'b0, rel_qcount} + {1'b0, keep_qc_count};
    if (!keep_qc) begin
      final_qcount = rel_qcount;
    end else if (keep_qc_backlog) begin
      final_qcount = keep_qc_count;
    end else begin
      final_qcount = qc_sum[12] ? 12'hFFF : qc_sum[11:0];
    end
    final_unack = keep_bn0 ? 8'd0 : rel_unack;
    relink_now = rel_qzero && final_qcount != 12'd0;
    if (rel_qzero) begin
      final_rel_revs = relink_now ? 3'd0 : REVS_UNLINKED;
    end else if (line_rate) begin
      final_rel_revs = 3'd0;
    end else begin
      final_rel_revs = relink_revs;
    end
    insert_due = rel_step[9] && ((!rel_qzero && line_rate) || relink_now);
  end

  // new list of the slot being walked
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      list_open <= 1'b0;
      list_slot_open <= '0;
      new_valid <= 1'b0;
      new_head <= '0;
      new_tail <= '0;
      new_tail_revs <= '0;
      new_tail_dirty <= 1'b0;
      final_valid <= 1'b0;
      final_conn <= '0;
      final_revs <= '0;
    end else begin
      if (phase[CYCLE_WRITE_BACK] && init_done) begin
        final_valid <= list_open && new_valid && new_tail_dirty;
        final_conn <= new_tail;
        final_revs <= new_tail_revs;
        list_open <= active;
        list_slot_open <= walk_slot;
        new_valid <= 1'b0;
        new_tail_dirty <= 1'b0;
      end else if (walker_append) begin
        new_valid <= 1'b1;
        new_tail <= e4_conn;
        new_tail_revs <= append_revs;
        new_tail_dirty <= 1'b1;
        if (!new_valid) begin
          new_head <= e4_conn;
        end
      end else if (rel_step[9] && prepend) begin
        new_valid <= 1'b1;
        new_head <= rel_conn;
        if (!new_valid) begin
          new_tail <= rel_conn;
          new_tail_revs <= final_rel_revs;
          new_tail_dirty <= 1'b0;
        end
      end
      if (phase[CYCLE_FINAL]) begin
        final_valid <= 1'b0;
      end
    end
  end

  // releaser
  logic [2:0]  nrm_code;
  logic [7:0]  nrm_limit;
  logic [11:0] read_qcount;
  logic [7:0]  read_unack;
  logic [7:0]  read_since;
  logic [7:0]  read_crm;
  logic [2:0]  read_cdf;
  logic        read_qzero;
  logic        read_below_tcr;
  logic        read_frm;
  logic        read_token;
  logic [15:0] tail_entry;

  always_comb begin
    read_qcount = rel_param[PARAM_QCOUNT_LSB +: PARAM_QCOUNT_WIDTH];
    read_unack = rel_param[PARAM_UNACK_LSB +: PARAM_UNACK_WIDTH];
    read_since = rel_param[PARAM_SINCE_FRM_LSB +: PARAM_SINCE_FRM_WIDTH];
    read_crm = rel_param[PARAM_CRM_LSB +: PARAM_CRM_WIDTH];
    read_cdf = rel_param[PARAM_CDF_LSB +: PARAM_CDF_WIDTH];
    nrm_code = rel_param[PARAM_NRM_LSB +: PARAM_NRM_WIDTH];
    case (nrm_code)
      3'd3: nrm_limit = 8'd15;
      3'd4: nrm_limit = 8'd31;
      3'd5: nrm_limit = 8'd63;
      3'd6: nrm_limit = 8'd127;
      3'd7: nrm_limit = 8'd255;
      default: nrm_limit = 8'd7;
    endcase
    read_qzero = read_qcount == 12'd0;
    // Decide out of rate here, not at the draw, because links, the overflow
    // chain and relinks put connections into the due queue without a draw.
    read_below_tcr = rel_rate[RATE_ACR_LSB +: 15] < TCR_LIMIT;
    read_frm = !read_below_tcr && !read_qzero && read_since >= nrm_limit;
    read_token = !read_below_tcr && !read_qzero && !read_frm;
    tail_entry = target_q[0] ? tail_rdata[31:16] : tail_rdata[15:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rel_step <= '0;
      rel_conn <= '0;
      keep_qc <= 1'b0;
      keep_qc_backlog <= 1'b0;
      keep_qc_count <= '0;
      keep_bn0 <= 1'b0;
      rel_param <= '0;
      rel_rate <= '0;
      rel_qzero <= 1'b0;
      rel_frm_q <= 1'b0;
      rel_cut_q <= 1'b0;
      rel_kind <= '0;
      rel_qcount <= '0;
      rel_unack <= '0;
      rel_since <= '0;
      rel_unack_full <= 1'b0;
      rel_acr_q <= '0;
      rel_interval_q <= '0;
      append_pending <= 1'b0;
      target_q <= '0;
      head_forward <= 1'b0;
      head_forward_slot <= '0;
      head_forward_conn <= '0;
    end else begin
      rel_step <= {rel_step[11:0], pop};

      // take the head of the due queue, and any update of it in flight
      if (pop) begin
        rel_conn <= due_conn[0];
        keep_qc <= absorb_qc;
        keep_qc_backlog <= absorb_qc_backlog;
        keep_qc_count <= absorb_qc_count;
        keep_bn0 <= absorb_brm_bn0;
      end

      // capture the connection's words
      if (rel_step[2]) begin
        rel_param <= param_rdata[rel_conn[1:0]];
        rel_rate <= rate_rdata[rel_conn[1:0]];
      end

      // queue, Nrm and CRM decisions
      if (rel_step[3]) begin
        rel_qzero <= read_qzero;
        rel_frm_q <= read_frm;
        rel_cut_q <= read_frm && read_unack >= read_crm && read_cdf != 3'd0;
        rel_kind <= read_below_tcr ? KIND_FRM_OUT_OF_RATE : (read_frm ? KIND_FRM : KIND_TOKEN);
        rel_qcount <= read_token ? read_qcount - 12'd1 : read_qcount;
        rel_since <= read_frm ? 8'd0 : (read_token ? read_since + 8'd1 : read_since);
        rel_unack <= (read_frm && read_unack != 8'd255) ? read_unack + 8'd1 : read_unack;
        rel_unack_full <= read_frm && read_unack == 8'd255;
      end

      // rate engine result
      if (rel_step[8]) begin
        rel_acr_q <= rel_new_acr;
        rel_interval_q <= rel_interval;
      end

      // target slot
      if (rel_step[9]) begin
        append_pending <= sram_append;
        target_q <= target;
      end
      if (rel_step[12]) begin
        append_pending <= 1'b0;
      end

      // head written after the walker read the same slot's list
      if (rel_step[12]) begin
        head_forward <= append_pending && !tail_entry[ENTRY_VALID_BIT];
        head_forward_slot <= target_q;
        head_forward_conn <= rel_conn;
      end else if (phase[CYCLE_LAST]) begin
        head_forward <= 1'b0;
      end
    end
  end

  assign rel_pop = pop;
  assign rel_pop_conn = due_conn[0];
  assign rel_lock = |rel_step[9:0];
  assign rel_lock_conn = rel_conn;

  assign rel_valid = rel_step[4] && !rel_qzero;
  assign rel_rate_word = rel_rate;
  assign rel_frm = rel_frm_q;
  assign rel_cut = rel_cut_q;
  assign rel_cdf = rel_param[PARAM_CDF_LSB +: PARAM_CDF_WIDTH];

  assign tx_valid = rel_step[9] && !rel_qzero;
  assign tx_kind = rel_kind;
  assign tx_conn = rel_conn;
  assign tx_acr = rel_acr_q;
  assign tx_pcr = rel_rate[RATE_PCR_LSB +: 16];
  assign tx_mcr = rel_rate[RATE_MCR_LSB +: 16];

  assign res_valid = rel_step[9];
  assign res_rate_word = {rel_qzero ? rel_rate[RATE_ACR_LSB +: 16] : rel_acr_q, rel_rate[47:0]};
  assign res_rif = rel_param[PARAM_RIF_LSB +: PARAM_RIF_WIDTH];
  assign res_rdf = rel_param[PARAM_RDF_LSB +: PARAM_RDF_WIDTH];
  assign res_qc_overflow = rel_step[9] && keep_qc && !keep_qc_backlog && qc_sum[12];
  assign res_unack_overflow = rel_step[9] && !rel_qzero && rel_unack_full;

  // due queue: pop at cycle 3, one push in each other cycle
  logic        refill_now;
  logic        hold_now;
  logic        append_due;
  logic [10:0] append_conn;
  logic [DUE_PLACES-1:0][10:0] shifted_conn;
  logic [DUE_PLACES-1:0][10:0] next_conn;
  logic [3:0]                  next_old;
  logic [3:0]                  next_count;

  assign refill_now = phase[CYCLE_REFILL] && over_valid && due_room && init_done;
  assign hold_now = phase[CYCLE_LINK_QUEUE] && hold_valid;
  assign link_ready = !hold_valid;

  always_comb begin
    append_due = 1'b0;
    append_conn = e4_conn;
    if (walker_push && push_to_queue) begin
      append_due = 1'b1;
    end else if (refill_now) begin
      append_due = 1'b1;
      append_conn = over_head;
    end else if (hold_now && push_to_queue) begin
      append_due = 1'b1;
      append_conn = hold_conn;
    end

    // nothing else changes the queue in the pop cycle, so the pop selects last
    shifted_conn = {due_conn[DUE_PLACES-2:0], 11'd0};
    for (int i = 0; i < DUE_PLACES; i++) begin
      if (insert_due && i == int'(due_old)) begin
        next_conn[i] = rel_conn;
      end else if (insert_due && i > int'(due_old)) begin
        next_conn[i] = shifted_conn[i];
      end else if (append_due && i == int'(due_count)) begin
        next_conn[i] = append_conn;
      end else begin
        next_conn[i] = due_conn[i];
      end
    end
    next_count = due_count + {3'b000, insert_due || append_due};
    if (pop) begin
      next_conn = {11'd0, due_conn[DUE_PLACES-1:1]};
      next_count = due_count - 4'd1;
    end
    next_old = (pop && due_old != 4'd0) ? due_old - 4'd1 : due_old;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      due_conn <= '0;
      due_count <= '0;
      due_old <= '0;
    end else begin
      due_conn <= next_conn;
      due_count <= next_count;
      due_old <= phase[CYCLE_AGE] ? next_count : next_old;
    end
  end

  // overflow chain and the queue-count link holding place
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      over_valid <= 1'b0;
      over_head <= '0;
      over_tail <= '0;
      refill_pending <= 1'b0;
      hold_valid <= 1'b0;
      hold_conn <= '0;
    end else begin
      if (link_valid && !hold_valid) begin
        hold_valid <= 1'b1;
        hold_conn <= link_conn;
      end

      // move the oldest waiting connection into the queue, then read its successor
      refill_pending <= 1'b0;
      if (refill_now) begin
        if (over_head == over_tail) begin
          over_valid <= 1'b0;
        end else begin
          refill_pending <= 1'b1;
        end
      end
      if (refill_pending && phase[CYCLE_LINK_QUEUE]) begin
        over_head <= over_head_param[PARAM_NEXT_LSB +: PARAM_NEXT_WIDTH];
      end else if (refill_pending) begin
        refill_pending <= 1'b1;
      end

      if (walker_push && !push_to_queue) begin
        over_valid <= 1'b1;
        over_tail <= e4_conn;
        if (!over_valid) begin
          over_head <= e4_conn;
        end
      end
      if (hold_now) begin
        hold_valid <= 1'b0;
        if (!push_to_queue) begin
          over_valid <= 1'b1;
          over_tail <= hold_conn;
          if (!over_valid) begin
            over_head <= hold_conn;
          end
        end
      end
    end
  end

  assign due_depth = due_count;

  // statistics
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_lost_slot <= 1'b0;
    end else begin
      ev_lost_slot <= lost;
    end
  end

  assign ev_release = tx_valid;

  // requests to the rate and parameter macros, each source in its own cycles
  logic        sel_issue;
  logic        sel_link;
  logic        sel_over;
  logic        sel_new;
  logic        sel_pop;
  logic        sel_final;
  logic        sel_refill;
  logic        sel_hold;
  logic        sel_own;
  logic        sel_old_tail;
  logic [63:0] own_param_wdata;
  logic [5:0]  own_param_fields;

  always_comb begin
    sel_issue = do_issue;
    sel_link = phase[CYCLE_LINK] && link_pending;
    sel_over = walker_push && !push_to_queue && over_valid;
    sel_new = walker_append && new_valid;
    sel_pop = pop;
    sel_final = phase[CYCLE_FINAL] && final_valid;
    sel_refill = refill_now && over_head != over_tail;
    sel_hold = hold_now && !push_to_queue && over_valid;
    sel_own = rel_step[9];
    sel_old_tail = rel_step[12] && append_pending && tail_entry[ENTRY_VALID_BIT];

    own_param_wdata = '0;
    own_param_wdata[PARAM_NEXT_LSB +: PARAM_NEXT_WIDTH] = new_head;
    own_param_wdata[PARAM_QCOUNT_LSB +: PARAM_QCOUNT_WIDTH] = final_qcount;
    own_param_wdata[PARAM_UNACK_LSB +: PARAM_UNACK_WIDTH] = final_unack;
    own_param_wdata[PARAM_SINCE_FRM_LSB +: PARAM_SINCE_FRM_WIDTH] = rel_since;
    own_param_wdata[PARAM_REVS_LSB +: PARAM_REVS_WIDTH] = final_rel_revs;
    own_param_fields = '0;
    own_param_fields[FIELD_NEXT] = prepend && new_valid;
    own_param_fields[FIELD_QCOUNT] = 1'b1;
    own_param_fields[FIELD_UNACK] = 1'b1;
    own_param_fields[FIELD_SINCE] = 1'b1;
    own_param_fields[FIELD_REVS] = 1'b1;

    cal_pr_valid = sel_issue || sel_link || sel_over || sel_new || sel_pop || sel_final
                || sel_refill || sel_hold || sel_own || sel_old_tail;
    cal_pr_write = sel_link || sel_over || sel_new || sel_final || sel_hold || sel_own || sel_old_tail;
    cal_pr_param = cal_pr_valid;
    cal_pr_rate = sel_issue || sel_pop || (sel_own && !rel_qzero);
    cal_pr_conn = ({11{sel_issue}} & cand)
                | ({11{sel_link}} & link_tail)
                | ({11{sel_over}} & over_tail)
                | ({11{sel_new}} & new_tail)
                | ({11{sel_pop}} & due_conn[0])
                | ({11{sel_final}} & final_conn)
                | ({11{sel_refill}} & over_head)
                | ({11{sel_hold}} & over_tail)
                | ({11{sel_own}} & rel_conn)
                | ({11{sel_old_tail}} & tail_entry[10:0]);

    cal_pr_param_wdata = {64{sel_own}} & own_param_wdata;
    cal_pr_param_wdata[PARAM_NEXT_LSB +: PARAM_NEXT_WIDTH] =
        ({11{sel_own}} & new_head)
      | ({11{sel_link}} & link_head)
      | ({11{sel_over || sel_new}} & e4_conn)
      | ({11{sel_hold}} & hold_conn)
      | ({11{sel_old_tail}} & rel_conn);
    cal_pr_param_wdata[PARAM_REVS_LSB +: PARAM_REVS_WIDTH] =
        ({3{sel_own}} & final_rel_revs)
      | ({3{sel_new}} & new_tail_revs)
      | ({3{sel_final}} & final_revs);
    cal_pr_param_fields = ({6{sel_own}} & own_param_fields);
    cal_pr_param_fields[FIELD_NEXT] = (sel_own && own_param_fields[FIELD_NEXT])
                                   || sel_link || sel_over || sel_new || sel_hold || sel_old_tail;
    cal_pr_param_fields[FIELD_REVS] = sel_own || sel_new || sel_final;
    cal_pr_rate_wdata = '0;
    cal_pr_rate_wdata[RATE_ACR_LSB +: 16] = rel_acr_q;
    cal_pr_rate_fields = '0;
    cal_pr_rate_fields[FIELD_ACR] = 1'b1;
  end

  // Claim the banks of next cycle's request now, from registered state, so
  // that the other requesters see the claims straight from flops. Where the
  // bank is not known early (a walker read, a link behind an old tail) every
  // bank is claimed, and where the target depends on the draw both are.
  logic [3:0] claim_param;
  logic [3:0] claim_rate;
  logic       next_decision;
  logic       next_may_append;
  logic       next_may_push;
  logic       over_may_fill;

  function automatic logic [3:0] bank_of(input logic [10:0] conn);
    return 4'b0001 << conn[1:0];
  endfunction

  always_comb begin
    claim_param = '0;
    claim_rate = '0;
    next_decision = phase[0] || phase[5] || phase[8] || phase[11] || phase[14] || phase[17];
    next_may_append = e3_valid && !e3_drop && (!e3_due || e3_low);
    next_may_push = e3_valid && e3_due;
    over_may_fill = over_valid || (walker_push && !push_to_queue);

    if ((phase[18] && run_next) || ((phase[1] || phase[4] || phase[7] || phase[10] || phase[13]) && active && walk_on)) begin
      claim_param = 4'b1111;
      claim_rate = 4'b1111;
    end
    if (phase[CYCLE_LAST] && run_next && backlog_valid && head_valid_next) begin
      claim_param = bank_of(backlog_last);
    end
    if (next_decision) begin
      if (next_may_append && new_valid) begin
        claim_param = claim_param | bank_of(new_tail);
      end
      if (next_may_push && !push_to_queue && over_valid) begin
        claim_param = claim_param | bank_of(over_tail);
      end
    end
    if (phase[2] && active && due_count != 4'd0) begin
      claim_param = bank_of(due_conn[0]);
      claim_rate = bank_of(due_conn[0]);
    end
    if (phase[3] && final_valid) begin
      claim_param = bank_of(final_conn);
    end
    if (phase[6] && over_may_fill) begin
      claim_param = (over_valid ? bank_of(over_head) : 4'b0000) | bank_of(e4_conn);
    end
    if (phase[9] && over_may_fill) begin
      claim_param = (over_valid ? bank_of(over_tail) : 4'b0000) | bank_of(e4_conn);
    end
    if (rel_step[8]) begin
      claim_param = bank_of(rel_conn);
      claim_rate = bank_of(rel_conn);
    end
    if (rel_step[11] && append_pending) begin
      claim_param = 4'b1111;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cal_pr_take_param <= '0;
      cal_pr_take_rate <= '0;
    end else begin
      cal_pr_take_param <= claim_param;
      cal_pr_take_rate <= claim_rate;
    end
  end

  // requests to the calendar macros
  logic [15:0] new_head_entry;
  logic [15:0] new_tail_entry;
  logic [15:0] rel_entry;

  assign new_head_entry = {new_valid, 4'b0000, new_head};
  assign new_tail_entry = {new_valid, 4'b0000, new_tail};
  assign rel_entry = {1'b1, 4'b0000, rel_conn};

  always_comb begin
    cal_head_valid = 1'b0;
    cal_head_write = 1'b0;
    cal_head_slot = '0;
    cal_head_entry = '0;
    cal_tail_valid = 1'b0;
    cal_tail_write = 1'b0;
    cal_tail_slot = '0;
    cal_tail_entry = '0;

    if (phase[CYCLE_WRITE_BACK] && list_open && init_done) begin
      // write back the new list of the walked slot
      cal_head_valid = 1'b1;
      cal_head_write = 1'b1;
      cal_head_slot = list_slot_open;
      cal_head_entry = new_head_entry;
      cal_tail_valid = 1'b1;
      cal_tail_write = 1'b1;
      cal_tail_slot = list_slot_open;
      cal_tail_entry = new_tail_entry;
    end else if (phase[CYCLE_LIST_READ] && run_next) begin
      // read the list ends of the slot after next
      cal_head_valid = 1'b1;
      cal_head_slot = slot + 10'd2;
      cal_tail_valid = 1'b1;
      cal_tail_slot = slot + 10'd2;
    end else if (rel_step[9] && sram_append) begin
      // read the tail of the target slot
      cal_tail_valid = 1'b1;
      cal_tail_slot = target;
    end else if (rel_step[10] && append_pending) begin
      // the released connection becomes the tail
      cal_tail_valid = 1'b1;
      cal_tail_write = 1'b1;
      cal_tail_slot = target_q;
      cal_tail_entry = rel_entry;
    end else if (rel_step[12] && append_pending) begin
      // write the head too if the list was empty, else only read it
      cal_head_valid = 1'b1;
      cal_head_write = !tail_entry[ENTRY_VALID_BIT];
      cal_head_slot = target_q;
      cal_head_entry = rel_entry;
    end
  end

endmodule
