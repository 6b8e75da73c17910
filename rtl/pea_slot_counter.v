// Global slot counter. A run issues the slots from the first to the last,
// counting modulo 256, R + 1 times, one item a cycle. A slot that needs an
// ingress beat that is not there, or egress room beyond every beat issued and
// not yet popped, is replaced by a hold item and tried again. The issue-table
// entry of the slot to try next is read a cycle ahead.
module pea_slot_counter #(
    parameter EGRESS_DEPTH = 31
) (
    input  wire        clock,
    input  wire        reset_n,

    // issue table writes
    input  wire        table_write,
    input  wire [7:0]  table_address,
    input  wire [2:0]  table_data,

    // run
    input  wire        run_start,
    input  wire [15:0] run_range,
    input  wire [15:0] run_repeat,
    output reg         running,
    output wire        run_finished,
    output reg  [31:0] slot_count,
    output reg  [31:0] hold_count,

    // FIFOs and the array
    input  wire        ingress_available,
    output wire        ingress_pop,
    input  wire        credit_return,
    input  wire        array_active,

    // item: last, produce, take, hold, valid, slot
    output wire [12:0] item
);

// st_active is looked at only 32 cycles after the last slot, which covers the
// broadcast, the egress path into the FIFO (23 cycles) and the return of
// st_active from cluster 7, so that what we see includes the last slot.
localparam [5:0] DRAIN_CYCLES = 6'd32;
localparam [5:0] CLAIM_LIMIT = EGRESS_DEPTH;

// issue table
reg [2:0] issue_table [0:255];

always @(posedge clock) begin
    if (table_write) begin
        issue_table[table_address] <= table_data;
    end
end

// run state
reg        priming;
reg        issuing;
reg        draining;
reg [5:0]  drain_count;
reg [7:0]  first_slot;
reg [7:0]  last_slot;
reg [15:0] repeats_left;
reg        final_pass;

// slot to try and its entry, and the slot after it
reg [7:0] current_slot;
reg       at_last_slot;
reg [2:0] current_entry;
reg [7:0] next_slot;
reg       next_at_last;

// egress beats issued and not yet popped
reg [5:0] claims;

wire       takes_beat;
wire       makes_beat;
wire       ingress_ok;
wire       egress_ok;
wire       issue;
wire       hold;
wire       pass_end;
wire       final_slot;
wire       advance;
wire [7:0] following;
wire       drain_done;

assign takes_beat = current_entry[0];
assign makes_beat = current_entry[1];
assign ingress_ok = ~takes_beat | ingress_available;
assign egress_ok = ~makes_beat | (claims != CLAIM_LIMIT) | credit_return;
assign issue = issuing & ingress_ok & egress_ok;
assign hold = issuing & ~issue;
assign pass_end = issue & at_last_slot;
assign final_slot = pass_end & final_pass;
assign advance = priming | issue;
assign following = next_at_last ? first_slot : next_slot + 8'd1;
assign drain_done = draining & (drain_count == DRAIN_CYCLES) & ~array_active;

assign run_finished = drain_done;
assign ingress_pop = issue & takes_beat;

// control
always @(posedge clock) begin
    if (!reset_n) begin
        running <= 1'b0;
        priming <= 1'b0;
        issuing <= 1'b0;
        draining <= 1'b0;
        drain_count <= 6'd0;
    end else begin
        priming <= run_start;
        if (run_start) begin
            running <= 1'b1;
        end else if (drain_done) begin
            running <= 1'b0;
        end
        if (priming) begin
            issuing <= 1'b1;
        end else if (final_slot) begin
            issuing <= 1'b0;
        end
        if (final_slot) begin
            draining <= 1'b1;
        end else if (drain_done) begin
            draining <= 1'b0;
        end
        if (final_slot) begin
            drain_count <= 6'd0;
        end else if (draining & (drain_count != DRAIN_CYCLES)) begin
            drain_count <= drain_count + 6'd1;
        end
    end
end

// range and passes
always @(posedge clock) begin
    if (run_start) begin
        first_slot <= run_range[7:0];
        last_slot <= run_range[15:8];
        repeats_left <= run_repeat;
        final_pass <= run_repeat == 16'd0;
    end else if (pass_end) begin
        repeats_left <= repeats_left - 16'd1;
        final_pass <= repeats_left == 16'd1;
    end
end

// The table is read at a register, the slot that an advance makes current.
always @(posedge clock) begin
    if (run_start) begin
        next_slot <= run_range[7:0];
        next_at_last <= run_range[7:0] == run_range[15:8];
    end else if (advance) begin
        next_slot <= following;
        next_at_last <= following == last_slot;
    end
end

always @(posedge clock) begin
    if (advance) begin
        current_slot <= next_slot;
        at_last_slot <= next_at_last;
        current_entry <= issue_table[next_slot];
    end
end

// egress credit
always @(posedge clock) begin
    if (!reset_n) begin
        claims <= 6'd0;
    end else begin
        claims <= claims + {5'd0, issue & makes_beat} - {5'd0, credit_return};
    end
end

// item register
reg [7:0] item_slot;
reg       item_valid;
reg       item_hold;
reg       item_take;
reg       item_produce;
reg       item_last;

always @(posedge clock) begin
    item_slot <= current_slot;
    item_last <= current_entry[2];
end

always @(posedge clock) begin
    if (!reset_n) begin
        item_valid <= 1'b0;
        item_hold <= 1'b0;
        item_take <= 1'b0;
        item_produce <= 1'b0;
    end else begin
        item_valid <= issue;
        item_hold <= hold;
        item_take <= issue & takes_beat;
        item_produce <= issue & makes_beat;
    end
end

assign item = {item_last, item_produce, item_take, item_hold, item_valid, item_slot};

// Run counters, one cycle behind the item register. Each half adds on its
// own, the upper one with the carry found by an all-ones test of the lower,
// so that no carry runs through 32 bits.
wire slot_carry;
wire hold_carry;

assign slot_carry = item_valid & (&slot_count[15:0]);
assign hold_carry = item_hold & (&hold_count[15:0]);

always @(posedge clock) begin
    if (!reset_n) begin
        slot_count <= 32'd0;
        hold_count <= 32'd0;
    end else if (run_start) begin
        slot_count <= 32'd0;
        hold_count <= 32'd0;
    end else begin
        slot_count[15:0] <= slot_count[15:0] + {15'd0, item_valid};
        hold_count[15:0] <= hold_count[15:0] + {15'd0, item_hold};
        slot_count[31:16] <= slot_count[31:16] + {15'd0, slot_carry};
        hold_count[31:16] <= hold_count[31:16] + {15'd0, hold_carry};
    end
end

endmodule
