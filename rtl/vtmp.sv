// Portree-VTMP virtual-time memory proxy
module vtmp #(
  parameter int STREAMS = 8
) (
  input  logic         clk,
  input  logic         hclk,
  input  logic         rst_n,
  input  logic         hrst_n,

  input  logic         emu_req_valid,
  input  logic [111:0] emu_req_hdr,
  input  logic [255:0] emu_req_data,
  output logic         emu_req_credit,

  output logic         emu_rsp_valid,
  output logic [255:0] emu_rsp_data,
  output logic [7:0]   emu_rsp_tag,
  output logic         emu_rsp_last,
  input  logic         emu_rsp_credit,

  input  logic         emu_adv_valid,
  input  logic [15:0]  emu_adv_delta,
  output logic         emu_adv_credit,

  output logic         host_tx_valid,
  output logic [255:0] host_tx_flit,
  input  logic         host_tx_credit,

  input  logic         host_rx_valid,
  input  logic [255:0] host_rx_flit,
  output logic         host_rx_credit,

  input  logic         ahb_sel,
  input  logic [11:0]  ahb_addr,
  input  logic         ahb_write,
  input  logic [1:0]   ahb_trans,
  input  logic [2:0]   ahb_size,
  input  logic [31:0]  ahb_wdata,
  input  logic         ahb_ready,
  output logic         ahb_readyout,
  output logic         ahb_resp,
  output logic [31:0]  ahb_rdata,

  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // Resets
  logic reset;
  logic fabric_reset;
  logic fabric_reset_hclk;

  vtmp_reset_sync core_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .reset (reset)
  );

  vtmp_reset_sync fabric_reset_sync (
    .clk   (hclk),
    .rst_n (hrst_n),
    .reset (fabric_reset_hclk)
  );

  vtmp_reset_sync fabric_reset_core_sync (
    .clk   (clk),
    .rst_n (hrst_n),
    .reset (fabric_reset)
  );

  // Scan chains are stitched in the layout
  assign scan_out = 8'd0;

  // Configuration and status
  logic        config_valid;
  logic        time_load_valid;
  logic [47:0] time_load_value;
  logic        config_readahead_enable;
  logic [5:0]  config_pc_select;
  logic [31:0] config_rtt_budget;
  logic [47:0] now;
  logic [31:0] late_count;
  logic [31:0] order_count;
  logic [31:0] hit_count;
  logic [31:0] withheld_count;

  // Ingress and read-ahead
  logic        lookup_valid;
  logic        lookup_write;
  logic [41:0] lookup_line;
  logic        lookup_advance;
  logic        lookup_accept;
  logic        lookup_hit;
  logic [6:0]  lookup_buffer_line;
  logic        fill_valid;
  logic [41:0] fill_line;
  logic [6:0]  fill_buffer_line;
  logic        fill_taken;
  logic [1:0]  fill_done_valid;
  logic [13:0] fill_done_line;
  logic        release_line_valid;
  logic [6:0]  release_line;

  // Ingress and rings
  logic [13:0] ring_tail;
  logic [1:0]  ring_ready;
  logic        alloc_valid;
  logic        alloc_pc;
  logic [47:0] alloc_stamp;
  logic [7:0]  alloc_tag;
  logic [7:0]  alloc_source;
  logic        generation;

  // Ingress and framer
  logic         push_valid;
  logic [1:0]   push_count;
  logic [383:0] push_units;
  logic         push_ready;

  // Receive steering and storage
  logic [5:0]   store_push;
  logic [5:0]   store_unit;
  logic [47:0]  store_address;
  logic [255:0] store_flit;
  logic [5:0]   store_ready;
  logic [255:0] arrived;
  logic         arrival_clear_valid;
  logic [7:0]   arrival_clear_index;
  logic         read_valid;
  logic         read_readahead;
  logic [7:0]   read_index;
  logic         read_beat;
  logic [255:0] read_data;

  // Rings and release
  logic [1:0]  head_valid;
  logic [97:0] head_gap;
  logic [95:0] head_stamp;
  logic [15:0] head_tag;
  logic [15:0] head_source;
  logic [13:0] head_slot;
  logic [1:0]  ring_empty;
  logic [1:0]  waiting_due;
  logic        advance_valid;
  logic [15:0] advance_delta;
  logic [1:0]  pop;

  vtmp_regs regs (
    .hclk                    (hclk),
    .fabric_reset            (fabric_reset_hclk),
    .ahb_sel                 (ahb_sel),
    .ahb_addr                (ahb_addr),
    .ahb_write               (ahb_write),
    .ahb_trans               (ahb_trans),
    .ahb_size                (ahb_size),
    .ahb_wdata               (ahb_wdata),
    .ahb_ready               (ahb_ready),
    .ahb_readyout            (ahb_readyout),
    .ahb_resp                (ahb_resp),
    .ahb_rdata               (ahb_rdata),
    .clk                     (clk),
    .reset                   (reset),
    .config_valid            (config_valid),
    .time_load_valid         (time_load_valid),
    .time_load_value         (time_load_value),
    .config_readahead_enable (config_readahead_enable),
    .config_pc_select        (config_pc_select),
    .config_rtt_budget       (config_rtt_budget),
    .now                     (now),
    .late_count              (late_count),
    .order_count             (order_count),
    .hit_count               (hit_count),
    .withheld_count          (withheld_count)
  );

  vtmp_ingress ingress (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .emu_req_valid      (emu_req_valid),
    .emu_req_hdr        (emu_req_hdr),
    .emu_req_data       (emu_req_data),
    .emu_req_credit     (emu_req_credit),
    .config_valid       (config_valid),
    .config_pc_select   (config_pc_select),
    .config_rtt_budget  (config_rtt_budget),
    .now                (now),
    .advance_delta      (advance_delta),
    .waiting_due        (waiting_due),
    .generation         (generation),
    .late_count         (late_count),
    .order_count        (order_count),
    .lookup_valid       (lookup_valid),
    .lookup_write       (lookup_write),
    .lookup_line        (lookup_line),
    .lookup_advance     (lookup_advance),
    .lookup_accept      (lookup_accept),
    .lookup_hit         (lookup_hit),
    .lookup_buffer_line (lookup_buffer_line),
    .fill_valid         (fill_valid),
    .fill_line          (fill_line),
    .fill_buffer_line   (fill_buffer_line),
    .fill_taken         (fill_taken),
    .ring_tail          (ring_tail),
    .ring_ready         (ring_ready),
    .alloc_valid        (alloc_valid),
    .alloc_pc           (alloc_pc),
    .alloc_stamp        (alloc_stamp),
    .alloc_tag          (alloc_tag),
    .alloc_source       (alloc_source),
    .push_valid         (push_valid),
    .push_count         (push_count),
    .push_units         (push_units),
    .push_ready         (push_ready)
  );

  vtmp_readahead #(
    .STREAMS (STREAMS)
  ) readahead (
    .clk                     (clk),
    .reset                   (reset),
    .config_readahead_enable (config_readahead_enable),
    .lookup_valid            (lookup_valid),
    .lookup_write            (lookup_write),
    .lookup_line             (lookup_line),
    .lookup_advance          (lookup_advance),
    .lookup_accept           (lookup_accept),
    .lookup_hit              (lookup_hit),
    .lookup_buffer_line      (lookup_buffer_line),
    .fill_valid              (fill_valid),
    .fill_line               (fill_line),
    .fill_buffer_line        (fill_buffer_line),
    .fill_taken              (fill_taken),
    .fill_done_valid         (fill_done_valid),
    .fill_done_line          (fill_done_line),
    .release_line_valid      (release_line_valid),
    .release_line            (release_line),
    .hit_count               (hit_count)
  );

  vtmp_tx_framer tx_framer (
    .clk            (clk),
    .reset          (reset),
    .push_valid     (push_valid),
    .push_count     (push_count),
    .push_units     (push_units),
    .push_ready     (push_ready),
    .host_tx_valid  (host_tx_valid),
    .host_tx_flit   (host_tx_flit),
    .host_tx_credit (host_tx_credit)
  );

  vtmp_rx_steer rx_steer (
    .clk            (clk),
    .reset          (reset),
    .fabric_reset   (fabric_reset),
    .config_valid   (config_valid),
    .host_rx_valid  (host_rx_valid),
    .host_rx_flit   (host_rx_flit),
    .host_rx_credit (host_rx_credit),
    .generation     (generation),
    .store_push     (store_push),
    .store_unit     (store_unit),
    .store_address  (store_address),
    .store_flit     (store_flit),
    .store_ready    (store_ready)
  );

  vtmp_data_store data_store (
    .clk                 (clk),
    .reset               (reset),
    .store_push          (store_push),
    .store_unit          (store_unit),
    .store_address       (store_address),
    .store_flit          (store_flit),
    .store_ready         (store_ready),
    .fill_done_valid     (fill_done_valid),
    .fill_done_line      (fill_done_line),
    .arrived             (arrived),
    .arrival_clear_valid (arrival_clear_valid),
    .arrival_clear_index (arrival_clear_index),
    .read_valid          (read_valid),
    .read_readahead      (read_readahead),
    .read_index          (read_index),
    .read_beat           (read_beat),
    .read_data           (read_data)
  );

  vtmp_rspq rspq (
    .clk           (clk),
    .reset         (reset),
    .now           (now),
    .alloc_valid   (alloc_valid),
    .alloc_pc      (alloc_pc),
    .alloc_stamp   (alloc_stamp),
    .alloc_tag     (alloc_tag),
    .alloc_source  (alloc_source),
    .ring_tail     (ring_tail),
    .ring_ready    (ring_ready),
    .head_valid    (head_valid),
    .head_gap      (head_gap),
    .head_stamp    (head_stamp),
    .head_tag      (head_tag),
    .head_source   (head_source),
    .head_slot     (head_slot),
    .ring_empty    (ring_empty),
    .advance_valid (advance_valid),
    .advance_delta (advance_delta),
    .pop           (pop)
  );

  vtmp_release release_scheduler (
    .clk                 (clk),
    .reset               (reset),
    .config_valid        (config_valid),
    .time_load_valid     (time_load_valid),
    .time_load_value     (time_load_value),
    .emu_rsp_valid       (emu_rsp_valid),
    .emu_rsp_data        (emu_rsp_data),
    .emu_rsp_tag         (emu_rsp_tag),
    .emu_rsp_last        (emu_rsp_last),
    .emu_rsp_credit      (emu_rsp_credit),
    .emu_adv_valid       (emu_adv_valid),
    .emu_adv_delta       (emu_adv_delta),
    .emu_adv_credit      (emu_adv_credit),
    .now                 (now),
    .withheld_count      (withheld_count),
    .head_valid          (head_valid),
    .head_gap            (head_gap),
    .head_stamp          (head_stamp),
    .head_tag            (head_tag),
    .head_source         (head_source),
    .head_slot           (head_slot),
    .ring_empty          (ring_empty),
    .waiting_due         (waiting_due),
    .advance_valid       (advance_valid),
    .advance_delta       (advance_delta),
    .pop                 (pop),
    .release_line_valid  (release_line_valid),
    .release_line        (release_line),
    .arrived             (arrived),
    .arrival_clear_valid (arrival_clear_valid),
    .arrival_clear_index (arrival_clear_index),
    .read_valid          (read_valid),
    .read_readahead      (read_readahead),
    .read_index          (read_index),
    .read_beat           (read_beat),
    .read_data           (read_data)
  );

endmodule
