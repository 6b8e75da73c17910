// Spine tap under one cluster. Every bus that runs along the spine passes one
// register here. Items, and the two ingress lanes picked for this cluster, are
// then delayed by 7 - INDEX more cycles so that every cluster sees an item in
// the same cycle. The cluster's egress lanes are delayed by INDEX array edges,
// so that they meet the beat of their own slot as it moves east.
module pea_spine_tap #(
    parameter INDEX = 0
) (
    input  wire         core_clk,

    // reset stage, also the cluster's rst_n
    input  wire         reset_in_n,
    output wire         reset_out_n,

    // item broadcast
    input  wire [12:0]  item_in,
    output wire [12:0]  item_out,
    output wire [7:0]   sl_slot,
    output wire         sl_valid,
    output wire         sl_hold,

    // ingress
    input  wire [127:0] beat_in,
    output wire [127:0] beat_out,
    output reg  [15:0]  ig_lane0,
    output reg  [15:0]  ig_lane1,

    // load bus
    input  wire [82:0]  load_in,
    output wire [82:0]  load_out,
    output reg          ld_valid,
    output wire [1:0]   ld_space,
    output wire [1:0]   ld_pe,
    output wire [8:0]   ld_addr,
    output wire [63:0]  ld_data,

    // egress
    input  wire [15:0]  eg_lane0,
    input  wire [15:0]  eg_lane1,
    input  wire [1:0]   eg_valid,
    input  wire [127:0] collect_in,
    output reg  [127:0] collect_out,

    // status and egress credit, both running west
    input  wire         st_active,
    input  wire         active_in,
    output reg          active_out,
    input  wire         credit_in,
    output reg          credit_out
);

localparam [2:0] CLUSTER = INDEX;
localparam EQUALIZE = 7 - INDEX;

// reset stage
reg reset_stage_n;

always @(posedge core_clk) begin
    reset_stage_n <= reset_in_n;
end

assign reset_out_n = reset_stage_n;

// item
reg [7:0] travel_slot;
reg       travel_valid;
reg       travel_hold;
reg       travel_take;
reg       travel_produce;
reg       travel_last;

always @(posedge core_clk) begin
    travel_slot <= item_in[7:0];
    travel_take <= item_in[10];
    travel_produce <= item_in[11];
    travel_last <= item_in[12];
end

always @(posedge core_clk) begin
    if (!reset_stage_n) begin
        travel_valid <= 1'b0;
        travel_hold <= 1'b0;
    end else begin
        travel_valid <= item_in[8];
        travel_hold <= item_in[9];
    end
end

assign item_out = {travel_last, travel_produce, travel_take, travel_hold, travel_valid, travel_slot};

// load bus
reg [63:0] bus_data;
reg [8:0]  bus_address;
reg [1:0]  bus_pe;
reg [1:0]  bus_space;
reg [2:0]  bus_cluster;
reg        bus_all;
reg        bus_map;
reg        bus_valid;
wire       addressed;

assign addressed = load_in[80] | (load_in[79:77] == CLUSTER);

always @(posedge core_clk) begin
    bus_data <= load_in[63:0];
    bus_address <= load_in[72:64];
    bus_pe <= load_in[74:73];
    bus_space <= load_in[76:75];
    bus_cluster <= load_in[79:77];
    bus_all <= load_in[80];
    bus_map <= load_in[81];
end

always @(posedge core_clk) begin
    if (!reset_stage_n) begin
        bus_valid <= 1'b0;
        ld_valid <= 1'b0;
    end else begin
        bus_valid <= load_in[82];
        ld_valid <= load_in[82] & ~load_in[81] & addressed;
    end
end

assign load_out = {bus_valid, bus_map, bus_all, bus_cluster, bus_space, bus_pe, bus_address, bus_data};
assign ld_space = bus_space;
assign ld_pe = bus_pe;
assign ld_addr = bus_address;
assign ld_data = bus_data;

// lane maps, sent as two map words at the start of a run
reg [5:0] ingress_map;
reg [5:0] egress_map;
wire      map_word;

assign map_word = load_in[82] & load_in[81];

always @(posedge core_clk) begin
    if (map_word & ~load_in[75]) begin
        ingress_map <= load_in[6 * INDEX +: 6];
    end
    if (map_word & load_in[75]) begin
        egress_map <= load_in[6 * INDEX +: 6];
    end
end

