// Compensation engine: LANES table lookups a cycle, and the engine register.
// Lane i looks up the 64-entry table with the six bits {victim LP, MP, UP,
// aggressor LP, MP, UP} of its cell, which the crossbar ports hold (all ones
// on the aggressor ports for a victim marked last). Data pages pass through
// from their victim port. With LANES = 128 a compensation beat takes two cycles, the lower half
// of the cells first, and each half is loaded into its half of the register.
// Table writes land in one of two banks, and the bank of the next wordline
// to leave is copied into the lane groups' tables ahead of its compensation page.
module hl_comp_engine
  import hl_pkg::*;
#(
  parameter int LANES = 256
) (
  input  logic               core_clk,
  input  logic               core_rst,
  input  logic               scan_en,

  // table write from the parser, into the bank that table_bank names
  input  logic               table_we,
  input  logic [TABLE_W-1:0] table_data,
  input  logic               table_bank,

  // copy of a bank into the lane groups, from the scoreboard
  input  logic               table_copy,
  input  logic               table_copy_bank,

  input  logic [DATA_W-1:0]  port_data [6],

  // one cycle ahead of the port data that they act on
  input  logic               engine_load,
  input  logic [1:0]         engine_kind,
  input  logic               engine_half,

  output logic [DATA_W-1:0]  engine_data
);

  localparam int GROUP_W = 64;
  localparam int GROUPS = DATA_W / GROUP_W;
  localparam int LANE_GROUPS = LANES / GROUP_W;
  localparam bit SPLIT = LANES < DATA_W;

  logic [GROUP_W-1:0] lookup [LANE_GROUPS];
  logic [TABLE_W-1:0] bank [2];
  logic [TABLE_W-1:0] table_source;

  // Two banks hold the tables of wordlines that are not yet copied and of
  // the newest write. Both are cleared by a core reset, as are the copies.
  for (genvar k = 0; k < 2; k++) begin : g_bank
    logic               bank_clk;
    logic [TABLE_W-1:0] bank_q;

    hl_clock_gate u_bank_gate (
      .clk       (core_clk),
      .enable    ((table_we & (table_bank == 1'(k))) | core_rst),
      .scan_en   (scan_en),
      .gated_clk (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      if (core_rst) begin
        bank_q <= '0;
      end else begin
        bank_q <= table_data;
      end
    end

    assign bank[k] = bank_q;
  end

  assign table_source = bank[table_copy_bank];

  // The table is held once per 64 lanes, so that each table flop drives the
  // lookups of 64 lanes and not of all of them.
  for (genvar lane_group = 0; lane_group < LANE_GROUPS; lane_group++) begin : g_lanes
    logic               table_clk;
    logic [TABLE_W-1:0] table_q;
    logic               half_q;

    hl_clock_gate u_table_gate (
      .clk       (core_clk),
      .enable    (table_copy | core_rst),
      .scan_en   (scan_en),
      .gated_clk (table_clk)
    );

    always_ff @(posedge table_clk) begin
      if (core_rst) begin
        table_q <= '0;
      end else begin
        table_q <= table_source;
      end
    end

    if (SPLIT) begin : g_split
      always_ff @(posedge core_clk) begin
        half_q <= engine_half;
      end
    end else begin : g_whole
      assign half_q = 1'b0;
    end

    // lookups
    always_comb begin
      for (int lane = 0; lane < GROUP_W; lane++) begin
        logic [7:0] position;
        logic [5:0] index;

        position = 8'(lane_group * GROUP_W + lane) + (half_q ? 8'(LANES) : 8'd0);
        index = {port_data[0][position],
                 port_data[1][position],
                 port_data[2][position],
                 port_data[3][position],
                 port_data[4][position],
                 port_data[5][position]};
        lookup[lane_group][lane] = table_q[index];
      end
    end
  end

  // engine register, in 64-bit groups
  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    localparam int LANE_GROUP = group % LANE_GROUPS;
    localparam bit UPPER = group >= LANE_GROUPS;

    logic               load_q;
    logic [1:0]         kind_q;
    logic               gated_clk;
    logic [GROUP_W-1:0] data_q;

    always_ff @(posedge core_clk) begin
      load_q <= engine_load & (engine_kind != PAGE_COMP || !SPLIT || engine_half == UPPER);
      kind_q <= engine_kind;
    end

    hl_clock_gate u_gate (
      .clk       (core_clk),
      .enable    (load_q),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      case (kind_q)
        PAGE_LP: data_q <= port_data[0][group*GROUP_W +: GROUP_W];
        PAGE_MP: data_q <= port_data[1][group*GROUP_W +: GROUP_W];
        PAGE_UP: data_q <= port_data[2][group*GROUP_W +: GROUP_W];
        default: data_q <= lookup[LANE_GROUP];
      endcase
    end

    assign engine_data[group*GROUP_W +: GROUP_W] = data_q;
  end

endmodule
