// Top of the array, with eight clusters in a row above the spine. The west end
// of the spine holds the register slave, the command sequencer, the slot
// counter and the ingress FIFO, and the east end holds the egress collector
// and FIFO. Between them every bus passes one register at each cluster's tap.
module pea_top (
    input  wire         core_clk,
    input  wire         cfg_clk,
    input  wire         core_rst_n,
    input  wire         cfg_rst_n,

    // AXI4-Lite slave
    input  wire [15:0]  s_axil_awaddr,
    input  wire         s_axil_awvalid,
    output wire         s_axil_awready,
    input  wire [31:0]  s_axil_wdata,
    input  wire [3:0]   s_axil_wstrb,
    input  wire         s_axil_wvalid,
    output wire         s_axil_wready,
    output wire [1:0]   s_axil_bresp,
    output wire         s_axil_bvalid,
    input  wire         s_axil_bready,
    input  wire [15:0]  s_axil_araddr,
    input  wire         s_axil_arvalid,
    output wire         s_axil_arready,
    output wire [31:0]  s_axil_rdata,
    output wire [1:0]   s_axil_rresp,
    output wire         s_axil_rvalid,
    input  wire         s_axil_rready,
    output wire         cfg_irq,

    // ingress stream
    input  wire [127:0] s_axis_tdata,
    input  wire         s_axis_tvalid,
    output wire         s_axis_tready,
    input  wire         s_axis_tlast,

    // egress stream
    output wire [127:0] m_axis_tdata,
    output wire         m_axis_tvalid,
    input  wire         m_axis_tready,
    output wire         m_axis_tlast,

    // scan
    input  wire         scan_mode,
    input  wire         scan_en,
    input  wire [31:0]  scan_in,
    output wire [31:0]  scan_out
);

// The egress FIFO covers the 23 cycles from issue to push and the 8 that a
// pop takes to reach the slot counter through the taps.
localparam EGRESS_DEPTH = 31;

// resets
wire cfg_port_reset_n;
wire cfg_reset_n;
wire cfg_core_port_reset_n;
wire core_port_reset_n;
wire core_reset_n;
wire east_port_reset_n;

pea_reset_sync u_cfg_reset_sync (
    .clock(cfg_clk),
    .async_reset_n(cfg_rst_n),
    .port_reset_n(cfg_port_reset_n),
    .sync_reset_n(cfg_reset_n)
);

// The register side's own synchronizer of core_rst_n gates the write readies
// from the moment the core reset is asserted, and releases them on cfg_clk.
pea_reset_sync u_cfg_core_reset_sync (
    .clock(cfg_clk),
    .async_reset_n(core_rst_n),
    .port_reset_n(cfg_core_port_reset_n),
    .sync_reset_n()
);

pea_reset_sync u_core_reset_sync (
    .clock(core_clk),
    .async_reset_n(core_rst_n),
    .port_reset_n(core_port_reset_n),
    .sync_reset_n(core_reset_n)
);

// A second core synchronizer sits at the east end and gates m_axis_tvalid
// from beside its pin. Both port copies only gate the stream handshakes, and
// the core side's registers reset from the stretched spine reset at their
// end of the spine, so that no unit leaves reset before the units that feed
// it.
pea_reset_sync u_east_reset_sync (
    .clock(core_clk),
    .async_reset_n(core_rst_n),
    .port_reset_n(east_port_reset_n),
    .sync_reset_n()
);

// register side
wire        run_strobe;
wire        offload_strobe;
wire        load_strobe;
wire        pop_strobe;
wire [15:0] run_range;
wire [15:0] run_repeat;
wire [47:0] ingress_map;
wire [47:0] egress_map;
wire [8:0]  offload_address;
wire [1:0]  offload_pe;
wire [2:0]  offload_cluster;
wire [9:0]  offload_count;
wire [15:0] load_target;
wire [63:0] load_word;
wire        core_ready;
wire        core_running;
wire        core_offloading;
wire        run_done_event;
wire        offload_done_event;
wire        ingress_last_event;
wire [15:0] offload_head;
wire        offload_head_valid;
wire [31:0] run_slots;
wire [31:0] run_holds;

pea_axil_slave u_axil_slave (
    .clock(cfg_clk),
    .port_reset_n(cfg_port_reset_n),
    .reset_n(cfg_reset_n),
    .core_port_reset_n(cfg_core_port_reset_n),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .cfg_irq(cfg_irq),
    .core_ready(core_ready),
    .core_running(core_running),
    .core_offloading(core_offloading),
    .run_done_event(run_done_event),
    .offload_done_event(offload_done_event),
    .ingress_last_event(ingress_last_event),
    .offload_head(offload_head),
    .offload_head_valid(offload_head_valid),
    .run_slots(run_slots),
    .run_holds(run_holds),
    .run_strobe(run_strobe),
    .offload_strobe(offload_strobe),
    .load_strobe(load_strobe),
    .pop_strobe(pop_strobe),
    .run_range(run_range),
    .run_repeat(run_repeat),
    .ingress_map(ingress_map),
    .egress_map(egress_map),
    .offload_address(offload_address),
    .offload_pe(offload_pe),
    .offload_cluster(offload_cluster),
    .offload_count(offload_count),
    .load_target(load_target),
    .load_word(load_word)
);

