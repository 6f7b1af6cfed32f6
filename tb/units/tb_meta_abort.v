// Trim reads that meet an SDRAM abort leave no release, unreserve or credit behind it.
`timescale 1ns / 1ps
`default_nettype none

module tb_meta_abort;

    localparam integer PERIOD = 12;
    localparam integer LATENCY = 6;         // read accept to first word
    localparam integer LEAD = 8;            // abort offsets before the first word
    localparam integer TAIL = 4;            // and after the last
    localparam integer DOWN = 40;           // port and engine shut after the abort
    localparam integer SETTLE = 150;
    localparam integer WAIT_LIMIT = 600;

    localparam integer ENTRIES = 8;         // one read of 16 words
    localparam [10:0] OLD_BEARER = 11'd5;
    localparam [10:0] NEW_BEARER = 11'd9;
    localparam [19:0] OLD_ENTRY = 20'd0;
    localparam [19:0] NEW_ENTRY = 20'd16;
    localparam [14:0] OLD_SLOT = 15'd100;
    localparam [14:0] NEW_SLOT = 15'd200;
    localparam [11:0] NOW = 12'd1000;
    localparam [10:0] LIMIT = 11'd100;

    // job kinds: trim, discard of expired entries, discard that stops at entry 4
    localparam integer TRIM = 0, EXPIRED = 1, MIXED = 2;

    reg clk = 1'b0;
    reg rst = 1'b1;
    reg abort = 1'b0;

    always #(PERIOD / 2) clk = !clk;

    integer cycle = 0;
    always @(posedge clk)
        cycle <= cycle + 1;

    // UNITS
    reg         job_valid = 1'b0;
    reg  [10:0] job_bearer = 11'd0;
    reg  [19:0] job_entry = 20'd0;
    reg         job_discard = 1'b0;
    reg  [3:0]  job_sent = 4'd0;
    wire        job_room;

    wire        walk_push;
    wire [23:0] walk_addr;
    wire [5:0]  walk_words;
    wire [80:0] walk_tag;
    wire [4:0]  mq_space;

    reg         port_shut = 1'b0;
    wire        meta_req_valid, meta_req_write, meta_wr_valid;
    wire [23:0] meta_req_addr;
    wire [6:0]  meta_req_words;
    wire [31:0] meta_wr_data;
    wire        meta_rd_valid, meta_rd_ready, meta_rd_last;
    wire [31:0] meta_rd_data;

    wire        rel_valid, unreserve_valid;
    wire [1:0]  rel_du, unreserve_du;
    wire [14:0] rel_slot;
    wire        trim_done;
    wire [10:0] trim_bearer;
    wire [15:0] trim_entries;
    wire [25:0] trim_bytes;
    wire [21:0] trim_discard;

    wire        cr_valid, cr_deferred;
    reg         cr_ready = 1'b0;
    wire [10:0] cr_bearer;
    wire [15:0] cr_entries;
    wire [25:0] cr_bytes;
    wire [21:0] cr_discard;
    wire [3:1]  rel_room, rel_reserve;
    wire [6:0]  rel_reserve_count;

    reg  [3:1]  ticket_take = 3'd0;
    reg  [3:1]  ticket_retire = 3'd0;
    wire        free_valid, free_ready;
    wire [14:0] free_slot;
    reg         map_clear = 1'b0;
    wire        map_clearing;

    /* verilator lint_off PINCONNECTEMPTY */
    bearer_meta meta (
        .clk (clk), .rst (rst), .abort (abort), .tick (NOW),
        .push_valid (walk_push), .push_kind (3'd2), .push_addr (walk_addr), .push_words (walk_words),
        .push_tag (walk_tag), .space (mq_space),
        .meta_req_valid (meta_req_valid), .meta_req_ready (!port_shut), .meta_req_write (meta_req_write),
        .meta_req_addr (meta_req_addr), .meta_req_words (meta_req_words),
        .meta_wr_valid (meta_wr_valid), .meta_wr_ready (1'b1), .meta_wr_data (meta_wr_data),
        .meta_rd_valid (meta_rd_valid), .meta_rd_ready (meta_rd_ready), .meta_rd_data (meta_rd_data),
        .meta_rd_last (meta_rd_last),
        .bp_valid (3'd0), .bp_result (87'd0), .eg_valid (), .eg_ready (3'b111), .eg_ok (), .eg_bypass (),
        .eg_bearer (), .eg_slot (), .eg_len (), .eg_nru_sn (), .eg_retx (), .eg_poll (), .eg_flush (),
        .eg_flush_sn (), .eg_nopdu (), .eg_ticket (),
        .res_valid (), .res_ready (1'b1), .res_bearer (), .res_len (), .res_count (),
        .rel_valid (rel_valid), .rel_du (rel_du), .rel_slot (rel_slot),
        .unreserve_valid (unreserve_valid), .unreserve_du (unreserve_du),
        .cr_valid (trim_done), .cr_bearer (trim_bearer), .cr_entries (trim_entries), .cr_bytes (trim_bytes),
        .cr_discard (trim_discard), .hist_valid (), .hist_index (), .hist_data ()
    );

    bearer_trim walker (
        .clk (clk), .rst (rst), .abort (abort),
        .job_valid (job_valid), .job_bearer (job_bearer), .job_du (2'd1), .job_entry (job_entry),
        .job_count (ENTRIES[15:0]), .job_log_size (4'd5), .job_discard (job_discard), .job_sent (job_sent),
        .job_limit (LIMIT), .job_room (job_room),
        .push_valid (walk_push), .push_blocked (1'b0), .meta_space (mq_space),
        .push_addr (walk_addr), .push_words (walk_words), .push_tag (walk_tag),
        .rel_room (rel_room), .reserve (rel_reserve), .reserve_count (rel_reserve_count),
        .cr_in_valid (trim_done), .cr_in_bearer (trim_bearer), .cr_in_entries (trim_entries),
        .cr_in_bytes (trim_bytes), .cr_in_discard (trim_discard),
        .cr_valid (cr_valid), .cr_ready (cr_ready), .cr_bearer (cr_bearer), .cr_entries (cr_entries),
        .cr_bytes (cr_bytes), .cr_discard (cr_discard), .cr_deferred (cr_deferred)
    );

    bearer_tickets tickets (
        .clk (clk), .rst (rst), .abort (abort),
        .take (ticket_take), .take_id (), .take_room (), .tk_valid (ticket_retire), .tk_id (18'd0),
        .rel_valid (rel_valid), .rel_du (rel_du), .rel_slot (rel_slot),
        .reserve (rel_reserve), .reserve_count (rel_reserve_count),
        .unreserve_valid (unreserve_valid), .unreserve_du (unreserve_du),
        .rel_room (rel_room), .free_valid (free_valid), .free_ready (free_ready), .free_slot (free_slot),
        .freed ()
    );

    bearer_freemap free_map (
        .clk (clk), .rst (rst), .clear (map_clear), .clearing (map_clearing),
        .slot_valid (), .slot (), .slot_take (1'b0),
        .free_valid (free_valid), .free_ready (free_ready), .free_slot (free_slot)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // RING ENTRIES
    // Word 0 holds slot, length and the high stamp bits, word 1 the low
    // stamp bits.
    reg  [31:0] ring [0:63];

    function [10:0] entry_len(input integer index);
        entry_len = 11'd64 + 11'd8 * index[10:0];
    endfunction

    function entry_expired(input integer kind, input integer index);
        entry_expired = kind != MIXED || index < 4;
    endfunction

    function [11:0] entry_stamp(input integer kind, input integer index);
        entry_stamp = entry_expired(kind, index) ? 12'd700 + index[11:0] : 12'd980 + index[11:0];
    endfunction

    task load_ring(input integer kind);
        integer i;
        reg [11:0] stamp;
        begin
            for (i = 0; i < 64; i = i + 1)
                ring[i] = 32'd0;
            for (i = 0; i < ENTRIES; i = i + 1) begin
                stamp = entry_stamp(kind, i);
                ring[2 * (OLD_ENTRY + i)] = {OLD_SLOT + i[14:0], entry_len(i), stamp[11:6]};
                ring[2 * (OLD_ENTRY + i) + 1] = {26'd0, stamp[5:0]};
                ring[2 * (NEW_ENTRY + i)] = {NEW_SLOT + i[14:0], entry_len(i), stamp[11:6]};
                ring[2 * (NEW_ENTRY + i) + 1] = {26'd0, stamp[5:0]};
            end
        end
    endtask

    // META PORT
    // Reads are answered in order, one word a cycle from LATENCY cycles
    // after the accept. A read accepted before the abort is answered in full.
    reg  [23:0] read_addr [0:7];
    reg  [6:0]  read_words [0:7];
    integer     read_due [0:7];
    reg  [3:0]  read_put;
    reg  [3:0]  read_take;
    reg  [6:0]  read_word;

    wire [23:0] head_addr = read_addr[read_take[2:0]];
    wire [20:0] head_word = {head_addr[18:9], head_addr[23:22], head_addr[8:0]} + {14'd0, read_word};

    assign meta_rd_valid = read_put != read_take && cycle >= read_due[read_take[2:0]];
    assign meta_rd_data = ring[head_word[5:0]];
    assign meta_rd_last = read_word == read_words[read_take[2:0]] - 7'd1;

    always @(posedge clk)
        if (rst) begin
            read_put <= 4'd0;
            read_take <= 4'd0;
            read_word <= 7'd0;
        end else begin
            if (meta_req_valid && !port_shut && !meta_req_write) begin
                read_addr[read_put[2:0]] <= meta_req_addr;
                read_words[read_put[2:0]] <= meta_req_words;
                read_due[read_put[2:0]] <= cycle + LATENCY;
                read_put <= read_put + 4'd1;
            end
            if (meta_rd_valid && meta_rd_ready) begin
                read_word <= meta_rd_last ? 7'd0 : read_word + 7'd1;
                if (meta_rd_last)
                    read_take <= read_take + 4'd1;
            end
        end

    // ENGINE
    // Completions are taken one per two cycles while the engine is open.
    reg engine_open = 1'b1;

    always @(posedge clk)
        cr_ready <= !rst && cr_valid && !cr_ready && engine_open;

    // MONITORS
    integer abort_cycle, push_cycle, first_word, last_word, abort_word;
    integer late_releases, late_unreserves, late_credits, late_completions, late_frees;
    integer first_late_slot, first_late_cycle;
    integer new_pushed, new_reserves, completions, frees_wrong;
    integer freed [0:ENTRIES-1];
    reg     [15:0] got_entries;
    reg     [25:0] got_bytes;
    reg     [21:0] got_discard;
    reg            got_deferred;
    reg     [10:0] watch_bearer;
    reg     [14:0] watch_slot;

    task clear_monitors;
        begin
            abort_cycle = 1 << 30;
            push_cycle = -1;
            first_word = -1;
            last_word = -1;
            abort_word = -1;
            late_releases = 0;
            late_unreserves = 0;
            late_credits = 0;
            late_completions = 0;
            late_frees = 0;
            first_late_slot = -1;
            first_late_cycle = -1;
            new_pushed = 0;
            new_reserves = 0;
            completions = 0;
            frees_wrong = 0;
            clear_freed;
        end
    endtask

    task clear_freed;
        integer i;
        begin
            for (i = 0; i < ENTRIES; i = i + 1)
                freed[i] = 0;
        end
    endtask

    always @(posedge clk)
        if (!rst) begin
            if (abort)
                abort_cycle = cycle;
            if (job_valid && push_cycle < 0)
                push_cycle = cycle;

            if (meta_rd_valid && meta_rd_ready) begin
                if (first_word < 0)
                    first_word = cycle;
                if (meta_rd_last && last_word < 0)
                    last_word = cycle;
                if (abort)
                    abort_word = meta.word;
            end

            if (rel_valid && cycle > abort_cycle && rel_slot >= OLD_SLOT && rel_slot < OLD_SLOT + ENTRIES) begin
                late_releases = late_releases + 1;
                if (first_late_slot < 0) begin
                    first_late_slot = rel_slot;
                    first_late_cycle = cycle - abort_cycle;
                end
            end
            if (unreserve_valid && cycle > abort_cycle && !new_pushed)
                late_unreserves = late_unreserves + 1;
            if (trim_done && cycle > abort_cycle && trim_bearer == OLD_BEARER)
                late_credits = late_credits + 1;

            if (cr_valid && cr_ready) begin
                if (cycle > abort_cycle && cr_bearer == OLD_BEARER)
                    late_completions = late_completions + 1;
                if (cr_bearer == watch_bearer) begin
                    completions = completions + 1;
                    got_entries = cr_entries;
                    got_bytes = cr_bytes;
                    got_discard = cr_discard;
                    got_deferred = cr_deferred;
                end
            end

            if (rel_reserve[1] && new_pushed && rel_reserve_count == ENTRIES[6:0])
                new_reserves = new_reserves + 1;

            if (free_valid && free_ready) begin
                if (cycle > abort_cycle && free_slot >= OLD_SLOT && free_slot < OLD_SLOT + ENTRIES)
                    late_frees = late_frees + 1;
                if (free_slot >= watch_slot && free_slot < watch_slot + ENTRIES)
                    freed[free_slot - watch_slot] = freed[free_slot - watch_slot] + 1;
                else
                    frees_wrong = frees_wrong + 1;
            end
        end

    // RESULTS
    integer trials = 0;
    integer failures = 0;
    reg     trial_failed;
    reg     [8*600-1:0] notes;
    reg     [8*120-1:0] piece;

    task note(input [8*120-1:0] what);
        begin
            if (trial_failed)
                $sformat(notes, "%0s, %0s", notes, what);
            else
                notes = what;
            trial_failed = 1'b1;
        end
    endtask

    function [8*16-1:0] kind_name(input integer kind);
        kind_name = kind == TRIM ? "trim" : kind == EXPIRED ? "discard expired" : "discard stopped";
    endfunction

    // STEPS
    task start(input integer kind);
        begin
            @(posedge clk);
            rst <= 1'b1;
            abort <= 1'b0;
            port_shut <= 1'b0;
            engine_open <= 1'b1;
            job_valid <= 1'b0;
            map_clear <= 1'b0;
            ticket_take <= 3'd0;
            ticket_retire <= 3'd0;
            repeat (4) @(posedge clk);
            load_ring(kind);
            clear_monitors;
            watch_bearer = OLD_BEARER;
            watch_slot = OLD_SLOT;
            rst <= 1'b0;
            @(posedge clk);
            while (map_clearing)
                @(posedge clk);
            repeat (4) @(posedge clk);
        end
    endtask

    task push_job(input integer kind, input [10:0] bearer, input [19:0] entry);
        begin
            if (!job_room)
                note("no room for a job");
            job_valid <= 1'b1;
            job_bearer <= bearer;
            job_entry <= entry;
            job_discard <= kind != TRIM;
            job_sent <= kind == EXPIRED ? 4'd4 : kind == MIXED ? 4'd2 : 4'd0;
            @(posedge clk);
            job_valid <= 1'b0;
        end
    endtask

    task wait_completion;
        integer waited;
        begin
            waited = 0;
            while (completions == 0 && waited < WAIT_LIMIT) begin
                @(posedge clk);
                waited = waited + 1;
            end
        end
    endtask

    // Every expected slot back in the map once, the completion as the
    // entries give it, and nothing left held.
    task check_job(input integer kind, input [8*16-1:0] which);
        integer i, releases;
        reg [15:0] entries;
        reg [25:0] bytes;
        reg [9:0]  counts;
        reg [11:0] stamp;
        begin
            entries = kind == MIXED ? 16'd4 : 16'd8;
            bytes = 26'd0;
            for (i = 0; i < ENTRIES; i = i + 1)
                if (kind == TRIM || (entry_expired(kind, i) && i < (kind == EXPIRED ? 4 : 2)))
                    bytes = bytes + {15'd0, entry_len(i)};
            counts = kind == TRIM ? 10'd0 : kind == EXPIRED ? {1'b1, 4'd4, 4'd4, 1'b0} : {1'b1, 4'd2, 4'd2, 1'b1};
            stamp = entry_stamp(kind, 4);

            if (completions == 0) begin
                $sformat(piece, "%0s gave no completion", which);
                note(piece);
            end else if (got_deferred) begin
                $sformat(piece, "%0s handed back", which);
                note(piece);
            end else if (completions != 1 || got_entries != entries || got_bytes != bytes ||
                     got_discard[21:12] != counts ||
                     (kind == MIXED && got_discard[11:0] != stamp + LIMIT + 12'd1)) begin
                $sformat(piece, "%0s completed with %0d entries, %0d bytes, discard %h, %0d times",
                         which, got_entries, got_bytes, got_discard, completions);
                note(piece);
            end

            releases = 0;
            for (i = 0; i < ENTRIES; i = i + 1)
                if (freed[i] != (entry_expired(kind, i) ? 1 : 0))
                    releases = releases + 1;
            if (releases != 0 || frees_wrong != 0) begin
                $sformat(piece, "%0s freed %0d slots wrongly and %0d others", which, releases, frees_wrong);
                note(piece);
            end
        end
    endtask

    task check_idle(input [8*24-1:0] when);
        begin
            if (tickets.du[1].held != 8'd0 || tickets.du[2].held != 8'd0 || tickets.du[3].held != 8'd0) begin
                $sformat(piece, "held %0d, %0d, %0d %0s", tickets.du[1].held, tickets.du[2].held,
                         tickets.du[3].held, when);
                note(piece);
            end
            if (tickets.du[1].put != tickets.du[1].get || tickets.du[1].head_valid || free_valid) begin
                $sformat(piece, "release queued %0s", when);
                note(piece);
            end
            if (walker.started != 4'd0 || walker.walking || walker.job_put != walker.job_take || cr_valid) begin
                $sformat(piece, "started %0d, completion waiting %0d %0s",
                         walker.started, cr_valid, when);
                note(piece);
            end
        end
    endtask

    task finish_trial(input integer kind, input integer offset, input with_abort);
        begin
            trials = trials + 1;
            if (trial_failed) begin
                failures = failures + 1;
                if (with_abort)
                    $display("meta_abort: FAIL %0s, abort %0d cycles from the first word: %0s",
                             kind_name(kind), offset, notes);
                else
                    $display("meta_abort: FAIL %0s without an abort: %0s", kind_name(kind), notes);
            end
        end
    endtask

    // TRIALS
    // The job's first and last word are found once without an abort, and
    // the abort is then placed at every cycle around them.
    integer first_delay [0:2];
    integer last_delay [0:2];
    reg [15:0] words_hit [0:2];

    task reference(input integer kind);
        integer i, early;
        begin
            trial_failed = 1'b0;
            early = 0;
            start(kind);
            ticket_take <= 3'b001;
            @(posedge clk);
            ticket_take <= 3'd0;
            push_job(kind, OLD_BEARER, OLD_ENTRY);
            wait_completion;
            repeat (SETTLE) @(posedge clk);
            for (i = 0; i < ENTRIES; i = i + 1)
                early = early + freed[i];
            if (early != 0)
                note("slot freed before the ticket ahead of it retired");
            ticket_retire <= 3'b001;
            @(posedge clk);
            ticket_retire <= 3'd0;
            repeat (SETTLE) @(posedge clk);
            check_job(kind, "the job");
            check_idle("after the job");
            first_delay[kind] = first_word - push_cycle;
            last_delay[kind] = last_word - push_cycle;
            if (last_word - first_word != 2 * ENTRIES - 1) begin
                $sformat(piece, "words of the read took %0d cycles", last_word - first_word + 1);
                note(piece);
            end
            if (first_delay[kind] <= LEAD + 1)
                note("first word too soon to sweep the abort ahead of it");
            finish_trial(kind, 0, 1'b0);
        end
    endtask

    task trial(input integer kind, input integer offset);
        integer target, frees_before;
        begin
            trial_failed = 1'b0;
            start(kind);
            ticket_take <= 3'b001;
            @(posedge clk);
            ticket_take <= 3'd0;
            push_job(kind, OLD_BEARER, OLD_ENTRY);

            // abort, SDRAM down, free map cleared
            target = push_cycle + first_delay[kind] + offset;
            while (cycle != target - 1)
                @(posedge clk);
            abort <= 1'b1;
            port_shut <= 1'b1;
            engine_open <= 1'b0;
            @(posedge clk);
            abort <= 1'b0;
            repeat (DOWN) @(posedge clk);
            port_shut <= 1'b0;
            map_clear <= 1'b1;
            @(posedge clk);
            map_clear <= 1'b0;
            @(posedge clk);
            while (map_clearing)
                @(posedge clk);
            engine_open <= 1'b1;
            repeat (SETTLE) @(posedge clk);

            if (abort_cycle != target) begin
                $sformat(piece, "abort placed at %0d, not %0d", abort_cycle, target);
                note(piece);
            end
            if (abort_word >= 0)
                words_hit[kind][abort_word] = 1'b1;
            if (late_releases != 0) begin
                $sformat(piece, "slot %0d released at abort + %0d", first_late_slot, first_late_cycle);
                note(piece);
            end
            if (late_unreserves != 0)
                note("unreserve after the abort");
            if (late_credits != 0)
                note("credit after the abort");
            if (late_completions != 0)
                note("old completion taken after the abort");
            if (late_frees != 0)
                note("old slot freed after the abort");
            check_idle("after the abort");
            frees_before = late_frees;

            // a new job of the same DU
            completions = 0;
            frees_wrong = 0;
            watch_bearer = NEW_BEARER;
            watch_slot = NEW_SLOT;
            clear_freed;
            new_pushed = 1;
            push_job(kind, NEW_BEARER, NEW_ENTRY);
            wait_completion;
            repeat (SETTLE) @(posedge clk);
            if (new_reserves != 1)
                note("new job not started");
            check_job(kind, "new job");
            check_idle("after the new job");
            if (late_frees != frees_before)
                note("old slot freed after the new job");
            finish_trial(kind, offset, 1'b1);
        end
    endtask

    // SWEEPS
    integer kind, offset;

    initial begin
        for (kind = TRIM; kind <= MIXED; kind = kind + 1) begin
            reference(kind);
            words_hit[kind] = 16'd0;
            for (offset = -LEAD; offset <= last_delay[kind] - first_delay[kind] + TAIL; offset = offset + 1)
                trial(kind, offset);
            if (words_hit[kind] != 16'hffff) begin
                failures = failures + 1;
                $display("meta_abort: FAIL %0s, the abort met only words %b of the read", kind_name(kind), words_hit[kind]);
            end
        end

        if (failures == 0)
            $display("meta_abort: PASS, %0d trials, no release, unreserve or credit of a read queued before the abort, and the next job walks",
                     trials);
        else
            $fatal(1, "meta_abort: FAIL, %0d of %0d trials", failures, trials);
        $finish;
    end

    initial begin
        #(PERIOD * 2000000);
        $fatal(1, "meta_abort: FAIL, time limit");
    end

endmodule

`default_nettype wire
