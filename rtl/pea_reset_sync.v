// Reset synchronizer. The port copy is cleared at once and only gates
// handshake outputs. Registers take the second copy, two plain stages later,
// so that it changes only on a clock edge and a reset asserted between edges
// cannot leave a register half cleared.
module pea_reset_sync (
    input  wire clock,
    input  wire async_reset_n,
    output wire port_reset_n,
    output wire sync_reset_n
);

reg first;
reg second;
reg third;
reg fourth;

always @(posedge clock or negedge async_reset_n) begin
    if (!async_reset_n) begin
        first <= 1'b0;
        second <= 1'b0;
    end else begin
        first <= 1'b1;
        second <= first;
    end
end

always @(posedge clock) begin
    third <= second;
    fourth <= third;
end

assign port_reset_n = second;
assign sync_reset_n = fourth;

endmodule
