// Reset synchronizer
module pea_reset_sync (
    input  wire clock,
    input  wire async_reset_n,
    output wire sync_reset_n
);

reg first;
reg second;

always @(posedge clock or negedge async_reset_n) begin
    if (!async_reset_n) begin
        first <= 1'b0;
        second <= 1'b0;
    end else begin
        first <= 1'b1;
        second <= first;
    end
end

assign sync_reset_n = second;

endmodule
