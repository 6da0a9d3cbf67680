// Reset controller

module reset_ctrl
  import shun_pkg::*;
#(
  parameter int POWER_UP_CYCLES = 1024
) (
  input  logic                  core_clk,
  input  logic [PORT_COUNT-1:0] rx_clk,
  input  logic                  lookup_clk,
  input  logic                  sram_clk,

  input  logic                  host_reset_n,
  input  logic                  pll_lock,
  input  logic [PORT_COUNT-1:0] phy_link,

  input  logic [PORT_COUNT-1:0] reset_port,
  input  logic                  reset_lookup,
  input  logic                  reset_sram,

  output logic                  core_rst,
  output logic [PORT_COUNT-1:0] rx_rst,
  output logic [PORT_COUNT-1:0] port_rst,
  output logic                  lookup_rst,
  output logic                  sram_rst,
  output logic [PORT_COUNT-1:0] link_up
);

  // Hold everything after configuration
  // The counter has only its configuration value, so no reset of any kind
  // restarts it.
  localparam int POWER_W = $clog2(POWER_UP_CYCLES + 1);

  logic [POWER_W-1:0] power_count = '0;
  logic power_up = 1'b1;

  always_ff @(posedge core_clk) begin
    if (power_count != POWER_W'(POWER_UP_CYCLES))
      power_count <= power_count + 1'b1;
    power_up <= power_count != POWER_W'(POWER_UP_CYCLES);
  end

  // Synchronize the host reset pin
  logic host_reset;

  reset_sync host_reset_sync (.clk(core_clk), .rst_async(!host_reset_n), .rst(host_reset));

  // Assemble the core reset
  // A second copy of the request feeds the other domains, so no net is used
  // both as an asynchronous reset and as data. The request rises at the first
  // clock edge after configuration, and the bypass outputs start high anyway.
  logic core_request;
  logic core_request_copy;

  always_ff @(posedge core_clk) begin
    core_request <= power_up || host_reset;
    core_request_copy <= power_up || host_reset;
  end

  reset_sync core_reset_sync (.clk(core_clk), .rst_async(core_request), .rst(core_rst));

  // Watch each PHY link pin
  // A link that drops resets only its own port, and the port stays in reset
  // until the link returns.
  sync_bits #(.WIDTH(PORT_COUNT)) link_sync (.clk(core_clk), .rst(core_rst), .d(phy_link), .q(link_up));

  // Collect the port requests as registers
  logic [PORT_COUNT-1:0] port_request;

  always_ff @(posedge core_clk)
    port_request <= {PORT_COUNT{core_request_copy}} | reset_port | ~link_up;

  for (genvar p = 0; p < PORT_COUNT; p++) begin : port
    reset_sync rx_reset_sync (.clk(rx_clk[p]), .rst_async(port_request[p]), .rst(rx_rst[p]));
    reset_sync stream_reset_sync (.clk(core_clk), .rst_async(port_request[p]), .rst(port_rst[p]));
  end

  // Assemble the SRAM and lookup requests
  // A lost lock asserts both at once, however short it is. An SRAM reset also
  // resets the lookup side, because its outstanding reads never return.
  logic sram_request_core;
  logic lookup_request_core;
  logic sram_request;
  logic lookup_request;

  always_ff @(posedge core_clk) begin
    sram_request_core <= core_request_copy || reset_sram;
    lookup_request_core <= core_request_copy || reset_sram || reset_lookup;
  end

  assign sram_request = sram_request_core || !pll_lock;
  assign lookup_request = lookup_request_core || !pll_lock || sram_rst;

  reset_sync sram_reset_sync (.clk(sram_clk), .rst_async(sram_request), .rst(sram_rst));
  reset_sync lookup_reset_sync (.clk(lookup_clk), .rst_async(lookup_request), .rst(lookup_rst));

endmodule
