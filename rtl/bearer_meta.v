// In-order queue of ring, trim and run-history accesses on the meta SDRAM port, and the routing of their data.
`default_nettype none

module bearer_meta (
    input  wire         clk,
    input  wire         rst,
    input  wire         abort,          // one-cycle pulse when SDRAM goes down
    input  wire [11:0]  tick,           // now_us[21:10], for the discard test

    input  wire         push_valid,
    input  wire [2:0]   push_kind,
    input  wire [23:0]  push_addr,
    input  wire [5:0]   push_words,
    input  wire [80:0]  push_tag,
    output wire [4:0]   space,

    output reg          meta_req_valid,
    input  wire         meta_req_ready,
    output reg          meta_req_write,
    output reg  [23:0]  meta_req_addr,
    output reg  [6:0]   meta_req_words,
    output reg          meta_wr_valid,
    input  wire         meta_wr_ready,
    output reg  [31:0]  meta_wr_data,
    input  wire         meta_rd_valid,
    output wire         meta_rd_ready,
    input  wire [31:0]  meta_rd_data,
    input  wire         meta_rd_last,

    // EGRESS RESULTS
    input  wire [3:1]   bp_valid,       // a PDU sent at its reserve
    input  wire [86:0]  bp_result,      // flush SN, flush, bearer, slot, length, NR-U SN, poll, ticket
    output reg  [3:1]   eg_valid,
    input  wire [3:1]   eg_ready,
    output reg  [3:1]   eg_ok,
    output reg  [3:1]   eg_bypass,
    output reg  [32:0]  eg_bearer,
    output reg  [44:0]  eg_slot,
    output reg  [32:0]  eg_len,
    output reg  [71:0]  eg_nru_sn,
    output reg  [3:1]   eg_retx,
    output reg  [3:1]   eg_poll,
    output reg  [3:1]   eg_flush,
    output reg  [53:0]  eg_flush_sn,
    output reg  [3:1]   eg_nopdu,
    output reg  [17:0]  eg_ticket,

    // NEW DATA SENT
    output wire         res_valid,
    input  wire         res_ready,
    output wire [10:0]  res_bearer,
    output wire [10:0]  res_len,
    output wire [15:0]  res_count,

    // TRIM READS
    output wire         rel_valid,
    output reg  [1:0]   rel_du,
    output reg  [14:0]  rel_slot,
    output wire         unreserve_valid,    // a discard entry kept, its place given back
    output reg  [1:0]   unreserve_du,
    output wire         cr_valid,
    output reg  [10:0]  cr_bearer,
    output reg  [15:0]  cr_entries,
    output reg  [25:0]  cr_bytes,
    output reg  [21:0]  cr_discard,     // discard job, sent, unsent, stopped, deadline of the stop

    // RUN HISTORY
    output wire         hist_valid,
    output reg  [4:0]   hist_index,
    output reg  [31:0]  hist_data
);

    localparam [2:0] K_RING = 3'd0, K_NOREAD = 3'd1, K_TRIM = 3'd2, K_HREAD = 3'd3, K_HWRITE = 3'd4,
                     K_NOPDU = 3'd5;

    // QUEUE
    // Entries run from retire (data outstanding) through issue (not yet
    // sent) to put.
    reg  [32:0] request [0:15];         // kind, address, words
    reg  [80:0] tag [0:15];
    reg  [4:0]  put;
    reg  [4:0]  issue;
    reg  [4:0]  retire;
    reg  [15:0] dropped;            // queued before SDRAM went down

    // The free places are counted in a register of their own rather than
    // taken from the pointers, because the walker's push decision follows
    // them in the same cycle.
    reg  [4:0]  space_left;
    assign space = space_left;

    always @(posedge clk)
        if (push_valid) begin
            request[put[3:0]] <= {push_kind, push_addr, push_words};
            tag[put[3:0]] <= push_tag;
        end

    // Entries queued before SDRAM went down are not sent, and data still
    // owed for them is thrown away. Every place is marked at the abort and
    // a push clears its own mark.
    wire        issue_dropped = dropped[issue[3:0]];
    wire        retire_dropped = dropped[retire[3:0]];

    always @(posedge clk)
        if (rst)
            dropped <= 16'd0;
        else if (abort)
            dropped <= ~16'd0;
        else if (push_valid)
            dropped[put[3:0]] <= 1'b0;

    // ISSUE
    wire [32:0] issue_entry = request[issue[3:0]];
    wire [2:0]  issue_kind = issue_entry[32:30];
    /* verilator lint_off UNUSEDSIGNAL */ // only bits 55 to 0 are written
    wire [80:0] issue_tag = tag[issue[3:0]];
    /* verilator lint_on UNUSEDSIGNAL */

    reg         beats;
    reg         second_beat;
    wire        issue_step = !rst && ((beats && meta_wr_valid && meta_wr_ready && second_beat) ||
                                      (!beats && meta_req_valid && meta_req_ready && !meta_req_write) ||
                                      (!beats && !meta_req_valid && issue != put &&
                                       (issue_dropped || issue_kind == K_NOREAD || issue_kind == K_NOPDU)));

    always @(posedge clk) begin
        if (rst) begin
            put <= 5'd0;
            issue <= 5'd0;
            meta_req_valid <= 1'b0;
            meta_wr_valid <= 1'b0;
            beats <= 1'b0;
        end else begin
            if (push_valid)
                put <= put + 5'd1;

            if (beats) begin
                if (meta_wr_valid && meta_wr_ready) begin
                    second_beat <= 1'b1;
                    meta_wr_data <= issue_tag[55:24];
                    if (second_beat) begin
                        meta_wr_valid <= 1'b0;
                        beats <= 1'b0;
                        issue <= issue + 5'd1;
                    end
                end
            end else if (meta_req_valid) begin
                if (issue_dropped && !meta_req_ready)
                    meta_req_valid <= 1'b0;
                else if (meta_req_ready) begin
                    meta_req_valid <= 1'b0;
                    if (meta_req_write) begin
                        beats <= 1'b1;
                        second_beat <= 1'b0;
                        meta_wr_valid <= 1'b1;
                        meta_wr_data <= {8'd0, issue_tag[23:0]};
                    end else
                        issue <= issue + 5'd1;
                end
            end else if (issue != put) begin
                if (issue_dropped || issue_kind == K_NOREAD || issue_kind == K_NOPDU)
                    issue <= issue + 5'd1;
                else begin
                    meta_req_valid <= 1'b1;
                    meta_req_write <= issue_kind == K_HWRITE;
                    meta_req_addr <= issue_entry[29:6];
                    meta_req_words <= {1'b0, issue_entry[5:0]};
                end
            end
        end
    end

    // RETIRE
    // The entry at retire is copied into registers, so the read path never
    // starts at the LUT RAM. The copy is stale for one cycle after anything
    // that can change it, and the entry waits for that cycle.
    reg  [15:0] sent;
    reg  [2:0]  retire_kind;
    /* verilator lint_off UNUSEDSIGNAL */ // bit 45 repeats the inverse of bit 37
    reg  [80:0] retire_tag;
    /* verilator lint_on UNUSEDSIGNAL */
    reg         retire_dropped_q;
    reg         retire_issued;
    reg         head_fresh;
    reg         owes_data;
    reg         ring_read;          // a ring read, dropped or not
    reg         ring_result;        // gives an egress result
    reg         new_data;
    wire        finish;

    wire [2:0]  head_kind = request[retire[3:0]][32:30];
    wire [80:0] head_tag = tag[retire[3:0]];
    wire        head_data = head_kind == K_RING || head_kind == K_TRIM || head_kind == K_HREAD;

    // A word read in the abort cycle gives its release a cycle later, and a
    // read that ends then gives its credit up to two cycles later, after the
    // tickets and the trim walker have been cleared but before its entry
    // shows the mark. Results of those two cycles are dropped at the ports.
    reg         rel_pulse, unreserve_pulse, cr_pulse, hist_pulse;
    reg  [1:0]  abort_after;
    always @(posedge clk)
        abort_after <= rst ? 2'd0 : {abort_after[0], abort};
    wire        results_void = abort_after != 2'd0;
    assign rel_valid = rel_pulse && !results_void;
    assign unreserve_valid = unreserve_pulse && !results_void;
    assign cr_valid = cr_pulse && !results_void;
    assign hist_valid = hist_pulse && !results_void;

    // A dropped entry that never reached the port has no data to wait for.
    always @(posedge clk) begin
        retire_kind <= head_kind;
        retire_tag <= head_tag;
        retire_dropped_q <= retire_dropped;
        owes_data <= head_data && (!retire_dropped || sent[retire[3:0]]);
        ring_read <= head_kind == K_RING;
        ring_result <= head_kind == K_RING || head_kind == K_NOREAD || head_kind == K_NOPDU;
        new_data <= head_tag[45] && !retire_dropped && head_kind == K_RING;
        retire_issued <= retire != issue;
        head_fresh <= !rst && !finish && !abort && !(push_valid && put == retire) &&
                      !(issue_step && issue == retire);
    end

    wire [1:0]  du = retire_tag[1:0];
    wire [10:0] bearer = retire_tag[12:2];
    wire        retire_open = head_fresh && retire_issued;

    reg  [5:0]  word;
    reg  [14:0] entry_slot;
    reg  [10:0] entry_len;
    reg  [25:0] trim_bytes;

    // DISCARD TEST
    // A discard job carries the first entry that was never sent and the
    // limit in its tag. Its entries are tested at word 1, where the stamp is
    // complete, and released while they have expired. The first one that has
    // not stops the test. Entries of a trim job are released at word 0.
    wire        job_discard = retire_tag[35];
    wire [3:0]  job_sent = retire_tag[39:36];
    wire [10:0] job_limit = retire_tag[50:40];
    wire        job_first = retire_tag[17] && word == 6'd0;
    reg  [3:0]  job_index;              // entry of the job being read
    reg  [5:0]  stamp_high;
    reg         stopped;
    reg  [11:0] stop_deadline;          // stamp + limit + 1 of the entry that stopped the test
    reg  [3:0]  discarded_sent;
    reg  [3:0]  discarded_unsent;
    // The tick is taken a cycle late from its far register. An entry is
    // read back from SDRAM long after its stamp, so its age never sees it.
    reg  [11:0] tick_q;
    always @(posedge clk)
        tick_q <= tick;
    wire [11:0] entry_stamp = {stamp_high, meta_rd_data[5:0]};
    wire [11:0] entry_age = tick_q - entry_stamp;
    wire        entry_expired = entry_age > {1'b0, job_limit};
    wire        entry_sent = job_index < job_sent;
    wire        entry_tested = job_discard && !stopped;
    /* verilator lint_off UNUSEDSIGNAL */ // bit 0 only carries
    wire [12:0] stop_sum = {entry_stamp, 1'b1} + {1'b0, job_limit, 1'b1};
    /* verilator lint_on UNUSEDSIGNAL */

    reg  [3:0]  res_put;
    reg  [3:0]  res_take;
    reg  [37:0] res_fifo [0:7];
    reg         res_room;
    reg         finished;           // results of the entry that finished last cycle

    // Room is counted one cycle late and two places short, because a
    // finished entry pushes its result a cycle after finish.
    always @(posedge clk)
        res_room <= res_put - res_take < 4'd6;

    wire        eg_free = !eg_valid[du] || eg_ready[du];
    wire        word_ok = !ring_read || word[0] == 1'b0 || (eg_free && (!new_data || res_room));
    assign meta_rd_ready = retire_open && owes_data && word_ok;
    wire        word_in = meta_rd_valid && meta_rd_ready;
    wire        finish_data = word_in && meta_rd_last;
    wire        finish_quiet = retire_open && !owes_data && (!ring_result || eg_free);
    assign      finish = finish_data || finish_quiet;

    always @(posedge clk) begin
        if (finish)
            sent[retire[3:0]] <= 1'b0;
        if (meta_req_valid && meta_req_ready && !meta_req_write)
            sent[issue[3:0]] <= 1'b1;
    end

    wire        ring_ok = (retire_kind == K_RING || retire_kind == K_NOPDU) && !retire_dropped_q;
    wire        nopdu = retire_kind == K_NOPDU;

    assign res_valid = res_put != res_take;
    assign {res_bearer, res_len, res_count} = res_fifo[res_take[2:0]];

    integer k;

    always @(posedge clk) begin
        rel_pulse <= 1'b0;
        unreserve_pulse <= 1'b0;
        cr_pulse <= 1'b0;
        hist_pulse <= 1'b0;
        for (k = 1; k <= 3; k = k + 1)
            if (eg_ready[k])
                eg_valid[k] <= 1'b0;

        if (rst) begin
            retire <= 5'd0;
            space_left <= 5'd16;
            word <= 6'd0;
            eg_valid <= 3'd0;
            finished <= 1'b0;
            res_put <= 4'd0;
            res_take <= 4'd0;
        end else begin
            if (res_valid && res_ready)
                res_take <= res_take + 4'd1;

            if (word_in) begin
                word <= word + 6'd1;
                if (!word[0]) begin
                    entry_slot <= meta_rd_data[31:17];
                    entry_len <= meta_rd_data[16:6];
                    stamp_high <= meta_rd_data[5:0];
                end
                if (retire_kind == K_TRIM && !word[0] && !job_discard && !retire_dropped_q) begin
                    rel_pulse <= 1'b1;
                    rel_du <= du;
                    rel_slot <= meta_rd_data[31:17];
                end
                if (retire_kind == K_TRIM && !word[0]) begin
                    if (job_first) begin
                        job_index <= 4'd0;
                        stopped <= 1'b0;
                        discarded_sent <= 4'd0;
                        discarded_unsent <= 4'd0;
                    end
                end
                if (retire_kind == K_TRIM && word[0]) begin
                    job_index <= job_index + 4'd1;
                    if (job_discard && !(entry_tested && entry_expired)) begin
                        unreserve_pulse <= !retire_dropped_q;
                        unreserve_du <= du;
                    end
                    if (entry_tested && entry_expired) begin
                        rel_pulse <= !retire_dropped_q;
                        rel_du <= du;
                        rel_slot <= entry_slot;
                        if (entry_sent)
                            discarded_sent <= discarded_sent + 4'd1;
                        else
                            discarded_unsent <= discarded_unsent + 4'd1;
                    end else if (entry_tested) begin
                        stopped <= 1'b1;
                        stop_deadline <= stop_sum[12:1];
                    end
                end
                if (retire_kind == K_HREAD && !retire_dropped_q) begin
                    hist_pulse <= 1'b1;
                    hist_index <= word[4:0];
                    hist_data <= meta_rd_data;
                end
            end

            // trim bytes add up over the accesses of one job
            if (word_in && retire_kind == K_TRIM && !word[0] && job_first)
                trim_bytes <= 26'd0;
            if (word_in && retire_kind == K_TRIM && word[0] &&
                (!job_discard || (entry_tested && entry_expired && entry_sent)))
                trim_bytes <= trim_bytes + {15'd0, entry_len};

            if (finish) begin
                retire <= retire + 5'd1;
                word <= 6'd0;
            end
            space_left <= space_left + {4'd0, finish} - {4'd0, push_valid};

            // The copy of the head still holds the finished entry in the
            // cycle after finish, so the results are given from it then.
            finished <= finish;

            // A PDU sent at its reserve goes to its egress at once. Its port
            // had no dequeue open, so no result of that DU is in the queue.
            for (k = 1; k <= 3; k = k + 1)
                if (bp_valid[k]) begin
                    eg_valid[k] <= 1'b1;
                    eg_ok[k] <= 1'b1;
                    eg_bypass[k] <= 1'b1;
                    eg_flush[k] <= bp_result[68];
                    eg_flush_sn[18*k-1 -: 18] <= bp_result[86:69];
                    eg_nopdu[k] <= 1'b0;
                    eg_bearer[11*k-1 -: 11] <= bp_result[67:57];
                    eg_slot[15*k-1 -: 15] <= bp_result[56:42];
                    eg_len[11*k-1 -: 11] <= bp_result[41:31];
                    eg_nru_sn[24*k-1 -: 24] <= bp_result[30:7];
                    eg_retx[k] <= 1'b0;
                    eg_poll[k] <= bp_result[6];
                    eg_ticket[6*k-1 -: 6] <= bp_result[5:0];
                end

            if (finished) begin
                for (k = 1; k <= 3; k = k + 1)
                    if (ring_result && du == k[1:0]) begin
                        eg_valid[k] <= 1'b1;
                        eg_ok[k] <= ring_ok;
                        eg_bypass[k] <= 1'b0;
                        eg_flush[k] <= retire_tag[62];
                        eg_flush_sn[18*k-1 -: 18] <= retire_tag[80:63];
                        eg_nopdu[k] <= nopdu;
                        eg_bearer[11*k-1 -: 11] <= bearer;
                        eg_slot[15*k-1 -: 15] <= entry_slot;
                        eg_len[11*k-1 -: 11] <= nopdu ? 11'd0 : entry_len;
                        eg_nru_sn[24*k-1 -: 24] <= retire_tag[36:13];
                        eg_retx[k] <= retire_tag[37];
                        eg_poll[k] <= retire_tag[38];
                        eg_ticket[6*k-1 -: 6] <= retire_tag[44:39];
                    end
                if (new_data) begin
                    res_fifo[res_put[2:0]] <= {bearer, entry_len, retire_tag[61:46]};
                    res_put <= res_put + 4'd1;
                end
                if (retire_kind == K_TRIM && retire_tag[18] && !retire_dropped_q) begin
                    cr_pulse <= 1'b1;
                    cr_bearer <= bearer;
                    cr_entries <= job_discard ? {11'd0, {1'b0, discarded_sent} + {1'b0, discarded_unsent}} : retire_tag[34:19];
                    cr_bytes <= trim_bytes;
                    cr_discard <= {job_discard, discarded_sent, discarded_unsent, stopped, stop_deadline};
                end
            end
        end
    end

`ifndef SYNTHESIS
    // CHECKS
    // From the first reset on, because the registers start with random
    // values in simulation
    reg         reset_seen;
    initial reset_seen = 1'b0;
    always @(posedge clk)
        if (rst)
            reset_seen <= 1'b1;

    always @(posedge clk)
        if (!rst && reset_seen)
            for (k = 1; k <= 3; k = k + 1)
                if (bp_valid[k] && ((eg_valid[k] && !eg_ready[k]) || (finished && ring_result && du == k[1:0])))
                    $error("bearer_meta: bypass result meets another result of DU %0d", k);

    always @(posedge clk)
        if (!rst && reset_seen && space_left != 5'd16 - (put - retire))
            $error("bearer_meta: free places counted as %0d, pointers give %0d", space_left, 5'd16 - (put - retire));
`endif

endmodule

`default_nettype wire
