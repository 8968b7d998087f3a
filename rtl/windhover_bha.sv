// Windhover-BHA top level

module windhover_bha (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        s_axis_tvalid,
  input  logic [15:0] s_axis_tdata,
  output logic        evt_valid,
  output logic [63:0] evt_data,
  input  logic        pclk,
  input  logic        presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [15:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        irq,
  input  logic        test_mode,
  input  logic        test_scan_en,
  input  logic [7:0]  test_scan_in,
  output logic [7:0]  test_scan_out,
  input  logic        test_bist_start,
  output logic        test_bist_done,
  output logic        test_bist_fail
);

  // Resets
  logic apb_rst_n;
  logic early_rst_n;
  logic core_rst_n;

  whb_reset_sync u_apb_reset (
    .clk       (pclk),
    .rst_n     (presetn),
    .test_mode (test_mode),
    .rst_n_out (apb_rst_n)
  );

  whb_core_reset u_core_reset (
    .clk         (clk_core),
    .rst_n       (rst_core_n),
    .test_mode   (test_mode),
    .early_rst_n (early_rst_n),
    .core_rst_n  (core_rst_n)
  );

  // Scan chains are stitched in layout, so the inputs stay open here and the
  // outputs are tied low until then.
  assign test_scan_out = '0;

  // Samples
  logic        smp_valid;
  logic [7:0]  smp_i;
  logic [7:0]  smp_q;
  logic [39:0] smp_time;

  // Configuration and commands
  logic        cfg_enable;
  logic        cfg_corr_enable;
  logic [19:0] cfg_threshold;
  logic [2:0]  cfg_shift;
  logic [15:0] cfg_tolerance;
  logic [15:0] cfg_min_pairs;
  logic [15:0] cfg_pause;
  logic        cmd_search_start;
  logic        cmd_flush;
  logic        cmd_release;
  logic        cmd_bist_start;
  logic        drops_clear;

  // Reference port
  logic        ref_we;
  logic [4:0]  ref_addr;
  logic [31:0] ref_wdata;
  logic [31:0] ref_rdata;

  // Register access
  logic        reg_req;
  logic        reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_error;
  logic        irq_core;

  // Windows
  logic        rec_req;
  logic [10:0] rec_addr;
  logic        rec_ack;
  logic [31:0] rec_rdata;
  logic        win_req;
  logic        win_sel;
  logic [8:0]  win_addr;
  logic        win_ack;
  logic [15:0] win_rdata;

  // Detector outputs
  logic        bnd_valid;
  logic        bnd_close;
  logic [39:0] bnd_time;
  logic [39:0] dwell_start;
  logic [23:0] dwell_length;
  logic [11:0] dwell_power;
  logic        evt_dwell_valid;
  logic [63:0] evt_dwell_data;

  // Correlator outputs
  logic        det_valid;
  logic [63:0] det_data;
  logic        peak_valid;
  logic [19:0] peak_metric;
  logic [39:0] peak_time;
  logic [15:0] peak_freq;
  logic        peak_seen;

  // Logger outputs
  logic        sig_valid;
  logic [15:0] sig_data;
  logic        evt_drop_valid;
  logic [63:0] evt_drop_data;
  logic        read_held;
  logic        read_bank;
  logic [9:0]  read_count;
  logic [9:0]  write_count;
  logic        flush_pending;
  logic [23:0] drops;
  logic        bank_ready_pulse;
  logic        drop_pulse;

  // Search outputs
  logic        search_busy;
  logic        schedule_valid;
  logic [9:0]  result_period;
  logic        result_found;
  logic        result_done;
  logic        search_done_pulse;
  logic        evt_period_valid;
  logic [63:0] evt_period_data;

  // Events outputs
  logic [15:0] lost_count;
  logic        overflow_pulse;

  // BIST
  logic        bist_stop;
  logic        bist_clear;
  logic        bist_en;
  logic        bist_men;
  logic        bist_wen;
  logic        bist_ren;
  logic [8:0]  bist_addr;
  logic [31:0] bist_wdata;
  logic [31:0] bist_expect;
  logic        bist_compare;
  logic [9:0]  mem_busy;
  logic [9:0]  mem_error;
  logic        bist_busy;
  logic        bist_done;
  logic        bist_fail;
  logic [9:0]  bist_fail_map;
  logic [8:0]  bist_first_addr;
  logic [3:0]  bist_first_macro;
  logic        bist_done_pulse;

  whb_ctrl u_ctrl (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .test_scan_en      (test_scan_en),
    .s_axis_tvalid     (s_axis_tvalid),
    .s_axis_tdata      (s_axis_tdata),
    .smp_valid         (smp_valid),
    .smp_i             (smp_i),
    .smp_q             (smp_q),
    .smp_time          (smp_time),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .reg_error         (reg_error),
    .enable            (cfg_enable),
    .corr_enable       (cfg_corr_enable),
    .threshold         (cfg_threshold),
    .shift             (cfg_shift),
    .tolerance         (cfg_tolerance),
    .min_pairs         (cfg_min_pairs),
    .pause             (cfg_pause),
    .cmd_search_start  (cmd_search_start),
    .cmd_flush         (cmd_flush),
    .cmd_release       (cmd_release),
    .cmd_bist_start    (cmd_bist_start),
    .drops_clear       (drops_clear),
    .ref_we            (ref_we),
    .ref_addr          (ref_addr),
    .ref_wdata         (ref_wdata),
    .ref_rdata         (ref_rdata),
    .rec_req           (rec_req),
    .rec_addr          (rec_addr),
    .rec_ack           (rec_ack),
    .rec_rdata         (rec_rdata),
    .win_req           (win_req),
    .win_sel           (win_sel),
    .win_addr          (win_addr),
    .win_ack           (win_ack),
    .win_rdata         (win_rdata),
    .search_busy       (search_busy),
    .schedule_valid    (schedule_valid),
    .result_period     (result_period),
    .result_found      (result_found),
    .result_done       (result_done),
    .read_held         (read_held),
    .read_bank         (read_bank),
    .read_count        (read_count),
    .write_count       (write_count),
    .flush_pending     (flush_pending),
    .drops             (drops),
    .lost_count        (lost_count),
    .bist_busy         (bist_busy),
    .bist_done         (bist_done),
    .bist_fail         (bist_fail),
    .bist_fail_map     (bist_fail_map),
    .bist_first_addr   (bist_first_addr),
    .bist_first_macro  (bist_first_macro),
    .bank_ready_pulse  (bank_ready_pulse),
    .drop_pulse        (drop_pulse),
    .search_done_pulse (search_done_pulse),
    .bist_done_pulse   (bist_done_pulse),
    .overflow_pulse    (overflow_pulse),
    .irq_core          (irq_core)
  );

  whb_apb u_apb (
    .pclk         (pclk),
    .presetn      (apb_rst_n),
    .test_scan_en (test_scan_en),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .irq          (irq),
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .reg_error    (reg_error),
    .irq_core     (irq_core)
  );

  whb_detector u_detector (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .test_scan_en    (test_scan_en),
    .smp_valid       (smp_valid),
    .smp_i           (smp_i),
    .smp_q           (smp_q),
    .smp_time        (smp_time),
    .enable          (cfg_enable),
    .shift           (cfg_shift),
    .bnd_valid       (bnd_valid),
    .bnd_close       (bnd_close),
    .bnd_time        (bnd_time),
    .dwell_start     (dwell_start),
    .dwell_length    (dwell_length),
    .dwell_power     (dwell_power),
    .evt_dwell_valid (evt_dwell_valid),
    .evt_dwell_data  (evt_dwell_data)
  );

  whb_correlator u_correlator (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .test_scan_en (test_scan_en),
    .smp_valid    (smp_valid),
    .smp_i        (smp_i),
    .smp_q        (smp_q),
    .enable       (cfg_corr_enable),
    .threshold    (cfg_threshold),
    .ref_we       (ref_we),
    .ref_addr     (ref_addr),
    .ref_wdata    (ref_wdata),
    .ref_rdata    (ref_rdata),
    .bnd_valid    (bnd_valid),
    .bnd_close    (bnd_close),
    .bnd_time     (bnd_time),
    .det_valid    (det_valid),
    .det_data     (det_data),
    .peak_valid   (peak_valid),
    .peak_metric  (peak_metric),
    .peak_time    (peak_time),
    .peak_freq    (peak_freq),
    .peak_seen    (peak_seen)
  );

  whb_logger u_logger (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .test_scan_en     (test_scan_en),
    .bnd_valid        (bnd_valid),
    .bnd_close        (bnd_close),
    .dwell_start      (dwell_start),
    .dwell_length     (dwell_length),
    .dwell_power      (dwell_power),
    .peak_valid       (peak_valid),
    .peak_metric      (peak_metric),
    .peak_time        (peak_time),
    .peak_freq        (peak_freq),
    .peak_seen        (peak_seen),
    .cmd_release      (cmd_release),
    .cmd_flush        (cmd_flush),
    .drops_clear      (drops_clear),
    .rec_req          (rec_req),
    .rec_addr         (rec_addr),
    .rec_ack          (rec_ack),
    .rec_rdata        (rec_rdata),
    .bist_stop        (bist_stop),
    .bist_clear       (bist_clear),
    .bist_en          (bist_en),
    .bist_men         (bist_men),
    .bist_wen         (bist_wen),
    .bist_ren         (bist_ren),
    .bist_addr        (bist_addr),
    .bist_wdata       (bist_wdata),
    .bist_expect      (bist_expect),
    .bist_compare     (bist_compare),
    .sram_busy        (mem_busy[7:0]),
    .sram_bist_error  (mem_error[7:0]),
    .sig_valid        (sig_valid),
    .sig_data         (sig_data),
    .evt_drop_valid   (evt_drop_valid),
    .evt_drop_data    (evt_drop_data),
    .read_held        (read_held),
    .read_bank        (read_bank),
    .read_count       (read_count),
    .write_count      (write_count),
    .flush_pending    (flush_pending),
    .drops            (drops),
    .bank_ready_pulse (bank_ready_pulse),
    .drop_pulse       (drop_pulse)
  );

  whb_search #(
    .LANES (16)
  ) u_search (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .test_scan_en     (test_scan_en),
    .sig_valid        (sig_valid),
    .sig_data         (sig_data),
    .cmd_start        (cmd_search_start),
    .tolerance        (cfg_tolerance),
    .min_pairs        (cfg_min_pairs),
    .win_req          (win_req),
    .win_sel          (win_sel),
    .win_addr         (win_addr),
    .win_ack          (win_ack),
    .win_rdata        (win_rdata),
    .bist_stop        (bist_stop),
    .bist_clear       (bist_clear),
    .bist_en          (bist_en),
    .bist_men         (bist_men),
    .bist_wen         (bist_wen),
    .bist_ren         (bist_ren),
    .bist_addr        (bist_addr),
    .bist_wdata       (bist_wdata[15:0]),
    .bist_expect      (bist_expect[15:0]),
    .bist_compare     (bist_compare),
    .sram_busy        (mem_busy[9:8]),
    .sram_bist_error  (mem_error[9:8]),
    .busy             (search_busy),
    .schedule_valid   (schedule_valid),
    .result_period    (result_period),
    .result_found     (result_found),
    .result_done      (result_done),
    .done_pulse       (search_done_pulse),
    .evt_period_valid (evt_period_valid),
    .evt_period_data  (evt_period_data)
  );

  whb_events u_events (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .early_rst_n      (early_rst_n),
    .test_scan_en     (test_scan_en),
    .det_valid        (det_valid),
    .det_data         (det_data),
    .evt_dwell_valid  (evt_dwell_valid),
    .evt_dwell_data   (evt_dwell_data),
    .evt_drop_valid   (evt_drop_valid),
    .evt_drop_data    (evt_drop_data),
    .evt_period_valid (evt_period_valid),
    .evt_period_data  (evt_period_data),
    .evt_valid        (evt_valid),
    .evt_data         (evt_data),
    .lost_count       (lost_count),
    .overflow_pulse   (overflow_pulse)
  );

  whb_bist u_bist (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .test_scan_en    (test_scan_en),
    .start_cmd       (cmd_bist_start),
    .test_bist_start (test_bist_start),
    .pause           (cfg_pause),
    .mem_busy        (mem_busy),
    .mem_error       (mem_error),
    .bist_stop       (bist_stop),
    .bist_clear      (bist_clear),
    .bist_en         (bist_en),
    .bist_men        (bist_men),
    .bist_wen        (bist_wen),
    .bist_ren        (bist_ren),
    .bist_addr       (bist_addr),
    .bist_wdata      (bist_wdata),
    .bist_expect     (bist_expect),
    .bist_compare    (bist_compare),
    .busy            (bist_busy),
    .done            (bist_done),
    .fail            (bist_fail),
    .fail_map        (bist_fail_map),
    .first_addr      (bist_first_addr),
    .first_macro     (bist_first_macro),
    .done_pulse      (bist_done_pulse)
  );

  assign test_bist_done = bist_done;
  assign test_bist_fail = bist_fail;

endmodule
