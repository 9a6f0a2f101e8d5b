// Eight-word FIFO that holds hits while their buffer port is busy.
module kf_hold_fifo #(
    parameter WIDTH = 40
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             push,
    input  wire [WIDTH-1:0] push_data,
    input  wire             pop,
    output wire             empty,
    output wire [WIDTH-1:0] head
);

    reg [WIDTH-1:0] words [0:7];
    reg [2:0]       read_pointer;
    reg [2:0]       write_pointer;
    reg [3:0]       count;

    assign empty = count == 4'd0;
    assign head = words[read_pointer];

    // STORAGE
    always @(posedge clk) begin
        if (push) begin
            words[write_pointer] <= push_data;
        end
    end

    // POINTERS
    always @(posedge clk) begin
        if (!rst_n) begin
            read_pointer <= 3'd0;
            write_pointer <= 3'd0;
            count <= 4'd0;
        end else begin
            if (push) begin
                write_pointer <= write_pointer + 3'd1;
            end
            if (pop) begin
                read_pointer <= read_pointer + 3'd1;
            end
            count <= count + {3'd0, push} - {3'd0, pop};
        end
    end

endmodule
