module kochab_eqa
  import eqa_pkg::*;
(
  input  logic        clk,
  input  logic        axi_clk,
  input  logic        rst_n,
  input  logic        axi_rst_n,

  input  logic        dsp_obs_valid,
  input  logic        dsp_obs_last,
  input  logic [2:0]  dsp_obs_lane,
  input  logic [55:0] dsp_obs_adc,
  input  logic [63:0] dsp_obs_eq,
  input  logic [15:0] dsp_obs_dec,
  output logic [2:0]  dsp_lane_sel,
  output logic        dsp_coef_valid,
  output logic [2:0]  dsp_coef_lane,
  output logic [4:0]  dsp_coef_tap,
  output logic [9:0]  dsp_coef_value,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [15:0] s_axi_awaddr,
  input  logic [2:0]  s_axi_awprot,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [15:0] s_axi_araddr,
  input  logic [2:0]  s_axi_arprot,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        irq,

  input  logic        scan_en,
  input  logic [16:0] scan_in,
  output logic [16:0] scan_out,

  input  logic [63:0] chain_in_data,
  input  logic        chain_in_valid,
  input  logic [8:0]  chain_in_slot,
  input  logic        chain_in_freeze,
  input  logic        chain_in_start,
  output logic [63:0] chain_out_data,
  output logic        chain_out_valid,
  output logic [8:0]  chain_out_slot,
  output logic        chain_out_freeze,
  output logic        chain_out_start
);

  // chains are stitched by the flow
  assign scan_out = '0;

  // resets
  logic core_released;
  logic axi_released;
  logic rst;
  logic axi_rst;

  eqa_sync u_sync_core (
    .clk      (clk),
    .async_in (rst_n),
    .sync_out (core_released)
  );

  eqa_sync u_sync_axi (
    .clk      (axi_clk),
    .async_in (axi_rst_n),
    .sync_out (axi_released)
  );

  assign rst = !core_released;
  assign axi_rst = !axi_released;

  // settings and register bus
  settings_t settings;
  settings_t settings_axi;
  logic      apply_pending;
  logic      applied;
  logic      phase;
  logic [4:0] command;
  logic [5:0] event_clear;
  logic [5:0] event_flags;
  logic      init_lanes;
  logic      start_window;
  logic      start_sweep;

  logic        register_write;
  logic [15:0] write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        write_mapped;
  logic [15:0] read_address;
  logic [31:0] read_data;
  logic        read_mapped;

  logic        bank_request;
  logic [1:0]  bank_tag;
  logic [2:0]  bank_select;
  logic [7:0]  bank_address;
  logic        bank_write;
  logic [63:0] bank_write_data;
  logic        bank_idle;
  logic        bank_acknowledge;
  logic [1:0]  bank_acknowledge_tag;
  logic        bank_error;
  logic [63:0] bank_read_data;

  bank_request_t [6:0]  requests;
  bank_response_t [6:0] responses;

  logic [31:0] accepted_count;
  logic [15:0] wrong_lane_count;
  logic [15:0] ignored_count;
  logic [15:0] pass_drop_count;
  logic [31:0] visit_count;

  // intake
  word_t  word;
  logic   take;
  flags_t flags;
  logic   wrong_lane;
  logic   taken;
  logic   ignored;
  logic   burst_end;
  logic   burst_open;

  eqa_intake u_intake (
    .clk           (clk),
    .rst           (rst),
    .dsp_obs_valid (dsp_obs_valid),
    .dsp_obs_last  (dsp_obs_last),
    .dsp_obs_lane  (dsp_obs_lane),
    .dsp_obs_adc   (dsp_obs_adc),
    .dsp_obs_eq    (dsp_obs_eq),
    .dsp_obs_dec   (dsp_obs_dec),
    .lane_select   (dsp_lane_sel),
    .take          (take),
    .flags         (flags),
    .word          (word),
    .first_seen    (),
    .wrong_lane    (wrong_lane),
    .taken         (taken),
    .ignored       (ignored),
    .burst_end     (burst_end),
    .burst_open    (burst_open)
  );

  // error
  word_t                  word_e;
  products_t [COPIES-1:0] mult_e;
  logic [7:0][1:0]        sign_e;
  logic                   hist_e;
  logic [3:0][7:0]        bin_e;

  eqa_error u_error (
    .clk         (clk),
    .rst         (rst),
    .word        (word),
    .levels      (settings.level),
    .hist_source (settings.hist_source),
    .word_e      (word_e),
    .mult_e      (mult_e),
    .sign_e      (sign_e),
    .hist_e      (hist_e),
    .bin_e       (bin_e)
  );

  // history
  logic [3:0][7:0]                positions;
  select_t [WINDOW:1]             corr_window;
  decision_t [4:0][7:0]           dfe_window;
  logic [FFE_SAMPLES-1:0][6:0]    ffe_window;

  eqa_history u_history (
    .clk         (clk),
    .word        (word),
    .positions   (positions),
    .corr_warmup (settings.corr_warmup),
    .corr_window (corr_window),
    .dfe_window  (dfe_window),
    .ffe_window  (ffe_window)
  );

  // correlator and its store
  logic [LAGS-1:0][23:0] acc;
  logic                  pass_done;
  logic [6:0]            pass_offset;
  logic                  scan_read;
  logic [2:0]            scan_lane;
  logic [5:0]            scan_word;
  logic [63:0]           scan_data;
  logic                  pass_dropped;

  eqa_corr_array u_corr (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .word_e      (word_e),
    .mult_e      (mult_e),
    .corr_window (corr_window),
    .acc         (acc),
    .pass_done   (pass_done),
    .pass_offset (pass_offset)
  );

  eqa_corr_store u_store (
    .clk          (clk),
    .rst          (rst),
    .acc          (acc),
    .pass_done    (pass_done),
    .offset       (pass_offset),
    .lane         (dsp_lane_sel),
    .scan_read    (scan_read),
    .scan_lane    (scan_lane),
    .scan_word    (scan_word),
    .scan_data    (scan_data),
    .request      (requests[1:0]),
    .response     (responses[1:0]),
    .pass_dropped (pass_dropped)
  );

  // histograms and eye
  logic             hist_clk;
  logic [3:0]       hist_busy;
  logic             hist_clear;
  logic             hist_wake;
  logic             hist_counting;
  logic             eye_start;
  logic             eye_read;
  logic [6:0]       eye_word;
  logic [3:0][63:0] eye_data;
  logic [8:0]       eye_height;
  logic [8:0]       eye_spread;

  eqa_clock_gate u_gate_hist (
    .clk         (clk),
    .enable      (|hist_busy || hist_wake || rst),
    .test_enable (scan_en),
    .gated_clk   (hist_clk)
  );

  eqa_hist_bank #(.INDEX(0)) u_hist0 (
    .clk      (hist_clk),
    .rst      (rst),
    .count_e  (hist_e),
    .bin_e    (bin_e),
    .clear    (hist_clear),
    .counting (hist_counting),
    .eye_read (eye_read),
    .eye_word (eye_word),
    .eye_data (eye_data[0]),
    .request  (requests[2]),
    .response (responses[2]),
    .busy     (hist_busy[0])
  );

  eqa_hist_bank #(.INDEX(1)) u_hist1 (
    .clk      (hist_clk),
    .rst      (rst),
    .count_e  (hist_e),
    .bin_e    (bin_e),
    .clear    (hist_clear),
    .counting (hist_counting),
    .eye_read (eye_read),
    .eye_word (eye_word),
    .eye_data (eye_data[1]),
    .request  (requests[3]),
    .response (responses[3]),
    .busy     (hist_busy[1])
  );

  eqa_hist_bank #(.INDEX(2)) u_hist2 (
    .clk      (hist_clk),
    .rst      (rst),
    .count_e  (hist_e),
    .bin_e    (bin_e),
    .clear    (hist_clear),
    .counting (hist_counting),
    .eye_read (eye_read),
    .eye_word (eye_word),
    .eye_data (eye_data[2]),
    .request  (requests[4]),
    .response (responses[4]),
    .busy     (hist_busy[2])
  );

  eqa_hist_bank #(.INDEX(3)) u_hist3 (
    .clk      (hist_clk),
    .rst      (rst),
    .count_e  (hist_e),
    .bin_e    (bin_e),
    .clear    (hist_clear),
    .counting (hist_counting),
    .eye_read (eye_read),
    .eye_word (eye_word),
    .eye_data (eye_data[3]),
    .request  (requests[5]),
    .response (responses[5]),
    .busy     (hist_busy[3])
  );

  eqa_eye u_eye (
    .clk           (clk),
    .rst           (rst),
    .start         (eye_start),
    .hist_source   (settings.hist_source),
    .eye_threshold (settings.eye_threshold),
    .eye_read      (eye_read),
    .eye_word      (eye_word),
    .eye_data      (eye_data),
    .done          (),
    .height        (eye_height),
    .spread        (eye_spread)
  );

  // lms gradients
  logic               lms_clk;
  logic               ffe_busy;
  logic               dfe_busy;
  logic [15:0][19:0]  ffe_gradient;
  logic [4:0][23:0]   dfe_gradient;
  logic               grad_valid;

  eqa_clock_gate u_gate_lms (
    .clk         (clk),
    .enable      (ffe_busy || dfe_busy || rst),
    .test_enable (scan_en),
    .gated_clk   (lms_clk)
  );

  eqa_lms_ffe u_ffe (
    .clk        (clk),
    .rst        (rst),
    .gated_clk  (lms_clk),
    .word_e     (word_e),
    .sign_e     (sign_e),
    .ffe_window (ffe_window),
    .gradient   (ffe_gradient),
    .grad_valid (grad_valid),
    .busy       (ffe_busy)
  );

  eqa_lms_dfe u_dfe (
    .clk        (clk),
    .rst        (rst),
    .gated_clk  (lms_clk),
    .word_e     (word_e),
    .products   (mult_e[COPIES-1]),
    .dfe_window (dfe_window),
    .gradient   (dfe_gradient),
    .grad_valid (),
    .busy       (dfe_busy)
  );

  // coefficient registers
  logic              seq_bank_write;
  logic              seq_bank_read;
  logic              seq_bank_init;
  logic [2:0]        seq_bank_lane;
  logic [2:0]        seq_bank_word;
  logic              place_start;
  logic              place_decide;
  logic [1:0]        place_tap;
  logic [3:0]        place_count;
  logic              place_move;
  logic [7:0]        place_lag;
  logic              ctle_set;
  logic [4:0]        ctle_code;
  logic              visit_end;
  logic [15:0][9:0]  ffe;
  logic [7:0]        dfe_fixed;
  logic [3:0][7:0]   dfe_float;
  logic [3:0][3:0]   hysteresis;
  logic [4:0]        ctle;
  logic [9:0]        visits;
  logic              mark_update;
  logic              mark_float;
  logic [3:0]        mark_restore;
  logic [3:0]        mark_position;
  logic              mark_ctle;
  logic              pending_any;

  eqa_lms_update u_update (
    .clk             (clk),
    .rst             (rst),
    .settings        (settings),
    .grad_valid      (grad_valid),
    .ffe_gradient    (ffe_gradient),
    .dfe_gradient    (dfe_gradient),
    .bank_write      (seq_bank_write),
    .bank_read       (seq_bank_read),
    .bank_init       (seq_bank_init),
    .bank_lane       (seq_bank_lane),
    .bank_word       (seq_bank_word),
    .place_start     (place_start),
    .place_decide    (place_decide),
    .place_tap       (place_tap),
    .place_count     (place_count),
    .place_move      (place_move),
    .place_lag       (place_lag),
    .ctle_set        (ctle_set),
    .ctle_code       (ctle_code),
    .visit_end       (visit_end),
    .access_request  (requests[6]),
    .access_response (responses[6]),
    .ffe             (ffe),
    .dfe_fixed       (dfe_fixed),
    .dfe_float       (dfe_float),
    .positions       (positions),
    .hysteresis      (hysteresis),
    .ctle            (ctle),
    .visits          (visits),
    .mark_update     (mark_update),
    .mark_float      (mark_float),
    .mark_restore    (mark_restore),
    .mark_position   (mark_position)
  );

  // sequencer
  logic        summary_write;
  logic        summary_keep_eye;
  logic [2:0]  summary_lane;
  logic [63:0] summary_data;
  logic        visit_done;
  logic        eye_done;
  logic        sweep_done;
  logic        init_done;
  logic        busy;
  logic [3:0]  step;
  logic        init_busy;
  logic [8:0]  eye_result_height;
  logic [8:0]  eye_result_spread;

  eqa_sequencer u_seq (
    .clk               (clk),
    .rst               (rst),
    .settings          (settings),
    .apply_done        (applied),
    .command_init      (init_lanes),
    .command_window    (start_window),
    .command_sweep     (start_sweep),
    .taken             (taken),
    .burst_end         (burst_end),
    .take              (take),
    .flags             (flags),
    .dsp_lane_sel      (dsp_lane_sel),
    .hist_clear        (hist_clear),
    .hist_wake         (hist_wake),
    .hist_counting     (hist_counting),
    .eye_start         (eye_start),
    .eye_height        (eye_height),
    .eye_spread        (eye_spread),
    .scan_read         (scan_read),
    .scan_lane         (scan_lane),
    .scan_word         (scan_word),
    .scan_data         (scan_data),
    .grad_valid        (grad_valid),
    .positions         (positions),
    .hysteresis        (hysteresis),
    .ctle              (ctle),
    .visits            (visits),
    .bank_write        (seq_bank_write),
    .bank_read         (seq_bank_read),
    .bank_init         (seq_bank_init),
    .bank_lane         (seq_bank_lane),
    .bank_word         (seq_bank_word),
    .place_start       (place_start),
    .place_decide      (place_decide),
    .place_tap         (place_tap),
    .place_count       (place_count),
    .place_move        (place_move),
    .place_lag         (place_lag),
    .ctle_set          (ctle_set),
    .ctle_code         (ctle_code),
    .visit_end         (visit_end),
    .pending_any       (pending_any),
    .mark_ctle         (mark_ctle),
    .summary_write     (summary_write),
    .summary_keep_eye  (summary_keep_eye),
    .summary_lane      (summary_lane),
    .summary_data      (summary_data),
    .visit_done        (visit_done),
    .eye_done          (eye_done),
    .sweep_done        (sweep_done),
    .init_done         (init_done),
    .busy              (busy),
    .step              (step),
    .init_busy         (init_busy),
    .eye_result_height (eye_result_height),
    .eye_result_spread (eye_result_spread)
  );

  // coefficient port
  eqa_coef_port u_port (
    .clk            (clk),
    .rst            (rst),
    .lane           (dsp_lane_sel),
    .ffe            (ffe),
    .dfe_fixed      (dfe_fixed),
    .dfe_float      (dfe_float),
    .positions      (positions),
    .ctle           (ctle),
    .mark_update    (mark_update),
    .mark_float     (mark_float),
    .mark_restore   (mark_restore),
    .mark_position  (mark_position),
    .mark_ctle      (mark_ctle),
    .pending_any    (pending_any),
    .dsp_coef_valid (dsp_coef_valid),
    .dsp_coef_lane  (dsp_coef_lane),
    .dsp_coef_tap   (dsp_coef_tap),
    .dsp_coef_value (dsp_coef_value)
  );

  // telemetry chain
  logic frozen;
  logic chain_started;

  eqa_chain u_chain (
    .clk              (clk),
    .rst              (rst),
    .chain_enable     (settings.chain_enable),
    .slot_base        (settings.slot_base),
    .chain_in_valid   (chain_in_valid),
    .chain_in_start   (chain_in_start),
    .chain_in_freeze  (chain_in_freeze),
    .chain_in_slot    (chain_in_slot),
    .chain_in_data    (chain_in_data),
    .chain_out_valid  (chain_out_valid),
    .chain_out_start  (chain_out_start),
    .chain_out_freeze (chain_out_freeze),
    .chain_out_slot   (chain_out_slot),
    .chain_out_data   (chain_out_data),
    .summary_write    (summary_write),
    .summary_keep_eye (summary_keep_eye),
    .summary_lane     (summary_lane),
    .summary_data     (summary_data),
    .frozen           (frozen),
    .started          (chain_started)
  );

  // axi domain
  eqa_axi_slave u_axi (
    .clk                  (axi_clk),
    .rst                  (axi_rst),
    .core_reset           (rst),
    .s_axi_awvalid        (s_axi_awvalid),
    .s_axi_awready        (s_axi_awready),
    .s_axi_awaddr         (s_axi_awaddr),
    .s_axi_wvalid         (s_axi_wvalid),
    .s_axi_wready         (s_axi_wready),
    .s_axi_wdata          (s_axi_wdata),
    .s_axi_wstrb          (s_axi_wstrb),
    .s_axi_bvalid         (s_axi_bvalid),
    .s_axi_bready         (s_axi_bready),
    .s_axi_bresp          (s_axi_bresp),
    .s_axi_arvalid        (s_axi_arvalid),
    .s_axi_arready        (s_axi_arready),
    .s_axi_araddr         (s_axi_araddr),
    .s_axi_rvalid         (s_axi_rvalid),
    .s_axi_rready         (s_axi_rready),
    .s_axi_rdata          (s_axi_rdata),
    .s_axi_rresp          (s_axi_rresp),
    .register_write       (register_write),
    .write_address        (write_address),
    .write_data           (write_data),
    .write_strobe         (write_strobe),
    .write_mapped         (write_mapped),
    .read_address         (read_address),
    .read_data            (read_data),
    .read_mapped          (read_mapped),
    .bank_request         (bank_request),
    .bank_tag             (bank_tag),
    .bank_select          (bank_select),
    .bank_address         (bank_address),
    .bank_write           (bank_write),
    .bank_write_data      (bank_write_data),
    .bank_idle            (bank_idle),
    .bank_acknowledge     (bank_acknowledge),
    .bank_acknowledge_tag (bank_acknowledge_tag),
    .bank_error           (bank_error),
    .bank_read_data       (bank_read_data)
  );

  eqa_csr u_csr (
    .clk              (axi_clk),
    .rst              (axi_rst),
    .register_write   (register_write),
    .write_address    (write_address),
    .write_data       (write_data),
    .write_strobe     (write_strobe),
    .write_mapped     (write_mapped),
    .read_address     (read_address),
    .read_data        (read_data),
    .read_mapped      (read_mapped),
    .settings         (settings_axi),
    .phase            (phase),
    .command          (command),
    .event_clear      (event_clear),
    .event_flags      (event_flags),
    .busy             (busy),
    .lane             (dsp_lane_sel),
    .step             (step),
    .init_busy        (init_busy),
    .apply_pending    (apply_pending),
    .frozen           (frozen),
    .chain_started    (chain_started),
    .core_reset       (rst),
    .eye_height       (eye_result_height),
    .eye_spread       (eye_result_spread),
    .accepted_count   (accepted_count),
    .wrong_lane_count (wrong_lane_count),
    .ignored_count    (ignored_count),
    .pass_drop_count  (pass_drop_count),
    .visit_count      (visit_count),
    .irq              (irq)
  );

  // core side of the registers
  eqa_core_regs u_core_regs (
    .clk                  (clk),
    .rst                  (rst),
    .axi_reset            (axi_rst),
    .settings_axi         (settings_axi),
    .burst_open           (burst_open),
    .settings             (settings),
    .apply_pending        (apply_pending),
    .applied              (applied),
    .phase                (phase),
    .command              (command),
    .event_clear          (event_clear),
    .init_lanes           (init_lanes),
    .start_window         (start_window),
    .start_sweep          (start_sweep),
    .visit_done           (visit_done),
    .eye_done             (eye_done),
    .sweep_done           (sweep_done),
    .pass_dropped         (pass_dropped),
    .wrong_lane           (wrong_lane),
    .init_done            (init_done),
    .event_flags          (event_flags),
    .accepted             (taken),
    .ignored              (ignored),
    .accepted_count       (accepted_count),
    .wrong_lane_count     (wrong_lane_count),
    .ignored_count        (ignored_count),
    .pass_drop_count      (pass_drop_count),
    .visit_count          (visit_count),
    .bank_request         (bank_request),
    .bank_tag             (bank_tag),
    .bank_select          (bank_select),
    .bank_address         (bank_address),
    .bank_write           (bank_write),
    .bank_write_data      (bank_write_data),
    .bank_idle            (bank_idle),
    .bank_acknowledge     (bank_acknowledge),
    .bank_acknowledge_tag (bank_acknowledge_tag),
    .bank_error           (bank_error),
    .bank_read_data       (bank_read_data),
    .requests             (requests),
    .responses            (responses)
  );

endmodule
