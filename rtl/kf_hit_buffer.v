// Hit buffer of one stream: index assignment, holding FIFO and buffer memory.
module kf_hit_buffer (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        active,
    input  wire        first_cycle,
    input  wire [4:0]  crossing,
    input  wire        hit_valid,        // input register
    input  wire [31:0] hit_data,

    input  wire        read_request,     // the memory port reads two cycles later
    input  wire [7:0]  read_address,

    output reg         received,
    output reg         dropped,
    output reg  [3:0]  count,            // valid hits of the current crossing
    output reg  [31:0] read_data         // memory word, four cycles after read_request
);

    // INDEX ASSIGNMENT
    wire [3:0] index = first_cycle ? 4'd0 : count;
    wire       take = hit_valid & active & ~index[3];

    always @(posedge clk) begin
        if (!rst_n) begin
            count <= 4'd0;
            received <= 1'b0;
            dropped <= 1'b0;
        end else begin
            if (active) begin
                count <= index + {3'd0, take};
            end
            received <= hit_valid;
            dropped <= hit_valid & ~take;
        end
    end

    // WRITE REQUEST
    // The buffers stand along the band, far from the input registers at the
    // notch, so a taken hit gets a register stage before the port logic.
    reg        request;
    reg [39:0] request_word;                 // {crossing, index, hit}

    always @(posedge clk) begin
        if (!rst_n) begin
            request <= 1'b0;
        end else begin
            request <= take;
        end
    end

    always @(posedge clk) begin
        if (take) begin
            request_word <= {crossing, index[2:0], hit_data};
        end
    end

    // READ REQUEST
    // Registered here, next to the memory, because it selects the port
    // registers of both buffers of a station.
    reg       read_next;
    reg [7:0] read_next_address;

    always @(posedge clk) begin
        if (!rst_n) begin
            read_next <= 1'b0;
        end else begin
            read_next <= read_request;
        end
    end

    always @(posedge clk) begin
        read_next_address <= read_address;
    end

    // HOLDING FIFO
    wire        fifo_empty;
    wire [39:0] fifo_head;
    wire [39:0] write_word = fifo_empty ? request_word : fifo_head;
    wire        write_pending = ~fifo_empty | request;

    kf_hold_fifo #(
        .WIDTH (40)
    ) u_fifo (
        .clk       (clk),
        .rst_n     (rst_n),
        .push      (request & ~(fifo_empty & ~read_next)),
        .push_data (request_word),
        .pop       (~fifo_empty & ~read_next),
        .empty     (fifo_empty),
        .head      (fifo_head)
    );

    // MEMORY PORT
    reg        ram_enable;
    reg        ram_write;
    reg [7:0]  ram_address;
    reg [31:0] ram_write_data;
    wire [31:0] ram_read_data;

    always @(posedge clk) begin
        if (!rst_n) begin
            ram_enable <= 1'b0;
            ram_write <= 1'b0;
        end else begin
            ram_enable <= read_next | write_pending;
            ram_write <= ~read_next & write_pending;
        end
    end

    always @(posedge clk) begin
        if (read_next) begin
            ram_address <= read_next_address;
        end else if (write_pending) begin
            ram_address <= write_word[39:32];
            ram_write_data <= write_word[31:0];
        end
    end

    kf_sram_256x32 u_ram (
        .clk        (clk),
        .enable     (ram_enable),
        .write      (ram_write),
        .address    (ram_address),
        .write_data (ram_write_data),
        .read_data  (ram_read_data)
    );

    always @(posedge clk) begin
        read_data <= ram_read_data;
    end

endmodule