// spine links, position i enters tap i from the west or leaves it to the west
wire [8:0]      reset_link;
wire [9*13-1:0] item_link;
wire [9*128-1:0] beat_link;
wire [9*83-1:0] load_link;
wire [9*128-1:0] collect_link;
wire [8:0]      active_link;
wire [8:0]      credit_link;

assign collect_link[127:0] = 128'd0;
assign active_link[8] = 1'b0;

// reset stretch, command sequencer
wire        run_start;
wire        run_finished;
wire        ingress_last;
wire        table_write;
wire [7:0]  table_address;
wire [2:0]  table_data;
wire [15:0] chain_data;
wire        chain_valid;

pea_command_sequencer u_command_sequencer (
    .clock(core_clk),
    .reset_n(reset_link[0]),
    .run_strobe(run_strobe),
    .offload_strobe(offload_strobe),
    .load_strobe(load_strobe),
    .pop_strobe(pop_strobe),
    .ingress_map(ingress_map),
    .egress_map(egress_map),
    .offload_address(offload_address),
    .offload_pe(offload_pe),
    .offload_cluster(offload_cluster),
    .offload_count(offload_count),
    .load_target(load_target),
    .load_word(load_word),
    .run_start(run_start),
    .run_finished(run_finished),
    .ingress_last(ingress_last),
    .table_write(table_write),
    .table_address(table_address),
    .table_data(table_data),
    .load_bus(load_link[82:0]),
    .chain_data(chain_data),
    .chain_valid(chain_valid),
    .offloading(core_offloading),
    .offload_head(offload_head),
    .offload_head_valid(offload_head_valid),
    .run_done_event(run_done_event),
    .offload_done_event(offload_done_event),
    .ingress_last_event(ingress_last_event)
);

pea_reset_stretch u_reset_stretch (
    .clock(core_clk),
    .reset_n(core_reset_n),
    .spine_reset_n(reset_link[0]),
    .ready(core_ready)
);

// slot counter and ingress FIFO
wire ingress_available;
wire ingress_pop;

pea_slot_counter #(
    .EGRESS_DEPTH(EGRESS_DEPTH)
) u_slot_counter (
    .clock(core_clk),
    .reset_n(reset_link[0]),
    .table_write(table_write),
    .table_address(table_address),
    .table_data(table_data),
    .run_start(run_start),
    .run_range(run_range),
    .run_repeat(run_repeat),
    .running(core_running),
    .run_finished(run_finished),
    .slot_count(run_slots),
    .hold_count(run_holds),
    .ingress_available(ingress_available),
    .ingress_pop(ingress_pop),
    .credit_return(credit_link[0]),
    .array_active(active_link[0]),
    .item(item_link[12:0])
);

