// Asynchronous FIFO with its storage on the write side and Gray-coded pointers through two-flop synchronizers.
module kf_async_fifo #(
    parameter WIDTH = 48,
    parameter ADDRESS_BITS = 3
) (
    input  wire                    write_clk,
    input  wire                    write_rst_n,
    input  wire                    write_enable,
    input  wire [WIDTH-1:0]        write_data,
    output wire                    write_full,

    input  wire                    read_clk,
    input  wire                    read_rst_n,
    input  wire                    read_enable,
    input  wire [ADDRESS_BITS-1:0] read_address,
    output wire [ADDRESS_BITS-1:0] read_pointer,
    output wire [WIDTH-1:0]        read_data,
    output wire                    read_empty
);

    localparam DEPTH = 1 << ADDRESS_BITS;
    localparam POINTER_BITS = ADDRESS_BITS + 1;

    // POINTER CODES
    // Only the Gray pointers are registers, so each side holds the fewest flops.
    function [POINTER_BITS-1:0] gray_to_binary;
        input [POINTER_BITS-1:0] gray;
        integer i;
        begin
            gray_to_binary[POINTER_BITS-1] = gray[POINTER_BITS-1];
            for (i = POINTER_BITS - 2; i >= 0; i = i - 1) begin
                gray_to_binary[i] = gray_to_binary[i + 1] ^ gray[i];
            end
        end
    endfunction

    function [POINTER_BITS-1:0] next_gray;
        input [POINTER_BITS-1:0] gray;
        reg   [POINTER_BITS-1:0] binary;
        begin
            binary = gray_to_binary(gray) + 1'b1;
            next_gray = binary ^ (binary >> 1);
        end
    endfunction

    reg  [WIDTH-1:0]        memory [0:DEPTH-1];
    reg  [POINTER_BITS-1:0] write_gray;
    reg  [POINTER_BITS-1:0] read_gray;
    wire [POINTER_BITS-1:0] write_gray_synced;
    wire [POINTER_BITS-1:0] read_gray_synced;

    // WRITE SIDE
    /* verilator lint_off UNUSEDSIGNAL */
    wire [POINTER_BITS-1:0] write_binary;
    /* verilator lint_on UNUSEDSIGNAL */
    wire                    write_push;

    assign write_binary = gray_to_binary(write_gray);
    assign write_full = (write_gray == {~read_gray_synced[POINTER_BITS-1:POINTER_BITS-2], read_gray_synced[POINTER_BITS-3:0]});
    assign write_push = write_rst_n & write_enable & ~write_full;

    always @(posedge write_clk) begin
        if (!write_rst_n) begin
            write_gray <= {POINTER_BITS{1'b0}};
        end else if (write_push) begin
            write_gray <= next_gray(write_gray);
        end
    end

    always @(posedge write_clk) begin
        if (write_push) begin
            memory[write_binary[ADDRESS_BITS-1:0]] <= write_data;
        end
    end

    // READ SIDE
    // Words are read straight from the write side's storage, at an address
    // that the reader chooses. A word is stable from the moment the
    // synchronized write pointer passes it until the writer comes round to
    // its entry again.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [POINTER_BITS-1:0] read_binary;
    /* verilator lint_on UNUSEDSIGNAL */
    wire                    read_pop;

    assign read_binary = gray_to_binary(read_gray);
    assign read_pointer = read_binary[ADDRESS_BITS-1:0];
    assign read_empty = (read_gray == write_gray_synced);
    assign read_pop = read_rst_n & read_enable & ~read_empty;
    assign read_data = memory[read_address];

    always @(posedge read_clk) begin
        if (!read_rst_n) begin
            read_gray <= {POINTER_BITS{1'b0}};
        end else if (read_pop) begin
            read_gray <= next_gray(read_gray);
        end
    end

    // POINTER SYNCHRONIZERS
    genvar i;
    generate
        for (i = 0; i < POINTER_BITS; i = i + 1) begin : pointer_sync
            kf_sync u_write_to_read (
                .clk (read_clk),
                .d   (write_gray[i]),
                .q   (write_gray_synced[i])
            );

            kf_sync u_read_to_write (
                .clk (write_clk),
                .d   (read_gray[i]),
                .q   (read_gray_synced[i])
            );
        end
    endgenerate

endmodule
