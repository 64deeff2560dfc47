// Teramo-KSE key-slot engine

module kse
  import kse_pkg::*;
(
  input  logic         clk,
  input  logic         clk_cfg,
  input  logic         rst_n,
  input  logic         rst_cfg_n,
  input  logic         rst_por_n,

  input  logic         xts_req_valid,
  output logic         xts_req_ready,
  input  logic [15:0]  xts_req_index,
  input  logic [7:0]   xts_req_tag,
  output logic         xts_rsp_valid,
  input  logic         xts_rsp_ready,
  output logic [7:0]   xts_rsp_tag,
  output logic [2:0]   xts_rsp_status,
  output logic [511:0] xts_rsp_key,

  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [1:0]   cmd_op,
  input  logic [15:0]  cmd_index,
  input  logic         cmd_pin,
  input  logic [127:0] cmd_data,
  input  logic         cmd_last,
  output logic         cmd_rsp_valid,
  input  logic         cmd_rsp_ready,
  output logic [2:0]   cmd_rsp_status,

  output logic         dram_awvalid,
  input  logic         dram_awready,
  output logic [39:0]  dram_awaddr,
  output logic [7:0]   dram_awlen,
  output logic         dram_wvalid,
  input  logic         dram_wready,
  output logic [127:0] dram_wdata,
  output logic         dram_wlast,
  input  logic         dram_bvalid,
  output logic         dram_bready,
  input  logic [1:0]   dram_bresp,
  output logic         dram_arvalid,
  input  logic         dram_arready,
  output logic [39:0]  dram_araddr,
  output logic [7:0]   dram_arlen,
  input  logic         dram_rvalid,
  output logic         dram_rready,
  input  logic [127:0] dram_rdata,
  input  logic [1:0]   dram_rresp,
  input  logic         dram_rlast,

  input  logic         cfg_awvalid,
  output logic         cfg_awready,
  input  logic [11:0]  cfg_awaddr,
  input  logic         cfg_wvalid,
  output logic         cfg_wready,
  input  logic [31:0]  cfg_wdata,
  input  logic [3:0]   cfg_wstrb,
  output logic         cfg_bvalid,
  input  logic         cfg_bready,
  output logic [1:0]   cfg_bresp,
  input  logic         cfg_arvalid,
  output logic         cfg_arready,
  input  logic [11:0]  cfg_araddr,
  output logic         cfg_rvalid,
  input  logic         cfg_rready,
  output logic [31:0]  cfg_rdata,
  output logic [1:0]   cfg_rresp,

  input  logic         ikey_valid,
  input  logic [255:0] ikey_key,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Engine reset
  // One kept AND cell forms it next to the pins, and the placement step
  // traces the port gates of the XTS and command outputs back to its output.
  logic core_rst_n;

  kse_fixed_and u_reset_gate (
    .a (rst_n),
    .b (rst_por_n),
    .y (core_rst_n)
  );

  // Scan lock
  // The chain inputs of the output masks are tied low here and connected to
  // the chain ends when the chains are stitched after synthesis.
  logic scan_en_internal;
  logic scan_used;
  logic por_clear;
  logic power_walk;
  logic walk_read;
  logic walk_read_keys;
  logic walk_keys;
  logic [7:0] walk_row;

  kse_scan_lock u_scan_lock (
    .clk              (clk),
    .clk_cfg          (clk_cfg),
    .rst_por_n        (rst_por_n),
    .scan_en          (scan_en),
    .ikey_valid       (ikey_valid),
    .cmd_valid        (cmd_valid),
    .dram_rvalid      (dram_rvalid),
    .walk_read        (walk_read),
    .scan_tail        (16'd0),
    .scan_en_internal (scan_en_internal),
    .scan_used        (scan_used),
    .por_clear        (por_clear),
    .walk_read_keys   (walk_read_keys),
    .scan_out         (scan_out)
  );

  // Register file and its AXI4-Lite front end
  logic        cfg_req;
  logic        cfg_req_write;
  logic [11:0] cfg_req_addr;
  logic [31:0] cfg_req_wdata;
  logic [3:0]  cfg_req_wstrb;
  logic        cfg_ack;
  logic [31:0] cfg_ack_rdata;
  logic        cfg_ack_error;
  logic        enable_next;
  logic [39:0] table_base;
  logic        key_ready;
  logic        key_ready_next;
  logic        init_done;
  logic        init_done_next;
  logic        port_open_next;
  logic        busy;
  logic        event_hit;
  logic        event_miss;
  logic        event_spill_ok;
  logic        event_reload_ok;
  logic        error_dram_read;
  logic        error_dram_write;
  logic        error_auth;
  logic        error_parity;
  logic        error_pinned_set;
  logic        error_bad_command;
  logic [5:0]  parity_set;

  kse_cfg_axil u_cfg_axil (
    .clk_cfg       (clk_cfg),
    .rst_cfg_n     (rst_cfg_n),
    .rst_n         (core_rst_n),
    .cfg_awvalid   (cfg_awvalid),
    .cfg_awready   (cfg_awready),
    .cfg_awaddr    (cfg_awaddr),
    .cfg_wvalid    (cfg_wvalid),
    .cfg_wready    (cfg_wready),
    .cfg_wdata     (cfg_wdata),
    .cfg_wstrb     (cfg_wstrb),
    .cfg_bvalid    (cfg_bvalid),
    .cfg_bready    (cfg_bready),
    .cfg_bresp     (cfg_bresp),
    .cfg_arvalid   (cfg_arvalid),
    .cfg_arready   (cfg_arready),
    .cfg_araddr    (cfg_araddr),
    .cfg_rvalid    (cfg_rvalid),
    .cfg_rready    (cfg_rready),
    .cfg_rdata     (cfg_rdata),
    .cfg_rresp     (cfg_rresp),
    .cfg_req       (cfg_req),
    .cfg_req_write (cfg_req_write),
    .cfg_req_addr  (cfg_req_addr),
    .cfg_req_wdata (cfg_req_wdata),
    .cfg_req_wstrb (cfg_req_wstrb),
    .cfg_ack       (cfg_ack),
    .cfg_ack_rdata (cfg_ack_rdata),
    .cfg_ack_error (cfg_ack_error)
  );

  kse_regs u_regs (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .cfg_req           (cfg_req),
    .cfg_req_write     (cfg_req_write),
    .cfg_req_addr      (cfg_req_addr),
    .cfg_req_wdata     (cfg_req_wdata),
    .cfg_req_wstrb     (cfg_req_wstrb),
    .cfg_ack           (cfg_ack),
    .cfg_ack_rdata     (cfg_ack_rdata),
    .cfg_ack_error     (cfg_ack_error),
    .enable_next       (enable_next),
    .table_base        (table_base),
    .key_ready         (key_ready),
    .init_done         (init_done),
    .busy              (busy),
    .event_hit         (event_hit),
    .event_miss        (event_miss),
    .event_spill_ok    (event_spill_ok),
    .event_reload_ok   (event_reload_ok),
    .error_dram_read   (error_dram_read),
    .error_dram_write  (error_dram_write),
    .error_auth        (error_auth),
    .error_parity      (error_parity),
    .error_pinned_set  (error_pinned_set),
    .error_bad_command (error_bad_command),
    .parity_set        (parity_set)
  );

  // Give the port ready flops the next ENABLE, INIT_DONE and KEY_READY
  assign port_open_next = enable_next & init_done_next & key_ready_next;

  // Tag store
  logic             tag_read;
  logic [3:0]       tag_write;
  logic [5:0]       tag_set;
  logic [15:0]      tag_index;
  logic [2:0]       tag_state;
  logic             tag_capture;
  logic [15:0]      tag_compare_index;
  logic [5:0]       tag_compare_set;
  logic [3:0]       s3_match;
  logic [3:0]       s3_valid;
  logic [3:0]       s3_dirty;
  logic [3:0]       s3_index_bad;
  logic [3:0]       s3_state_bad;
  logic [3:0][15:0] s3_way_index;
  logic [5:0]       s3_set;
  logic [15:0]      s3_index;
  logic             s3_all_pinned;
  logic [3:0]       s3_victim;
  logic             s3_victim_found;
  logic             touch_valid;
  logic [3:0]       touch_way;
  logic             pin_valid;
  logic [3:0]       pin_ways;
  logic             pin_value;
  logic [3:0]       entry_held;
  logic [3:0]       entry_reserved;

  kse_tag_store u_tag_store (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .rst_por_n       (rst_por_n),
    .init_done       (init_done),
    .init_done_next  (init_done_next),
    .power_walk      (power_walk),
    .walk_read       (walk_read),
    .walk_keys       (walk_keys),
    .walk_row        (walk_row),
    .access_read     (tag_read),
    .access_write    (tag_write),
    .access_set      (tag_set),
    .access_index    (tag_index),
    .access_state    (tag_state),
    .s2_capture      (tag_capture),
    .s2_index        (tag_compare_index),
    .s2_set          (tag_compare_set),
    .s3_match        (s3_match),
    .s3_valid        (s3_valid),
    .s3_dirty        (s3_dirty),
    .s3_index_bad    (s3_index_bad),
    .s3_state_bad    (s3_state_bad),
    .s3_way_index    (s3_way_index),
    .s3_set          (s3_set),
    .s3_held         (entry_reserved),
    .s3_all_pinned   (s3_all_pinned),
    .s3_victim       (s3_victim),
    .s3_victim_found (s3_victim_found),
    .touch_valid     (touch_valid),
    .touch_way       (touch_way),
    .pin_valid       (pin_valid),
    .pin_ways        (pin_ways),
    .pin_value       (pin_value)
  );

  // Key store
  logic         key_read;
  logic [3:0]   key_write;
  logic [7:0]   key_address;
  logic [127:0] key_write_data;
  logic         key_capture;
  logic         key_capture_read;
  logic [511:0] s5_key;

  kse_key_store u_key_store (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en_internal),
    .por_clear      (por_clear),
    .walk_keys      (walk_keys),
    .walk_read      (walk_read_keys),
    .walk_row       (walk_row),
    .access_read    (key_read),
    .access_write   (key_write),
    .access_address (key_address),
    .write_data     (key_write_data),
    .s4_capture     (key_capture),
    .s4_read        (key_capture_read),
    .s5_key         (s5_key)
  );

  // Tag pipeline
  logic         spill_capture;
  logic [511:0] fill_data;
  logic [511:0] install_data;
  logic         install_pin;
  logic         engine_valid;
  logic [2:0]   engine_kind;
  logic [5:0]   engine_set;
  logic [3:0]   engine_way;
  logic [7:0]   engine_tag;
  logic [2:0]   engine_status;
  logic         engine_read_key;
  logic [1:0]   engine_stripe;
  logic         engine_from_cmd;
  logic [15:0]  engine_index;
  logic [2:0]   engine_state;
  logic         engine_pin_write;
  logic         engine_pin_value;
  logic         engine_grant;
  logic         engine_tag_passed;
  logic         command_valid;
  logic [1:0]   command_code;
  logic [15:0]  command_index;
  logic         command_waiting;
  logic         command_grant;
  logic         command_result_valid;
  logic         command_result_wait;
  logic         command_result_accepted;
  logic [2:0]   command_result_status;
  logic         command_done_valid;
  logic [2:0]   command_done_status;
  logic         entry_index_match;
  logic         entry_failed;
  logic [2:0]   entry_fail_status;
  logic [7:0]   entry_match_id;
  logic         entry_victim_match;
  logic         entry_full;
  logic         spill_pending;
  logic         entry_freed;
  logic         waiter_free;
  logic         alloc_valid;
  logic [1:0]   alloc_kind;
  logic [3:0]   alloc_way;
  logic         alloc_victim_valid;
  logic         alloc_victim_dirty;
  logic [15:0]  alloc_victim_index;
  logic         alloc_order;
  logic         merge_valid;
  logic [7:0]   merge_id;
  logic [7:0]   waiter_tag;

  kse_lookup u_lookup (
    .clk                     (clk),
    .rst_n                   (core_rst_n),
    .scan_en                 (scan_en_internal),
    .por_clear               (por_clear),
    .init_done               (init_done),
    .port_open_next          (port_open_next),
    .xts_req_valid           (xts_req_valid),
    .xts_req_ready           (xts_req_ready),
    .xts_req_index           (xts_req_index),
    .xts_req_tag             (xts_req_tag),
    .xts_rsp_valid           (xts_rsp_valid),
    .xts_rsp_ready           (xts_rsp_ready),
    .xts_rsp_tag             (xts_rsp_tag),
    .xts_rsp_status          (xts_rsp_status),
    .xts_rsp_key             (xts_rsp_key),
    .tag_read                (tag_read),
    .tag_write               (tag_write),
    .tag_set                 (tag_set),
    .tag_index               (tag_index),
    .tag_state               (tag_state),
    .tag_capture             (tag_capture),
    .tag_compare_index       (tag_compare_index),
    .tag_compare_set         (tag_compare_set),
    .s3_match                (s3_match),
    .s3_valid                (s3_valid),
    .s3_dirty                (s3_dirty),
    .s3_index_bad            (s3_index_bad),
    .s3_state_bad            (s3_state_bad),
    .s3_way_index            (s3_way_index),
    .s3_set                  (s3_set),
    .s3_index                (s3_index),
    .s3_all_pinned           (s3_all_pinned),
    .s3_victim               (s3_victim),
    .s3_victim_found         (s3_victim_found),
    .touch_valid             (touch_valid),
    .touch_way               (touch_way),
    .pin_valid               (pin_valid),
    .pin_ways                (pin_ways),
    .pin_value               (pin_value),
    .key_read                (key_read),
    .key_write               (key_write),
    .key_address             (key_address),
    .key_write_data          (key_write_data),
    .key_capture             (key_capture),
    .key_capture_read        (key_capture_read),
    .s5_key                  (s5_key),
    .fill_data               (fill_data),
    .install_data            (install_data),
    .spill_capture           (spill_capture),
    .engine_valid            (engine_valid),
    .engine_kind             (engine_kind),
    .engine_set              (engine_set),
    .engine_way              (engine_way),
    .engine_tag              (engine_tag),
    .engine_status           (engine_status),
    .engine_read_key         (engine_read_key),
    .engine_stripe           (engine_stripe),
    .engine_from_cmd         (engine_from_cmd),
    .engine_index            (engine_index),
    .engine_state            (engine_state),
    .engine_pin_write        (engine_pin_write),
    .engine_pin_value        (engine_pin_value),
    .engine_grant            (engine_grant),
    .engine_tag_passed       (engine_tag_passed),
    .command_valid           (command_valid),
    .command_code            (command_code),
    .command_index           (command_index),
    .command_waiting         (command_waiting),
    .command_grant           (command_grant),
    .command_result_valid    (command_result_valid),
    .command_result_wait     (command_result_wait),
    .command_result_accepted (command_result_accepted),
    .command_result_status   (command_result_status),
    .entry_held              (entry_held),
    .entry_index_match       (entry_index_match),
    .entry_failed            (entry_failed),
    .entry_fail_status       (entry_fail_status),
    .entry_match_id          (entry_match_id),
    .entry_victim_match      (entry_victim_match),
    .entry_full              (entry_full),
    .spill_pending           (spill_pending),
    .waiter_free             (waiter_free),
    .alloc_valid             (alloc_valid),
    .alloc_kind              (alloc_kind),
    .alloc_way               (alloc_way),
    .alloc_victim_valid      (alloc_victim_valid),
    .alloc_victim_dirty      (alloc_victim_dirty),
    .alloc_victim_index      (alloc_victim_index),
    .alloc_order             (alloc_order),
    .merge_valid             (merge_valid),
    .merge_id                (merge_id),
    .waiter_tag              (waiter_tag),
    .event_hit               (event_hit),
    .event_miss              (event_miss),
    .error_parity            (error_parity),
    .parity_set              (parity_set),
    .error_pinned_set        (error_pinned_set)
  );

  // Command decoder
  kse_cmd u_cmd (
    .clk                     (clk),
    .rst_n                   (core_rst_n),
    .scan_en                 (scan_en_internal),
    .por_clear               (por_clear),
    .port_open_next          (port_open_next),
    .cmd_valid               (cmd_valid),
    .cmd_ready               (cmd_ready),
    .cmd_op                  (cmd_op),
    .cmd_index               (cmd_index),
    .cmd_pin                 (cmd_pin),
    .cmd_data                (cmd_data),
    .cmd_last                (cmd_last),
    .cmd_rsp_valid           (cmd_rsp_valid),
    .cmd_rsp_ready           (cmd_rsp_ready),
    .cmd_rsp_status          (cmd_rsp_status),
    .command_valid           (command_valid),
    .command_code            (command_code),
    .command_index           (command_index),
    .command_waiting         (command_waiting),
    .command_grant           (command_grant),
    .command_result_valid    (command_result_valid),
    .command_result_wait     (command_result_wait),
    .command_result_accepted (command_result_accepted),
    .command_result_status   (command_result_status),
    .command_done_valid      (command_done_valid),
    .command_done_status     (command_done_status),
    .entry_freed             (entry_freed),
    .install_data            (install_data),
    .install_pin             (install_pin),
    .error_bad_command       (error_bad_command)
  );

  // Miss table
  logic         spill_done;
  logic         spill_error;
  logic [15:0]  spill_index;
  logic         reload_start;
  logic [15:0]  reload_index;
  logic         reload_done;
  logic [2:0]   reload_status;
  logic         retire_start;
  logic [15:0]  retire_index;
  logic         retire_done;
  logic         retire_error;
  logic         table_busy;
  logic         spill_busy;

  kse_miss_table u_miss_table (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .s3_capture          (tag_capture),
    .s2_index            (tag_compare_index),
    .s2_set              (tag_compare_set),
    .s3_index            (s3_index),
    .s3_set              (s3_set),
    .s3_way_index        (s3_way_index),
    .entry_held          (entry_held),
    .entry_reserved      (entry_reserved),
    .entry_index_match   (entry_index_match),
    .entry_failed        (entry_failed),
    .entry_fail_status   (entry_fail_status),
    .entry_match_id      (entry_match_id),
    .entry_victim_match  (entry_victim_match),
    .entry_full          (entry_full),
    .spill_pending       (spill_pending),
    .waiter_free         (waiter_free),
    .alloc_valid         (alloc_valid),
    .alloc_kind          (alloc_kind),
    .alloc_way           (alloc_way),
    .alloc_victim_valid  (alloc_victim_valid),
    .alloc_victim_dirty  (alloc_victim_dirty),
    .alloc_victim_index  (alloc_victim_index),
    .alloc_order         (alloc_order),
    .merge_valid         (merge_valid),
    .merge_id            (merge_id),
    .waiter_tag          (waiter_tag),
    .engine_valid        (engine_valid),
    .engine_kind         (engine_kind),
    .engine_set          (engine_set),
    .engine_way          (engine_way),
    .engine_tag          (engine_tag),
    .engine_status       (engine_status),
    .engine_read_key     (engine_read_key),
    .engine_stripe       (engine_stripe),
    .engine_from_cmd     (engine_from_cmd),
    .engine_index        (engine_index),
    .engine_state        (engine_state),
    .engine_pin_write    (engine_pin_write),
    .engine_pin_value    (engine_pin_value),
    .engine_grant        (engine_grant),
    .engine_tag_passed   (engine_tag_passed),
    .spill_index         (spill_index),
    .spill_done          (spill_done),
    .spill_error         (spill_error),
    .reload_start        (reload_start),
    .reload_index        (reload_index),
    .reload_done         (reload_done),
    .reload_status       (reload_status),
    .retire_start        (retire_start),
    .retire_index        (retire_index),
    .retire_done         (retire_done),
    .retire_error        (retire_error),
    .install_pin         (install_pin),
    .command_done_valid  (command_done_valid),
    .command_done_status (command_done_status),
    .entry_freed         (entry_freed),
    .table_busy          (table_busy),
    .event_reload_ok     (event_reload_ok)
  );

  // Spill and reload sequencing
  logic         gcm_op_valid;
  logic         gcm_op_ready;
  logic         gcm_op_open;
  logic [63:0]  gcm_op_nonce;
  logic [15:0]  gcm_op_index;
  logic [127:0] gcm_op_tag;
  logic [511:0] gcm_op_data;
  logic         gcm_blk_valid;
  logic [1:0]   gcm_blk_num;
  logic [127:0] gcm_blk_data;
  logic         gcm_done_valid;
  logic [127:0] gcm_done_tag;
  logic         gcm_done_tag_ok;
  logic         gcm_key_changed;
  logic         wr_valid;
  logic         wr_ready;
  logic [15:0]  wr_index;
  logic         wr_retire;
  logic [767:0] wr_entry;
  logic         wr_done;
  logic         wr_error;
  logic         rd_valid;
  logic         rd_ready;
  logic [15:0]  rd_index;
  logic         rd_beat_valid;
  logic [2:0]   rd_beat_num;
  logic [127:0] rd_beat_data;
  logic         rd_done;
  logic         rd_error;

  kse_spill_ctrl u_spill_ctrl (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en_internal),
    .por_clear        (por_clear),
    .spill_capture    (spill_capture),
    .spill_key        (s5_key),
    .spill_index      (spill_index),
    .spill_done       (spill_done),
    .spill_error      (spill_error),
    .reload_start     (reload_start),
    .reload_index     (reload_index),
    .reload_done      (reload_done),
    .reload_status    (reload_status),
    .fill_data        (fill_data),
    .retire_start     (retire_start),
    .retire_index     (retire_index),
    .retire_done      (retire_done),
    .retire_error     (retire_error),
    .spill_busy       (spill_busy),
    .gcm_op_valid     (gcm_op_valid),
    .gcm_op_ready     (gcm_op_ready),
    .gcm_op_open      (gcm_op_open),
    .gcm_op_nonce     (gcm_op_nonce),
    .gcm_op_index     (gcm_op_index),
    .gcm_op_tag       (gcm_op_tag),
    .gcm_op_data      (gcm_op_data),
    .gcm_blk_valid    (gcm_blk_valid),
    .gcm_blk_num      (gcm_blk_num),
    .gcm_blk_data     (gcm_blk_data),
    .gcm_done_valid   (gcm_done_valid),
    .gcm_done_tag     (gcm_done_tag),
    .gcm_done_tag_ok  (gcm_done_tag_ok),
    .gcm_key_changed  (gcm_key_changed),
    .wr_valid         (wr_valid),
    .wr_ready         (wr_ready),
    .wr_index         (wr_index),
    .wr_retire        (wr_retire),
    .wr_entry         (wr_entry),
    .wr_done          (wr_done),
    .wr_error         (wr_error),
    .rd_valid         (rd_valid),
    .rd_ready         (rd_ready),
    .rd_index         (rd_index),
    .rd_beat_valid    (rd_beat_valid),
    .rd_beat_num      (rd_beat_num),
    .rd_beat_data     (rd_beat_data),
    .rd_done          (rd_done),
    .rd_error         (rd_error),
    .event_spill_ok   (event_spill_ok),
    .error_dram_read  (error_dram_read),
    .error_dram_write (error_dram_write),
    .error_auth       (error_auth)
  );

  assign busy = table_busy | spill_busy;

  // AES-256-GCM unit
  kse_gcm u_gcm (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en_internal),
    .por_clear      (por_clear),
    .power_walk     (power_walk),
    .scan_used      (scan_used),
    .ikey_valid     (ikey_valid),
    .ikey_key       (ikey_key),
    .key_ready      (key_ready),
    .key_ready_next (key_ready_next),
    .key_changed    (gcm_key_changed),
    .op_valid       (gcm_op_valid),
    .op_ready       (gcm_op_ready),
    .op_open        (gcm_op_open),
    .op_nonce       (gcm_op_nonce),
    .op_index       (gcm_op_index),
    .op_tag         (gcm_op_tag),
    .op_data        (gcm_op_data),
    .blk_valid      (gcm_blk_valid),
    .blk_num        (gcm_blk_num),
    .blk_data       (gcm_blk_data),
    .done_valid     (gcm_done_valid),
    .done_tag       (gcm_done_tag),
    .done_tag_ok    (gcm_done_tag_ok)
  );

  // DRAM AXI4 manager
  kse_dram_axi u_dram_axi (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .table_base    (table_base),
    .wr_valid      (wr_valid),
    .wr_ready      (wr_ready),
    .wr_index      (wr_index),
    .wr_retire     (wr_retire),
    .wr_entry      (wr_entry),
    .wr_done       (wr_done),
    .wr_error      (wr_error),
    .rd_valid      (rd_valid),
    .rd_ready      (rd_ready),
    .rd_index      (rd_index),
    .rd_beat_valid (rd_beat_valid),
    .rd_beat_num   (rd_beat_num),
    .rd_beat_data  (rd_beat_data),
    .rd_done       (rd_done),
    .rd_error      (rd_error),
    .dram_awvalid  (dram_awvalid),
    .dram_awready  (dram_awready),
    .dram_awaddr   (dram_awaddr),
    .dram_awlen    (dram_awlen),
    .dram_wvalid   (dram_wvalid),
    .dram_wready   (dram_wready),
    .dram_wdata    (dram_wdata),
    .dram_wlast    (dram_wlast),
    .dram_bvalid   (dram_bvalid),
    .dram_bready   (dram_bready),
    .dram_bresp    (dram_bresp),
    .dram_arvalid  (dram_arvalid),
    .dram_arready  (dram_arready),
    .dram_araddr   (dram_araddr),
    .dram_arlen    (dram_arlen),
    .dram_rvalid   (dram_rvalid),
    .dram_rready   (dram_rready),
    .dram_rdata    (dram_rdata),
    .dram_rresp    (dram_rresp),
    .dram_rlast    (dram_rlast)
  );

endmodule
