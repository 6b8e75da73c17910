// Processing element. The context word of a slot leaves the PE's own context
// memory at E0 and goes through decode and register read (S1), operand select
// (S2), multiply or ALU (S3), accumulate and result (S4) and write back (S5).
// The multiplier keeps its product in carry-save form at E3, which leaves
// only a 3:2 compressor and a 40-bit adder in the accumulator loop. The valid
// bit travels with the slot and enables every write.
module pea_pe (
    input  wire        clock,
    input  wire        reset_n,
    input  wire [7:0]  slot,
    input  wire        slot_valid,
    input  wire        load_context,
    input  wire        load_row,
    input  wire        offload_read,
    input  wire [8:0]  load_address,
    input  wire [63:0] load_data,
    input  wire [15:0] switch_operand,
    output reg  [15:0] result,
    output wire [15:0] memory_sample,
    output wire        active
);

localparam [3:0] OP_ADD = 4'd1;
localparam [3:0] OP_SUB = 4'd2;
localparam [3:0] OP_MUL = 4'd3;
localparam [3:0] OP_MAC = 4'd4;
localparam [3:0] OP_ACC = 4'd5;
localparam [3:0] OP_SHL = 4'd6;
localparam [3:0] OP_SHR = 4'd7;
localparam [3:0] OP_MIN = 4'd8;
localparam [3:0] OP_MAX = 4'd9;
localparam [3:0] OP_CEQ = 4'd10;
localparam [3:0] OP_SEL = 4'd11;

localparam [1:0] SOURCE_REGISTER = 2'd0;
localparam [1:0] SOURCE_MEMORY = 2'd1;
localparam [1:0] SOURCE_SWITCH = 2'd2;
localparam [1:0] SOURCE_IMMEDIATE = 2'd3;

// The Booth rows carry their sign as an inverted top bit; this constant
// takes back the 2^16 that each row then adds, modulo 2^32.
localparam [31:0] BOOTH_BIAS = 32'hAAAB_0000;

// context memory
wire [63:0] context_word;
wire        context_enable;
wire [7:0]  context_address;

assign context_enable = slot_valid | load_context;
assign context_address = load_context ? load_address[7:0] : slot;

pea_context_memory u_context_memory (
    .clock(clock),
    .enable(context_enable),
    .write(load_context),
    .address(context_address),
    .write_data(load_data),
    .read_data(context_word)
);

// context word fields
wire [3:0]  op;
wire [3:0]  dst;
wire        rf_we;
wire [1:0]  src_a;
wire [1:0]  src_b;
wire [3:0]  reg_a;
wire [3:0]  reg_b;
wire [15:0] imm;
wire [8:0]  rd_addr;
wire        dm_we;
wire [8:0]  wr_addr;

assign op = context_word[3:0];
assign dst = context_word[7:4];
assign rf_we = context_word[8];
assign src_a = context_word[10:9];
assign src_b = context_word[12:11];
assign reg_a = context_word[16:13];
assign reg_b = context_word[20:17];
assign imm = context_word[36:21];
assign rd_addr = context_word[45:37];
assign dm_we = context_word[46];
assign wr_addr = context_word[55:47];

// register file
reg [15:0] register_file [0:15];

// S1: decode, register read, data memory read address
reg        valid_s1;
reg        valid_s2;
reg [3:0]  op_s2;
reg [3:0]  dst_s2;
reg        rf_we_s2;
reg        dm_we_s2;
reg [1:0]  src_a_s2;
reg [1:0]  src_b_s2;
reg [15:0] imm_s2;
reg [8:0]  wr_addr_s2;
reg [15:0] register_a;
reg [15:0] register_b;
reg [1:0]  read_lane;

always @(posedge clock) begin
    if (!reset_n) begin
        valid_s1 <= 1'b0;
    end else begin
        valid_s1 <= slot_valid;
    end
end

// The B0 change gates the input of dm_we_s2 with pred and the compare flag.
// Its name must stay.
always @(posedge clock) begin
    if (!reset_n) begin
        valid_s2 <= 1'b0;
        rf_we_s2 <= 1'b0;
        dm_we_s2 <= 1'b0;
    end else begin
        valid_s2 <= valid_s1;
        rf_we_s2 <= valid_s1 & rf_we;
        dm_we_s2 <= valid_s1 & dm_we;
    end
end

always @(posedge clock) begin
    op_s2 <= op;
    dst_s2 <= dst;
    src_a_s2 <= src_a;
    src_b_s2 <= src_b;
    imm_s2 <= imm;
    wr_addr_s2 <= wr_addr;
    register_a <= register_file[reg_a];
    register_b <= register_file[reg_b];
