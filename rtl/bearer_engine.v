// Context engine: every operation on a bearer reads its context, computes and writes it back.
`default_nettype none

module bearer_engine (
    input  wire         clk,
    input  wire         rst,
    /* verilator lint_off UNUSEDSIGNAL */ // stamps use bits 21 to 6
    input  wire [31:0]  now_us,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [31:0]  cfg_stall_timeout,
    input  wire [11:0]  cfg_du_poll_shift,
    input  wire [44:0]  cfg_du_slot_quota,
    input  wire         sdram_down,

    // RESERVE
    input  wire         cl_valid,
    output reg          cl_ready,
    input  wire         cl_hit,
    input  wire [10:0]  cl_bearer,
    input  wire [5:0]   cl_qfi,
    input  wire         cl_rqi,
    input  wire [10:0]  cl_len,
    output reg          rv_valid,
    input  wire         rv_ready,
    output reg          rv_ok,
    output reg  [10:0]  rv_bearer,
    output reg  [10:0]  rv_len,
    output reg  [5:0]   rv_qfi,
    output reg          rv_rqi,
    output reg  [31:0]  rv_count,
    output reg  [14:0]  rv_slot,
    output reg  [19:0]  rv_ring_entry,
    output reg          rv_sn18,
    output reg          rv_sdap,
    output reg  [4:0]   rv_bearer_id,
    output reg  [127:0] rv_key,
    output reg          rv_bypass,
    output reg  [1:0]   rv_du,

    // COMMIT
    input  wire         cm_valid,
    output reg          cm_ready,
    /* verilator lint_off UNUSEDSIGNAL */ // a failed commit never reaches an operation, checked below
    input  wire         cm_ok,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [10:0]  cm_bearer,

    // DEQUEUE
    input  wire [3:1]   dq_valid,
    output reg  [3:1]   dq_ready,
    input  wire [32:0]  dq_bearer,
    input  wire [3:1]   dq_retx,
    input  wire [95:0]  dq_count,
    input  wire [5:0]   dq_generation,
    input  wire [3:1]   port_idle,      // scheduler has no dequeue open
    output reg  [3:1]   bp_take,
    output reg  [86:0]  bp_result,      // flush SN, flush, bearer, slot, length, NR-U SN, poll, ticket

    // REPORTS
    input  wire [3:1]   rp_valid,
    output reg  [3:1]   rp_ready,
    output reg  [3:1]   rp_foreign,
    input  wire [32:0]  rp_bearer,
    input  wire [3:1]   rp_has_hd,
    input  wire [53:0]  rp_hd,
    input  wire [3:1]   rp_has_ht,
    input  wire [53:0]  rp_ht,
    input  wire [95:0]  rp_dbs,
    input  wire [23:0]  rp_nranges,
    input  wire [3:1]   lr_ready,

    output reg          el_valid,
    output reg  [1:0]   el_du,
    output reg  [10:0]  el_bearer,
    output reg          el_set,

    // SUPERVISION
    output wire [3:1]   du_busy,
    input  wire [3:1]   du_freeze,
    output reg  [3:1]   du_frozen,

    // HOST TABLES
    input  wire         tb_valid,
    input  wire [3:0]   tb_table,
    input  wire [3:0]   tb_op,
    input  wire [15:0]  tb_addr,
    /* verilator lint_off UNUSEDSIGNAL */ // host bus fields of other tables
    input  wire [255:0] tb_wdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output reg          tb_done,
    output reg  [2:0]   tb_status,
    output reg  [255:0] tb_rdata,

    // META QUEUE
    output reg          mq_valid,
    output reg  [2:0]   mq_kind,
    output reg  [23:0]  mq_addr,
    output reg  [5:0]   mq_words,
    output reg  [61:0]  mq_tag,
    output reg  [18:0]  mq_flush,       // flush SN and flush of a ring or frame push
    input  wire [4:0]   mq_space,

    // TRIM WALKER
    output reg          job_valid,
    output reg  [10:0]  job_bearer,
    output reg  [1:0]   job_du,
    output reg  [19:0]  job_entry,
    output reg  [15:0]  job_count,
    output reg  [3:0]   job_log_size,
    output reg          job_discard,
    output reg  [3:0]   job_sent,
    output reg  [10:0]  job_limit,
    input  wire         job_room,
    input  wire         cr_valid,
    output reg          cr_ready,
    input  wire [10:0]  cr_bearer,
    input  wire [15:0]  cr_entries,
    input  wire [25:0]  cr_bytes,
    input  wire         cr_deferred,
    input  wire [21:0]  cr_discard,     // discard job, sent, unsent, stopped, deadline of the stop
    input  wire [3:1]   rel_room,

    // NEW DATA SENT
    input  wire         res_valid,
    output reg          res_ready,
    input  wire [10:0]  res_bearer,
    input  wire [10:0]  res_len,
    input  wire [15:0]  res_count,

    // TICKETS AND SLOTS
    output reg  [3:1]   ticket_take,
    input  wire [17:0]  ticket_id,
    input  wire [3:1]   ticket_room,
    input  wire         slot_valid,
    input  wire [14:0]  slot,
    output reg          slot_take,
    input  wire [3:1]   slot_freed,
    input  wire         map_clearing,
    output reg          map_clear,

    // REPORT MAPPING
    output reg          map_start,
    output reg          map_on,
    output reg  [1:0]   map_du,
    output reg  [10:0]  map_bearer,
    output reg  [7:0]   map_ranges,
    output reg  [31:0]  map_low,
    output reg  [15:0]  map_window,
    output reg  [15:0]  map_skip,
    output reg          map_clip,
    output reg  [23:0]  map_sn,
    output reg  [3:0]   map_head,
    output reg          map_full,
    output reg  [1:0]   map_generation,
    input  wire         map_busy,
    input  wire         map_done_valid,
    output reg          map_done_ready,
    input  wire [10:0]  map_done_bearer,
    input  wire [15:0]  map_done_count,
    input  wire [1:0]   map_done_generation,

    output reg  [3:1]   stall_lr_valid,
    output reg  [10:0]  stall_lr_bearer,
    output reg  [31:0]  stall_lr_count,
    output reg  [1:0]   stall_lr_generation,

    // ABORT
    output reg          abort,
    output reg          aborting,

    output reg          ev_ring_full,
    output reg          ev_quota,
    output reg          ev_not_installed,
    output reg          ev_no_slot,
    output reg  [3:1]   ev_h_range,
    output reg  [3:1]   ev_report_ok,
    output reg  [3:1]   ev_stall_resend,
    output reg  [3:1]   ev_discard_unsent,
    output reg  [3:1]   ev_discard_sent
);

    localparam integer CTX_W = 291;

    localparam [1:0] F_IDLE = 2'd0, F_WAITING = 2'd1, F_WALKING = 2'd2;
    localparam [2:0] K_RING = 3'd0, K_NOREAD = 3'd1, K_HREAD = 3'd3, K_HWRITE = 3'd4, K_NOPDU = 3'd5;

    localparam [3:0] OP_NONE = 4'd0, OP_ABORT = 4'd1, OP_HOST = 4'd2, OP_SCAN = 4'd3,
                     OP_COMMIT = 4'd4, OP_RESOLVE = 4'd5, OP_CREDIT = 4'd6, OP_RANGES = 4'd7,
                     OP_RESERVE = 4'd8, OP_DEQUEUE = 4'd9, OP_REPORT = 4'd10, OP_KICK = 4'd11;

    // CONTEXT, KEY AND TIMER MEMORIES
    (* ram_style = "block" *) reg [CTX_W-1:0] contexts [0:2047];
    (* ram_style = "block" *) reg [127:0] keys [0:1023];
    (* ram_style = "block" *) reg [17:0]  timers [0:2047];   // DU, walk wanted, stall armed, stamp

    reg  [10:0]       ctx_addr;
    reg  [CTX_W-1:0]  ctx_rd;
    reg  [CTX_W-1:0]  ctx_q;
    wire              ctx_we;
    wire [10:0]       ctx_waddr;
    wire [CTX_W-1:0]  ctx_wdata;
    reg  [9:0]        key_addr;
    reg  [127:0]      key_q;
    reg  [10:0]       timer_raddr;
    reg  [17:0]       timer_rd;
    wire              timer_we;
    wire [10:0]       timer_waddr;
    wire [17:0]       timer_wdata;
    reg               key_we;

    always @(posedge clk) begin
        ctx_rd <= contexts[ctx_addr];
        if (ctx_we)
            contexts[ctx_waddr] <= ctx_wdata;
    end


    always @(posedge clk) begin
        key_q <= keys[key_addr];
        if (key_we)
            keys[tb_addr[9:0]] <= {tb_wdata[31:0], tb_wdata[63:32], tb_wdata[95:64], tb_wdata[127:96]};
    end

    always @(posedge clk) begin
        timer_rd <= timers[timer_raddr];
        if (timer_we)
            timers[timer_waddr] <= timer_wdata;
    end

    // AGEING RAM
    // The discard timer's word of each bearer: step under way, live, timer
    // code and deadline. It has a memory of its own and shares the timer
    // memory's address, so the engine reads it in phase 1 and the timer scan
    // in every other cycle.
    (* ram_style = "block" *) reg [17:0] ages [0:2047];
    reg  [17:0] age_rd;
    wire [17:0] age_wdata;

    always @(posedge clk) begin
        age_rd <= ages[timer_raddr];
        if (timer_we)
            ages[timer_waddr] <= age_wdata;
    end

    // Limit L in ticks of 1,024 us for each discardTimer code, T rounded up.
    function [10:0] limit_of(input [3:0] code);
        case (code)
            4'd1:    limit_of = 11'd10;
            4'd2:    limit_of = 11'd20;
            4'd3:    limit_of = 11'd30;
            4'd4:    limit_of = 11'd40;
            4'd5:    limit_of = 11'd49;
            4'd6:    limit_of = 11'd59;
            4'd7:    limit_of = 11'd74;
            4'd8:    limit_of = 11'd98;
            4'd9:    limit_of = 11'd147;
            4'd10:   limit_of = 11'd196;
            4'd11:   limit_of = 11'd245;
            4'd12:   limit_of = 11'd293;
            4'd13:   limit_of = 11'd489;
            4'd14:   limit_of = 11'd733;
            4'd15:   limit_of = 11'd1465;
            default: limit_of = 11'd0;
        endcase
    endfunction

    // The deadline is the stamp of the COUNT at window low + L + 1. It has
    // come while the tick count is less than half its range past it, which
    // holds because no step is kept waiting for seconds.
    function expired_of(input [16:0] word, input [11:0] now);
        /* verilator lint_off UNUSEDSIGNAL */ // the sign is enough
        reg [11:0] past;
        /* verilator lint_on UNUSEDSIGNAL */
        begin
            past = now - word[11:0];
            expired_of = word[16] && word[15:12] != 4'd0 && !past[11];
        end
    endfunction

    // CONTEXT FIELDS
    wire [1:0]  c_generation = ctx_q[290:289];
    wire [17:0] c_unsent    = ctx_q[288:271];
    wire        c_fpend     = ctx_q[270];
    wire        c_fdue      = ctx_q[269];
    wire        c_installed = ctx_q[268];
    wire [1:0]  c_du        = ctx_q[267:266];
    wire        c_sn18      = ctx_q[265];
    wire        c_sdap      = ctx_q[264];
    wire        c_am        = ctx_q[263];
    wire [4:0]  c_bid       = ctx_q[262:258];
    wire [9:0]  c_key       = ctx_q[257:248];
    wire [3:0]  c_lsize     = ctx_q[247:244];
    wire [15:0] c_base      = ctx_q[243:228];
    wire [31:0] c_assign    = ctx_q[227:196];
    wire [7:0]  c_uncommitted = ctx_q[195:188];
    wire [15:0] c_next_new  = ctx_q[187:172];
    wire [15:0] c_low       = ctx_q[171:156];
    wire [15:0] c_walked    = ctx_q[155:140];
    wire [17:0] c_confirmed = ctx_q[139:122];
    wire        c_walking   = ctx_q[121];
    wire        c_mapping   = ctx_q[120];
    wire [1:0]  c_flush     = ctx_q[119:118];
    wire        c_remove    = ctx_q[117];
    wire        c_since_flush = ctx_q[116];
    wire        c_no_run    = ctx_q[115];
    wire [23:0] c_nru_sn    = ctx_q[114:91];
    wire [15:0] c_last_sent = ctx_q[90:75];
    wire [23:0] c_dbs       = ctx_q[74:51];
    wire [25:0] c_outstanding = ctx_q[50:25];
    wire [3:0]  c_pending   = ctx_q[24:21];
    wire [15:0] c_resend    = ctx_q[20:5];
    wire [3:0]  c_hist_head = ctx_q[4:1];
    wire        c_hist_full = ctx_q[0];

    // New values, written back in the last phase.
    reg  [1:0]  n_generation;
    reg  [17:0] n_unsent;
    reg         n_fpend, n_fdue;
    reg         n_step;
    reg  [3:0]  n_code;
    reg  [11:0] n_stamp;
    reg         n_installed;
    reg  [1:0]  n_du;
    reg         n_sn18, n_sdap, n_am;
    reg  [4:0]  n_bid;
    reg  [9:0]  n_key;
    reg  [3:0]  n_lsize;
    reg  [15:0] n_base;
    reg  [31:0] n_assign;
    reg  [7:0]  n_uncommitted;
    reg  [15:0] n_next_new, n_low, n_walked;
    reg  [17:0] n_confirmed;
    reg         n_walking, n_mapping;
    reg  [1:0]  n_flush;
    reg         n_remove, n_since_flush, n_no_run;
    reg  [23:0] n_nru_sn;
    reg  [15:0] n_last_sent;
    reg  [23:0] n_dbs;
    reg  [25:0] n_outstanding;
    reg  [3:0]  n_pending;
    reg  [15:0] n_resend;
    reg  [3:0]  n_hist_head;
    reg         n_hist_full;

    wire [CTX_W-1:0] n_ctx = {n_generation, n_unsent, n_fpend, n_fdue, n_installed, n_du, n_sn18, n_sdap, n_am, n_bid, n_key, n_lsize, n_base,
                              n_assign, n_uncommitted, n_next_new, n_low, n_walked, n_confirmed,
                              n_walking, n_mapping, n_flush, n_remove, n_since_flush, n_no_run,
                              n_nru_sn, n_last_sent, n_dbs, n_outstanding, n_pending,
                              n_resend, n_hist_head, n_hist_full};

    // SEQUENCE
    // Phase 1 reads, 2 registers the context, 3 to 6 compute, and 7 writes
    // back and picks the next operation, so an operation takes seven cycles
    // and never overlaps another.
    reg  [2:0]  phase;
    reg         at_decide, at_settle;   // phase is 5, phase is 6
    reg  [3:0]  op;
    reg  [1:0]  op_du;              // DU of a dequeue or report port
    reg  [10:0] op_bearer;
    reg         initializing;
    reg  [11:0] init_addr;

    // Op arguments held from selection to write-back
    reg         a_retx;
    reg  [1:0]  a_generation;       // of a resend or of a range mapping's end
    reg  [31:0] a_count;
    reg  [23:0] a_dbs;
    reg  [7:0]  a_ranges;
    reg  [15:0] a_entries;
    reg  [25:0] a_bytes;
    reg         a_deferred;
    reg  [10:0] a_len;
    reg  [15:0] a_res_count;
    reg         a_has_hd, a_has_ht;
    reg  [17:0] a_hd, a_ht;
    // The walker holds a completion at the head of its queue until the
    // credit operation takes it, so its discard fields are read there.
    wire        a_dsc = cr_discard[21];             // the walk that ends had a discard part
    wire [3:0]  a_dsent = cr_discard[20:17];
    wire [3:0]  a_dunsent = cr_discard[16:13];
    wire        a_stopped = cr_discard[12];
    wire [11:0] a_deadline = cr_discard[11:0];

    // The AM/UM choice of h needs the context, so both are kept and picked
    // from the registered context rather than from the memory output.
    wire        a_has_h = c_am ? a_has_hd : a_has_ht;
    wire [17:0] a_h = c_am ? a_hd : a_ht;

    always @(posedge clk)
        if (phase == 3'd2)
            ctx_q <= ctx_rd;

    always @(posedge clk) begin
        at_decide <= !rst && phase == 3'd4;
        at_settle <= !rst && phase == 3'd5;
    end

    // HOST COMMANDS
    reg         host_pending;
    reg  [3:0]  host_table;
    reg  [3:0]  host_op;
    reg         scan_busy;
    reg  [11:0] scan_index;
    reg  [1:0]  scan_du;

    // ABORT
    reg         abort_sweep;
    reg  [11:0] sweep_index;
    reg         host_swept;         // the host command's bearer is aborted already
    reg         a_out_of_turn;      // this abort step is for the host command's bearer
    reg  [7:0]  settle;
    reg  [7:0]  in_flight;          // reserved packets not yet committed

    // QUOTAS
    reg  [14:0] held [1:3];

    // TIMER SCAN
    reg  [10:0] scan_timer;
    reg         kick_valid;
    reg  [10:0] kick_bearer;

    // STALL TIMEOUT
    // Stamps are kept in units of 64 µs, 14 bits wide. The time-out is
    // rounded up and an age must exceed it, because a stamp truncates up to
    // one unit, so a resend never goes early and at most 128 µs late.
    wire [13:0] now_stamp = now_us[19:6];
    wire [14:0] timeout_ceiling = {1'b0, cfg_stall_timeout[19:6]} + {14'd0, cfg_stall_timeout[5:0] != 6'd0};
    reg  [13:0] timeout_units;
    reg         timeout_on;
    always @(posedge clk) begin
        timeout_on <= cfg_stall_timeout != 32'd0;
        timeout_units <= cfg_stall_timeout[31:20] != 12'd0 || timeout_ceiling > 15'h3ffe ? 14'h3ffe :
                         timeout_ceiling[13:0];
    end

    // BUSY COUNTS
    reg  [11:0] busy_count [1:3];
    reg  [3:1]  dropped;            // a step dropped COUNTs of DU k since its last report
    assign du_busy = dropped | {busy_count[3] != 12'd0, busy_count[2] != 12'd0, busy_count[1] != 12'd0};

    wire        rv_free = !rv_valid || rv_ready;
    reg         reserve_busy;           // a reserve operation is under way
    reg         mq_second;              // second meta push still to go
    reg  [2:0]  mq2_kind;
    reg  [23:0] mq2_addr;
    reg  [5:0]  mq2_words;
    reg  [61:0] mq2_tag;

    reg  [1:0]  dq_turn;            // DU served last
    reg  [1:0]  dq_pick;
    reg  [1:0]  rp_turn;            // DU whose report went last
    reg         report_due;         // a dequeue went since the last report
    reg  [1:0]  rp_pick;
    reg  [3:1]  dq_open;
    reg  [3:1]  rp_open;
    integer     i;

    integer     du_index;

    // The pick works on requests a cycle old, so the mapper counts as taken
    // from the pick of a report with ranges until its busy shows. A second
    // start in that gap would be ignored and leave its parser waiting.
    wire        map_claimed = map_busy || map_start || (op == OP_REPORT && a_ranges != 8'd0);

    always @* begin
        for (du_index = 1; du_index <= 3; du_index = du_index + 1) begin
            dq_open[du_index] = dq_valid[du_index] && !dq_ready[du_index] && !du_frozen[du_index] &&
                                !(phase >= 3'd6 && op == OP_DEQUEUE && op_du == du_index[1:0]);
            rp_open[du_index] = rp_valid[du_index] && !rp_ready[du_index] &&
                                !(phase >= 3'd6 && op == OP_REPORT && op_du == du_index[1:0]) &&
                                (rp_nranges[8*du_index-1 -: 8] == 8'd0 ||
                                 (!map_claimed && lr_ready[du_index]));
        end
    end

    // PER-DU FIELDS
    // Fields of the per-DU buses are picked with a case, never with a
    // computed part-select, which synthesis would build with multipliers.
    function [31:0] pick(input [95:0] bus, input integer width, input [1:0] du);
        /* verilator lint_off UNUSEDSIGNAL */ // the pick takes the low 32 bits
        reg [95:0] shifted;
        /* verilator lint_on UNUSEDSIGNAL */
        begin
            case (du)
                2'd2:    shifted = bus >> width;
                2'd3:    shifted = bus >> (2 * width);
                default: shifted = bus;
            endcase
            pick = shifted[31:0];
        end
    endfunction

    // ARBITRATION
    // Requests are registered one cycle before the pick, so the pick never
    // waits on the meta queue, the walker or the ports in the same cycle.
    reg         q_abort, q_host, q_scan, q_commit, q_resolve, q_credit, q_ranges, q_reserve;
    reg         q_dequeue, q_report, q_kick;
    reg  [3:1]  q_dq_open;
    reg  [3:1]  q_rp_open;

    wire        holding = sdram_down && !aborting;
    wire        in_flight_op = phase >= 3'd6;

    always @(posedge clk) begin
        q_abort   <= aborting && abort_sweep && in_flight == 8'd0 && !(rv_valid && rv_ok) &&
                     !(in_flight_op && op == OP_ABORT);
        q_host    <= host_pending && host_table == 4'd3 && tb_addr[15:11] == 5'd0 && !holding &&
                     (!abort_sweep || host_swept) &&
                     !(in_flight_op && op == OP_HOST);
        q_scan    <= scan_busy && !holding && (!abort_sweep || scan_index < sweep_index) && !(in_flight_op && op == OP_SCAN);
        q_commit  <= cm_valid && !cm_ready && !aborting && !holding && !(in_flight_op && op == OP_COMMIT);
        q_resolve <= res_valid && !res_ready && !holding && !(in_flight_op && op == OP_RESOLVE);
        q_credit  <= cr_valid && !cr_ready && !aborting && !holding && !(in_flight_op && op == OP_CREDIT);
        q_ranges  <= map_done_valid && !map_done_ready && !aborting && !holding && !(in_flight_op && op == OP_RANGES);
        q_reserve <= cl_valid && !cl_ready && cl_hit && !rv_valid && !aborting && !holding &&
                     !(in_flight_op && op == OP_RESERVE);
        q_dq_open <= dq_open;
        q_rp_open <= aborting || holding ? 3'd0 : rp_open;
        q_dequeue <= dq_open != 3'd0 && mq_space >= 5'd6 && !holding && !mq_second;
        q_report  <= rp_open != 3'd0 && mq_space >= 5'd6 && !aborting && !holding && !mq_second;
        q_kick    <= kick_valid && !aborting && !holding && !map_claimed && !(in_flight_op && op == OP_KICK);
    end

    always @* begin
        case (dq_turn)
            2'd1:    dq_pick = q_dq_open[2] ? 2'd2 : q_dq_open[3] ? 2'd3 : 2'd1;
            2'd2:    dq_pick = q_dq_open[3] ? 2'd3 : q_dq_open[1] ? 2'd1 : 2'd2;
            default: dq_pick = q_dq_open[1] ? 2'd1 : q_dq_open[2] ? 2'd2 : 2'd3;
        endcase
        case (rp_turn)
            2'd1:    rp_pick = q_rp_open[2] ? 2'd2 : q_rp_open[3] ? 2'd3 : 2'd1;
            2'd2:    rp_pick = q_rp_open[3] ? 2'd3 : q_rp_open[1] ? 2'd1 : 2'd2;
            default: rp_pick = q_rp_open[1] ? 2'd1 : q_rp_open[2] ? 2'd2 : 2'd3;
        endcase
    end

    wire [31:0] rp_dbs_pick = pick(rp_dbs, 32, rp_pick);
    /* verilator lint_off UNUSEDSIGNAL */ // a generation is two bits
    wire [31:0] dq_generation_pick = pick({90'd0, dq_generation}, 2, dq_pick);
    /* verilator lint_on UNUSEDSIGNAL */
    reg  [5:0]  ticket_pick;
    always @(posedge clk)
        // verilator lint_off WIDTHTRUNC
        ticket_pick <= pick({78'd0, ticket_id}, 6, op_du);
        // verilator lint_on WIDTHTRUNC

    // The pick cycle is kept in a register of its own, so that the priority
    // below does not start behind the phase decode.
    reg         pick_slot;          // phase 0 or 7, contexts cleared
    wire        pick_time = pick_slot;
    wire        want_abort = q_abort;
    reg  [2:0]  report_wait;        // picks that passed a waiting report over
    wire        force_report = q_report && report_wait[2];
    wire        want_host = q_host;
    wire        want_scan = q_scan && !force_report;
    wire        want_commit = q_commit && !force_report;
    wire        want_resolve = q_resolve && !force_report;
    wire        want_credit = q_credit && !force_report;
    wire        want_ranges = q_ranges && !force_report;
    wire        want_reserve = q_reserve && !force_report;
    // Reports and dequeues take turns, so a surge of dequeues never holds
    // the reports back for long and the report parsers do not overflow. A
    // report passed over in four picks goes before everything but an abort
    // step and a host command, which bounds its wait under any burst.
    wire        want_report = q_report && (force_report || report_due || !q_dequeue);
    wire        want_dequeue = q_dequeue && !want_report;
    wire        want_kick = q_kick && !force_report;

    // COMPUTE, PHASE 3
    reg  [15:0] d_low, d_next_new, d_walked;
    reg  [7:0]  d_committed;
    reg  [19:0] ring_mask;
    reg  [26:0] credit;
    reg  [14:0] credit_need;
    reg  [17:0] nn18;
    reg  [17:0] h_distance;         // next new - 1 - COUNT of h, in the SN space
    reg  [31:0] d_count;
    reg         frozen;
    reg         port_frozen;        // DU of the dequeue port
    reg  [16:0] poll_limit;
    reg  [16:0] cap;
    reg  [14:0] quota;
    reg  [14:0] held_now;
    reg  [13:0] stall_age;
    reg  [16:0] size;
    /* verilator lint_off UNUSEDSIGNAL */ // DU and open flags are for the timer scan
    reg  [17:0] timer_q;
    reg  [17:0] age_word;           // step, live, code, deadline
    reg         age_expired;
    wire [10:0] age_limit = limit_of(age_word[15:12]);
    /* verilator lint_on UNUSEDSIGNAL */
    reg  [15:0] walk_low;           // window low - walked
    reg  [15:0] walk_confirmed;     // confirmed - walked
    reg  [15:0] walk_next_new;      // next new - walked
    reg  [10:0] pdu_len;
    reg         last_next;          // next new follows the last frame
    reg         last_retx;          // the resend follows the last frame
    reg  [31:0] low_full;
    reg  [31:0] next_new_full;
    reg         resend_zero, resend_one;
    reg  [15:0] window;             // next new - window low
    reg  [17:0] confirmed_gap;      // next new - confirmed
    reg  [15:0] res_depth;
    reg         inst_bad;
    reg         assign_far;         // next to assign at the last confirmed COUNT + 2^(SN length - 1) - 1
    reg         resend_near;        // a resend the step under way may drop
    reg  [17:0] unsent_gap;         // next new - unsent
    reg         last_flushed;       // flushed follows the last frame
    wire [17:0] assign_gap_now = c_assign[17:0] - c_confirmed;
    // Unsent is one past flushed, the highest COUNT sent and then discarded,
    // flushed or confirmed. DL Flush carries flushed.
    wire [17:0] flushed_now = c_unsent - 18'd1;

    wire [3:0]  inst_lsize = tb_wdata[23:20];
    wire [1:0]  inst_du = tb_wdata[1:0];
    wire [31:0] inst_base = tb_wdata[63:32];
    wire [19:0] inst_mask = ~(20'hfffff << inst_lsize);

    wire        nn_borrow = c_next_new > c_assign[15:0];
    wire [17:0] nn18_now = {c_assign[17:16] - {1'b0, nn_borrow}, c_next_new};
    wire [17:0] sn_mask_now = c_sn18 ? 18'h3ffff : 18'h00fff;
    wire [17:0] flush_sn = flushed_now & sn_mask_now;

    always @(posedge clk) begin
        if (phase == 3'd2)
            timer_q <= timer_rd;
        if (phase == 3'd2)
            age_word <= age_rd;
        if (phase == 3'd3)
            age_expired <= expired_of(age_word[16:0], now_us[21:10]);
        if (phase == 3'd3) begin
            d_low <= c_assign[15:0] - c_low;
            d_next_new <= c_assign[15:0] - c_next_new;
            d_walked <= c_assign[15:0] - c_walked;
            d_committed <= c_uncommitted;
            nn18 <= nn18_now;
            h_distance <= (nn18_now + ~a_h) & sn_mask_now;
            size <= 17'd1 << c_lsize;
            ring_mask <= ~(20'hfffff << c_lsize);
            credit <= {3'd0, c_dbs} - {1'b0, c_outstanding};
            credit_need <= {c_pending, 11'd0};
            d_count <= c_assign - a_count;
            resend_near <= a_count[15:0] - c_low < 16'd8;
            frozen <= du_frozen[c_du];
            port_frozen <= du_frozen[op_du];
            // verilator lint_off WIDTHTRUNC
            poll_limit <= (17'd1 << c_lsize) >> pick({84'd0, cfg_du_poll_shift}, 4, c_du);
            // verilator lint_on WIDTHTRUNC
            cap <= c_sn18 ? 17'd65535 + 17'd65536 : 17'd2048;
            // verilator lint_off WIDTHTRUNC
            quota <= pick({51'd0, cfg_du_slot_quota}, 15, c_du);
            // verilator lint_on WIDTHTRUNC
            // verilator lint_off WIDTHTRUNC
            held_now <= pick({51'd0, held[3], held[2], held[1]}, 15, c_du);
            // verilator lint_on WIDTHTRUNC
            stall_age <= now_stamp - timer_q[13:0];
            key_addr <= c_key;
            walk_low <= c_low - c_walked;
            walk_confirmed <= c_confirmed[15:0] - c_walked;
            walk_next_new <= c_next_new - c_walked;
            pdu_len <= a_len + (c_sn18 ? 11'd3 : 11'd2) + {10'd0, c_sdap};
            last_next <= c_next_new == c_last_sent + 16'd1;
            last_retx <= a_count[15:0] == c_last_sent + 16'd1;
            resend_zero <= c_resend == 16'd0;
            resend_one <= c_resend == 16'd1;
            window <= c_next_new - c_low;
            confirmed_gap <= nn18_now - c_confirmed;
            res_depth <= c_assign[15:0] - a_res_count;
            assign_far <= assign_gap_now >= (c_sn18 ? 18'd131071 : 18'd2047);
            unsent_gap <= nn18_now - c_unsent;
            last_flushed <= flushed_now[15:0] == c_last_sent + 16'd1;
            inst_bad <= inst_du == 2'd0 || inst_lsize < 4'd4 ||
                        (inst_base[19:0] & inst_mask) != 20'd0 || inst_base[31:20] != 12'd0 ||
                        {12'd0, inst_base[19:0]} + (32'd1 << inst_lsize) > 32'd1015808;
        end
    end

    // COMPUTE, PHASE 4
    reg  [15:0] window_used;            // next new - window low
    reg         window_empty;
    reg         h_in;
    reg         busy_before;
    reg  [17:0] h_confirmed;            // low bits of h + 1
    reg         h_above_confirmed;
    reg         h_above_low;
    reg         confirmed_above_low;
    reg  [15:0] walk_h;                 // h + 1 - walked
    reg  [15:0] walk_credit;            // window low - walked after a walk
    reg         low_walked;             // window low = walked
    reg         confirmed_walked;       // confirmed = walked
    reg         h_walked;               // h + 1 = walked
    reg         credit_walked;          // window low = walked after a walk
    reg         all_walked;             // next to assign = walked
    reg         counted_sent;
    reg  [25:0] outstanding_plus;
    reg         poll_new, poll_retx;
    reg         ranges_zero;
    reg  [15:0] resend_plus;

    // Sums and tests that phase 5 only selects
    reg  [31:0] assign_plus;
    reg  [7:0]  uncommitted_plus, uncommitted_minus;
    reg         uncommitted_zero;
    reg  [3:0]  pending_plus, pending_minus;
    reg  [15:0] next_new_plus, walked_plus, resend_minus;
    reg  [25:0] outstanding_less;
    reg  [23:0] nru_plus;
    reg  [3:0]  hist_plus;
    reg         hist_last;

    // Room sampled ahead of the decision. Only this engine takes tickets,
    // slots, walker places and lost-range places, so room found here is
    // still there at the write-back.
    reg         lr_ok, job_ok;
    reg  [25:0] outstanding_sent;                   // outstanding with this PDU counted as sent
    reg         sent_uncommitted;       // next new is above committed
    reg         flush_commit_end, resend_take, report_foreign, stall_ready, install_refused;
    reg         has_ranges;
    reg         host_install, host_read, host_bad, host_missing, host_remove;
    reg         flush_command, flush_from_idle;

    // Outcomes of a reserve and a dequeue. They are formed here from the
    // phase 3 results, so that phase 5 only selects and its decision does
    // not pass through the comparisons on its way into every field.
    reg  [3:0]  reserve_event;          // ring full, quota, not installed, no slot
    reg         reserve_go;             // reserve accepted
    reg         bypass_go;              // and its PDU sent at once
    reg         dequeue_go;             // dequeue sends unless aborting
    reg         nopdu_go;               // or sends a frame without a PDU
    reg         record_go;              // a frame sent now starts a run
    reg         ranges_current;         // a range mapping's end is of this install

    // Discard timer: report, repeat and the completion of a discard walk
    reg         h_ge_flushed;           // h at or above flushed
    reg         stall_flush;            // the stall time-out repeats DL Flush
    reg         host_timer;
    reg  [31:0] unsent_full;            // COUNT of flushed for a dequeue, of unsent for a credit
    reg  [11:0] deadline_new;           // tick + L + 1
    reg         end_above_low;          // the end D of the walk is above window low
    reg         end_skips;              // and above next new
    reg  [15:0] next_new_end;           // next new - D, 0 if D is above it
    reg         f_raise;                // a sent COUNT was dropped above flushed
    reg         roll_back;
    reg  [15:0] dw_left;                // committed - walked after this operation
    reg  [3:0]  dw_part;                // discard part of the next step, 0 to 8
    reg  [3:0]  dw_sent;                // entries of the step sent before, 0 to 8
    reg         discard_want;
    reg         again_want;

    wire        step_now = age_word[17];
    wire        finite_now = age_word[15:12] != 4'd0;
    wire [16:0] low_end = {1'b0, walk_low} - {1'b0, a_entries};
    wire [16:0] next_new_end_raw = {1'b0, walk_next_new} - {1'b0, a_entries};
    wire        end_above_low_now = low_end[16];
    wire        end_skips_now = next_new_end_raw[16];
    wire [15:0] next_new_end_now = end_skips_now ? 16'd0 : next_new_end_raw[15:0];
    wire [17:0] f_new = nn18 - {2'd0, next_new_end};                // one past the highest discarded COUNT sent
    // A single adder gives flushed for a frame without a PDU and unsent for
    // a roll back, next new less (next new - unsent), with the carry in only
    // for the roll back. They are needed from phase 6 on.
    /* verilator lint_off UNUSEDSIGNAL */ // bit 0 only carries
    wire [32:0] unsent_sum = {next_new_full, 1'b1} + {14'h3fff, ~unsent_gap, op == OP_CREDIT};
    // A timer change sets the deadline to the next tick, so the queued SDUs
    // are tested against the new timer at once.
    wire [12:0] deadline_sum = {now_us[21:10], 1'b1} + {1'b0, op == OP_HOST ? 11'd0 : age_limit, 1'b1};
    /* verilator lint_on UNUSEDSIGNAL */

    wire        refuse_now = !c_installed || frozen || c_flush != F_IDLE;
    wire        ring_full_now = {1'b0, d_walked} >= size || (finite_now && assign_far);
    wire        quota_full_now = held_now >= quota;
    wire        cap_now = {2'd0, window} < {1'b0, cap} && confirmed_gap < {1'b0, cap};
    wire        credit_now = !credit[26] && credit[25:0] > {11'd0, credit_need};
    wire        has_new_now = d_next_new > {8'd0, d_committed};
    wire        data_now = has_new_now && cap_now && credit_now && !step_now;
    wire        retx_in_now = d_count[31:16] == 16'd0 && d_count[15:0] <= d_low && d_count[15:0] > d_next_new &&
                              d_count[15:0] > {8'd0, d_committed};
    wire        dq_refuse_now = !c_installed || c_du != op_du || c_flush != F_IDLE || frozen;
    wire        ticket_now = ticket_room[op_du];
    wire        port_idle_now = (c_du == 2'd1 && port_idle[1]) || (c_du == 2'd2 && port_idle[2]) ||
                                (c_du == 2'd3 && port_idle[3]);

    // Lost ranges carry the generation of the install they were mapped in,
    // so an older bearer's ranges are dropped at dequeue
    wire        stale_now = a_generation != c_generation;
    wire        reserve_now = !refuse_now && !ring_full_now && !quota_full_now && slot_valid;

    always @(posedge clk) begin
        if (phase == 3'd4) begin
            window_used <= window;
            window_empty <= window == 16'd0;
            h_in <= a_has_h && (h_distance <= {2'd0, window} ||
                                (!c_since_flush && (h_distance < confirmed_gap || h_distance == confirmed_gap)));
            h_confirmed <= nn18 - h_distance;
            h_above_confirmed <= h_distance < confirmed_gap;
            h_above_low <= h_distance < {2'd0, window};
            confirmed_above_low <= confirmed_gap < {2'd0, window};
            walk_h <= walk_next_new - h_distance[15:0];
            walk_credit <= low_end[15:0];
            low_walked <= walk_low == 16'd0;
            confirmed_walked <= walk_confirmed == 16'd0;
            h_walked <= walk_next_new == h_distance[15:0];
            credit_walked <= walk_low == a_entries;
            all_walked <= d_walked == 16'd0;
            busy_before <= c_installed && (d_low > {8'd0, d_committed} || d_low > d_next_new || c_fpend);
            counted_sent <= res_depth <= d_walked;
            outstanding_plus <= c_outstanding + {15'd0, a_len};
            poll_new <= {1'b0, window} >= poll_limit;
            poll_retx <= {1'b0, window} > poll_limit;
            ranges_zero <= c_resend + a_entries == 16'd0;
            resend_plus <= c_resend + a_entries;
            low_full <= c_assign - {16'd0, d_low};
            next_new_full <= c_assign - {16'd0, d_next_new};

            assign_plus <= c_assign + 32'd1;
            uncommitted_plus <= c_uncommitted + 8'd1;
            uncommitted_minus <= c_uncommitted - {7'd0, c_uncommitted != 8'd0};
            uncommitted_zero <= c_uncommitted == 8'd0;
            pending_plus <= c_pending + 4'd1;
            pending_minus <= c_pending - {3'd0, c_pending != 4'd0};
            next_new_plus <= c_next_new + 16'd1;
            walked_plus <= c_walked + a_entries;
            resend_minus <= c_resend - 16'd1;
            outstanding_less <= c_outstanding - a_bytes;
            nru_plus <= c_nru_sn + 24'd1;
            hist_plus <= c_hist_head + 4'd1;
            hist_last <= c_hist_head == 4'd15;
            flush_commit_end <= c_flush == F_WAITING && c_uncommitted == 8'd1;
            resend_take <= a_retx && !stale_now && (c_resend != 16'd0 || c_mapping);
            report_foreign <= !c_installed || c_du != op_du;
            stall_ready <= c_installed && c_flush == F_IDLE && !c_mapping && c_resend == 16'd0 &&
                           d_low > d_next_new && timeout_on && stall_age > timeout_units;
            install_refused <= (c_installed && (c_flush != F_IDLE || c_walking || c_mapping ||
                                c_uncommitted != 8'd0 || c_pending != 4'd0 || d_walked != 16'd0)) || inst_bad;
            has_ranges <= a_ranges != 8'd0;
            host_install <= op == OP_HOST && host_op == 4'd4;
            host_read <= op == OP_HOST && host_op == 4'd5;
            host_bad <= op == OP_HOST && host_op != 4'd4 && host_op != 4'd5 && host_op != 4'd6 && host_op != 4'd7 &&
                        host_op != 4'd8;
            host_timer <= op == OP_HOST && host_op == 4'd8;
            host_missing <= !c_installed;
            host_remove <= op == OP_HOST && host_op == 4'd7;
            flush_command <= c_installed && (op == OP_HOST || c_du == scan_du);
            flush_from_idle <= c_installed && (op == OP_HOST || c_du == scan_du) && c_flush == F_IDLE;
            outstanding_sent <= c_outstanding + {15'd0, pdu_len};
            sent_uncommitted <= {8'd0, d_committed} > d_next_new;
            lr_ok <= lr_ready[c_du];

            reserve_event <= refuse_now ? 4'b0010 : ring_full_now ? 4'b1000 : quota_full_now ? 4'b0100 :
                             !slot_valid ? 4'b0001 : 4'b0000;
            reserve_go <= reserve_now;
            bypass_go <= reserve_now && d_next_new == 16'd0 && port_idle_now && resend_zero && !c_mapping &&
                         credit_now && cap_now && ticket_now && mq_space >= 5'd2 && !mq_second;
            // a bearer whose discard step is under way sends no new data and
            // no resend, because a resend's ring read would follow the step's
            dequeue_go <= !dq_refuse_now && ticket_now &&
                          (a_retx ? retx_in_now && !stale_now && !(step_now && resend_near) : data_now);
            ranges_current <= !stale_now;
            nopdu_go <= !dq_refuse_now && ticket_now && !a_retx && !data_now && c_fpend && c_fdue;
            record_go <= c_no_run || !(op == OP_DEQUEUE && a_retx ? last_retx :
                                       op == OP_DEQUEUE && !data_now ? last_flushed : last_next);

            h_ge_flushed <= h_distance <= unsent_gap;
            stall_flush <= c_installed && c_flush == F_IDLE && !c_mapping && c_resend == 16'd0 && c_fpend &&
                           !c_fdue && window == 16'd0 && timeout_on && stall_age > timeout_units;
            deadline_new <= deadline_sum[12:1];
            end_above_low <= end_above_low_now;
            end_skips <= end_skips_now;
            next_new_end <= next_new_end_now;
            // flushed rises to the highest discarded COUNT that was sent, if
            // that is above flushed and the last confirmed COUNT
            // Flushed never falls below the last confirmed COUNT, so a rise
            // above it is a rise above confirmed too.
            f_raise <= a_dsc && a_dsent != 4'd0 && {2'd0, next_new_end_now} < unsent_gap;
            roll_back <= op == OP_CREDIT && a_dsc && d_walked == a_entries && c_uncommitted == 8'd0 &&
                         c_flush == F_IDLE &&
                         (a_dsent != 4'd0 ? end_skips_now : d_next_new != 16'd0 || unsent_gap != 18'd0);
            // A step starts only once the trim walk has reached window low,
            // so its walk begins at walked and needs no trim part.
            dw_left <= d_walked - {8'd0, d_committed};
            dw_sent <= walk_next_new > 16'd8 ? 4'd8 : walk_next_new[3:0];
            // A step waits for the bearer's open ring reads, because it
            // counts an entry below next new as sent and its bytes join the
            // outstanding count only when that read resolves.
            discard_want <= op == OP_KICK && c_installed && c_flush == F_IDLE && finite_now && !c_walking &&
                            !step_now && age_expired && walk_low == 16'd0 && c_pending == 4'd0;
            // A walk that ends with more to drop, or a trim walk of an
            // expired bearer, offers the bearer for a step again at once.
            again_want <= op == OP_CREDIT && c_installed && c_flush == F_IDLE && finite_now && !a_deferred &&
                          (a_dsc ? !a_stopped : !step_now && age_expired);
        end
        if (phase == 3'd5) begin
            job_ok <= job_room;
            dw_part <= dw_left > 16'd8 ? 4'd8 : dw_left[3:0];
            unsent_full <= unsent_sum[32:1];
        end
    end

    // DECISIONS, PHASES 5 AND 6
    // Phase 5 works out the operation itself, phase 6 the window, the walk
    // and the end of a flush from what phase 5 left.
    reg         w_ok;
    wire        held_take = phase == 3'd7 && op == OP_RESERVE && w_ok;   // a reserve takes a DU slot
    reg         w_bypass;
    reg         w_send;                 // a frame goes out
    reg  [31:0] w_count;
    reg         w_record;
    reg         w_poll;
    reg  [2:0]  w_status;
    reg  [255:0] w_rdata;
    reg         w_foreign;
    reg         w_retry;
    reg         w_hold;                 // dequeue left with the scheduler until the thaw
    reg         w_map;
    reg         w_drain;
    reg         w_stall;
    reg         w_stamp;
    reg         w_walk_wanted;
    reg  [3:0]  w_event;                // ring full, quota, not installed, no slot
    reg         w_h_range;
    reg         w_skip;
    reg  [15:0] resend_skip;            // window low up to h + 1
    reg  [19:0] w_ring_index;
    reg         w_job;
    reg  [15:0] w_job_count;
    reg         w_job_discard;
    reg         w_nopdu;

    // Candidates for the window and the walk, chosen per operation below.
    reg         s_check;            // window low may move to confirmed
    reg         s_resend_zero;      // no resend queued after this operation
    reg         s_above;            // new confirmed is above window low
    reg  [15:0] s_confirmed;
    reg  [15:0] s_walk_confirmed;
    reg  [15:0] t_walk;             // walk length if window low does not move
    reg         t_none;             // t_walk is zero
    reg         t_handed_back;      // the walk job came back unstarted
    reg         s_none;             // s_walk_confirmed is zero
    reg         s_settle;
    reg         t_flush_end;
    reg         t_abort_end;

    /* verilator lint_off BLKSEQ */ // working values of phases 5 and 6, read by other blocks only in phase 7
    always @(posedge clk) begin
        if (at_decide) begin
            n_generation = c_generation;
            n_installed = c_installed; n_du = c_du; n_sn18 = c_sn18; n_sdap = c_sdap; n_am = c_am;
            n_bid = c_bid; n_key = c_key; n_lsize = c_lsize; n_base = c_base;
            n_assign = c_assign; n_uncommitted = c_uncommitted; n_next_new = c_next_new;
            n_low = c_low; n_walked = c_walked; n_confirmed = c_confirmed;
            n_walking = c_walking; n_mapping = c_mapping; n_flush = c_flush; n_remove = c_remove;
            n_since_flush = c_since_flush; n_no_run = c_no_run; n_nru_sn = c_nru_sn;
            n_last_sent = c_last_sent; n_dbs = c_dbs; n_outstanding = c_outstanding;
            n_pending = c_pending; n_resend = c_resend; n_hist_head = c_hist_head; n_hist_full = c_hist_full;
            n_unsent = c_unsent; n_fpend = c_fpend; n_fdue = c_fdue;
            n_step = age_word[17]; n_code = age_word[15:12]; n_stamp = age_word[11:0];

            w_nopdu = 1'b0; w_job_discard = 1'b0; t_abort_end = 1'b0;
            w_ok = 1'b0; w_bypass = 1'b0; w_send = 1'b0; w_record = 1'b0; w_poll = 1'b0; w_status = 3'd0; w_rdata = 256'd0;
            w_foreign = 1'b0; w_retry = 1'b0; w_hold = 1'b0; w_map = 1'b0; w_drain = 1'b0; w_stall = 1'b0; w_stamp = 1'b0;
            w_walk_wanted = timer_q[15]; w_event = 4'd0; w_h_range = 1'b0; w_job = 1'b0; w_skip = 1'b0;
            resend_skip <= h_above_low ? window_used - h_distance[15:0] : 16'd0;
            w_job_count = 16'd0;
            w_count = c_assign;

            s_check = 1'b0;
            s_resend_zero = resend_zero;
            s_above = confirmed_above_low;
            s_confirmed = c_confirmed[15:0];
            s_walk_confirmed = walk_confirmed;
            s_none = confirmed_walked;
            t_walk = walk_low;
            t_none = low_walked;
            t_handed_back = 1'b0;

            (* parallel_case *)
            case (op)
                OP_RESERVE: begin
                    w_event = reserve_event;
                    if (reserve_go) begin
                        w_ok = 1'b1;
                        n_assign = assign_plus;
                        n_uncommitted = uncommitted_plus;
                        // the first COUNT in an empty window sets the deadline
                        if (!age_word[16])
                            n_stamp = deadline_new;
                    end

                    // idle-port bypass, the reserve also does the new-data dequeue
                    if (bypass_go) begin
                        w_bypass = 1'b1;
                        w_send = 1'b1;
                        w_stamp = window_empty;
                        n_next_new = next_new_plus;
                        n_outstanding = outstanding_sent;
                        w_poll = poll_new;
                    end
                end

                OP_COMMIT: begin
                    n_uncommitted = uncommitted_minus;
                    if (flush_commit_end) begin
                        n_flush = F_WALKING;
                        n_low = c_assign[15:0];
                        t_walk = d_walked;
                        t_none = all_walked;
                    end
                end

                OP_RESOLVE: begin
                    n_pending = pending_minus;
                    // a PDU already walked by a flush no longer counts as sent
                    if (counted_sent)
                        n_outstanding = outstanding_plus;
                end

                OP_CREDIT: begin
                    n_walking = 1'b0;
                    n_walked = walked_plus;
                    n_outstanding = outstanding_less;
                    t_walk = walk_credit;
                    t_none = credit_walked;
                    if (a_deferred) begin
                        w_walk_wanted = 1'b1;
                        t_walk = 16'd0;
                        t_none = 1'b1;
                        t_handed_back = 1'b1;
                    end

                    // The discarded entries end at D, the new walked. Window low
                    // and next new move up to D, past the COUNTs never sent.
                    if (a_dsc) begin
                        n_step = 1'b0;
                        if (a_stopped)
                            n_stamp = a_deadline;
                        if (end_above_low) begin
                            n_low = walked_plus;
                            t_walk = 16'd0;
                            t_none = 1'b1;
                        end
                        if (end_skips)
                            n_next_new = walked_plus;
                        if (f_raise) begin
                            n_unsent = f_new;
                            n_fpend = 1'b1;
                            n_fdue = 1'b1;
                        end
                    end
                end

                OP_RANGES: begin
                    if (ranges_current) begin
                        n_mapping = 1'b0;
                        n_resend = resend_plus;
                        s_resend_zero = ranges_zero;
                        s_check = 1'b1;
                    end
                end

                OP_DEQUEUE: begin
                    // A dequeue of a port frozen since its pick is put back,
                    // and the scheduler offers it again after the thaw.
                    if (port_frozen)
                        w_hold = 1'b1;
                    else begin
                        if (resend_take) begin
                            n_resend = resend_minus;
                            s_resend_zero = resend_one;
                        end
                        w_count = a_retx ? a_count : next_new_full;
                        w_ok = dequeue_go && !aborting;
                        if (w_ok) begin
                            w_send = 1'b1;
                            w_stamp = !a_retx && window_empty;
                            if (!a_retx) begin
                                n_next_new = next_new_plus;
                                n_pending = pending_plus;
                            end
                            w_poll = a_retx ? poll_retx : poll_new;
                        end else if (nopdu_go && !aborting) begin
                            // a frame without a PDU counts as a frame of COUNT flushed
                            w_nopdu = 1'b1;
                            w_send = 1'b1;
                            // the full COUNT is taken in phase 6, once it is summed
                            w_count = {16'd0, flushed_now[15:0]};
                            w_stamp = window_empty;
                        end
                        s_check = 1'b1;
                    end
                end

                OP_REPORT: begin
                    // A report waits while a PDU sent at its reserve is not
                    // committed, so that no report confirms or names a COUNT
                    // whose slot and ring entry are not written yet.
                    if (report_foreign)
                        w_foreign = 1'b1;
                    else if (sent_uncommitted)
                        w_retry = 1'b1;
                    else begin
                        if (c_flush != F_IDLE) begin
                            n_dbs = a_dbs;
                            w_drain = has_ranges;
                        end else if (h_in) begin
                            n_since_flush = 1'b0;
                            w_skip = 1'b1;
                            if (h_ge_flushed) begin
                                n_unsent = h_confirmed;
                                n_fpend = 1'b0;
                            end
                            if (h_above_confirmed) begin
                                n_confirmed = h_confirmed;
                                s_above = h_above_low;
                                s_confirmed = h_confirmed[15:0];
                                s_walk_confirmed = walk_h;
                                s_none = h_walked;
                            end
                            n_dbs = a_dbs;
                            w_map = has_ranges;
                        end else if (!a_has_h || c_since_flush) begin
                            n_dbs = a_dbs;
                            w_map = has_ranges;
                        end else begin
                            w_h_range = 1'b1;
                            w_drain = has_ranges;
                        end
                        if (w_map)
                            n_mapping = 1'b1;
                        s_check = 1'b1;
                    end
                end

                OP_KICK: begin
                    w_walk_wanted = 1'b0;
                    if (stall_flush) begin
                        w_stamp = 1'b1;
                        n_fdue = 1'b1;
                    end
                    if (stall_ready) begin
                        w_stamp = 1'b1;
                        if (!frozen && lr_ok) begin
                            w_stall = 1'b1;
                            n_resend = 16'd1;
                        end
                    end
                end

                OP_HOST, OP_SCAN: begin
                    if (host_install) begin
                        t_walk = 16'd0;
                        t_none = 1'b1;
                        if (install_refused)
                            w_status = 3'd4;
                        else begin
                            n_generation = c_generation + 2'd1;
                            n_installed = 1'b1;
                            n_du = inst_du;
                            n_sn18 = tb_wdata[2];
                            n_sdap = tb_wdata[3];
                            n_am = tb_wdata[4];
                            n_bid = tb_wdata[9:5];
                            n_key = tb_wdata[19:10];
                            n_lsize = inst_lsize;
                            n_base = inst_base[19:4];
                            n_assign = tb_wdata[95:64];
                            n_uncommitted = 8'd0;
                            n_next_new = tb_wdata[79:64];
                            n_low = tb_wdata[79:64];
                            n_walked = tb_wdata[79:64];
                            n_confirmed = tb_wdata[81:64];
                            n_walking = 1'b0;
                            n_mapping = 1'b0;
                            n_flush = F_IDLE;
                            n_remove = 1'b0;
                            n_since_flush = 1'b1;
                            n_no_run = 1'b1;
                            n_nru_sn = 24'd0;
                            n_last_sent = 16'd0;
                            n_dbs = 24'd0;
                            n_outstanding = 26'd0;
                            n_pending = 4'd0;
                            n_resend = 16'd0;
                            n_hist_head = 4'd0;
                            n_hist_full = 1'b0;
                            n_unsent = tb_wdata[81:64];
                            n_fpend = 1'b0;
                            n_fdue = 1'b0;
                            n_step = 1'b0;
                            n_code = tb_wdata[27:24];
                            n_stamp = 12'd0;
                            w_walk_wanted = 1'b0;
                        end
                    end else if (host_read) begin
                        if (host_missing)
                            w_status = 3'd1;
                        else
                            w_rdata = {96'd0, next_new_full, low_full, c_assign,
                                       12'd0, c_base, 4'd0,
                                       4'd0, age_word[15:12], c_lsize, c_key, c_bid, c_am, c_sdap, c_sn18, c_du};
                    end else if (host_timer) begin
                        // A finite timer is refused while next to assign is as
                        // far past confirmed as the refusal allows, so that
                        // every h the bearer accepts names one COUNT.
                        if (host_missing)
                            w_status = 3'd1;
                        else if (tb_wdata[27:24] != 4'd0 && assign_far)
                            w_status = 3'd4;
                        else begin
                            n_code = tb_wdata[27:24];
                            n_stamp = deadline_new;
                        end
                    end else if (host_bad) begin
                        w_status = 3'd4;
                    end else if (host_missing) begin
                        w_status = op == OP_HOST ? 3'd1 : 3'd0;
                    end else if (flush_command) begin
                        if (host_remove)
                            n_remove = 1'b1;
                        if (flush_from_idle) begin
                            n_resend = 16'd0;
                            if (uncommitted_zero) begin
                                n_flush = F_WALKING;
                                n_low = c_assign[15:0];
                                t_walk = d_walked;
                                t_none = all_walked;
                            end else
                                n_flush = F_WAITING;
                        end
                    end
                end

                // the rest of an abort step is the flush end in phase 6
                OP_ABORT: begin
                    t_walk = 16'd0;
                    t_none = 1'b1;
                    t_abort_end = c_installed;
                    if (c_installed) begin
                        n_walking = 1'b0;
                        n_pending = 4'd0;
                    end
                    n_step = 1'b0;
                    w_walk_wanted = 1'b0;
                end

                default: ;
            endcase

            // every frame sent, by a dequeue or at a reserve, takes an NR-U SN
            // and starts a new run when it does not follow the last one
            if (w_send && c_fpend)
                n_fdue = 1'b0;
            if (w_send) begin
                w_record = record_go;
                n_no_run = 1'b0;
                n_last_sent = w_count[15:0];
                n_nru_sn = nru_plus;
                if (w_record) begin
                    n_hist_head = hist_plus;
                    if (hist_last)
                        n_hist_full = 1'b1;
                end
            end

        end else if (at_settle) begin
            // A flush ends once the walk has reached committed, and every
            // position goes back to next new. It is tested ahead of the
            // settle below, which never runs while a flush walks, so that the
            // end does not wait for the settle's logic. A job handed back for
            // want of release room sets t_none only to leave the retry to the
            // scan, so the flush keeps walking.
            t_flush_end = op != OP_ABORT && n_flush == F_WALKING && !n_walking && t_none && !t_handed_back;

            // An RLC AM window low follows confirmed, and a queued resend left
            // below it is dropped at dequeue. An RLC UM window low waits until
            // no resend of the bearer is queued and no report is being mapped,
            // because a UM h says nothing about the COUNTs below it.
            s_settle = s_check && n_flush == F_IDLE && (c_am || (!n_mapping && s_resend_zero)) && s_above;
            if (s_settle) begin
                w_stamp = 1'b1;
                n_low = s_confirmed;
                t_walk = s_walk_confirmed;
                t_none = s_none;
            end

            // A walk that finds the walker queue full is left to the timer scan.
            // A discard step takes the trim part along, and one that finds no
            // room is left to the ageing scan.
            if (discard_want && dw_part != 4'd0 && !roll_back && job_ok && !aborting) begin
                w_job = 1'b1;
                w_job_discard = 1'b1;
                w_job_count = {12'd0, dw_part};
                n_walking = 1'b1;
                n_step = 1'b1;
            end else if (!n_walking && !t_none && !aborting && op != OP_ABORT) begin
                if (job_ok) begin
                    w_job = 1'b1;
                    w_job_count = t_walk;
                    n_walking = 1'b1;
                end else
                    w_walk_wanted = 1'b1;
            end

            // A roll back sets the positions as a flush end does. Nothing is
            // left and nothing above flushed was sent, so every position goes
            // back to unsent.
            if (t_flush_end || t_abort_end || roll_back) begin
                n_assign = roll_back && a_dsent == 4'd0 ? unsent_full : next_new_full;
                n_low = n_assign[15:0];
                n_walked = n_assign[15:0];
                n_next_new = n_assign[15:0];
            end

            if (t_flush_end || t_abort_end) begin
                n_uncommitted = 8'd0;
                n_unsent = nn18;
                // Sent COUNTs that no report confirmed are gone, so the DU
                // is told whatever the timer, or its h stays below them.
                if (confirmed_gap != 18'd0) begin
                    n_fpend = 1'b1;
                    n_fdue = 1'b1;
                end
                n_dbs = 24'd0;
                n_outstanding = 26'd0;
                n_resend = 16'd0;
                n_since_flush = 1'b1;
                n_flush = F_IDLE;
                n_mapping = 1'b0;
                if (n_remove)
                    n_installed = 1'b0;
                n_remove = 1'b0;
            end

            if (w_nopdu)
                w_count = unsent_full;
            w_ring_index = {n_base, 4'd0} | (w_count[19:0] & ring_mask);
        end
    end
    /* verilator lint_on BLKSEQ */

    // ELIGIBILITY
    // Worked out over three cycles after the write-back from the new state,
    // apart from the next operation.
    reg         e1_valid, e2_valid;
    reg  [1:0]  e1_du, e2_du;
    reg  [10:0] e1_bearer, e2_bearer;
    reg         e1_open, e2_open;
    reg         e1_step, e1_fframe, e2_fframe;
    reg  [15:0] e1_next_new, e1_low, e1_committed;
    reg  [17:0] e1_confirmed;
    reg  [26:0] e1_credit;
    reg  [14:0] e1_need;
    reg  [16:0] e1_cap, e2_cap;
    reg  [17:0] e2_used;

    always @(posedge clk) begin
        e1_valid <= 1'b0;
        if (phase == 3'd7 && op != OP_NONE) begin
            e1_valid <= 1'b1;
            e1_du <= n_du;
            e1_bearer <= op_bearer;
            e1_open <= n_installed && n_flush == F_IDLE;
            e1_next_new <= n_assign[15:0] - n_next_new;
            e1_low <= n_assign[15:0] - n_low;
            e1_committed <= {8'd0, n_uncommitted};
            e1_confirmed <= n_assign[17:0] - n_confirmed;
            e1_credit <= {3'd0, n_dbs} - {1'b0, n_outstanding};
            e1_need <= {n_pending, 11'd0};
            e1_cap <= n_sn18 ? 17'd65535 + 17'd65536 : 17'd2048;
            e1_step <= n_step;
            e1_fframe <= n_fpend && n_fdue;
        end
        e2_valid <= e1_valid;
        e2_du <= e1_du;
        e2_bearer <= e1_bearer;
        e2_cap <= e1_cap;
        e2_open <= e1_open && e1_next_new > e1_committed && !e1_credit[26] &&
                   e1_credit[25:0] > {11'd0, e1_need} && !e1_step;
        e2_fframe <= e1_open && e1_fframe;
        e2_used <= ({2'd0, e1_low} > e1_confirmed ? {2'd0, e1_low} : e1_confirmed) - {2'd0, e1_next_new};
        el_valid <= e2_valid && !rst;
        el_du <= e2_du;
        el_bearer <= e2_bearer;
        el_set <= (e2_open && e2_used < {1'b0, e2_cap}) || e2_fframe;
    end

    // SEQUENCE AND WRITE-BACK
    // The context is written at the edge that ends phase 7, so an operation
    // picked in that cycle reads the new value.
    wire        write_back = phase == 3'd7 && op != OP_NONE;
    assign ctx_we = initializing || write_back;
    assign ctx_waddr = initializing ? init_addr[10:0] : op_bearer;
    assign ctx_wdata = initializing ? {CTX_W{1'b0}} : n_ctx;
    assign timer_we = initializing || write_back;
    assign timer_waddr = ctx_waddr;
    assign timer_wdata = initializing ? 18'd0 :
                         {n_du, w_walk_wanted,
                          n_installed && n_flush == F_IDLE && n_resend == 16'd0 &&
                          (n_low != n_next_new || (n_fpend && !n_fdue)),
                          w_stamp ? now_stamp : timer_q[13:0]};

    // AGEING WORD
    // Live while the window holds a COUNT and the timer is finite.
    assign age_wdata = initializing ? 18'd0 :
                       {n_step, n_installed && n_code != 4'd0 && n_low != n_assign[15:0], n_code, n_stamp};
    wire        committing_now = cm_valid && cm_ready;
    wire        reserving_now = rv_valid && rv_ready && rv_ok;
    wire [15:0] hist_word = {op_bearer, c_hist_head, 1'b0};
    wire [20:0] ring_word = {w_ring_index, 1'b0};
    wire [23:0] hist_addr = {hist_word[10:9], 8'b00011111, hist_word[15:11], hist_word[8:0]};
    wire [23:0] hist_base = {op_bearer[5:4], 8'b00011111, op_bearer[10:6], op_bearer[3:0], 5'd0};
    wire [23:0] ring_addr = {ring_word[10:9], 3'd0, ring_word[20:11], ring_word[8:0]};
    wire [19:0] walk_index = {n_base, 4'd0} | ({4'd0, n_walked} & ring_mask);
    // Busy while window low is below the higher of committed and next new
    wire [15:0] busy_low = n_assign[15:0] - n_low;
    wire [15:0] busy_sent = n_assign[15:0] - n_next_new;
    wire        busy_after = n_installed && (busy_low > {8'd0, n_uncommitted} || busy_low > busy_sent || n_fpend);
    reg         busy_update, busy_new, busy_old;
    reg  [1:0]  busy_new_du, busy_old_du;

    always @(posedge clk) begin
        key_we <= 1'b0;
        cl_ready <= 1'b0;
        cm_ready <= 1'b0;
        dq_ready <= 3'd0;
        rp_ready <= 3'd0;
        rp_foreign <= 3'd0;
        res_ready <= 1'b0;
        cr_ready <= 1'b0;
        map_done_ready <= 1'b0;
        map_start <= 1'b0;
        mq_valid <= 1'b0;
        job_valid <= 1'b0;
        ticket_take <= 3'd0;
        bp_take <= 3'd0;
        slot_take <= 1'b0;
        tb_done <= 1'b0;
        tb_status <= 3'd0;
        tb_rdata <= 256'd0;
        abort <= 1'b0;
        map_clear <= 1'b0;
        ev_ring_full <= 1'b0;
        ev_quota <= 1'b0;
        ev_not_installed <= 1'b0;
        ev_no_slot <= 1'b0;
        ev_h_range <= 3'd0;
        ev_report_ok <= 3'd0;
        ev_stall_resend <= 3'd0;
        for (i = 1; i <= 3; i = i + 1)
            if (lr_ready[i])
                stall_lr_valid[i] <= 1'b0;
        if (rv_ready)
            rv_valid <= 1'b0;

        // A command is taken while the contexts are cleared too, and waits
        // until they are, because the host port opens before that.
        if (tb_valid && (tb_table == 4'd3 || tb_table == 4'd4 || tb_table == 4'd6)) begin
            host_pending <= 1'b1;
            host_swept <= 1'b0;
            host_table <= tb_table;
            host_op <= tb_op;
        end

        if (rst) begin
            phase <= 3'd0;
            pick_slot <= 1'b0;
            op <= OP_NONE;
            initializing <= 1'b1;
            init_addr <= 12'd0;
            rv_valid <= 1'b0;
            rv_bypass <= 1'b0;
            stall_lr_valid <= 3'd0;
            host_pending <= 1'b0;
            report_wait <= 3'd0;
            scan_busy <= 1'b0;
            // Leave reset as if an abort had just swept, because the contexts
            // are cleared anyway. Ports then open 256 cycles after the SDRAM
            // is first up, and host commands need not wait for it.
            aborting <= 1'b1;
            abort_sweep <= 1'b0;
            settle <= 8'd0;
            in_flight <= 8'd0;
            du_frozen <= 3'd0;
            dq_turn <= 2'd0;
            rp_turn <= 2'd0;
            report_due <= 1'b0;
            reserve_busy <= 1'b0;
            mq_second <= 1'b0;
            busy_update <= 1'b0;
            held[1] <= 15'd0;
            held[2] <= 15'd0;
            held[3] <= 15'd0;
            busy_count[1] <= 12'd0;
            busy_count[2] <= 12'd0;
            busy_count[3] <= 12'd0;
        end else if (initializing) begin
            // clear every context and timer before the ports open
            init_addr <= init_addr + 12'd1;
            if (init_addr == 12'd2047)
                initializing <= 1'b0;
            pick_slot <= init_addr == 12'd2047;
        end else begin
            in_flight <= in_flight + (reserving_now ? 8'd1 : 8'd0) - (committing_now ? 8'd1 : 8'd0);

            // busy counts, one cycle after the write-back
            busy_update <= 1'b0;
            if (busy_update) begin
                for (i = 1; i <= 3; i = i + 1)
                    busy_count[i] <= busy_count[i] + (busy_new && busy_new_du == i[1:0] ? 12'd1 : 12'd0) -
                                     (busy_old && busy_old_du == i[1:0] ? 12'd1 : 12'd0);
            end

            // quotas: a slot freed by the map and a reserve accepted at the
            // write-back may meet in one cycle, so both land in one assignment
            for (i = 1; i <= 3; i = i + 1)
                held[i] <= held[i] + (held_take && c_du == i[1:0] ? 15'd1 : 15'd0) -
                           (slot_freed[i] && held[i] != 15'd0 ? 15'd1 : 15'd0);

            // second meta push of a dequeue
            if (mq_second) begin
                mq_second <= 1'b0;
                mq_valid <= 1'b1;
                mq_kind <= mq2_kind;
                mq_addr <= mq2_addr;
                mq_words <= mq2_words;
                mq_tag <= mq2_tag;
            end

            // freeze and thaw
            du_frozen <= du_frozen | du_freeze;

            // host commands that need no context
            if (host_pending && host_table == 4'd4) begin
                host_pending <= 1'b0;
                tb_done <= 1'b1;
                if (host_op == 4'd4 && tb_addr[15:10] == 6'd0)
                    key_we <= 1'b1;
                else
                    tb_status <= 3'd4;
            end
            if (host_pending && host_table == 4'd6 && !holding && !scan_busy) begin
                host_pending <= 1'b0;
                if (tb_addr == 16'd0 || tb_addr > 16'd3 ||
                    !(host_op == 4'd6 || host_op == 4'd8 || host_op == 4'd9)) begin
                    tb_done <= 1'b1;
                    tb_status <= 3'd4;
                end else if (host_op == 4'd8) begin
                    du_frozen[tb_addr[1:0]] <= 1'b1;
                    tb_done <= 1'b1;
                end else if (host_op == 4'd9) begin
                    // a freeze requested in the same cycle wins over the thaw
                    du_frozen[tb_addr[1:0]] <= du_freeze[tb_addr[1:0]];
                    tb_done <= 1'b1;
                end else begin
                    scan_busy <= 1'b1;
                    scan_index <= 12'd0;
                    scan_du <= tb_addr[1:0];
                end
            end
            if (host_pending && host_table == 4'd3 && tb_addr[15:11] != 5'd0) begin
                host_pending <= 1'b0;
                tb_done <= 1'b1;
                tb_status <= 3'd4;
            end

            // refusals that need no context
            if (cl_valid && !cl_ready && !reserve_busy && rv_free && (!cl_hit || aborting || holding) &&
                !(phase == 3'd7 && op == OP_RESERVE)) begin
                cl_ready <= 1'b1;
                rv_valid <= 1'b1;
                rv_ok <= 1'b0;
                rv_bearer <= cl_bearer;
                rv_len <= cl_len;
                rv_qfi <= cl_qfi;
                rv_rqi <= cl_rqi;
                rv_bypass <= 1'b0;
                ev_not_installed <= cl_hit;
            end
            if (aborting && cm_valid && !cm_ready)
                cm_ready <= 1'b1;

            // SDRAM DOWN
            if (holding && phase == 3'd0) begin
                abort <= 1'b1;
                // a reserve result not yet taken loses its bypass with the
                // result that the meta queue now drops
                rv_bypass <= 1'b0;
                aborting <= 1'b1;
                abort_sweep <= 1'b1;
                sweep_index <= 12'd0;
                host_swept <= 1'b0;
                settle <= 8'd0;
                stall_lr_valid <= 3'd0;
            end
            if (aborting && !abort_sweep) begin
                if (sdram_down || map_clearing)
                    settle <= 8'd0;
                else if (settle != 8'd255)
                    settle <= settle + 8'd1;
                else
                    aborting <= 1'b0;
            end

            // PHASES
            if (phase != 3'd0 && phase != 3'd7)
                phase <= phase + 3'd1;
            if (phase == 3'd3 && op == OP_RESERVE)
                op_du <= c_du;

            if (phase == 3'd7) begin
                // write-back
                busy_update <= 1'b1;
                busy_new <= busy_after;
                busy_old <= busy_before;
                busy_new_du <= n_du;
                busy_old_du <= c_du;

                if (w_job) begin
                    job_valid <= 1'b1;
                    job_bearer <= op_bearer;
                    job_du <= n_du;
                    job_entry <= walk_index;
                    job_count <= w_job_count;
                    job_log_size <= n_lsize;
                    job_discard <= w_job_discard;
                    job_sent <= dw_sent;
                    job_limit <= age_limit;
                end

                case (op)
                    OP_RESERVE: begin
                        cl_ready <= 1'b1;
                        rv_valid <= 1'b1;
                        rv_ok <= w_ok;
                        rv_bearer <= op_bearer;
                        rv_len <= a_len;
                        rv_qfi <= cl_qfi;
                        rv_rqi <= cl_rqi;
                        rv_count <= c_assign;
                        rv_slot <= slot;
                        rv_ring_entry <= w_ring_index;
                        rv_sn18 <= c_sn18;
                        rv_sdap <= c_sdap;
                        rv_bearer_id <= c_bid;
                        rv_key <= key_q;
                        rv_bypass <= w_bypass;
                        rv_du <= c_du;
                        slot_take <= w_ok;
                        if (w_bypass) begin
                            ticket_take[op_du] <= 1'b1;
                            bp_take[op_du] <= 1'b1;
                            bp_result <= {flush_sn, c_fpend, op_bearer, slot, pdu_len, c_nru_sn, w_poll, ticket_pick};
                            if (w_record) begin
                                mq_valid <= 1'b1;
                                mq_kind <= K_HWRITE;
                                mq_addr <= hist_addr;
                                mq_words <= 6'd2;
                                mq_tag <= {6'd0, w_count, c_nru_sn};
                            end
                        end
                        ev_ring_full <= w_event[3];
                        ev_quota <= w_event[2];
                        ev_not_installed <= w_event[1];
                        ev_no_slot <= w_event[0];
                        reserve_busy <= 1'b0;
                    end
                    OP_COMMIT: cm_ready <= 1'b1;
                    OP_RESOLVE: res_ready <= 1'b1;
                    OP_CREDIT: cr_ready <= 1'b1;
                    OP_RANGES: map_done_ready <= 1'b1;
                    OP_DEQUEUE: if (!w_hold) begin
                        dq_ready[op_du] <= 1'b1;
                        ticket_take[op_du] <= w_ok || w_nopdu;
                        mq_valid <= 1'b1;
                        mq_kind <= w_ok ? K_RING : w_nopdu ? K_NOPDU : K_NOREAD;
                        mq_addr <= ring_addr;
                        mq_words <= 6'd2;
                        mq_tag <= {w_count[15:0], !a_retx && !w_nopdu, ticket_pick, w_poll,
                                   a_retx, c_nru_sn, op_bearer, op_du};
                        mq_flush <= {flush_sn, c_fpend};
                        if (w_record) begin
                            mq_kind <= K_HWRITE;
                            mq_addr <= hist_addr;
                            mq_tag <= {6'd0, w_count, c_nru_sn};
                            mq_second <= 1'b1;
                            mq2_kind <= w_ok ? K_RING : K_NOPDU;
                            mq2_addr <= ring_addr;
                            mq2_words <= 6'd2;
                            mq2_tag <= {w_count[15:0], !a_retx && !w_nopdu, ticket_pick, w_poll,
                                        a_retx, c_nru_sn, op_bearer, op_du};
                        end
                    end
                    OP_REPORT: begin
                        rp_ready[op_du] <= !w_retry;
                        rp_foreign[op_du] <= w_foreign;
                        ev_h_range[op_du] <= w_h_range;
                        ev_report_ok[op_du] <= !w_foreign && !w_h_range && !w_retry;
                        if (w_map || w_drain) begin
                            map_start <= 1'b1;
                            map_on <= w_map;
                            map_du <= op_du;
                            map_bearer <= op_bearer;
                            map_generation <= c_generation;
                            map_ranges <= a_ranges;
                            map_low <= low_full;
                            map_window <= window_used;
                            map_skip <= w_skip ? resend_skip : 16'd0;
                            map_clip <= c_am;
                            map_sn <= c_nru_sn;
                            map_head <= c_hist_head;
                            map_full <= c_hist_full;
                        end
                        if (w_map) begin
                            mq_valid <= 1'b1;
                            mq_kind <= K_HREAD;
                            mq_addr <= hist_base;
                            mq_words <= 6'd32;
                        end
                    end
                    OP_KICK: begin
                        if (w_stall) begin
                            stall_lr_valid[c_du] <= 1'b1;
                            stall_lr_bearer <= op_bearer;
                            stall_lr_generation <= c_generation;
                            stall_lr_count <= low_full;
                            ev_stall_resend[c_du] <= 1'b1;
                        end
                    end
                    OP_HOST: begin
                        host_pending <= 1'b0;
                        tb_done <= 1'b1;
                        tb_status <= w_status;
                        tb_rdata <= w_rdata;
                    end
                    OP_SCAN: begin
                        scan_index <= scan_index + 12'd1;
                        if (scan_index == 12'd2047) begin
                            scan_busy <= 1'b0;
                            tb_done <= 1'b1;
                        end
                    end
                    OP_ABORT: begin
                        if (op_bearer == tb_addr[10:0])
                            host_swept <= 1'b1;
                    end
                    default: ;
                endcase
                if (op == OP_ABORT && !a_out_of_turn) begin
                    sweep_index <= sweep_index + 12'd1;
                    if (sweep_index == 12'd2047) begin
                        abort_sweep <= 1'b0;
                        map_clear <= 1'b1;
                        held[1] <= 15'd0;
                        held[2] <= 15'd0;
                        held[3] <= 15'd0;
                    end
                end
            end

            // selection
            pick_slot <= phase == 3'd6 || phase == 3'd7 || phase == 3'd0;
            if (phase == 3'd7) begin
                phase <= 3'd0;
                op <= OP_NONE;
            end
            if (pick_time && !holding) begin
                a_out_of_turn <= 1'b0;

                // Arguments are loaded at every pick whatever is chosen, so
                // their enables do not wait for the priority. The operation
                // under way has used its own by this edge.
                a_len <= want_reserve ? cl_len : res_len;
                a_res_count <= res_count;
                a_entries <= want_credit ? cr_entries : map_done_count;
                a_bytes <= cr_bytes;
                a_deferred <= cr_deferred;
                a_retx <= dq_retx[dq_pick];
                a_generation <= want_ranges ? map_done_generation : dq_generation_pick[1:0];
                // verilator lint_off WIDTHTRUNC
                a_count <= pick(dq_count, 32, dq_pick);
                a_hd <= pick({42'd0, rp_hd}, 18, rp_pick);
                a_ht <= pick({42'd0, rp_ht}, 18, rp_pick);
                a_ranges <= pick({72'd0, rp_nranges}, 8, rp_pick);
                // verilator lint_on WIDTHTRUNC
                a_has_hd <= rp_has_hd[rp_pick];
                a_has_ht <= rp_has_ht[rp_pick];
                a_dbs <= rp_dbs_pick[31:24] != 8'd0 ? 24'hffffff : rp_dbs_pick[23:0];

                if (want_abort) begin
                    op <= OP_ABORT;
                    op_bearer <= sweep_index[10:0];
                    // A bearer command waiting on the sweep has its bearer
                    // aborted first. A second abort step on a bearer is harmless.
                    if (host_pending && host_table == 4'd3 && tb_addr[15:11] == 5'd0 && !host_swept) begin
                        op_bearer <= tb_addr[10:0];
                        a_out_of_turn <= 1'b1;
                    end
                end else if (want_host) begin
                    op <= OP_HOST;
                    op_bearer <= tb_addr[10:0];
                end else if (want_reserve) begin
                    op <= OP_RESERVE;
                    op_bearer <= cl_bearer;
                    reserve_busy <= 1'b1;
                end else if (want_scan) begin
                    op <= OP_SCAN;
                    op_bearer <= scan_index[10:0];
                end else if (want_commit) begin
                    op <= OP_COMMIT;
                    op_bearer <= cm_bearer;
                end else if (want_resolve) begin
                    op <= OP_RESOLVE;
                    op_bearer <= res_bearer;
                end else if (want_credit) begin
                    op <= OP_CREDIT;
                    op_bearer <= cr_bearer;
                end else if (want_ranges) begin
                    op <= OP_RANGES;
                    op_bearer <= map_done_bearer;
                end else if (want_kick) begin
                    // a kick may start a discard step, which must not wait
                    // behind a stream of dequeues and reports
                    op <= OP_KICK;
                    op_bearer <= kick_bearer;
                end else if (want_dequeue) begin
                    op <= OP_DEQUEUE;
                    op_du <= dq_pick;
                    // verilator lint_off WIDTHTRUNC
                    op_bearer <= pick({63'd0, dq_bearer}, 11, dq_pick);
                    // verilator lint_on WIDTHTRUNC
                    dq_turn <= dq_pick;
                    report_due <= 1'b1;
                end else if (want_report) begin
                    op <= OP_REPORT;
                    op_du <= rp_pick;
                    // verilator lint_off WIDTHTRUNC
                    op_bearer <= pick({63'd0, rp_bearer}, 11, rp_pick);
                    // verilator lint_on WIDTHTRUNC
                    rp_turn <= rp_pick;
                    report_due <= 1'b0;
                end
                if (want_abort || want_host || want_scan || want_commit || want_resolve || want_credit ||
                    want_ranges || want_reserve || want_dequeue || want_report || want_kick) begin
                    phase <= 3'd1;
                    pick_slot <= 1'b0;
                    if (!q_report || (want_report && !want_abort && !want_host && !want_reserve && !want_scan &&
                                      !want_commit && !want_resolve && !want_credit && !want_ranges &&
                                      !want_kick))
                        report_wait <= 3'd0;
                    else if (!report_wait[2])
                        report_wait <= report_wait + 3'd1;
                end
            end
        end
    end

    always @* begin
        ctx_addr = op_bearer;
        timer_raddr = phase == 3'd1 ? op_bearer : scan_timer;
    end

    // DISCARD COUNTS
    // A discard step can drop several COUNTs at once, and the counters take
    // one event per 12 cycles from each source, so the counts wait here, six
    // of them in one small RAM with one adder. In every other cycle the next
    // count gives one event. In the cycles between, the counts of the last
    // credit operation are added, the unsent ones first. Credit operations
    // are seven cycles apart, so both are in before the next. Every
    // discarded COUNT held a slot, which bounds what can wait well below
    // 2^16.
    reg  [15:0] waiting [0:7];          // DU k unsent in 2k - 2, sent in 2k - 1
    reg  [2:0]  cursor;
    reg         half;
    reg  [1:0]  add_du;
    reg  [3:0]  add_unsent, add_sent;

    // The counts to add are copied a cycle ahead, and the RAM address and
    // the step are chosen a cycle ahead as well, so that the RAM read and
    // the adder start from registers: half is known a cycle before, the
    // cursor moves only after a half cycle and the copy only after an add
    // cycle. Adds come only in every other cycle, so the copy is never stale
    // when one is made. A count steps down only when it is not zero, which
    // the write enable decides, so the adder waits for no compare.
    reg  [3:0]  copy_unsent, copy_sent;
    reg  [2:0]  count_index;
    reg  [15:0] waiting_step;
    always @(posedge clk) begin
        copy_unsent <= add_unsent;
        copy_sent <= add_sent;
        if (half || rst) begin
            count_index <= {add_du, 1'b0} - 3'd2 + {2'd0, add_unsent == 4'd0};
            waiting_step <= {12'd0, add_unsent != 4'd0 ? add_unsent : add_sent};
        end else begin
            count_index <= cursor;
            waiting_step <= 16'hffff;
        end
    end

    wire        adding = !half && (copy_unsent != 4'd0 || copy_sent != 4'd0);
    wire [15:0] waiting_now = waiting[count_index];
    wire        waiting_some = waiting_now != 16'd0;

    // The counts are cleared with the contexts after a reset.
    always @(posedge clk)
        if (initializing)
            waiting[init_addr[2:0]] <= 16'd0;
        else if (half ? waiting_some : adding)
            waiting[count_index] <= waiting_now + waiting_step;

    always @(posedge clk) begin
        ev_discard_unsent <= 3'd0;
        ev_discard_sent <= 3'd0;
        if (rst) begin
            cursor <= 3'd0;
            half <= 1'b0;
            add_unsent <= 4'd0;
            add_sent <= 4'd0;
        end else begin
            half <= !half;
            if (half && !initializing) begin
                cursor <= cursor == 3'd5 ? 3'd0 : cursor + 3'd1;
                if (waiting_some) begin
                    if (cursor[0])
                        ev_discard_sent[cursor[2:1] + 2'd1] <= 1'b1;
                    else
                        ev_discard_unsent[cursor[2:1] + 2'd1] <= 1'b1;
                end
            end
            if (adding) begin
                if (copy_unsent != 4'd0)
                    add_unsent <= 4'd0;
                else
                    add_sent <= 4'd0;
            end
            if (phase == 3'd7 && op == OP_CREDIT && a_dsc) begin
                add_du <= n_du;
                add_unsent <= a_dunsent;
                add_sent <= a_dsent;
            end
        end
    end

    // Expired data of a dead DU leaves nothing unconfirmed, so a drop keeps
    // the DU busy until its next report to let supervision run.
    always @(posedge clk)
        if (rst)
            dropped <= 3'd0;
        else if (phase == 3'd7 && op == OP_CREDIT && a_dsc && (a_dunsent != 4'd0 || a_dsent != 4'd0))
            dropped <= (dropped & ~ev_report_ok) | {n_du == 2'd3, n_du == 2'd2, n_du == 2'd1};
        // A removed bearer's reports are never valid, so its remove ends the
        // wait; a later drop of another bearer of the DU sets it again.
        else if (phase == 3'd7 && c_installed && !n_installed)
            dropped <= dropped & ~ev_report_ok & ~{n_du == 2'd3, n_du == 2'd2, n_du == 2'd1};
        else
            dropped <= dropped & ~ev_report_ok;

`ifndef SYNTHESIS
    // CHECKS
    always @(posedge clk)
        if (!rst && !initializing && (waiting_now > 16'hff00 ||
                     (phase == 3'd7 && op == OP_CREDIT && a_dsc && (add_unsent != 4'd0 || add_sent != 4'd0))))
            $error("bearer_engine: discard counts overrun");

    // A commit with cm_ok low comes only for a packet in flight when SDRAM
    // went down. Those are taken without an operation while aborting, and no
    // operation is picked while SDRAM is down, so a commit operation never
    // starts on one.
    always @(posedge clk)
        if (!rst && !initializing && pick_time && !holding && want_commit && !want_abort && !want_host &&
            !want_reserve && !want_scan && !cm_ok)
            $error("bearer_engine: commit operation on a failed commit");

    // From the first reset on, because the registers start with random
    // values in simulation
    reg         reset_seen;
    initial reset_seen = 1'b0;
    always @(posedge clk)
        if (rst)
            reset_seen <= 1'b1;

    always @(posedge clk)
        if (!rst && reset_seen && pick_slot != (!initializing && (phase == 3'd0 || phase == 3'd7)))
            $error("bearer_engine: pick slot out of step with the phase");
`endif

    // TIMER SCAN
    // The scan reads the timer memory whenever the engine does not, and
    // offers one bearer at a time for a kick operation.
    reg  [10:0] scan_read;
    reg         scan_read_valid;
    reg  [10:0] scan_seen;
    reg         scan_seen_valid;
    reg  [17:0] scan_word;
    reg  [17:0] scan_age;
    reg         scan_hit;
    reg  [10:0] scan_hit_bearer;
    wire [1:0]  scan_du_of = scan_word[17:16];
    wire        scan_walk = scan_word[15] && rel_room[scan_du_of] && job_room;
    wire        scan_stall = scan_word[14] && timeout_on && (now_stamp - scan_word[13:0]) > timeout_units;
    wire        scan_discard = !scan_age[17] && expired_of(scan_age[16:0], now_us[21:10]) && job_room;

    always @(posedge clk) begin
        if (rst || initializing) begin
            scan_timer <= 11'd0;
            scan_read_valid <= 1'b0;
            scan_hit <= 1'b0;
            kick_valid <= 1'b0;
        end else begin
            scan_read_valid <= phase != 3'd1 && !kick_valid;
            scan_read <= scan_timer;
            scan_seen_valid <= scan_read_valid && !kick_valid;
            scan_seen <= scan_read;
            scan_word <= timer_rd;
            scan_age <= age_rd;
            if (phase != 3'd1 && !kick_valid)
                scan_timer <= scan_timer + 11'd1;
            scan_hit <= scan_seen_valid && !kick_valid && (scan_walk || scan_stall || scan_discard);
            scan_hit_bearer <= scan_seen;
            // A walk that ends with more to drop, or a trim walk of an
            // expired bearer, kicks the bearer again at once.
            if (phase == 3'd7 && op == OP_CREDIT && again_want && !roll_back && !kick_valid && !aborting) begin
                kick_valid <= 1'b1;
                kick_bearer <= op_bearer;
            end else if (scan_hit && !kick_valid && !aborting) begin
                kick_valid <= 1'b1;
                kick_bearer <= scan_hit_bearer;
            end
            if (phase == 3'd7 && op == OP_KICK)
                kick_valid <= 1'b0;
        end
    end

endmodule

`default_nettype wire
