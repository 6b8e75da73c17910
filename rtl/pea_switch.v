// Cluster switch. The slot-table word is registered at E1 as the select
// register, and in S2 each output picks one of the eight inputs: PE results,
// link inputs and ingress lanes. The PE outputs are registered by the PEs'
// operand registers, the link and egress outputs here, all at E2.
module pea_switch #(
    parameter NUM_PE = 4
) (
    input  wire                   clock,
    input  wire                   reset_n,
    input  wire [31:0]            table_word,
    input  wire                   table_valid,
    input  wire [NUM_PE*16-1:0]   results,
    input  wire [15:0]            west_input,
    input  wire [15:0]            east_input,
    input  wire [15:0]            ingress_lane0,
    input  wire [15:0]            ingress_lane1,
    output wire [NUM_PE*16-1:0]   operands,
    output reg  [15:0]            west_output,
    output reg                    west_output_valid,
    output reg  [15:0]            east_output,
    output reg                    east_output_valid,
    output reg  [15:0]            egress_lane0,
    output reg  [15:0]            egress_lane1,
    output reg  [1:0]             egress_valid
);

// select register
reg [3*NUM_PE-1:0] pe_select;
reg [2:0]          west_select;
reg [2:0]          east_select;
reg [2:0]          egress0_select;
reg [2:0]          egress1_select;
reg [3:0]          lane_control;

always @(posedge clock) begin
    pe_select <= table_word[3*NUM_PE-1:0];
    west_select <= table_word[14:12];
    east_select <= table_word[17:15];
    egress0_select <= table_word[20:18];
    egress1_select <= table_word[23:21];
end

always @(posedge clock) begin
    if (!reset_n) begin
        lane_control <= 4'd0;
    end else begin
        lane_control <= table_word[27:24] & {4{table_valid}};
    end
end

// inputs; a select of a PE that is not built reads zero
wire [63:0]  pe_results;
wire [127:0] inputs;

generate
    if (NUM_PE < 4) begin : padding
        assign pe_results = {{(64 - 16 * NUM_PE){1'b0}}, results};
    end else begin : full
        assign pe_results = results;
    end
endgenerate
assign inputs = {ingress_lane1, ingress_lane0, east_input, west_input, pe_results};

// PE operands
genvar pe;
generate
    for (pe = 0; pe < NUM_PE; pe = pe + 1) begin : operand
        assign operands[16 * pe +: 16] = inputs[{pe_select[3 * pe +: 3], 4'b0000} +: 16];
    end
endgenerate

// link and egress outputs
always @(posedge clock) begin
    west_output <= inputs[{west_select, 4'b0000} +: 16];
    east_output <= inputs[{east_select, 4'b0000} +: 16];
    egress_lane0 <= inputs[{egress0_select, 4'b0000} +: 16];
    egress_lane1 <= inputs[{egress1_select, 4'b0000} +: 16];
end

always @(posedge clock) begin
    if (!reset_n) begin
        egress_valid <= 2'd0;
        west_output_valid <= 1'b0;
        east_output_valid <= 1'b0;
    end else begin
        egress_valid <= lane_control[1:0];
        west_output_valid <= lane_control[2];
        east_output_valid <= lane_control[3];
    end
end

endmodule
