// Reset control and credit link under the specification's minimum reset length
module hl_credit_env (
  input  logic       core_clk,
  input  logic       hub_clk,
  input  logic       core_reset_request,
  input  logic       hub_reset_request,
  input  logic       core_ready,
  input  logic [3:0] credit_add,
  input  logic       scan_en,
  output logic       hub_credit_return,
  output logic       hub_credit_init
);

  localparam int MIN_EDGES = 16;

  logic       core_low;
  logic [4:0] core_low_core_edges;
  logic [4:0] core_low_hub_edges;
  logic       hub_low;
  logic [4:0] hub_low_hub_edges;
  logic [4:0] hub_low_core_edges;
  logic       core_rst;
  logic       core_flush;
  logic       hub_flush;

  // Core reset input
  // It changes only after a core_clk edge, the only clock that samples it. Once low it stays low
  // for 16 edges of each clock, and it falls again only after the hub side has seen it rise.
  always_ff @(posedge core_clk) begin
    if (!core_low) begin
      core_low <= core_reset_request & (core_low_hub_edges == '0);
      core_low_core_edges <= '0;
    end else begin
      if (core_low_core_edges != 5'(MIN_EDGES)) begin
        core_low_core_edges <= core_low_core_edges + 1'b1;
      end
      if ((core_low_core_edges >= 5'(MIN_EDGES - 1)) && (core_low_hub_edges == 5'(MIN_EDGES)) && !core_reset_request) begin
        core_low <= 1'b0;
      end
    end
  end

  always_ff @(posedge hub_clk) begin
    if (!core_low) begin
      core_low_hub_edges <= '0;
    end else if (core_low_hub_edges != 5'(MIN_EDGES)) begin
      core_low_hub_edges <= core_low_hub_edges + 1'b1;
    end
  end

  // Hub reset input, the same rule with the clocks swapped
  always_ff @(posedge hub_clk) begin
    if (!hub_low) begin
      hub_low <= hub_reset_request & (hub_low_core_edges == '0);
      hub_low_hub_edges <= '0;
    end else begin
      if (hub_low_hub_edges != 5'(MIN_EDGES)) begin
        hub_low_hub_edges <= hub_low_hub_edges + 1'b1;
      end
      if ((hub_low_hub_edges >= 5'(MIN_EDGES - 1)) && (hub_low_core_edges == 5'(MIN_EDGES)) && !hub_reset_request) begin
        hub_low <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!hub_low) begin
      hub_low_core_edges <= '0;
    end else if (hub_low_core_edges != 5'(MIN_EDGES)) begin
      hub_low_core_edges <= hub_low_core_edges + 1'b1;
    end
  end

  hl_reset_ctrl u_reset_ctrl (
    .core_clk        (core_clk),
    .hub_clk         (hub_clk),
    .core_rst_n      (~core_low),
    .hub_rst_n       (~hub_low),
    .core_ready      (core_ready),
    .core_rst        (core_rst),
    .core_flush      (core_flush),
    .hub_flush       (hub_flush),
    .hub_credit_init (hub_credit_init)
  );

  hl_credit_link u_credit_link (
    .core_clk          (core_clk),
    .hub_clk           (hub_clk),
    .core_flush        (core_flush),
    .hub_flush         (hub_flush),
    .hub_credit_init   (hub_credit_init),
    .scan_en           (scan_en),
    .credit_add        (credit_add),
    .hub_credit_return (hub_credit_return)
  );

endmodule
