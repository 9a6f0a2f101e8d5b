// Shifts a pattern through every scan chain and checks when and how it arrives.
`timescale 1ns / 1ps
module scan_shift_check #(
    parameter CHAINS = 96,
    parameter LIMIT = 1000,       // longest chain allowed
    parameter PATTERN = 64        // random bits after the marker
) (
    output reg              clk,
    output reg              scan_en,
    output reg [CHAINS-1:0] scan_in,
    input      [CHAINS-1:0] scan_out
);

    localparam WINDOW = LIMIT + PATTERN + 16;

    reg [WINDOW-1:0] sent [0:CHAINS-1];
    reg [WINDOW-1:0] seen [0:CHAINS-1];
    integer expected [0:CHAINS-1];
    reg [CHAINS-1:0] flushed;

    integer chain;
    integer cycle;
    integer length;
    integer bit_index;
    integer failures;
    integer longest;
    integer planned;
    integer flush_cycles;
    integer shift_cycles;
    integer lengths_file;
    integer figures_file;
    integer status;
    integer seed;
    integer chain_number;
    integer chain_length;
    reg [1023:0] lengths_name;
    reg [1023:0] figures_name;
    reg [1023:0] level;
    reg good;

    always #5 clk = ~clk;

    initial begin
        clk = 1'b0;
        scan_en = 1'b1;
        scan_in = {CHAINS{1'b0}};
        failures = 0;
        longest = 0;

        // EXPECTED LENGTHS
        if (!$value$plusargs("lengths=%s", lengths_name) || !$value$plusargs("figures=%s", figures_name)
            || !$value$plusargs("level=%s", level)) begin
            $display("SCAN ERROR: +lengths, +figures and +level are needed");
            $finish;
        end
        for (chain = 0; chain < CHAINS; chain = chain + 1)
            expected[chain] = -1;
        lengths_file = $fopen(lengths_name, "r");
        if (lengths_file == 0) begin
            $display("SCAN ERROR: cannot read %0s", lengths_name);
            $finish;
        end
        status = $fscanf(lengths_file, "%d %d\n", chain_number, chain_length);
        while (status == 2) begin
            if (chain_number >= 0 && chain_number < CHAINS)
                expected[chain_number] = chain_length;
            status = $fscanf(lengths_file, "%d %d\n", chain_number, chain_length);
        end
        $fclose(lengths_file);

        // The flush and the shift run past the longest planned chain, and
        // never beyond the limit. A chain longer than planned shows no marker.
        planned = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1)
            if (expected[chain] > planned)
                planned = expected[chain];
        if (planned > LIMIT)
            planned = LIMIT;
        flush_cycles = planned + 16;
        shift_cycles = planned + PATTERN + 16;

        // PATTERNS
        // Each chain gets a marker bit, then random bits, then zeros.
        seed = 1;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            sent[chain] = {WINDOW{1'b0}};
            sent[chain][0] = 1'b1;
            for (bit_index = 1; bit_index <= PATTERN; bit_index = bit_index + 1)
                sent[chain][bit_index] = $random(seed);
        end

        // FLUSH
        // Zeros through every flop. Each flop inverts, so a chain of odd length
        // then shows a steady one.
        for (cycle = 0; cycle < flush_cycles; cycle = cycle + 1)
            @(negedge clk);
        flushed = scan_out;

        // SHIFT
        // scan_in changes 1 ns after the falling edge, clear of both edges,
        // because the ring chain starts with falling-edge flops.
        for (cycle = 0; cycle < shift_cycles; cycle = cycle + 1) begin
            #1;
            for (chain = 0; chain < CHAINS; chain = chain + 1)
                scan_in[chain] = sent[chain][cycle];
            for (chain = 0; chain < CHAINS; chain = chain + 1)
                seen[chain][cycle] = scan_out[chain];
            @(negedge clk);
        end

        // CHECK
        // The marker arrives after exactly the chain's length, and from then
        // on every bit is the one sent that many cycles earlier, inverted
        // when the length is odd.
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            length = -1;
            for (cycle = shift_cycles - 1; cycle >= 0; cycle = cycle - 1)
                if (seen[chain][cycle] !== flushed[chain])
                    length = cycle;
            good = (flushed[chain] === 1'b0 || flushed[chain] === 1'b1) && length >= 0;
            if (good) begin
                for (cycle = 0; cycle < shift_cycles; cycle = cycle + 1) begin
                    if (cycle < length) begin
                        if (seen[chain][cycle] !== flushed[chain])
                            good = 1'b0;
                    end else if (seen[chain][cycle] !== (sent[chain][cycle - length] ^ length[0])) begin
                        good = 1'b0;
                    end
                end
                if (flushed[chain] !== length[0])
                    good = 1'b0;
            end
            if (length > longest)
                longest = length;
            if (!good || length != expected[chain] || length > LIMIT) begin
                failures = failures + 1;
                $display("SCAN FAIL chain %0d: pattern after %0d cycles, expected %0d, flushed output %b", chain, length,
                         expected[chain], flushed[chain]);
            end else begin
                $display("SCAN chain %0d: %0d flops", chain, length);
            end
        end

        figures_file = $fopen(figures_name, "w");
        $fdisplay(figures_file, "FIGURE scan_%0s_chains %0d", level, CHAINS);
        $fdisplay(figures_file, "FIGURE scan_%0s_longest_chain %0d", level, longest);
        $fdisplay(figures_file, "FIGURE scan_%0s_failed_chains %0d", level, failures);
        $fclose(figures_file);
        if (failures == 0)
            $display("SCAN %0s PASS: %0d chains, longest %0d flops", level, CHAINS, longest);
        else
            $display("SCAN %0s FAIL: %0d of %0d chains", level, failures, CHAINS);
        $finish;
    end

endmodule
