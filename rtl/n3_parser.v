// N3 ingress parser from Ethernet to the GTP-U T-PDU, with SDU and descriptor FIFOs.
`default_nettype none

module n3_parser (
    input  wire        clk_pkt,
    input  wire        rst_pkt,

    input  wire [47:0] cfg_n3_mac,
    input  wire [31:0] cfg_n3_ip,

    input  wire        in_valid,
    output wire        in_ready,
    input  wire [31:0] in_data,
    input  wire        in_last,
    input  wire [1:0]  in_empty,
    input  wire [11:0] in_length,

    output wire        desc_valid,
    input  wire        desc_ready,
    output wire [31:0] desc_teid,
    output wire [5:0]  desc_qfi,
    output wire        desc_rqi,
    output wire [10:0] desc_len,

    output wire        sdu_valid,
    input  wire        sdu_ready,
    output wire [31:0] sdu_data,
    output wire        sdu_last,
    output wire [1:0]  sdu_empty,

    output wire        punt_valid,
    output wire [31:0] punt_data,
    output wire        punt_last,
    output wire [1:0]  punt_empty,
    output wire        punt_keep,

    output reg         ev_accept,
    output reg         ev_punt,
    output reg         ev_ip_csum,
    output reg         ev_malformed,
    output reg         ev_fifo_drop,
    output reg         ev_short,
    output reg         ev_length,
    output reg         ev_long
);

    localparam GTPU_PORT    = 16'd2152;
    localparam MAX_SDU      = 11'd1456;
    localparam SDU_DEPTH    = 12'd2048;      // words

    // Frame phases. One frame is in the parser at a time.
    localparam PH_START = 3'd0;
    localparam PH_RX    = 3'd1;
    localparam PH_TAIL  = 3'd2;
    localparam PH_DRAIN = 3'd3;
    localparam PH_END   = 3'd4;

    // Header sections, counted in words from the IPv4 header
    localparam PS_IP    = 3'd0;
    localparam PS_UDP   = 3'd1;
    localparam PS_GTP   = 3'd2;
    localparam PS_EXT   = 3'd3;
    localparam PS_PAY   = 3'd4;
    localparam PS_SKIP  = 3'd5;

    function [31:0] keep_bytes;
        input [31:0] word;
        input [2:0]  count;
        begin
            case (count)
                3'd0:    keep_bytes = 32'd0;
                3'd1:    keep_bytes = {word[31:24], 24'd0};
                3'd2:    keep_bytes = {word[31:16], 16'd0};
                3'd3:    keep_bytes = {word[31:8], 8'd0};
                default: keep_bytes = word;
            endcase
        end
    endfunction

    reg  [2:0]  phase;
    wire        frame_end;

    assign in_ready = (phase == PH_RX) & ~rst_pkt;

    // RAW BEATS AND ETHERNET
    wire        take = in_valid & in_ready;
    wire [2:0]  in_bytes = in_last ? (3'd4 - {1'b0, in_empty}) : 3'd4;

    reg  [2:0]  beat;                       // saturates at 7
    reg  [11:0] frame_length;
    reg         mac_hi_match, mac_match;
    reg         bcast_hi, bcast;
    reg         vlan;
    reg  [15:0] ethertype;
    reg         started;                    // IPv4 header start seen
    reg  [15:0] hold;
    reg  [2:0]  tail_bytes;

    wire        ip_start = ~started &
                           (((beat == 3'd3) && (in_data[31:16] != 16'h8100)) ||
                            ((beat == 3'd4) && vlan));

    wire        eth_punt = (bcast | mac_match) & (ethertype == 16'h0806);
    wire        eth_ip = mac_match & ~bcast & (ethertype == 16'h0800);

    // Aligned words. The IPv4 header starts two bytes into a beat with or
    // without a tag, and every later header is a multiple of four bytes, so a
    // fixed two-byte shift aligns the headers and the T-PDU alike.
    reg         a_valid;
    reg  [31:0] a_data;
    reg         a_last;
    reg         a_short;                    // last word with fewer than four bytes

    always @(posedge clk_pkt) begin
        a_valid <= 1'b0;

        if (take) begin
            beat <= (beat == 3'd7) ? beat : beat + 3'd1;

            case (beat)
                3'd0: begin
                    frame_length <= in_length;
                    mac_hi_match <= (in_data == cfg_n3_mac[47:16]);
                    bcast_hi <= (in_data == 32'hffffffff);
                end
                3'd1: begin
                    mac_match <= mac_hi_match & (in_data[31:16] == cfg_n3_mac[15:0]);
                    bcast <= bcast_hi & (in_data[31:16] == 16'hffff);
                end
                3'd3: begin
                    vlan <= (in_data[31:16] == 16'h8100);
                    ethertype <= in_data[31:16];
                end
                3'd4: begin
                    if (vlan)
                        ethertype <= in_data[31:16];
                end
                default: ;
            endcase

            if (started) begin
                a_valid <= 1'b1;
                a_last <= in_last & (in_bytes <= 3'd2);
                a_short <= in_last & (in_bytes < 3'd2);
                if (in_last && in_bytes <= 3'd2) begin
                    a_data <= keep_bytes({hold, in_data[31:16]}, 3'd2 + in_bytes);
                end else begin
                    a_data <= {hold, in_data[31:16]};
                end
            end else if (in_last && !(ip_start && in_bytes > 3'd2)) begin
                // frame over before any header byte was aligned
                a_valid <= 1'b1;
                a_last <= 1'b1;
                a_short <= 1'b1;
                a_data <= 32'd0;
            end

            if (ip_start)
                started <= 1'b1;
            hold <= in_data[15:0];
            tail_bytes <= in_bytes - 3'd2;
        end

        if (phase == PH_TAIL) begin
            a_valid <= 1'b1;
            a_last <= 1'b1;
            a_short <= 1'b1;
            a_data <= keep_bytes({hold, 16'd0}, tail_bytes);
        end

        if (frame_end || rst_pkt) begin
            beat <= 3'd0;
            started <= 1'b0;
            mac_hi_match <= 1'b0;
            mac_match <= 1'b0;
            bcast_hi <= 1'b0;
            bcast <= 1'b0;
            vlan <= 1'b0;
            ethertype <= 16'd0;
        end

        if (rst_pkt)
            a_valid <= 1'b0;
    end

    // HEADER PARSE
    reg  [2:0]  section;
    reg  [3:0]  word_index;
    reg  [3:0]  ihl;
    reg  [15:0] ip_total;
    reg  [16:0] ip_end;                     // frame bytes the IPv4 datagram reaches
    reg  [15:0] ip_payload;
    reg  [7:0]  protocol;
    reg  [15:0] udp_len_less16;
    reg  [15:0] sdu_rest;                   // GTP-U bytes not yet claimed by headers
    reg  [7:0]  ext_type;
    reg         ext_head;
    reg  [7:0]  ext_left;
    reg  [31:0] teid;
    reg  [5:0]  qfi;
    reg         rqi;
    reg         found;                      // PDU session container seen
    reg         bad;
    reg         ip_ok;                      // IPv4 header good up to its checksum
    reg         length_bad;                 // UDP or GTP-U length disagrees
    reg         punt_host;
    reg         chain_done;

    wire [31:0] d = a_data;
    wire [7:0]  ext_len = d[31:24];
    wire [16:0] rest_after_ext = {1'b0, sdu_rest} - {7'd0, ext_len, 2'b00};
    wire        ext_last_word = ext_head ? (ext_len == 8'd1) : (ext_left == 8'd1);
    wire        container = ext_head & (ext_type == 8'h85);

    wire        chain_end = (section == PS_EXT) & ext_last_word & (d[7:0] == 8'd0);

    // echo request and response, error indication, end marker
    wire        gtp_punt = (d[23:16] == 8'd1) | (d[23:16] == 8'd2) |
                           (d[23:16] == 8'd26) | (d[23:16] == 8'd254);
    wire        in_headers = (section == PS_IP) | (section == PS_UDP) |
                             (section == PS_GTP) | (section == PS_EXT);
    reg         word_bad;

    // A header word cut short by the end of the frame, or a chain that ends
    // with the frame, leaves no T-PDU and is malformed.
    always @(*) begin
        word_bad = (in_headers & a_short) | (chain_end & a_last);
        case (section)
            PS_IP: begin
                if (word_index == 4'd0)
                    word_bad = word_bad | (d[31:28] != 4'd4) | (d[27:24] < 4'd5) |
                               (d[15:0] < {10'd0, d[27:24], 2'b00});
                if (word_index == 4'd1)
                    word_bad = word_bad | d[13] | (d[12:0] != 13'd0);
                if (word_index == 4'd4)
                    word_bad = word_bad | (d != cfg_n3_ip);
            end
            PS_UDP: begin
                if (word_index == 4'd0)
                    word_bad = word_bad | (d[15:0] != GTPU_PORT);
            end
            PS_GTP: begin
                if (word_index == 4'd0)
                    word_bad = word_bad | (d[31:29] != 3'd1) | ~d[28];
                if (word_index == 4'd2)
                    word_bad = word_bad | (d[7:0] == 8'd0);
            end
            PS_EXT: begin
                if (ext_head)
                    word_bad = word_bad | (ext_len == 8'd0) | rest_after_ext[16] |
                               (container & (found | (d[23:20] != 4'd0)));
                if (chain_end && !found && !container)
                    word_bad = 1'b1;
            end
            default: ;
        endcase
    end

    always @(posedge clk_pkt) begin
        chain_done <= 1'b0;

        if (a_valid) begin
            if (section != PS_SKIP && section != PS_PAY)
                bad <= bad | word_bad;

            case (section)
                PS_IP: begin
                    word_index <= word_index + 4'd1;
                    if (word_index == 4'd0) begin
                        ihl <= d[27:24];
                        ip_total <= d[15:0];
                        ip_end <= {1'b0, d[15:0]} + (vlan ? 17'd18 : 17'd14);
                        if (!eth_ip || word_bad)
                            section <= PS_SKIP;
                    end
                    if (word_index == 4'd2)
                        protocol <= d[23:16];
                    if (word_index == 4'd3)
                        ip_payload <= ip_total - {10'd0, ihl, 2'b00};
                    if (word_index != 4'd0 && word_index == ihl - 4'd1) begin
                        word_index <= 4'd0;
                        ip_ok <= ~(bad | word_bad);
                        if (bad || word_bad) begin
                            section <= PS_SKIP;
                        end else if (protocol == 8'd17) begin
                            section <= PS_UDP;
                        end else begin
                            section <= PS_SKIP;
                            if (protocol == 8'd1)
                                punt_host <= 1'b1;
                            else
                                bad <= 1'b1;
                        end
                    end
                end

                PS_UDP: begin
                    word_index <= word_index + 4'd1;
                    if (word_index == 4'd0 && word_bad)
                        section <= PS_SKIP;
                    if (word_index == 4'd1) begin
                        word_index <= 4'd0;
                        if (d[31:16] != ip_payload)
                            length_bad <= 1'b1;
                        udp_len_less16 <= d[31:16] - 16'd16;
                        section <= PS_GTP;
                    end
                end

                PS_GTP: begin
                    word_index <= word_index + 4'd1;
                    if (word_index == 4'd0) begin
                        if (d[15:0] != udp_len_less16 && !word_bad)
                            length_bad <= 1'b1;
                        sdu_rest <= d[15:0] - 16'd4;
                        if (word_bad) begin
                            section <= PS_SKIP;
                        end else if (gtp_punt) begin
                            punt_host <= 1'b1;
                            section <= PS_SKIP;
                        end else if (d[23:16] != 8'd255 || !d[26] || d[15:0] < 16'd4) begin
                            bad <= 1'b1;
                            section <= PS_SKIP;
                        end
                    end
                    if (word_index == 4'd1)
                        teid <= d;
                    if (word_index == 4'd2) begin
                        ext_type <= d[7:0];
                        ext_head <= 1'b1;
                        section <= word_bad ? PS_SKIP : PS_EXT;
                    end
                end

                PS_EXT: begin
                    if (ext_head) begin
                        sdu_rest <= rest_after_ext[15:0];
                        ext_left <= ext_len - 8'd1;
                        ext_head <= 1'b0;
                        if (container) begin
                            found <= 1'b1;
                            rqi <= d[14];
                            qfi <= d[13:8];
                        end
                    end else begin
                        ext_left <= ext_left - 8'd1;
                    end

                    if (ext_last_word) begin
                        ext_type <= d[7:0];
                        ext_head <= 1'b1;
                        if (d[7:0] == 8'd0) begin
                            section <= PS_PAY;
                            chain_done <= ~(bad | word_bad);
                        end
                    end

                    if (word_bad)
                        section <= PS_SKIP;
                end

                default: ;
            endcase
        end

        if (frame_end || rst_pkt) begin
            section <= PS_IP;
            word_index <= 4'd0;
            bad <= 1'b0;
            ip_ok <= 1'b0;
            length_bad <= 1'b0;
            punt_host <= 1'b0;
            found <= 1'b0;
            chain_done <= 1'b0;
        end
    end

    // IPV4 HEADER CHECKSUM
    reg         sum_valid, sum_first, sum_final;
    reg  [16:0] sum_pair;
    reg  [20:0] sum_acc;
    reg         acc_final;
    reg         csum_done, csum_bad;

    wire        ip_word = a_valid & (section == PS_IP) & (word_index != 4'd0 || eth_ip);
    wire [16:0] sum_fold = {1'b0, sum_acc[15:0]} + {12'd0, sum_acc[20:16]};

    always @(posedge clk_pkt) begin
        sum_valid <= ip_word;
        sum_first <= (word_index == 4'd0);
        sum_final <= (word_index != 4'd0) && (word_index == ihl - 4'd1) && !a_short;
        sum_pair <= {1'b0, d[31:16]} + {1'b0, d[15:0]};

        if (sum_valid)
            sum_acc <= (sum_first ? 21'd0 : sum_acc) + {4'd0, sum_pair};
        acc_final <= sum_valid & sum_final;

        // With at most 15 header words the first fold leaves 0xffff exactly
        // when the ones' complement sum is 0xffff.
        if (acc_final) begin
            csum_done <= 1'b1;
            csum_bad <= (sum_fold != 17'h0ffff);
        end

        if (frame_end || rst_pkt) begin
            csum_done <= 1'b0;
            csum_bad <= 1'b0;
        end
    end

    // FRAME LENGTH
    // The MAC gives the frame length with the first beat, so the datagram is
    // checked against it long before the descriptor can go. Padding is
    // allowed only up to the minimum frame, 60 bytes or 64 with a tag.
    reg         frame_short, frame_long;
    wire [11:0] frame_minimum = vlan ? 12'd64 : 12'd60;

    always @(posedge clk_pkt) begin
        frame_short <= ({5'd0, frame_length} < ip_end);
        frame_long <= ({5'd0, frame_length} > ip_end) && (frame_length > frame_minimum);
    end

    // ADMISSION
    reg         decide;
    reg         sdu_len_ok;
    reg  [8:0]  sdu_words;
    reg         accepted;
    reg         fifo_drop;
    reg  [10:0] sdu_left;                   // SDU bytes still to be written
    reg  [11:0] sdu_free;                   // free SDU FIFO words
    reg  [5:0]  desc_write, desc_read;
    wire        desc_room = (desc_write - desc_read) != 6'd32;
    /* verilator lint_off UNUSEDSIGNAL */ // rounded down to words
    wire [10:0] sdu_round = sdu_rest[10:0] + 11'd3;
    /* verilator lint_on UNUSEDSIGNAL */
    wire        frame_ok = ~bad & ~length_bad & ~frame_short & ~frame_long & sdu_len_ok &
                           csum_done & ~csum_bad;
    wire        admit = decide & frame_ok & desc_room & ({3'd0, sdu_words} <= sdu_free);

    always @(posedge clk_pkt) begin
        decide <= chain_done;
        if (chain_done) begin
            sdu_len_ok <= (sdu_rest != 16'd0) && (sdu_rest <= {5'd0, MAX_SDU});
            sdu_words <= sdu_round[10:2];
        end

        if (admit)
            accepted <= 1'b1;
        else if (decide && frame_ok)
            fifo_drop <= 1'b1;

        if (frame_end || rst_pkt) begin
            decide <= 1'b0;
            accepted <= 1'b0;
            fifo_drop <= 1'b0;
        end
    end

    // DESCRIPTOR FIFO
    reg  [49:0] desc_mem [0:31];

    always @(posedge clk_pkt) begin
        if (admit)
            desc_mem[desc_write[4:0]] <= {teid, qfi, rqi, sdu_rest[10:0]};
        if (rst_pkt) begin
            desc_write <= 6'd0;
            desc_read <= 6'd0;
        end else begin
            desc_write <= desc_write + {5'd0, admit};
            desc_read <= desc_read + {5'd0, desc_valid & desc_ready};
        end
    end

    wire [49:0] desc_head = desc_mem[desc_read[4:0]];

    assign desc_valid = (desc_write != desc_read) & ~rst_pkt;
    assign desc_teid  = desc_head[49:18];
    assign desc_qfi   = desc_head[17:12];
    assign desc_rqi   = desc_head[11];
    assign desc_len   = desc_head[10:0];

    // DELAY TO THE SDU WRITER
    // Two stages give the admission decision time to settle before the first
    // T-PDU word reaches the writer.
    reg         b_valid, c_valid;
    reg  [31:0] b_data, c_data;
    reg         b_last, c_last;
    reg         b_pay, c_pay;

    always @(posedge clk_pkt) begin
        b_valid <= a_valid;
        b_data <= a_data;
        b_last <= a_last;
        b_pay <= (section == PS_PAY);
        c_valid <= b_valid;
        c_data <= b_data;
        c_last <= b_last;
        c_pay <= b_pay;
        if (rst_pkt) begin
            b_valid <= 1'b0;
            c_valid <= 1'b0;
        end
    end

    // SDU WRITER
    // An admitted frame holds its whole datagram, so the SDU always ends
    // with the frame.
    reg  [11:0] sdu_write, sdu_fetch;
    wire        sdu_put = c_valid & c_pay & (sdu_left != 11'd0);
    wire        seg_last = (sdu_left <= 11'd4);
    wire [1:0]  seg_empty = seg_last ? (2'd0 - sdu_left[1:0]) : 2'd0;

    // A fetch needs a written word and a write needs a free one, so the two
    // ports never meet on one address.
    (* no_rw_check *) reg [34:0] sdu_mem [0:2047];

    always @(posedge clk_pkt) begin
        if (sdu_put)
            sdu_mem[sdu_write[10:0]] <= {seg_empty, seg_last, c_data};

        if (admit)
            sdu_left <= sdu_rest[10:0];
        else if (sdu_put)
            sdu_left <= seg_last ? 11'd0 : sdu_left - 11'd4;

        sdu_free <= SDU_DEPTH - (sdu_write - sdu_fetch);

        if (rst_pkt) begin
            sdu_write <= 12'd0;
            sdu_left <= 11'd0;
        end else if (sdu_put) begin
            sdu_write <= sdu_write + 12'd1;
        end
    end

    // SDU READ SIDE
    // The RAM is read ahead into a four-word queue. A fetch is started while
    // the queue and the read in progress hold at most two words.
    reg         fetch_busy;
    reg  [34:0] fetch_data;
    reg  [34:0] out_queue [0:3];
    reg  [2:0]  out_write, out_read;
    wire [2:0]  out_count = out_write - out_read;
    wire        fetch = (sdu_fetch != sdu_write) && ({2'b00, fetch_busy} + out_count <= 3'd2);
    wire        sdu_pop = sdu_valid & sdu_ready;

    always @(posedge clk_pkt) begin
        if (fetch)
            fetch_data <= sdu_mem[sdu_fetch[10:0]];
        if (fetch_busy)
            out_queue[out_write[1:0]] <= fetch_data;

        if (rst_pkt) begin
            sdu_fetch <= 12'd0;
            fetch_busy <= 1'b0;
            out_write <= 3'd0;
            out_read <= 3'd0;
        end else begin
            sdu_fetch <= sdu_fetch + {11'd0, fetch};
            fetch_busy <= fetch;
            out_write <= out_write + {2'd0, fetch_busy};
            out_read <= out_read + {2'd0, sdu_pop};
        end
    end

    wire [34:0] out_head = out_queue[out_read[1:0]];

    assign sdu_valid = (out_count != 3'd0) & ~rst_pkt;
    assign sdu_data  = out_head[31:0];
    assign sdu_last  = out_head[32];
    assign sdu_empty = out_head[34:33];

    // OUTCOME
    // Every frame takes the first outcome that matches, in this order.
    localparam OC_ACCEPT = 0, OC_PUNT = 1, OC_CSUM = 2, OC_MALFORMED = 3,
               OC_FIFO = 4, OC_SHORT = 5, OC_LENGTH = 6, OC_LONG = 7;

    reg  [7:0]  outcome;

    always @(*) begin
        outcome = 8'd0;
        if (eth_punt)
            outcome[OC_PUNT] = 1'b1;
        else if (!eth_ip)
            outcome[OC_MALFORMED] = 1'b1;
        else if (accepted)
            outcome[OC_ACCEPT] = 1'b1;
        else if (fifo_drop)
            outcome[OC_FIFO] = 1'b1;
        else if (csum_done && csum_bad)
            outcome[OC_CSUM] = 1'b1;
        else if (ip_ok && frame_short)
            outcome[OC_SHORT] = 1'b1;
        else if (ip_ok && frame_long)
            outcome[OC_LONG] = 1'b1;
        else if (length_bad)
            outcome[OC_LENGTH] = 1'b1;
        else if (punt_host && !bad)
            outcome[OC_PUNT] = 1'b1;
        else
            outcome[OC_MALFORMED] = 1'b1;
    end

    // FRAME SEQUENCE AND EVENTS
    assign frame_end = (phase == PH_END);

    always @(posedge clk_pkt) begin
        {ev_long, ev_length, ev_short, ev_fifo_drop,
         ev_malformed, ev_ip_csum, ev_punt, ev_accept} <= frame_end ? outcome : 8'd0;

        case (phase)
            PH_START: phase <= PH_RX;

            PH_RX: begin
                if (take && in_last)
                    phase <= ((started || ip_start) && in_bytes > 3'd2) ? PH_TAIL : PH_DRAIN;
            end

            PH_TAIL: phase <= PH_DRAIN;

            PH_DRAIN: begin
                if (c_valid && c_last)
                    phase <= PH_END;
            end

            PH_END: phase <= PH_RX;

            default: phase <= PH_START;
        endcase

        if (rst_pkt) begin
            phase <= PH_START;
            {ev_long, ev_length, ev_short, ev_fifo_drop,
             ev_malformed, ev_ip_csum, ev_punt, ev_accept} <= 8'd0;
        end
    end

    // PUNT STREAM
    punt_tap tap (
        .clk        (clk_pkt),
        .rst        (rst_pkt),
        .take       (take),
        .in_data    (in_data),
        .in_last    (in_last),
        .in_empty   (in_empty),
        .frame_end  (frame_end),
        .keep       (outcome[OC_PUNT]),
        .punt_valid (punt_valid),
        .punt_data  (punt_data),
        .punt_last  (punt_last),
        .punt_empty (punt_empty),
        .punt_keep  (punt_keep)
    );

endmodule

`default_nettype wire