pea_ingress_fifo u_ingress_fifo (
    .clock(core_clk),
    .reset_n(reset_link[0]),
    .port_reset_n(core_port_reset_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tlast(s_axis_tlast),
    .pop(ingress_pop),
    .available(ingress_available),
    .popped_last(ingress_last),
    .beat(beat_link[127:0])
);

// cluster pins

wire [8*8-1:0] cluster_slot;
wire [7:0]    cluster_valid;
wire [7:0]    cluster_hold;
wire [7:0]    cluster_load_valid;
wire [8*2-1:0] cluster_load_space;
wire [8*2-1:0] cluster_load_pe;
wire [8*9-1:0] cluster_load_address;
wire [8*64-1:0] cluster_load_data;
wire [8*16-1:0] cluster_ingress0;
wire [8*16-1:0] cluster_ingress1;
wire [8*16-1:0] cluster_egress0;
wire [8*16-1:0] cluster_egress1;
wire [8*2-1:0] cluster_egress_valid;
wire [7:0]    cluster_active;

// neighbour links, offload chain and scan, position i at cluster i's west edge
wire [9*16-1:0] east_data;
wire [8:0]      east_valid;
wire [9*16-1:0] west_data;
wire [8:0]      west_valid;
wire [9*16-1:0] offload_data;
wire [8:0]      offload_valid;
wire [9*20-1:0] scan_link;

assign east_data[15:0] = 16'd0;
assign east_valid[0] = 1'b0;
assign west_data[8*16 +: 16] = 16'd0;
assign west_valid[8] = 1'b0;
assign offload_data[8*16 +: 16] = 16'd0;
assign offload_valid[8] = 1'b0;
assign chain_data = offload_data[15:0];
assign chain_valid = offload_valid[0];
assign scan_link[19:0] = scan_in[19:0];

// The top's own chains (20 to 31) are stitched in the layout.
assign scan_out[19:0] = scan_link[8*20 +: 20];
assign scan_out[31:20] = 12'd0;

// spine taps

pea_spine_tap #(
    .INDEX(0)
) u_tap0 (
    .core_clk(core_clk),
    .reset_in_n(reset_link[0]),
    .reset_out_n(reset_link[1]),
    .item_in(item_link[13*0 +: 13]),
    .item_out(item_link[13*1 +: 13]),
    .sl_slot(cluster_slot[8*0 +: 8]),
    .sl_valid(cluster_valid[0]),
    .sl_hold(cluster_hold[0]),
    .beat_in(beat_link[128*0 +: 128]),
    .beat_out(beat_link[128*1 +: 128]),
    .ig_lane0(cluster_ingress0[16*0 +: 16]),
    .ig_lane1(cluster_ingress1[16*0 +: 16]),
    .load_in(load_link[83*0 +: 83]),
    .load_out(load_link[83*1 +: 83]),
    .ld_valid(cluster_load_valid[0]),
    .ld_space(cluster_load_space[2*0 +: 2]),
    .ld_pe(cluster_load_pe[2*0 +: 2]),
    .ld_addr(cluster_load_address[9*0 +: 9]),
    .ld_data(cluster_load_data[64*0 +: 64]),
    .eg_lane0(cluster_egress0[16*0 +: 16]),
    .eg_lane1(cluster_egress1[16*0 +: 16]),
    .eg_valid(cluster_egress_valid[2*0 +: 2]),
    .collect_in(collect_link[128*0 +: 128]),
    .collect_out(collect_link[128*1 +: 128]),
    .st_active(cluster_active[0]),
    .active_in(active_link[1]),
    .active_out(active_link[0]),
    .credit_in(credit_link[1]),
    .credit_out(credit_link[0])
);

pea_spine_tap #(
    .INDEX(1)
) u_tap1 (
    .core_clk(core_clk),
    .reset_in_n(reset_link[1]),
    .reset_out_n(reset_link[2]),
    .item_in(item_link[13*1 +: 13]),
    .item_out(item_link[13*2 +: 13]),
    .sl_slot(cluster_slot[8*1 +: 8]),
    .sl_valid(cluster_valid[1]),
    .sl_hold(cluster_hold[1]),
    .beat_in(beat_link[128*1 +: 128]),
    .beat_out(beat_link[128*2 +: 128]),
    .ig_lane0(cluster_ingress0[16*1 +: 16]),
    .ig_lane1(cluster_ingress1[16*1 +: 16]),
    .load_in(load_link[83*1 +: 83]),
    .load_out(load_link[83*2 +: 83]),
    .ld_valid(cluster_load_valid[1]),
    .ld_space(cluster_load_space[2*1 +: 2]),
    .ld_pe(cluster_load_pe[2*1 +: 2]),
    .ld_addr(cluster_load_address[9*1 +: 9]),
    .ld_data(cluster_load_data[64*1 +: 64]),
    .eg_lane0(cluster_egress0[16*1 +: 16]),
    .eg_lane1(cluster_egress1[16*1 +: 16]),
    .eg_valid(cluster_egress_valid[2*1 +: 2]),
    .collect_in(collect_link[128*1 +: 128]),
    .collect_out(collect_link[128*2 +: 128]),
    .st_active(cluster_active[1]),
    .active_in(active_link[2]),
    .active_out(active_link[1]),
    .credit_in(credit_link[2]),
    .credit_out(credit_link[1])
);

pea_spine_tap #(
    .INDEX(2)
) u_tap2 (
    .core_clk(core_clk),
    .reset_in_n(reset_link[2]),
    .reset_out_n(reset_link[3]),
    .item_in(item_link[13*2 +: 13]),
    .item_out(item_link[13*3 +: 13]),
    .sl_slot(cluster_slot[8*2 +: 8]),
    .sl_valid(cluster_valid[2]),
    .sl_hold(cluster_hold[2]),
    .beat_in(beat_link[128*2 +: 128]),
    .beat_out(beat_link[128*3 +: 128]),
    .ig_lane0(cluster_ingress0[16*2 +: 16]),
    .ig_lane1(cluster_ingress1[16*2 +: 16]),
    .load_in(load_link[83*2 +: 83]),
    .load_out(load_link[83*3 +: 83]),
    .ld_valid(cluster_load_valid[2]),
    .ld_space(cluster_load_space[2*2 +: 2]),
    .ld_pe(cluster_load_pe[2*2 +: 2]),
    .ld_addr(cluster_load_address[9*2 +: 9]),
    .ld_data(cluster_load_data[64*2 +: 64]),
    .eg_lane0(cluster_egress0[16*2 +: 16]),
    .eg_lane1(cluster_egress1[16*2 +: 16]),
    .eg_valid(cluster_egress_valid[2*2 +: 2]),
    .collect_in(collect_link[128*2 +: 128]),
    .collect_out(collect_link[128*3 +: 128]),
    .st_active(cluster_active[2]),
    .active_in(active_link[3]),
    .active_out(active_link[2]),
    .credit_in(credit_link[3]),
    .credit_out(credit_link[2])
);

