// SDRAM controller with five client ports in clk_pkt.
`default_nettype none

module sdram_ctrl #(
    parameter IO_REGISTERS = 0,             // 1 in the chip, 0 for out-of-context runs
    parameter INIT_WAIT    = 25000
) (
    input  wire        clk_125,
    input  wire        clk_sdram,
    input  wire        clk_pkt,
    input  wire        rst_sdram,
    input  wire        rst_pkt,
    input  wire        por_sdram,
    input  wire        por_pkt,
    output wire        sdram_ready,
    output wire        sdram_down,

    // PORT 0, BEARER_CTX META
    input  wire        p0_req_valid,
    output wire        p0_req_ready,
    input  wire        p0_req_write,
    input  wire [23:0] p0_req_addr,
    input  wire [6:0]  p0_req_words,
    input  wire        p0_wr_valid,
    output wire        p0_wr_ready,
    input  wire [31:0] p0_wr_data,
    output wire        p0_wr_done,
    output wire        p0_rd_valid,
    input  wire        p0_rd_ready,
    output wire [31:0] p0_rd_data,
    output wire        p0_rd_last,

    // PORT 1, BUILDER WRITES
    input  wire        p1_req_valid,
    output wire        p1_req_ready,
    input  wire [23:0] p1_req_addr,
    input  wire [6:0]  p1_req_words,
    input  wire        p1_wr_valid,
    output wire        p1_wr_ready,
    input  wire [31:0] p1_wr_data,
    output wire        p1_wr_done,

    // PORTS 2 TO 4, EGRESS READS
    input  wire        p2_req_valid,
    output wire        p2_req_ready,
    input  wire [23:0] p2_req_addr,
    input  wire [6:0]  p2_req_words,
    output wire        p2_rd_valid,
    input  wire        p2_rd_ready,
    output wire [31:0] p2_rd_data,
    output wire        p2_rd_last,

    input  wire        p3_req_valid,
    output wire        p3_req_ready,
    input  wire [23:0] p3_req_addr,
    input  wire [6:0]  p3_req_words,
    output wire        p3_rd_valid,
    input  wire        p3_rd_ready,
    output wire [31:0] p3_rd_data,
    output wire        p3_rd_last,

    input  wire        p4_req_valid,
    output wire        p4_req_ready,
    input  wire [23:0] p4_req_addr,
    input  wire [6:0]  p4_req_words,
    output wire        p4_rd_valid,
    input  wire        p4_rd_ready,
    output wire [31:0] p4_rd_data,
    output wire        p4_rd_last,

    // SDRAM PINS
    output wire        sdram_clk,
    output wire        sdram_cke,
    output wire        sdram_cs_n,
    output wire        sdram_ras_n,
    output wire        sdram_cas_n,
    output wire        sdram_we_n,
    output wire [1:0]  sdram_ba,
    output wire [12:0] sdram_a,
    output wire [3:0]  sdram_dqm,
    inout  wire [31:0] sdram_dq
);

    // Writes outstanding per port, below the 16 steps of the wr_done count.
    localparam [4:0] WRITES = 5'd14;

    // LEVEL CROSSINGS
    wire eng_ready;
    wire ready_pkt;
    wire open_125;
    wire open_pkt;
    wire pkt_rst_125;

    cdc_sync #(.WIDTH(1)) cdc_sdram_ready (
        .clk (clk_pkt),
        .por (por_pkt),
        .d   (eng_ready),
        .q   (ready_pkt)
    );

    cdc_sync #(.WIDTH(1)) cdc_port_open (
        .clk (clk_pkt),
        .por (por_pkt),
        .d   (open_125),
        .q   (open_pkt)
    );

    cdc_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) cdc_pkt_reset (
        .clk (clk_125),
        .por (por_sdram),
        .d   (rst_pkt),
        .q   (pkt_rst_125)
    );

    // PORT OPENING
    // After a clk_pkt reset the ports stay shut until the clk_125 side has
    // been seen to close and reopen, which it does only once it has dropped
    // every word still owed to the old clients.
    reg seen_shut;
    reg ports_open;

    always @(posedge clk_pkt) begin
        if (rst_pkt) begin
            seen_shut  <= 1'b0;
            ports_open <= 1'b0;
        end else begin
            if (!open_pkt)
                seen_shut <= 1'b1;
            if (seen_shut && open_pkt)
                ports_open <= 1'b1;
        end
    end

    assign sdram_down  = !ready_pkt;
    assign sdram_ready = ready_pkt && ports_open;

    wire taking = ports_open && ready_pkt;

    // WR_DONE RETURN
    wire [3:0] done0_gray, done1_gray;
    wire [3:0] done0_sync, done1_sync;
    reg  [3:0] done0_seen, done1_seen;
    reg  [4:0] p0_writes, p1_writes;

    cdc_sync #(.WIDTH(4)) cdc_done0 (
        .clk (clk_pkt),
        .por (por_pkt),
        .d   (done0_gray),
        .q   (done0_sync)
    );

    cdc_sync #(.WIDTH(4)) cdc_done1 (
        .clk (clk_pkt),
        .por (por_pkt),
        .d   (done1_gray),
        .q   (done1_sync)
    );

    function [3:0] gray_to_binary(input [3:0] gray);
        gray_to_binary = {gray[3], ^gray[3:2], ^gray[3:1], ^gray[3:0]};
    endfunction

    wire [3:0] done0_count = gray_to_binary(done0_sync);
    wire [3:0] done1_count = gray_to_binary(done1_sync);

    // A clk_pkt reset takes over the count as it stands, so completions of
    // requests made before the reset never reach the new clients.
    always @(posedge clk_pkt) begin
        if (rst_pkt) begin
            done0_seen <= done0_count;
            done1_seen <= done1_count;
        end else begin
            if (done0_seen != done0_count)
                done0_seen <= done0_seen + 4'd1;
            if (done1_seen != done1_count)
                done1_seen <= done1_seen + 4'd1;
        end
    end

    assign p0_wr_done = ports_open && done0_seen != done0_count;
    assign p1_wr_done = ports_open && done1_seen != done1_count;

    // PORT 0
    // Requests and write data share one crossing. A write is one frame,
    // its request word then its data, committed with the last word.
    wire        meta_ready;
    wire        p0_room;
    reg         p0_collecting;
    reg  [6:0]  p0_remaining;

    wire p0_accept = p0_req_valid && p0_req_ready;
    wire p0_beat   = p0_wr_valid && p0_wr_ready;
    wire p0_final  = p0_beat && p0_remaining == 7'd1;

    assign p0_req_ready = taking && !p0_collecting && meta_ready &&
                          (p0_req_write ? p0_writes != WRITES : p0_room);
    assign p0_wr_ready  = p0_collecting && meta_ready;

    always @(posedge clk_pkt) begin
        if (rst_pkt) begin
            p0_collecting <= 1'b0;
            p0_remaining  <= 7'd0;
            p0_writes     <= 5'd0;
        end else begin
            if (p0_accept && p0_req_write) begin
                p0_collecting <= 1'b1;
                p0_remaining  <= p0_req_words;
            end else if (p0_beat) begin
                p0_remaining <= p0_remaining - 7'd1;
                if (p0_final)
                    p0_collecting <= 1'b0;
            end
            p0_writes <= p0_writes + ((p0_accept && p0_req_write) ? 5'd1 : 5'd0)
                                   - (p0_wr_done ? 5'd1 : 5'd0);
        end
    end

    wire        meta_valid;
    wire [32:0] meta_data;
    wire        meta_pop;

    cdc_fifo #(.WIDTH(33), .ADDR(9), .FRAMES(4), .TAIL(1)) cdc_meta (
        .wr_clk     (clk_pkt),
        .wr_por     (por_pkt),
        .wr_rst     (rst_pkt),
        .wr_valid   (p0_accept || p0_beat),
        .wr_ready   (meta_ready),
        .wr_data    (p0_beat ? {1'b0, p0_wr_data}
                             : {2'b10, p0_req_write, p0_req_addr, p0_req_words[5:0]}),
        .wr_commit  ((p0_accept && !p0_req_write) || p0_final),
        .wr_drop    (1'b0),
        .wr_tail    (1'b0),
        /* verilator lint_off PINCONNECTEMPTY */ // status not needed
        .wr_drained (),
        /* verilator lint_on PINCONNECTEMPTY */
        .rd_clk     (clk_125),
        .rd_por     (por_sdram),
        .rd_rst     (1'b0),
        .rd_valid   (meta_valid),
        .rd_ready   (meta_pop),
        .rd_data    (meta_data),
        /* verilator lint_off PINCONNECTEMPTY */ // frame status not needed
        .rd_last    (),
        .rd_tail    (),
        .rd_length  ()
        /* verilator lint_on PINCONNECTEMPTY */
    );

    // PORT 1
    // The data of a builder write stays uncommitted until its request goes
    // into the request crossing, so a clk_pkt reset never leaves data
    // without a request.
    wire        wd_ready;
    reg         p1_collecting;
    reg         p1_held;
    reg  [6:0]  p1_remaining;
    reg  [29:0] p1_request;

    wire p1_accept = p1_req_valid && p1_req_ready;
    wire p1_beat   = p1_wr_valid && p1_wr_ready;
    wire p1_final  = p1_beat && p1_remaining == 7'd1;
    wire p1_push;

    assign p1_req_ready = taking && !p1_collecting && !p1_held && p1_writes != WRITES;
    assign p1_wr_ready  = p1_collecting && wd_ready;

    always @(posedge clk_pkt) begin
        if (rst_pkt) begin
            p1_collecting <= 1'b0;
            p1_held       <= 1'b0;
            p1_remaining  <= 7'd0;
            p1_writes     <= 5'd0;
        end else begin
            if (p1_accept) begin
                p1_collecting <= 1'b1;
                p1_remaining  <= p1_req_words;
                p1_request    <= {p1_req_addr, p1_req_words[5:0]};
            end else if (p1_beat) begin
                p1_remaining <= p1_remaining - 7'd1;
                if (p1_final) begin
                    p1_collecting <= 1'b0;
                    p1_held       <= 1'b1;
                end
            end
            if (p1_push)
                p1_held <= 1'b0;
            p1_writes <= p1_writes + (p1_accept ? 5'd1 : 5'd0) - (p1_wr_done ? 5'd1 : 5'd0);
        end
    end

    wire wd_valid;
    wire wd_pop;
    wire [31:0] wd_data;

    cdc_fifo #(.WIDTH(32), .ADDR(9), .FRAMES(4), .TAIL(1)) cdc_write_data (
        .wr_clk     (clk_pkt),
        .wr_por     (por_pkt),
        .wr_rst     (rst_pkt),
        .wr_valid   (p1_beat),
        .wr_ready   (wd_ready),
        .wr_data    (p1_wr_data),
        .wr_commit  (p1_push),
        .wr_drop    (1'b0),
        .wr_tail    (1'b0),
        /* verilator lint_off PINCONNECTEMPTY */ // status not needed
        .wr_drained (),
        /* verilator lint_on PINCONNECTEMPTY */
        .rd_clk     (clk_125),
        .rd_por     (por_sdram),
        .rd_rst     (1'b0),
        .rd_valid   (wd_valid),
        .rd_ready   (wd_pop),
        .rd_data    (wd_data),
        /* verilator lint_off PINCONNECTEMPTY */ // frame status not needed
        .rd_last    (),
        .rd_tail    (),
        .rd_length  ()
        /* verilator lint_on PINCONNECTEMPTY */
    );

    // READ RETURN
    wire [3:0]  room;
    wire [3:0]  reader_accept;
    wire [3:0]  reader_push;
    wire        return_valid;
    wire [33:0] return_data;

    assign reader_accept[0] = p0_accept && !p0_req_write;
    assign reader_push = (return_valid && ports_open) ? 4'b0001 << return_data[33:32] : 4'b0000;

    // Port 0 may have 96 words outstanding and each egress port 128, which
    // keeps two 64-word reads in flight and all four within the 512 words
    // of the read crossing. Seven reads a port stay within its 32 frames.
    sdram_reader #(.WORDS(8'd96)) reader0 (
        .clk (clk_pkt), .rst (rst_pkt),
        .words (p0_req_words), .room (room[0]), .accept (reader_accept[0]),
        .push (reader_push[0]), .push_data (return_data[31:0]),
        .rd_valid (p0_rd_valid), .rd_ready (p0_rd_ready), .rd_data (p0_rd_data), .rd_last (p0_rd_last)
    );

    sdram_reader reader2 (
        .clk (clk_pkt), .rst (rst_pkt),
        .words (p2_req_words), .room (room[1]), .accept (reader_accept[1]),
        .push (reader_push[1]), .push_data (return_data[31:0]),
        .rd_valid (p2_rd_valid), .rd_ready (p2_rd_ready), .rd_data (p2_rd_data), .rd_last (p2_rd_last)
    );

    sdram_reader reader3 (
        .clk (clk_pkt), .rst (rst_pkt),
        .words (p3_req_words), .room (room[2]), .accept (reader_accept[2]),
        .push (reader_push[2]), .push_data (return_data[31:0]),
        .rd_valid (p3_rd_valid), .rd_ready (p3_rd_ready), .rd_data (p3_rd_data), .rd_last (p3_rd_last)
    );

    sdram_reader reader4 (
        .clk (clk_pkt), .rst (rst_pkt),
        .words (p4_req_words), .room (room[3]), .accept (reader_accept[3]),
        .push (reader_push[3]), .push_data (return_data[31:0]),
        .rd_valid (p4_rd_valid), .rd_ready (p4_rd_ready), .rd_data (p4_rd_data), .rd_last (p4_rd_last)
    );

    assign p0_room = room[0];

    wire        rd_push, rd_commit, rd_room, rd_drained, drop;
    wire [1:0]  rd_port;
    wire [31:0] rd_word;

    cdc_fifo #(.WIDTH(34), .ADDR(9), .FRAMES(5), .TAIL(1)) cdc_read_data (
        .wr_clk     (clk_125),
        .wr_por     (por_sdram),
        .wr_rst     (1'b0),
        .wr_valid   (rd_push),
        .wr_ready   (rd_room),
        .wr_data    ({rd_port, rd_word}),
        .wr_commit  (rd_push && rd_commit),
        .wr_drop    (drop),
        .wr_tail    (1'b0),
        .wr_drained (rd_drained),
        .rd_clk     (clk_pkt),
        .rd_por     (por_pkt),
        .rd_rst     (rst_pkt),
        .rd_valid   (return_valid),
        .rd_ready   (1'b1),
        .rd_data    (return_data),
        /* verilator lint_off PINCONNECTEMPTY */ // frame status not needed
        .rd_last    (),
        .rd_tail    (),
        .rd_length  ()
        /* verilator lint_on PINCONNECTEMPTY */
    );

    // REQUEST CROSSINGS, PORTS 1 TO 4
    // Each port has a crossing of its own, so the arbiter in clk_125 picks
    // among the ports' oldest requests at the moment the engine can take one,
    // and a port's reads still complete in order. An egress request carries
    // its urgency in bit 31.
    wire [3:0]   request_ready;
    wire [3:0]   request_push;
    wire [127:0] request_word;
    wire [3:0]   request_valid;
    wire [127:0] request_data;
    wire [3:0]   request_pop;

    assign p1_push = p1_held && request_ready[0];
    assign request_push[0] = p1_push;
    assign request_word[31:0] = {2'd0, p1_request};

    assign p2_req_ready = taking && room[1] && request_ready[1];
    assign p3_req_ready = taking && room[2] && request_ready[2];
    assign p4_req_ready = taking && room[3] && request_ready[3];
    assign reader_accept[3:1] = {p4_req_valid && p4_req_ready, p3_req_valid && p3_req_ready,
                                 p2_req_valid && p2_req_ready};
    assign request_push[3:1] = reader_accept[3:1];
    assign request_word[127:32] = {2'b00, p4_req_addr, p4_req_words[5:0],
                                   2'b00, p3_req_addr, p3_req_words[5:0],
                                   2'b00, p2_req_addr, p2_req_words[5:0]};

    genvar port;
    generate
        for (port = 0; port < 4; port = port + 1) begin : request
            cdc_fifo #(.WIDTH(32), .ADDR(1), .FRAMES(1), .TAIL(1)) cdc_request (
                .wr_clk     (clk_pkt),
                .wr_por     (por_pkt),
                .wr_rst     (rst_pkt),
                .wr_valid   (request_push[port]),
                .wr_ready   (request_ready[port]),
                .wr_data    (request_word[32*port +: 32]),
                .wr_commit  (request_push[port]),
                .wr_drop    (1'b0),
                .wr_tail    (1'b0),
                /* verilator lint_off PINCONNECTEMPTY */ // status not needed
                .wr_drained (),
                /* verilator lint_on PINCONNECTEMPTY */
                .rd_clk     (clk_125),
                .rd_por     (por_sdram),
                .rd_rst     (1'b0),
                .rd_valid   (request_valid[port]),
                .rd_ready   (request_pop[port]),
                .rd_data    (request_data[32*port +: 32]),
                /* verilator lint_off PINCONNECTEMPTY */ // frame status not needed
                .rd_last    (),
                .rd_tail    (),
                .rd_length  ()
                /* verilator lint_on PINCONNECTEMPTY */
            );
        end
    endgenerate

    // ARBITER
    wire        acc_valid, acc_ready, acc_write;
    wire [2:0]  acc_port;
    wire [23:0] acc_addr;
    wire [5:0]  acc_words;
    wire [1:0]  eng_wd_valid, eng_wd_pop;
    wire        eng_rd_push, eng_rd_last, eng_wr_done;
    wire [2:0]  eng_rd_port, eng_wr_done_port;

    sdram_arbiter arbiter (
        .clk              (clk_125),
        .por              (por_sdram),
        .pkt_rst          (pkt_rst_125),
        .meta_valid       (meta_valid),
        .meta_data        (meta_data),
        .meta_pop         (meta_pop),
        .req_valid        (request_valid),
        .req_data         (request_data),
        .req_pop          (request_pop),
        .wd_valid         (wd_valid),
        .wd_pop           (wd_pop),
        .rd_push          (rd_push),
        .rd_port          (rd_port),
        .rd_commit        (rd_commit),
        .rd_room          (rd_room),
        .drained          (rd_drained),
        .drop             (drop),
        .done0_gray       (done0_gray),
        .done1_gray       (done1_gray),
        .open             (open_125),
        .acc_valid        (acc_valid),
        .acc_ready        (acc_ready),
        .acc_port         (acc_port),
        .acc_write        (acc_write),
        .acc_addr         (acc_addr),
        .acc_words        (acc_words),
        .eng_wd_valid     (eng_wd_valid),
        .eng_ready        (eng_ready),
        .eng_wd_pop       (eng_wd_pop),
        .eng_rd_push      (eng_rd_push),
        .eng_rd_last      (eng_rd_last),
        .eng_rd_port      (eng_rd_port),
        .eng_wr_done      (eng_wr_done),
        .eng_wr_done_port (eng_wr_done_port)
    );

    // ENGINE AND PINS
    wire        io_cs_n, io_ras_n, io_cas_n, io_we_n, io_dq_oe;
    wire [1:0]  io_ba;
    wire [12:0] io_a;
    wire [3:0]  io_dqm;
    wire [31:0] io_dq, io_dq_in;

    sdram_engine #(.INIT_WAIT(INIT_WAIT)) engine (
        .clk          (clk_125),
        .rst          (rst_sdram),
        .acc_valid    (acc_valid),
        .acc_ready    (acc_ready),
        .acc_port     (acc_port),
        .acc_write    (acc_write),
        .acc_addr     (acc_addr),
        .acc_words    (acc_words),
        .wd_valid     (eng_wd_valid),
        .wd_data      ({wd_data, meta_data[31:0]}),
        .wd_pop       (eng_wd_pop),
        .rd_push      (eng_rd_push),
        .rd_last      (eng_rd_last),
        .rd_port      (eng_rd_port),
        .rd_data      (rd_word),
        .wr_done      (eng_wr_done),
        .wr_done_port (eng_wr_done_port),
        .ready        (eng_ready),
        .io_cs_n      (io_cs_n),
        .io_ras_n     (io_ras_n),
        .io_cas_n     (io_cas_n),
        .io_we_n      (io_we_n),
        .io_ba        (io_ba),
        .io_a         (io_a),
        .io_dqm       (io_dqm),
        .io_dq        (io_dq),
        .io_dq_oe     (io_dq_oe),
        .io_dq_in     (io_dq_in)
    );

    sdram_pins #(.IO_REGISTERS(IO_REGISTERS)) pins (
        .clk_125     (clk_125),
        .clk_sdram   (clk_sdram),
        .cs_n        (io_cs_n),
        .ras_n       (io_ras_n),
        .cas_n       (io_cas_n),
        .we_n        (io_we_n),
        .ba          (io_ba),
        .a           (io_a),
        .dqm         (io_dqm),
        .dq_out      (io_dq),
        .dq_oe       (io_dq_oe),
        .dq_in       (io_dq_in),
        .sdram_clk   (sdram_clk),
        .sdram_cke   (sdram_cke),
        .sdram_cs_n  (sdram_cs_n),
        .sdram_ras_n (sdram_ras_n),
        .sdram_cas_n (sdram_cas_n),
        .sdram_we_n  (sdram_we_n),
        .sdram_ba    (sdram_ba),
        .sdram_a     (sdram_a),
        .sdram_dqm   (sdram_dqm),
        .sdram_dq    (sdram_dq)
    );

endmodule

`default_nettype wire
