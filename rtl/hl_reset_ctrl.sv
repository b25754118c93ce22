// Reset synchronizers for both clocks and the resets carried between them.
// Each raw reset is sampled by a two-flop synchronizer in its own domain and
// then carried into the other domain through another synchronizer, so each
// domain flushes on either reset. hub_credit_init also waits for the core
// side to leave its flush and report core_ready.
module hl_reset_ctrl (
  input  logic core_clk,
  input  logic hub_clk,
  input  logic core_rst_n,
  input  logic hub_rst_n,
  input  logic core_ready,
  output logic core_rst,
  output logic core_flush,
  output logic hub_flush,
  output logic hub_credit_init
);

  logic core_rst_n_sync;
  logic hub_rst_n_sync;
  logic core_rst_n_hub_sync;
  logic hub_reset;
  logic hub_reset_at_core;
  logic core_rst_at_hub;
  logic core_busy;
  logic core_busy_at_hub;

  // Raw resets
  hl_sync u_core_rst_sync (
    .clk (core_clk),
    .d   (core_rst_n),
    .q   (core_rst_n_sync)
  );

  hl_sync u_hub_rst_sync (
    .clk (hub_clk),
    .d   (hub_rst_n),
    .q   (hub_rst_n_sync)
  );

  // The raw core reset is also sampled on hub_clk. Through the core domain it
  // reaches the hub a few cycles late, and an initialization that ends in
  // between would let hub_credit_init fall while the core reset is on.
  hl_sync u_core_rst_hub_sync (
    .clk (hub_clk),
    .d   (core_rst_n),
    .q   (core_rst_n_hub_sync)
  );

  // Core domain
  hl_sync u_hub_reset_to_core (
    .clk (core_clk),
    .d   (hub_reset),
    .q   (hub_reset_at_core)
  );

  always_ff @(posedge core_clk) begin
    core_rst <= ~core_rst_n_sync;
    core_flush <= ~core_rst_n_sync | hub_reset_at_core;
    core_busy <= core_flush | ~core_ready;
  end

  // Hub domain
  hl_sync u_core_rst_to_hub (
    .clk (hub_clk),
    .d   (core_rst),
    .q   (core_rst_at_hub)
  );

  hl_sync u_core_busy_to_hub (
    .clk (hub_clk),
    .d   (core_busy),
    .q   (core_busy_at_hub)
  );

  // hub_credit_init takes the same terms as hub_flush in the same cycle, so
  // it is high whenever hub_flush is.
  always_ff @(posedge hub_clk) begin
    hub_reset <= ~hub_rst_n_sync;
    hub_flush <= ~hub_rst_n_sync | core_rst_at_hub;
    hub_credit_init <= ~hub_rst_n_sync | ~core_rst_n_hub_sync | core_rst_at_hub | core_busy_at_hub;
  end

endmodule
