// Command sequencer. It acts on the rising edge of each strobe from the
// register side: a load word goes onto the spine's load bus or into the issue
// table, RUN sends the two lane-map words down the bus and starts the slot
// counter, and OFFLOAD sends one read request a cycle while the offload buffer
// has room for every word requested and not yet read. Events for the register
// side are stretched to two cycles, so that one cfg_clk edge samples each.
module pea_command_sequencer (
    input  wire        clock,
    input  wire        reset_n,

    // strobes and fields from the register side
    input  wire        run_strobe,
    input  wire        offload_strobe,
    input  wire        load_strobe,
    input  wire        pop_strobe,
    input  wire [47:0] ingress_map,
    input  wire [47:0] egress_map,
    input  wire [8:0]  offload_address,
    input  wire [1:0]  offload_pe,
    input  wire [2:0]  offload_cluster,
    input  wire [9:0]  offload_count,
    input  wire [15:0] load_target,
    input  wire [63:0] load_word,

    // slot counter
    output wire        run_start,
    input  wire        run_finished,
    input  wire        ingress_last,
    output reg         table_write,
    output reg  [7:0]  table_address,
    output reg  [2:0]  table_data,

    // load bus: valid, map, all, cluster, space, pe, address, data
    output wire [82:0] load_bus,

    // offload chain from cluster 0
    input  wire [15:0] chain_data,
    input  wire        chain_valid,

    // register side
    output reg         offloading,
    output wire [15:0] offload_head,
    output reg         offload_head_valid,
    output reg         run_done_event,
    output reg         offload_done_event,
    output reg         ingress_last_event
);

localparam [1:0] SPACE_ISSUE_TABLE = 2'd3;
localparam [1:0] SPACE_OFFLOAD = 2'd3;
localparam [1:0] MAP_INGRESS = 2'd0;
localparam [1:0] MAP_EGRESS = 2'd1;

// Strobe edges. Commands are registered once more because they fan out to
// every run, offload and load field, while a pop acts at once.
reg  run_seen;
reg  offload_seen;
reg  load_seen;
reg  pop_seen;
reg  run_command;
reg  offload_command;
reg  load_command;
wire pop_command;

always @(posedge clock) begin
    if (!reset_n) begin
        run_seen <= 1'b0;
        offload_seen <= 1'b0;
        load_seen <= 1'b0;
        pop_seen <= 1'b0;
        run_command <= 1'b0;
        offload_command <= 1'b0;
        load_command <= 1'b0;
    end else begin
        run_seen <= run_strobe;
        offload_seen <= offload_strobe;
        load_seen <= load_strobe;
        pop_seen <= pop_strobe;
        run_command <= run_strobe & ~run_seen;
        offload_command <= offload_strobe & ~offload_seen;
        load_command <= load_strobe & ~load_seen;
    end
end

assign pop_command = pop_strobe & ~pop_seen;
assign run_start = run_command;

// load target fields
wire [7:0] target_word;
wire [1:0] target_pe;
wire [1:0] target_space;
wire [2:0] target_cluster;
wire       target_all;
wire       load_table;
wire       load_memory;

assign target_word = load_target[7:0];
assign target_pe = load_target[9:8];
assign target_space = load_target[11:10];
assign target_cluster = load_target[14:12];
assign target_all = load_target[15];
assign load_table = load_command & (target_space == SPACE_ISSUE_TABLE);
assign load_memory = load_command & (target_space != SPACE_ISSUE_TABLE);

// issue table writes
always @(posedge clock) begin
    table_address <= target_word;
    table_data <= load_word[2:0];
end

always @(posedge clock) begin
    if (!reset_n) begin
        table_write <= 1'b0;
    end else begin
        table_write <= load_table;
    end
end

// offload requests
reg [9:0] requests_left;
reg [9:0] words_left;
reg [8:0] request_address;
reg [1:0] request_pe;
reg [2:0] request_cluster;
reg [3:0] claims;
wire      request;
wire      pop;
wire      offload_finished;

