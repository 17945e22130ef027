// ABR core

module abr_core #(
  parameter int TOKEN_DEPTH = 68
) (
  input  logic        core_clk,
  input  logic        port_clk,
  input  logic        spi_sck,
  input  logic        core_rst_n,
  input  logic        port_rst_n,
  input  logic        spi_rst_n,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic        bist_mode,
  input  logic [5:0]  scan_in,
  output logic [5:0]  scan_out,
  input  logic [15:0] rx_data,
  input  logic        rx_soc,
  input  logic        rx_enb_n,
  input  logic [4:0]  rx_addr,
  output logic        rx_clav,
  output logic        rx_clav_oe,
  output logic [15:0] tx_data,
  output logic        tx_soc,
  output logic        tx_enb_n,
  output logic [4:0]  tx_addr,
  input  logic        tx_clav,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso
);

  // resets
  logic core_rst_n_sync;
  logic port_rst_n_sync;
  logic spi_running;
  logic ack_rst_n;
  logic link_rst_n;
  logic clav_rst_n;

  // SPI link
  logic        req_toggle;
  logic        req_write;
  logic [15:0] req_addr;
  logic [31:0] req_wdata;
  logic        ack_toggle;
  logic [31:0] ack_rdata;
  logic        access_valid;
  logic        access_write;
  logic [15:0] access_addr;
  logic [31:0] access_wdata;
  logic        access_done;
  logic [31:0] access_rdata;

  // control and status
  logic        sched_en;
  logic        rx_accept;
  logic        tx_enable;
  logic [4:0]  rx_phy_addr;
  logic [4:0]  tx_phy_addr;
  logic        init_done;
  logic        bist_active;
  logic        bist_done;
  logic [9:0]  bist_fail;
  logic        dispatch_enable;

  // table access and fill
  logic        tbl_req;
  logic        tbl_write;
  logic [1:0]  tbl_table;
  logic [10:0] tbl_index;
  logic [63:0] tbl_wdata;
  logic        tbl_ack;
  logic [63:0] tbl_rdata;
  logic        fill_start;
  logic [10:0] fill_first;
  logic [10:0] fill_last;
  logic [63:0] fill_rate;
  logic [21:0] fill_param;
  logic        fill_busy;

  // monitor
  logic        mon_start;
  logic        mon_valid;
  logic [9:0]  mon_temp;
  logic [9:0]  mon_proc;
  logic        pvt_start;
  logic        pvt_valid;
  logic [9:0]  pvt_temp;
  logic [9:0]  pvt_proc;

  // receive path
  logic        rx_wr_valid;
  logic [15:0] rx_wr_data;
  logic        rx_wr_commit;
  logic [1:0]  rx_wr_tag;
  logic        rx_wr_abort;
  logic        rx_wr_ready;
  logic        rx_wr_cleared;
  logic        rx_rd_valid;
  logic [1:0]  rx_rd_tag;
  logic [4:0]  rx_rd_word;
  logic [15:0] rx_rd_data;
  logic        rx_rd_pop;
  logic        ev_dropped_toggle;

  // backward RM and queue-count messages
  logic        brm_valid;
  logic        brm_ready;
  logic [10:0] brm_conn;
  logic        brm_bn;
  logic        brm_ci;
  logic        brm_ni;
  logic [15:0] brm_er;
  logic        qc_valid;
  logic        qc_ready;
  logic [10:0] qc_conn;
  logic        qc_backlog;
  logic [11:0] qc_count;

  // rate engine
  logic        upd_valid;
  logic [63:0] upd_rate_word;
  logic [3:0]  upd_rif;
  logic [3:0]  upd_rdf;
  logic        upd_bn;
  logic        upd_ci;
  logic        upd_ni;
  logic [15:0] upd_er;
  logic        upd_done;
  logic [63:0] upd_new_rate_word;
  logic        rel_valid;
  logic [63:0] rel_rate_word;
  logic        rel_frm;
  logic        rel_cut;
  logic [2:0]  rel_cdf;
  logic        rel_done;
  logic [15:0] rel_new_acr;
  logic [12:0] rel_interval;
  logic        rel_low_rate;
  logic        rel_below_tcr;
  logic        draw_valid;
  logic [15:0] draw_acr;
  logic        draw_done;
  logic        draw_release;

  // releases
  logic        tx_ready;
  logic        tx_valid;
  logic [1:0]  tx_kind;
  logic [10:0] tx_conn;
  logic [15:0] tx_acr;
  logic [15:0] tx_pcr;
  logic [15:0] tx_mcr;
  logic        slot_tick;

  // transmit path
  logic        tx_wr_valid;
  logic [15:0] tx_wr_data;
  logic        tx_wr_commit;
  logic [1:0]  tx_wr_tag;
  logic        tx_wr_abort;
  logic        tx_wr_ready;
  logic        tx_wr_cleared;
  logic        tx_rd_valid;
  logic [1:0]  tx_rd_tag;
  logic [4:0]  tx_rd_word;
  logic [15:0] tx_rd_data;
  logic        tx_rd_pop;

  // statistics
  logic        ev_rx_cell;
  logic        ev_crc_error;
  logic        ev_malformed;
  logic        ev_brm;
  logic        ev_qc_message;
  logic        ev_qc_overflow;
  logic        ev_unack_overflow;
  logic        ev_token;
  logic        ev_frm;
  logic        ev_token_cell;
  logic        ev_release;
  logic        ev_lost_slot;
  logic        ev_walk_visit;
  logic [3:0]  due_depth;
  logic        ev_carried;
  logic [7:0]  carried_length;

  // calendar and state access
  logic        cal_pr_valid;
  logic        cal_pr_write;
  logic [10:0] cal_pr_conn;
  logic        cal_pr_param;
  logic        cal_pr_rate;
  logic [3:0]  cal_pr_take_param;
  logic [3:0]  cal_pr_take_rate;
  logic [63:0] cal_pr_param_wdata;
  logic [5:0]  cal_pr_param_fields;
  logic [63:0] cal_pr_rate_wdata;
  logic [3:0]  cal_pr_rate_fields;
  logic        cal_head_valid;
  logic        cal_head_write;
  logic [9:0]  cal_head_slot;
  logic [15:0] cal_head_entry;
  logic        cal_tail_valid;
  logic        cal_tail_write;
  logic [9:0]  cal_tail_slot;
  logic [15:0] cal_tail_entry;
  logic        rel_pop;
  logic [10:0] rel_pop_conn;
  logic        rel_lock;
  logic [10:0] rel_lock_conn;
  logic        absorb_qc;
  logic        absorb_qc_backlog;
  logic [11:0] absorb_qc_count;
  logic        absorb_brm_bn0;
  logic        res_valid;
  logic [63:0] res_rate_word;
  logic [3:0]  res_rif;
  logic [3:0]  res_rdf;
  logic        res_qc_overflow;
  logic        res_unack_overflow;
  logic        link_valid;
  logic [10:0] link_conn;
  logic        link_ready;

  // memory ports
  logic [3:0]       rate_req;
  logic [3:0]       rate_write;
  logic [3:0][8:0]  rate_addr;
  logic [3:0][63:0] rate_wdata;
  logic [3:0][63:0] rate_wmask;
  logic [3:0][63:0] rate_rdata;
  logic [3:0]       param_req;
  logic [3:0]       param_write;
  logic [3:0][8:0]  param_addr;
  logic [3:0][63:0] param_wdata;
  logic [3:0][63:0] param_wmask;
  logic [3:0][63:0] param_rdata;
  logic             head_req;
  logic             head_write;
  logic [8:0]       head_addr;
  logic [31:0]      head_wdata;
  logic [31:0]      head_wmask;
  logic [31:0]      head_rdata;
  logic             tail_req;
  logic             tail_write;
  logic [8:0]       tail_addr;
  logic [31:0]      tail_wdata;
  logic [31:0]      tail_wmask;
  logic [31:0]      tail_rdata;

  // BIST bus
  logic        bist_en;
  logic        bist_req;
  logic        bist_write;
  logic [8:0]  bist_addr;
  logic [63:0] bist_wdata;
  logic [63:0] bist_wmask;

  // Scan chains are stitched by the flow.
  assign scan_out = '0;

  // reset synchronizers
  reset_sync u_core_reset (
    .clk      (core_clk),
    .rst_in_n (core_rst_n),
    .test_mode(scan_mode),
    .rst_out_n(core_rst_n_sync)
  );

  reset_sync u_port_reset (
    .clk      (port_clk),
    .rst_in_n (port_rst_n),
    .test_mode(scan_mode),
    .rst_out_n(port_rst_n_sync)
  );

  // Take the SPI reset into the core domain through a synchronizer, so that
  // the link's core half is cleared only on core_clk edges while host_regs
  // runs on. A core reset leaves the acknowledge side alone, because the SPI
  // side may load it at any time.
  sync_bit u_link_reset (
    .clk  (core_clk),
    .rst_n(1'b1),
    .d    (spi_rst_n),
    .q    (spi_running)
  );

  // Bypass the synchronizer in scan mode so that the pin controls both resets.
  assign ack_rst_n = scan_mode ? spi_rst_n : spi_running;
  assign link_rst_n = core_rst_n_sync & ack_rst_n;

  // clear the receive Clav flop at once with either reset
  reset_sync u_clav_reset (
    .clk      (port_clk),
    .rst_in_n (core_rst_n & port_rst_n),
    .test_mode(scan_mode),
    .rst_out_n(clav_rst_n)
  );

  // host interface
  spi_slave u_spi_slave (
    .spi_sck   (spi_sck),
    .rst_n     (spi_rst_n),
    .test_mode (scan_mode),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .req_toggle(req_toggle),
    .req_write (req_write),
    .req_addr  (req_addr),
    .req_wdata (req_wdata),
    .ack_toggle(ack_toggle),
    .ack_rdata (ack_rdata)
  );

  spi_bridge u_spi_bridge (
    .clk         (core_clk),
    .rst_n       (link_rst_n),
    .ack_rst_n   (ack_rst_n),
    .req_toggle  (req_toggle),
    .req_write   (req_write),
    .req_addr    (req_addr),
    .req_wdata   (req_wdata),
    .ack_toggle  (ack_toggle),
    .ack_rdata   (ack_rdata),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_addr (access_addr),
    .access_wdata(access_wdata),
    .access_done (access_done),
    .access_rdata(access_rdata)
  );

  host_regs u_host_regs (
    .clk              (core_clk),
    .rst_n            (core_rst_n_sync),
    .port_rst_n       (port_rst_n),
    .access_valid     (access_valid),
    .access_write     (access_write),
    .access_addr      (access_addr),
    .access_wdata     (access_wdata),
    .access_done      (access_done),
    .access_rdata     (access_rdata),
    .sched_en         (sched_en),
    .rx_accept        (rx_accept),
    .tx_enable        (tx_enable),
    .rx_phy_addr      (rx_phy_addr),
    .tx_phy_addr      (tx_phy_addr),
    .init_done        (init_done),
    .bist_active      (bist_active),
    .bist_done        (bist_done),
    .bist_fail        (bist_fail),
    .tbl_req          (tbl_req),
    .tbl_write        (tbl_write),
    .tbl_table        (tbl_table),
    .tbl_index        (tbl_index),
    .tbl_wdata        (tbl_wdata),
    .tbl_ack          (tbl_ack),
    .tbl_rdata        (tbl_rdata),
    .fill_start       (fill_start),
    .fill_first       (fill_first),
    .fill_last        (fill_last),
    .fill_rate        (fill_rate),
    .fill_param       (fill_param),
    .fill_busy        (fill_busy),
    .mon_start        (mon_start),
    .mon_valid        (mon_valid),
    .mon_temp         (mon_temp),
    .mon_proc         (mon_proc),
    .ev_rx_cell       (ev_rx_cell),
    .ev_crc_error     (ev_crc_error),
    .ev_malformed     (ev_malformed),
    .ev_brm           (ev_brm),
    .ev_qc_message    (ev_qc_message),
    .ev_qc_overflow   (ev_qc_overflow),
    .ev_unack_overflow(ev_unack_overflow),
    .ev_token         (ev_token),
    .ev_frm           (ev_frm),
    .ev_token_cell    (ev_token_cell),
    .ev_lost_slot     (ev_lost_slot),
    .ev_release       (ev_release),
    .slot_tick        (slot_tick),
    .ev_walk_visit    (ev_walk_visit),
    .due_depth        (due_depth),
    .ev_carried       (ev_carried),
    .carried_length   (carried_length),
    .ev_dropped_toggle(ev_dropped_toggle)
  );

  // process and temperature monitor
  monitor_ctrl u_monitor_ctrl (
    .clk          (core_clk),
    .rst_n        (core_rst_n_sync),
    .start        (mon_start),
    .monitor_start(pvt_start),
    .monitor_valid(pvt_valid),
    .monitor_temp (pvt_temp),
    .monitor_proc (pvt_proc),
    .valid        (mon_valid),
    .temp_code    (mon_temp),
    .proc_code    (mon_proc)
  );

  pvt_monitor u_pvt_monitor (
    .clk      (core_clk),
    .rst_n    (core_rst_n_sync),
    .start    (pvt_start),
    .valid    (pvt_valid),
    .temp_code(pvt_temp),
    .proc_code(pvt_proc)
  );

  // receive port and FIFO
  utopia_rx u_utopia_rx (
    .clk              (port_clk),
    .rst_n            (port_rst_n_sync),
    .rx_data          (rx_data),
    .rx_soc           (rx_soc),
    .rx_enb_n         (rx_enb_n),
    .rx_addr          (rx_addr),
    .rx_clav          (rx_clav),
    .rx_clav_oe       (rx_clav_oe),
    .phy_addr         (rx_phy_addr),
    .accept           (rx_accept),
    .fifo_wr_valid    (rx_wr_valid),
    .fifo_wr_data     (rx_wr_data),
    .fifo_wr_commit   (rx_wr_commit),
    .fifo_wr_tag      (rx_wr_tag),
    .fifo_wr_abort    (rx_wr_abort),
    .fifo_wr_ready    (rx_wr_ready),
    .fifo_wr_cleared  (rx_wr_cleared),
    .clav_rst_n       (clav_rst_n),
    .ev_dropped_toggle(ev_dropped_toggle)
  );

  cell_fifo u_rx_fifo (
    .wr_clk    (port_clk),
    .wr_rst_n  (port_rst_n_sync),
    .wr_valid  (rx_wr_valid),
    .wr_data   (rx_wr_data),
    .wr_commit (rx_wr_commit),
    .wr_tag    (rx_wr_tag),
    .wr_abort  (rx_wr_abort),
    .wr_ready  (rx_wr_ready),
    .wr_cleared(rx_wr_cleared),
    .rd_clk    (core_clk),
    .rd_rst_n  (core_rst_n_sync),
    .rd_valid  (rx_rd_valid),
    .rd_tag    (rx_rd_tag),
    .rd_word   (rx_rd_word),
    .rd_data   (rx_rd_data),
    .rd_pop    (rx_rd_pop),
    .test_mode (scan_mode)
  );

  assign dispatch_enable = init_done & ~bist_active;

  rx_dispatch u_rx_dispatch (
    .clk          (core_clk),
    .rst_n        (core_rst_n_sync),
    .enable       (dispatch_enable),
    .fifo_valid   (rx_rd_valid),
    .fifo_tag     (rx_rd_tag),
    .fifo_word    (rx_rd_word),
    .fifo_data    (rx_rd_data),
    .fifo_pop     (rx_rd_pop),
    .brm_valid    (brm_valid),
    .brm_ready    (brm_ready),
    .brm_conn     (brm_conn),
    .brm_bn       (brm_bn),
    .brm_ci       (brm_ci),
    .brm_ni       (brm_ni),
    .brm_er       (brm_er),
    .qc_valid     (qc_valid),
    .qc_ready     (qc_ready),
    .qc_conn      (qc_conn),
    .qc_backlog   (qc_backlog),
    .qc_count     (qc_count),
    .ev_rx_cell   (ev_rx_cell),
    .ev_crc_error (ev_crc_error),
    .ev_malformed (ev_malformed),
    .ev_brm       (ev_brm),
    .ev_qc_message(ev_qc_message)
  );

  // state memories and their access
  state_access u_state_access (
    .clk                 (core_clk),
    .rst_n               (core_rst_n_sync),
    .bist_active         (bist_active),
    .brm_valid           (brm_valid),
    .brm_ready           (brm_ready),
    .brm_conn            (brm_conn),
    .brm_bn              (brm_bn),
    .brm_ci              (brm_ci),
    .brm_ni              (brm_ni),
    .brm_er              (brm_er),
    .qc_valid            (qc_valid),
    .qc_ready            (qc_ready),
    .qc_conn             (qc_conn),
    .qc_backlog          (qc_backlog),
    .qc_count            (qc_count),
    .upd_valid           (upd_valid),
    .upd_rate_word       (upd_rate_word),
    .upd_rif             (upd_rif),
    .upd_rdf             (upd_rdf),
    .upd_bn              (upd_bn),
    .upd_ci              (upd_ci),
    .upd_ni              (upd_ni),
    .upd_er              (upd_er),
    .upd_done            (upd_done),
    .upd_new_rate_word   (upd_new_rate_word),
    .tbl_req             (tbl_req),
    .tbl_write           (tbl_write),
    .tbl_table           (tbl_table),
    .tbl_index           (tbl_index),
    .tbl_wdata           (tbl_wdata),
    .tbl_ack             (tbl_ack),
    .tbl_rdata           (tbl_rdata),
    .fill_start          (fill_start),
    .fill_first          (fill_first),
    .fill_last           (fill_last),
    .fill_rate           (fill_rate),
    .fill_param          (fill_param),
    .fill_busy           (fill_busy),
    .sched_en            (sched_en),
    .init_done           (init_done),
    .ev_qc_overflow      (ev_qc_overflow),
    .ev_unack_overflow   (ev_unack_overflow),
    .cal_pr_valid        (cal_pr_valid),
    .cal_pr_write        (cal_pr_write),
    .cal_pr_conn         (cal_pr_conn),
    .cal_pr_param        (cal_pr_param),
    .cal_pr_rate         (cal_pr_rate),
    .cal_pr_take_param   (cal_pr_take_param),
    .cal_pr_take_rate    (cal_pr_take_rate),
    .cal_pr_param_wdata  (cal_pr_param_wdata),
    .cal_pr_param_fields (cal_pr_param_fields),
    .cal_pr_rate_wdata   (cal_pr_rate_wdata),
    .cal_pr_rate_fields  (cal_pr_rate_fields),
    .cal_head_valid      (cal_head_valid),
    .cal_head_write      (cal_head_write),
    .cal_head_slot       (cal_head_slot),
    .cal_head_entry      (cal_head_entry),
    .cal_tail_valid      (cal_tail_valid),
    .cal_tail_write      (cal_tail_write),
    .cal_tail_slot       (cal_tail_slot),
    .cal_tail_entry      (cal_tail_entry),
    .rel_pop             (rel_pop),
    .rel_pop_conn        (rel_pop_conn),
    .rel_lock            (rel_lock),
    .rel_lock_conn       (rel_lock_conn),
    .absorb_qc           (absorb_qc),
    .absorb_qc_backlog   (absorb_qc_backlog),
    .absorb_qc_count     (absorb_qc_count),
    .absorb_brm_bn0      (absorb_brm_bn0),
    .res_valid           (res_valid),
    .res_rate_word       (res_rate_word),
    .res_rif             (res_rif),
    .res_rdf             (res_rdf),
    .res_qc_overflow     (res_qc_overflow),
    .res_unack_overflow  (res_unack_overflow),
    .link_valid          (link_valid),
    .link_conn           (link_conn),
    .link_ready          (link_ready),
    .rate_req            (rate_req),
    .rate_write          (rate_write),
    .rate_addr           (rate_addr),
    .rate_wdata          (rate_wdata),
    .rate_wmask          (rate_wmask),
    .rate_rdata          (rate_rdata),
    .param_req           (param_req),
    .param_write         (param_write),
    .param_addr          (param_addr),
    .param_wdata         (param_wdata),
    .param_wmask         (param_wmask),
    .param_rdata         (param_rdata),
    .head_req            (head_req),
    .head_write          (head_write),
    .head_addr           (head_addr),
    .head_wdata          (head_wdata),
    .head_wmask          (head_wmask),
    .head_rdata          (head_rdata),
    .tail_req            (tail_req),
    .tail_write          (tail_write),
    .tail_addr           (tail_addr),
    .tail_wdata          (tail_wdata),
    .tail_wmask          (tail_wmask),
    .tail_rdata          (tail_rdata)
  );

  // calendar scheduler
  calendar u_calendar (
    .clk                 (core_clk),
    .rst_n               (core_rst_n_sync),
    .sched_en            (sched_en),
    .init_done           (init_done),
    .rel_valid           (rel_valid),
    .rel_rate_word       (rel_rate_word),
    .rel_frm             (rel_frm),
    .rel_cut             (rel_cut),
    .rel_cdf             (rel_cdf),
    .rel_done            (rel_done),
    .rel_new_acr         (rel_new_acr),
    .rel_interval        (rel_interval),
    .rel_low_rate        (rel_low_rate),
    .rel_below_tcr       (rel_below_tcr),
    .draw_valid          (draw_valid),
    .draw_acr            (draw_acr),
    .draw_done           (draw_done),
    .draw_release        (draw_release),
    .tx_ready            (tx_ready),
    .tx_valid            (tx_valid),
    .tx_kind             (tx_kind),
    .tx_conn             (tx_conn),
    .tx_acr              (tx_acr),
    .tx_pcr              (tx_pcr),
    .tx_mcr              (tx_mcr),
    .slot_tick           (slot_tick),
    .ev_release          (ev_release),
    .ev_lost_slot        (ev_lost_slot),
    .ev_walk_visit       (ev_walk_visit),
    .due_depth           (due_depth),
    .ev_carried          (ev_carried),
    .carried_length      (carried_length),
    .cal_pr_valid        (cal_pr_valid),
    .cal_pr_write        (cal_pr_write),
    .cal_pr_conn         (cal_pr_conn),
    .cal_pr_param        (cal_pr_param),
    .cal_pr_rate         (cal_pr_rate),
    .cal_pr_take_param   (cal_pr_take_param),
    .cal_pr_take_rate    (cal_pr_take_rate),
    .cal_pr_param_wdata  (cal_pr_param_wdata),
    .cal_pr_param_fields (cal_pr_param_fields),
    .cal_pr_rate_wdata   (cal_pr_rate_wdata),
    .cal_pr_rate_fields  (cal_pr_rate_fields),
    .cal_head_valid      (cal_head_valid),
    .cal_head_write      (cal_head_write),
    .cal_head_slot       (cal_head_slot),
    .cal_head_entry      (cal_head_entry),
    .cal_tail_valid      (cal_tail_valid),
    .cal_tail_write      (cal_tail_write),
    .cal_tail_slot       (cal_tail_slot),
    .cal_tail_entry      (cal_tail_entry),
    .rel_pop             (rel_pop),
    .rel_pop_conn        (rel_pop_conn),
    .rel_lock            (rel_lock),
    .rel_lock_conn       (rel_lock_conn),
    .absorb_qc           (absorb_qc),
    .absorb_qc_backlog   (absorb_qc_backlog),
    .absorb_qc_count     (absorb_qc_count),
    .absorb_brm_bn0      (absorb_brm_bn0),
    .res_valid           (res_valid),
    .res_rate_word       (res_rate_word),
    .res_rif             (res_rif),
    .res_rdf             (res_rdf),
    .res_qc_overflow     (res_qc_overflow),
    .res_unack_overflow  (res_unack_overflow),
    .link_valid          (link_valid),
    .link_conn           (link_conn),
    .link_ready          (link_ready),
    .rate_rdata          (rate_rdata),
    .param_rdata         (param_rdata),
    .head_rdata          (head_rdata),
    .tail_rdata          (tail_rdata)
  );

  // rate arithmetic
  rate_engine u_rate_engine (
    .clk              (core_clk),
    .rst_n            (core_rst_n_sync),
    .upd_valid        (upd_valid),
    .upd_rate_word    (upd_rate_word),
    .upd_rif          (upd_rif),
    .upd_rdf          (upd_rdf),
    .upd_bn           (upd_bn),
    .upd_ci           (upd_ci),
    .upd_ni           (upd_ni),
    .upd_er           (upd_er),
    .upd_done         (upd_done),
    .upd_new_rate_word(upd_new_rate_word),
    .rel_valid        (rel_valid),
    .rel_rate_word    (rel_rate_word),
    .rel_frm          (rel_frm),
    .rel_cut          (rel_cut),
    .rel_cdf          (rel_cdf),
    .rel_done         (rel_done),
    .rel_new_acr      (rel_new_acr),
    .rel_interval     (rel_interval),
    .rel_low_rate     (rel_low_rate),
    .rel_below_tcr    (rel_below_tcr),
    .draw_valid       (draw_valid),
    .draw_acr         (draw_acr),
    .draw_done        (draw_done),
    .draw_release     (draw_release)
  );

  // transmit cells and FIFO
  tx_builder #(
    .TOKEN_DEPTH(TOKEN_DEPTH)
  ) u_tx_builder (
    .clk           (core_clk),
    .rst_n         (core_rst_n_sync),
    .slot_tick     (slot_tick),
    .rel_ready     (tx_ready),
    .rel_valid     (tx_valid),
    .rel_kind      (tx_kind),
    .rel_conn      (tx_conn),
    .rel_acr       (tx_acr),
    .rel_pcr       (tx_pcr),
    .rel_mcr       (tx_mcr),
    .fifo_wr_valid (tx_wr_valid),
    .fifo_wr_data  (tx_wr_data),
    .fifo_wr_commit(tx_wr_commit),
    .fifo_wr_tag   (tx_wr_tag),
    .fifo_wr_abort (tx_wr_abort),
    .fifo_wr_ready (tx_wr_ready),
    .ev_token      (ev_token),
    .ev_frm        (ev_frm),
    .ev_token_cell (ev_token_cell)
  );

  cell_fifo u_tx_fifo (
    .wr_clk    (core_clk),
    .wr_rst_n  (core_rst_n_sync),
    .wr_valid  (tx_wr_valid),
    .wr_data   (tx_wr_data),
    .wr_commit (tx_wr_commit),
    .wr_tag    (tx_wr_tag),
    .wr_abort  (tx_wr_abort),
    .wr_ready  (tx_wr_ready),
    .wr_cleared(tx_wr_cleared),
    .rd_clk    (port_clk),
    .rd_rst_n  (port_rst_n_sync),
    .rd_valid  (tx_rd_valid),
    .rd_tag    (tx_rd_tag),
    .rd_word   (tx_rd_word),
    .rd_data   (tx_rd_data),
    .rd_pop    (tx_rd_pop),
    .test_mode (scan_mode)
  );

  utopia_tx u_utopia_tx (
    .clk       (port_clk),
    .rst_n     (port_rst_n_sync),
    .tx_data   (tx_data),
    .tx_soc    (tx_soc),
    .tx_enb_n  (tx_enb_n),
    .tx_addr   (tx_addr),
    .tx_clav   (tx_clav),
    .phy_addr  (tx_phy_addr),
    .enable    (tx_enable),
    .fifo_valid(tx_rd_valid),
    .fifo_tag  (tx_rd_tag),
    .fifo_word (tx_rd_word),
    .fifo_data (tx_rd_data),
    .fifo_pop  (tx_rd_pop)
  );

  // memory BIST
  mem_bist u_mem_bist (
    .clk        (core_clk),
    .rst_n      (core_rst_n_sync),
    .bist_mode  (bist_mode),
    .bist_active(bist_active),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail),
    .bist_en    (bist_en),
    .bist_req   (bist_req),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .bist_wmask (bist_wmask),
    .rate_rdata (rate_rdata),
    .param_rdata(param_rdata),
    .head_rdata (head_rdata),
    .tail_rdata (tail_rdata)
  );

  // rate words
  sram_512x64 u_rate0 (
    .clk       (core_clk),
    .req       (rate_req[0]),
    .write     (rate_write[0]),
    .addr      (rate_addr[0]),
    .wdata     (rate_wdata[0]),
    .wmask     (rate_wmask[0]),
    .rdata     (rate_rdata[0]),
    .bist_en   (bist_en),
    .bist_req  (bist_req),
    .bist_write(bist_write),
    .bist_addr (bist_addr),
    .bist_wdata(bist_wdata),
    .bist_wmask(bist_wmask)
  );

  sram_512x64 u_rate1 (
    .clk       (core_clk),
    .req       (rate_req[1]),
    .write     (rate_write[1]),
    .addr      (rate_addr[1]),
    .wdata     (rate_wdata[1]),
    .wmask     (rate_wmask[1]),
    .rdata     (rate_rdata[1]),
    .bist_en   (bist_en),
    .bist_req  (bist_req),
    .bist_write(bist_write),
    .bist_addr (bist_addr),
    .bist_wdata(bist_wdata),
    .bist_wmask(bist_wmask)
  );

  sram_512x64 u_rate2 (
    .clk       (core_clk),
    .req       (rate_req[2]),
    .write     (rate_write[2]),
    .addr      (rate_addr[2]),
    .wdata     (rate_wdata[2]),
    .wmask     (rate_wmask[2]),
    .rdata     (rate_rdata[2]),
    .bist_en   (bist_en),
    .bist_req  (bist_req),
    .bist_write(bist_write),
    .bist_addr (bist_addr),
    .bist_wdata(bist_wdata),
    .bist_wmask(bist_wmask)
  );

  sram_512x64 u_rate3 (
    .clk       (core_clk),
    .req       (rate_req[3]),
    .write     (rate_write[3]),
    .addr      (rate_addr[3]),
    .wdata     (rate_wdata[3]),
    .wmask     (rate_wmask[3]),
    .rdata     (rate_rdata[3]),
    .bist_en   (bist_en),
    .bist_req  (bist_req),
    .bist_write(bist_write),
    .bist_addr (bist_addr),
    .bist_wdata(bist_wdata),
    .bist_wmask(bist_wmask)
  );

  // parameter words
  sram_512x64 u_param0 (
    .clk       (core_clk),
    .req       (param_req[0]),
    .write     (param_write[0]),
    .addr      (param_addr[0]),
    .wdata     (param_wdata[0]),
    .wmask     (param_wmask[0]),
    .rdata     (param_rdata[0]),
    .bist_en   (bist_en),
    .bist_req  (bist_req),
    .bist_write(bist_write),
    .bist_addr (bist_addr),
    .bist_wdata(bist_wdata),
    .bist_wmask(bist_wmask)
  );

  sram_512x64 u_param1 (
    .clk       (core_clk),
    .req       (param_req[1]),
    .write     (param_write[1]),
    .addr      (param_addr[1]),
    .wdata     (param_wdata[1]),
    .wmask     (param_wmask[1]),
    .rdata     (param_rdata[1]),
    .bist_en   (bist_en),
    .bist_req  (bist_req),
    .bist_write(bist_write),
    .bist_addr (bist_addr),
    .bist_wdata(bist_wdata),
    .bist_wmask(bist_wmask)
  );

  sram_512x64 u_param2 (
    .clk       (core_clk),
    .req       (param_req[2]),
    .write     (param_write[2]),
    .addr      (param_addr[2]),
    .wdata     (param_wdata[2]),
    .wmask     (param_wmask[2]),
    .rdata     (param_rdata[2]),
    .bist_en   (bist_en),
    .bist_req  (bist_req),
    .bist_write(bist_write),
    .bist_addr (bist_addr),
    .bist_wdata(bist_wdata),
    .bist_wmask(bist_wmask)
  );

  sram_512x64 u_param3 (
    .clk       (core_clk),
    .req       (param_req[3]),
    .write     (param_write[3]),
    .addr      (param_addr[3]),
    .wdata     (param_wdata[3]),
    .wmask     (param_wmask[3]),
    .rdata     (param_rdata[3]),
    .bist_en   (bist_en),
    .bist_req  (bist_req),
    .bist_write(bist_write),
    .bist_addr (bist_addr),
    .bist_wdata(bist_wdata),
    .bist_wmask(bist_wmask)
  );

  // calendar heads and tails
  sram_512x32 u_cal_head (
    .clk       (core_clk),
    .req       (head_req),
    .write     (head_write),
    .addr      (head_addr),
    .wdata     (head_wdata),
    .wmask     (head_wmask),
    .rdata     (head_rdata),
    .bist_en   (bist_en),
    .bist_req  (bist_req),
    .bist_write(bist_write),
    .bist_addr (bist_addr),
    .bist_wdata(bist_wdata[31:0]),
    .bist_wmask(bist_wmask[31:0])
  );

  sram_512x32 u_cal_tail (
    .clk       (core_clk),
    .req       (tail_req),
    .write     (tail_write),
    .addr      (tail_addr),
    .wdata     (tail_wdata),
    .wmask     (tail_wmask),
    .rdata     (tail_rdata),
    .bist_en   (bist_en),
    .bist_req  (bist_req),
    .bist_write(bist_write),
    .bist_addr (bist_addr),
    .bist_wdata(bist_wdata[31:0]),
    .bist_wmask(bist_wmask[31:0])
  );

endmodule
