// Duplicate removal and ranking of the eight tracks of a crossing.
module kf_merge (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         frame,               // frame marker leaving tile 7
    input  wire         track_in_valid,
    input  wire [106:0] track_in_data,
    output reg          track_valid,
    output reg  [106:0] track_data,
    output reg  [2:0]   duplicates_removed,
    input  wire [7:0]   minimum_quality,
    output wire         below_count
);

`include "kf_tile_schedule.vh"

    localparam FRAME_CYCLES = 25;
    localparam [4:0] LAST_PHASE = FRAME_CYCLES - 1;
    localparam [31:0] FIRST_SLOT = TRACK_OFFSET % FRAME_CYCLES;
    localparam [4:0] FIRST_SLOT_PHASE = FIRST_SLOT[4:0];

    // Number of ones in a word with at most seven set bits.
    function [2:0] count_ones;
        input [7:0] bits;
        integer b;
        begin
            count_ones = 3'd0;
            for (b = 0; b < 8; b = b + 1) begin
                count_ones = count_ones + {2'b00, bits[b]};
            end
        end
    endfunction

    // FRAME PHASE
    // Tile 7 sends its own track TRACK_OFFSET cycles after its marker and the
    // tracks of tiles 6 to 0 in the seven cycles after it.
    reg  [4:0]   phase;

    always @(posedge clk) begin
        if (!rst_n) begin
            phase <= 5'd0;
        end else if (frame) begin
            phase <= 5'd1;
        end else if (phase == LAST_PHASE) begin
            phase <= 5'd0;
        end else begin
            phase <= phase + 5'd1;
        end
    end

    // ARRIVAL REGISTER
    reg          arrival_live;
    reg  [2:0]   arrival_slot;               // 0 for tile 7 up to 7 for tile 0
    reg          arrival_valid;
    reg  [106:0] arrival_data;

    always @(posedge clk) begin
        if (!rst_n) begin
            arrival_live <= 1'b0;
            arrival_slot <= 3'd0;
        end else begin
            if (phase == FIRST_SLOT_PHASE) begin
                arrival_live <= 1'b1;
                arrival_slot <= 3'd0;
            end else begin
                arrival_live <= arrival_live & (arrival_slot != 3'd7);
                arrival_slot <= arrival_slot + 3'd1;
            end
        end
    end

    always @(posedge clk) begin
        arrival_data <= track_in_data;
    end

    // MINIMUM TRACK QUALITY
    // A track below the minimum enters the store as not valid.
    wire         arrival_valid_next;
    wire         arrival_valid_passed;

    assign arrival_valid_next = rst_n & track_in_valid;

    kf_quality_filter u_quality_filter (
        .clk          (clk),
        .reset        (~rst_n),
        .phase_n      (~phase),
        .live_n       (~arrival_live),
        .valid_next   (arrival_valid_next),
        .quality      (track_in_data[106:99]),
        .minimum      (minimum_quality),
        .valid_passed (arrival_valid_passed),
        .below_count  (below_count)
    );

    always @(posedge clk) begin
        arrival_valid <= arrival_valid_passed;
    end

    // ARRIVAL AGAINST THE EARLIER SLOTS
    // A later slot holds a lower tile number, so it wins a tie of quality and |q|.
    // The arrival's |q| is compared without forming it: a positive q against the
    // stored |q|, a negative q against the stored -|q|. Both are kept per slot,
    // which takes the negation out of the compare cycle.
    wire [7:0]   arrival_quality;
    wire [17:0]  arrival_q;
    wire         arrival_negative;
    wire [17:0]  arrival_magnitude;
    wire [17:0]  arrival_negated;

    assign arrival_quality = arrival_data[106:99];
    assign arrival_q = arrival_data[98:81];
    assign arrival_negative = arrival_q[17];
    assign arrival_magnitude = arrival_negative ? (~arrival_q + 18'd1) : arrival_q;
    assign arrival_negated = arrival_negative ? arrival_q : (~arrival_q + 18'd1);

    reg  [7:0]   store_valid;
    reg  [106:0] store_data [0:7];
    reg  [17:0]  store_magnitude [0:6];
    reg  [17:0]  store_negated [0:6];
    reg  [27:0]  beats;                      // pair (n, i) with i < n: slot n ranks above slot i
    reg  [27:0]  shares;                     // pair (n, i) with i < n: the two share a hit

    wire [6:0]   arrival_better;
    wire [6:0]   arrival_shares;

    genvar i;
    genvar j;
    generate
        for (i = 0; i < 7; i = i + 1) begin : compare
            wire [7:0]  stored_quality;
            wire        magnitude_not_above;
            wire [14:0] arrival_refs;
            wire [14:0] stored_refs;
            wire [2:0]  station_shared;

            assign stored_quality = store_data[i][106:99];
            assign magnitude_not_above = arrival_negative ? ($signed(arrival_q) >= $signed(store_negated[i])) : (arrival_q <= store_magnitude[i]);
            assign arrival_better[i] = (arrival_quality > stored_quality) | ((arrival_quality == stored_quality) & magnitude_not_above);

            // same station, both found, same side and index
            assign arrival_refs = arrival_data[14:0];
            assign stored_refs = store_data[i][14:0];
            assign station_shared[0] = arrival_refs[4] & stored_refs[4] & (arrival_refs[3:0] == stored_refs[3:0]);
            assign station_shared[1] = arrival_refs[9] & stored_refs[9] & (arrival_refs[8:5] == stored_refs[8:5]);
            assign station_shared[2] = arrival_refs[14] & stored_refs[14] & (arrival_refs[13:10] == stored_refs[13:10]);
            assign arrival_shares[i] = |station_shared;
        end
    endgenerate

    // STORE
    generate
        for (i = 0; i < 8; i = i + 1) begin : slot
            wire write;

            assign write = arrival_live & (arrival_slot == i);

            always @(posedge clk) begin
                if (!rst_n) begin
                    store_valid[i] <= 1'b0;
                end else if (write) begin
                    store_valid[i] <= arrival_valid;
                end
            end

            always @(posedge clk) begin
                if (write) begin
                    store_data[i] <= arrival_data;
                end
            end

            if (i < 7) begin : earlier_slot
                always @(posedge clk) begin
                    if (write) begin
                        store_magnitude[i] <= arrival_magnitude;
                        store_negated[i] <= arrival_negated;
                    end
                end
            end

            for (j = 0; j < i; j = j + 1) begin : pair
                always @(posedge clk) begin
                    if (write) begin
                        beats[i * (i - 1) / 2 + j] <= arrival_better[j];
                        shares[i * (i - 1) / 2 + j] <= arrival_shares[j];
                    end
                end
            end
        end
    endgenerate

    // PAIR RELATIONS
    // ranks_above[8*i + j]: slot i ranks above slot j. shared[8*i + j]: they share a hit.
    wire [63:0]  ranks_above;
    wire [63:0]  shared;

    generate
        for (i = 0; i < 8; i = i + 1) begin : row
            for (j = 0; j < 8; j = j + 1) begin : column
                if (j == i) begin : self
                    assign ranks_above[8 * i + j] = 1'b0;
                    assign shared[8 * i + j] = 1'b0;
                end else if (j < i) begin : later_row
                    assign ranks_above[8 * i + j] = beats[i * (i - 1) / 2 + j];
                    assign shared[8 * i + j] = shares[i * (i - 1) / 2 + j];
                end else begin : earlier_row
                    assign ranks_above[8 * i + j] = ~beats[j * (j - 1) / 2 + i];
                    assign shared[8 * i + j] = shares[j * (j - 1) / 2 + i];
                end
            end
        end
    endgenerate

    // REMOVAL
    // A track goes if any valid track ranked above it shares a hit with it,
    // whether that track goes or not, so the result is free of arrival order.
    reg          complete;

    always @(posedge clk) begin
        if (!rst_n) begin
            complete <= 1'b0;
        end else begin
            complete <= arrival_live & (arrival_slot == 3'd7);
        end
    end

    wire [7:0]   removed;
    wire [7:0]   survivor;

    generate
        for (i = 0; i < 8; i = i + 1) begin : removal
            wire [7:0] removers;

            for (j = 0; j < 8; j = j + 1) begin : other
                assign removers[j] = store_valid[j] & shared[8 * j + i] & ranks_above[8 * j + i];
            end

            assign removed[i] = |removers;
        end
    endgenerate

    assign survivor = store_valid & ~removed;

    // SELECTION
    // One track a cycle: the best of the remaining survivors, four at most.
    reg  [7:0]   remaining;
    reg  [7:0]   pick;                       // one-hot slot of the track to send next
    reg  [1:0]   picks_left;

    wire [7:0]   candidates;
    wire [7:0]   best;
    wire         more;

    assign candidates = complete ? survivor : remaining;
    assign more = complete | (picks_left != 2'd0);

    generate
        for (i = 0; i < 8; i = i + 1) begin : choose
            wire [7:0] outranked;

            for (j = 0; j < 8; j = j + 1) begin : other
                assign outranked[j] = candidates[j] & ranks_above[8 * j + i];
            end

            assign best[i] = candidates[i] & ~|outranked;
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            remaining <= 8'd0;
            pick <= 8'd0;
            picks_left <= 2'd0;
            duplicates_removed <= 3'd0;
        end else begin
            remaining <= candidates & ~best;
            pick <= more ? best : 8'd0;
            if (complete) begin
                picks_left <= 2'd3;
            end else if (picks_left != 2'd0) begin
                picks_left <= picks_left - 2'd1;
            end
            duplicates_removed <= complete ? count_ones(store_valid & removed) : 3'd0;
        end
    end

    // OUTPUT REGISTER
    reg  [106:0] selected;

    integer n;
    always @(*) begin
        selected = 107'd0;
        for (n = 0; n < 8; n = n + 1) begin
            selected = selected | ({107{pick[n]}} & store_data[n]);
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            track_valid <= 1'b0;
        end else begin
            track_valid <= |pick;
        end
    end

    always @(posedge clk) begin
        track_data <= selected;
    end

endmodule
