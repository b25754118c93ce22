// Slot credits from the core side to hub_credit_return.
// The core side collects freed credits in an owed count and moves them one
// per cycle into a binary count, whose Gray copy crosses to hub_clk. The hub
// side pulses hub_credit_return once for each step that it has not yet
// returned, and only while hub_credit_init is low.
module hl_credit_link (
  input  logic       core_clk,
  input  logic       hub_clk,
  input  logic       core_flush,
  input  logic       hub_flush,
  input  logic       hub_credit_init,
  input  logic       scan_en,
  input  logic [3:0] credit_add,
  output logic       hub_credit_return
);

  localparam int COUNT_W = 5;

  function automatic logic [COUNT_W-1:0] to_gray(input logic [COUNT_W-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [COUNT_W-1:0] from_gray(input logic [COUNT_W-1:0] value);
    logic [COUNT_W-1:0] result;
    result[COUNT_W-1] = value[COUNT_W-1];
    for (int i = COUNT_W - 2; i >= 0; i--) begin
      result[i] = result[i+1] ^ value[i];
    end
    return result;
  endfunction

  logic               hub_flush_at_core;
  logic               core_clear;
  logic [COUNT_W-1:0] owed;
  logic               step;
  logic               count_clk;
  logic [COUNT_W-1:0] count_bin;
  logic [COUNT_W-1:0] count_bin_next;
  logic [COUNT_W-1:0] count_gray;
  logic [COUNT_W-1:0] count_gray_at_hub;
  logic [COUNT_W-1:0] count_bin_at_hub;
  logic [COUNT_W-1:0] returned;
  logic               give;
  logic               return_pulse;

  // Flush handshake
  // The count is cleared only once the hub side is seen in flush, so its jump
  // to zero reaches the hub while hub_credit_init is high.
  hl_sync u_hub_flush_to_core (
    .clk (core_clk),
    .d   (hub_flush),
    .q   (hub_flush_at_core)
  );

  assign core_clear = core_flush & hub_flush_at_core;

  // Owed credits
  assign step = (owed != '0) & ~core_flush;

  always_ff @(posedge core_clk) begin
    if (core_flush) begin
      owed <= '0;
    end else begin
      owed <= owed + COUNT_W'(credit_add) - COUNT_W'(step);
    end
  end

  // Credit count, one step per cycle at most
  assign count_bin_next = count_bin + 1'b1;

  hl_clock_gate u_count_gate (
    .clk       (core_clk),
    .enable    (step | core_clear),
    .scan_en   (scan_en),
    .gated_clk (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (core_clear) begin
      count_bin <= '0;
      count_gray <= '0;
    end else begin
      count_bin <= count_bin_next;
      count_gray <= to_gray(count_bin_next);
    end
  end

  // Hub side
  hl_sync #(.WIDTH(COUNT_W)) u_count_sync (
    .clk (hub_clk),
    .d   (count_gray),
    .q   (count_gray_at_hub)
  );

  assign give = (count_bin_at_hub != returned) & ~hub_credit_init;

  always_ff @(posedge hub_clk) begin
    count_bin_at_hub <= from_gray(count_gray_at_hub);
    return_pulse <= give;
    if (hub_flush) begin
      returned <= '0;
    end else begin
      returned <= returned + COUNT_W'(give);
    end
  end

  // A pulse already registered when hub_credit_init rises is dropped. Its
  // credit is recounted anyway. Init rises for a flush, for core_ready low
  // or for the hub's own sample of core_rst_n, which a core flush follows
  // when the reset has its specified length, and the control side recounts
  // every credit after each of them.
  assign hub_credit_return = return_pulse & ~hub_credit_init;

  // Checks
  // Written as a step from a consistent state, so a random start state
  // before the first flush does not trip it.
  credit_gray_step: assert property (@(posedge core_clk) disable iff (core_flush !== 1'b0) count_gray == to_gray(count_bin) |=> $countones(count_gray ^ $past(count_gray)) <= 1);

endmodule
