// Reset synchronizer with asynchronous assertion and synchronous release.
module reset_sync (
    input clk,
    input reset_n,
    output released
);

    reg first;
    reg second;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            first <= 1'b0;
            second <= 1'b0;
        end else begin
            first <= 1'b1;
            second <= first;
        end
    end

    assign released = second;

endmodule
