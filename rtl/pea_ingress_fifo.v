// Ingress FIFO at the west end of the spine, four beats deep. The stream pins
// are registered first, and a beat in that pin register already counts as one
// of the four entries and can be popped at once. tready comes from a register
// set from the count after this cycle's transfer and pop. A popped beat leaves
// on the spine register beside the slot counter's item register.
module pea_ingress_fifo (
    input  wire         clock,
    input  wire         reset_n,
    input  wire         port_reset_n,

    // stream
    input  wire [127:0] s_axis_tdata,
    input  wire         s_axis_tvalid,
    output wire         s_axis_tready,
    input  wire         s_axis_tlast,

    // slot counter
    input  wire         pop,
    output wire         available,
    output wire         popped_last,

    // spine
    output reg  [127:0] beat
);

// pin register
reg         ready;
reg [127:0] pin_data;
reg         pin_last;
reg         pin_valid;
wire        accept;

// As on the egress side, the ready stays off until the FIFO's own reset
// has acted, whatever state it powered up in. The port reset gates only the
// pin, since it falls between clock edges. A beat taken inside in the cycle
// it falls is dropped with the FIFO's contents when the spine reset arrives.
assign s_axis_tready = ready & port_reset_n & reset_n;
assign accept = s_axis_tvalid & ready & reset_n;

always @(posedge clock) begin
    pin_data <= s_axis_tdata;
    pin_last <= s_axis_tlast;
end

always @(posedge clock) begin
    if (!reset_n) begin
        pin_valid <= 1'b0;
    end else begin
        pin_valid <= accept;
    end
end

// storage
reg [128:0] storage [0:3];
reg [1:0]   write_pointer;
reg [1:0]   read_pointer;
reg [2:0]   stored;
wire        stored_empty;
wire        pop_stored;
wire        keep_pin;
wire [128:0] head;

assign stored_empty = stored == 3'd0;
assign pop_stored = pop & ~stored_empty;
assign keep_pin = pin_valid & ~(pop & stored_empty);
assign head = stored_empty ? {pin_last, pin_data} : storage[read_pointer];
assign available = pin_valid | ~stored_empty;
assign popped_last = pop & head[128];

always @(posedge clock) begin
    if (keep_pin) begin
        storage[write_pointer] <= {pin_last, pin_data};
    end
end

always @(posedge clock) begin
    if (!reset_n) begin
        write_pointer <= 2'd0;
        read_pointer <= 2'd0;
        stored <= 3'd0;
    end else begin
        write_pointer <= write_pointer + {1'b0, keep_pin};
        read_pointer <= read_pointer + {1'b0, pop_stored};
        stored <= stored + {2'd0, keep_pin} - {2'd0, pop_stored};
    end
end

// tready for the next cycle, from the count after this cycle's pop and
// transfer, with the pop and the transfer applied last
wire [2:0] total;
wire       below_three;
wire       below_four;

assign total = stored + {2'd0, pin_valid};
assign below_three = total < 3'd3;
assign below_four = total < 3'd4;

always @(posedge clock) begin
    if (!reset_n) begin
        ready <= 1'b0;
    end else if (accept) begin
        ready <= pop ? below_four : below_three;
    end else begin
        ready <= pop | below_four;
    end
end

// spine register
always @(posedge clock) begin
    beat <= head[127:0];
end

endmodule
