// Frame multiplexer in front of a MAC transmitter, switching only between frames.
`default_nettype none

module tx_merge (
    input  wire        clk,
    input  wire        rst,

    input  wire        in_valid,           // data frames
    output wire        in_ready,
    input  wire [31:0] in_data,
    input  wire        in_last,
    input  wire [1:0]  in_empty,

    input  wire        inject_valid,       // host frames
    output wire        inject_ready,
    input  wire [31:0] inject_data,
    input  wire        inject_last,
    input  wire [1:0]  inject_empty,

    output wire        tx_valid,
    input  wire        tx_ready,
    output wire [31:0] tx_data,
    output wire        tx_last,
    output wire [1:0]  tx_empty
);

    // The owner is a register, so the data path passes through one
    // multiplexer level and gains no cycle of latency.
    reg owner;                              // 1 while the host frame has the port
    reg mid_frame;                          // a frame is part way through

    assign tx_valid     = owner ? inject_valid : in_valid;
    assign tx_data      = owner ? inject_data  : in_data;
    assign tx_last      = owner ? inject_last  : in_last;
    assign tx_empty     = owner ? inject_empty : in_empty;
    assign in_ready     = !owner && tx_ready;
    assign inject_ready = owner && tx_ready;

    wire take        = tx_valid && tx_ready;
    wire mid_frame_next = take ? !tx_last : mid_frame;

    // A waiting host frame takes the port at the next frame boundary and
    // hands it back after its last word.
    always @(posedge clk)
        if (rst) begin
            owner  <= 1'b0;
            mid_frame <= 1'b0;
        end else begin
            mid_frame <= mid_frame_next;
            if (!mid_frame_next)
                owner <= owner ? !take && inject_valid : inject_valid;
        end

endmodule

`default_nettype wire
