// Ring bridge between the ring_clk ports and the compute-clock ring.
module kf_ring_bridge (
    // ring_clk domain
    input  wire        ring_clk,
    input  wire        ring_rst_n,           // ring reset, synchronized in ring_clk
    input  wire        ring_in_valid,
    input  wire [47:0] ring_in_data,
    output reg         ring_out_valid,
    output reg  [47:0] ring_out_data,

    // clk domain
    input  wire        clk,
    input  wire        compute_rst_n,        // compute reset, synchronized in clk
    input  wire        ring_rst_n_clk,       // ring reset, synchronized in clk
    output reg         request_valid,
    output wire [47:0] request_data,
    input  wire        response_valid,
    input  wire [47:0] response_data
);

    localparam [47:0] LOST_WORD = {1'b0, 1'b1, 1'b1, 45'd0};

    // RING INPUT REGISTER
    // Every word on ring_in flips the toggle, in reset too. The compute side
    // decides which words are taken, because ring_rst_n reaches this side two
    // cycles late and the word after it rises would be lost. With no word in
    // reset the toggle is cleared to a known value, and the cleared loaded bit
    // tells the compute side that this flip brought no word.
    // The word is loaded on every falling edge, half a period from the edge
    // that launches it at the port, so it needs no hold padding and no enable
    // loop. It is the word of the cycle whose closing edge flips the toggle.
    reg  [47:0] input_word;
    reg         input_loaded;
    reg         input_toggle;

    always @(negedge ring_clk) begin
        input_word <= ring_in_data;
    end

    always @(posedge ring_clk) begin
        if (ring_in_valid) begin
            input_toggle <= ~input_toggle;
            input_loaded <= 1'b1;
        end else if (!ring_rst_n) begin
            input_toggle <= 1'b0;
            input_loaded <= 1'b0;
        end
    end

    // RING RESET ON THE COMPUTE SIDE
    // A word is taken only when ring_rst_n was high both five and two cycles
    // before its toggle is seen here, which brackets the ring_clk edge that
    // sampled it. The write pointer of the response queue is cleared from the
    // later of the two only, at least five cycles after ring_rst_n falls, so
    // that the ring side's reset synchronizer has always taken the fall before
    // the pointer's jump can reach the ring side's logic.
    reg  [2:0]  ring_reset_history;
    wire        ring_open;

    always @(posedge clk) begin
        ring_reset_history <= {ring_reset_history[1:0], ring_rst_n_clk};
    end

    assign ring_open = ring_rst_n_clk & ring_reset_history[2];

    // REQUEST CAPTURE
    // Only the toggle passes a synchronizer. The word behind it is read two to
    // four cycles after the toggle flipped. It was loaded half a ring_clk
    // period before that flip and stays for half a period after it (10 compute
    // cycles), so it is stable here and needs no synchronizer of its own.
    wire        toggle_synced;
    reg         toggle_seen;
    wire        word_arrived;
    reg  [47:0] request_word;
    reg         request_loaded;
    reg         request_taken;
    wire        request_new;

    kf_sync u_request_sync (
        .clk (clk),
        .d   (input_toggle),
        .q   (toggle_synced)
    );

    always @(posedge clk) begin
        toggle_seen <= toggle_synced;
    end

    assign word_arrived = toggle_synced ^ toggle_seen;

    always @(posedge clk) begin
        if (word_arrived) begin
            request_word <= input_word;
            request_loaded <= input_loaded;
        end
    end

    always @(posedge clk) begin
        if (!ring_open) begin
            request_taken <= 1'b0;
        end else begin
            request_taken <= word_arrived;
        end
    end

    assign request_new = request_taken & request_loaded;
    assign request_data = request_word;

    // FORWARD OR REFUSE
    // The compute side of the bridge runs through rst_n and answers for the
    // compute domain: a new word comes back with done and status set, and a
    // request lost in the compute ring gets the lost word in its place.
    wire        forward;
    reg  [1:0]  outstanding;                 // requests in the compute ring, at most two
    reg         refusal_pending;
    wire        write_response;
    wire        write_lost;
    wire        write_refusal;
    wire        queue_write;
    wire [47:0] queue_word;

    assign forward = request_new & compute_rst_n;
    assign write_response = ring_open & compute_rst_n & response_valid;
    assign write_lost = ring_open & ~compute_rst_n & (outstanding != 2'd0);
    assign write_refusal = refusal_pending & ~write_lost;

    always @(posedge clk) begin
        if (!ring_open) begin
            request_valid <= 1'b0;
        end else begin
            request_valid <= forward;
        end
    end

    always @(posedge clk) begin
        if (!ring_open) begin
            outstanding <= 2'd0;
        end else if (forward & ~write_response) begin
            outstanding <= outstanding + 2'd1;
        end else if (~forward & (write_response | write_lost)) begin
            outstanding <= outstanding - 2'd1;
        end
    end

    always @(posedge clk) begin
        if (!ring_open) begin
            refusal_pending <= 1'b0;
        end else if (request_new & ~compute_rst_n) begin
            refusal_pending <= 1'b1;
        end else if (write_refusal) begin
            refusal_pending <= 1'b0;
        end
    end

    assign queue_write = write_response | write_lost | write_refusal;
    assign queue_word = write_response ? response_data :
                        write_lost ? LOST_WORD :
                        {request_word[47], 1'b1, 1'b1, request_word[44:0]};

    // RESPONSE QUEUE (clk to ring_clk)
    // At one request a ring_clk cycle no more than four of the eight entries are
    // in use, so the full flag is left open, and the writer never reaches the
    // entry that was read last.
    wire        response_empty;
    wire [2:0]  response_pointer;
    wire [47:0] response_word;
    reg  [2:0]  output_address;

    /* verilator lint_off PINCONNECTEMPTY */
    kf_async_fifo #(
        .WIDTH        (48),
        .ADDRESS_BITS (3)
    ) u_response_fifo (
        .write_clk    (clk),
        .write_rst_n  (ring_reset_history[2]),
        .write_enable (queue_write),
        .write_data   (queue_word),
        .write_full   (),
        .read_clk     (ring_clk),
        .read_rst_n   (ring_rst_n),
        .read_enable  (1'b1),
        .read_address (output_address),
        .read_pointer (response_pointer),
        .read_data    (response_word),
        .read_empty   (response_empty)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // OUTPUT ADDRESS
    // The read side's state is settled by the falling edge, so the word for
    // the next rising edge is chosen there: the head entry when it is read,
    // else the entry read last, which holds the word already on ring_out. The
    // output register thus needs no enable loop and no hold padding. After a
    // ring reset, while ring_out_valid is 0, ring_out_data shows entry 7.
    always @(negedge ring_clk) begin
        if (ring_rst_n & ~response_empty) begin
            output_address <= response_pointer;
        end else begin
            output_address <= response_pointer - 3'd1;
        end
    end

    // RING OUTPUT REGISTER
    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            ring_out_valid <= 1'b0;
        end else begin
            ring_out_valid <= ~response_empty;
        end
    end

    always @(posedge ring_clk) begin
        ring_out_data <= response_word;
    end

endmodule
