// Zero-delay models of the kit's flops and clock gates for the scan shift simulation.
// The flops update by nonblocking assignment, so that a flop behind more clock
// buffers than its neighbour still samples before the neighbour changes.
`timescale 1ns / 1ps

module SDFHx1_ASAP7_75t_R (QN, D, SE, SI, CLK);
    output reg QN;
    input D, SE, SI, CLK;

    always @(posedge CLK)
        QN <= SE ? ~SI : ~D;

endmodule

module SDFHx2_ASAP7_75t_R (QN, D, SE, SI, CLK);
    output reg QN;
    input D, SE, SI, CLK;

    always @(posedge CLK)
        QN <= SE ? ~SI : ~D;

endmodule

module SDFHx3_ASAP7_75t_R (QN, D, SE, SI, CLK);
    output reg QN;
    input D, SE, SI, CLK;

    always @(posedge CLK)
        QN <= SE ? ~SI : ~D;

endmodule

module SDFHx4_ASAP7_75t_R (QN, D, SE, SI, CLK);
    output reg QN;
    input D, SE, SI, CLK;

    always @(posedge CLK)
        QN <= SE ? ~SI : ~D;

endmodule

module DFFHQNx1_ASAP7_75t_R (QN, D, CLK);
    output reg QN;
    input D, CLK;

    always @(posedge CLK)
        QN <= ~D;

endmodule

module DFFHQNx2_ASAP7_75t_R (QN, D, CLK);
    output reg QN;
    input D, CLK;

    always @(posedge CLK)
        QN <= ~D;

endmodule

module DFFHQNx3_ASAP7_75t_R (QN, D, CLK);
    output reg QN;
    input D, CLK;

    always @(posedge CLK)
        QN <= ~D;

endmodule

module SDFLx1_ASAP7_75t_R (QN, D, SE, SI, CLK);
    output reg QN;
    input D, SE, SI, CLK;

    always @(negedge CLK)
        QN <= SE ? ~SI : ~D;

endmodule

module SDFLx2_ASAP7_75t_R (QN, D, SE, SI, CLK);
    output reg QN;
    input D, SE, SI, CLK;

    always @(negedge CLK)
        QN <= SE ? ~SI : ~D;

endmodule

module SDFLx3_ASAP7_75t_R (QN, D, SE, SI, CLK);
    output reg QN;
    input D, SE, SI, CLK;

    always @(negedge CLK)
        QN <= SE ? ~SI : ~D;

endmodule

module SDFLx4_ASAP7_75t_R (QN, D, SE, SI, CLK);
    output reg QN;
    input D, SE, SI, CLK;

    always @(negedge CLK)
        QN <= SE ? ~SI : ~D;

endmodule

module DFFLQNx1_ASAP7_75t_R (QN, D, CLK);
    output reg QN;
    input D, CLK;

    always @(negedge CLK)
        QN <= ~D;

endmodule

module DFFLQNx2_ASAP7_75t_R (QN, D, CLK);
    output reg QN;
    input D, CLK;

    always @(negedge CLK)
        QN <= ~D;

endmodule

module DFFLQNx3_ASAP7_75t_R (QN, D, CLK);
    output reg QN;
    input D, CLK;

    always @(negedge CLK)
        QN <= ~D;

endmodule

module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
    output GCLK;
    input ENA, SE, CLK;
    reg open;

    always @(CLK or ENA or SE)
        if (!CLK)
            open = ENA | SE;

    assign GCLK = CLK & open;

endmodule

module ICGx2_ASAP7_75t_R (GCLK, ENA, SE, CLK);
    output GCLK;
    input ENA, SE, CLK;
    reg open;

    always @(CLK or ENA or SE)
        if (!CLK)
            open = ENA | SE;

    assign GCLK = CLK & open;

endmodule

module ICGx3_ASAP7_75t_R (GCLK, ENA, SE, CLK);
    output GCLK;
    input ENA, SE, CLK;
    reg open;

    always @(CLK or ENA or SE)
        if (!CLK)
            open = ENA | SE;

    assign GCLK = CLK & open;

endmodule

module ICGx4_ASAP7_75t_R (GCLK, ENA, SE, CLK);
    output GCLK;
    input ENA, SE, CLK;
    reg open;

    always @(CLK or ENA or SE)
        if (!CLK)
            open = ENA | SE;

    assign GCLK = CLK & open;

endmodule

module ICGx5_ASAP7_75t_R (GCLK, ENA, SE, CLK);
    output GCLK;
    input ENA, SE, CLK;
    reg open;

    always @(CLK or ENA or SE)
        if (!CLK)
            open = ENA | SE;

    assign GCLK = CLK & open;

endmodule
