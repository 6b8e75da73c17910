// Register delay line with a shared enable, optionally cleared by reset
module pea_delay_line #(
    parameter WIDTH = 1,
    parameter DEPTH = 1,
    parameter CLEARED = 0
) (
    input  wire             clock,
    input  wire             reset_n,
    input  wire             enable,
    input  wire [WIDTH-1:0] data_in,
    output wire [WIDTH-1:0] data_out
);

wire [WIDTH-1:0] tap [0:DEPTH];

assign tap[0] = data_in;
assign data_out = tap[DEPTH];

genvar stage;
generate
    for (stage = 0; stage < DEPTH; stage = stage + 1) begin : step
        reg [WIDTH-1:0] value;

        if (CLEARED != 0) begin : cleared
            always @(posedge clock) begin
                if (!reset_n) begin
                    value <= {WIDTH{1'b0}};
                end else if (enable) begin
                    value <= tap[stage];
                end
            end
        end else begin : plain
            always @(posedge clock) begin
                if (enable) begin
                    value <= tap[stage];
                end
            end
        end

        assign tap[stage + 1] = value;
    end
endgenerate

endmodule
