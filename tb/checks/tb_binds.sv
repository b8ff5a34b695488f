// ==========================================================================
// tb_binds.sv : checkers bound into the design's units
// ==========================================================================

bind eq_clock_gate tb_gate_check u_gate_check (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gclk        (gclk)
);

bind eq_whiten tb_whiten_check u_whiten_check (
    .clk              (clk),
    .rst_n            (rst_n),
    .burst_start      (burst_start),
    .burst_buffer     (burst_buffer),
    .burst_present    (burst_present),
    .burst_modulation (burst_modulation),
    .burst_done       (burst_done),
    .fr_en            (fr_en),
    .fr_write         (fr_write),
    .fr_addr          (fr_addr),
    .fr_wdata         (fr_wdata),
    .param_req        (param_req),
    .param_addr       (param_addr),
    .param_wdata      (param_wdata),
    .param_grant      (param_grant)
);

// Sample bank read latency of the trellis port, in cycles after tr_en
bind eq_trellis tb_trellis_check #(.READ_LATENCY(3)) u_sample_check (
    .clk         (clk),
    .rst_n       (rst_n),
    .tr_en       (tr_en),
    .request_rec (sample_request_rec),
    .tr_rdata    (tr_rdata),
    .issuing     (issuing),
    .current     (current),
    .sample      (sample)
);

// Return words against the deadline that DEC_TIMEOUT sets
bind bhaktapur_eq tb_apriori_check u_apriori_check (
    .clk            (clk_core),
    .rst_n          (rst_core_sync_n),
    .apr_valid      (dec_apr_valid),
    .apr_ready      (dec_apr_ready),
    .apr_last       (dec_apr_last),
    .return_started (return_started),
    .dec_timeout    (u_control.dec_timeout),
    .apriori_write  (u_extrinsic.apriori_return)
);
