// Ring node 0: the seed latency register A and the top counters.
module kf_top_ring_node (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        ring_in_valid,
    input  wire [47:0] ring_in_data,
    output reg         ring_out_valid,
    output reg  [47:0] ring_out_data,

    output reg  [4:0]  a_value,

    input  wire [5:0]  hits_received,        // own1, own2, own3, nbr1, nbr2, nbr3
    input  wire [5:0]  hits_dropped,
    input  wire [1:0]  seeds_received,
    input  wire [1:0]  seeds_ignored,
    input  wire        bx_mismatch,
    input  wire [2:0]  duplicates_removed,
    input  wire        track_sent,
    output wire [7:0]  minimum_quality,
    input  wire        below_count
);

    localparam COUNTERS = 17;

    // INCREMENT REGISTERS
    // The increments are registered on arrival, because the feeder and the merge
    // unit stand far from node 0. Counts lag their events by one cycle.
    reg  [5:0] hits_received_reg;
    reg  [5:0] hits_dropped_reg;
    reg  [1:0] seeds_received_reg;
    reg  [1:0] seeds_ignored_reg;
    reg        bx_mismatch_reg;
    reg  [2:0] duplicates_removed_reg;
    reg        track_sent_reg;

    always @(posedge clk) begin
        if (!rst_n) begin
            hits_received_reg <= 6'd0;
            hits_dropped_reg <= 6'd0;
            seeds_received_reg <= 2'd0;
            seeds_ignored_reg <= 2'd0;
            bx_mismatch_reg <= 1'b0;
            duplicates_removed_reg <= 3'd0;
            track_sent_reg <= 1'b0;
        end else begin
            hits_received_reg <= hits_received;
            hits_dropped_reg <= hits_dropped;
            seeds_received_reg <= seeds_received;
            seeds_ignored_reg <= seeds_ignored;
            bx_mismatch_reg <= bx_mismatch;
            duplicates_removed_reg <= duplicates_removed;
            track_sent_reg <= track_sent;
        end
    end

    // COUNTERS
    // Index 0..5 hits received, 6..11 hits dropped, 12 seeds received, 13 seeds
    // ignored, 14 bx_start mismatches, 15 duplicates removed, 16 tracks sent.
    reg  [31:0] counter [0:COUNTERS-1];
    wire [2:0]  increment [0:COUNTERS-1];

    genvar i;
    generate
        for (i = 0; i < 6; i = i + 1) begin : hit_increment
            assign increment[i] = {2'b00, hits_received_reg[i]};
            assign increment[6 + i] = {2'b00, hits_dropped_reg[i]};
        end
    endgenerate

    assign increment[12] = {1'b0, seeds_received_reg};
    assign increment[13] = {1'b0, seeds_ignored_reg};
    assign increment[14] = {2'b00, bx_mismatch_reg};
    assign increment[15] = duplicates_removed_reg;
    assign increment[16] = {2'b00, track_sent_reg};

    generate
        for (i = 0; i < COUNTERS; i = i + 1) begin : count
            always @(posedge clk) begin
                if (!rst_n) begin
                    counter[i] <= 32'd0;
                end else begin
                    counter[i] <= counter[i] + {29'd0, increment[i]};
                end
            end
        end
    endgenerate

    // RING INPUT REGISTER
    reg         word_valid;
    reg  [47:0] word;

    always @(posedge clk) begin
        if (!rst_n) begin
            word_valid <= 1'b0;
        end else begin
            word_valid <= ring_in_valid;
        end
    end

    always @(posedge clk) begin
        word <= ring_in_data;
    end

    // ADDRESS DECODE
    wire        word_read;
    wire        word_done;
    wire [3:0]  word_node;
    wire [8:0]  word_address;
    wire [31:0] word_data;
    wire        mine;
    wire        address_a;
    wire        a_in_range;
    reg         counter_mapped;
    reg  [31:0] counter_value;

    assign word_read = word[47];
    assign word_done = word[46];
    assign word_node = word[44:41];
    assign word_address = word[40:32];
    assign word_data = word[31:0];
    assign mine = word_valid & ~word_done & (word_node == 4'd0);
    assign address_a = (word_address == 9'h000);
    assign a_in_range = (word_data >= 32'd1) & (word_data <= 32'd28);

    always @(*) begin
        counter_mapped = 1'b1;
        case (word_address)
            9'h010: counter_value = counter[0];
            9'h011: counter_value = counter[1];
            9'h012: counter_value = counter[2];
            9'h013: counter_value = counter[3];
            9'h014: counter_value = counter[4];
            9'h015: counter_value = counter[5];
            9'h018: counter_value = counter[6];
            9'h019: counter_value = counter[7];
            9'h01a: counter_value = counter[8];
            9'h01b: counter_value = counter[9];
            9'h01c: counter_value = counter[10];
            9'h01d: counter_value = counter[11];
            9'h020: counter_value = counter[12];
            9'h021: counter_value = counter[13];
            9'h022: counter_value = counter[14];
            9'h023: counter_value = counter[15];
            9'h024: counter_value = counter[16];
            default: begin
                counter_mapped = 1'b0;
                counter_value = 32'd0;
            end
        endcase
    end

    // ANSWER
    wire        read_ok;
    wire        write_a;
    wire        status_error;
    wire [31:0] answer_data;

    assign read_ok = word_read & (address_a | counter_mapped);
    assign write_a = mine & ~word_read & address_a & a_in_range;
    assign status_error = ~(read_ok | write_a);
    assign answer_data = ~read_ok ? word_data : (address_a ? {27'd0, a_value} : counter_value);

    // RING OUTPUT REGISTER
    always @(posedge clk) begin
        if (!rst_n) begin
            ring_out_valid <= 1'b0;
        end else begin
            ring_out_valid <= word_valid;
        end
    end

    reg  [47:0] ring_out_next;

    always @(*) begin
        if (mine) begin
            ring_out_next = {word_read, 1'b1, status_error, word_node, word_address, answer_data};
        end else if (!word_done && word_node != 4'd0) begin
            ring_out_next = {word[47:45], word_node - 4'd1, word[40:0]};
        end else begin
            ring_out_next = word;
        end
    end

    // MINIMUM TRACK QUALITY
    // Addresses 0x001 and 0x025 answer from their own module, which replaces
    // the status and data at the output register's input.
    wire        status_answer;
    wire [31:0] data_answer;

    kf_quality_register u_quality_register (
        .clk           (clk),
        .reset         (~rst_n),
        .word_valid_n  (~word_valid),
        .word_n        (~word),
        .below_count   (below_count),
        .status_next   (ring_out_next[45]),
        .data_next     (ring_out_next[31:0]),
        .status_answer (status_answer),
        .data_answer   (data_answer),
        .minimum       (minimum_quality)
    );

    always @(posedge clk) begin
        ring_out_data <= {ring_out_next[47:46], status_answer, ring_out_next[44:32], data_answer};
    end

    // SEED LATENCY REGISTER
    always @(posedge clk) begin
        if (!rst_n) begin
            a_value <= 5'd2;
        end else if (write_a) begin
            a_value <= word_data[4:0];
        end
    end

endmodule