pea_spine_tap #(
    .INDEX(3)
) u_tap3 (
    .core_clk(core_clk),
    .reset_in_n(reset_link[3]),
    .reset_out_n(reset_link[4]),
    .item_in(item_link[13*3 +: 13]),
    .item_out(item_link[13*4 +: 13]),
    .sl_slot(cluster_slot[8*3 +: 8]),
    .sl_valid(cluster_valid[3]),
    .sl_hold(cluster_hold[3]),
    .beat_in(beat_link[128*3 +: 128]),
    .beat_out(beat_link[128*4 +: 128]),
    .ig_lane0(cluster_ingress0[16*3 +: 16]),
    .ig_lane1(cluster_ingress1[16*3 +: 16]),
    .load_in(load_link[83*3 +: 83]),
    .load_out(load_link[83*4 +: 83]),
    .ld_valid(cluster_load_valid[3]),
    .ld_space(cluster_load_space[2*3 +: 2]),
    .ld_pe(cluster_load_pe[2*3 +: 2]),
    .ld_addr(cluster_load_address[9*3 +: 9]),
    .ld_data(cluster_load_data[64*3 +: 64]),
    .eg_lane0(cluster_egress0[16*3 +: 16]),
    .eg_lane1(cluster_egress1[16*3 +: 16]),
    .eg_valid(cluster_egress_valid[2*3 +: 2]),
    .collect_in(collect_link[128*3 +: 128]),
    .collect_out(collect_link[128*4 +: 128]),
    .st_active(cluster_active[3]),
    .active_in(active_link[4]),
    .active_out(active_link[3]),
    .credit_in(credit_link[4]),
    .credit_out(credit_link[3])
);

pea_spine_tap #(
    .INDEX(4)
) u_tap4 (
    .core_clk(core_clk),
    .reset_in_n(reset_link[4]),
    .reset_out_n(reset_link[5]),
    .item_in(item_link[13*4 +: 13]),
    .item_out(item_link[13*5 +: 13]),
    .sl_slot(cluster_slot[8*4 +: 8]),
    .sl_valid(cluster_valid[4]),
    .sl_hold(cluster_hold[4]),
    .beat_in(beat_link[128*4 +: 128]),
    .beat_out(beat_link[128*5 +: 128]),
    .ig_lane0(cluster_ingress0[16*4 +: 16]),
    .ig_lane1(cluster_ingress1[16*4 +: 16]),
    .load_in(load_link[83*4 +: 83]),
    .load_out(load_link[83*5 +: 83]),
    .ld_valid(cluster_load_valid[4]),
    .ld_space(cluster_load_space[2*4 +: 2]),
    .ld_pe(cluster_load_pe[2*4 +: 2]),
    .ld_addr(cluster_load_address[9*4 +: 9]),
    .ld_data(cluster_load_data[64*4 +: 64]),
    .eg_lane0(cluster_egress0[16*4 +: 16]),
    .eg_lane1(cluster_egress1[16*4 +: 16]),
    .eg_valid(cluster_egress_valid[2*4 +: 2]),
    .collect_in(collect_link[128*4 +: 128]),
    .collect_out(collect_link[128*5 +: 128]),
    .st_active(cluster_active[4]),
    .active_in(active_link[5]),
    .active_out(active_link[4]),
    .credit_in(credit_link[5]),
    .credit_out(credit_link[4])
);

