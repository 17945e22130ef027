// Connection state access

module state_access (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 bist_active,

  input  logic                 brm_valid,
  output logic                 brm_ready,
  input  logic [10:0]          brm_conn,
  input  logic                 brm_bn,
  input  logic                 brm_ci,
  input  logic                 brm_ni,
  input  logic [15:0]          brm_er,

  input  logic                 qc_valid,
  output logic                 qc_ready,
  input  logic [10:0]          qc_conn,
  input  logic                 qc_backlog,
  input  logic [11:0]          qc_count,

  output logic                 upd_valid,
  output logic [63:0]          upd_rate_word,
  output logic [3:0]           upd_rif,
  output logic [3:0]           upd_rdf,
  output logic                 upd_bn,
  output logic                 upd_ci,
  output logic                 upd_ni,
  output logic [15:0]          upd_er,
  input  logic                 upd_done,
  input  logic [63:0]          upd_new_rate_word,

  input  logic                 tbl_req,
  input  logic                 tbl_write,
  input  logic [1:0]           tbl_table,
  input  logic [10:0]          tbl_index,
  input  logic [63:0]          tbl_wdata,
  output logic                 tbl_ack,
  output logic [63:0]          tbl_rdata,

  input  logic                 fill_start,
  input  logic [10:0]          fill_first,
  input  logic [10:0]          fill_last,
  input  logic [63:0]          fill_rate,
  input  logic [21:0]          fill_param,
  output logic                 fill_busy,
  input  logic                 sched_en,
  output logic                 init_done,
  output logic                 ev_qc_overflow,
  output logic                 ev_unack_overflow,

  input  logic                 cal_pr_valid,
  input  logic                 cal_pr_write,
  input  logic [10:0]          cal_pr_conn,
  input  logic                 cal_pr_param,
  input  logic                 cal_pr_rate,
  input  logic [3:0]           cal_pr_take_param,
  input  logic [3:0]           cal_pr_take_rate,
  input  logic [63:0]          cal_pr_param_wdata,
  input  logic [5:0]           cal_pr_param_fields,
  input  logic [63:0]          cal_pr_rate_wdata,
  input  logic [3:0]           cal_pr_rate_fields,
  input  logic                 cal_head_valid,
  input  logic                 cal_head_write,
  input  logic [9:0]           cal_head_slot,
  input  logic [15:0]          cal_head_entry,
  input  logic                 cal_tail_valid,
  input  logic                 cal_tail_write,
  input  logic [9:0]           cal_tail_slot,
  input  logic [15:0]          cal_tail_entry,
  input  logic                 rel_pop,
  input  logic [10:0]          rel_pop_conn,
  input  logic                 rel_lock,
  input  logic [10:0]          rel_lock_conn,
  output logic                 absorb_qc,
  output logic                 absorb_qc_backlog,
  output logic [11:0]          absorb_qc_count,
  output logic                 absorb_brm_bn0,
  input  logic                 res_valid,
  input  logic [63:0]          res_rate_word,
  input  logic [3:0]           res_rif,
  input  logic [3:0]           res_rdf,
  input  logic                 res_qc_overflow,
  input  logic                 res_unack_overflow,
  output logic                 link_valid,
  output logic [10:0]          link_conn,
  input  logic                 link_ready,

  output logic [3:0]           rate_req,
  output logic [3:0]           rate_write,
  output logic [3:0][8:0]      rate_addr,
  output logic [3:0][63:0]     rate_wdata,
  output logic [3:0][63:0]     rate_wmask,
  input  logic [3:0][63:0]     rate_rdata,
  output logic [3:0]           param_req,
  output logic [3:0]           param_write,
  output logic [3:0][8:0]      param_addr,
  output logic [3:0][63:0]     param_wdata,
  output logic [3:0][63:0]     param_wmask,
  input  logic [3:0][63:0]     param_rdata,
  output logic                 head_req,
  output logic                 head_write,
  output logic [8:0]           head_addr,
  output logic [31:0]          head_wdata,
  output logic [31:0]          head_wmask,
  input  logic [31:0]          head_rdata,
  output logic                 tail_req,
  output logic                 tail_write,
  output logic [8:0]           tail_addr,
  output logic [31:0]          tail_wdata,
  output logic [31:0]          tail_wmask,
  input  logic [31:0]          tail_rdata
);

  import abr_pkg::*;

  // field enables of the write ports
  localparam int FIELD_REVS = 0;
  localparam int FIELD_STATIC = 1;
  localparam int FIELD_SINCE = 2;
  localparam int FIELD_UNACK = 3;
  localparam int FIELD_QCOUNT = 4;
  localparam int FIELD_NEXT = 5;
  localparam int FIELD_ER = 0;
  localparam int FIELD_ACR = 3;

  localparam logic [5:0] PARAM_ALL = 6'b111111;
  localparam logic [5:0] PARAM_HOST_RUNNING = 6'b011110;
  localparam logic [3:0] RATE_ALL = 4'b1111;
  localparam logic [63:0] PARAM_CLEAR_WORD = 64'(REVS_UNLINKED) << PARAM_REVS_LSB;

  // A fill keeps next and revolutions, so that a connection that is in a list
  // keeps its place there and the list behind it stays whole.
  localparam logic [5:0] PARAM_FILL = 6'b011110;

  // clear and fill
  logic        init_write;
  logic [8:0]  init_addr;
  logic        fill_req;
  logic [10:0] fill_conn;
  logic [63:0] fill_rate_word;
  logic [63:0] fill_param_word;
  logic        fill_grant;

  table_init u_table_init (
    .clk            (clk),
    .rst_n          (rst_n),
    .enable         (!bist_active),
    .init_write     (init_write),
    .init_addr      (init_addr),
    .init_done      (init_done),
    .fill_start     (fill_start),
    .fill_first     (fill_first),
    .fill_last      (fill_last),
    .fill_rate      (fill_rate),
    .fill_param     (fill_param),
    .fill_busy      (fill_busy),
    .fill_req       (fill_req),
    .fill_conn      (fill_conn),
    .fill_rate_word (fill_rate_word),
    .fill_param_word(fill_param_word),
    .fill_grant     (fill_grant)
  );

  logic running;
  logic accepting;

  assign running = init_done && !bist_active;


  // backward RM agent
  typedef enum logic [2:0] {
    BRM_IDLE,
    BRM_READ,
    BRM_WAIT,
    BRM_UPDATE,
    BRM_WRITE,
    BRM_REDO_WAIT,
    BRM_REDO_UPDATE,
    BRM_REDO_WRITE
  } brm_state_t;

  brm_state_t  brm_state;
  logic [10:0] brm_conn_q;
  logic        brm_bn_q;
  logic        brm_ci_q;
  logic        brm_ni_q;
  logic [15:0] brm_er_q;
  logic [63:0] brm_word;
  logic [2:0]  brm_read_pipe;
  logic        brm_in_flight;
  logic        brm_grant;
  logic        redo_grant;

  // queue-count agent
  typedef enum logic [2:0] {
    QC_IDLE,
    QC_READ,
    QC_WAIT,
    QC_COMPUTE,
    QC_WRITE
  } qc_state_t;

  qc_state_t   qc_state;
  logic [10:0] qc_conn_q;
  logic        qc_backlog_q;
  logic [11:0] qc_count_q;
  logic [11:0] qc_old;
  logic [2:0]  qc_old_revs;
  logic [11:0] qc_new;
  logic        qc_link;
  logic        qc_saturated;
  logic [2:0]  qc_read_pipe;
  logic        qc_in_flight;
  logic        qc_grant;

  // host agent
  typedef enum logic [1:0] {
    HOST_IDLE,
    HOST_WAIT,
    HOST_READ,
    HOST_ACK
  } host_state_t;

  host_state_t host_state;
  logic        host_write_q;
  logic [1:0]  host_table_q;
  logic [10:0] host_index_q;
  logic [63:0] host_wdata_q;
  logic [2:0]  host_read_pipe;
  logic        host_grant;
  logic        host_skip;

  // Take no new update while a host write waits, so that a stream of updates
  // of its connection cannot hold the write past its acknowledge time.
  assign accepting = running && !(host_state == HOST_WAIT && host_write_q);

  // Connections with a release or an update in flight, checked a cycle
  // ahead on the next values of the connection registers so that the grants
  // see flops. Lock and busy flags are kept one cycle longer than needed.
  logic        lock_next;
  logic [10:0] rel_conn_next;
  logic        brm_accept;
  logic        qc_accept;
  logic        host_accept;
  logic        fill_begin;
  logic [10:0] brm_conn_next;
  logic [10:0] qc_conn_next;
  logic [10:0] host_index_next;
  logic        host_write_next;
  logic [1:0]  host_table_next;
  logic        brm_busy_next;
  logic        qc_busy_next;
  logic [10:0] fill_conn_step;
  logic        brm_blocked_q;
  logic        qc_blocked_q;
  logic        host_blocked_q;
  logic        fill_blocked_q;

  function automatic logic conn_busy(input logic [10:0] conn,
                                     input logic lock, input logic [10:0] lock_conn,
                                     input logic brm_busy, input logic [10:0] brm_busy_conn,
                                     input logic qc_busy, input logic [10:0] qc_busy_conn);
    return (lock && conn == lock_conn)
        || (brm_busy && conn == brm_busy_conn) || (qc_busy && conn == qc_busy_conn);
  endfunction

  always_comb begin
    lock_next = rel_pop || rel_lock;
    rel_conn_next = rel_pop ? rel_pop_conn : rel_lock_conn;
    brm_accept = brm_state == BRM_IDLE && brm_valid && accepting;
    qc_accept = qc_state == QC_IDLE && qc_valid && accepting;
    host_accept = host_state == HOST_IDLE && tbl_req;
    fill_begin = fill_start && !fill_busy && init_done;
    brm_conn_next = brm_accept ? brm_conn : brm_conn_q;
    qc_conn_next = qc_accept ? qc_conn : qc_conn_q;
    host_index_next = host_accept ? tbl_index : host_index_q;
    host_write_next = host_accept ? tbl_write : host_write_q;
    host_table_next = host_accept ? tbl_table : host_table_q;
    brm_busy_next = brm_state != BRM_IDLE || brm_accept;
    qc_busy_next = qc_state != QC_IDLE || qc_accept;
    fill_conn_step = fill_conn + 11'd1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      brm_blocked_q <= 1'b0;
      qc_blocked_q <= 1'b0;
      host_blocked_q <= 1'b0;
      fill_blocked_q <= 1'b0;
    end else begin
      brm_blocked_q <= lock_next && brm_conn_next == rel_conn_next;
      qc_blocked_q <= lock_next && qc_conn_next == rel_conn_next;
      host_blocked_q <= host_write_next && !host_table_next[1]
                     && conn_busy(host_index_next, lock_next, rel_conn_next,
                                  brm_busy_next, brm_conn_next, qc_busy_next, qc_conn_next);
      // the fill index moves on its grant, which comes late, so both are checked
      if (fill_begin) begin
        fill_blocked_q <= conn_busy(fill_first, lock_next, rel_conn_next,
                                    brm_busy_next, brm_conn_next, qc_busy_next, qc_conn_next);
      end else if (fill_grant) begin
        fill_blocked_q <= conn_busy(fill_conn_step, lock_next, rel_conn_next,
                                    brm_busy_next, brm_conn_next, qc_busy_next, qc_conn_next);
      end else begin
        fill_blocked_q <= conn_busy(fill_conn, lock_next, rel_conn_next,
                                    brm_busy_next, brm_conn_next, qc_busy_next, qc_conn_next);
      end
    end
  end

  // arbitration: calendar, redo write, backward RM, host, then fill and queue counts in turn
  logic       brm_wants;
  logic       brm_param;
  logic       brm_rate_grant;
  logic       host_wants;
  logic       host_rate_grant;
  logic       host_param_grant;
  logic       host_head_grant;
  logic       host_tail_grant;
  logic       qc_wants;
  logic       fill_wants;
  logic       qc_first;
  logic       fill_rate_free;
  logic       fill_param_free;
  logic       qc_param_free;
  logic [1:0] brm_bank;
  logic [1:0] qc_bank;
  logic [1:0] host_bank;
  logic [1:0] fill_bank;

  assign brm_bank = brm_conn_q[1:0];
  assign qc_bank = qc_conn_q[1:0];
  assign host_bank = host_index_q[1:0];
  assign fill_bank = fill_conn[1:0];

  // Form the bank grants from flops and the calendar's claim flops only,
  // because they select the wide port multiplexers. The host's head and tail
  // grants see the calendar's late requests and are kept apart from them.
  always_comb begin
    redo_grant = brm_state == BRM_REDO_WRITE && !cal_pr_take_rate[brm_bank];

    brm_param = brm_state == BRM_READ || !brm_bn_q;
    brm_wants = (brm_state == BRM_READ && !brm_blocked_q) || brm_state == BRM_WRITE;
    brm_grant = brm_wants && !cal_pr_take_rate[brm_bank]
             && !(brm_param && cal_pr_take_param[brm_bank]);
    brm_rate_grant = redo_grant || brm_grant;

    host_wants = host_state == HOST_WAIT && running && !host_skip && !host_blocked_q;
    host_rate_grant = host_wants && host_table_q == 2'd0 && !cal_pr_take_rate[host_bank]
                   && !(brm_rate_grant && brm_bank == host_bank);
    host_param_grant = host_wants && host_table_q == 2'd1 && !cal_pr_take_param[host_bank]
                    && !(brm_grant && brm_param && brm_bank == host_bank);
    host_head_grant = host_wants && host_table_q == 2'd2 && !cal_head_valid;
    host_tail_grant = host_wants && host_table_q == 2'd3 && !cal_tail_valid;
    host_grant = host_rate_grant || host_param_grant || host_head_grant || host_tail_grant;

    fill_wants = fill_req && running && !fill_blocked_q;
    fill_rate_free = !cal_pr_take_rate[fill_bank]
                  && !(brm_rate_grant && brm_bank == fill_bank)
                  && !(host_rate_grant && host_bank == fill_bank);
    fill_param_free = !cal_pr_take_param[fill_bank]
                   && !(brm_grant && brm_param && brm_bank == fill_bank)
                   && !(host_param_grant && host_bank == fill_bank);

    qc_wants = (qc_state == QC_READ && !qc_blocked_q) || (qc_state == QC_WRITE && (!qc_link || link_ready));
    qc_param_free = !cal_pr_take_param[qc_bank]
                 && !(brm_grant && brm_param && brm_bank == qc_bank)
                 && !(host_param_grant && host_bank == qc_bank);

    if (qc_first) begin
      qc_grant = qc_wants && qc_param_free;
      fill_grant = fill_wants && fill_rate_free && fill_param_free
                && !(qc_grant && qc_bank == fill_bank);
    end else begin
      fill_grant = fill_wants && fill_rate_free && fill_param_free;
      qc_grant = qc_wants && qc_param_free && !(fill_grant && fill_bank == qc_bank);
    end
  end

  // alternate fill and queue counts when both wait
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      qc_first <= 1'b0;
    end else if (qc_wants && fill_wants) begin
      qc_first <= fill_grant;
    end
  end

  // a release absorbs an update of its connection that has read but not yet written
  assign brm_in_flight = brm_state == BRM_WAIT || brm_state == BRM_UPDATE || brm_state == BRM_WRITE;
  assign qc_in_flight = qc_state == QC_WAIT || qc_state == QC_COMPUTE || qc_state == QC_WRITE;

  assign absorb_brm_bn0 = brm_in_flight && brm_conn_q == rel_pop_conn && !brm_bn_q;
  assign absorb_qc = qc_in_flight && qc_conn_q == rel_pop_conn;
  assign absorb_qc_backlog = qc_backlog_q;
  assign absorb_qc_count = qc_count_q;

  // read data of each agent's bank
  logic [63:0] brm_param_word;
  logic [63:0] qc_param_word;

  assign brm_param_word = param_rdata[brm_bank];
  assign qc_param_word = param_rdata[qc_bank];

  // backward RM agent
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      brm_state <= BRM_IDLE;
      brm_conn_q <= '0;
      brm_bn_q <= 1'b0;
      brm_ci_q <= 1'b0;
      brm_ni_q <= 1'b0;
      brm_er_q <= '0;
      brm_word <= '0;
      brm_read_pipe <= '0;
      upd_valid <= 1'b0;
      upd_rate_word <= '0;
      upd_rif <= '0;
      upd_rdf <= '0;
    end else begin
      upd_valid <= 1'b0;
      brm_read_pipe <= {brm_read_pipe[1:0], brm_grant && brm_state == BRM_READ};

      if (rel_pop && brm_in_flight && brm_conn_q == rel_pop_conn) begin
        // redo after the release from its results
        brm_state <= BRM_REDO_WAIT;
        brm_read_pipe <= '0;
      end else begin
        case (brm_state)
          BRM_IDLE: begin
            if (brm_valid && accepting) begin
              brm_state <= BRM_READ;
              brm_conn_q <= brm_conn;
              brm_bn_q <= brm_bn;
              brm_ci_q <= brm_ci;
              brm_ni_q <= brm_ni;
              brm_er_q <= brm_er;
            end
          end
          BRM_READ: begin
            if (brm_grant) begin
              brm_state <= BRM_WAIT;
            end
          end
          BRM_WAIT: begin
            if (brm_read_pipe[2]) begin
              upd_valid <= 1'b1;
              upd_rate_word <= rate_rdata[brm_bank];
              upd_rif <= brm_param_word[PARAM_RIF_LSB +: PARAM_RIF_WIDTH];
              upd_rdf <= brm_param_word[PARAM_RDF_LSB +: PARAM_RDF_WIDTH];
              brm_state <= BRM_UPDATE;
            end
          end
          BRM_UPDATE: begin
            if (upd_done) begin
              brm_word <= upd_new_rate_word;
              brm_state <= BRM_WRITE;
            end
          end
          BRM_WRITE: begin
            if (brm_grant) begin
              brm_state <= BRM_IDLE;
            end
          end
          BRM_REDO_WAIT: begin
            if (res_valid) begin
              upd_valid <= 1'b1;
              upd_rate_word <= res_rate_word;
              upd_rif <= res_rif;
              upd_rdf <= res_rdf;
              brm_state <= BRM_REDO_UPDATE;
            end
          end
          BRM_REDO_UPDATE: begin
            if (upd_done) begin
              brm_word <= upd_new_rate_word;
              brm_state <= BRM_REDO_WRITE;
            end
          end
          default: begin
            if (redo_grant) begin
              brm_state <= BRM_IDLE;
            end
          end
        endcase
      end
    end
  end

  assign brm_ready = brm_state == BRM_IDLE && accepting;
  assign upd_bn = brm_bn_q;
  assign upd_ci = brm_ci_q;
  assign upd_ni = brm_ni_q;
  assign upd_er = brm_er_q;

  // queue-count agent
  logic [12:0] qc_sum;

  always_comb begin
    qc_sum = {1'b0, qc_old} + {1'b0, qc_count_q};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      qc_state <= QC_IDLE;
      qc_conn_q <= '0;
      qc_backlog_q <= 1'b0;
      qc_count_q <= '0;
      qc_old <= '0;
      qc_old_revs <= '0;
      qc_new <= '0;
      qc_link <= 1'b0;
      qc_saturated <= 1'b0;
      qc_read_pipe <= '0;
    end else begin
      qc_read_pipe <= {qc_read_pipe[1:0], qc_grant && qc_state == QC_READ};

      if (rel_pop && qc_in_flight && qc_conn_q == rel_pop_conn) begin
        // the release writes this message's count itself
        qc_state <= QC_IDLE;
        qc_read_pipe <= '0;
      end else begin
        case (qc_state)
          QC_IDLE: begin
            if (qc_valid && accepting) begin
              qc_state <= QC_READ;
              qc_conn_q <= qc_conn;
              qc_backlog_q <= qc_backlog;
              qc_count_q <= qc_count;
            end
          end
          QC_READ: begin
            if (qc_grant) begin
              qc_state <= QC_WAIT;
            end
          end
          QC_WAIT: begin
            if (qc_read_pipe[2]) begin
              qc_old <= qc_param_word[PARAM_QCOUNT_LSB +: PARAM_QCOUNT_WIDTH];
              qc_old_revs <= qc_param_word[PARAM_REVS_LSB +: PARAM_REVS_WIDTH];
              qc_state <= QC_COMPUTE;
            end
          end
          QC_COMPUTE: begin
            if (qc_backlog_q) begin
              qc_new <= qc_count_q;
            end else begin
              qc_new <= qc_sum[12] ? 12'hFFF : qc_sum[11:0];
            end
            qc_saturated <= !qc_backlog_q && qc_sum[12];
            qc_link <= qc_old_revs == REVS_UNLINKED && (qc_backlog_q ? qc_count_q != 12'd0 : qc_sum != 13'd0);
            qc_state <= QC_WRITE;
          end
          default: begin
            if (qc_grant) begin
              qc_state <= QC_IDLE;
            end
          end
        endcase
      end
    end
  end

  assign qc_ready = qc_state == QC_IDLE && accepting;

  // write the count, and revolutions 0 with a link
  logic [63:0] qc_write_word;

  always_comb begin
    qc_write_word = '0;
    qc_write_word[PARAM_QCOUNT_LSB +: PARAM_QCOUNT_WIDTH] = qc_new;
  end

  assign link_valid = qc_grant && qc_state == QC_WRITE && qc_link;
  assign link_conn = qc_conn_q;

  // overflow events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_qc_overflow <= 1'b0;
      ev_unack_overflow <= 1'b0;
    end else begin
      ev_qc_overflow <= (qc_grant && qc_state == QC_WRITE && qc_saturated) || res_qc_overflow;
      ev_unack_overflow <= res_unack_overflow;
    end
  end

  // host agent
  logic [31:0] host_cal_word;
  logic [15:0] host_entry;

  always_comb begin
    host_skip = host_write_q && host_table_q[1] && sched_en;
    host_cal_word = host_table_q[0] ? tail_rdata : head_rdata;
    host_entry = host_index_q[0] ? host_cal_word[31:16] : host_cal_word[15:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_state <= HOST_IDLE;
      host_write_q <= 1'b0;
      host_table_q <= '0;
      host_index_q <= '0;
      host_wdata_q <= '0;
      host_read_pipe <= '0;
      tbl_ack <= 1'b0;
      tbl_rdata <= '0;
    end else begin
      tbl_ack <= 1'b0;
      host_read_pipe <= {host_read_pipe[1:0], host_grant && !host_write_q};
      case (host_state)
        HOST_IDLE: begin
          if (tbl_req) begin
            host_write_q <= tbl_write;
            host_table_q <= tbl_table;
            host_index_q <= tbl_index;
            host_wdata_q <= tbl_wdata;
            if (bist_active) begin
              tbl_rdata <= '0;
              host_state <= HOST_ACK;
            end else begin
              host_state <= HOST_WAIT;
            end
          end
        end
        HOST_WAIT: begin
          if (running && host_skip) begin
            host_state <= HOST_ACK;
          end else if (host_grant && host_write_q) begin
            host_state <= HOST_ACK;
          end else if (host_grant) begin
            host_state <= HOST_READ;
          end
        end
        HOST_READ: begin
          if (host_read_pipe[2]) begin
            case (host_table_q)
              2'd0: tbl_rdata <= rate_rdata[host_bank];
              2'd1: tbl_rdata <= param_rdata[host_bank];
              default: tbl_rdata <= {48'd0, host_entry};
            endcase
            host_state <= HOST_ACK;
          end
        end
        default: begin
          tbl_ack <= 1'b1;
          host_state <= HOST_IDLE;
        end
      endcase
    end
  end

  // macro request flops
  logic [3:0][5:0] param_fields_q;
  logic [3:0][3:0] rate_fields_q;
  logic [1:0]      head_half_q;
  logic [1:0]      tail_half_q;
  logic [5:0]      host_param_fields;
  logic [3:0]      rate_agent_req;
  logic [3:0]      param_agent_req;
  logic [3:0]      rate_pick_brm;
  logic [3:0]      rate_pick_host;
  logic [3:0]      rate_pick_fill;
  logic [3:0]      param_pick_brm;
  logic [3:0]      param_pick_host;
  logic [3:0]      param_pick_qc;
  logic [3:0]      param_pick_fill;

  assign host_param_fields = sched_en ? PARAM_HOST_RUNNING : PARAM_ALL;

  // Load the write, address, data and mask flops of a port without waiting
  // for the fill and queue-count grants. The choice matches the granted agent
  // whenever the request flop is set, and the macro ignores the other flops
  // when it is not. Only the request flops see every grant. The clear runs
  // alone and is picked first.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      rate_agent_req[b] = (brm_rate_grant && brm_bank == 2'(b))
                       || (host_rate_grant && host_bank == 2'(b))
                       || (fill_grant && fill_bank == 2'(b)) || init_write;
      param_agent_req[b] = (brm_grant && brm_param && brm_bank == 2'(b))
                        || (host_param_grant && host_bank == 2'(b))
                        || (fill_grant && fill_bank == 2'(b))
                        || (qc_grant && qc_bank == 2'(b)) || init_write;

      rate_pick_brm[b] = brm_rate_grant && brm_bank == 2'(b);
      rate_pick_host[b] = host_wants && host_table_q == 2'd0 && host_bank == 2'(b);
      rate_pick_fill[b] = fill_wants && fill_bank == 2'(b);
      param_pick_brm[b] = brm_grant && brm_param && brm_bank == 2'(b);
      param_pick_host[b] = host_wants && host_table_q == 2'd1 && host_bank == 2'(b);
      param_pick_fill[b] = fill_wants && fill_bank == 2'(b);
      param_pick_qc[b] = qc_wants && qc_bank == 2'(b)
                      && (qc_first || !(param_pick_fill[b] && fill_rate_free));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rate_req <= '0;
      rate_write <= '0;
      rate_addr <= '0;
      rate_wdata <= '0;
      rate_fields_q <= '0;
      param_req <= '0;
      param_write <= '0;
      param_addr <= '0;
      param_wdata <= '0;
      param_fields_q <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        // rate macro of bank b
        // a claimed bank takes the calendar's request, which may come late
        if (cal_pr_take_rate[b]) begin
          rate_req[b] <= cal_pr_valid && cal_pr_rate && cal_pr_conn[1:0] == 2'(b);
          rate_write[b] <= cal_pr_write;
          rate_addr[b] <= cal_pr_conn[10:2];
          rate_wdata[b] <= cal_pr_rate_wdata;
          rate_fields_q[b] <= cal_pr_rate_fields;
        end else begin
          rate_req[b] <= rate_agent_req[b];
          if (init_write) begin
            rate_write[b] <= 1'b1;
            rate_addr[b] <= init_addr;
            rate_wdata[b] <= '0;
            rate_fields_q[b] <= RATE_ALL;
          end else if (rate_pick_brm[b]) begin
            rate_write[b] <= brm_state != BRM_READ;
            rate_addr[b] <= brm_conn_q[10:2];
            rate_wdata[b] <= brm_word;
            rate_fields_q[b] <= 4'b1001;
          end else if (rate_pick_host[b]) begin
            rate_write[b] <= host_write_q;
            rate_addr[b] <= host_index_q[10:2];
            rate_wdata[b] <= host_wdata_q;
            rate_fields_q[b] <= RATE_ALL;
          end else if (rate_pick_fill[b]) begin
            rate_write[b] <= 1'b1;
            rate_addr[b] <= fill_conn[10:2];
            rate_wdata[b] <= fill_rate_word;
            rate_fields_q[b] <= RATE_ALL;
          end
        end

        // parameter macro of bank b
        if (cal_pr_take_param[b]) begin
          param_req[b] <= cal_pr_valid && cal_pr_param && cal_pr_conn[1:0] == 2'(b);
          param_write[b] <= cal_pr_write;
          param_addr[b] <= cal_pr_conn[10:2];
          param_wdata[b] <= cal_pr_param_wdata;
          param_fields_q[b] <= cal_pr_param_fields;
        end else begin
          param_req[b] <= param_agent_req[b];
          if (init_write) begin
            param_write[b] <= 1'b1;
            param_addr[b] <= init_addr;
            param_wdata[b] <= PARAM_CLEAR_WORD;
            param_fields_q[b] <= PARAM_ALL;
          end else if (param_pick_brm[b]) begin
            param_write[b] <= brm_state == BRM_WRITE;
            param_addr[b] <= brm_conn_q[10:2];
            param_wdata[b] <= '0;
            param_fields_q[b] <= 6'(1 << FIELD_UNACK);
          end else if (param_pick_host[b]) begin
            param_write[b] <= host_write_q;
            param_addr[b] <= host_index_q[10:2];
            param_wdata[b] <= host_wdata_q;
            param_fields_q[b] <= host_param_fields;
          end else if (param_pick_qc[b]) begin
            param_write[b] <= qc_state == QC_WRITE;
            param_addr[b] <= qc_conn_q[10:2];
            param_wdata[b] <= qc_write_word;
            param_fields_q[b] <= qc_link ? 6'b010001 : 6'b010000;
          end else if (param_pick_fill[b]) begin
            param_write[b] <= 1'b1;
            param_addr[b] <= fill_conn[10:2];
            param_wdata[b] <= fill_param_word;
            param_fields_q[b] <= PARAM_FILL;
          end
        end
      end
    end
  end

  // calendar macros
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_req <= 1'b0;
      head_write <= 1'b0;
      head_addr <= '0;
      head_wdata <= '0;
      head_half_q <= '0;
      tail_req <= 1'b0;
      tail_write <= 1'b0;
      tail_addr <= '0;
      tail_wdata <= '0;
      tail_half_q <= '0;
    end else begin
      head_req <= cal_head_valid || host_head_grant || init_write;
      if (cal_head_valid) begin
        head_write <= cal_head_write;
        head_addr <= cal_head_slot[9:1];
        head_wdata <= {cal_head_entry, cal_head_entry};
        head_half_q <= cal_head_slot[0] ? 2'b10 : 2'b01;
      end else if (init_write) begin
        head_write <= 1'b1;
        head_addr <= init_addr;
        head_wdata <= '0;
        head_half_q <= 2'b11;
      end else if (host_wants && host_table_q == 2'd2) begin
        head_write <= host_write_q;
        head_addr <= host_index_q[9:1];
        head_wdata <= {host_wdata_q[15:0], host_wdata_q[15:0]};
        head_half_q <= host_index_q[0] ? 2'b10 : 2'b01;
      end

      tail_req <= cal_tail_valid || host_tail_grant || init_write;
      if (cal_tail_valid) begin
        tail_write <= cal_tail_write;
        tail_addr <= cal_tail_slot[9:1];
        tail_wdata <= {cal_tail_entry, cal_tail_entry};
        tail_half_q <= cal_tail_slot[0] ? 2'b10 : 2'b01;
      end else if (init_write) begin
        tail_write <= 1'b1;
        tail_addr <= init_addr;
        tail_wdata <= '0;
        tail_half_q <= 2'b11;
      end else if (host_wants && host_table_q == 2'd3) begin
        tail_write <= host_write_q;
        tail_addr <= host_index_q[9:1];
        tail_wdata <= {host_wdata_q[15:0], host_wdata_q[15:0]};
        tail_half_q <= host_index_q[0] ? 2'b10 : 2'b01;
      end
    end
  end

  // expand field enables into bit masks
  for (genvar b = 0; b < 4; b++) begin : g_mask
    assign param_wmask[b] = {{PARAM_NEXT_WIDTH{param_fields_q[b][FIELD_NEXT]}},
                             {PARAM_QCOUNT_WIDTH{param_fields_q[b][FIELD_QCOUNT]}},
                             {PARAM_UNACK_WIDTH{param_fields_q[b][FIELD_UNACK]}},
                             {PARAM_SINCE_FRM_WIDTH{param_fields_q[b][FIELD_SINCE]}},
                             {22{param_fields_q[b][FIELD_STATIC]}},
                             {PARAM_REVS_WIDTH{param_fields_q[b][FIELD_REVS]}}};
    assign rate_wmask[b] = {{16{rate_fields_q[b][FIELD_ACR]}}, {16{rate_fields_q[b][2]}},
                            {16{rate_fields_q[b][1]}}, {16{rate_fields_q[b][FIELD_ER]}}};
  end

  assign head_wmask = {{16{head_half_q[1]}}, {16{head_half_q[0]}}};
  assign tail_wmask = {{16{tail_half_q[1]}}, {16{tail_half_q[0]}}};

endmodule
