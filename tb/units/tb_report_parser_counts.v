// Every report that report_parser refuses is counted once in ev_report_bad and once in its group.
`timescale 1ns / 1ps
`default_nettype none

module tb_report_parser_counts;

    localparam [47:0] OWN_MAC = 48'h02_00_5e_10_00_01;
    localparam [47:0] PEER_MAC = 48'h02_00_5e_20_00_01;
    localparam [31:0] OWN_IP = 32'h0a_00_01_01;
    localparam [31:0] PEER_IP = 32'h0a_00_01_65;
    localparam [31:0] TEID_BASE = 32'h0012_3800;
    localparam [10:0] BEARER = 11'd5;

    localparam integer PERIOD = 12;
    localparam integer LAST_OFFSET = 60;    // answers 0 to 60 cycles after report B
    localparam integer FIRST_LONG_OFFSET = 56;
    localparam integer LAST_LONG_OFFSET = 72;
    localparam integer FIRST_GAP = 36;      // report C behind a long walk
    localparam integer LAST_GAP = 52;
    localparam integer SETTLE = 100;        // cycles after the last stimulus

    // PARSER
    reg clk_pkt = 1'b0;
    reg rst_pkt = 1'b1;

    always #(PERIOD / 2) clk_pkt = !clk_pkt;

    reg         in_valid = 1'b0;
    wire        in_ready;
    reg  [31:0] in_data = 32'd0;
    reg         in_last = 1'b0;
    reg  [1:0]  in_empty = 2'd0;
    reg  [11:0] in_length = 12'd0;
    reg         rp_ready = 1'b0;
    reg         rp_foreign = 1'b0;

    wire        rp_valid, rp_has_hd, rp_has_ht;
    wire [10:0] rp_bearer;
    wire [17:0] rp_hd, rp_ht;
    wire [31:0] rp_dbs;
    wire [7:0]  rp_nranges;
    wire        rr_valid;
    wire [23:0] rr_start, rr_end;
    wire        punt_valid, punt_last, punt_keep;
    wire [31:0] punt_data;
    wire [1:0]  punt_empty;
    wire        ev_report_bad, ev_bad_ip, ev_bad_udp, ev_bad_gtpu, ev_bad_nru, ev_punt;

    report_parser #(.DU(1)) dut (
        .clk_pkt              (clk_pkt),
        .rst_pkt              (rst_pkt),
        .in_valid             (in_valid),
        .in_ready             (in_ready),
        .in_data              (in_data),
        .in_last              (in_last),
        .in_empty             (in_empty),
        .in_length            (in_length),
        .cfg_du_src_mac       ({96'd0, OWN_MAC}),
        .cfg_du_src_ip        ({64'd0, OWN_IP}),
        .cfg_report_teid_base (TEID_BASE),
        .rp_valid             (rp_valid),
        .rp_ready             (rp_ready),
        .rp_foreign           (rp_foreign),
        .rp_bearer            (rp_bearer),
        .rp_has_hd            (rp_has_hd),
        .rp_hd                (rp_hd),
        .rp_has_ht            (rp_has_ht),
        .rp_ht                (rp_ht),
        .rp_dbs               (rp_dbs),
        .rp_nranges           (rp_nranges),
        .rr_valid             (rr_valid),
        .rr_ready             (1'b1),
        .rr_start             (rr_start),
        .rr_end               (rr_end),
        .punt_valid           (punt_valid),
        .punt_data            (punt_data),
        .punt_last            (punt_last),
        .punt_empty           (punt_empty),
        .punt_keep            (punt_keep),
        .ev_report_bad        (ev_report_bad),
        .ev_bad_ip            (ev_bad_ip),
        .ev_bad_udp           (ev_bad_udp),
        .ev_bad_gtpu          (ev_bad_gtpu),
        .ev_bad_nru           (ev_bad_nru),
        .ev_punt              (ev_punt)
    );

    // EVENT COUNTS
    // Each ev_* output is a pulse of one cycle per event, as the host port
    // counts it.
    integer total_count, ip_count, udp_count, gtpu_count, nru_count, punt_count;
    integer headers_taken, range_cycles;
    integer nru_edge;

    always @(posedge clk_pkt)
        if (rst_pkt) begin
            total_count = 0;
            ip_count = 0;
            udp_count = 0;
            gtpu_count = 0;
            nru_count = 0;
            punt_count = 0;
            headers_taken = 0;
            range_cycles = 0;
            nru_edge = -1;
        end else begin
            total_count = total_count + ev_report_bad;
            ip_count = ip_count + ev_bad_ip;
            udp_count = udp_count + ev_bad_udp;
            gtpu_count = gtpu_count + ev_bad_gtpu;
            nru_count = nru_count + ev_bad_nru;
            punt_count = punt_count + ev_punt;
            headers_taken = headers_taken + (rp_valid && rp_ready);
            range_cycles = range_cycles + rr_valid;
            if (ev_bad_nru)
                nru_edge = $time / PERIOD;
        end

    // REPORT FRAMES
    reg  [7:0]  frame [0:255];
    integer     frame_bytes;

    // A report with octet 2 at 0 and the given ranges when octet1[0] is set.
    // The fields end 0 to 3 bytes before the container's last byte.
    task build_report(input [7:0] octet1, input integer ranges, input backward, input [31:0] teid);
        integer container_words, last_field, ip_total, udp_length, gtp_length, i, at;
        reg [31:0] sum;
        reg [23:0] start;
        reg [23:0] stop;
        begin
            last_field = octet1[0] ? 7 + 6 * ranges : 6;
            container_words = (last_field + 5) / 4;
            gtp_length = 4 + 4 * container_words;
            udp_length = 16 + gtp_length;
            ip_total = 20 + udp_length;
            frame_bytes = 14 + ip_total;
            for (i = 0; i < 256; i = i + 1)
                frame[i] = 8'd0;

            // Ethernet
            for (i = 0; i < 6; i = i + 1) begin
                frame[i] = OWN_MAC[47 - 8 * i -: 8];
                frame[6 + i] = PEER_MAC[47 - 8 * i -: 8];
            end
            frame[12] = 8'h08;

            // IPv4
            frame[14] = 8'h45;
            frame[16] = ip_total[15:8];
            frame[17] = ip_total[7:0];
            frame[20] = 8'h40;
            frame[22] = 8'd64;
            frame[23] = 8'd17;
            for (i = 0; i < 4; i = i + 1) begin
                frame[26 + i] = PEER_IP[31 - 8 * i -: 8];
                frame[30 + i] = OWN_IP[31 - 8 * i -: 8];
            end
            sum = 32'd0;
            for (i = 14; i < 34; i = i + 2)
                sum = sum + {frame[i], frame[i + 1]};
            sum = sum[15:0] + sum[31:16];
            sum = sum[15:0] + sum[31:16];
            frame[24] = ~sum[15:8];
            frame[25] = ~sum[7:0];

            // UDP without checksum
            frame[34] = 8'h08;
            frame[35] = 8'h68;
            frame[36] = 8'h08;
            frame[37] = 8'h68;
            frame[38] = udp_length[15:8];
            frame[39] = udp_length[7:0];

            // GTP-U with the NR RAN container alone in its chain
            frame[42] = 8'h34;
            frame[43] = 8'hff;
            frame[44] = gtp_length[15:8];
            frame[45] = gtp_length[7:0];
            for (i = 0; i < 4; i = i + 1)
                frame[46 + i] = teid[31 - 8 * i -: 8];
            frame[53] = 8'h84;

            // DL DATA DELIVERY STATUS
            frame[54] = container_words[7:0];
            frame[55] = octet1;
            frame[59] = 8'h10;
            if (octet1[0]) begin
                frame[61] = ranges[7:0];
                for (i = 0; i < ranges; i = i + 1) begin
                    start = 24'd100 + 24'd10 * i[23:0];
                    stop = (backward && i == ranges - 1) ? start - 24'd2 : start + 24'd2;
                    at = 62 + 6 * i;
                    {frame[at], frame[at + 1], frame[at + 2]} = start;
                    {frame[at + 3], frame[at + 4], frame[at + 5]} = stop;
                end
            end
        end
    endtask

    task send_frame;
        integer word, words;
        begin
            words = (frame_bytes + 3) / 4;
            for (word = 0; word < words; word = word + 1) begin
                in_valid <= 1'b1;
                in_data <= {frame[4 * word], frame[4 * word + 1], frame[4 * word + 2], frame[4 * word + 3]};
                in_last <= (word == words - 1);
                in_empty <= (word == words - 1) ? 4 * words - frame_bytes : 0;
                in_length <= frame_bytes[11:0];
                @(posedge clk_pkt);
                while (!in_ready)
                    @(posedge clk_pkt);
            end
            in_valid <= 1'b0;
            in_last <= 1'b0;
        end
    endtask

    // TRIAL
    // Report A is good and waits as a header until bearer_ctx answers it as
    // foreign, offset cycles after the last word of report B, which the walk
    // refuses. A long B walks eight ranges and fails on its last one, which
    // runs backwards. Report C, when arrival_gap is not negative, is sent
    // that many cycles after B and refused on arrival for its TEID.
    integer trials = 0;
    integer failures = 0;
    integer answer_before, answer_after, arrival_before, arrival_after;

    task trial(input integer offset, input long_walk, input integer arrival_gap);
        integer last_word_edge, answer_edge, arrival_edge, expect_total, expect_gtpu;
        reg offered;
        begin
            rst_pkt <= 1'b1;
            rp_ready <= 1'b0;
            rp_foreign <= 1'b0;
            repeat (4) @(posedge clk_pkt);
            rst_pkt <= 1'b0;
            repeat (4) @(posedge clk_pkt);

            build_report(8'h10, 0, 1'b0, TEID_BASE | BEARER);
            send_frame;
            if (long_walk)
                build_report(8'h11, 8, 1'b1, TEID_BASE | BEARER);
            else
                build_report(8'h20, 0, 1'b0, TEID_BASE | BEARER);
            send_frame;
            last_word_edge = $time / PERIOD;
            build_report(8'h10, 0, 1'b0, (TEID_BASE ^ 32'h8000_0000) | BEARER);
            arrival_edge = -1;

            fork
                begin
                    repeat (offset) @(posedge clk_pkt);
                    rp_ready <= 1'b1;
                    rp_foreign <= 1'b1;
                    @(posedge clk_pkt);
                    answer_edge = $time / PERIOD;
                    offered = rp_valid;
                    rp_ready <= 1'b0;
                    rp_foreign <= 1'b0;
                end
                if (arrival_gap >= 0) begin
                    repeat (arrival_gap) @(posedge clk_pkt);
                    send_frame;
                    arrival_edge = $time / PERIOD;
                end
            join
            repeat (SETTLE) @(posedge clk_pkt);

            expect_total = arrival_gap >= 0 ? 3 : 2;
            expect_gtpu = arrival_gap >= 0 ? 2 : 1;
            trials = trials + 1;
            if (!offered || headers_taken != 1 || range_cycles != 0 ||
                total_count != expect_total || gtpu_count != expect_gtpu || nru_count != 1 ||
                ip_count != 0 || udp_count != 0 || punt_count != 0) begin
                failures = failures + 1;
                $display("report_parser_counts: FAIL %0s walk, answer %0d, report C %0d: ev_report_bad %0d (expected %0d), ev_bad_gtpu %0d (%0d), ev_bad_nru %0d (1), ev_bad_ip %0d, ev_bad_udp %0d, ev_punt %0d, header offered %0d and taken %0d, range cycles %0d",
                         long_walk ? "long" : "short", offset, arrival_gap,
                         total_count, expect_total, gtpu_count, expect_gtpu, nru_count,
                         ip_count, udp_count, punt_count, offered, headers_taken, range_cycles);
            end

            // Both sweeps must reach past the refusal on either side. A
            // report refused on arrival is counted a few cycles after its
            // last word, so its side is judged with a margin.
            if (nru_edge >= 0) begin
                answer_before = answer_before + (answer_edge <= nru_edge - 3);
                answer_after = answer_after + (answer_edge >= nru_edge + 1);
                arrival_before = arrival_before + (arrival_edge >= 0 && arrival_edge <= nru_edge - 12);
                arrival_after = arrival_after + (arrival_edge >= nru_edge);
            end
        end
    endtask

    task check_sides(input [8*32-1:0] name, input arrivals);
        if (answer_before == 0 || answer_after == 0 ||
            (arrivals && (arrival_before == 0 || arrival_after == 0))) begin
            failures = failures + 1;
            $display("report_parser_counts: FAIL the %0s sweep does not reach both sides of the walk's refusal (answers %0d before, %0d after, report C %0d before, %0d after)",
                     name, answer_before, answer_after, arrival_before, arrival_after);
        end
    endtask

    // SWEEPS
    // The long walk's refusal comes about 67 cycles after its report, so
    // report C and the answer are swept in a band around it to keep the run
    // short. check_sides fails the run if the band no longer covers it.
    integer offset, gap;

    initial begin
        answer_before = 0;
        answer_after = 0;
        for (offset = 0; offset <= LAST_OFFSET; offset = offset + 1)
            trial(offset, 1'b0, -1);
        check_sides("short", 1'b0);

        answer_before = 0;
        answer_after = 0;
        arrival_before = 0;
        arrival_after = 0;
        for (gap = FIRST_GAP; gap <= LAST_GAP; gap = gap + 1)
            for (offset = FIRST_LONG_OFFSET; offset <= LAST_LONG_OFFSET; offset = offset + 1)
                trial(offset, 1'b1, gap);
        check_sides("long", 1'b1);

        if (failures == 0)
            $display("report_parser_counts: PASS, %0d trials, every refused report counted once in ev_report_bad and once in its group",
                     trials);
        else
            $fatal(1, "report_parser_counts: FAIL, %0d failures in %0d trials", failures, trials);
        $finish;
    end

    // A parser that stops taking words would hang the run, which takes
    // under 1 ms, so it is ended at 5 ms.
    initial begin
        #5_000_000;
        $fatal(1, "report_parser_counts: FAIL, no result after 5 ms");
    end

endmodule

`default_nettype wire
