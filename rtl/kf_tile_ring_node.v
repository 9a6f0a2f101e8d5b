// Ring node of a tile: answers the words addressed to it and passes the others on.
module kf_tile_ring_node (
    input  wire           clk,
    input  wire           rst_n,

    input  wire           ring_in_valid,
    input  wire [47:0]    ring_in_data,
    output reg            ring_out_valid,
    output reg  [47:0]    ring_out_data,

    output wire           table_write,
    output wire [8:0]     table_address,
    output wire [17:0]    table_data,

    input  wire [143:0]   win_p_table,
    input  wire [143:0]   win_t_table,
    input  wire [863:0]   noise_table,
    input  wire [53:0]    vp_table,
    input  wire [53:0]    vt_table,

    input  wire [31:0]    seeds_taken,
    input  wire [31:0]    hits_in_window,
    input  wire [31:0]    tracks_sent
);

    // INPUT REGISTER
    reg          word_valid;
    reg  [47:0]  word;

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

    // WORD FIELDS
    wire         read = word[47];
    wire         done = word[46];
    wire [3:0]   node = word[44:41];
    wire [8:0]   address = word[40:32];
    wire [31:0]  data = word[31:0];

    wire         own_word = !done && node == 4'd0;

    // ADDRESS DECODE
    wire window_address = address[8:5] == 4'b0000 && address[4:3] != 2'b11;
    wire noise_address = address >= 9'h020 && address <= 9'h04f;
    wire variance_address = address[8:3] == 6'b001100 && address[2:1] != 2'b11;
    wire counter_address = address[8:2] == 7'b0100000 && address[1:0] != 2'b11;
    wire table_hit = window_address | noise_address | variance_address;

    // TABLE WRITE
    assign table_write = word_valid && own_word && !read;
    assign table_address = address;
    assign table_data = data[17:0];

    // READ SELECT
    // The buses are padded to a power of two entries so that every index stays in range.
    wire [191:0]  win_p_padded = {48'd0, win_p_table};
    wire [191:0]  win_t_padded = {48'd0, win_t_table};
    wire [1151:0] noise_padded = {288'd0, noise_table};
    wire [71:0]   vp_padded = {18'd0, vp_table};
    wire [71:0]   vt_padded = {18'd0, vt_table};

    wire [3:0]    window_entry = address[4:1];
    wire [5:0]    noise_entry = {~address[5], address[4:0]};   // address - 0x20
    wire [1:0]    variance_entry = address[2:1];

    wire [11:0]   window_value = address[0] ? win_t_padded[12 * window_entry +: 12] : win_p_padded[12 * window_entry +: 12];
    wire [17:0]   noise_value = noise_padded[18 * noise_entry +: 18];
    wire [17:0]   variance_value = address[0] ? vt_padded[18 * variance_entry +: 18] : vp_padded[18 * variance_entry +: 18];

    reg  [31:0]   counter_value;

    always @(*) begin
        case (address[1:0])
            2'd0:    counter_value = seeds_taken;
            2'd1:    counter_value = hits_in_window;
            default: counter_value = tracks_sent;
        endcase
    end

    reg  [31:0]   read_value;

    always @(*) begin
        if (window_address) begin
            read_value = {20'd0, window_value};
        end else if (noise_address) begin
            read_value = {{14{noise_value[17]}}, noise_value};
        end else if (variance_address) begin
            read_value = {{14{variance_value[17]}}, variance_value};
        end else begin
            read_value = counter_value;
        end
    end

    // ANSWER
    wire         status = read ? !(table_hit | counter_address) : !table_hit;
    wire [31:0]  answer_data = (read && !status) ? read_value : data;
    wire [47:0]  answer_word = {read, 1'b1, status, node, address, answer_data};
    wire [47:0]  passed_word = {word[47:45], node - 4'd1, word[40:0]};

    // OUTPUT REGISTER
    always @(posedge clk) begin
        if (!rst_n) begin
            ring_out_valid <= 1'b0;
        end else begin
            ring_out_valid <= word_valid;
        end
    end

    always @(posedge clk) begin
        if (done) begin
            ring_out_data <= word;
        end else if (own_word) begin
            ring_out_data <= answer_word;
        end else begin
            ring_out_data <= passed_word;
        end
    end

endmodule
