// Transmit frame FIFO from clk_pkt to clk_125 that releases a frame once its last word is in.
`default_nettype none

module mac_tx_fifo #(
    parameter ADDR   = 10,          // log2 of the word depth
    parameter FRAMES = 7            // width of the frame counts, less one
) (
    input  wire            wr_clk,
    input  wire            wr_por,
    input  wire            wr_rst,
    input  wire            wr_valid,
    output wire            wr_ready,
    input  wire [31:0]     wr_data,
    input  wire            wr_last,
    input  wire [1:0]      wr_tail,
    output wire            wr_drained,

    input  wire            rd_clk,
    input  wire            rd_por,
    input  wire            rd_rst,
    output reg             rd_valid,
    input  wire            rd_ready,
    output wire [31:0]     rd_data,
    output wire            rd_last,
    output wire [1:0]      rd_tail
);

    localparam DEPTH = 1 << ADDR;

    function [ADDR:0] word_gray(input [ADDR:0] b);
        word_gray = b ^ (b >> 1);
    endfunction

    function [FRAMES:0] frame_gray(input [FRAMES:0] b);
        frame_gray = b ^ (b >> 1);
    endfunction

    function [ADDR:0] word_bin(input [ADDR:0] g);
        integer i;
        begin
            word_bin[ADDR] = g[ADDR];
            for (i = ADDR - 1; i >= 0; i = i - 1)
                word_bin[i] = word_bin[i + 1] ^ g[i];
        end
    endfunction

    function [FRAMES:0] frame_bin(input [FRAMES:0] g);
        integer i;
        begin
            frame_bin[FRAMES] = g[FRAMES];
            for (i = FRAMES - 1; i >= 0; i = i - 1)
                frame_bin[i] = frame_bin[i + 1] ^ g[i];
        end
    endfunction

    // STORAGE
    // Every word keeps its own end mark, so the reader needs no frame
    // descriptors.
    reg [34:0] word_mem [0:DEPTH-1];        // tail, last, data

    // CROSSING POINTERS
    reg  [FRAMES:0] wr_frames_gray;
    reg  [ADDR:0]   rd_ptr_gray;
    reg  [FRAMES:0] rd_frames_gray;

    // WRITE SIDE
    // A frame is counted for the reader in the cycle its last word is
    // written, so the reader never sees a word of a frame that is still
    // open. A clk_pkt reset takes the open frame back.
    reg  [ADDR:0]   wr_ptr;
    reg  [ADDR:0]   wr_base;                // first word of the open frame
    reg  [FRAMES:0] wr_frames;
    reg             wr_room;
    reg  [ADDR:0]   wr_seen_words;
    reg  [FRAMES:0] wr_seen_frames;
    wire [ADDR:0]   rd_ptr_sync;
    wire [FRAMES:0] rd_frames_sync;

    wire [ADDR:0]   wr_used   = wr_ptr - wr_seen_words;
    wire [FRAMES:0] wr_queued = wr_frames - wr_seen_frames;

    // Room is judged a cycle late and kept one word and one frame short,
    // which is safe because each count moves by at most one a cycle.
    always @(posedge wr_clk or posedge wr_por)
        if (wr_por)
            wr_room <= 1'b0;
        else
            wr_room <= wr_used < DEPTH - 1 && wr_queued < (1 << FRAMES) - 1;

    assign wr_ready   = !wr_rst && wr_room;
    assign wr_drained = wr_ptr == wr_seen_words;

    wire wr_accept = wr_valid && wr_ready;

    always @(posedge wr_clk or posedge wr_por)
        if (wr_por) begin
            wr_ptr         <= {(ADDR+1){1'b0}};
            wr_base        <= {(ADDR+1){1'b0}};
            wr_frames      <= {(FRAMES+1){1'b0}};
            wr_frames_gray <= {(FRAMES+1){1'b0}};
        end else if (wr_rst) begin
            wr_ptr <= wr_base;
        end else if (wr_accept) begin
            wr_ptr <= wr_ptr + 1'b1;
            if (wr_last) begin
                wr_base        <= wr_ptr + 1'b1;
                wr_frames      <= wr_frames + 1'b1;
                wr_frames_gray <= frame_gray(wr_frames + 1'b1);
            end
        end

    always @(posedge wr_clk)
        if (wr_accept)
            word_mem[wr_ptr[ADDR-1:0]] <= {wr_tail, wr_last, wr_data};

    cdc_sync #(.WIDTH(ADDR + 1)) cdc_rd_ptr (
        .clk (wr_clk),
        .por (wr_por),
        .d   (rd_ptr_gray),
        .q   (rd_ptr_sync)
    );

    cdc_sync #(.WIDTH(FRAMES + 1)) cdc_rd_frames (
        .clk (wr_clk),
        .por (wr_por),
        .d   (rd_frames_gray),
        .q   (rd_frames_sync)
    );

    always @(posedge wr_clk or posedge wr_por)
        if (wr_por) begin
            wr_seen_words  <= {(ADDR+1){1'b0}};
            wr_seen_frames <= {(FRAMES+1){1'b0}};
        end else begin
            wr_seen_words  <= word_bin(rd_ptr_sync);
            wr_seen_frames <= frame_bin(rd_frames_sync);
        end

    // READ SIDE
    wire [FRAMES:0] wr_frames_sync;
    reg  [FRAMES:0] rd_committed;           // frames whose last word is in
    reg  [ADDR:0]   rd_ptr;
    reg  [FRAMES:0] rd_frames;              // frames begun by the reader
    reg  [FRAMES:0] rd_drop_end;            // frames committed before a reset ended
    reg             rd_draining;
    reg             rd_dropping;
    reg             rd_any;                 // a word has reached the output register
    reg             rd_fetched;             // a word waits in the block RAM's read register
    reg             rd_fetched_show;
    reg  [34:0]     rd_word;
    reg  [34:0]     rd_out;

    cdc_sync #(.WIDTH(FRAMES + 1)) cdc_wr_frames (
        .clk (rd_clk),
        .por (rd_por),
        .d   (wr_frames_gray),
        .q   (wr_frames_sync)
    );

    always @(posedge rd_clk or posedge rd_por)
        if (rd_por)
            rd_committed <= {(FRAMES+1){1'b0}};
        else
            rd_committed <= frame_bin(wr_frames_sync);

    // The block RAM's read register and the output register hold one word
    // each. The block RAM output goes straight into the output register,
    // because its clock to out leaves no time for logic. A word is fetched
    // only while the read register is empty, so the word before it sits in
    // the output register and its end mark tells whether the next word
    // belongs to the same committed frame. That gives a word every two
    // clocks, and the next word is in the read register before the
    // transmitter takes the current one.
    // rd_more lags rd_frames by a cycle. The next frame is fetched no sooner
    // than two cycles after the previous one began, when it has caught up.
    reg  rd_more;
    wire rd_in_frame = rd_any && !rd_out[32];
    wire rd_begin    = !rd_in_frame;
    wire rd_fetch    = !rd_fetched && (rd_in_frame || rd_more);

    always @(posedge rd_clk or posedge rd_por)
        if (rd_por)
            rd_more <= 1'b0;
        else
            rd_more <= rd_frames != rd_committed && !(rd_fetch && rd_begin);
    wire rd_load     = rd_fetched && (!rd_valid || rd_ready);

    // A reset drops every frame committed before it ended, the one being
    // read included.
    wire rd_drop = rd_rst || (rd_in_frame ? rd_dropping : rd_draining && rd_frames != rd_drop_end);

    always @(posedge rd_clk)
        if (rd_fetch)
            rd_word <= word_mem[rd_ptr[ADDR-1:0]];

    always @(posedge rd_clk)
        if (rd_load)
            rd_out <= rd_word;

    always @(posedge rd_clk or posedge rd_por)
        if (rd_por) begin
            rd_ptr          <= {(ADDR+1){1'b0}};
            rd_ptr_gray     <= {(ADDR+1){1'b0}};
            rd_frames       <= {(FRAMES+1){1'b0}};
            rd_frames_gray  <= {(FRAMES+1){1'b0}};
            rd_drop_end     <= {(FRAMES+1){1'b0}};
            rd_draining     <= 1'b0;
            rd_dropping     <= 1'b0;
            rd_any          <= 1'b0;
            rd_fetched      <= 1'b0;
            rd_fetched_show <= 1'b0;
            rd_valid        <= 1'b0;
        end else begin
            if (rd_rst) begin
                rd_drop_end <= rd_committed;
                rd_draining <= 1'b1;
            end else if (rd_frames == rd_drop_end) begin
                rd_draining <= 1'b0;
            end

            if (rd_fetch) begin
                rd_ptr      <= rd_ptr + 1'b1;
                rd_ptr_gray <= word_gray(rd_ptr + 1'b1);
                if (rd_begin) begin
                    rd_frames      <= rd_frames + 1'b1;
                    rd_frames_gray <= frame_gray(rd_frames + 1'b1);
                    rd_dropping    <= rd_drop;
                end
            end
            if (rd_rst)
                rd_dropping <= 1'b1;

            if (rd_fetch) begin
                rd_fetched      <= 1'b1;
                rd_fetched_show <= !rd_drop;
            end else if (rd_load) begin
                rd_fetched <= 1'b0;
            end
            if (rd_rst)
                rd_fetched_show <= 1'b0;

            if (rd_load)
                rd_any <= 1'b1;

            if (rd_rst)
                rd_valid <= 1'b0;
            else if (rd_load)
                rd_valid <= rd_fetched_show;
            else if (rd_ready)
                rd_valid <= 1'b0;
        end

    assign rd_data = rd_out[31:0];
    assign rd_last = rd_out[32];
    assign rd_tail = rd_out[34:33];

`ifndef SYNTHESIS
    // CHECKS
    // Only a simulation can compare the reader with the write side's frame
    // boundary. The check starts once rd_por has been high for four edges,
    // one more than the reset synchronizer can give before the first
    // power-on reset, because the pointers hold random values until then.
    reg  [2:0]    por_edges;
    wire [ADDR:0] committed_ahead = wr_base - rd_ptr;

    initial por_edges = 3'd0;

    always @(posedge rd_clk or posedge rd_por)
        if (rd_por) begin
            if (!por_edges[2])
                por_edges <= por_edges + 3'd1;
        end else if (por_edges[2] && rd_fetch &&
                     (committed_ahead == {(ADDR+1){1'b0}} || committed_ahead > DEPTH))
            $error("%m: frame read before its last word was committed");
`endif

endmodule

`default_nettype wire