pea_spine_tap #(
    .INDEX(5)
) u_tap5 (
    .core_clk(core_clk),
    .reset_in_n(reset_link[5]),
    .reset_out_n(reset_link[6]),
    .item_in(item_link[13*5 +: 13]),
    .item_out(item_link[13*6 +: 13]),
    .sl_slot(cluster_slot[8*5 +: 8]),
    .sl_valid(cluster_valid[5]),
    .sl_hold(cluster_hold[5]),
    .beat_in(beat_link[128*5 +: 128]),
    .beat_out(beat_link[128*6 +: 128]),
    .ig_lane0(cluster_ingress0[16*5 +: 16]),
    .ig_lane1(cluster_ingress1[16*5 +: 16]),
    .load_in(load_link[83*5 +: 83]),
    .load_out(load_link[83*6 +: 83]),
    .ld_valid(cluster_load_valid[5]),
    .ld_space(cluster_load_space[2*5 +: 2]),
    .ld_pe(cluster_load_pe[2*5 +: 2]),
    .ld_addr(cluster_load_address[9*5 +: 9]),
    .ld_data(cluster_load_data[64*5 +: 64]),
    .eg_lane0(cluster_egress0[16*5 +: 16]),
    .eg_lane1(cluster_egress1[16*5 +: 16]),
    .eg_valid(cluster_egress_valid[2*5 +: 2]),
    .collect_in(collect_link[128*5 +: 128]),
    .collect_out(collect_link[128*6 +: 128]),
    .st_active(cluster_active[5]),
    .active_in(active_link[6]),
    .active_out(active_link[5]),
    .credit_in(credit_link[6]),
    .credit_out(credit_link[5])
);

pea_spine_tap #(
    .INDEX(6)
) u_tap6 (
    .core_clk(core_clk),
    .reset_in_n(reset_link[6]),
    .reset_out_n(reset_link[7]),
    .item_in(item_link[13*6 +: 13]),
    .item_out(item_link[13*7 +: 13]),
    .sl_slot(cluster_slot[8*6 +: 8]),
    .sl_valid(cluster_valid[6]),
    .sl_hold(cluster_hold[6]),
    .beat_in(beat_link[128*6 +: 128]),
    .beat_out(beat_link[128*7 +: 128]),
    .ig_lane0(cluster_ingress0[16*6 +: 16]),
    .ig_lane1(cluster_ingress1[16*6 +: 16]),
    .load_in(load_link[83*6 +: 83]),
    .load_out(load_link[83*7 +: 83]),
    .ld_valid(cluster_load_valid[6]),
    .ld_space(cluster_load_space[2*6 +: 2]),
    .ld_pe(cluster_load_pe[2*6 +: 2]),
    .ld_addr(cluster_load_address[9*6 +: 9]),
    .ld_data(cluster_load_data[64*6 +: 64]),
    .eg_lane0(cluster_egress0[16*6 +: 16]),
    .eg_lane1(cluster_egress1[16*6 +: 16]),
    .eg_valid(cluster_egress_valid[2*6 +: 2]),
    .collect_in(collect_link[128*6 +: 128]),
    .collect_out(collect_link[128*7 +: 128]),
    .st_active(cluster_active[6]),
    .active_in(active_link[7]),
    .active_out(active_link[6]),
    .credit_in(credit_link[7]),
    .credit_out(credit_link[6])
);

pea_spine_tap #(
    .INDEX(7)
) u_tap7 (
    .core_clk(core_clk),
    .reset_in_n(reset_link[7]),
    .reset_out_n(reset_link[8]),
    .item_in(item_link[13*7 +: 13]),
    .item_out(item_link[13*8 +: 13]),
    .sl_slot(cluster_slot[8*7 +: 8]),
    .sl_valid(cluster_valid[7]),
    .sl_hold(cluster_hold[7]),
    .beat_in(beat_link[128*7 +: 128]),
    .beat_out(beat_link[128*8 +: 128]),
    .ig_lane0(cluster_ingress0[16*7 +: 16]),
    .ig_lane1(cluster_ingress1[16*7 +: 16]),
    .load_in(load_link[83*7 +: 83]),
    .load_out(load_link[83*8 +: 83]),
    .ld_valid(cluster_load_valid[7]),
    .ld_space(cluster_load_space[2*7 +: 2]),
    .ld_pe(cluster_load_pe[2*7 +: 2]),
    .ld_addr(cluster_load_address[9*7 +: 9]),
    .ld_data(cluster_load_data[64*7 +: 64]),
    .eg_lane0(cluster_egress0[16*7 +: 16]),
    .eg_lane1(cluster_egress1[16*7 +: 16]),
    .eg_valid(cluster_egress_valid[2*7 +: 2]),
    .collect_in(collect_link[128*7 +: 128]),
    .collect_out(collect_link[128*8 +: 128]),
    .st_active(cluster_active[7]),
    .active_in(active_link[8]),
    .active_out(active_link[7]),
    .credit_in(credit_link[8]),
    .credit_out(credit_link[7])
);

// clusters

