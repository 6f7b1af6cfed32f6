// RGMII transmitter with preamble, padding, FCS and inter-frame gap.
`default_nettype none

module mac_tx (
    input  wire        clk,
    input  wire        rst,

    input  wire        rd_valid,
    output reg         rd_ready,
    input  wire [31:0] rd_data,
    input  wire        rd_last,
    input  wire [1:0]  rd_tail,

    output reg  [7:0]  txd,          // [3:0] rising edge, [7:4] falling edge
    output reg  [1:0]  tx_ctl,       // [0] rising edge, [1] falling edge
    output reg         busy,         // leaves a register, it crosses to clk_pkt
    output reg         ev_frame
);

    localparam [2:0] S_IDLE = 3'd0,
                     S_PRE  = 3'd1,
                     S_DATA = 3'd2,
                     S_PAD  = 3'd3,
                     S_FCS  = 3'd4,
                     S_GAP  = 3'd5;

    reg  [2:0]  state;
    reg  [3:0]  step;
    reg  [5:0]  count;           // payload bytes sent, saturating at 60
    reg  [31:0] word;
    reg  [1:0]  word_left;       // bytes after the current one
    reg         word_last;
    reg  [31:0] crc;
    wire [31:0] crc_next;
    wire [7:0]  crc_byte;

    wire [7:0] data_byte = (state == S_PAD) ? 8'h00 : word[31:24];
    wire       enough    = count == 6'd59 || count == 6'd60;

    mac_crc32 crc_step (
        .crc  (crc),
        .data (data_byte),
        .next (crc_next)
    );

    assign crc_byte = ~crc[7:0];

    // A frame starts only once its last word is in the FIFO, so every next
    // word is taken without a look at rd_valid.
    always @(posedge clk)
        if (rst) begin
            state    <= S_IDLE;
            busy     <= 1'b0;
            rd_ready <= 1'b0;
            txd      <= 8'h00;
            tx_ctl   <= 2'b00;
            ev_frame <= 1'b0;
            step     <= 4'd0;
        end else begin
            rd_ready <= 1'b0;
            ev_frame <= 1'b0;

            case (state)
                S_IDLE: begin
                    txd    <= 8'h00;
                    tx_ctl <= 2'b00;
                    if (rd_valid) begin
                        state <= S_PRE;
                        busy  <= 1'b1;
                        step  <= 4'd0;
                    end
                end

                S_PRE: begin
                    tx_ctl <= 2'b11;
                    step   <= step + 1'b1;
                    if (step == 4'd7) begin
                        txd       <= 8'hD5;
                        state     <= S_DATA;
                        rd_ready  <= 1'b1;
                        word      <= rd_data;
                        word_last <= rd_last;
                        word_left <= rd_last ? 2'd3 - rd_tail : 2'd3;
                        crc       <= 32'hFFFFFFFF;
                        count     <= 6'd0;
                    end else begin
                        txd <= 8'h55;
                    end
                end

                S_DATA: begin
                    txd <= data_byte;
                    crc <= crc_next;
                    if (!count[5] || !count[4] || !count[3] || !count[2])
                        count <= count + 1'b1;
                    if (word_left != 2'd0) begin
                        word      <= {word[23:0], 8'h00};
                        word_left <= word_left - 1'b1;
                    end else if (!word_last) begin
                        rd_ready  <= 1'b1;
                        word      <= rd_data;
                        word_last <= rd_last;
                        word_left <= rd_last ? 2'd3 - rd_tail : 2'd3;
                    end else begin
                        state <= enough ? S_FCS : S_PAD;
                        step  <= 4'd0;
                    end
                end

                S_PAD: begin
                    txd   <= data_byte;
                    crc   <= crc_next;
                    count <= count + 1'b1;
                    if (enough) begin
                        state <= S_FCS;
                        step  <= 4'd0;
                    end
                end

                S_FCS: begin
                    txd  <= crc_byte;
                    crc  <= {8'h00, crc[31:8]};
                    step <= step + 1'b1;
                    if (step == 4'd3) begin
                        state    <= S_GAP;
                        step     <= 4'd0;
                        ev_frame <= 1'b1;
                    end
                end

                S_GAP: begin
                    txd    <= 8'h00;
                    tx_ctl <= 2'b00;
                    step   <= step + 1'b1;
                    if (step == 4'd11) begin
                        state <= S_IDLE;
                        busy  <= 1'b0;
                    end
                end

                default: begin
                    state <= S_IDLE;
                    busy  <= 1'b0;
                end
            endcase
        end

`ifndef SYNTHESIS
    // CHECKS
    always @(posedge clk)
        if (!rst && state == S_DATA && word_left == 2'd0 && !word_last && !rd_valid)
            $error("mac_tx: TX FIFO empty inside a frame (underrun)");
`endif

endmodule

`default_nettype wire
