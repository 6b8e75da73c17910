// AXI4-Lite slave and register map on cfg_clk. The write and read channels
// are independent and take one transfer at a time, and a write takes address
// and data together when no response is waiting and the core is ready.
// A transfer taken at one edge is carried out at the next. Commands, load
// words and buffer pops leave as one-cycle strobes next to fields that stay
// put until the core has sampled them, and the core's stretched events set
// IRQ_STATUS.
module pea_axil_slave (
    input  wire        clock,
    input  wire        port_reset_n,
    input  wire        reset_n,
    input  wire        core_port_reset_n,

    // AXI4-Lite
    input  wire [15:0] s_axil_awaddr,
    input  wire        s_axil_awvalid,
    output wire        s_axil_awready,
    input  wire [31:0] s_axil_wdata,
    input  wire [3:0]  s_axil_wstrb,
    input  wire        s_axil_wvalid,
    output wire        s_axil_wready,
    output reg  [1:0]  s_axil_bresp,
    output wire        s_axil_bvalid,
    input  wire        s_axil_bready,
    input  wire [15:0] s_axil_araddr,
    input  wire        s_axil_arvalid,
    output wire        s_axil_arready,
    output reg  [31:0] s_axil_rdata,
    output reg  [1:0]  s_axil_rresp,
    output wire        s_axil_rvalid,
    input  wire        s_axil_rready,
    output reg         cfg_irq,

    // from the core side
    input  wire        core_ready,
    input  wire        core_running,
    input  wire        core_offloading,
    input  wire        run_done_event,
    input  wire        offload_done_event,
    input  wire        ingress_last_event,
    input  wire [15:0] offload_head,
    input  wire        offload_head_valid,
    input  wire [31:0] run_slots,
    input  wire [31:0] run_holds,

    // to the core side
    output reg         run_strobe,
    output reg         offload_strobe,
    output reg         load_strobe,
    output reg         pop_strobe,
    output reg  [15:0] run_range,
    output reg  [15:0] run_repeat,
    output wire [47:0] ingress_map,
    output wire [47:0] egress_map,
    output reg  [8:0]  offload_address,
    output reg  [1:0]  offload_pe,
    output reg  [2:0]  offload_cluster,
    output reg  [9:0]  offload_count,
    output reg  [15:0] load_target,
    output wire [63:0] load_word
);

// word offsets
localparam [13:0] ID = 14'd0;
localparam [13:0] STATUS = 14'd1;
localparam [13:0] COMMAND = 14'd2;
localparam [13:0] IRQ_STATUS = 14'd3;
localparam [13:0] IRQ_ENABLE = 14'd4;
localparam [13:0] RUN_RANGE = 14'd5;
localparam [13:0] RUN_REPEAT = 14'd6;
localparam [13:0] LOAD_ADDR = 14'd7;
localparam [13:0] LOAD_DATA_LO = 14'd8;
localparam [13:0] LOAD_DATA_HI = 14'd9;
localparam [13:0] OFFLOAD_ADDR = 14'd10;
localparam [13:0] OFFLOAD_COUNT = 14'd11;
localparam [13:0] OFFLOAD_DATA = 14'd12;
localparam [13:0] INGRESS_MAP0 = 14'd13;
localparam [13:0] INGRESS_MAP1 = 14'd14;
localparam [13:0] EGRESS_MAP0 = 14'd15;
localparam [13:0] EGRESS_MAP1 = 14'd16;
localparam [13:0] RUN_SLOTS = 14'd17;
localparam [13:0] RUN_HOLDS = 14'd18;

localparam [31:0] IDENTITY = 32'h50454131;
localparam [1:0] OKAY = 2'd0;
localparam [1:0] SLVERR = 2'd2;
localparam [1:0] OP_RUN = 2'd1;
localparam [1:0] OP_OFFLOAD = 2'd2;

// register image of a map register, which keeps six bits a byte
function [31:0] map_image;
    input [23:0] fields;
    begin
        map_image = {2'd0, fields[23:18], 2'd0, fields[17:12], 2'd0, fields[11:6], 2'd0, fields[5:0]};
    end
endfunction