assign request = (requests_left != 10'd0) & ~claims[3];
assign pop = pop_command & offload_head_valid;
assign offload_finished = (offload_command & (offload_count == 10'd0)) | (pop & (words_left == 10'd1));

always @(posedge clock) begin
    if (offload_command) begin
        request_address <= offload_address;
        request_pe <= offload_pe;
        request_cluster <= offload_cluster;
    end else if (request) begin
        request_address <= request_address + 9'd1;
    end
end

always @(posedge clock) begin
    if (!reset_n) begin
        requests_left <= 10'd0;
        words_left <= 10'd0;
        claims <= 4'd0;
        offloading <= 1'b0;
    end else begin
        if (offload_command) begin
            requests_left <= offload_count;
        end else if (request) begin
            requests_left <= requests_left - 10'd1;
        end
        if (offload_command) begin
            words_left <= offload_count;
        end else if (pop) begin
            words_left <= words_left - 10'd1;
        end
        claims <= claims + {3'd0, request} - {3'd0, pop};
        if (offload_command) begin
            offloading <= offload_count != 10'd0;
        end else if (offload_finished) begin
            offloading <= 1'b0;
        end
    end
end

// load bus register
reg        egress_map_due;
reg        bus_valid;
reg        bus_map;
reg        bus_all;
reg [2:0]  bus_cluster;
reg [1:0]  bus_space;
reg [1:0]  bus_pe;
reg [8:0]  bus_address;
reg [63:0] bus_data;

always @(posedge clock) begin
    if (!reset_n) begin
        egress_map_due <= 1'b0;
        bus_valid <= 1'b0;
    end else begin
        egress_map_due <= run_command;
        bus_valid <= run_command | egress_map_due | load_memory | request;
    end
end

always @(posedge clock) begin
    if (run_command) begin
        bus_map <= 1'b1;
        bus_all <= 1'b1;
        bus_space <= MAP_INGRESS;
        bus_data <= {16'd0, ingress_map};
    end else if (egress_map_due) begin
        bus_map <= 1'b1;
        bus_all <= 1'b1;
        bus_space <= MAP_EGRESS;
        bus_data <= {16'd0, egress_map};
    end else if (load_memory) begin
        bus_map <= 1'b0;
        bus_all <= target_all;
        bus_cluster <= target_cluster;
        bus_space <= target_space;
        bus_pe <= target_pe;
        bus_address <= {1'b0, target_word};
        bus_data <= load_word;
    end else begin
        bus_map <= 1'b0;
        bus_all <= 1'b0;
        bus_cluster <= request_cluster;
        bus_space <= SPACE_OFFLOAD;
        bus_pe <= request_pe;
        bus_address <= request_address;
    end
end

assign load_bus = {bus_valid, bus_map, bus_all, bus_cluster, bus_space, bus_pe, bus_address, bus_data};

// offload chain register and buffer
reg [15:0] chain_word;
reg        chain_word_valid;
reg [15:0] buffer [0:7];
reg [2:0]  write_pointer;
reg [2:0]  read_pointer;
reg [3:0]  stored;
wire [3:0] stored_next;

always @(posedge clock) begin
    chain_word <= chain_data;
end

always @(posedge clock) begin
    if (chain_word_valid) begin
        buffer[write_pointer] <= chain_word;
    end
end

assign stored_next = stored + {3'd0, chain_word_valid} - {3'd0, pop};
assign offload_head = buffer[read_pointer];

always @(posedge clock) begin
    if (!reset_n) begin
        chain_word_valid <= 1'b0;
        write_pointer <= 3'd0;
        read_pointer <= 3'd0;
        stored <= 4'd0;
        offload_head_valid <= 1'b0;
    end else begin
        chain_word_valid <= chain_valid;
        write_pointer <= write_pointer + {2'd0, chain_word_valid};
        read_pointer <= read_pointer + {2'd0, pop};
        stored <= stored_next;
        offload_head_valid <= stored_next != 4'd0;
    end
end

// events
reg run_finished_before;
reg offload_finished_before;
reg ingress_last_before;

always @(posedge clock) begin
    if (!reset_n) begin
        run_finished_before <= 1'b0;
        offload_finished_before <= 1'b0;
        ingress_last_before <= 1'b0;
        run_done_event <= 1'b0;
        offload_done_event <= 1'b0;
        ingress_last_event <= 1'b0;
    end else begin
        run_finished_before <= run_finished;
        offload_finished_before <= offload_finished;
        ingress_last_before <= ingress_last;
        run_done_event <= run_finished | run_finished_before;
        offload_done_event <= offload_finished | offload_finished_before;
        ingress_last_event <= ingress_last | ingress_last_before;
    end
end

endmodule