pea_cluster u_cluster0 (
    .core_clk(core_clk),
    .rst_n(reset_link[1]),
    .sl_slot(cluster_slot[8*0 +: 8]),
    .sl_valid(cluster_valid[0]),
    .sl_hold(cluster_hold[0]),
    .ld_valid(cluster_load_valid[0]),
    .ld_space(cluster_load_space[2*0 +: 2]),
    .ld_pe(cluster_load_pe[2*0 +: 2]),
    .ld_addr(cluster_load_address[9*0 +: 9]),
    .ld_data(cluster_load_data[64*0 +: 64]),
    .ig_lane0(cluster_ingress0[16*0 +: 16]),
    .ig_lane1(cluster_ingress1[16*0 +: 16]),
    .eg_lane0(cluster_egress0[16*0 +: 16]),
    .eg_lane1(cluster_egress1[16*0 +: 16]),
    .eg_valid(cluster_egress_valid[2*0 +: 2]),
    .lw_in_data(east_data[16*0 +: 16]),
    .lw_in_valid(east_valid[0]),
    .lw_out_data(west_data[16*0 +: 16]),
    .lw_out_valid(west_valid[0]),
    .le_in_data(west_data[16*1 +: 16]),
    .le_in_valid(west_valid[1]),
    .le_out_data(east_data[16*1 +: 16]),
    .le_out_valid(east_valid[1]),
    .ol_in_data(offload_data[16*1 +: 16]),
    .ol_in_valid(offload_valid[1]),
    .ol_out_data(offload_data[16*0 +: 16]),
    .ol_out_valid(offload_valid[0]),
    .st_active(cluster_active[0]),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_link[20*0 +: 20]),
    .scan_out(scan_link[20*1 +: 20])
);

pea_cluster u_cluster1 (
    .core_clk(core_clk),
    .rst_n(reset_link[2]),
    .sl_slot(cluster_slot[8*1 +: 8]),
    .sl_valid(cluster_valid[1]),
    .sl_hold(cluster_hold[1]),
    .ld_valid(cluster_load_valid[1]),
    .ld_space(cluster_load_space[2*1 +: 2]),
    .ld_pe(cluster_load_pe[2*1 +: 2]),
    .ld_addr(cluster_load_address[9*1 +: 9]),
    .ld_data(cluster_load_data[64*1 +: 64]),
    .ig_lane0(cluster_ingress0[16*1 +: 16]),
    .ig_lane1(cluster_ingress1[16*1 +: 16]),
    .eg_lane0(cluster_egress0[16*1 +: 16]),
    .eg_lane1(cluster_egress1[16*1 +: 16]),
    .eg_valid(cluster_egress_valid[2*1 +: 2]),
    .lw_in_data(east_data[16*1 +: 16]),
    .lw_in_valid(east_valid[1]),
    .lw_out_data(west_data[16*1 +: 16]),
    .lw_out_valid(west_valid[1]),
    .le_in_data(west_data[16*2 +: 16]),
    .le_in_valid(west_valid[2]),
    .le_out_data(east_data[16*2 +: 16]),
    .le_out_valid(east_valid[2]),
    .ol_in_data(offload_data[16*2 +: 16]),
    .ol_in_valid(offload_valid[2]),
    .ol_out_data(offload_data[16*1 +: 16]),
    .ol_out_valid(offload_valid[1]),
    .st_active(cluster_active[1]),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_link[20*1 +: 20]),
    .scan_out(scan_link[20*2 +: 20])
);

pea_cluster u_cluster2 (
    .core_clk(core_clk),
    .rst_n(reset_link[3]),
    .sl_slot(cluster_slot[8*2 +: 8]),
    .sl_valid(cluster_valid[2]),
    .sl_hold(cluster_hold[2]),
    .ld_valid(cluster_load_valid[2]),
    .ld_space(cluster_load_space[2*2 +: 2]),
    .ld_pe(cluster_load_pe[2*2 +: 2]),
    .ld_addr(cluster_load_address[9*2 +: 9]),
    .ld_data(cluster_load_data[64*2 +: 64]),
    .ig_lane0(cluster_ingress0[16*2 +: 16]),
    .ig_lane1(cluster_ingress1[16*2 +: 16]),
    .eg_lane0(cluster_egress0[16*2 +: 16]),
    .eg_lane1(cluster_egress1[16*2 +: 16]),
    .eg_valid(cluster_egress_valid[2*2 +: 2]),
    .lw_in_data(east_data[16*2 +: 16]),
    .lw_in_valid(east_valid[2]),
    .lw_out_data(west_data[16*2 +: 16]),
    .lw_out_valid(west_valid[2]),
    .le_in_data(west_data[16*3 +: 16]),
    .le_in_valid(west_valid[3]),
    .le_out_data(east_data[16*3 +: 16]),
    .le_out_valid(east_valid[3]),
    .ol_in_data(offload_data[16*3 +: 16]),
    .ol_in_valid(offload_valid[3]),
    .ol_out_data(offload_data[16*2 +: 16]),
    .ol_out_valid(offload_valid[2]),
    .st_active(cluster_active[2]),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_link[20*2 +: 20]),
    .scan_out(scan_link[20*3 +: 20])
);

