// X1 DDR output register of the ECP5, simulation model.
// After the ECP5 and ECP5-5G High-Speed I/O Interface technical note, sections on the generic
// X1 DDR transmit interface and its primitives.
`timescale 1ps / 1ps

module ODDRX1F #(
    parameter GSR = "ENABLED"
) (
    input  wire SCLK,
    input  wire RST,
    input  wire D0,
    input  wire D1,
    output wire Q
);

    // D0 is driven while SCLK is high and D1 while it is low, both taken at the SCLK rising
    // edge. Q comes from one register loaded on both edges, so that it never shows the old
    // value of the other half for zero time, which a part clocked on the opposite edge
    // would sample.
    reg fall_next;
    reg out;

    always @(posedge SCLK or negedge SCLK or posedge RST)
        if (RST)
            {out, fall_next} <= 2'b00;
        else if (SCLK)
            {out, fall_next} <= {D0, D1};
        else
            out <= fall_next;

    initial {out, fall_next} = 2'b00;

    assign Q = out;

    wire unused_gsr = (GSR == "ENABLED");

endmodule