end

// data memory
wire        memory_read;
wire [6:0]  read_row;
wire [63:0] memory_word;
wire        memory_write;
wire [6:0]  write_row;
wire [63:0] write_data;
wire [63:0] write_mask;
reg         dm_we_s5;
reg  [6:0]  write_row_s5;
reg  [3:0]  write_lanes_s5;

assign memory_read = offload_read | (valid_s1 & ((src_a == SOURCE_MEMORY) | (src_b == SOURCE_MEMORY)));
assign read_row = offload_read ? load_address[8:2] : rd_addr[8:2];

always @(posedge clock) begin
    read_lane <= offload_read ? load_address[1:0] : rd_addr[1:0];
end

// loads come only while the array is idle, so they never meet a slot's write
assign memory_write = load_row | dm_we_s5;
assign write_row = load_row ? load_address[6:0] : write_row_s5;
assign write_data = load_row ? load_data : {4{result}};
assign write_mask = load_row ? {64{1'b1}} : {{16{write_lanes_s5[3]}}, {16{write_lanes_s5[2]}}, {16{write_lanes_s5[1]}}, {16{write_lanes_s5[0]}}};

pea_data_memory u_data_memory (
    .clock(clock),
    .read_enable(memory_read),
    .read_address(read_row),
    .read_data(memory_word),
    .write_enable(memory_write),
    .write_address(write_row),
    .write_data(write_data),
    .write_mask(write_mask)
);

assign memory_sample = memory_word[{read_lane, 4'b0000} +: 16];

// S2: operand select
reg        valid_s3;
reg [3:0]  op_s3;
reg [3:0]  dst_s3;
reg        rf_we_s3;
reg        dm_we_s3;
reg [8:0]  wr_addr_s3;
reg [15:0] select_a;
reg [15:0] select_b;
reg [15:0] operand_a;
reg [15:0] operand_b;

always @(*) begin
    case (src_a_s2)
        SOURCE_REGISTER: select_a = register_a;
        SOURCE_MEMORY: select_a = memory_sample;
        SOURCE_SWITCH: select_a = switch_operand;
        SOURCE_IMMEDIATE: select_a = imm_s2;
    endcase
end

always @(*) begin
    case (src_b_s2)
        SOURCE_REGISTER: select_b = register_b;
        SOURCE_MEMORY: select_b = memory_sample;
        SOURCE_SWITCH: select_b = switch_operand;
        SOURCE_IMMEDIATE: select_b = imm_s2;
    endcase
end

always @(posedge clock) begin
    if (!reset_n) begin
        valid_s3 <= 1'b0;
        rf_we_s3 <= 1'b0;
        dm_we_s3 <= 1'b0;
    end else begin
        valid_s3 <= valid_s2;
        rf_we_s3 <= rf_we_s2;
        dm_we_s3 <= dm_we_s2;
    end
end

always @(posedge clock) begin
    op_s3 <= op_s2;
    dst_s3 <= dst_s2;
    wr_addr_s3 <= wr_addr_s2;
    operand_a <= select_a;
    operand_b <= select_b;
end

// S3: radix-4 Booth partial products
wire [16:0]  booth_digits;
wire [16:0]  multiplicand_single;
wire [16:0]  multiplicand_double;
wire [287:0] rows;
wire [15:0]  row_negatives;

assign booth_digits = {operand_b, 1'b0};
assign multiplicand_single = {operand_a[15], operand_a};
assign multiplicand_double = {operand_a, 1'b0};

genvar row;
generate
    for (row = 0; row < 8; row = row + 1) begin : booth
        wire [2:0]  digit;
        wire        single;
        wire        double;
        wire [16:0] magnitude;
        wire [16:0] partial;
        wire [31:0] placed;

        assign digit = booth_digits[2 * row + 2 : 2 * row];
        assign single = digit[1] ^ digit[0];
        assign double = (digit[2] & ~digit[1] & ~digit[0]) | (~digit[2] & digit[1] & digit[0]);
        assign magnitude = ({17{single}} & multiplicand_single) | ({17{double}} & multiplicand_double);
        assign partial = magnitude ^ {17{digit[2]}};
        assign placed = {15'd0, ~partial[16], partial[15:0]};
        assign row_negatives[2 * row +: 2] = {1'b0, digit[2]};
        assign rows[32 * row +: 32] = placed << (2 * row);
    end
endgenerate

// bias, and the +1 of each negated row at the row's own weight
assign rows[287:256] = BOOTH_BIAS | {16'd0, row_negatives};

// S3: carry-save tree, nine rows to two in four levels of 3:2 compressors
wire [31:0] level1_sum_0;
wire [31:0] level1_carry_0;
wire [31:0] level1_sum_1;
wire [31:0] level1_carry_1;
wire [31:0] level1_sum_2;
wire [31:0] level1_carry_2;
wire [31:0] level2_sum_0;
wire [31:0] level2_carry_0;
wire [31:0] level2_sum_1;
wire [31:0] level2_carry_1;
wire [31:0] level3_sum;
wire [31:0] level3_carry;
wire [31:0] tree_sum;
wire [31:0] tree_carry;

function [31:0] majority_shifted;
    input [30:0] x;
    input [30:0] y;
    input [30:0] z;
    reg   [30:0] majority;
    begin
        majority = (x & y) | (x & z) | (y & z);
        majority_shifted = {majority, 1'b0};
    end
endfunction

assign level1_sum_0 = rows[31:0] ^ rows[63:32] ^ rows[95:64];
assign level1_carry_0 = majority_shifted(rows[30:0], rows[62:32], rows[94:64]);
assign level1_sum_1 = rows[127:96] ^ rows[159:128] ^ rows[191:160];
assign level1_carry_1 = majority_shifted(rows[126:96], rows[158:128], rows[190:160]);
assign level1_sum_2 = rows[223:192] ^ rows[255:224] ^ rows[287:256];
assign level1_carry_2 = majority_shifted(rows[222:192], rows[254:224], rows[286:256]);

assign level2_sum_0 = level1_sum_0 ^ level1_carry_0 ^ level1_sum_1;
assign level2_carry_0 = majority_shifted(level1_sum_0[30:0], level1_carry_0[30:0], level1_sum_1[30:0]);
assign level2_sum_1 = level1_carry_1 ^ level1_sum_2 ^ level1_carry_2;
assign level2_carry_1 = majority_shifted(level1_carry_1[30:0], level1_sum_2[30:0], level1_carry_2[30:0]);

assign level3_sum = level2_sum_0 ^ level2_carry_0 ^ level2_sum_1;
assign level3_carry = majority_shifted(level2_sum_0[30:0], level2_carry_0[30:0], level2_sum_1[30:0]);

assign tree_sum = level3_sum ^ level3_carry ^ level2_carry_1;
assign tree_carry = majority_shifted(level3_sum[30:0], level3_carry[30:0], level2_carry_1[30:0]);

// S3: ALU
wire signed [15:0] signed_a;
wire [16:0]        difference;
wire               less;
wire               equal;
wire               greater;
wire [15:0]        sum;
wire [30:0]        widened;
wire               left_overflow;
wire [15:0]        shifted_left;
wire signed [15:0] shifted_right;
reg  [15:0]        alu_value;
reg                compare_value;

assign signed_a = operand_a;
assign difference = {operand_a[15], operand_a} - {operand_b[15], operand_b};
assign less = difference[16];
assign equal = operand_a == operand_b;
assign greater = ~less & ~equal;
assign sum = operand_a + operand_b;
assign widened = {{15{operand_a[15]}}, operand_a} << operand_b[3:0];
assign left_overflow = ~(&widened[30:15]) & (|widened[30:15]);
assign shifted_left = left_overflow ? {operand_a[15], {15{~operand_a[15]}}} : widened[15:0];
assign shifted_right = signed_a >>> operand_b[3:0];

always @(*) begin
    case (op_s3)
        OP_ADD: alu_value = sum;
        OP_SUB: alu_value = difference[15:0];
        OP_SHL: alu_value = shifted_left;
        OP_SHR: alu_value = shifted_right;
        OP_MIN: alu_value = less ? operand_a : operand_b;
        OP_MAX: alu_value = greater ? operand_a : operand_b;
        default: alu_value = operand_a;
    endcase
end

always @(*) begin
    case (op_s3)
        OP_MIN: compare_value = less;
        OP_MAX: compare_value = greater;
        default: compare_value = equal;
    endcase
end

// S3 to S4 registers
reg         valid_s4;
reg         rf_we_s4;
reg         dm_we_s4;
reg         accumulate_s4;
reg         clear_s4;
reg         flag_write_s4;
reg         result_write_s4;
reg         take_accumulator_s4;
reg         take_select_s4;
reg  [3:0]  dst_s4;
reg  [8:0]  wr_addr_s4;
reg  [31:0] product_sum;
reg  [31:0] product_carry;
reg  [15:0] alu_result;
reg  [15:0] alternate;
reg         compare;
wire        names_result;
wire        multiplies;

assign multiplies = (op_s3 == OP_MUL) | (op_s3 == OP_MAC);
assign names_result = (op_s3 >= OP_ADD) & (op_s3 <= OP_SEL) & ~multiplies;

always @(posedge clock) begin
    if (!reset_n) begin
        valid_s4 <= 1'b0;
        rf_we_s4 <= 1'b0;
        dm_we_s4 <= 1'b0;
        accumulate_s4 <= 1'b0;
        flag_write_s4 <= 1'b0;
        result_write_s4 <= 1'b0;
    end else begin
        valid_s4 <= valid_s3;
        rf_we_s4 <= rf_we_s3;
        dm_we_s4 <= dm_we_s3;
        accumulate_s4 <= valid_s3 & multiplies;
        flag_write_s4 <= valid_s3 & ((op_s3 == OP_MIN) | (op_s3 == OP_MAX) | (op_s3 == OP_CEQ));
        result_write_s4 <= valid_s3 & names_result;
    end
end

always @(posedge clock) begin
    clear_s4 <= op_s3 == OP_MUL;
    take_accumulator_s4 <= op_s3 == OP_ACC;
    take_select_s4 <= op_s3 == OP_SEL;
    dst_s4 <= dst_s3;
    wr_addr_s4 <= wr_addr_s3;
    product_sum <= tree_sum;
    product_carry <= tree_carry;
    alu_result <= alu_value;
    alternate <= operand_b;
    compare <= compare_value;
end

// S4: accumulate
reg  [39:0] accumulator;
wire [39:0] addend;
wire [39:0] full_sum;
wire [39:0] full_carry;
wire [39:0] merged_sum;
wire [38:0] merged_majority;
wire [39:0] accumulated;

// Only the low 32 bits of the product pair are registered. Above them the
// bias fixes the 40-bit pair: the sum has ones in bits 39:32, and the carry
// has the inverse of sum bit 31 at bit 32 and zeros above.
assign full_sum = {8'hFF, product_sum};
assign full_carry = {7'd0, ~product_sum[31], product_carry};
assign addend = clear_s4 ? 40'd0 : accumulator;
assign merged_sum = addend ^ full_sum ^ full_carry;
assign merged_majority = (addend[38:0] & full_sum[38:0]) | (addend[38:0] & full_carry[38:0]) | (full_sum[38:0] & full_carry[38:0]);
assign accumulated = merged_sum + {merged_majority, 1'b0};

always @(posedge clock) begin
    if (accumulate_s4) begin
        accumulator <= accumulated;
    end
end

// S4: accumulator shift and saturation
wire signed [39:0] signed_accumulator;
wire signed [39:0] scaled;
wire               scaled_overflow;
wire [15:0]        scaled_result;

assign signed_accumulator = accumulator;
assign scaled = signed_accumulator >>> alternate[3:0];
assign scaled_overflow = ~(&scaled[39:15]) & (|scaled[39:15]);
assign scaled_result = scaled_overflow ? {scaled[39], {15{~scaled[39]}}} : scaled[15:0];

// S4: flag and result
reg         flag;
wire [15:0] next_result;

assign next_result = take_accumulator_s4 ? scaled_result : ((take_select_s4 & ~flag) ? alternate : alu_result);

always @(posedge clock) begin
    if (!reset_n) begin
        flag <= 1'b0;
    end else if (flag_write_s4) begin
        flag <= compare;
    end
end

always @(posedge clock) begin
    if (result_write_s4) begin
        result <= next_result;
    end
end

// S4 to S5 write controls
reg        valid_s5;
reg        rf_we_s5;
reg  [3:0] dst_s5;
wire [3:0] write_lanes;

assign write_lanes = 4'b0001 << wr_addr_s4[1:0];

always @(posedge clock) begin
    if (!reset_n) begin
        valid_s5 <= 1'b0;
        rf_we_s5 <= 1'b0;
        dm_we_s5 <= 1'b0;
    end else begin
        valid_s5 <= valid_s4;
        rf_we_s5 <= rf_we_s4;
        dm_we_s5 <= dm_we_s4;
    end
end

always @(posedge clock) begin
    dst_s5 <= dst_s4;
    write_row_s5 <= wr_addr_s4[8:2];
    write_lanes_s5 <= write_lanes;
end

// S5: register file write
always @(posedge clock) begin
    if (rf_we_s5) begin
        register_file[dst_s5] <= result;
    end
end

assign active = valid_s1 | valid_s2 | valid_s3 | valid_s4 | valid_s5;

endmodule
