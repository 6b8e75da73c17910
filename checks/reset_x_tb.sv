// Control outputs of pea_top known after reset, from an unknown start
`timescale 1ns/1ps

module reset_x_tb;

localparam realtime CORE_PERIOD = 1.111ns;
localparam int RESET_CYCLES = 16;
localparam int CORE_RELEASE_DELAY = 8;
localparam int IDLE_CYCLES = 400;

// Both resets are low from time 0. The registers' copy of each reset comes
// two plain stages behind the synchronizer, so it is known after the second
// edge of its clock and the registers take their reset values at the third,
// which for cfg_clk is the sixth core edge. Checking starts in cycle 6.
localparam int FIRST_CHECKED_CYCLE = 6;

logic core_clk = 1'b0;
logic cfg_clk = 1'b0;
logic core_rst_n = 1'b0;
logic cfg_rst_n = 1'b0;

wire s_axil_awready;
wire s_axil_wready;
wire [1:0] s_axil_bresp;
wire s_axil_bvalid;
wire s_axil_arready;
wire [31:0] s_axil_rdata;
wire [1:0] s_axil_rresp;
wire s_axil_rvalid;
wire cfg_irq;
wire s_axis_tready;
wire [127:0] m_axis_tdata;
wire m_axis_tvalid;
wire m_axis_tlast;
wire [31:0] scan_out;

// Idle: nothing offered, every response taken
pea_top dut (
  .core_clk(core_clk),
  .cfg_clk(cfg_clk),
  .core_rst_n(core_rst_n),
  .cfg_rst_n(cfg_rst_n),
  .s_axil_awaddr(16'h0),
  .s_axil_awvalid(1'b0),
  .s_axil_awready(s_axil_awready),
  .s_axil_wdata(32'h0),
  .s_axil_wstrb(4'h0),
  .s_axil_wvalid(1'b0),
  .s_axil_wready(s_axil_wready),
  .s_axil_bresp(s_axil_bresp),
  .s_axil_bvalid(s_axil_bvalid),
  .s_axil_bready(1'b1),
  .s_axil_araddr(16'h0),
  .s_axil_arvalid(1'b0),
  .s_axil_arready(s_axil_arready),
  .s_axil_rdata(s_axil_rdata),
  .s_axil_rresp(s_axil_rresp),
  .s_axil_rvalid(s_axil_rvalid),
  .s_axil_rready(1'b1),
  .cfg_irq(cfg_irq),
  .s_axis_tdata(128'h0),
  .s_axis_tvalid(1'b0),
  .s_axis_tready(s_axis_tready),
  .s_axis_tlast(1'b0),
  .m_axis_tdata(m_axis_tdata),
  .m_axis_tvalid(m_axis_tvalid),
  .m_axis_tready(1'b1),
  .m_axis_tlast(m_axis_tlast),
  .scan_mode(1'b0),
  .scan_en(1'b0),
  .scan_in(32'h0),
  .scan_out(scan_out)
);

// cfg_clk is core_clk divided by two, rising edges aligned. Both change in
// one step, so that no register of either clock sees the other's new values.
initial begin
  forever begin
    #(CORE_PERIOD / 2);
    core_clk = 1'b1;
    cfg_clk = ~cfg_clk;
    #(CORE_PERIOD / 2);
    core_clk = 1'b0;
  end
end

localparam int OUTPUTS = 12;
localparam string NAMES [OUTPUTS] = '{"s_axil_awready", "s_axil_wready", "s_axil_bresp", "s_axil_bvalid",
                                      "s_axil_arready", "s_axil_rresp", "s_axil_rvalid", "cfg_irq",
                                      "s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "scan_out"};

function automatic logic [31:0] control_output(int index);
  case (index)
    0: return s_axil_awready;
    1: return s_axil_wready;
    2: return s_axil_bresp;
    3: return s_axil_bvalid;
    4: return s_axil_arready;
    5: return s_axil_rresp;
    6: return s_axil_rvalid;
    7: return cfg_irq;
    8: return s_axis_tready;
    9: return m_axis_tvalid;
    10: return m_axis_tlast;
    default: return scan_out;
  endcase
endfunction

int unknown_cycles [OUTPUTS];
int first_unknown [OUTPUTS];
logic [31:0] first_value [OUTPUTS];
int checked;
int failed;

// The release follows the integration notes: cfg_rst_n first, then core_rst_n
initial begin
  foreach (first_unknown[index]) begin
    first_unknown[index] = -1;
  end

  for (int cycle = 0; cycle < RESET_CYCLES + CORE_RELEASE_DELAY + IDLE_CYCLES; cycle++) begin
    @(negedge core_clk);
    if (cycle == RESET_CYCLES) begin
      cfg_rst_n = 1'b1;
    end
    if (cycle == RESET_CYCLES + CORE_RELEASE_DELAY) begin
      core_rst_n = 1'b1;
    end
    if (cycle >= FIRST_CHECKED_CYCLE) begin
      checked++;
      for (int index = 0; index < OUTPUTS; index++) begin
        // tlast qualifies a beat, and the egress FIFO is reset by the spine
        // reset, which reaches the east end some cycles into the reset. So
        // tlast is judged with tvalid high, and always once core_rst_n has
        // been released.
        if (NAMES[index] == "m_axis_tlast" && m_axis_tvalid !== 1'b1 && cycle <= RESET_CYCLES + CORE_RELEASE_DELAY) begin
          continue;
        end
        if ($isunknown(control_output(index))) begin
          unknown_cycles[index]++;
          if (first_unknown[index] < 0) begin
            first_unknown[index] = cycle;
            first_value[index] = control_output(index);
          end
        end
      end
    end
  end

  // Results by output
  for (int index = 0; index < OUTPUTS; index++) begin
    if (unknown_cycles[index] == 0) begin
      $display("pass %0s: known in all %0d cycles", NAMES[index], checked);
    end else begin
      failed++;
      $display("FAIL %0s: unknown in %0d of %0d cycles, first at cycle %0d (%0b)", NAMES[index],
               unknown_cycles[index], checked, first_unknown[index], first_value[index]);
    end
  end
  if (failed > 0) begin
    $fatal(1, "reset: %0d of %0d control outputs were unknown after reset", failed, OUTPUTS);
  end
  $display("reset: all %0d control outputs known from cycle %0d to %0d", OUTPUTS, FIRST_CHECKED_CYCLE,
           RESET_CYCLES + CORE_RELEASE_DELAY + IDLE_CYCLES - 1);
  $finish;
end

endmodule
