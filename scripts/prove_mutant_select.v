// Mutant select of the check's netlist, with one mutant fixed for a formal proof.
`include "mutant.vh"

module signoff_select (
    output [`MUTANT_COUNT-1:0] on
);

    // A number equal to the count turns every mutant off.
    genvar index;
    generate
        for (index = 0; index < `MUTANT_COUNT; index = index + 1) begin : g_on
            assign on[index] = index == `MUTANT_NUMBER;
        end
    endgenerate

endmodule
