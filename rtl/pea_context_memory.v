// Context memory, 256 words of 64 bits
module pea_context_memory (
    input  wire        clock,
    input  wire        enable,
    input  wire        write,
    input  wire [7:0]  address,
    input  wire [63:0] write_data,
    output wire [63:0] read_data
);

fakeram_256x64 u_ram (
    .clk(clock),
    .ce_in(enable),
    .we_in(write),
    .addr_in(address),
    .wd_in(write_data),
    .rd_out(read_data)
);

endmodule
