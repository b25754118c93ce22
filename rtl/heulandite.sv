// Heulandite-PCR wordline program reorderer, flat block
module heulandite
  import hl_pkg::*;
#(
  parameter int LANES = 256
) (
  input  logic         core_clk,
  input  logic         hub_clk,
  input  logic         core_rst_n,
  input  logic         hub_rst_n,
  // ingress stream
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [255:0] s_axis_tdata,
  input  logic         s_axis_tlast,
  // slot credits
  output logic         hub_credit_return,
  output logic         hub_credit_init,
  // egress stream
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [255:0] m_axis_tdata,
  output logic         m_axis_tlast,
  output logic [2:0]   m_axis_tdest,
  output logic [28:0]  m_axis_tuser,
  // error flags
  output logic [3:0]   irq_error,
  // scan, stitched in the layout
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // resets
  logic                core_rst;
  logic                core_flush;
  logic                hub_flush;
  logic                core_ready;

  // ingress FIFO to parser
  logic                fifo_valid;
  logic [DATA_W-1:0]   fifo_data;
  logic                fifo_last;
  logic                fifo_ready;

  // credits
  logic [CREDIT_W-1:0] credit_add;

  // parser to tracker
  logic                tracker_read;
  logic [DIE_W-1:0]    tracker_read_die;
  die_entry_t          tracker_entry;
  logic                tracker_write;
  logic [DIE_W-1:0]    tracker_write_die;
  die_entry_t          tracker_write_entry;
  logic                tracker_ready;

  // parser to scoreboard
  logic                alloc_request;
  logic [DIE_W-1:0]    alloc_die;
  logic [WL_W-1:0]     alloc_wl;
  logic [WL_W-1:0]     alloc_wl_next;
  logic [1:0]          alloc_page;
  logic                alloc_first;
  logic                alloc_last;
  logic                alloc_aggr_only;
  logic                alloc_grant;
  logic [SLOT_W-1:0]   alloc_slot;
  logic                page_done;
  logic                page_free;
  logic                page_credit;
  logic [SLOT_W-1:0]   page_slot;
  logic                deadlock;

  // parser to page buffer and engine
  logic                wr_valid;
  logic [SLOT_W-1:0]   wr_slot;
  logic [BEAT_W-1:0]   wr_beat;
  logic [DATA_W-1:0]   wr_data;
  logic                table_we;
  logic [TABLE_W-1:0]  table_data;
  logic                table_bank;

  // scoreboard to sequencer
  logic                rel_valid;
  logic [DIE_W-1:0]    rel_die;
  logic [WL_W-1:0]     rel_wl;
  logic [SLOT_W-1:0]   rel_slot_lp;
  logic [SLOT_W-1:0]   rel_slot_mp;
  logic [SLOT_W-1:0]   rel_slot_up;
  logic                rel_last;
  logic                rel_aggr_ready;
  logic [SLOT_W-1:0]   rel_aggr_slot_lp;
  logic [SLOT_W-1:0]   rel_aggr_slot_mp;
  logic [SLOT_W-1:0]   rel_aggr_slot_up;
  logic                rel_take;
  logic                wl_done;

  // scoreboard to engine
  logic                table_copy;
  logic                table_copy_bank;

  // read path
  logic [SLOTS-1:0]    read_enable;
  logic [BEAT_W-1:0]   read_beat;
  logic [DATA_W-1:0]   slot_data [SLOTS];
  logic [5:0]          port_load;
  logic [SLOT_W-1:0]   port_select [6];
  logic [DATA_W-1:0]   port_data [6];
  logic                port_erase;
  logic                engine_load;
  logic [1:0]          engine_kind;
  logic                engine_half;
  logic [DATA_W-1:0]   engine_data;

  assign scan_out = '0;

  hl_reset_ctrl u_reset_ctrl (
    .core_clk        (core_clk),
    .hub_clk         (hub_clk),
    .core_rst_n      (core_rst_n),
    .hub_rst_n       (hub_rst_n),
    .core_ready      (core_ready),
    .core_rst        (core_rst),
    .core_flush      (core_flush),
    .hub_flush       (hub_flush),
    .hub_credit_init (hub_credit_init)
  );

  hl_ingress_fifo u_ingress_fifo (
    .hub_clk         (hub_clk),
    .core_clk        (core_clk),
    .hub_flush       (hub_flush),
    .core_flush      (core_flush),
    .hub_credit_init (hub_credit_init),
    .scan_en         (scan_en),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tready   (s_axis_tready),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tlast    (s_axis_tlast),
    .fifo_valid      (fifo_valid),
    .fifo_data       (fifo_data),
    .fifo_last       (fifo_last),
    .fifo_ready      (fifo_ready)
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

  hl_parser u_parser (
    .core_clk            (core_clk),
    .core_rst            (core_rst),
    .core_flush          (core_flush),
    .scan_en             (scan_en),
    .run                 (core_ready),
    .fifo_valid          (fifo_valid),
    .fifo_data           (fifo_data),
    .fifo_last           (fifo_last),
    .fifo_ready          (fifo_ready),
    .tracker_read        (tracker_read),
    .tracker_read_die    (tracker_read_die),
    .tracker_entry       (tracker_entry),
    .tracker_write       (tracker_write),
    .tracker_write_die   (tracker_write_die),
    .tracker_write_entry (tracker_write_entry),
    .alloc_request       (alloc_request),
    .alloc_die           (alloc_die),
    .alloc_wl            (alloc_wl),
    .alloc_wl_next       (alloc_wl_next),
    .alloc_page          (alloc_page),
    .alloc_first         (alloc_first),
    .alloc_last          (alloc_last),
    .alloc_aggr_only     (alloc_aggr_only),
    .alloc_grant         (alloc_grant),
    .alloc_slot          (alloc_slot),
    .page_done           (page_done),
    .page_free           (page_free),
    .page_credit         (page_credit),
    .page_slot           (page_slot),
    .deadlock            (deadlock),
    .wr_valid            (wr_valid),
    .wr_slot             (wr_slot),
    .wr_beat             (wr_beat),
    .wr_data             (wr_data),
    .table_we            (table_we),
    .table_data          (table_data),
    .table_bank          (table_bank),
    .irq_error           (irq_error)
  );

  hl_tracker u_tracker (
    .core_clk    (core_clk),
    .core_rst    (core_rst),
    .scan_en     (scan_en),
    .ready       (tracker_ready),
    .read        (tracker_read),
    .read_die    (tracker_read_die),
    .entry       (tracker_entry),
    .write       (tracker_write),
    .write_die   (tracker_write_die),
    .write_entry (tracker_write_entry)
  );

  hl_scoreboard u_scoreboard (
    .core_clk            (core_clk),
    .core_rst            (core_rst),
    .core_flush          (core_flush),
    .scan_en             (scan_en),
    .tracker_ready       (tracker_ready),
    .core_ready          (core_ready),
    .alloc_request       (alloc_request),
    .alloc_die           (alloc_die),
    .alloc_wl            (alloc_wl),
    .alloc_wl_next       (alloc_wl_next),
    .alloc_page          (alloc_page),
    .alloc_first         (alloc_first),
    .alloc_last          (alloc_last),
    .alloc_aggr_only     (alloc_aggr_only),
    .alloc_bank          (table_bank),
    .alloc_grant         (alloc_grant),
    .alloc_slot          (alloc_slot),
    .page_done           (page_done),
    .page_free           (page_free),
    .page_credit         (page_credit),
    .page_slot           (page_slot),
    .deadlock            (deadlock),
    .rel_valid           (rel_valid),
    .rel_die             (rel_die),
    .rel_wl              (rel_wl),
    .rel_slot_lp         (rel_slot_lp),
    .rel_slot_mp         (rel_slot_mp),
    .rel_slot_up         (rel_slot_up),
    .rel_last            (rel_last),
    .rel_aggr_ready      (rel_aggr_ready),
    .rel_aggr_slot_lp    (rel_aggr_slot_lp),
    .rel_aggr_slot_mp    (rel_aggr_slot_mp),
    .rel_aggr_slot_up    (rel_aggr_slot_up),
    .rel_take            (rel_take),
    .wl_done             (wl_done),
    .table_copy          (table_copy),
    .table_copy_bank     (table_copy_bank),
    .credit_add          (credit_add)
  );

  hl_page_buffer u_page_buffer (
    .core_clk    (core_clk),
    .core_rst    (core_rst),
    .scan_en     (scan_en),
    .wr_valid    (wr_valid),
    .wr_slot     (wr_slot),
    .wr_beat     (wr_beat),
    .wr_data     (wr_data),
    .read_enable (read_enable),
    .read_beat   (read_beat),
    .slot_data   (slot_data)
  );

  hl_crossbar u_crossbar (
    .core_clk    (core_clk),
    .scan_en     (scan_en),
    .slot_data   (slot_data),
    .port_load   (port_load),
    .port_select (port_select),
    .port_erase  (port_erase),
    .port_data   (port_data)
  );

  hl_comp_engine #(
    .LANES (LANES)
  ) u_comp_engine (
    .core_clk        (core_clk),
    .core_rst        (core_rst),
    .scan_en         (scan_en),
    .table_we        (table_we),
    .table_data      (table_data),
    .table_bank      (table_bank),
    .table_copy      (table_copy),
    .table_copy_bank (table_copy_bank),
    .port_data       (port_data),
    .engine_load     (engine_load),
    .engine_kind     (engine_kind),
    .engine_half     (engine_half),
    .engine_data     (engine_data)
  );

  hl_egress #(
    .LANES (LANES)
  ) u_egress (
    .core_clk         (core_clk),
    .core_rst         (core_rst),
    .scan_en          (scan_en),
    .rel_valid        (rel_valid),
    .rel_die          (rel_die),
    .rel_wl           (rel_wl),
    .rel_slot_lp      (rel_slot_lp),
    .rel_slot_mp      (rel_slot_mp),
    .rel_slot_up      (rel_slot_up),
    .rel_last         (rel_last),
    .rel_aggr_ready   (rel_aggr_ready),
    .rel_aggr_slot_lp (rel_aggr_slot_lp),
    .rel_aggr_slot_mp (rel_aggr_slot_mp),
    .rel_aggr_slot_up (rel_aggr_slot_up),
    .rel_take         (rel_take),
    .wl_done          (wl_done),
    .read_enable      (read_enable),
    .read_beat        (read_beat),
    .port_load        (port_load),
    .port_select      (port_select),
    .port_erase       (port_erase),
    .engine_load      (engine_load),
    .engine_kind      (engine_kind),
    .engine_half      (engine_half),
    .engine_data      (engine_data),
    .m_axis_tvalid    (m_axis_tvalid),
    .m_axis_tready    (m_axis_tready),
    .m_axis_tdata     (m_axis_tdata),
    .m_axis_tlast     (m_axis_tlast),
    .m_axis_tdest     (m_axis_tdest),
    .m_axis_tuser     (m_axis_tuser)
  );

endmodule
