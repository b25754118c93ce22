// Packet parser.
// Each header is decoded and, for a page, checked against its die's tracker
// entry, the open die and the flags of the open wordline. A good page holds
// its first data beat until the scoreboard grants a slot, then streams its
// beats to the page buffer and updates the tracker when beat 511 ends it.
// Bad packets are drained through tlast and flagged, and a flush aborts the
// packet in progress without touching the tracker. A table write is taken at
// its header, whatever the block holds, into the newest or the free bank.
module hl_parser
  import hl_pkg::*;
(
  input  logic                core_clk,
  input  logic                core_rst,
  input  logic                core_flush,
  input  logic                scan_en,
  input  logic                run,

  // ingress FIFO
  input  logic                fifo_valid,
  input  logic [DATA_W-1:0]   fifo_data,
  input  logic                fifo_last,
  output logic                fifo_ready,

  // tracker
  output logic                tracker_read,
  output logic [DIE_W-1:0]    tracker_read_die,
  input  die_entry_t          tracker_entry,
  output logic                tracker_write,
  output logic [DIE_W-1:0]    tracker_write_die,
  output die_entry_t          tracker_write_entry,

  // scoreboard
  output logic                alloc_request,
  output logic [DIE_W-1:0]    alloc_die,
  output logic [WL_W-1:0]     alloc_wl,
  output logic [WL_W-1:0]     alloc_wl_next,
  output logic [1:0]          alloc_page,
  output logic                alloc_first,
  output logic                alloc_last,
  output logic                alloc_aggr_only,
  input  logic                alloc_grant,
  input  logic [SLOT_W-1:0]   alloc_slot,
  output logic                page_done,
  output logic                page_free,
  output logic                page_credit,
  output logic [SLOT_W-1:0]   page_slot,
  input  logic                deadlock,

  // page buffer
  output logic                wr_valid,
  output logic [SLOT_W-1:0]   wr_slot,
  output logic [BEAT_W-1:0]   wr_beat,
  output logic [DATA_W-1:0]   wr_data,

  // engine table
  output logic                table_we,
  output logic [TABLE_W-1:0]  table_data,
  output logic                table_bank,

  output logic [3:0]          irq_error
);

  typedef enum logic [2:0] {
    S_HEADER,
    S_LOOKUP,
    S_HOLD,
    S_DATA,
    S_DRAIN
  } state_t;

  state_t state;
  state_t state_next;

  logic                accept;
  logic                header_accept;
  logic                hold_accept;
  logic                data_accept;

  logic [1:0]          head_kind;
  logic [DIE_W-1:0]    head_die;
  logic [1:0]          head_page;

  logic [DIE_W-1:0]    hdr_die;
  logic [WL_W-1:0]     hdr_wl;
  logic [WL_W-1:0]     hdr_wl_next;
  logic [1:0]          hdr_page;
  logic                hdr_first;
  logic                hdr_last;
  logic                hdr_aggr_only;

  logic                open_valid;
  logic [DIE_W-1:0]    open_die;
  order_t              order;
  extra_t              extra;
  logic                die_open;
  logic                entry_first;

  logic [DATA_W-1:0]   hold_data;
  logic                hold_valid;
  logic [BEAT_W-1:0]   beat;
  logic [SLOT_W-1:0]   slot;

  logic                wl_equal;
  logic                wl_below;
  logic                duplicate;
  logic                rule_break;
  logic                order_break;
  logic                page_good;
  logic                page_closes;
  logic                beat_final;
  logic                page_short;
  logic                page_long;
  logic                page_complete;

  logic                config_single;
  logic                table_apply;
  logic                victim_complete;
  logic                newest_bank;
  logic                newest_taken;
  logic                clear_apply;
  logic [2:0]          error_set;
  logic [2:0]          error_clear;

  logic                header_clock;
  logic                hold_clock;
  logic                write_clock;
  logic                table_clock;
  logic                tracker_clock;
  logic                open_clock;
  logic                open_load;
  logic                lookup;
  die_entry_t          entry_next;

  // handshake
  always_comb begin
    fifo_ready = 1'b0;
    case (state)
      S_HEADER: fifo_ready = run;
      S_HOLD:   fifo_ready = run & ~hold_valid;
      S_DATA:   fifo_ready = run;
      S_DRAIN:  fifo_ready = run;
      default:  fifo_ready = 1'b0;
    endcase
  end

  assign accept = fifo_valid & fifo_ready & ~core_flush;
  assign header_accept = accept & (state == S_HEADER);
  assign hold_accept = accept & (state == S_HOLD);
  assign data_accept = accept & (state == S_DATA);

  // header decode
  assign head_kind = fifo_data[HDR_KIND_LSB +: 2];
  assign head_die = fifo_data[HDR_DIE_LSB +: DIE_W];
  assign head_page = fifo_data[HDR_PAGE_LSB +: 2];

  hl_clock_gate u_header_gate (
    .clk       (core_clk),
    .enable    (header_accept),
    .scan_en   (scan_en),
    .gated_clk (header_clock)
  );

  always_ff @(posedge header_clock) begin
    hdr_die <= head_die;
    hdr_wl <= fifo_data[HDR_WL_LSB +: WL_W];
    hdr_wl_next <= fifo_data[HDR_WL_LSB +: WL_W] + 1'b1;
    hdr_page <= head_page;
    hdr_first <= fifo_data[HDR_FIRST];
    hdr_last <= fifo_data[HDR_LAST];
    hdr_aggr_only <= fifo_data[HDR_AGGR_ONLY];
  end

  // tracker read, one cycle ahead of the checks
  assign tracker_read = header_accept & (head_kind == KIND_PAGE) & ~fifo_last;
  assign tracker_read_die = head_die;

  // page checks
  assign order = tracker_entry.order;
  assign extra = tracker_entry.extra;
  assign die_open = extra.seen & (order.page != PAGE_IDLE);
  assign wl_equal = hdr_wl == order.wl;
  assign wl_below = hdr_wl_next == order.wl;

  always_comb begin
    duplicate = 1'b0;
    if (extra.seen) begin
      if (!die_open) begin
        duplicate = wl_equal & (hdr_page == PAGE_UP);
      end else begin
        case (order.page)
          PAGE_MP: duplicate = wl_equal & (hdr_page == PAGE_LP);
          PAGE_UP: duplicate = wl_equal & (hdr_page == PAGE_MP);
          default: duplicate = wl_below & (hdr_page == PAGE_UP);
        endcase
      end
    end
  end

  assign rule_break = open_valid & (open_die != hdr_die);

  always_comb begin
    order_break = 1'b0;
    if (hdr_page == PAGE_INVALID) begin
      order_break = 1'b1;
    end else if (!die_open) begin
      order_break = (hdr_page != PAGE_LP) | ~hdr_first;
    end else begin
      order_break = ~wl_equal | (hdr_page != order.page);
      if (hdr_page == PAGE_LP) begin
        order_break = order_break | hdr_first;
      end else begin
        order_break = order_break | (hdr_last != order.last) | (hdr_aggr_only != order.aggr_only);
      end
    end
    if ((hdr_page == PAGE_LP) && hdr_last && hdr_aggr_only) begin
      order_break = 1'b1;
    end
  end

  assign page_good = ~duplicate & ~rule_break & ~order_break;
  assign lookup = (state == S_LOOKUP) & ~core_flush;

  // data beats
  assign beat_final = beat == BEAT_W'(PAGE_BEATS - 1);
  assign page_short = data_accept & fifo_last & ~beat_final;
  assign page_long = data_accept & ~fifo_last & beat_final;
  assign page_complete = data_accept & fifo_last & beat_final;
  assign page_closes = (hdr_page == PAGE_UP) & (hdr_last | hdr_aggr_only);

  // state
  always_comb begin
    state_next = state;
    case (state)
      S_HEADER: begin
        if (header_accept && !fifo_last) begin
          if (head_kind == KIND_PAGE) begin
            state_next = S_LOOKUP;
          end else begin
            state_next = S_DRAIN;
          end
        end
      end
      S_LOOKUP: begin
        if (page_good) begin
          state_next = S_HOLD;
        end else begin
          state_next = S_DRAIN;
        end
      end
      S_HOLD: begin
        if (hold_accept && fifo_last) begin
          state_next = S_HEADER;
        end else if (alloc_grant) begin
          state_next = S_DATA;
        end
      end
      S_DATA: begin
        if (page_long) begin
          state_next = S_DRAIN;
        end else if (data_accept && fifo_last) begin
          state_next = S_HEADER;
        end
      end
      // drain
      default: begin
        if (accept && fifo_last) begin
          state_next = S_HEADER;
        end
      end
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (core_flush) begin
      state <= S_HEADER;
    end else begin
      state <= state_next;
    end
  end

  // first data beat
  hl_clock_gate u_hold_gate (
    .clk       (core_clk),
    .enable    (hold_accept),
    .scan_en   (scan_en),
    .gated_clk (hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    hold_data <= fifo_data;
  end

  always_ff @(posedge core_clk) begin
    if (core_flush) begin
      hold_valid <= 1'b0;
    end else if (hold_accept && !fifo_last) begin
      hold_valid <= 1'b1;
    end else if (alloc_grant) begin
      hold_valid <= 1'b0;
    end
  end

  // slot request
  assign alloc_request = (state == S_HOLD) & hold_valid & ~core_flush;
  assign alloc_die = hdr_die;
  assign alloc_wl = hdr_wl;
  assign alloc_wl_next = hdr_wl_next;
  assign alloc_page = hdr_page;
  assign alloc_first = (hdr_page == PAGE_LP) ? hdr_first : entry_first;
  assign alloc_last = hdr_last;
  assign alloc_aggr_only = hdr_aggr_only;

  // page buffer write
  hl_clock_gate u_write_gate (
    .clk       (core_clk),
    .enable    (alloc_grant | data_accept),
    .scan_en   (scan_en),
    .gated_clk (write_clock)
  );

  always_ff @(posedge write_clock) begin
    if (alloc_grant) begin
      slot <= alloc_slot;
      beat <= BEAT_W'(1);
      wr_data <= hold_data;
      wr_slot <= alloc_slot;
      wr_beat <= '0;
    end else begin
      beat <= beat + 1'b1;
      wr_data <= fifo_data;
      wr_slot <= slot;
      wr_beat <= beat;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_flush) begin
      wr_valid <= 1'b0;
    end else begin
      wr_valid <= alloc_grant | data_accept;
    end
  end

  // scoreboard events
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      page_done <= 1'b0;
      page_free <= 1'b0;
      page_credit <= 1'b0;
    end else begin
      page_done <= page_complete;
      page_free <= page_short | page_long | (core_flush & (state == S_DATA));
      page_credit <= ~core_flush & (page_short | page_long | (header_accept & (head_kind == KIND_PAGE) & fifo_last) | (lookup & ~page_good) | (hold_accept & fifo_last));
    end
  end

  assign page_slot = slot;

  // The first flag of an MP or UP comes from its wordline's LP, and the
  // tracker word may change before the page is given a slot.
  always_ff @(posedge core_clk) begin
    if (lookup) begin
      entry_first <= extra.first;
    end
  end

  // tracker update on a good page
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      tracker_write <= 1'b0;
    end else begin
      tracker_write <= page_complete;
    end
  end

  always_comb begin
    entry_next.order.wl = hdr_wl;
    entry_next.order.page = PAGE_IDLE;
    entry_next.order.last = hdr_last;
    entry_next.order.aggr_only = hdr_aggr_only;
    if (hdr_page == PAGE_LP) begin
      entry_next.order.page = PAGE_MP;
    end else if (hdr_page == PAGE_MP) begin
      entry_next.order.page = PAGE_UP;
    end else if (!page_closes) begin
      entry_next.order.wl = hdr_wl_next;
      entry_next.order.page = PAGE_LP;
    end
    entry_next.extra.seen = 1'b1;
    entry_next.extra.first = alloc_first;
  end

  hl_clock_gate u_tracker_gate (
    .clk       (core_clk),
    .enable    (page_complete),
    .scan_en   (scan_en),
    .gated_clk (tracker_clock)
  );

  always_ff @(posedge tracker_clock) begin
    tracker_write_die <= hdr_die;
    tracker_write_entry <= entry_next;
  end

  // open die
  assign open_load = page_complete & (hdr_page == PAGE_LP);

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      open_valid <= 1'b0;
    end else if (open_load) begin
      open_valid <= 1'b1;
    end else if (page_complete && page_closes) begin
      open_valid <= 1'b0;
    end
  end

  hl_clock_gate u_open_gate (
    .clk       (core_clk),
    .enable    (open_load),
    .scan_en   (scan_en),
    .gated_clk (open_clock)
  );

  always_ff @(posedge open_clock) begin
    open_die <= hdr_die;
  end

  // configuration packets
  assign config_single = header_accept & fifo_last;
  assign table_apply = config_single & (head_kind == KIND_TABLE);
  assign clear_apply = config_single & (head_kind == KIND_CLEAR);

  hl_clock_gate u_table_gate (
    .clk       (core_clk),
    .enable    (table_apply),
    .scan_en   (scan_en),
    .gated_clk (table_clock)
  );

  always_ff @(posedge table_clock) begin
    table_data <= fifo_data[HDR_TABLE_LSB +: TABLE_W];
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      table_we <= 1'b0;
    end else begin
      table_we <= table_apply;
    end
  end

  // Table banks. A write goes into the newest bank, or into the other one
  // once a victim UP has taken the newest as its tag. Beat 511 sets the taken
  // bit itself, so a write accepted in the next cycle already moves on. The
  // bank is written a cycle after the header, while table_bank names it.
  assign victim_complete = page_complete & (hdr_page == PAGE_UP) & ~hdr_aggr_only;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      newest_bank <= 1'b0;
      newest_taken <= 1'b0;
    end else if (table_apply) begin
      newest_bank <= newest_bank ^ newest_taken;
      newest_taken <= 1'b0;
    end else if (victim_complete) begin
      newest_taken <= 1'b1;
    end
  end

  assign table_bank = newest_bank;

  // error flags
  always_comb begin
    error_set = '0;
    error_set[ERR_LENGTH] = page_short | page_long | (hold_accept & fifo_last) | (header_accept & fifo_last & (head_kind == KIND_PAGE)) | (header_accept & ~fifo_last & ((head_kind == KIND_TABLE) | (head_kind == KIND_CLEAR)));
    error_set[ERR_ORDER] = lookup & ~duplicate & ~rule_break & order_break;
    error_set[ERR_RULE] = (lookup & ~duplicate & rule_break) | (header_accept & (head_kind == KIND_RESERVED));
  end

  assign error_clear = clear_apply ? fifo_data[HDR_CLEAR_LSB +: 3] : 3'b000;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      irq_error <= '0;
    end else begin
      irq_error[2:0] <= (irq_error[2:0] & ~error_clear) | error_set;
      irq_error[ERR_DEADLOCK] <= irq_error[ERR_DEADLOCK] | deadlock;
    end
  end

  // R8: the first beat of a page goes to its slot in the cycle after the grant
  first_beat_follows_grant: assert property (@(posedge core_clk) disable iff (core_flush !== 1'b0)
    alloc_grant |=> wr_valid && (wr_beat == '0) && (wr_slot == $past(alloc_slot)));

endmodule