// ingress lane pick
reg [127:0] travel_beat;
wire [15:0] picked_lane0;
wire [15:0] picked_lane1;

always @(posedge core_clk) begin
    travel_beat <= beat_in;
end

assign beat_out = travel_beat;
assign picked_lane0 = travel_beat[{ingress_map[2:0], 4'b0000} +: 16];
assign picked_lane1 = travel_beat[{ingress_map[5:3], 4'b0000} +: 16];

// equalizing delay
wire [1:0]  equal_control;
wire [40:0] equal_data;
wire        equal_take;
wire [15:0] equal_lane0;
wire [15:0] equal_lane1;

pea_delay_line #(
    .WIDTH(2),
    .DEPTH(EQUALIZE),
    .CLEARED(1)
) u_item_control (
    .clock(core_clk),
    .reset_n(reset_stage_n),
    .enable(1'b1),
    .data_in({travel_hold, travel_valid}),
    .data_out(equal_control)
);

pea_delay_line #(
    .WIDTH(41),
    .DEPTH(EQUALIZE),
    .CLEARED(0)
) u_item_data (
    .clock(core_clk),
    .reset_n(reset_stage_n),
    .enable(1'b1),
    .data_in({travel_take, travel_slot, picked_lane1, picked_lane0}),
    .data_out(equal_data)
);

assign sl_valid = equal_control[0];
assign sl_hold = equal_control[1];
assign sl_slot = equal_data[39:32];
assign equal_take = equal_data[40];
assign equal_lane1 = equal_data[31:16];
assign equal_lane0 = equal_data[15:0];

// ingress lanes change only for a slot that takes a beat
always @(posedge core_clk) begin
    if (sl_valid & equal_take) begin
        ig_lane0 <= equal_lane0;
        ig_lane1 <= equal_lane1;
    end
end

// Array edges, copied from the cluster's own reset and hold registers
reg  cluster_reset_n;
reg  cluster_hold;
wire array_edge;

always @(posedge core_clk) begin
    cluster_reset_n <= reset_stage_n;
end

always @(posedge core_clk) begin
    if (!cluster_reset_n) begin
        cluster_hold <= 1'b0;
    end else begin
        cluster_hold <= sl_hold;
    end
end

assign array_edge = ~cluster_hold | ~cluster_reset_n;

// egress stage
reg [31:0] egress_lanes;
reg [1:0]  egress_valid;

always @(posedge core_clk) begin
    if (array_edge) begin
        egress_lanes <= {eg_lane1, eg_lane0};
    end
end

always @(posedge core_clk) begin
    if (!reset_stage_n) begin
        egress_valid <= 2'd0;
    end else if (array_edge) begin
        egress_valid <= eg_valid;
    end
end

// egress delay
wire [1:0]  late_valid;
wire [31:0] late_lanes;

pea_delay_line #(
    .WIDTH(2),
    .DEPTH(INDEX),
    .CLEARED(1)
) u_egress_control (
    .clock(core_clk),
    .reset_n(reset_stage_n),
    .enable(array_edge),
    .data_in(egress_valid),
    .data_out(late_valid)
);

pea_delay_line #(
    .WIDTH(32),
    .DEPTH(INDEX),
    .CLEARED(0)
) u_egress_data (
    .clock(core_clk),
    .reset_n(reset_stage_n),
    .enable(array_edge),
    .data_in(egress_lanes),
    .data_out(late_lanes)
);

// beat lanes from the egress map
wire [127:0] placed;

genvar lane;
generate
    for (lane = 0; lane < 8; lane = lane + 1) begin : place
        localparam [2:0] NUMBER = lane;
        wire from_lane0;
        wire from_lane1;

        assign from_lane0 = late_valid[0] & (egress_map[2:0] == NUMBER);
        assign from_lane1 = late_valid[1] & (egress_map[5:3] == NUMBER);
        assign placed[16 * lane +: 16] = ({16{from_lane0}} & late_lanes[15:0]) | ({16{from_lane1}} & late_lanes[31:16]);
    end
endgenerate

always @(posedge core_clk) begin
    if (array_edge) begin
        collect_out <= collect_in | placed;
    end
end

// status and credit
always @(posedge core_clk) begin
    if (!reset_stage_n) begin
        active_out <= 1'b0;
        credit_out <= 1'b0;
    end else begin
        active_out <= active_in | st_active;
        credit_out <= credit_in;
    end
end

endmodule
