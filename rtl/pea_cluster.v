// Cluster of NUM_PE processing elements around one switch. The slot item is
// registered on the free-running clock, and its hold bit closes the root
// clock gate for one cycle, so that everything behind the gate (PEs, switch,
// memories, port registers) freezes while the next item is still taken in.
// The load bus writes the memories and reads samples onto the offload chain.
module pea_cluster #(
    parameter NUM_PE = 4
) (
    input  wire        core_clk,
    input  wire        rst_n,
    input  wire [7:0]  sl_slot,
    input  wire        sl_valid,
    input  wire        sl_hold,
    input  wire        ld_valid,
    input  wire [1:0]  ld_space,
    input  wire [1:0]  ld_pe,
    input  wire [8:0]  ld_addr,
    input  wire [63:0] ld_data,
    input  wire [15:0] ig_lane0,
    input  wire [15:0] ig_lane1,
    output wire [15:0] eg_lane0,
    output wire [15:0] eg_lane1,
    output wire [1:0]  eg_valid,
    input  wire [15:0] lw_in_data,
    input  wire        lw_in_valid,
    output wire [15:0] lw_out_data,
    output wire        lw_out_valid,
    input  wire [15:0] le_in_data,
    input  wire        le_in_valid,
    output wire [15:0] le_out_data,
    output wire        le_out_valid,
    input  wire [15:0] ol_in_data,
    input  wire        ol_in_valid,
    output reg  [15:0] ol_out_data,
    output reg         ol_out_valid,
    output reg         st_active,
    input  wire        scan_mode,
    input  wire        scan_en,
    input  wire [19:0] scan_in,
    output wire [19:0] scan_out
);

localparam [1:0] SPACE_CONTEXT = 2'd0;
localparam [1:0] SPACE_ROW = 2'd1;
localparam [1:0] SPACE_TABLE = 2'd2;
localparam [1:0] SPACE_OFFLOAD = 2'd3;

// scan chains are stitched in the layout
assign scan_out = 20'd0;

// slot item and reset, free-running
reg       reset_n;
reg [7:0] slot;
reg       slot_valid;
reg       hold;

always @(posedge core_clk) begin
    reset_n <= rst_n;
    slot <= sl_slot;
end

always @(posedge core_clk) begin
    if (!reset_n) begin
        slot_valid <= 1'b0;
        hold <= 1'b0;
    end else begin
        slot_valid <= sl_valid;
        hold <= sl_hold;
    end
end

// clock root
wire array_clock;
wire array_enable;
wire test_enable;

assign array_enable = ~hold | ~reset_n;
assign test_enable = scan_en | scan_mode;

pea_clock_gate u_clock_gate (
    .clock(core_clk),
    .enable(array_enable),
    .test_enable(test_enable),
    .gated_clock(array_clock)
);

// load bus
reg        load_valid;
reg [1:0]  load_space;
reg [1:0]  load_pe;
reg [8:0]  load_address;
reg [63:0] load_data;

always @(posedge array_clock) begin
    if (!reset_n) begin
        load_valid <= 1'b0;
    end else begin
        load_valid <= ld_valid;
    end
end

always @(posedge array_clock) begin
    load_space <= ld_space;
    load_pe <= ld_pe;
    load_address <= ld_addr;
    load_data <= ld_data;
end

wire load_table;
wire offload_request;

assign load_table = load_valid & (load_space == SPACE_TABLE);
assign offload_request = load_valid & (load_space == SPACE_OFFLOAD);

// slot table
wire [31:0] table_word;
wire        table_enable;
wire [7:0]  table_address;

assign table_enable = slot_valid | load_table;
assign table_address = load_table ? load_address[7:0] : slot;

pea_slot_memory u_slot_memory (
    .clock(array_clock),
    .enable(table_enable),
    .write(load_table),
    .address(table_address),
    .write_data(load_data[31:0]),
    .read_data(table_word)
);

// slot valid in S1
reg valid_s1;

