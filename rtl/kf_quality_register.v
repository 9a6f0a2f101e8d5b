// Minimum track quality register and its counter at ring node 0.
(* keep_hierarchy *)
module kf_quality_register (
    input  wire        clk,
    input  wire        reset,                // node reset, active high
    input  wire        word_valid_n,         // word register valid, inverted
    input  wire [47:0] word_n,               // word register, inverted
    input  wire        below_count,          // one track dropped, from the merge unit
    input  wire        status_next,          // ring output register input, status
    input  wire [31:0] data_next,            // ring output register input, data
    output wire        status_answer,
    output wire [31:0] data_answer,
    output reg  [7:0]  minimum
);

    // The released netlist holds node 0's registers by their inverted outputs
    // only, so the ports take those and the patch needs no border inverters.
    wire [47:0] word;
    wire        word_valid;

    assign word = ~word_n;
    assign word_valid = ~word_valid_n;

    // DECODE
    wire        mine;
    wire        word_read;
    wire        address_minimum;
    wire        address_count;
    wire        minimum_in_range;
    wire        write_minimum;
    wire        read_new;

    assign mine = word_valid & ~word[46] & (word[44:41] == 4'd0);
    assign word_read = word[47];
    assign address_minimum = (word[40:32] == 9'h001);
    assign address_count = (word[40:32] == 9'h025);
    assign minimum_in_range = (word[31:8] == 24'd0);
    assign write_minimum = mine & ~word_read & address_minimum & minimum_in_range;
    assign read_new = mine & word_read & (address_minimum | address_count);

    // MINIMUM TRACK QUALITY
    always @(posedge clk) begin
        if (reset) begin
            minimum <= 8'd0;
        end else if (write_minimum) begin
            minimum <= word[7:0];
        end
    end

    // TRACKS BELOW THE MINIMUM
    // The increment is registered on arrival, as for the other top counters.
    // The counter is built of byte lanes, each carried into by the all-ones
    // flags of the lanes below it, so that no carry ripples through more than
    // one byte in a cycle.
    reg         below_increment;
    reg  [31:0] below_counter;
    wire [3:0]  lane_full;
    wire [3:0]  lane_carry;

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : byte_lane
            assign lane_full[lane] = &below_counter[8 * lane + 7:8 * lane];

            always @(posedge clk) begin
                if (reset) begin
                    below_counter[8 * lane + 7:8 * lane] <= 8'd0;
                end else begin
                    below_counter[8 * lane + 7:8 * lane] <= below_counter[8 * lane + 7:8 * lane] + {7'd0, lane_carry[lane]};
                end
            end
        end
    endgenerate

    assign lane_carry[0] = below_increment;
    assign lane_carry[1] = below_increment & lane_full[0];
    assign lane_carry[2] = below_increment & lane_full[0] & lane_full[1];
    assign lane_carry[3] = below_increment & lane_full[0] & lane_full[1] & lane_full[2];

    always @(posedge clk) begin
        if (reset) begin
            below_increment <= 1'b0;
        end else begin
            below_increment <= below_count;
        end
    end

    // ANSWER
    assign status_answer = status_next & ~(read_new | write_minimum);
    assign data_answer = ~read_new ? data_next : (address_minimum ? {24'd0, minimum} : below_counter);

endmodule
