// Event counters in banks of thirty-two, one EBR each, every bank swept round robin.
`default_nettype none

module counter_bank #(
    parameter integer BANKS = 4             // counters past 32 * BANKS read 0
) (
    input  wire                 clk,
    input  wire                 rst,
    input  wire [32*BANKS-1:0]  ev,

    input  wire        rd_req,          // one-cycle strobe
    input  wire [6:0]  rd_index,
    output reg         rd_done,
    output reg  [31:0] rd_data,

    output wire        ready,           // first sweep after reset finished
    output reg         overrun          // an event met a full pending count
);

    // HOST READ CONTROL
    // A read stops every sweep and waits until their pipelines are empty, so
    // it never meets a write to the same word and returns a whole count.
    reg         rd_wait;
    reg         rd_go;
    reg         rd_take;
    reg  [6:0]  rd_index_held;
    reg         running;                // a counter of each bank is taken this cycle
    wire        run_next = !(rd_req || rd_wait);
    wire [BANKS-1:0]    bank_busy;
    wire [BANKS-1:0]    bank_ready;
    wire [BANKS-1:0]    bank_lost;
    wire [32*BANKS-1:0] bank_q;
    wire [127:0]        bank_q_all = {{(128 - 32 * BANKS){1'b0}}, bank_q};

    always @(posedge clk)
        if (rst) begin
            running <= 1'b0;
            rd_wait <= 1'b0;
            rd_go   <= 1'b0;
            rd_take <= 1'b0;
            rd_done <= 1'b0;
        end else begin
            running <= run_next;
            rd_go   <= 1'b0;
            rd_take <= rd_go;
            rd_done <= rd_take;
            if (rd_req) begin
                rd_wait       <= 1'b1;
                rd_index_held <= rd_index;
            end
            if (rd_wait && !running && bank_busy == {BANKS{1'b0}}) begin
                rd_wait <= 1'b0;
                rd_go   <= 1'b1;
            end
        end

    always @(posedge clk)
        if (rd_take)
            rd_data <= bank_q_all[32*rd_index_held[6:5] +: 32];

    always @(posedge clk)
        overrun <= !rst && |bank_lost;

    assign ready = &bank_ready;

    // BANKS
    genvar b, g;
    generate
        for (b = 0; b < BANKS; b = b + 1) begin : bank
            wire [31:0] events = ev[32*b +: 32];

            // SWEEP POSITION
            // slot is one-hot on the counter taken this cycle and all zero
            // while the sweep is stopped, so it serves as the take strobe.
            reg  [31:0] position;
            reg  [4:0]  position_index;
            reg  [31:0] slot;
            reg  [4:0]  slot_index;

            always @(posedge clk)
                if (rst) begin
                    position       <= 32'd1;
                    position_index <= 5'd0;
                end else if (run_next) begin
                    position       <= {position[30:0], position[31]};
                    position_index <= position_index + 5'd1;
                end

            always @(posedge clk)
                if (rst || !run_next)
                    slot <= 32'd0;
                else
                    slot <= position;

            always @(posedge clk)
                if (run_next)
                    slot_index <= position_index;

            // PENDING EVENTS
            // Up to seven events wait for the sweep, which comes every 32
            // cycles, because an operation of bearer_ctx can raise the same
            // event every 7 cycles, 4.6 times a sweep.
            wire [31:0] pending0;       // bits of each pending count
            wire [31:0] pending1;
            wire [31:0] pending2;
            wire [31:0] lost;

            for (g = 0; g < 32; g = g + 1) begin : counter
                reg  [2:0] count;
                wire       full   = count == 3'd7;
                wire       change = slot[g] || (events[g] && !full);
                wire [2:0] next   = slot[g] ? {2'b00, events[g]} : count + 3'd1;

                assign pending0[g] = count[0];
                assign pending1[g] = count[1];
                assign pending2[g] = count[2];
                assign lost[g]     = events[g] && full && !slot[g];

                always @(posedge clk)
                    if (rst)
                        count <= 3'd0;
                    else if (change)
                        count <= next;
            end

            assign bank_lost[b] = |lost;

            // SWEEP PIPELINE
            (* ram_style = "block", no_rw_check *)
            reg  [31:0] counts [0:31];
            reg  [31:0] q;
            reg         clearing;
            reg         cleared;

            reg         s1_valid;
            reg         s1_clear;
            reg  [4:0]  s1_index;
            reg  [2:0]  s1_add;

            reg         s2_valid;
            reg  [4:0]  s2_index;
            reg  [31:0] s2_base;
            reg  [2:0]  s2_add;

            wire [4:0]  read_index = rd_go ? rd_index_held[4:0] : slot_index;

            assign bank_q[32*b +: 32] = q;
            assign bank_busy[b]       = s1_valid || s2_valid;
            assign bank_ready[b]      = cleared;

            // The RAM keeps old counts through a reset, so the first sweep
            // reads zero through the EBR output reset.
            always @(posedge clk) begin
                if (running && clearing)
                    q <= 32'd0;
                else
                    q <= counts[read_index];
                if (s2_valid)
                    counts[s2_index] <= s2_base + {29'd0, s2_add};
            end

            always @(posedge clk)
                if (rst) begin
                    clearing <= 1'b1;
                    cleared  <= 1'b0;
                    s1_valid <= 1'b0;
                    s2_valid <= 1'b0;
                end else begin
                    s1_valid <= running;
                    s1_clear <= clearing;
                    s1_index <= slot_index;
                    s1_add   <= {|(slot & pending2), |(slot & pending1), |(slot & pending0)};
                    if (running && slot_index == 5'd31) begin
                        clearing <= 1'b0;
                        cleared  <= 1'b1;
                    end

                    s2_valid <= s1_valid && (s1_clear || s1_add != 3'd0);
                    s2_index <= s1_index;
                    s2_base  <= q;
                    s2_add   <= s1_add;
                end
        end
    endgenerate

endmodule

`default_nettype wire
