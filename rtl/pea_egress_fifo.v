// Egress FIFO at the east end, DEPTH beats deep. Its output register is the
// first entry and takes a pushed beat directly when it is free, so a beat is
// on m_axis the cycle after its push. Every pop goes west along the spine as
// a credit for the slot counter.
module pea_egress_fifo #(
    parameter DEPTH = 31
) (
    input  wire         clock,
    input  wire         reset_n,
    input  wire         port_reset_n,

    // collector
    input  wire         push,
    input  wire [127:0] push_data,
    input  wire         push_last,

    // stream
    output reg  [127:0] m_axis_tdata,
    output wire         m_axis_tvalid,
    input  wire         m_axis_tready,
    output reg          m_axis_tlast,

    // credit
    output wire         popped
);

function integer bits_for;
    input integer value;
    integer remaining;
    begin
        bits_for = 1;
        remaining = value >> 1;
        while (remaining > 0) begin
            bits_for = bits_for + 1;
            remaining = remaining >> 1;
        end
    end
endfunction

localparam STORE = DEPTH - 1;
localparam POINTER_WIDTH = bits_for(STORE - 1);
localparam COUNT_WIDTH = bits_for(STORE);
localparam [POINTER_WIDTH-1:0] LAST_ENTRY = STORE - 1;
localparam [POINTER_WIDTH-1:0] FIRST_ENTRY = 0;

// output register
reg  out_valid;
wire out_free;

// The port's synchronizer drops the valid at once when the reset is
// asserted. The spine reset reaches this end of the row some cycles later,
// so until then the valid is held off by that reset as well.
// The port reset gates only the pin. A beat popped inside while the pin is
// held low would have been dropped by the spine reset anyway.
assign m_axis_tvalid = out_valid & port_reset_n & reset_n;
assign popped = out_valid & reset_n & m_axis_tready;
assign out_free = ~out_valid | popped;

// storage behind it
reg [128:0]             storage [0:STORE-1];
reg [POINTER_WIDTH-1:0] write_pointer;
reg [POINTER_WIDTH-1:0] read_pointer;
reg [COUNT_WIDTH-1:0]   stored;
reg                     stored_empty;

// The entry at the write pointer is always free when a beat arrives, so it is
// written on every push. The pointer moves only if the beat stays there.
always @(posedge clock) begin
    if (push) begin
        storage[write_pointer] <= {push_last, push_data};
    end
end

always @(posedge clock) begin
    if (out_free) begin
        if (stored_empty) begin
            m_axis_tdata <= push_data;
        end else begin
            m_axis_tdata <= storage[read_pointer][127:0];
        end
    end
end

// tlast is known whenever the port is idle, so it is reset and taken from a
// beat only when one is there
always @(posedge clock) begin
    if (!reset_n) begin
        m_axis_tlast <= 1'b0;
    end else if (out_free) begin
        if (stored_empty) begin
            m_axis_tlast <= push & push_last;
        end else begin
            m_axis_tlast <= storage[read_pointer][128];
        end
    end
end

always @(posedge clock) begin
    if (!reset_n) begin
        out_valid <= 1'b0;
    end else if (out_free) begin
        out_valid <= push | ~stored_empty;
    end
end

// Pointers and count are worked out for a free and a full output register,
// and m_axis_tready picks one late in the cycle.
wire                    push_stays_free;
wire                    push_stays_full;
wire                    take_free;
wire [POINTER_WIDTH-1:0] write_next;
wire [POINTER_WIDTH-1:0] read_next;
wire [COUNT_WIDTH-1:0]  stored_free;
wire [COUNT_WIDTH-1:0]  stored_full;

assign push_stays_free = push & ~stored_empty;
assign push_stays_full = push;
assign take_free = ~stored_empty;
assign write_next = (write_pointer == LAST_ENTRY) ? FIRST_ENTRY : write_pointer + 1'b1;
assign read_next = (read_pointer == LAST_ENTRY) ? FIRST_ENTRY : read_pointer + 1'b1;
assign stored_free = stored + {{(COUNT_WIDTH - 1){1'b0}}, push_stays_free} - {{(COUNT_WIDTH - 1){1'b0}}, take_free};
assign stored_full = stored + {{(COUNT_WIDTH - 1){1'b0}}, push_stays_full};

always @(posedge clock) begin
    if (!reset_n) begin
        write_pointer <= FIRST_ENTRY;
        read_pointer <= FIRST_ENTRY;
        stored <= {COUNT_WIDTH{1'b0}};
        stored_empty <= 1'b1;
    end else if (out_free) begin
        if (push_stays_free) begin
            write_pointer <= write_next;
        end
        if (take_free) begin
            read_pointer <= read_next;
        end
        stored <= stored_free;
        stored_empty <= stored_free == {COUNT_WIDTH{1'b0}};
    end else begin
        if (push_stays_full) begin
            write_pointer <= write_next;
        end
        stored <= stored_full;
        stored_empty <= stored_full == {COUNT_WIDTH{1'b0}};
    end
end

endmodule
