// Core logic and spine reset, held for 16 cycles after the core reset releases
module pea_reset_stretch (
    input  wire clock,
    input  wire reset_n,
    output reg  spine_reset_n,
    output reg  ready
);

// The register side sees the core as ready 15 cycles after the spine
// releases, once the reset has passed all eight taps and the clusters' own
// reset registers.
reg [4:0] count;

always @(posedge clock) begin
    if (!reset_n) begin
        count <= 5'd0;
        spine_reset_n <= 1'b0;
        ready <= 1'b0;
    end else begin
        if (count != 5'd31) begin
            count <= count + 5'd1;
        end
        spine_reset_n <= count[4];
        ready <= count == 5'd31;
    end
end

endmodule
