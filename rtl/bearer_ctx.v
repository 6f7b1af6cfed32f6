// Bearer contexts, UE keys, slot free map, read tickets, trim walker, run history and discard timer.
`default_nettype none

module bearer_ctx (
    input  wire         clk_pkt,
    input  wire         rst_pkt,
    input  wire [31:0]  now_us,
    input  wire [31:0]  cfg_stall_timeout,
    input  wire [11:0]  cfg_du_poll_shift,
    input  wire [44:0]  cfg_du_slot_quota,
    input  wire         sdram_down,

    // RESERVE
    input  wire         cl_valid,
    output wire         cl_ready,
    input  wire         cl_hit,
    input  wire [10:0]  cl_bearer,
    input  wire [5:0]   cl_qfi,
    input  wire         cl_rqi,
    input  wire [10:0]  cl_len,
    output wire         rv_valid,
    input  wire         rv_ready,
    output wire         rv_ok,
    output wire [10:0]  rv_bearer,
    output wire [10:0]  rv_len,
    output wire [5:0]   rv_qfi,
    output wire         rv_rqi,
    output wire [31:0]  rv_count,
    output wire [14:0]  rv_slot,
    output wire [19:0]  rv_ring_entry,
    output wire [25:0]  rv_cum_bytes,
    output wire         rv_sn18,
    output wire         rv_sdap,
    output wire [4:0]   rv_bearer_id,
    output wire [127:0] rv_key,
    output wire         rv_bypass,
    output wire [1:0]   rv_du,

    // COMMIT
    input  wire         cm_valid,
    output wire         cm_ready,
    input  wire         cm_ok,
    input  wire [10:0]  cm_bearer,
    /* verilator lint_off UNUSEDSIGNAL */ // commits arrive in COUNT order, and a failed one is cleared by the abort sweep
    input  wire [31:0]  cm_count,
    input  wire [14:0]  cm_slot,
    /* verilator lint_on UNUSEDSIGNAL */

    // DEQUEUE AND EGRESS, DU k IN SLICE k - 1
    input  wire [3:1]   dq_valid,
    output wire [3:1]   dq_ready,
    input  wire [32:0]  dq_bearer,
    input  wire [3:1]   dq_retx,
    input  wire [95:0]  dq_count,
    input  wire [5:0]   dq_generation,
    input  wire [3:1]   port_idle,
    output wire [3:1]   bp_take,
    output wire [3:1]   eg_valid,
    input  wire [3:1]   eg_ready,
    output wire [3:1]   eg_ok,
    output wire [3:1]   eg_bypass,
    output wire [32:0]  eg_bearer,
    output wire [44:0]  eg_slot,
    output wire [32:0]  eg_len,
    output wire [71:0]  eg_nru_sn,
    output wire [3:1]   eg_retx,
    output wire [3:1]   eg_poll,
    output wire [3:1]   eg_flush,
    output wire [53:0]  eg_flush_sn,
    output wire [3:1]   eg_nopdu,
    output wire [17:0]  eg_ticket,
    input  wire [3:1]   tk_valid,
    input  wire [17:0]  tk_id,

    // REPORTS
    input  wire [3:1]   rp_valid,
    output wire [3:1]   rp_ready,
    output wire [3:1]   rp_foreign,
    input  wire [32:0]  rp_bearer,
    input  wire [3:1]   rp_has_hd,
    input  wire [53:0]  rp_hd,
    input  wire [3:1]   rp_has_ht,
    input  wire [53:0]  rp_ht,
    input  wire [95:0]  rp_dbs,
    input  wire [23:0]  rp_nranges,
    input  wire [3:1]   rr_valid,
    output wire [3:1]   rr_ready,
    input  wire [71:0]  rr_start,
    input  wire [71:0]  rr_end,

    // SCHEDULERS
    output wire         el_valid,
    output wire [1:0]   el_du,
    output wire [10:0]  el_bearer,
    output wire         el_set,
    output wire         el_clear,           // SDRAM abort begins, every bearer is stepped after it
    output wire [3:1]   lr_valid,
    input  wire [3:1]   lr_ready,
    output wire [32:0]  lr_bearer,
    output wire [95:0]  lr_first,
    output wire [95:0]  lr_last,
    output wire [5:0]   lr_generation,

    // SUPERVISION
    output wire [3:1]   du_busy,
    input  wire [3:1]   du_freeze,
    output wire [3:1]   du_frozen,

    // META SDRAM PORT
    output wire         meta_req_valid,
    input  wire         meta_req_ready,
    output wire         meta_req_write,
    output wire [23:0]  meta_req_addr,
    output wire [6:0]   meta_req_words,
    output wire         meta_wr_valid,
    input  wire         meta_wr_ready,
    output wire [31:0]  meta_wr_data,
    /* verilator lint_off UNUSEDSIGNAL */ // meta requests complete in order, so writes are not tracked
    input  wire         meta_wr_done,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire         meta_rd_valid,
    output wire         meta_rd_ready,
    input  wire [31:0]  meta_rd_data,
    input  wire         meta_rd_last,

    // HOST TABLES
    input  wire         tb_valid,
    input  wire [3:0]   tb_table,
    input  wire [3:0]   tb_op,
    input  wire [15:0]  tb_addr,
    input  wire [255:0] tb_wdata,
    output wire         tb_done,
    output wire [2:0]   tb_status,
    output wire [255:0] tb_rdata,

    output wire         ev_ring_full,
    output wire         ev_quota,
    output wire         ev_not_installed,
    output wire         ev_no_slot,
    output wire [3:1]   ev_h_range,
    output wire [3:1]   ev_report_ok,
    output wire [3:1]   ev_range_merge,
    output wire [3:1]   ev_resend_low,
    output wire [3:1]   ev_stall_resend,
    output wire [3:1]   ev_discard_unsent,
    output wire [3:1]   ev_discard_sent
);

    wire         abort;
    assign el_clear = abort;
    /* verilator lint_off UNUSEDSIGNAL */ // the abort pulse is enough outside the engine
    wire         aborting;
    /* verilator lint_on UNUSEDSIGNAL */

    // META QUEUE
    wire         mq_valid;
    wire [2:0]   mq_kind;
    wire [23:0]  mq_addr;
    wire [5:0]   mq_words;
    wire [61:0]  mq_tag;
    wire [18:0]  mq_flush;
    wire [4:0]   mq_space;
    wire [86:0]  bp_result;
    wire         walk_push;
    wire [23:0]  walk_addr;
    wire [5:0]   walk_words;
    wire [80:0]  walk_tag;

    wire         res_valid, res_ready;
    wire [10:0]  res_bearer, res_len;
    wire [15:0]  res_count;
    wire         rel_valid;
    wire [1:0]   rel_du;
    wire [14:0]  rel_slot;
    wire         unreserve_valid;
    wire [1:0]   unreserve_du;
    wire         trim_done;
    wire [10:0]  trim_bearer;
    wire [15:0]  trim_entries;
    wire [25:0]  trim_bytes;
    wire [21:0]  trim_discard;
    wire         hist_valid;
    wire [4:0]   hist_index;
    wire [31:0]  hist_data;

    bearer_meta meta (
        .clk            (clk_pkt),
        .rst            (rst_pkt),
        .abort          (abort),
        .tick           (now_us[21:10]),
        .push_valid     (mq_valid || walk_push),
        .push_kind      (mq_valid ? mq_kind : 3'd2),
        .push_addr      (mq_valid ? mq_addr : walk_addr),
        .push_words     (mq_valid ? mq_words : walk_words),
        .push_tag       (mq_valid ? {mq_flush, mq_tag} : walk_tag),
        .space          (mq_space),
        .meta_req_valid (meta_req_valid),
        .meta_req_ready (meta_req_ready),
        .meta_req_write (meta_req_write),
        .meta_req_addr  (meta_req_addr),
        .meta_req_words (meta_req_words),
        .meta_wr_valid  (meta_wr_valid),
        .meta_wr_ready  (meta_wr_ready),
        .meta_wr_data   (meta_wr_data),
        .meta_rd_valid  (meta_rd_valid),
        .meta_rd_ready  (meta_rd_ready),
        .meta_rd_data   (meta_rd_data),
        .meta_rd_last   (meta_rd_last),
        .bp_valid       (bp_take),
        .bp_result      (bp_result),
        .eg_valid       (eg_valid),
        .eg_ready       (eg_ready),
        .eg_ok          (eg_ok),
        .eg_bypass      (eg_bypass),
        .eg_bearer      (eg_bearer),
        .eg_slot        (eg_slot),
        .eg_len         (eg_len),
        .eg_nru_sn      (eg_nru_sn),
        .eg_retx        (eg_retx),
        .eg_poll        (eg_poll),
        .eg_flush       (eg_flush),
        .eg_flush_sn    (eg_flush_sn),
        .eg_nopdu       (eg_nopdu),
        .eg_ticket      (eg_ticket),
        .res_valid      (res_valid),
        .res_ready      (res_ready),
        .res_bearer     (res_bearer),
        .res_len        (res_len),
        .res_count      (res_count),
        .rel_valid      (rel_valid),
        .rel_du         (rel_du),
        .rel_slot       (rel_slot),
        .unreserve_valid (unreserve_valid),
        .unreserve_du   (unreserve_du),
        .cr_valid       (trim_done),
        .cr_bearer      (trim_bearer),
        .cr_entries     (trim_entries),
        .cr_bytes       (trim_bytes),
        .cr_discard     (trim_discard),
        .hist_valid     (hist_valid),
        .hist_index     (hist_index),
        .hist_data      (hist_data)
    );

    // TRIM WALKER
    wire         job_valid;
    wire [10:0]  job_bearer;
    wire [1:0]   job_du;
    wire [19:0]  job_entry;
    wire [15:0]  job_count;
    wire [3:0]   job_log_size;
    wire         job_discard;
    wire [3:0]   job_sent;
    wire [10:0]  job_limit;
    wire         job_room;
    wire         cr_valid, cr_ready, cr_deferred;
    wire [10:0]  cr_bearer;
    wire [15:0]  cr_entries;
    wire [25:0]  cr_bytes;
    wire [21:0]  cr_discard;
    wire [3:1]   rel_room;
    wire [3:1]   rel_reserve;
    wire [6:0]   rel_reserve_count;

    bearer_trim walker (
        .clk           (clk_pkt),
        .rst           (rst_pkt),
        .abort         (abort),
        .job_valid     (job_valid),
        .job_bearer    (job_bearer),
        .job_du        (job_du),
        .job_entry     (job_entry),
        .job_count     (job_count),
        .job_log_size  (job_log_size),
        .job_discard   (job_discard),
        .job_sent      (job_sent),
        .job_limit     (job_limit),
        .job_room      (job_room),
        .push_valid    (walk_push),
        .push_blocked  (mq_valid),
        .meta_space    (mq_space),
        .push_addr     (walk_addr),
        .push_words    (walk_words),
        .push_tag      (walk_tag),
        .rel_room      (rel_room),
        .reserve       (rel_reserve),
        .reserve_count (rel_reserve_count),
        .cr_in_valid   (trim_done),
        .cr_in_bearer  (trim_bearer),
        .cr_in_entries (trim_entries),
        .cr_in_bytes   (trim_bytes),
        .cr_in_discard (trim_discard),
        .cr_valid      (cr_valid),
        .cr_ready      (cr_ready),
        .cr_bearer     (cr_bearer),
        .cr_entries    (cr_entries),
        .cr_bytes      (cr_bytes),
        .cr_discard    (cr_discard),
        .cr_deferred   (cr_deferred)
    );

    // TICKETS AND FREE MAP
    wire [3:1]   ticket_take;
    wire [17:0]  ticket_id;
    wire [3:1]   ticket_room;
    wire         free_valid, free_ready;
    wire [14:0]  free_slot;
    wire [3:1]   slot_freed;
    wire         slot_valid, slot_take;
    wire [14:0]  slot;
    wire         map_clear, map_clearing;

    bearer_tickets tickets (
        .clk           (clk_pkt),
        .rst           (rst_pkt),
        .abort         (abort),
        .take          (ticket_take),
        .take_id       (ticket_id),
        .take_room     (ticket_room),
        .tk_valid      (tk_valid),
        .tk_id         (tk_id),
        .rel_valid     (rel_valid),
        .rel_du        (rel_du),
        .rel_slot      (rel_slot),
        .reserve       (rel_reserve),
        .reserve_count (rel_reserve_count),
        .unreserve_valid (unreserve_valid),
        .unreserve_du  (unreserve_du),
        .rel_room      (rel_room),
        .free_valid    (free_valid),
        .free_ready    (free_ready),
        .free_slot     (free_slot),
        .freed         (slot_freed)
    );

    bearer_freemap free_map (
        .clk        (clk_pkt),
        .rst        (rst_pkt),
        .clear      (map_clear),
        .clearing   (map_clearing),
        .slot_valid (slot_valid),
        .slot       (slot),
        .slot_take  (slot_take),
        .free_valid (free_valid),
        .free_ready (free_ready),
        .free_slot  (free_slot)
    );

    // REPORT MAPPING
    wire         map_start, map_on, map_full, map_busy;
    wire [1:0]   map_du;
    wire [10:0]  map_bearer;
    wire [1:0]   map_generation;
    wire [7:0]   map_ranges;
    wire [31:0]  map_low;
    wire [15:0]  map_window;
    wire [15:0]  map_skip;
    wire         map_clip;
    wire [23:0]  map_sn;
    wire [3:0]   map_head;
    wire         map_done_valid, map_done_ready;
    wire [10:0]  map_done_bearer;
    wire [15:0]  map_done_count;
    wire [1:0]   map_done_generation;
    wire [3:1]   map_lr_valid;
    wire [10:0]  map_lr_bearer;
    wire [1:0]   map_lr_generation;
    wire [31:0]  map_lr_first, map_lr_last;

    bearer_report mapper (
        .clk            (clk_pkt),
        .rst            (rst_pkt),
        .abort          (abort),
        .start          (map_start),
        .start_map      (map_on),
        .start_du       (map_du),
        .start_bearer   (map_bearer),
        .start_generation (map_generation),
        .start_ranges   (map_ranges),
        .start_low      (map_low),
        .start_window   (map_window),
        .start_skip     (map_skip),
        .start_clip     (map_clip),
        .start_sn       (map_sn),
        .start_head     (map_head),
        .start_full     (map_full),
        .busy           (map_busy),
        .hist_valid     (hist_valid),
        .hist_index     (hist_index),
        .hist_data      (hist_data),
        .rr_valid       (rr_valid),
        .rr_ready       (rr_ready),
        .rr_start       (rr_start),
        .rr_end         (rr_end),
        .lr_ready       (lr_ready),
        .du_frozen      (du_frozen),
        .lr_valid       (map_lr_valid),
        .lr_bearer      (map_lr_bearer),
        .lr_first       (map_lr_first),
        .lr_last        (map_lr_last),
        .lr_generation  (map_lr_generation),
        .done_valid     (map_done_valid),
        .done_ready     (map_done_ready),
        .done_bearer    (map_done_bearer),
        .done_count     (map_done_count),
        .done_generation (map_done_generation),
        .ev_range_merge (ev_range_merge),
        .ev_resend_low  (ev_resend_low)
    );

    // LOST RANGES
    // The mapper and the stall resend never push in the same cycle, because
    // the engine starts a stall resend only while the mapper is idle.
    wire [3:1]   stall_lr_valid;
    wire [10:0]  stall_lr_bearer;
    wire [31:0]  stall_lr_count;
    wire [1:0]   stall_lr_generation;
    wire         from_stall = stall_lr_valid != 3'd0;
    wire [10:0]  lr_one_bearer = from_stall ? stall_lr_bearer : map_lr_bearer;
    wire [31:0]  lr_one_first = from_stall ? stall_lr_count : map_lr_first;
    wire [31:0]  lr_one_last = from_stall ? stall_lr_count : map_lr_last;
    wire [1:0]   lr_one_generation = from_stall ? stall_lr_generation : map_lr_generation;

    assign lr_valid = map_lr_valid | stall_lr_valid;
    assign lr_bearer = {3{lr_one_bearer}};
    assign lr_first = {3{lr_one_first}};
    assign lr_last = {3{lr_one_last}};
    assign lr_generation = {3{lr_one_generation}};

    // The cumulative byte count of the ring entry is read by no unit, so it
    // is written as zero.
    assign rv_cum_bytes = 26'd0;

    // ENGINE
    bearer_engine engine (
        .clk               (clk_pkt),
        .rst               (rst_pkt),
        .now_us            (now_us),
        .cfg_stall_timeout (cfg_stall_timeout),
        .cfg_du_poll_shift (cfg_du_poll_shift),
        .cfg_du_slot_quota (cfg_du_slot_quota),
        .sdram_down        (sdram_down),
        .cl_valid          (cl_valid),
        .cl_ready          (cl_ready),
        .cl_hit            (cl_hit),
        .cl_bearer         (cl_bearer),
        .cl_qfi            (cl_qfi),
        .cl_rqi            (cl_rqi),
        .cl_len            (cl_len),
        .rv_valid          (rv_valid),
        .rv_ready          (rv_ready),
        .rv_ok             (rv_ok),
        .rv_bearer         (rv_bearer),
        .rv_len            (rv_len),
        .rv_qfi            (rv_qfi),
        .rv_rqi            (rv_rqi),
        .rv_count          (rv_count),
        .rv_slot           (rv_slot),
        .rv_ring_entry     (rv_ring_entry),
        .rv_sn18           (rv_sn18),
        .rv_sdap           (rv_sdap),
        .rv_bearer_id      (rv_bearer_id),
        .rv_key            (rv_key),
        .rv_bypass         (rv_bypass),
        .rv_du             (rv_du),
        .cm_valid          (cm_valid),
        .cm_ready          (cm_ready),
        .cm_ok             (cm_ok),
        .cm_bearer         (cm_bearer),
        .dq_valid          (dq_valid),
        .dq_ready          (dq_ready),
        .dq_bearer         (dq_bearer),
        .dq_retx           (dq_retx),
        .dq_count          (dq_count),
        .dq_generation     (dq_generation),
        .port_idle         (port_idle),
        .bp_take           (bp_take),
        .bp_result         (bp_result),
        .rp_valid          (rp_valid),
        .rp_ready          (rp_ready),
        .rp_foreign        (rp_foreign),
        .rp_bearer         (rp_bearer),
        .rp_has_hd         (rp_has_hd),
        .rp_hd             (rp_hd),
        .rp_has_ht         (rp_has_ht),
        .rp_ht             (rp_ht),
        .rp_dbs            (rp_dbs),
        .rp_nranges        (rp_nranges),
        .lr_ready          (lr_ready),
        .el_valid          (el_valid),
        .el_du             (el_du),
        .el_bearer         (el_bearer),
        .el_set            (el_set),
        .du_busy           (du_busy),
        .du_freeze         (du_freeze),
        .du_frozen         (du_frozen),
        .tb_valid          (tb_valid),
        .tb_table          (tb_table),
        .tb_op             (tb_op),
        .tb_addr           (tb_addr),
        .tb_wdata          (tb_wdata),
        .tb_done           (tb_done),
        .tb_status         (tb_status),
        .tb_rdata          (tb_rdata),
        .mq_valid          (mq_valid),
        .mq_kind           (mq_kind),
        .mq_addr           (mq_addr),
        .mq_words          (mq_words),
        .mq_tag            (mq_tag),
        .mq_flush          (mq_flush),
        .mq_space          (mq_space),
        .job_valid         (job_valid),
        .job_bearer        (job_bearer),
        .job_du            (job_du),
        .job_entry         (job_entry),
        .job_count         (job_count),
        .job_log_size      (job_log_size),
        .job_discard       (job_discard),
        .job_sent          (job_sent),
        .job_limit         (job_limit),
        .job_room          (job_room),
        .cr_valid          (cr_valid),
        .cr_ready          (cr_ready),
        .cr_bearer         (cr_bearer),
        .cr_entries        (cr_entries),
        .cr_bytes          (cr_bytes),
        .cr_deferred       (cr_deferred),
        .cr_discard        (cr_discard),
        .rel_room          (rel_room),
        .res_valid         (res_valid),
        .res_ready         (res_ready),
        .res_bearer        (res_bearer),
        .res_len           (res_len),
        .res_count         (res_count),
        .ticket_take       (ticket_take),
        .ticket_id         (ticket_id),
        .ticket_room       (ticket_room),
        .slot_valid        (slot_valid),
        .slot              (slot),
        .slot_take         (slot_take),
        .slot_freed        (slot_freed),
        .map_clearing      (map_clearing),
        .map_clear         (map_clear),
        .map_start         (map_start),
        .map_on            (map_on),
        .map_du            (map_du),
        .map_bearer        (map_bearer),
        .map_generation    (map_generation),
        .map_ranges        (map_ranges),
        .map_low           (map_low),
        .map_window        (map_window),
        .map_skip          (map_skip),
        .map_clip          (map_clip),
        .map_sn            (map_sn),
        .map_head          (map_head),
        .map_full          (map_full),
        .map_busy          (map_busy),
        .map_done_valid    (map_done_valid),
        .map_done_ready    (map_done_ready),
        .map_done_bearer   (map_done_bearer),
        .map_done_count    (map_done_count),
        .map_done_generation (map_done_generation),
        .stall_lr_valid    (stall_lr_valid),
        .stall_lr_bearer   (stall_lr_bearer),
        .stall_lr_count    (stall_lr_count),
        .stall_lr_generation (stall_lr_generation),
        .abort             (abort),
        .aborting          (aborting),
        .ev_ring_full      (ev_ring_full),
        .ev_quota          (ev_quota),
        .ev_not_installed  (ev_not_installed),
        .ev_no_slot        (ev_no_slot),
        .ev_h_range        (ev_h_range),
        .ev_report_ok      (ev_report_ok),
        .ev_stall_resend   (ev_stall_resend),
        .ev_discard_unsent (ev_discard_unsent),
        .ev_discard_sent   (ev_discard_sent)
    );

endmodule

`default_nettype wire
