module kvc_top
  import kvc_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,

  // attention requests, lane j serves bank j
  input  logic [3:0]    att_req_valid,
  output logic [3:0]    att_req_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]   att_req_slot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [11:0]   att_req_beat,

  // attention returns
  output logic [3:0]    att_rsp_valid,
  input  logic [3:0]    att_rsp_ready,
  output logic [1023:0] att_rsp_data,
  output logic [127:0]  att_rsp_par,

  // kv fill
  input  logic          fill_valid,
  input  logic [7:0]    fill_slot,
  input  logic [2:0]    fill_beat,
  input  logic [255:0]  fill_data,
  input  logic [31:0]   fill_par,
  output logic          fill_credit,
  output logic          fill_credit_reset,

  // packets in
  input  logic          pkt_in_valid,
  output logic          pkt_in_ready,
  input  logic          pkt_in_sop,
  input  logic [63:0]   pkt_in_data,

  // packets out
  output logic          pkt_out_valid,
  input  logic          pkt_out_ready,
  output logic          pkt_out_sop,
  output logic [31:0]   pkt_out_data,

  // scan
  input  logic          scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0]   scan_out
);

  localparam int RST_DECODE = 0;
  localparam int RST_REMAP = 1;
  localparam int RST_QUEUE = 2;
  localparam int RST_MAP = 3;
  localparam int RST_FILL = 4;
  localparam int RST_FREE = 5;
  localparam int RST_REPORT = 6;
  localparam int RST_MOVE = 7;
  localparam int RST_LANE = 8;
  localparam int RST_UNITS = 12;

  // reset
  logic                 sync_rst_n;
  logic [RST_UNITS-1:0] unit_rst_n;
  logic [3:0]           bank_rst_n;

  // attention lanes
  logic [3:0]           lane_valid;
  logic [3:0]           lane_ready;
  logic [3:0][5:0]      lane_slot;
  logic [3:0][2:0]      lane_beat;
  logic [3:0]           lane_fill_hit;
  logic [3:0]           lane_map_bit;
  logic [31:0]          hz_slot;
  logic [11:0]          hz_beat;
  logic [3:0]           hz_hit;

  // bank pins
  logic [3:0]           req_valid;
  logic [3:0][5:0]      req_slot;
  logic [3:0][2:0]      req_beat;
  logic [3:0]           req_credit;
  logic [3:0]           rsp_valid;
  logic [3:0][255:0]    rsp_data;
  logic [3:0][31:0]     rsp_par;
  logic [3:0]           rsp_credit;
  logic [3:0]           mv_valid;
  logic [23:0]          mv_slot;
  logic [11:0]          mv_beat;
  logic [15:0]          mv_age;
  logic [3:0]           mv_refuse;
  logic [3:0]           mvo_valid;
  logic [3:0][255:0]    mvo_data;
  logic [3:0][31:0]     mvo_par;
  logic [3:0]           wr_valid;
  logic [3:0]           wr_fill;
  logic [3:0][5:0]      wr_slot;
  logic [3:0][2:0]      wr_beat;
  logic [3:0][255:0]    wr_data;
  logic [3:0][31:0]     wr_par;
  logic [3:0]           wr_credit;
  logic [3:0]           err_valid;
  logic [3:0]           err_fill;
  logic [3:0][5:0]      err_slot;
  logic [3:0][2:0]      err_beat;

  // move engine
  logic                 q_valid;
  logic [63:0]          q_data;
  logic                 q_ready;
  logic                 map_clr_valid;
  logic [7:0]           map_clr_slot;
  logic [3:0]           xw_valid;
  logic [7:0]           xw_src;
  logic [23:0]          xw_slot;
  logic [11:0]          xw_beat;
  logic                 end_valid;
  logic [2:0]           end_tag;
  logic [7:0]           fchk_slot;
  logic [2:0]           fchk_beat;
  logic                 fchk_hit;
  logic                 move_busy;

  // packets and accepts
  logic                 hold_valid;
  logic [7:0]           hold_base;
  logic                 mark_older;
  logic                 accept_start;
  logic [7:0]           accept_seq;
  logic [7:0]           accept_base;
  logic [7:0]           accept_base_dst;
  logic [63:0]          accept_mask;
  logic [63:0]          accept_draft;
  logic                 accept_done;
  logic                 remap_busy;
  logic                 older_pending;
  logic                 desc_valid;
  logic [63:0]          desc_data;
  logic                 desc_ready;
  logic [7:0]           queue_occupancy;
  logic [255:0]         pending;
  logic                 map_set_valid;
  logic [7:0]           map_set_slot;

  // free bitmap and slot map
  logic                 alloc_request;
  logic                 alloc_done;
  logic [7:0]           alloc_slot;
  logic                 alloc_fail;
  logic                 decode_mark_valid;
  logic [7:0]           decode_mark_slot;
  logic                 remap_mark_valid;
  logic [7:0]           remap_mark_slot;
  logic [31:0]          remap_mark_entry;
  logic [7:0]           query_slot;
  logic                 query_free;
  logic                 free_busy;
  logic                 record_ready;
  logic [2:0]           record_tag;
  logic                 record_write;
  logic [63:0]          record_freed;
  logic [6:0]           record_count;
  logic                 free_push;
  logic [7:0]           free_seq;
  logic [7:0]           free_base;
  logic [6:0]           free_count;
  logic [63:0]          free_mask;
  logic                 free_done;
  logic [8:0]           free_slots;
  logic                 slot_valid;
  logic                 slot_write;
  logic [7:0]           slot_addr;
  logic [31:0]          slot_entry;
  logic [31:0]          read_entry;

  // configuration and reports
  logic                 config_write;
  logic [7:0]           config_addr;
  logic [31:0]          config_data;
  logic [31:0]          config_read_data;
  logic                 config_known;
  logic                 report_push;
  logic                 report_long;
  logic [31:0]          report_word0;
  logic [31:0]          report_word1;
  logic                 report_taken;
  logic                 overrun_valid;
  logic [7:0]           overrun_slot;
  logic [2:0]           overrun_beat;
  logic [2:0]           parity_errors;
  logic                 parity_report_enable;

  // fill path
  logic                 fill_out_valid;
  logic [1:0]           fill_out_bank;
  logic [5:0]           fill_out_slot;
  logic [2:0]           fill_out_beat;
  logic [255:0]         fill_out_data;
  logic [31:0]          fill_out_par;

  // reset
  kvc_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .sync_rst_n (sync_rst_n)
  );

  kvc_reset_pipe #(
    .UNITS (RST_UNITS),
    .BANKS (4)
  ) u_reset_pipe (
    .clk        (clk),
    .sync_rst_n (sync_rst_n),
    .unit_rst_n (unit_rst_n),
    .bank_rst_n (bank_rst_n)
  );

  // attention lanes
  for (genvar j = 0; j < 4; j++) begin : g_lane
    kvc_att_req_slice u_req_slice (
      .clk       (clk),
      .rst_n     (unit_rst_n[RST_LANE + j]),
      .in_valid  (att_req_valid[j]),
      .in_ready  (att_req_ready[j]),
      .in_slot   (att_req_slot[8*j+2 +: 6]),
      .in_beat   (att_req_beat[3*j +: 3]),
      .out_valid (lane_valid[j]),
      .out_ready (lane_ready[j]),
      .out_slot  (lane_slot[j]),
      .out_beat  (lane_beat[j])
    );

    assign lane_map_bit[j] = pending[{lane_slot[j], 2'(j)}];

    kvc_hazard #(
      .LANE (j)
    ) u_hazard (
      .clk            (clk),
      .rst_n          (unit_rst_n[RST_LANE + j]),
      .in_valid       (lane_valid[j]),
      .in_ready       (lane_ready[j]),
      .in_slot        (lane_slot[j]),
      .in_beat        (lane_beat[j]),
      .hz_slot        (hz_slot[8*j +: 8]),
      .hz_beat        (hz_beat[3*j +: 3]),
      .tbl_hit        (hz_hit[j]),
      .map_bit        (lane_map_bit[j]),
      .fill_hit       (lane_fill_hit[j]),
      .acc_hold_valid (hold_valid),
      .acc_hold_base  (hold_base),
      .credit_in      (req_credit[j]),
      .req_valid      (req_valid[j]),
      .req_slot       (req_slot[j]),
      .req_beat       (req_beat[j])
    );

    kvc_att_rsp_slice u_rsp_slice (
      .clk       (clk),
      .rst_n     (unit_rst_n[RST_LANE + j]),
      .scan_en   (scan_en),
      .in_valid  (rsp_valid[j]),
      .in_data   (rsp_data[j]),
      .in_par    (rsp_par[j]),
      .credit    (rsp_credit[j]),
      .out_valid (att_rsp_valid[j]),
      .out_ready (att_rsp_ready[j]),
      .out_data  (att_rsp_data[256*j +: 256]),
      .out_par   (att_rsp_par[32*j +: 32])
    );
  end

  // packets in
  kvc_pkt_decoder u_decoder (
    .clk              (clk),
    .rst_n            (unit_rst_n[RST_DECODE]),
    .pkt_in_valid     (pkt_in_valid),
    .pkt_in_ready     (pkt_in_ready),
    .pkt_in_sop       (pkt_in_sop),
    .pkt_in_data      (pkt_in_data),
    .hold_valid       (hold_valid),
    .hold_base        (hold_base),
    .mark_older       (mark_older),
    .accept_start     (accept_start),
    .accept_seq       (accept_seq),
    .accept_base      (accept_base),
    .accept_base_dst  (accept_base_dst),
    .accept_mask      (accept_mask),
    .accept_draft     (accept_draft),
    .accept_done      (accept_done),
    .alloc_request    (alloc_request),
    .alloc_done       (alloc_done),
    .alloc_slot       (alloc_slot),
    .alloc_fail       (alloc_fail),
    .mark_valid       (decode_mark_valid),
    .mark_slot        (decode_mark_slot),
    .query_slot       (query_slot),
    .query_free       (query_free),
    .free_busy        (free_busy),
    .slot_valid       (slot_valid),
    .slot_write       (slot_write),
    .slot_addr        (slot_addr),
    .slot_entry       (slot_entry),
    .read_entry       (read_entry),
    .config_write     (config_write),
    .config_addr      (config_addr),
    .config_data      (config_data),
    .config_read_data (config_read_data),
    .config_known     (config_known),
    .report_push      (report_push),
    .report_long      (report_long),
    .report_word0     (report_word0),
    .report_word1     (report_word1),
    .report_taken     (report_taken)
  );

  // accepts
  kvc_accept_remap u_remap (
    .clk           (clk),
    .rst_n         (unit_rst_n[RST_REMAP]),
    .start         (accept_start),
    .seq           (accept_seq),
    .base          (accept_base),
    .base_dst      (accept_base_dst),
    .mask          (accept_mask),
    .draft         (accept_draft),
    .done          (accept_done),
    .busy          (remap_busy),
    .older_pending (older_pending),
    .record_ready  (record_ready),
    .record_tag    (record_tag),
    .record_write  (record_write),
    .record_freed  (record_freed),
    .record_count  (record_count),
    .desc_valid    (desc_valid),
    .desc_data     (desc_data),
    .desc_ready    (desc_ready),
    .pending       (pending),
    .map_set_valid (map_set_valid),
    .map_set_slot  (map_set_slot),
    .mark_valid    (remap_mark_valid),
    .mark_slot     (remap_mark_slot),
    .mark_entry    (remap_mark_entry)
  );

  kvc_desc_queue u_desc_queue (
    .clk       (clk),
    .rst_n     (unit_rst_n[RST_QUEUE]),
    .in_valid  (desc_valid),
    .in_ready  (desc_ready),
    .in_data   (desc_data),
    .q_valid   (q_valid),
    .q_data    (q_data),
    .q_ready   (q_ready),
    .occupancy (queue_occupancy)
  );

  kvc_dest_map u_dest_map (
    .clk         (clk),
    .rst_n       (unit_rst_n[RST_MAP]),
    .set_valid   (map_set_valid),
    .set_slot    (map_set_slot),
    .clear_valid (map_clr_valid),
    .clear_slot  (map_clr_slot),
    .pending     (pending)
  );

  // moves
  kvc_move_gen u_move_gen (
    .clk           (clk),
    .rst_n         (unit_rst_n[RST_MOVE]),
    .q_valid       (q_valid),
    .q_data        (q_data),
    .q_ready       (q_ready),
    .map_clr_valid (map_clr_valid),
    .map_clr_slot  (map_clr_slot),
    .mv_valid      (mv_valid),
    .mv_slot       (mv_slot),
    .mv_beat       (mv_beat),
    .mv_age        (mv_age),
    .mv_refuse     (mv_refuse),
    .xw_valid      (xw_valid),
    .xw_src        (xw_src),
    .xw_slot       (xw_slot),
    .xw_beat       (xw_beat),
    .end_valid     (end_valid),
    .end_tag       (end_tag),
    .hz_slot       (hz_slot),
    .hz_beat       (hz_beat),
    .hz_hit        (hz_hit),
    .fchk_slot     (fchk_slot),
    .fchk_beat     (fchk_beat),
    .fchk_hit      (fchk_hit),
    .busy          (move_busy)
  );

  // fills
  kvc_fill_input u_fill (
    .clk               (clk),
    .rst_n             (unit_rst_n[RST_FILL]),
    .scan_en           (scan_en),
    .fill_valid        (fill_valid),
    .fill_slot         (fill_slot),
    .fill_beat         (fill_beat),
    .fill_data         (fill_data),
    .fill_par          (fill_par),
    .fill_credit       (fill_credit),
    .fill_credit_reset (fill_credit_reset),
    .mark_older        (mark_older),
    .older_pending     (older_pending),
    .pending           (pending),
    .hold_valid        (hold_valid),
    .hold_base         (hold_base),
    .check_slot        (fchk_slot),
    .check_beat        (fchk_beat),
    .check_hit         (fchk_hit),
    .lane_slot         (lane_slot),
    .lane_beat         (lane_beat),
    .lane_hit          (lane_fill_hit),
    .bank_credit       (wr_credit),
    .move_write        (xw_valid),
    .out_valid         (fill_out_valid),
    .out_bank          (fill_out_bank),
    .out_slot          (fill_out_slot),
    .out_beat          (fill_out_beat),
    .out_data          (fill_out_data),
    .out_par           (fill_out_par),
    .overrun_valid     (overrun_valid),
    .overrun_slot      (overrun_slot),
    .overrun_beat      (overrun_beat)
  );

  kvc_crossbar u_crossbar (
    .clk        (clk),
    .scan_en    (scan_en),
    .mvo_valid  (mvo_valid),
    .mvo_data   (mvo_data),
    .mvo_par    (mvo_par),
    .xw_valid   (xw_valid),
    .xw_src     (xw_src),
    .xw_slot    (xw_slot),
    .xw_beat    (xw_beat),
    .fill_valid (fill_out_valid),
    .fill_bank  (fill_out_bank),
    .fill_slot  (fill_out_slot),
    .fill_beat  (fill_out_beat),
    .fill_data  (fill_out_data),
    .fill_par   (fill_out_par),
    .wr_valid   (wr_valid),
    .wr_fill    (wr_fill),
    .wr_slot    (wr_slot),
    .wr_beat    (wr_beat),
    .wr_data    (wr_data),
    .wr_par     (wr_par)
  );

  // free bitmap and slot map
  kvc_free_map u_free_map (
    .clk           (clk),
    .rst_n         (unit_rst_n[RST_FREE]),
    .alloc_request (alloc_request),
    .alloc_done    (alloc_done),
    .alloc_slot    (alloc_slot),
    .alloc_fail    (alloc_fail),
    .mark_valid    (decode_mark_valid | remap_mark_valid),
    .mark_slot     (remap_mark_valid ? remap_mark_slot : decode_mark_slot),
    .query_slot    (query_slot),
    .query_free    (query_free),
    .record_ready  (record_ready),
    .record_tag    (record_tag),
    .record_write  (record_write),
    .record_seq    (accept_seq),
    .record_base   (accept_base),
    .record_freed  (record_freed),
    .record_count  (record_count),
    .end_valid     (end_valid),
    .end_tag       (end_tag),
    .report_push   (free_push),
    .report_seq    (free_seq),
    .report_base   (free_base),
    .report_count  (free_count),
    .report_mask   (free_mask),
    .report_done   (free_done),
    .free_count    (free_slots),
    .busy          (free_busy)
  );

  kvc_slot_map u_slot_map (
    .clk          (clk),
    .rst_n        (unit_rst_n[RST_REPORT]),
    .remap_write  (remap_mark_valid),
    .remap_slot   (remap_mark_slot),
    .remap_entry  (remap_mark_entry),
    .decode_valid (slot_valid),
    .decode_write (slot_write),
    .decode_slot  (slot_addr),
    .decode_entry (slot_entry),
    .read_entry   (read_entry)
  );

  // configuration and reports
  kvc_config u_config (
    .clk                  (clk),
    .rst_n                (unit_rst_n[RST_REPORT]),
    .write_valid          (config_write),
    .write_addr           (config_addr),
    .write_data           (config_data),
    .read_addr            (config_addr),
    .read_data            (config_read_data),
    .read_known           (config_known),
    .free_count           (free_slots),
    .parity_errors        (parity_errors),
    .move_pending         (move_busy | remap_busy | (queue_occupancy != 8'd0)),
    .queue_occupancy      (queue_occupancy),
    .parity_report_enable (parity_report_enable)
  );

  kvc_report u_report (
    .clk                  (clk),
    .rst_n                (unit_rst_n[RST_REPORT]),
    .pkt_out_valid        (pkt_out_valid),
    .pkt_out_ready        (pkt_out_ready),
    .pkt_out_sop          (pkt_out_sop),
    .pkt_out_data         (pkt_out_data),
    .decode_push          (report_push),
    .decode_long          (report_long),
    .decode_word0         (report_word0),
    .decode_word1         (report_word1),
    .decode_taken         (report_taken),
    .free_push            (free_push),
    .free_seq             (free_seq),
    .free_base            (free_base),
    .free_count           (free_count),
    .free_mask            (free_mask),
    .free_done            (free_done),
    .overrun_valid        (overrun_valid),
    .overrun_slot         (overrun_slot),
    .overrun_beat         (overrun_beat),
    .bank_error           (err_valid),
    .bank_error_fill      (err_fill),
    .bank_error_slot      (err_slot),
    .bank_error_beat      (err_beat),
    .parity_report_enable (parity_report_enable),
    .parity_errors        (parity_errors)
  );

  // banks
  kvc_bank u_bank0 (
    .clk        (clk),
    .rst_n      (bank_rst_n[0]),
    .req_valid  (req_valid[0]),
    .req_slot   (req_slot[0]),
    .req_beat   (req_beat[0]),
    .req_credit (req_credit[0]),
    .rsp_valid  (rsp_valid[0]),
    .rsp_data   (rsp_data[0]),
    .rsp_par    (rsp_par[0]),
    .rsp_credit (rsp_credit[0]),
    .mv_valid   (mv_valid[0]),
    .mv_slot    (mv_slot[5:0]),
    .mv_beat    (mv_beat[2:0]),
    .mv_age     (mv_age[3:0]),
    .mv_refuse  (mv_refuse[0]),
    .mvo_valid  (mvo_valid[0]),
    .mvo_data   (mvo_data[0]),
    .mvo_par    (mvo_par[0]),
    .wr_valid   (wr_valid[0]),
    .wr_fill    (wr_fill[0]),
    .wr_slot    (wr_slot[0]),
    .wr_beat    (wr_beat[0]),
    .wr_data    (wr_data[0]),
    .wr_par     (wr_par[0]),
    .wr_credit  (wr_credit[0]),
    .err_valid  (err_valid[0]),
    .err_fill   (err_fill[0]),
    .err_slot   (err_slot[0]),
    .err_beat   (err_beat[0]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3:0]),
    .scan_out   (scan_out[3:0])
  );

  kvc_bank u_bank1 (
    .clk        (clk),
    .rst_n      (bank_rst_n[1]),
    .req_valid  (req_valid[1]),
    .req_slot   (req_slot[1]),
    .req_beat   (req_beat[1]),
    .req_credit (req_credit[1]),
    .rsp_valid  (rsp_valid[1]),
    .rsp_data   (rsp_data[1]),
    .rsp_par    (rsp_par[1]),
    .rsp_credit (rsp_credit[1]),
    .mv_valid   (mv_valid[1]),
    .mv_slot    (mv_slot[11:6]),
    .mv_beat    (mv_beat[5:3]),
    .mv_age     (mv_age[7:4]),
    .mv_refuse  (mv_refuse[1]),
    .mvo_valid  (mvo_valid[1]),
    .mvo_data   (mvo_data[1]),
    .mvo_par    (mvo_par[1]),
    .wr_valid   (wr_valid[1]),
    .wr_fill    (wr_fill[1]),
    .wr_slot    (wr_slot[1]),
    .wr_beat    (wr_beat[1]),
    .wr_data    (wr_data[1]),
    .wr_par     (wr_par[1]),
    .wr_credit  (wr_credit[1]),
    .err_valid  (err_valid[1]),
    .err_fill   (err_fill[1]),
    .err_slot   (err_slot[1]),
    .err_beat   (err_beat[1]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:4]),
    .scan_out   (scan_out[7:4])
  );

  kvc_bank u_bank2 (
    .clk        (clk),
    .rst_n      (bank_rst_n[2]),
    .req_valid  (req_valid[2]),
    .req_slot   (req_slot[2]),
    .req_beat   (req_beat[2]),
    .req_credit (req_credit[2]),
    .rsp_valid  (rsp_valid[2]),
    .rsp_data   (rsp_data[2]),
    .rsp_par    (rsp_par[2]),
    .rsp_credit (rsp_credit[2]),
    .mv_valid   (mv_valid[2]),
    .mv_slot    (mv_slot[17:12]),
    .mv_beat    (mv_beat[8:6]),
    .mv_age     (mv_age[11:8]),
    .mv_refuse  (mv_refuse[2]),
    .mvo_valid  (mvo_valid[2]),
    .mvo_data   (mvo_data[2]),
    .mvo_par    (mvo_par[2]),
    .wr_valid   (wr_valid[2]),
    .wr_fill    (wr_fill[2]),
    .wr_slot    (wr_slot[2]),
    .wr_beat    (wr_beat[2]),
    .wr_data    (wr_data[2]),
    .wr_par     (wr_par[2]),
    .wr_credit  (wr_credit[2]),
    .err_valid  (err_valid[2]),
    .err_fill   (err_fill[2]),
    .err_slot   (err_slot[2]),
    .err_beat   (err_beat[2]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[11:8]),
    .scan_out   (scan_out[11:8])
  );

  kvc_bank u_bank3 (
    .clk        (clk),
    .rst_n      (bank_rst_n[3]),
    .req_valid  (req_valid[3]),
    .req_slot   (req_slot[3]),
    .req_beat   (req_beat[3]),
    .req_credit (req_credit[3]),
    .rsp_valid  (rsp_valid[3]),
    .rsp_data   (rsp_data[3]),
    .rsp_par    (rsp_par[3]),
    .rsp_credit (rsp_credit[3]),
    .mv_valid   (mv_valid[3]),
    .mv_slot    (mv_slot[23:18]),
    .mv_beat    (mv_beat[11:9]),
    .mv_age     (mv_age[15:12]),
    .mv_refuse  (mv_refuse[3]),
    .mvo_valid  (mvo_valid[3]),
    .mvo_data   (mvo_data[3]),
    .mvo_par    (mvo_par[3]),
    .wr_valid   (wr_valid[3]),
    .wr_fill    (wr_fill[3]),
    .wr_slot    (wr_slot[3]),
    .wr_beat    (wr_beat[3]),
    .wr_data    (wr_data[3]),
    .wr_par     (wr_par[3]),
    .wr_credit  (wr_credit[3]),
    .err_valid  (err_valid[3]),
    .err_fill   (err_fill[3]),
    .err_slot   (err_slot[3]),
    .err_beat   (err_beat[3]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[15:12]),
    .scan_out   (scan_out[15:12])
  );

  // top-level chains are stitched in the layout
  assign scan_out[19:16] = 4'b0;

endmodule
