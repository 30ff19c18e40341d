module tsi24_core #(
  parameter int GROUP_CONTEXTS = 8
) (
  input  logic        ing_clk,
  input  logic [23:0] ing_data,
  input  logic        ing_spe,
  input  logic        ing_j0j1,
  input  logic        ing_par,

  output logic        egr_clk,
  output logic [23:0] egr_data,
  output logic        egr_spe,
  output logic        egr_j0j1,
  output logic        egr_par,

  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,

  input  logic        tck,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  input  logic        trst_n,

  input  logic        core_clk,
  input  logic        rst_n
);

  logic test_mode;

  // scan enable for the inserted chains
  (* keep *) logic scan_enable;

  assign scan_enable = test_mode && ing_spe;

  // resets
  logic ingress_soft_reset;
  logic datapath_soft_reset;
  logic datapath_hold;
  logic chip_reset_sync_n;
  logic ingress_chip_reset_n;
  logic ingress_soft_reset_sync;
  logic ingress_reset_sync_n;
  logic datapath_reset_sync_n;
  logic chip_reset_n;
  logic ingress_reset_n;
  logic datapath_reset_n;

  reset_sync u_reset_core (
    .clock       (core_clk),
    .reset_n_in  (rst_n),
    .reset_n_out (chip_reset_sync_n)
  );

  reset_sync u_reset_datapath (
    .clock       (core_clk),
    .reset_n_in  (rst_n && !datapath_soft_reset && !datapath_hold),
    .reset_n_out (datapath_reset_sync_n)
  );

  reset_sync u_reset_ingress_chip (
    .clock       (ing_clk),
    .reset_n_in  (rst_n),
    .reset_n_out (ingress_chip_reset_n)
  );

  sync_2ff u_sync_ingress_soft_reset (
    .clock   (ing_clk),
    .reset_n (ingress_chip_reset_n),
    .d       (ingress_soft_reset),
    .q       (ingress_soft_reset_sync)
  );

  reset_sync u_reset_ingress (
    .clock       (ing_clk),
    .reset_n_in  (rst_n && !ingress_soft_reset_sync),
    .reset_n_out (ingress_reset_sync_n)
  );

  // Scan shift would clock the reset synchronisers and the soft reset
  // registers, so test_mode takes every reset straight from rst_n.
  assign chip_reset_n = test_mode ? rst_n : chip_reset_sync_n;
  assign datapath_reset_n = test_mode ? rst_n : datapath_reset_sync_n;
  assign ingress_reset_n = test_mode ? rst_n : ingress_reset_sync_n;

  // ingress
  logic [23:0]       capture_data;
  logic              capture_spe;
  logic              capture_j0j1;
  logic              parity_error_toggle;
  logic [23:0]       frame_data;
  logic [3:0]        frame_row;
  logic [9:0]        frame_word;
  logic              ingress_in_frame;
  logic              lof_toggle;
  logic [23:0][9:0]  slot_pointer;
  logic [23:0]       slot_increment;
  logic [23:0]       slot_decrement;
  logic [23:0]       slot_absent;
  logic [23:0]       slot_ais;
  logic [23:0]       slot_lop;
  logic [23:0]       slot_ci;
  logic [23:0]       increment_toggle;
  logic [23:0]       decrement_toggle;
  logic              writer_stop_request;
  logic [3:0]        dsk_write_enable;
  logic [3:0][9:0]   dsk_write_address;
  logic [3:0][31:0]  dsk_write_data;
  logic [3:0][31:0]  dsk_write_mask;
  logic [23:0][8:0]  write_pointer_gray;
  logic [23:0][8:0]  j1_address;
  logic [23:0]       j1_toggle;
  logic              writer_stopped;
  logic              ingress_active;

  ing_capture u_ing_capture (
    .ing_clk             (ing_clk),
    .ingress_reset_n     (ingress_reset_n),
    .ing_data_pad        (ing_data),
    .ing_spe_pad         (ing_spe),
    .ing_j0j1_pad        (ing_j0j1),
    .ing_par_pad         (ing_par),
    .capture_data        (capture_data),
    .capture_spe         (capture_spe),
    .capture_j0j1        (capture_j0j1),
    .parity_error_toggle (parity_error_toggle)
  );

  ing_frame u_ing_frame (
    .ing_clk          (ing_clk),
    .ingress_reset_n  (ingress_reset_n),
    .scan_enable      (scan_enable),
    .capture_data     (capture_data),
    .capture_spe      (capture_spe),
    .capture_j0j1     (capture_j0j1),
    .frame_data       (frame_data),
    .frame_row        (frame_row),
    .frame_word       (frame_word),
    .ingress_in_frame (ingress_in_frame),
    .lof_toggle       (lof_toggle)
  );

  ing_pointer u_ing_pointer (
    .ing_clk          (ing_clk),
    .ingress_reset_n  (ingress_reset_n),
    .scan_enable      (scan_enable),
    .frame_data       (frame_data),
    .frame_row        (frame_row),
    .frame_word       (frame_word),
    .ingress_in_frame (ingress_in_frame),
    .slot_pointer     (slot_pointer),
    .slot_increment   (slot_increment),
    .slot_decrement   (slot_decrement),
    .slot_absent      (slot_absent),
    .slot_ais         (slot_ais),
    .slot_lop         (slot_lop),
    .slot_ci          (slot_ci),
    .increment_toggle (increment_toggle),
    .decrement_toggle (decrement_toggle)
  );

  dsk_write u_dsk_write (
    .ing_clk             (ing_clk),
    .ingress_reset_n     (ingress_reset_n),
    .scan_enable         (scan_enable),
    .frame_data          (frame_data),
    .frame_row           (frame_row),
    .frame_word          (frame_word),
    .slot_pointer        (slot_pointer),
    .slot_increment      (slot_increment),
    .slot_decrement      (slot_decrement),
    .slot_absent         (slot_absent),
    .writer_stop_request (writer_stop_request),
    .dsk_write_enable    (dsk_write_enable),
    .dsk_write_address   (dsk_write_address),
    .dsk_write_data      (dsk_write_data),
    .dsk_write_mask      (dsk_write_mask),
    .write_pointer_gray  (write_pointer_gray),
    .j1_address          (j1_address),
    .j1_toggle           (j1_toggle),
    .writer_stopped      (writer_stopped),
    .ingress_active      (ingress_active)
  );

  // deskew store
  logic [3:0]        dsk_read_enable;
  logic [3:0][9:0]   dsk_read_address;
  logic [3:0][31:0]  dsk_read_data;
  logic              dsk_read_phase;
  logic              dsk_bist_enable;
  logic              dsk_bist_a_enable;
  logic              dsk_bist_a_write;
  logic [9:0]        dsk_bist_a_address;
  logic [31:0]       dsk_bist_a_data;
  logic [31:0]       dsk_bist_a_mask;
  logic              dsk_bist_b_enable;
  logic              dsk_bist_b_read;
  logic [9:0]        dsk_bist_b_address;

  dsk_store u_dsk_store (
    .ing_clk        (ing_clk),
    .core_clk       (core_clk),
    .write_enable   (dsk_write_enable),
    .write_address  (dsk_write_address),
    .write_data     (dsk_write_data),
    .write_mask     (dsk_write_mask),
    .read_enable    (dsk_read_enable),
    .read_address   (dsk_read_address),
    .read_data      (dsk_read_data),
    .read_phase     (dsk_read_phase),
    .bist_enable    (dsk_bist_enable),
    .bist_a_enable  (dsk_bist_a_enable),
    .bist_a_write   (dsk_bist_a_write),
    .bist_a_address (dsk_bist_a_address),
    .bist_a_data    (dsk_bist_a_data),
    .bist_a_mask    (dsk_bist_a_mask),
    .bist_b_enable  (dsk_bist_b_enable),
    .bist_b_read    (dsk_bist_b_read),
    .bist_b_address (dsk_bist_b_address)
  );

  // datapath
  logic [23:0]       slot_ais_sync;
  logic [23:0]       slot_lop_sync;
  logic [23:0]       slot_ci_sync;
  logic              ingress_in_frame_sync;
  logic              ingress_active_sync;
  logic [5:0]        map_address;
  logic [63:0]       map_write_data;
  logic              map_write;
  logic              map_read;
  logic              swap_request;
  logic [63:0]       map_read_data;
  logic              map_read_valid;
  logic              map_busy;
  logic              map_write_refused;
  logic              active_map;
  logic              swap_pending;
  logic              map_valid;
  logic [3:0]        reader_row;
  logic [9:0]        reader_word;
  logic              reader_phase;
  logic              reader_run;
  logic              frame_start;
  logic              swap_point;
  logic              decision_start;
  logic              round_prepare;
  logic              prepare_toh;
  logic              prepare_h3;
  logic              prepare_stuff;
  logic [2:0][4:0]   egress_source;
  logic [2:0]        egress_first;
  logic [2:0]        egress_enable;
  logic [23:0][4:0]  source_head;
  logic [23:0][2:0]  source_context;
  logic [23:0]       source_grouped;
  logic [23:0]       source_valid;
  logic              threshold_valid;
  logic [4:0]        threshold_path;
  logic [8:0]        threshold_low;
  logic [8:0]        threshold_high;
  logic [7:0]        context_in_use;
  logic              swap_taken;
  logic              swap_done;
  logic [23:0]       path_changed;
  logic              map_bist_enable;
  logic              map_bist_enable_access;
  logic              map_bist_write;
  logic [5:0]        map_bist_address;
  logic [63:0]       map_bist_data;
  logic [63:0]       map_bist_mask;
  logic [1:0][63:0]  map_bist_read_data;
  logic [23:0]       path_read;
  logic [4:0]        eval_path;
  logic              eval_active;
  logic              ingress_ready;
  logic [23:0]       j1_event;
  logic              visit_last;
  logic [4:0]        visit_slot;
  logic              visit_member;
  logic [4:0]        visit_head;
  logic [23:0]       visit_head_onehot;
  logic              visit_grouped;
  logic [2:0]        visit_context;
  logic              visit_absent;
  logic [8:0]        visit_fill;
  logic [8:0]        visit_age;
  logic              page_write;
  logic [2:0]        page_write_group;
  logic              page_write_half;
  logic [2:0][8:0]   page_write_data;
  logic [2:0][4:0]   page_read_source;
  logic              page_read_half;
  logic [2:0][8:0]   page_read_data;
  logic [2:0]        page_scan_group;
  logic [2:0]        page_scan_j1;
  logic [23:0]       path_running;
  logic [23:0]       justify_increment;
  logic [23:0]       justify_decrement;
  logic [23:0]       path_j1_mismatch;
  logic [23:0]       ndf_sent;
  logic [7:0]        group_skew_alarm;
  logic [7:0]        group_fill_alarm;
  logic [7:0]        group_j1_alarm;
  logic [7:0]        group_running;
  logic [23:0]       positive_justification;
  logic [23:0]       negative_justification;
  logic              egress_clock;
  logic              egress_valid;
  logic [23:0]       egress_data;
  logic              egress_spe;
  logic              egress_j0j1;
  logic [23:0]       egr_data_out;

  dsk_read u_dsk_read (
    .clock                 (core_clk),
    .reset_n               (datapath_reset_n),
    .scan_enable           (scan_enable),
    .write_pointer_gray    (write_pointer_gray),
    .j1_address            (j1_address),
    .j1_toggle             (j1_toggle),
    .slot_absent           (slot_absent),
    .slot_ais              (slot_ais),
    .slot_lop              (slot_lop),
    .slot_ci               (slot_ci),
    .ingress_in_frame      (ingress_in_frame),
    .ingress_active        (ingress_active),
    .slot_ais_sync         (slot_ais_sync),
    .slot_lop_sync         (slot_lop_sync),
    .slot_ci_sync          (slot_ci_sync),
    .ingress_in_frame_sync (ingress_in_frame_sync),
    .ingress_active_sync   (ingress_active_sync),
    .dsk_read_enable       (dsk_read_enable),
    .dsk_read_address      (dsk_read_address),
    .dsk_read_phase        (dsk_read_phase),
    .dsk_read_data         (dsk_read_data),
    .reader_word           (reader_word[3:0]),
    .reader_phase          (reader_phase),
    .reader_run            (reader_run),
    .source_head           (source_head),
    .source_context        (source_context),
    .source_grouped        (source_grouped),
    .source_valid          (source_valid),
    .path_read             (path_read),
    .eval_path             (eval_path),
    .eval_active           (eval_active),
    .ingress_ready         (ingress_ready),
    .j1_event              (j1_event),
    .visit_last            (visit_last),
    .visit_slot            (visit_slot),
    .visit_member          (visit_member),
    .visit_head            (visit_head),
    .visit_head_onehot     (visit_head_onehot),
    .visit_grouped         (visit_grouped),
    .visit_context         (visit_context),
    .visit_absent          (visit_absent),
    .visit_fill            (visit_fill),
    .visit_age             (visit_age),
    .page_write            (page_write),
    .page_write_group      (page_write_group),
    .page_write_half       (page_write_half),
    .page_write_data       (page_write_data)
  );

  grp_align #(
    .GROUP_CONTEXTS (GROUP_CONTEXTS)
  ) u_grp_align (
    .clock                  (core_clk),
    .reset_n                (datapath_reset_n),
    .scan_enable            (scan_enable),
    .ingress_ready          (ingress_ready),
    .j1_event               (j1_event),
    .visit_last             (visit_last),
    .visit_slot             (visit_slot),
    .visit_member           (visit_member),
    .visit_head             (visit_head),
    .visit_head_onehot      (visit_head_onehot),
    .visit_grouped          (visit_grouped),
    .visit_context          (visit_context),
    .visit_absent           (visit_absent),
    .visit_fill             (visit_fill),
    .visit_age              (visit_age),
    .source_head            (source_head),
    .source_context         (source_context),
    .source_grouped         (source_grouped),
    .source_valid           (source_valid),
    .context_in_use         (context_in_use),
    .map_valid              (map_valid),
    .threshold_valid        (threshold_valid),
    .threshold_path         (threshold_path),
    .threshold_low          (threshold_low),
    .threshold_high         (threshold_high),
    .swap_taken             (swap_taken),
    .swap_done              (swap_done),
    .path_changed           (path_changed),
    .frame_start            (frame_start),
    .decision_start         (decision_start),
    .round_prepare          (round_prepare),
    .prepare_toh            (prepare_toh),
    .prepare_h3             (prepare_h3),
    .prepare_stuff          (prepare_stuff),
    .path_j1_mismatch       (path_j1_mismatch),
    .ndf_sent               (ndf_sent),
    .path_read              (path_read),
    .path_running           (path_running),
    .justify_increment      (justify_increment),
    .justify_decrement      (justify_decrement),
    .eval_path              (eval_path),
    .eval_active            (eval_active),
    .positive_justification (positive_justification),
    .negative_justification (negative_justification),
    .group_skew_alarm       (group_skew_alarm),
    .group_fill_alarm       (group_fill_alarm),
    .group_j1_alarm         (group_j1_alarm),
    .group_running          (group_running)
  );

  slot_map u_slot_map (
    .clock              (core_clk),
    .chip_reset_n       (chip_reset_n),
    .reset_n            (datapath_reset_n),
    .scan_enable        (scan_enable),
    .map_address        (map_address),
    .map_write_data     (map_write_data),
    .map_write          (map_write),
    .map_read           (map_read),
    .swap_request       (swap_request),
    .map_read_data      (map_read_data),
    .map_read_valid     (map_read_valid),
    .map_busy           (map_busy),
    .map_write_refused  (map_write_refused),
    .active_map         (active_map),
    .swap_pending       (swap_pending),
    .map_valid          (map_valid),
    .reader_group       (reader_word[2:0]),
    .reader_phase       (reader_phase),
    .reader_run         (reader_run),
    .swap_point         (swap_point),
    .egress_source      (egress_source),
    .egress_first       (egress_first),
    .egress_enable      (egress_enable),
    .source_head        (source_head),
    .source_context     (source_context),
    .source_grouped     (source_grouped),
    .source_valid       (source_valid),
    .threshold_valid    (threshold_valid),
    .threshold_path     (threshold_path),
    .threshold_low      (threshold_low),
    .threshold_high     (threshold_high),
    .context_in_use     (context_in_use),
    .swap_taken         (swap_taken),
    .swap_done          (swap_done),
    .path_changed       (path_changed),
    .bist_enable        (map_bist_enable),
    .bist_clock         (core_clk),
    .bist_enable_access (map_bist_enable_access),
    .bist_write         (map_bist_write),
    .bist_address       (map_bist_address),
    .bist_data          (map_bist_data),
    .bist_mask          (map_bist_mask),
    .bist_read_data     (map_bist_read_data)
  );

  reorder u_reorder (
    .clock            (core_clk),
    .reset_n          (datapath_reset_n),
    .scan_enable      (scan_enable),
    .page_write       (page_write),
    .page_write_group (page_write_group),
    .page_write_half  (page_write_half),
    .page_write_data  (page_write_data),
    .page_read_source (page_read_source),
    .page_read_half   (page_read_half),
    .page_read_data   (page_read_data),
    .page_scan_group  (page_scan_group),
    .page_scan_j1     (page_scan_j1)
  );

  ptr_gen u_ptr_gen (
    .clock             (core_clk),
    .reset_n           (datapath_reset_n),
    .scan_enable       (scan_enable),
    .egress_clock      (egress_clock),
    .reader_row        (reader_row),
    .reader_word       (reader_word),
    .reader_phase      (reader_phase),
    .reader_run        (reader_run),
    .frame_start       (frame_start),
    .swap_point        (swap_point),
    .decision_start    (decision_start),
    .round_prepare     (round_prepare),
    .prepare_toh       (prepare_toh),
    .prepare_h3        (prepare_h3),
    .prepare_stuff     (prepare_stuff),
    .map_valid         (map_valid),
    .egress_source     (egress_source),
    .egress_first      (egress_first),
    .egress_enable     (egress_enable),
    .source_head       (source_head),
    .source_valid      (source_valid),
    .path_running      (path_running),
    .justify_increment (justify_increment),
    .justify_decrement (justify_decrement),
    .page_read_source  (page_read_source),
    .page_read_half    (page_read_half),
    .page_read_data    (page_read_data),
    .page_scan_group   (page_scan_group),
    .page_scan_j1      (page_scan_j1),
    .path_j1_mismatch  (path_j1_mismatch),
    .ndf_sent          (ndf_sent),
    .egress_valid      (egress_valid),
    .egress_data       (egress_data),
    .egress_spe        (egress_spe),
    .egress_j0j1       (egress_j0j1)
  );

  egr_out u_egr_out (
    .clock        (core_clk),
    .chip_reset_n (chip_reset_n),
    .reset_n      (datapath_reset_n),
    .scan_enable  (scan_enable),
    .egress_valid (egress_valid),
    .egress_data  (egress_data),
    .egress_spe   (egress_spe),
    .egress_j0j1  (egress_j0j1),
    .egress_clock (egress_clock),
    .egr_clk_out  (egr_clk),
    .egr_data_out (egr_data_out),
    .egr_spe_out  (egr_spe),
    .egr_j0j1_out (egr_j0j1),
    .egr_par_out  (egr_par)
  );

  // The flow rewires each scan input to the last flop of its chain.
  for (genvar k = 0; k < 24; k++) begin : g_scan_out
    scan_out_mux u_scan_out_mux (
      .functional (egr_data_out[k]),
      .scan       (1'b0),
      .select     (test_mode),
      .out        (egr_data[k])
    );
  end

  // control
  spi_regs u_spi_regs (
    .core_clk               (core_clk),
    .reset_n                (chip_reset_n),
    .scan_enable            (scan_enable),
    .spi_sck                (spi_sck),
    .spi_cs_n               (spi_cs_n),
    .spi_mosi               (spi_mosi),
    .spi_miso               (spi_miso),
    .ingress_soft_reset     (ingress_soft_reset),
    .datapath_soft_reset    (datapath_soft_reset),
    .datapath_reset_n       (datapath_reset_n),
    .map_address            (map_address),
    .map_write_data         (map_write_data),
    .map_write              (map_write),
    .map_read               (map_read),
    .swap_request           (swap_request),
    .map_read_data          (map_read_data),
    .map_read_valid         (map_read_valid),
    .map_busy               (map_busy),
    .map_write_refused      (map_write_refused),
    .active_map             (active_map),
    .swap_pending           (swap_pending),
    .map_valid              (map_valid),
    .slot_ais_sync          (slot_ais_sync),
    .slot_lop_sync          (slot_lop_sync),
    .slot_ci_sync           (slot_ci_sync),
    .ingress_in_frame_sync  (ingress_in_frame_sync),
    .group_skew_alarm       (group_skew_alarm),
    .group_fill_alarm       (group_fill_alarm),
    .group_j1_alarm         (group_j1_alarm),
    .group_running          (group_running),
    .positive_justification (positive_justification),
    .negative_justification (negative_justification),
    .ingress_active         (ingress_active),
    .increment_toggle       (increment_toggle),
    .decrement_toggle       (decrement_toggle),
    .parity_error_toggle    (parity_error_toggle),
    .lof_toggle             (lof_toggle)
  );

  logic       mbist_request;
  logic [2:0] mbist_algorithm;
  logic       mbist_acknowledge;
  logic       mbist_done;
  logic       mbist_pass;
  logic [5:0] mbist_fail;

  tap u_tap (
    .tck               (tck),
    .trst_n            (trst_n),
    .rst_n             (rst_n),
    .tms               (tms),
    .tdi               (tdi),
    .tdo               (tdo),
    .test_mode         (test_mode),
    .mbist_request     (mbist_request),
    .mbist_algorithm   (mbist_algorithm),
    .mbist_acknowledge (mbist_acknowledge),
    .mbist_done        (mbist_done),
    .mbist_pass        (mbist_pass),
    .mbist_fail        (mbist_fail)
  );

  mbist u_mbist (
    .core_clk               (core_clk),
    .reset_n                (chip_reset_n),
    .scan_enable            (scan_enable),
    .mbist_request          (mbist_request),
    .mbist_algorithm        (mbist_algorithm),
    .mbist_acknowledge      (mbist_acknowledge),
    .mbist_done             (mbist_done),
    .mbist_pass             (mbist_pass),
    .mbist_fail             (mbist_fail),
    .writer_stop_request    (writer_stop_request),
    .writer_stopped         (writer_stopped),
    .datapath_hold          (datapath_hold),
    .dsk_bist_enable        (dsk_bist_enable),
    .dsk_bist_a_enable      (dsk_bist_a_enable),
    .dsk_bist_a_write       (dsk_bist_a_write),
    .dsk_bist_a_address     (dsk_bist_a_address),
    .dsk_bist_a_data        (dsk_bist_a_data),
    .dsk_bist_a_mask        (dsk_bist_a_mask),
    .dsk_bist_b_enable      (dsk_bist_b_enable),
    .dsk_bist_b_read        (dsk_bist_b_read),
    .dsk_bist_b_address     (dsk_bist_b_address),
    .dsk_read_data          (dsk_read_data),
    .map_bist_enable        (map_bist_enable),
    .map_bist_enable_access (map_bist_enable_access),
    .map_bist_write         (map_bist_write),
    .map_bist_address       (map_bist_address),
    .map_bist_data          (map_bist_data),
    .map_bist_mask          (map_bist_mask),
    .map_read_data          (map_bist_read_data)
  );

endmodule
