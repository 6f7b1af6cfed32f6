// Chooses the next dequeue of one DU, lost COUNT ranges first and then eligible bearers in turn.
`default_nettype none

module scheduler #(
    parameter DU = 1,
    parameter EG_SLOTS = 8
) (
    input  wire         clk_pkt,
    input  wire         rst_pkt,

    input  wire         el_valid,
    input  wire [1:0]   el_du,
    input  wire [10:0]  el_bearer,
    input  wire         el_set,
    input  wire         el_clear,       // every bearer follows with a new state

    input  wire         lr_valid,
    output wire         lr_ready,
    input  wire [10:0]  lr_bearer,
    input  wire [31:0]  lr_first,
    input  wire [31:0]  lr_last,
    input  wire [1:0]   lr_generation,

    output reg          dq_valid,
    input  wire         dq_ready,
    output reg  [10:0]  dq_bearer,
    output reg          dq_retx,
    output reg  [31:0]  dq_count,
    output reg  [1:0]   dq_generation,

    input  wire         eg_free,
    input  wire         bp_take,        // a reserve sent a PDU of this DU at once
    output wire         idle,
    input  wire         du_frozen,
    input  wire         sdram_down
);

    // ELIGIBILITY MAP
    // Word w of the map holds bearers 32w to 32w + 31, and summary bit w is
    // set while that word is not zero.
    (* ram_style = "block" *) reg [31:0] map [0:63];
    reg  [31:0] map_q;
    reg  [63:0] summary;

    // At the start of an SDRAM abort every word is marked stale at once
    // instead of being swept, and the first update of a word starts from
    // zero. The abort steps that follow run while SDRAM is down, and a sweep
    // would wipe the DL Flush frames they leave due. The picker still waits
    // a pass of 64 cycles after SDRAM is back, as it did behind the sweep.
    reg  [63:0] live;
    reg         sweep;
    reg  [5:0]  sweep_word;

    wire        el_hit = el_valid && el_du == DU;

    reg         update;
    reg  [5:0]  update_word;
    reg  [4:0]  update_bit;
    reg         update_set;

    reg         wrote;
    reg  [5:0]  wrote_word;
    reg  [31:0] wrote_bits;

    reg  [5:0]  pick_word;
    wire [5:0]  read_word = el_hit ? el_bearer[10:5] : pick_word;

    // The read of a word written in the cycle before misses that write, so
    // both readers take the written value instead.
    wire [31:0] update_old = !live[update_word] ? 32'd0 :
                             wrote && wrote_word == update_word ? wrote_bits : map_q;
    wire [31:0] update_mask = 32'd1 << update_bit;
    wire [31:0] update_new = update_set ? update_old | update_mask : update_old & ~update_mask;

    always @(posedge clk_pkt) begin
        map_q <= map[read_word];
        if (update)
            map[update_word] <= update_new;
    end

    always @(posedge clk_pkt) begin
        update_word <= el_bearer[10:5];
        update_bit <= el_bearer[4:0];
        update_set <= el_set;
        wrote_word <= update_word;
        wrote_bits <= update_new;
        if (rst_pkt) begin
            update <= 1'b0;
            wrote <= 1'b0;
            sweep <= 1'b1;
            sweep_word <= 6'd0;
            summary <= 64'd0;
            live <= 64'd0;
        end else begin
            update <= el_hit;
            wrote <= update && !el_clear;
            if (sdram_down)
                sweep <= 1'b1;
            if (sweep && !update) begin
                sweep_word <= sweep_word + 6'd1;
                if (sweep_word == 6'd63 && !sdram_down)
                    sweep <= 1'b0;
            end
            if (el_clear) begin
                summary <= 64'd0;
                live <= 64'd0;
            end else begin
                if (update)
                    live[update_word] <= 1'b1;
                if (wrote)
                    summary[wrote_word] <= |wrote_bits;
            end
        end
    end

    // LOST RANGES
    (* ram_style = "block" *) reg [76:0] ranges [0:255];
    reg  [76:0] range_q;
    reg  [8:0]  range_put;
    reg  [8:0]  range_take;
    reg         head_valid;
    reg         head_loading;
    reg  [10:0] head_bearer;
    reg  [1:0]  head_generation;
    reg  [31:0] head_count;
    reg  [31:0] head_last;
    wire        take;

    wire        ranges_full = range_put == {!range_take[8], range_take[7:0]};
    wire        ranges_empty = range_put == range_take;
    wire        range_push = lr_valid && !ranges_full && !sdram_down;

    // While SDRAM is down every range is accepted and dropped.
    assign lr_ready = !ranges_full || sdram_down;

    always @(posedge clk_pkt) begin
        if (range_push)
            ranges[range_put[7:0]] <= {lr_generation, lr_bearer, lr_first, lr_last};
        range_q <= ranges[range_take[7:0]];
    end

    always @(posedge clk_pkt) begin
        if (rst_pkt) begin
            range_put <= 9'd0;
            range_take <= 9'd0;
            head_valid <= 1'b0;
            head_loading <= 1'b0;
        end else if (sdram_down) begin
            range_take <= range_put;
            head_valid <= 1'b0;
            head_loading <= 1'b0;
        end else begin
            if (range_push)
                range_put <= range_put + 9'd1;
            head_loading <= 1'b0;
            if (!head_valid && !head_loading && !ranges_empty) begin
                range_take <= range_take + 9'd1;
                head_loading <= 1'b1;
            end
            if (head_loading) begin
                head_valid <= 1'b1;
                {head_generation, head_bearer, head_count, head_last} <= range_q;
            end
            if (take && head_valid) begin
                head_count <= head_count + 32'd1;
                if (head_count == head_last)
                    head_valid <= 1'b0;
            end
        end
    end

    // ROUND ROBIN
    // One search looks for the first busy word at or after the last bearer's
    // word. If that is the last word itself and nothing above the last bit is
    // set, a second search starts from the word after it.
    localparam [2:0] P_IDLE = 3'd0, P_MASK = 3'd1, P_FOLD = 3'd2, P_GROUP = 3'd3,
                     P_WORD = 3'd4, P_READ = 3'd5, P_BITS = 3'd6, P_CHOOSE = 3'd7;

    reg  [2:0]  pick_state;
    reg  [10:0] last;               // bearer given new data last
    reg         pick_valid;
    reg  [10:0] pick;
    reg         second;
    reg         wrapped;
    reg  [63:0] candidates;
    reg  [63:0] busy;
    reg  [15:0] group_any;
    reg  [31:0] group_low;
    reg  [31:0] bits;

    wire [5:0]  last_word = last[10:5];
    wire        at_last_word = !second && !wrapped && pick_word == last_word;

    reg  [63:0] after_last;
    reg  [15:0] any_now;
    reg  [31:0] low_now;
    reg  [3:0]  group_first;
    reg  [4:0]  bit_first;
    integer     i;

    always @* begin
        for (i = 0; i < 64; i = i + 1)
            after_last[i] = second ? i > last_word : i >= last_word;
        for (i = 0; i < 16; i = i + 1) begin
            any_now[i] = |candidates[4*i +: 4];
            low_now[2*i +: 2] = candidates[4*i] ? 2'd0 : candidates[4*i+1] ? 2'd1 :
                                candidates[4*i+2] ? 2'd2 : 2'd3;
        end
        group_first = 4'd0;
        for (i = 15; i >= 0; i = i - 1)
            if (group_any[i])
                group_first = i[3:0];
        bit_first = 5'd0;
        for (i = 31; i >= 0; i = i - 1)
            if (bits[i])
                bit_first = i[4:0];
    end

    wire [31:0] pick_fresh = wrote && wrote_word == pick_word ? wrote_bits : map_q;
    wire [31:0] above_last = {(~32'd0) << last[4:0]} << 1;

    always @(posedge clk_pkt) begin
        if (rst_pkt || sweep) begin
            pick_state <= P_IDLE;
            pick_valid <= 1'b0;
            if (rst_pkt)
                last <= 11'h7ff;
        end else begin
            case (pick_state)
                P_IDLE: begin
                    second <= 1'b0;
                    if (!pick_valid && summary != 64'd0)
                        pick_state <= P_MASK;
                end
                P_MASK: begin
                    candidates <= summary & after_last;
                    busy <= summary;
                    pick_state <= P_FOLD;
                end
                P_FOLD: begin
                    wrapped <= candidates == 64'd0;
                    if (candidates == 64'd0)
                        candidates <= busy;
                    pick_state <= busy == 64'd0 ? P_IDLE : P_GROUP;
                end
                P_GROUP: begin
                    group_any <= any_now;
                    group_low <= low_now;
                    pick_state <= P_WORD;
                end
                P_WORD: begin
                    pick_word <= {group_first, group_low[2*group_first +: 2]};
                    pick_state <= P_READ;
                end
                P_READ: begin
                    if (!el_hit)
                        pick_state <= P_BITS;
                end
                P_BITS: begin
                    bits <= pick_fresh & (at_last_word ? above_last : ~32'd0);
                    pick_state <= P_CHOOSE;
                end
                default: begin
                    if (bits != 32'd0) begin
                        pick <= {pick_word, bit_first};
                        pick_valid <= 1'b1;
                        pick_state <= P_IDLE;
                    end else if (at_last_word) begin
                        second <= 1'b1;
                        pick_state <= P_MASK;
                    end else begin
                        pick_state <= P_IDLE;
                    end
                end
            endcase

            if (take && !head_valid) begin
                pick_valid <= 1'b0;
                last <= pick;
            end else if (pick_valid && el_hit && !el_set && el_bearer == pick) begin
                pick_valid <= 1'b0;
            end
        end
    end

    // DEQUEUE
    // Every dequeue holds one of the egress's EG_SLOTS places until the
    // egress frees it, so the egress can always take the result.
    reg  [4:0]  outstanding;
    wire        resend_waiting = head_valid || head_loading || !ranges_empty;

    // Idle for the bypass: nothing open, and no resend waits, because new
    // data of a DU never goes ahead of its lost ranges.
    assign idle = outstanding == 5'd0 && !resend_waiting;

    assign take = (!dq_valid || dq_ready) && outstanding < EG_SLOTS && !du_frozen &&
                  !sdram_down && (head_valid || (pick_valid && !resend_waiting));

    always @(posedge clk_pkt) begin
        if (rst_pkt) begin
            dq_valid <= 1'b0;
            dq_retx <= 1'b0;
            outstanding <= 5'd0;
        end else begin
            if (dq_ready)
                dq_valid <= 1'b0;
            if (take) begin
                dq_valid <= 1'b1;
                dq_bearer <= head_valid ? head_bearer : pick;
                dq_retx <= head_valid;
                dq_count <= head_valid ? head_count : 32'd0;
                dq_generation <= head_valid ? head_generation : 2'd0;
            end
            outstanding <= outstanding + take + bp_take - (eg_free && outstanding != 5'd0);
        end
    end

endmodule

`default_nettype wire
