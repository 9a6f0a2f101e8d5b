// Seed queue of one lane, written in slot order and read in any slot order.
module kf_seed_queue (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        slot_write,       // the input register holds slot write_slot of a started crossing
    input  wire [1:0]  write_slot,
    input  wire [3:0]  crossing,
    input  wire        seed_valid,       // input register
    input  wire [27:0] seed_data,

    input  wire        read,
    input  wire [1:0]  read_slot,

    output reg         seed_out_valid,   // two cycles after read
    output wire [27:0] seed_out          // zero unless seed_out_valid
);

    // SLOT VALID BITS
    reg [3:0] slot_valid;

    always @(posedge clk) begin
        if (!rst_n) begin
            slot_valid <= 4'd0;
        end else if (slot_write) begin
            slot_valid[write_slot] <= seed_valid;
        end
    end

    // MEMORY
    // An empty slot is neither written nor read, and launches as an invalid seed.
    wire        store = slot_write & seed_valid;
    wire        fetch = read & slot_valid[read_slot];
    wire [27:0] ram_read_data;

    kf_sram_64x28 u_ram (
        .clk        (clk),
        .enable     (store | fetch),
        .write      (store),
        .address    ({crossing, read ? read_slot : write_slot}),
        .write_data (seed_data),
        .read_data  (ram_read_data)
    );

    // READ DATA REGISTER
    reg        fetched;
    reg [27:0] seed_register;

    always @(posedge clk) begin
        if (!rst_n) begin
            fetched <= 1'b0;
            seed_out_valid <= 1'b0;
        end else begin
            fetched <= fetch;
            seed_out_valid <= fetched;
        end
    end

    always @(posedge clk) begin
        seed_register <= ram_read_data;
    end

    assign seed_out = seed_register & {28{seed_out_valid}};

endmodule
