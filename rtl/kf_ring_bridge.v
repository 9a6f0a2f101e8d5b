// Ring bridge between the ring_clk ports and the compute-clock ring.
module kf_ring_bridge (
    // ring_clk domain
    input  wire        ring_clk,
    input  wire        ring_rst_n,           // ring reset, synchronized in ring_clk
    input  wire        compute_rst_n_ring,   // compute reset, synchronized in ring_clk
    input  wire        ring_in_valid,
    input  wire [47:0] ring_in_data,
    output reg         ring_out_valid,
    output reg  [47:0] ring_out_data,

    // clk domain
    input  wire        clk,
    input  wire        compute_rst_n,        // compute reset, synchronized in clk
    input  wire        ring_rst_n_clk,       // ring reset, synchronized in clk
    output wire        request_valid,
    output wire [47:0] request_data,
    input  wire        response_valid,
    input  wire [47:0] response_data
);

    localparam COPY_BITS = 3;
    localparam COPY_DEPTH = 1 << COPY_BITS;

    // RING SIDE STATE
    // Both FIFOs' ring-side pointers are held empty during either reset.
    // While the compute side is down every word is answered here with an error.
    wire ring_side_rst_n;
    wire compute_down;

    assign ring_side_rst_n = ring_rst_n & compute_rst_n_ring;
    assign compute_down = ~compute_rst_n_ring;

    // RING INPUT PIPELINE
    // Each word waits two cycles, as long as ring_rst_n takes through its
    // synchronizer, so a word is taken exactly when the pin was high at the edge
    // that sampled it. The first word after the pin rises is not lost.
    reg  [1:0]           input_valid;
    reg  [47:0]          input_word [0:1];

    always @(posedge ring_clk) begin
        input_valid <= {input_valid[0], ring_in_valid};
        input_word[0] <= ring_in_data;
        input_word[1] <= input_word[0];
    end

    // REQUEST COPIES
    // Every accepted word keeps a copy until it is answered. A copy marked pending
    // waits for its response from the compute side, the others are answered from
    // the copy with done and status set.
    reg  [47:0]          copy_word [0:COPY_DEPTH-1];
    reg  [COPY_DEPTH-1:0] copy_pending;
    reg  [COPY_BITS:0]   copy_head;
    reg  [COPY_BITS:0]   copy_tail;

    wire                 copy_empty;
    wire                 copy_full;
    wire [47:0]          head_word;
    wire                 head_pending;
    wire                 accept;
    wire                 request_push;
    wire                 request_full;
    wire                 response_empty;
    wire [47:0]          response_word;
    wire                 answer_error;
    wire                 answer_response;
    wire [47:0]          error_word;

    assign copy_empty = (copy_head == copy_tail);
    assign copy_full = (copy_head[COPY_BITS-1:0] == copy_tail[COPY_BITS-1:0]) & (copy_head[COPY_BITS] != copy_tail[COPY_BITS]);
    assign head_word = copy_word[copy_head[COPY_BITS-1:0]];
    assign head_pending = copy_pending[copy_head[COPY_BITS-1:0]] & ~compute_down;

    assign accept = ring_rst_n & input_valid[1] & ~copy_full;
    assign request_push = accept & ~compute_down & ~request_full;

    assign answer_error = ~copy_empty & ~head_pending;
    assign answer_response = ~copy_empty & head_pending & ~response_empty;

    // a word that is already done passes unchanged
    assign error_word = {head_word[47], 1'b1, head_word[45] | ~head_word[46], head_word[44:0]};

    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            copy_head <= {(COPY_BITS+1){1'b0}};
            copy_tail <= {(COPY_BITS+1){1'b0}};
        end else begin
            if (accept) begin
                copy_tail <= copy_tail + 1'b1;
            end
            if (answer_error | answer_response) begin
                copy_head <= copy_head + 1'b1;
            end
        end
    end

    always @(posedge ring_clk) begin
        if (accept) begin
            copy_word[copy_tail[COPY_BITS-1:0]] <= input_word[1];
        end
    end

    genvar k;
    generate
        for (k = 0; k < COPY_DEPTH; k = k + 1) begin : pending
            always @(posedge ring_clk) begin
                if (compute_down) begin
                    copy_pending[k] <= 1'b0;
                end else if (accept && copy_tail[COPY_BITS-1:0] == k) begin
                    copy_pending[k] <= request_push;
                end
            end
        end
    endgenerate

    // RING OUTPUT REGISTER
    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            ring_out_valid <= 1'b0;
        end else begin
            ring_out_valid <= answer_error | answer_response;
        end
    end

    always @(posedge ring_clk) begin
        if (answer_response) begin
            ring_out_data <= response_word;
        end else if (answer_error) begin
            ring_out_data <= error_word;
        end
    end

    // CLK SIDE HOLD
    // The clk side stops at once on either reset, seen through its own
    // synchronizers, and resumes only after the ring side has flushed and released
    // its pointers for that same reset, as the echo of the ring side's reset shows.
    // So the clk side never reads a pointer of the ring side that jumps back to zero,
    // whichever domain sees a reset first.
    wire ring_rst_n_echo;
    wire compute_rst_n_echo;
    wire clk_side_rst_n;
    wire freeze;
    reg  ring_hold;
    reg  ring_echo_seen;
    reg  compute_hold;
    reg  compute_echo_seen;

    kf_sync u_ring_reset_echo (
        .clk (clk),
        .d   (ring_rst_n),
        .q   (ring_rst_n_echo)
    );

    kf_sync u_compute_reset_echo (
        .clk (clk),
        .d   (compute_rst_n_ring),
        .q   (compute_rst_n_echo)
    );

    assign clk_side_rst_n = ring_rst_n_echo & compute_rst_n_echo;
    assign freeze = ~compute_rst_n | ~ring_rst_n_clk | ring_hold | compute_hold;

    always @(posedge clk) begin
        if (!ring_rst_n_clk) begin
            ring_hold <= 1'b1;
        end else if (ring_echo_seen & ring_rst_n_echo) begin
            ring_hold <= 1'b0;
        end
    end

    always @(posedge clk) begin
        ring_echo_seen <= ring_hold & (ring_echo_seen | ~ring_rst_n_echo);
    end

    always @(posedge clk) begin
        if (!compute_rst_n) begin
            compute_hold <= 1'b1;
        end else if (compute_echo_seen & compute_rst_n_echo) begin
            compute_hold <= 1'b0;
        end
    end

    always @(posedge clk) begin
        compute_echo_seen <= compute_hold & (compute_echo_seen | ~compute_rst_n_echo);
    end

    // REQUEST FIFO (ring_clk to clk)
    // The FIFO carries the index of the copy, and the clk side reads the word from
    // the copy itself. A pending copy stays unchanged until its response is back,
    // so it is stable whenever its index can be read.
    wire                 request_empty;
    wire [COPY_BITS-1:0] request_index;

    kf_async_fifo #(
        .WIDTH        (COPY_BITS),
        .ADDRESS_BITS (3)
    ) u_request_fifo (
        .write_clk    (ring_clk),
        .write_rst_n  (ring_side_rst_n),
        .write_enable (request_push),
        .write_data   (copy_tail[COPY_BITS-1:0]),
        .write_full   (request_full),
        .read_clk     (clk),
        .read_rst_n   (clk_side_rst_n),
        .read_enable  (~freeze),
        .read_data    (request_index),
        .read_empty   (request_empty)
    );

    assign request_valid = ~freeze & ~request_empty;
    assign request_data = copy_word[request_index];

    // RESPONSE FIFO (clk to ring_clk)
    // It cannot fill, because every word in it has a pending copy and the copies
    // are no more than its depth, so its full flag is left open.
    /* verilator lint_off PINCONNECTEMPTY */
    kf_async_fifo #(
        .WIDTH        (48),
        .ADDRESS_BITS (3)
    ) u_response_fifo (
        .write_clk    (clk),
        .write_rst_n  (clk_side_rst_n),
        .write_enable (response_valid & ~freeze),
        .write_data   (response_data),
        .write_full   (),
        .read_clk     (ring_clk),
        .read_rst_n   (ring_side_rst_n),
        .read_enable  (answer_response),
        .read_data    (response_word),
        .read_empty   (response_empty)
    );
    /* verilator lint_on PINCONNECTEMPTY */

endmodule