always @(posedge array_clock) begin
    if (!reset_n) begin
        valid_s1 <= 1'b0;
    end else begin
        valid_s1 <= slot_valid;
    end
end

// ingress lanes, registered at E0 and E1
reg [15:0] ingress0_s1;
reg [15:0] ingress1_s1;
reg [15:0] ingress0_s2;
reg [15:0] ingress1_s2;

always @(posedge array_clock) begin
    ingress0_s1 <= ig_lane0;
    ingress1_s1 <= ig_lane1;
    ingress0_s2 <= ingress0_s1;
    ingress1_s2 <= ingress1_s1;
end

// link inputs hold the last valid word
reg [15:0] west_input;
reg [15:0] east_input;

always @(posedge array_clock) begin
    if (lw_in_valid) begin
        west_input <= lw_in_data;
    end
end

always @(posedge array_clock) begin
    if (le_in_valid) begin
        east_input <= le_in_data;
    end
end

// processing elements
wire [NUM_PE*16-1:0] results;
wire [NUM_PE*16-1:0] operands;
wire [NUM_PE*16-1:0] samples;
wire [NUM_PE-1:0]    pe_active;

genvar index;
generate
    for (index = 0; index < NUM_PE; index = index + 1) begin : pe
        localparam [1:0] NUMBER = index;
        wire selected;

        assign selected = load_pe == NUMBER;

        pea_pe u_pe (
            .clock(array_clock),
            .reset_n(reset_n),
            .slot(slot),
            .slot_valid(slot_valid),
            .load_context(load_valid & selected & (load_space == SPACE_CONTEXT)),
            .load_row(load_valid & selected & (load_space == SPACE_ROW)),
            .offload_read(offload_request & selected),
            .load_address(load_address),
            .load_data(load_data),
            .switch_operand(operands[16 * index +: 16]),
            .result(results[16 * index +: 16]),
            .memory_sample(samples[16 * index +: 16]),
            .active(pe_active[index])
        );
    end
endgenerate

// switch
pea_switch #(
    .NUM_PE(NUM_PE)
) u_switch (
    .clock(array_clock),
    .reset_n(reset_n),
    .table_word(table_word),
    .table_valid(valid_s1),
    .results(results),
    .west_input(west_input),
    .east_input(east_input),
    .ingress_lane0(ingress0_s2),
    .ingress_lane1(ingress1_s2),
    .operands(operands),
    .west_output(lw_out_data),
    .west_output_valid(lw_out_valid),
    .east_output(le_out_data),
    .east_output_valid(le_out_valid),
    .egress_lane0(eg_lane0),
    .egress_lane1(eg_lane1),
    .egress_valid(eg_valid)
);

// offload: the data memory reads at the edge that sets offload_pending
reg        offload_pending;
reg [1:0]  offload_pe;
wire [63:0] padded_samples;
wire [15:0] offload_sample;

generate
    if (NUM_PE < 4) begin : padding
        assign padded_samples = {{(64 - 16 * NUM_PE){1'b0}}, samples};
    end else begin : full
        assign padded_samples = samples;
    end
endgenerate

assign offload_sample = padded_samples[{offload_pe, 4'b0000} +: 16];

always @(posedge array_clock) begin
    offload_pe <= load_pe;
end

always @(posedge array_clock) begin
    if (!reset_n) begin
        offload_pending <= 1'b0;
        ol_out_valid <= 1'b0;
    end else begin
        offload_pending <= offload_request;
        ol_out_valid <= offload_pending | ol_in_valid;
    end
end

always @(posedge array_clock) begin
    ol_out_data <= offload_pending ? offload_sample : ol_in_data;
end

// status
always @(posedge array_clock) begin
    if (!reset_n) begin
        st_active <= 1'b0;
    end else begin
        st_active <= slot_valid | valid_s1 | (|pe_active) | (|eg_valid) | lw_out_valid | le_out_valid;
    end
end

endmodule
