// Checks the DL DATA DELIVERY STATUS reports of one DU and hands them to bearer_ctx.
`default_nettype none

module report_parser #(
    parameter DU = 1
) (
    input  wire         clk_pkt,
    input  wire         rst_pkt,

    input  wire         in_valid,
    output wire         in_ready,
    input  wire [31:0]  in_data,
    input  wire         in_last,
    input  wire [1:0]   in_empty,
    input  wire [11:0]  in_length,

    /* verilator lint_off UNUSEDSIGNAL */ // each DU takes its own slice
    input  wire [143:0] cfg_du_src_mac,
    input  wire [95:0]  cfg_du_src_ip,
    input  wire [31:0]  cfg_report_teid_base,
    /* verilator lint_on UNUSEDSIGNAL */

    output reg          rp_valid,
    input  wire         rp_ready,
    input  wire         rp_foreign,
    output reg  [10:0]  rp_bearer,
    output reg          rp_has_hd,
    output reg  [17:0]  rp_hd,
    output reg          rp_has_ht,
    output reg  [17:0]  rp_ht,
    output reg  [31:0]  rp_dbs,
    output reg  [7:0]   rp_nranges,

    output reg          rr_valid,
    input  wire         rr_ready,
    output reg  [23:0]  rr_start,
    output reg  [23:0]  rr_end,

    output wire         punt_valid,
    output wire [31:0]  punt_data,
    output wire         punt_last,
    output wire [1:0]   punt_empty,
    output wire         punt_keep,

    output reg          ev_report_bad,
    output reg          ev_bad_ip,
    output reg          ev_bad_udp,
    output reg          ev_bad_gtpu,
    output reg          ev_bad_nru,
    output reg          ev_punt
);

    // CONFIGURATION
    reg  [47:0] own_mac;
    reg  [31:0] own_ip;
    reg  [20:0] teid_base;

    always @(posedge clk_pkt) begin
        own_mac <= cfg_du_src_mac[48*DU-1 -: 48];
        own_ip <= cfg_du_src_ip[32*DU-1 -: 32];
        teid_base <= cfg_report_teid_base[31:11];
    end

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

    // Frame phases. One frame is in the parser at a time.
    localparam PH_START = 3'd0;
    localparam PH_RX    = 3'd1;
    localparam PH_TAIL  = 3'd2;
    localparam PH_DRAIN = 3'd3;
    localparam PH_WAIT  = 3'd4;
    localparam PH_END   = 3'd5;

    // Header sections, counted in words from the IPv4 header
    localparam PS_IP    = 3'd0;
    localparam PS_UDP   = 3'd1;
    localparam PS_GTP   = 3'd2;
    localparam PS_EXT   = 3'd3;
    localparam PS_REST  = 3'd4;

    reg  [2:0]  phase;
    wire        frame_end = (phase == PH_END);

    // Both halves of the report buffer hold reports that are still to be
    // walked, so a new frame is not started.
    reg  [1:0]  stored;
    wire        full = (stored == 2'd2);
    reg  [2:0]  beat;                       // saturates at 7

    assign in_ready = (phase == PH_RX) && !rst_pkt && !(full && beat == 3'd0);

    // RAW BEATS AND ETHERNET
    wire        take = in_valid & in_ready;
    wire [2:0]  in_bytes = in_last ? (3'd4 - {1'b0, in_empty}) : 3'd4;
    wire        tag_here = (in_data[31:16] == 16'h8100) | (in_data[31:16] == 16'h88a8);

    reg  [11:0] frame_length;
    reg         mac_hi_match, mac_match;
    reg         bcast_hi, bcast;
    reg  [1:0]  tags;
    reg  [15:0] ethertype;
    reg         started;                    // IPv4 header start seen
    reg  [15:0] hold;
    reg  [2:0]  tail_bytes;

    // The IPv4 header starts two bytes into beat 3, 4 or 5 behind zero, one
    // or two tags, so the shift of the N3 parser aligns it here too.
    wire        ip_start = ~started &
                           (((beat == 3'd3) && !tag_here) ||
                            ((beat == 3'd4) && (tags == 2'd1) && !tag_here) ||
                            ((beat == 3'd5) && (tags == 2'd2)));

    wire        eth_ipv4 = (ethertype == 16'h0800);
    wire        addressed = mac_match | bcast;

    reg         a_valid;
    reg  [31:0] a_data;
    reg         a_last;

    always @(posedge clk_pkt) begin
        a_valid <= 1'b0;

        if (take) begin
            beat <= (beat == 3'd7) ? beat : beat + 3'd1;

            case (beat)
                3'd0: begin
                    frame_length <= in_length;
                    mac_hi_match <= (in_data == own_mac[47:16]);
                    bcast_hi <= (in_data == 32'hffffffff);
                end
                3'd1: begin
                    mac_match <= mac_hi_match & (in_data[31:16] == own_mac[15:0]);
                    bcast <= bcast_hi & (in_data[31:16] == 16'hffff);
                end
                3'd3: begin
                    ethertype <= in_data[31:16];
                    tags <= {1'b0, tag_here};
                end
                3'd4: begin
                    if (tags == 2'd1) begin
                        ethertype <= in_data[31:16];
                        if (tag_here)
                            tags <= 2'd2;
                    end
                end
                3'd5: begin
                    if (tags == 2'd2)
                        ethertype <= in_data[31:16];
                end
                default: ;
            endcase

            if (started) begin
                a_valid <= 1'b1;
                a_last <= in_last & (in_bytes <= 3'd2);
                if (in_last && in_bytes <= 3'd2)
                    a_data <= keep_bytes({hold, in_data[31:16]}, 3'd2 + in_bytes);
                else
                    a_data <= {hold, in_data[31:16]};
            end else if (in_last && !(ip_start && in_bytes > 3'd2)) begin
                a_valid <= 1'b1;
                a_last <= 1'b1;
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
            a_data <= keep_bytes({hold, 16'd0}, tail_bytes);
        end

        if (frame_end || rst_pkt) begin
            beat <= 3'd0;
            started <= 1'b0;
            mac_hi_match <= 1'b0;
            mac_match <= 1'b0;
            bcast_hi <= 1'b0;
            bcast <= 1'b0;
            tags <= 2'd0;
            ethertype <= 16'd0;
        end

        if (rst_pkt)
            a_valid <= 1'b0;
    end

    // HEADER PARSE
    // Faults are collected by layer. The first layer with a fault gives the
    // cause of a refused report.
    reg  [2:0]  section;
    reg  [3:0]  word_index;
    reg  [3:0]  ihl;
    reg  [3:0]  ip_last_word;               // IHL - 1, or 4 when IHL is under 5
    reg  [15:0] ip_total;
    reg  [16:0] ip_end;                     // frame bytes the IPv4 datagram reaches
    reg  [15:0] ip_payload;
    reg  [7:0]  protocol;
    reg         dst_match;
    reg         port_seen, port_match;
    reg         udp_seen;
    reg  [15:0] udp_length;
    reg  [15:0] udp_checksum;
    reg  [15:0] gtp_rest;                   // GTP-U bytes not yet claimed by the chain
    reg  [7:0]  ext_type;
    reg         ext_head;
    reg  [7:0]  ext_left;
    reg         container_open;             // words of the NR RAN container follow
    reg         container_found;
    reg  [7:0]  container_words;
    reg  [7:0]  store_index;
    reg  [10:0] teid_bearer;
    reg         chain_done;
    reg         ip_fault, udp_fault, gtp_fault;

    wire [31:0] d = a_data;
    wire [7:0]  ext_len = d[31:24];
    wire [16:0] rest_after_ext = {1'b0, gtp_rest} - {7'd0, ext_len, 2'b00};
    wire        ext_last_word = ext_head ? (ext_len == 8'd1) : (ext_left == 8'd1);
    wire        container_head = ext_head & (ext_type == 8'h84);
    wire [16:0] gtp_expected = {1'b0, udp_length} - 17'd16;

    // the container's words go to the free half of the report buffer
    wire        store = a_valid & (section == PS_EXT) &
                        ((container_head & ~container_found) | (~ext_head & container_open));

    always @(posedge clk_pkt) begin
        if (a_valid) begin
            case (section)
                PS_IP: begin
                    word_index <= word_index + 4'd1;
                    if (word_index == 4'd0) begin
                        ihl <= d[27:24];
                        ip_last_word <= (d[27:24] < 4'd5) ? 4'd4 : d[27:24] - 4'd1;
                        ip_total <= d[15:0];
                        ip_end <= {1'b0, d[15:0]} + {12'd0, tags, 2'b00} + 17'd14;
                        if (d[31:28] != 4'd4 || d[27:24] < 4'd5 ||
                            d[15:0] < {10'd0, d[27:24], 2'b00})
                            ip_fault <= 1'b1;
                    end
                    if (word_index == 4'd1 && (d[13] || d[12:0] != 13'd0))
                        ip_fault <= 1'b1;
                    if (word_index == 4'd2)
                        protocol <= d[23:16];
                    if (word_index == 4'd3)
                        ip_payload <= ip_total - {10'd0, ihl, 2'b00};
                    if (word_index == 4'd4)
                        dst_match <= (d == own_ip);
                    if (word_index != 4'd0 && word_index == ip_last_word) begin
                        word_index <= 4'd0;
                        // the UDP header cannot be found behind a broken IHL
                        if (ihl < 4'd5 || protocol != 8'd17)
                            section <= PS_REST;
                        else
                            section <= PS_UDP;
                    end
                end

                PS_UDP: begin
                    word_index <= word_index + 4'd1;
                    if (word_index == 4'd0) begin
                        port_seen <= 1'b1;
                        port_match <= (d[15:0] == 16'd2152);
                    end
                    if (word_index == 4'd1) begin
                        word_index <= 4'd0;
                        udp_seen <= 1'b1;
                        udp_length <= d[31:16];
                        udp_checksum <= d[15:0];
                        if (d[31:16] != ip_payload || d[31:16] < 16'd8)
                            udp_fault <= 1'b1;
                        section <= PS_GTP;
                    end
                end

                PS_GTP: begin
                    word_index <= word_index + 4'd1;
                    if (word_index == 4'd0) begin
                        gtp_rest <= d[15:0] - 16'd4;
                        if (d[31:29] != 3'd1 || !d[28] || !d[26] || d[23:16] != 8'hff ||
                            {1'b0, d[15:0]} != gtp_expected || d[15:0] < 16'd4)
                            gtp_fault <= 1'b1;
                    end
                    if (word_index == 4'd1) begin
                        teid_bearer <= d[10:0];
                        if (d[31:11] != teid_base)
                            gtp_fault <= 1'b1;
                    end
                    if (word_index == 4'd2) begin
                        ext_type <= d[7:0];
                        ext_head <= 1'b1;
                        section <= PS_EXT;
                        if (d[7:0] == 8'd0) begin
                            gtp_fault <= 1'b1;
                            section <= PS_REST;
                        end
                    end
                end

                PS_EXT: begin
                    if (ext_head) begin
                        gtp_rest <= rest_after_ext[15:0];
                        ext_left <= ext_len - 8'd1;
                        ext_head <= 1'b0;
                        if (ext_len == 8'd0 || rest_after_ext[16])
                            gtp_fault <= 1'b1;
                        if (container_head) begin
                            if (container_found)
                                gtp_fault <= 1'b1;
                            container_found <= 1'b1;
                            container_open <= ~container_found & (ext_len != 8'd1);
                            container_words <= ext_len;
                        end
                    end else begin
                        ext_left <= ext_left - 8'd1;
                    end

                    if (ext_last_word) begin
                        container_open <= 1'b0;
                        ext_type <= d[7:0];
                        ext_head <= 1'b1;
                        if (d[7:0] == 8'd0) begin
                            section <= PS_REST;
                            chain_done <= 1'b1;
                            // a report carries no T-PDU
                            if ((ext_head ? rest_after_ext[15:0] : gtp_rest) != 16'd0)
                                gtp_fault <= 1'b1;
                        end
                    end

                    if ((ext_head && (ext_len == 8'd0 || rest_after_ext[16])) || a_last)
                        section <= PS_REST;
                end

                default: ;
            endcase
        end

        if (frame_end || rst_pkt) begin
            section <= PS_IP;
            word_index <= 4'd0;
            dst_match <= 1'b0;
            port_seen <= 1'b0;
            port_match <= 1'b0;
            udp_seen <= 1'b0;
            container_open <= 1'b0;
            container_found <= 1'b0;
            chain_done <= 1'b0;
            ip_fault <= 1'b0;
            udp_fault <= 1'b0;
            gtp_fault <= 1'b0;
        end
    end

    // IPV4 HEADER CHECKSUM
    reg         sum_valid, sum_first, sum_final;
    reg  [16:0] sum_pair;
    reg  [20:0] sum_acc;
    reg         acc_final;
    reg         csum_done, csum_bad;

    wire        ip_word = a_valid & (section == PS_IP);
    wire [16:0] sum_fold = {1'b0, sum_acc[15:0]} + {12'd0, sum_acc[20:16]};

    always @(posedge clk_pkt) begin
        sum_valid <= ip_word;
        sum_first <= (word_index == 4'd0);
        sum_final <= (word_index != 4'd0) && (word_index == ihl - 4'd1);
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

    // UDP CHECKSUM
    // The sum covers the pseudo header (addresses, protocol 17 and the UDP
    // length) and the datagram after the IPv4 header, masked at its end so
    // that Ethernet padding is left out. The UDP length is added twice,
    // once for the pseudo header and once in the UDP header itself.
    reg  [15:0] datagram_left;              // datagram bytes from the current word on
    reg         past_ip;                    // words after the IPv4 header
    reg         udp_pair_valid;
    reg  [17:0] udp_pair;
    reg  [25:0] udp_acc;
    reg  [16:0] udp_fold;
    reg  [15:0] udp_sum;

    wire [2:0]  word_bytes = (datagram_left < 16'd4) ? datagram_left[2:0] : 3'd4;
    wire [31:0] datagram_word = keep_bytes(d, word_bytes);
    wire        pseudo_word = (section == PS_IP) & ((word_index == 4'd3) | (word_index == 4'd4));
    wire        length_word = (section == PS_UDP) & (word_index == 4'd1);

    always @(posedge clk_pkt) begin
        udp_pair_valid <= a_valid & (pseudo_word | (past_ip & (datagram_left != 16'd0)));
        udp_pair <= {2'b00, datagram_word[31:16]} + {2'b00, datagram_word[15:0]} +
                    (length_word ? {2'b00, d[31:16]} : 18'd0);

        if (a_valid) begin
            if (section == PS_IP && word_index == 4'd0)
                datagram_left <= d[15:0] - 16'd4;
            else
                datagram_left <= datagram_left - {13'd0, word_bytes};
            if (section == PS_IP && word_index != 4'd0 && word_index == ip_last_word)
                past_ip <= 1'b1;
        end

        if (udp_pair_valid)
            udp_acc <= udp_acc + {8'd0, udp_pair};
        udp_fold <= {1'b0, udp_acc[15:0]} + {7'd0, udp_acc[25:16]};
        udp_sum <= udp_fold[15:0] + {15'd0, udp_fold[16]};

        if (frame_end || rst_pkt) begin
            past_ip <= 1'b0;
            udp_acc <= 26'd17;
        end
    end

    // FRAME SEQUENCE
    reg  [1:0]  wait_count;

    always @(posedge clk_pkt) begin
        case (phase)
            PH_START: phase <= PH_RX;

            PH_RX: begin
                if (take && in_last)
                    phase <= ((started || ip_start) && in_bytes > 3'd2) ? PH_TAIL : PH_DRAIN;
            end

            PH_TAIL: phase <= PH_DRAIN;

            // the checksums settle in the four cycles after the last word,
            // and the verdict is registered in the fifth
            PH_DRAIN: begin
                wait_count <= 2'd3;
                if (a_valid && a_last)
                    phase <= PH_WAIT;
            end

            PH_WAIT: begin
                wait_count <= wait_count - 2'd1;
                if (wait_count == 2'd0)
                    phase <= PH_END;
            end

            PH_END: phase <= PH_RX;

            default: phase <= PH_START;
        endcase

        if (rst_pkt)
            phase <= PH_START;
    end

    // VERDICT
    // A report candidate is UDP to port 2152 of the port's own address, as
    // far as its header can be read. Every other frame to the port's MAC
    // or to broadcast goes to the host.
    wire        candidate = addressed & eth_ipv4 & dst_match & (protocol == 8'd17) &
                            (~port_seen | port_match);
    wire        ip_bad = bcast | (tags == 2'd2) | ip_fault | ~csum_done | csum_bad |
                         ({5'd0, frame_length} < ip_end) |
                         (({5'd0, frame_length} > ip_end) &&
                          (frame_length > 12'd60 + {8'd0, tags, 2'b00}));
    wire        udp_bad = ~udp_seen | udp_fault | ((udp_checksum != 16'd0) & (udp_sum != 16'hffff));
    wire        gtp_bad = gtp_fault | ~chain_done | ~container_found;

    // The verdict is registered a cycle ahead of frame_end, which keeps the
    // length compares and checksum tests off the buffer commit. Its inputs
    // have settled by then, because the wait before frame_end is one cycle
    // longer than the checksums need.
    reg         candidate_q, ip_bad_q, udp_bad_q, gtp_bad_q;

    always @(posedge clk_pkt) begin
        candidate_q <= candidate;
        ip_bad_q <= ip_bad;
        udp_bad_q <= udp_bad;
        gtp_bad_q <= gtp_bad;
    end

    wire        refuse_ip = candidate_q & ip_bad_q;
    wire        refuse_udp = candidate_q & ~ip_bad_q & udp_bad_q;
    wire        refuse_gtp = candidate_q & ~ip_bad_q & ~udp_bad_q & gtp_bad_q;
    wire        commit = frame_end & candidate_q & ~ip_bad_q & ~udp_bad_q & ~gtp_bad_q;
    wire        keep = addressed & ~candidate_q;

    // REPORT BUFFER
    reg         write_side;
    reg         read_side;
    reg  [10:0] stored_bearer [0:1];
    reg  [7:0]  stored_words [0:1];
    reg  [31:0] buffer [0:511];
    reg  [31:0] buffer_q;
    reg  [10:0] fetch_ptr;
    wire [7:0]  store_address = ext_head ? 8'd0 : store_index;

    always @(posedge clk_pkt) begin
        if (store)
            buffer[{write_side, store_address}] <= d;
        buffer_q <= buffer[{read_side, fetch_ptr[9:2]}];

        if (a_valid && section == PS_EXT && container_head)
            store_index <= 8'd1;
        else if (store)
            store_index <= store_index + 8'd1;

        if (commit) begin
            stored_bearer[write_side] <= teid_bearer;
            stored_words[write_side] <= container_words;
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
        .keep       (keep),
        .punt_valid (punt_valid),
        .punt_data  (punt_data),
        .punt_last  (punt_last),
        .punt_empty (punt_empty),
        .punt_keep  (punt_keep)
    );

    // FIELD WALK
    localparam [2:0] D_IDLE = 3'd0, D_FIELDS = 3'd1, D_CHECK = 3'd2,
                     D_HEADER = 3'd3, D_RANGES = 3'd4, D_RELEASE = 3'd5;

    /* verilator lint_off UNUSEDPARAM */ // the cause value is skipped
    localparam [3:0] F_OCT1 = 4'd0, F_OCT2 = 4'd1, F_DBS = 4'd2, F_DDR = 4'd3,
                     F_NR = 4'd4, F_RANGE = 4'd5, F_HD = 4'd6, F_HT = 4'd7,
                     F_CAUSE = 4'd8, F_HDR = 4'd9, F_HR = 4'd10, F_END = 4'd11;
    /* verilator lint_on UNUSEDPARAM */

    reg  [2:0]  state;
    reg         fetched;            // buffer_q holds the byte at fetch_pos
    reg  [10:0] fetch_pos;
    reg         byte_valid;         // byte_in holds the byte at byte_pos
    reg  [10:0] byte_pos;
    reg  [7:0]  byte_in;
    reg  [3:0]  field;
    reg  [2:0]  left;
    reg  [23:0] shift;
    /* verilator lint_off UNUSEDSIGNAL */ // final frame indication
    reg  [7:0]  octet1;
    /* verilator lint_on UNUSEDSIGNAL */
    reg  [7:0]  octet2;
    reg  [7:0]  nranges;
    reg  [7:0]  ranges_left;
    reg  [23:0] first_sn;
    reg         range_fault;
    reg  [10:0] range_ptr;
    reg         length_ok;          // field bytes agree with the container length
    reg  [31:0] dbs;
    reg  [17:0] hd;
    reg  [17:0] ht;
    reg  [2:0]  issued;
    reg         decode_bad;

    // The buffer's output is slow, so the byte is registered before use.
    always @(posedge clk_pkt) begin
        byte_valid <= fetched && (state == D_FIELDS || state == D_RANGES);
        byte_pos <= fetch_pos;
        case (fetch_pos[1:0])
            2'd0: byte_in <= buffer_q[31:24];
            2'd1: byte_in <= buffer_q[23:16];
            2'd2: byte_in <= buffer_q[15:8];
            default: byte_in <= buffer_q[7:0];
        endcase
    end

    // ranges are not in this vector, they are entered from F_NR
    wire [11:0] present = {1'b1, octet2[2], octet2[1], octet2[0], octet1[3],
                           octet1[2], 1'b0, octet1[0], octet2[3], 3'b111};

    function [3:0] following;
        input [3:0] from;
        input [11:0] fields;
        integer i;
        begin
            following = F_END;
            for (i = 11; i >= 0; i = i - 1)
                if (i > from && fields[i])
                    following = i[3:0];
        end
    endfunction

    function [2:0] length_of;
        input [3:0] f;
        begin
            case (f)
                F_DBS, F_DDR: length_of = 3'd4;
                F_RANGE: length_of = 3'd6;
                F_HD, F_HT, F_HDR, F_HR: length_of = 3'd3;
                default: length_of = 3'd1;
            endcase
        end
    endfunction

    reg  [3:0]  next_field;
    always @* begin
        if (field == F_NR)
            next_field = byte_in != 8'd0 ? F_RANGE : following(F_RANGE, present);
        else if (field == F_RANGE)
            next_field = ranges_left != 8'd1 ? F_RANGE : following(F_RANGE, present);
        else
            next_field = following(field, present);
    end

    wire [23:0] sn_in = {shift[15:0], byte_in};
    /* verilator lint_off UNUSEDSIGNAL */ // only the sign is checked
    wire [23:0] span = sn_in - first_sn;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [11:0] quad = {2'b00, stored_words[read_side], 2'b00};
    wire        fields_ok = octet1[7:4] == 4'd1 && octet2[7:4] == 4'd0 && !range_fault && length_ok;
    wire        header_taken = rp_valid && rp_ready;
    wire        range_taken = rr_valid && rr_ready;

    always @(posedge clk_pkt) begin
        if (rst_pkt) begin
            state <= D_IDLE;
            fetched <= 1'b0;
            rp_valid <= 1'b0;
            rr_valid <= 1'b0;
            decode_bad <= 1'b0;
        end else begin
            decode_bad <= 1'b0;
            if (header_taken)
                rp_valid <= 1'b0;
            case (state)
                D_IDLE: begin
                    fetched <= 1'b0;
                    if (stored != 2'd0) begin
                        fetch_ptr <= 11'd1;
                        field <= F_OCT1;
                        left <= 3'd1;
                        range_fault <= 1'b0;
                        hd <= 18'd0;
                        ht <= 18'd0;
                        state <= D_FIELDS;
                    end
                end

                D_FIELDS: begin
                    fetch_ptr <= fetch_ptr + 11'd1;
                    fetch_pos <= fetch_ptr;
                    fetched <= 1'b1;
                    if (byte_valid) begin
                        shift <= sn_in;
                        if (field == F_RANGE && left == 3'd4)
                            first_sn <= sn_in;
                        if (left != 3'd1) begin
                            left <= left - 3'd1;
                        end else begin
                            case (field)
                                F_OCT1: octet1 <= byte_in;
                                F_OCT2: octet2 <= byte_in;
                                F_DBS: dbs <= {shift, byte_in};
                                F_NR: begin
                                    nranges <= byte_in;
                                    ranges_left <= byte_in;
                                    range_ptr <= byte_pos + 11'd1;
                                end
                                F_RANGE: begin
                                    ranges_left <= ranges_left - 8'd1;
                                    if (span[23])
                                        range_fault <= 1'b1;
                                end
                                F_HD: hd <= sn_in[17:0];
                                F_HT: ht <= sn_in[17:0];
                                default: ;
                            endcase
                            field <= next_field;
                            left <= length_of(next_field);
                            if (next_field == F_END) begin
                                length_ok <= {1'b0, byte_pos} + 12'd2 <= quad &&
                                             {1'b0, byte_pos} + 12'd5 >= quad;
                                fetched <= 1'b0;
                                state <= D_CHECK;
                            end
                        end
                    end
                end

                // A header without ranges needs nothing more from the buffer,
                // so its half is freed at once and the next report is walked
                // while the header waits for bearer_ctx. A refusal waits a
                // cycle while a foreign header is answered, so the two are
                // counted apart.
                D_CHECK: begin
                    if (!fields_ok) begin
                        if (!(header_taken && rp_foreign)) begin
                            decode_bad <= 1'b1;
                            state <= D_RELEASE;
                        end
                    end else if (!rp_valid) begin
                        rp_valid <= 1'b1;
                        rp_bearer <= stored_bearer[read_side];
                        rp_has_hd <= octet1[2];
                        rp_hd <= hd;
                        rp_has_ht <= octet1[3];
                        rp_ht <= ht;
                        rp_dbs <= dbs;
                        rp_nranges <= octet1[0] ? nranges : 8'd0;
                        state <= octet1[0] && nranges != 8'd0 ? D_HEADER : D_RELEASE;
                    end
                end

                D_HEADER: begin
                    fetch_ptr <= range_ptr;
                    issued <= 3'd0;
                    ranges_left <= rp_nranges;
                    if (header_taken)
                        state <= rp_foreign ? D_RELEASE : D_RANGES;
                end

                D_RANGES: begin
                    if (issued != 3'd6) begin
                        fetch_ptr <= fetch_ptr + 11'd1;
                        fetch_pos <= fetch_ptr;
                        issued <= issued + 3'd1;
                    end
                    fetched <= issued != 3'd6;
                    if (byte_valid) begin
                        {rr_start, rr_end} <= {rr_start[15:0], rr_end, byte_in};
                        if (byte_pos == range_ptr + 11'd5) begin
                            rr_valid <= 1'b1;
                            range_ptr <= range_ptr + 11'd6;
                        end
                    end
                    if (range_taken) begin
                        rr_valid <= 1'b0;
                        issued <= 3'd0;
                        ranges_left <= ranges_left - 8'd1;
                        if (ranges_left == 8'd1)
                            state <= D_RELEASE;
                    end
                end

                default: begin
                    fetched <= 1'b0;
                    state <= D_IDLE;
                end
            endcase
        end
    end

    // BUFFER HAND-OVER
    wire release_buffer = state == D_RELEASE;

    always @(posedge clk_pkt) begin
        if (rst_pkt) begin
            stored <= 2'd0;
            write_side <= 1'b0;
            read_side <= 1'b0;
        end else begin
            stored <= stored + commit - release_buffer;
            if (commit)
                write_side <= !write_side;
            if (release_buffer)
                read_side <= !read_side;
        end
    end

    // EVENTS
    // A frame refused on arrival can end in the cycle the walk refuses
    // another, so one of the two is counted a cycle late. A foreign header
    // is counted a cycle after it is answered, as a refusal of the walk is,
    // because the walk keeps the two apart only in the cycle of the answer.
    reg         bad_pending, gtp_pending;
    reg         walk_foreign;
    wire        arrive_bad = frame_end & (refuse_ip | refuse_udp | refuse_gtp);
    wire        arrive_gtp = frame_end & refuse_gtp;
    wire [1:0]  bad_sources = {1'b0, arrive_bad} + {1'b0, decode_bad | walk_foreign} + {1'b0, bad_pending};
    wire [1:0]  gtp_sources = arrive_gtp + walk_foreign + gtp_pending;

    always @(posedge clk_pkt) begin
        if (rst_pkt) begin
            ev_report_bad <= 1'b0;
            ev_bad_ip <= 1'b0;
            ev_bad_udp <= 1'b0;
            ev_bad_gtpu <= 1'b0;
            ev_bad_nru <= 1'b0;
            ev_punt <= 1'b0;
            bad_pending <= 1'b0;
            gtp_pending <= 1'b0;
            walk_foreign <= 1'b0;
        end else begin
            walk_foreign <= header_taken && rp_foreign;
            ev_report_bad <= bad_sources != 2'd0;
            bad_pending <= bad_sources[1];
            ev_bad_ip <= frame_end & refuse_ip;
            ev_bad_udp <= frame_end & refuse_udp;
            ev_bad_gtpu <= gtp_sources != 2'd0;
            gtp_pending <= gtp_sources[1];
            ev_bad_nru <= decode_bad;
            ev_punt <= frame_end & keep;
        end
    end

endmodule

`default_nettype wire
