// Asynchronous FIFO with Gray-coded pointers passed through two-flop synchronizers.
module kf_async_fifo #(
    parameter WIDTH = 48,
    parameter ADDRESS_BITS = 3
) (
    input  wire             write_clk,
    input  wire             write_rst_n,
    input  wire             write_enable,
    input  wire [WIDTH-1:0] write_data,
    output wire             write_full,

    input  wire             read_clk,
    input  wire             read_rst_n,
    input  wire             read_enable,
    output wire [WIDTH-1:0] read_data,
    output wire             read_empty
);

    localparam DEPTH = 1 << ADDRESS_BITS;
    localparam POINTER_BITS = ADDRESS_BITS + 1;

    reg  [WIDTH-1:0]        memory [0:DEPTH-1];

    reg  [POINTER_BITS-1:0] write_binary;
    reg  [POINTER_BITS-1:0] write_gray;
    wire [POINTER_BITS-1:0] write_gray_synced;

    reg  [POINTER_BITS-1:0] read_binary;
    reg  [POINTER_BITS-1:0] read_gray;
    wire [POINTER_BITS-1:0] read_gray_synced;

    // WRITE SIDE
    wire                    write_push;
    wire [POINTER_BITS-1:0] write_binary_next;

    assign write_full = (write_gray == {~read_gray_synced[POINTER_BITS-1:POINTER_BITS-2], read_gray_synced[POINTER_BITS-3:0]});
    assign write_push = write_rst_n & write_enable & ~write_full;
    assign write_binary_next = write_binary + {{(POINTER_BITS-1){1'b0}}, write_push};

    always @(posedge write_clk) begin
        if (!write_rst_n) begin
            write_binary <= {POINTER_BITS{1'b0}};
            write_gray <= {POINTER_BITS{1'b0}};
        end else begin
            write_binary <= write_binary_next;
            write_gray <= write_binary_next ^ (write_binary_next >> 1);
        end
    end

    always @(posedge write_clk) begin
        if (write_push) begin
            memory[write_binary[ADDRESS_BITS-1:0]] <= write_data;
        end
    end

    // READ SIDE
    wire                    read_pop;
    wire [POINTER_BITS-1:0] read_binary_next;

    assign read_empty = (read_gray == write_gray_synced);
    assign read_pop = read_rst_n & read_enable & ~read_empty;
    assign read_binary_next = read_binary + {{(POINTER_BITS-1){1'b0}}, read_pop};
    assign read_data = memory[read_binary[ADDRESS_BITS-1:0]];

    always @(posedge read_clk) begin
        if (!read_rst_n) begin
            read_binary <= {POINTER_BITS{1'b0}};
            read_gray <= {POINTER_BITS{1'b0}};
        end else begin
            read_binary <= read_binary_next;
            read_gray <= read_binary_next ^ (read_binary_next >> 1);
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