pea_cluster u_cluster3 (
    .core_clk(core_clk),
    .rst_n(reset_link[4]),
    .sl_slot(cluster_slot[8*3 +: 8]),
    .sl_valid(cluster_valid[3]),
    .sl_hold(cluster_hold[3]),
    .ld_valid(cluster_load_valid[3]),
    .ld_space(cluster_load_space[2*3 +: 2]),
    .ld_pe(cluster_load_pe[2*3 +: 2]),
    .ld_addr(cluster_load_address[9*3 +: 9]),
    .ld_data(cluster_load_data[64*3 +: 64]),
    .ig_lane0(cluster_ingress0[16*3 +: 16]),
    .ig_lane1(cluster_ingress1[16*3 +: 16]),
    .eg_lane0(cluster_egress0[16*3 +: 16]),
    .eg_lane1(cluster_egress1[16*3 +: 16]),
    .eg_valid(cluster_egress_valid[2*3 +: 2]),
    .lw_in_data(east_data[16*3 +: 16]),
    .lw_in_valid(east_valid[3]),
    .lw_out_data(west_data[16*3 +: 16]),
    .lw_out_valid(west_valid[3]),
    .le_in_data(west_data[16*4 +: 16]),
    .le_in_valid(west_valid[4]),
    .le_out_data(east_data[16*4 +: 16]),
    .le_out_valid(east_valid[4]),
    .ol_in_data(offload_data[16*4 +: 16]),
    .ol_in_valid(offload_valid[4]),
    .ol_out_data(offload_data[16*3 +: 16]),
    .ol_out_valid(offload_valid[3]),
    .st_active(cluster_active[3]),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_link[20*3 +: 20]),
    .scan_out(scan_link[20*4 +: 20])
);

pea_cluster u_cluster4 (
    .core_clk(core_clk),
    .rst_n(reset_link[5]),
    .sl_slot(cluster_slot[8*4 +: 8]),
    .sl_valid(cluster_valid[4]),
    .sl_hold(cluster_hold[4]),
    .ld_valid(cluster_load_valid[4]),
    .ld_space(cluster_load_space[2*4 +: 2]),
    .ld_pe(cluster_load_pe[2*4 +: 2]),
    .ld_addr(cluster_load_address[9*4 +: 9]),
    .ld_data(cluster_load_data[64*4 +: 64]),
    .ig_lane0(cluster_ingress0[16*4 +: 16]),
    .ig_lane1(cluster_ingress1[16*4 +: 16]),
    .eg_lane0(cluster_egress0[16*4 +: 16]),
    .eg_lane1(cluster_egress1[16*4 +: 16]),
    .eg_valid(cluster_egress_valid[2*4 +: 2]),
    .lw_in_data(east_data[16*4 +: 16]),
    .lw_in_valid(east_valid[4]),
    .lw_out_data(west_data[16*4 +: 16]),
    .lw_out_valid(west_valid[4]),
    .le_in_data(west_data[16*5 +: 16]),
    .le_in_valid(west_valid[5]),
    .le_out_data(east_data[16*5 +: 16]),
    .le_out_valid(east_valid[5]),
    .ol_in_data(offload_data[16*5 +: 16]),
    .ol_in_valid(offload_valid[5]),
    .ol_out_data(offload_data[16*4 +: 16]),
    .ol_out_valid(offload_valid[4]),
    .st_active(cluster_active[4]),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_link[20*4 +: 20]),
    .scan_out(scan_link[20*5 +: 20])
);

pea_cluster u_cluster5 (
    .core_clk(core_clk),
    .rst_n(reset_link[6]),
    .sl_slot(cluster_slot[8*5 +: 8]),
    .sl_valid(cluster_valid[5]),
    .sl_hold(cluster_hold[5]),
    .ld_valid(cluster_load_valid[5]),
    .ld_space(cluster_load_space[2*5 +: 2]),
    .ld_pe(cluster_load_pe[2*5 +: 2]),
    .ld_addr(cluster_load_address[9*5 +: 9]),
    .ld_data(cluster_load_data[64*5 +: 64]),
    .ig_lane0(cluster_ingress0[16*5 +: 16]),
    .ig_lane1(cluster_ingress1[16*5 +: 16]),
    .eg_lane0(cluster_egress0[16*5 +: 16]),
    .eg_lane1(cluster_egress1[16*5 +: 16]),
    .eg_valid(cluster_egress_valid[2*5 +: 2]),
    .lw_in_data(east_data[16*5 +: 16]),
    .lw_in_valid(east_valid[5]),
    .lw_out_data(west_data[16*5 +: 16]),
    .lw_out_valid(west_valid[5]),
    .le_in_data(west_data[16*6 +: 16]),
    .le_in_valid(west_valid[6]),
    .le_out_data(east_data[16*6 +: 16]),
    .le_out_valid(east_valid[6]),
    .ol_in_data(offload_data[16*6 +: 16]),
    .ol_in_valid(offload_valid[6]),
    .ol_out_data(offload_data[16*5 +: 16]),
    .ol_out_valid(offload_valid[5]),
    .st_active(cluster_active[5]),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_link[20*5 +: 20]),
    .scan_out(scan_link[20*6 +: 20])
);

