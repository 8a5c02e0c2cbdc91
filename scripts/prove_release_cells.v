// Behavioural model of the kit's clock gate, used only by the formal proofs of the RTL.
module ICGx1_ASAP7_75t_R (
    input CLK,
    input ENA,
    input SE,
    output GCLK
);

    // The enable passes while CLK is low and is held while it is high, so a
    // change of ENA or SE in the high phase never shortens a pulse.
    reg open;

    always_latch begin
        if (!CLK)
            open = ENA | SE;
    end

    assign GCLK = CLK & open;

endmodule