// registers
reg [3:0]  irq_status;
reg [3:0]  irq_enable;
reg [15:0] load_address;
reg [31:0] load_data_low;
reg [31:0] load_data_high;
reg [23:0] ingress_map_low;
reg [23:0] ingress_map_high;
reg [23:0] egress_map_low;
reg [23:0] egress_map_high;

assign ingress_map = {ingress_map_high, ingress_map_low};
assign egress_map = {egress_map_high, egress_map_low};
assign load_word = {load_data_high, load_data_low};

// status
wire running;
wire offloading;
wire busy;
wire ready;
wire [31:0] status;

assign running = run_strobe | core_running;
assign offloading = offload_strobe | core_offloading;
assign busy = running | offloading | load_strobe;
assign ready = core_ready;
assign status = {28'd0, ready, offloading, running, busy};

// The ready and valid outputs fall at once with the port copies of the
// resets, which gate only the pins: the cfg_rst_n copy gates all five, and
// the core_rst_n copy the write readies, so that no write is taken once the
// core reset is asserted. The register side decides at the next edge, from
// the offer it registered at the edge that took the transfer and from plain
// delayed copies of the port resets at that edge, which is the pins'
// decision without a reset reaching a register between clock edges.
reg write_ready;
reg read_ready;
reg write_valid;
reg read_valid;
reg cfg_port_delay;
reg core_port_delay;

assign s_axil_awready = write_ready & port_reset_n & core_port_reset_n;
assign s_axil_wready = write_ready & port_reset_n & core_port_reset_n;
assign s_axil_arready = read_ready & port_reset_n;
assign s_axil_bvalid = write_valid & port_reset_n;
assign s_axil_rvalid = read_valid & port_reset_n;

always @(posedge clock) begin
    cfg_port_delay <= port_reset_n;
    core_port_delay <= core_port_reset_n;
end

// a write offered on the readies, and its address, data and strobes
reg        write_offered;
reg [15:0] write_address;
reg [31:0] write_data;
reg [3:0]  write_strobe;

always @(posedge clock) begin
    if (!reset_n) begin
        write_offered <= 1'b0;
    end else begin
        write_offered <= s_axil_awvalid & s_axil_wvalid & write_ready;
    end
end

always @(posedge clock) begin
    if (write_ready) begin
        write_address <= s_axil_awaddr;
        write_data <= s_axil_wdata;
        write_strobe <= s_axil_wstrb;
    end
end

// write decode
wire        write_accept;
wire [13:0] write_word;
wire        write_mapped;
wire [31:0] byte_mask;
wire [1:0]  command_op;
wire        refused;
wire        write_command;
wire        write_load;
wire        command_error;
wire        command_good;
wire        write_error;

assign write_accept = write_offered & cfg_port_delay & core_port_delay;
assign write_word = write_address[15:2];
assign write_mapped = write_word <= RUN_HOLDS;
assign byte_mask = {{8{write_strobe[3]}}, {8{write_strobe[2]}}, {8{write_strobe[1]}}, {8{write_strobe[0]}}};
assign command_op = write_data[1:0];
assign refused = busy;
assign write_command = write_accept & (write_word == COMMAND);
assign write_load = write_accept & (write_word == LOAD_DATA_HI);
assign command_good = (command_op == OP_RUN) | (command_op == OP_OFFLOAD);
assign command_error = ((write_command & command_good) | write_load) & refused;
assign write_error = ~write_mapped | ((write_word == COMMAND) & (refused | ~command_good)) | ((write_word == LOAD_DATA_HI) & refused);

// new register values under the byte strobes
wire [15:0] written_range;
wire [15:0] written_repeat;
wire [15:0] written_address;
wire [23:0] map_mask;
wire [23:0] map_data;

assign written_range = (run_range & ~byte_mask[15:0]) | (write_data[15:0] & byte_mask[15:0]);
assign written_repeat = (run_repeat & ~byte_mask[15:0]) | (write_data[15:0] & byte_mask[15:0]);
assign written_address = (load_address & ~byte_mask[15:0]) | (write_data[15:0] & byte_mask[15:0]);
assign map_mask = {byte_mask[29:24], byte_mask[21:16], byte_mask[13:8], byte_mask[5:0]};
assign map_data = {write_data[29:24], write_data[21:16], write_data[13:8], write_data[5:0]};

// The write readies rise together for one cycle once address and data are
// both waiting and no write is being carried out or answered, so that
// neither channel is taken alone. They wait for the core to be ready, so
// that no write is taken while the logic behind it is in reset.
always @(posedge clock) begin
    if (!reset_n) begin
        write_ready <= 1'b0;
    end else begin
        write_ready <= s_axil_awvalid & s_axil_wvalid & ~write_ready & ~write_offered & ~write_valid & ready;
    end
end

// write response
always @(posedge clock) begin
    if (!reset_n) begin
        write_valid <= 1'b0;
        s_axil_bresp <= OKAY;
    end else if (write_accept) begin
        write_valid <= 1'b1;
        s_axil_bresp <= write_error ? SLVERR : OKAY;
    end else if (s_axil_bready) begin
        write_valid <= 1'b0;
    end
end

// read-write registers
always @(posedge clock) begin
    if (!reset_n) begin
        irq_enable <= 4'd0;
        run_range <= 16'd0;
        run_repeat <= 16'd0;
        load_data_low <= 32'd0;
        offload_address <= 9'd0;
        offload_pe <= 2'd0;
        offload_cluster <= 3'd0;
        offload_count <= 10'd0;
        ingress_map_low <= 24'd0;
        ingress_map_high <= 24'd0;
        egress_map_low <= 24'd0;
        egress_map_high <= 24'd0;
    end else if (write_accept) begin
        if (write_word == IRQ_ENABLE) begin
            irq_enable <= (irq_enable & ~byte_mask[3:0]) | (write_data[3:0] & byte_mask[3:0]);
        end
        if (write_word == RUN_RANGE) begin
            run_range <= written_range;
        end
        if (write_word == RUN_REPEAT) begin
            run_repeat <= written_repeat;
        end
        if (write_word == LOAD_DATA_LO) begin
            load_data_low <= (load_data_low & ~byte_mask) | (write_data & byte_mask);
        end
        if (write_word == OFFLOAD_ADDR) begin
            offload_address <= (offload_address & ~byte_mask[8:0]) | (write_data[8:0] & byte_mask[8:0]);
            offload_pe <= (offload_pe & ~byte_mask[13:12]) | (write_data[13:12] & byte_mask[13:12]);
            offload_cluster <= (offload_cluster & ~byte_mask[18:16]) | (write_data[18:16] & byte_mask[18:16]);
        end
        if (write_word == OFFLOAD_COUNT) begin
            offload_count <= (offload_count & ~byte_mask[9:0]) | (write_data[9:0] & byte_mask[9:0]);
        end
        if (write_word == INGRESS_MAP0) begin
            ingress_map_low <= (ingress_map_low & ~map_mask) | (map_data & map_mask);
        end
        if (write_word == INGRESS_MAP1) begin
            ingress_map_high <= (ingress_map_high & ~map_mask) | (map_data & map_mask);
        end
        if (write_word == EGRESS_MAP0) begin
            egress_map_low <= (egress_map_low & ~map_mask) | (map_data & map_mask);
        end
        if (write_word == EGRESS_MAP1) begin
            egress_map_high <= (egress_map_high & ~map_mask) | (map_data & map_mask);
        end
    end
end

// LOAD_ADDR moves on by one word with every load sent
always @(posedge clock) begin
    if (!reset_n) begin
        load_address <= 16'd0;
    end else if (write_load & ~refused) begin
        load_address[7:0] <= load_address[7:0] + 8'd1;
    end else if (write_accept & (write_word == LOAD_ADDR)) begin
        load_address <= written_address;
    end
end

// load word and its target, held for the core
always @(posedge clock) begin
    if (write_load) begin
        load_data_high <= write_data;
        load_target <= load_address;
    end
end

// strobes
wire read_accept;
wire [13:0] read_word;
wire read_pop;

always @(posedge clock) begin
    if (!reset_n) begin
        run_strobe <= 1'b0;
        offload_strobe <= 1'b0;
        load_strobe <= 1'b0;
        pop_strobe <= 1'b0;
    end else begin
        run_strobe <= write_command & ~refused & (command_op == OP_RUN);
        offload_strobe <= write_command & ~refused & (command_op == OP_OFFLOAD);
        load_strobe <= write_load & ~refused;
        pop_strobe <= read_pop;
    end
end

// interrupt status: events and errors win over a clear in the same cycle
wire [3:0] irq_set;
wire [3:0] irq_clear;
wire [3:0] irq_status_next;
wire [3:0] irq_enable_next;

assign irq_set = {ingress_last_event, command_error, offload_done_event, run_done_event};
assign irq_clear = (write_accept & (write_word == IRQ_STATUS)) ? (write_data[3:0] & byte_mask[3:0]) : 4'd0;
assign irq_status_next = (irq_status & ~irq_clear) | irq_set;
assign irq_enable_next = (write_accept & (write_word == IRQ_ENABLE)) ? ((irq_enable & ~byte_mask[3:0]) | (write_data[3:0] & byte_mask[3:0])) : irq_enable;

always @(posedge clock) begin
    if (!reset_n) begin
        irq_status <= 4'd0;
        cfg_irq <= 1'b0;
    end else begin
        irq_status <= irq_status_next;
        cfg_irq <= |(irq_status_next & irq_enable_next);
    end
end

// a read offered on the ready, and its address
reg        read_offered;
reg [15:0] read_address;

always @(posedge clock) begin
    if (read_ready) begin
        read_address <= s_axil_araddr;
    end
end

// read decode
reg [31:0] read_value;

assign read_accept = read_offered & cfg_port_delay;
assign read_word = read_address[15:2];
assign read_pop = read_accept & (read_word == OFFLOAD_DATA) & offload_head_valid;

always @(*) begin
    case (read_word)
        ID: read_value = IDENTITY;
        STATUS: read_value = status;
        IRQ_STATUS: read_value = {28'd0, irq_status};
        IRQ_ENABLE: read_value = {28'd0, irq_enable};
        RUN_RANGE: read_value = {16'd0, run_range};
        RUN_REPEAT: read_value = {16'd0, run_repeat};
        LOAD_ADDR: read_value = {16'd0, load_address};
        LOAD_DATA_LO: read_value = load_data_low;
        OFFLOAD_ADDR: read_value = {13'd0, offload_cluster, 2'd0, offload_pe, 3'd0, offload_address};
        OFFLOAD_COUNT: read_value = {22'd0, offload_count};
        OFFLOAD_DATA: read_value = offload_head_valid ? {1'b1, 15'd0, offload_head} : 32'd0;
        INGRESS_MAP0: read_value = map_image(ingress_map_low);
        INGRESS_MAP1: read_value = map_image(ingress_map_high);
        EGRESS_MAP0: read_value = map_image(egress_map_low);
        EGRESS_MAP1: read_value = map_image(egress_map_high);
        RUN_SLOTS: read_value = run_slots;
        RUN_HOLDS: read_value = run_holds;
        default: read_value = 32'd0;
    endcase
end

// read response. The read ready rises only once the registers have left
// reset, two edges after the port copy releases the pin, and again once no
// read is being carried out or answered.
always @(posedge clock) begin
    if (!reset_n) begin
        read_offered <= 1'b0;
        read_valid <= 1'b0;
        s_axil_rresp <= OKAY;
        read_ready <= 1'b0;
    end else begin
        read_offered <= s_axil_arvalid & read_ready;
        if (read_accept) begin
            read_valid <= 1'b1;
            s_axil_rresp <= (read_word <= RUN_HOLDS) ? OKAY : SLVERR;
        end else if (s_axil_rready) begin
            read_valid <= 1'b0;
        end
        if (s_axil_arvalid & read_ready) begin
            read_ready <= 1'b0;
        end else if (~read_offered & (s_axil_rready | ~read_valid)) begin
            read_ready <= 1'b1;
        end
    end
end

always @(posedge clock) begin
    if (read_accept) begin
        s_axil_rdata <= read_value;
    end
end

endmodule