pea_cluster u_cluster6 (
    .core_clk(core_clk),
    .rst_n(reset_link[7]),
    .sl_slot(cluster_slot[8*6 +: 8]),
    .sl_valid(cluster_valid[6]),
    .sl_hold(cluster_hold[6]),
    .ld_valid(cluster_load_valid[6]),
    .ld_space(cluster_load_space[2*6 +: 2]),
    .ld_pe(cluster_load_pe[2*6 +: 2]),
    .ld_addr(cluster_load_address[9*6 +: 9]),
    .ld_data(cluster_load_data[64*6 +: 64]),
    .ig_lane0(cluster_ingress0[16*6 +: 16]),
    .ig_lane1(cluster_ingress1[16*6 +: 16]),
    .eg_lane0(cluster_egress0[16*6 +: 16]),
    .eg_lane1(cluster_egress1[16*6 +: 16]),
    .eg_valid(cluster_egress_valid[2*6 +: 2]),
    .lw_in_data(east_data[16*6 +: 16]),
    .lw_in_valid(east_valid[6]),
    .lw_out_data(west_data[16*6 +: 16]),
    .lw_out_valid(west_valid[6]),
    .le_in_data(west_data[16*7 +: 16]),
    .le_in_valid(west_valid[7]),
    .le_out_data(east_data[16*7 +: 16]),
    .le_out_valid(east_valid[7]),
    .ol_in_data(offload_data[16*7 +: 16]),
    .ol_in_valid(offload_valid[7]),
    .ol_out_data(offload_data[16*6 +: 16]),
    .ol_out_valid(offload_valid[6]),
    .st_active(cluster_active[6]),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_link[20*6 +: 20]),
    .scan_out(scan_link[20*7 +: 20])
);

pea_cluster u_cluster7 (
    .core_clk(core_clk),
    .rst_n(reset_link[8]),
    .sl_slot(cluster_slot[8*7 +: 8]),
    .sl_valid(cluster_valid[7]),
    .sl_hold(cluster_hold[7]),
    .ld_valid(cluster_load_valid[7]),
    .ld_space(cluster_load_space[2*7 +: 2]),
    .ld_pe(cluster_load_pe[2*7 +: 2]),
    .ld_addr(cluster_load_address[9*7 +: 9]),
    .ld_data(cluster_load_data[64*7 +: 64]),
    .ig_lane0(cluster_ingress0[16*7 +: 16]),
    .ig_lane1(cluster_ingress1[16*7 +: 16]),
    .eg_lane0(cluster_egress0[16*7 +: 16]),
    .eg_lane1(cluster_egress1[16*7 +: 16]),
    .eg_valid(cluster_egress_valid[2*7 +: 2]),
    .lw_in_data(east_data[16*7 +: 16]),
    .lw_in_valid(east_valid[7]),
    .lw_out_data(west_data[16*7 +: 16]),
    .lw_out_valid(west_valid[7]),
    .le_in_data(west_data[16*8 +: 16]),
    .le_in_valid(west_valid[8]),
    .le_out_data(east_data[16*8 +: 16]),
    .le_out_valid(east_valid[8]),
    .ol_in_data(offload_data[16*8 +: 16]),
    .ol_in_valid(offload_valid[8]),
    .ol_out_data(offload_data[16*7 +: 16]),
    .ol_out_valid(offload_valid[7]),
    .st_active(cluster_active[7]),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_link[20*7 +: 20]),
    .scan_out(scan_link[20*8 +: 20])
);

// east end
wire egress_push;
wire egress_push_last;

pea_egress_collector u_egress_collector (
    .clock(core_clk),
    .cluster_reset_n(reset_link[8]),
    .item_valid(item_link[13*8 + 8]),
    .item_hold(item_link[13*8 + 9]),
    .item_produce(item_link[13*8 + 11]),
    .item_last(item_link[13*8 + 12]),
    .push(egress_push),
    .push_last(egress_push_last)
);

pea_egress_fifo #(
    .DEPTH(EGRESS_DEPTH)
) u_egress_fifo (
    .clock(core_clk),
    .reset_n(reset_link[8]),
    .port_reset_n(east_port_reset_n),
    .push(egress_push),
    .push_data(collect_link[128*8 +: 128]),
    .push_last(egress_push_last),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tlast(m_axis_tlast),
    .popped(credit_link[8])
);

endmodule
