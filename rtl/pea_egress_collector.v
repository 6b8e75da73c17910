// East end of the egress collector. The beat that leaves cluster 7's tap holds
// every cluster's lanes of one slot. This unit carries the slot's issue-table
// bits through a copy of the path that its lanes take (cluster input
// register, E0 to E2, tap egress register, cluster 7's seven delay stages),
// on the same array edges, and pushes the beat when the slot produces one.
module pea_egress_collector (
    input  wire clock,

    // cluster 7's pins
    input  wire cluster_reset_n,
    input  wire item_valid,
    input  wire item_hold,
    input  wire item_produce,
    input  wire item_last,

    // egress FIFO
    output reg  push,
    output reg  push_last
);

localparam STAGES = 11;

// copy of the cluster's free-running input registers
reg  reset_n;
reg  hold;
reg  produce;
reg  last;
wire array_edge;

always @(posedge clock) begin
    reset_n <= cluster_reset_n;
    last <= item_last;
end

always @(posedge clock) begin
    if (!reset_n) begin
        hold <= 1'b0;
        produce <= 1'b0;
    end else begin
        hold <= item_hold;
        produce <= item_valid & item_produce;
    end
end

assign array_edge = ~hold | ~reset_n;

// array stages
wire late_produce;
wire late_last;

pea_delay_line #(
    .WIDTH(1),
    .DEPTH(STAGES),
    .CLEARED(1)
) u_produce (
    .clock(clock),
    .reset_n(reset_n),
    .enable(array_edge),
    .data_in(produce),
    .data_out(late_produce)
);

pea_delay_line #(
    .WIDTH(1),
    .DEPTH(STAGES),
    .CLEARED(0)
) u_last (
    .clock(clock),
    .reset_n(reset_n),
    .enable(array_edge),
    .data_in(last),
    .data_out(late_last)
);

// push in the cycle after the edge that brings the beat to the tap
always @(posedge clock) begin
    push_last <= late_last;
end

always @(posedge clock) begin
    if (!reset_n) begin
        push <= 1'b0;
    end else begin
        push <= array_edge & late_produce;
    end
end

endmodule
