// Synchronous active-low reset taken from an asynchronous reset pin.
module kf_reset_sync (
    input  wire clk,
    input  wire reset_pin_n,
    output wire reset_n
);

    // The pin may change at any time, so it passes the two-flop synchronizer
    // before any logic uses it.
    kf_sync u_sync (
        .clk (clk),
        .d   (reset_pin_n),
        .q   (reset_n)
    );

endmodule
