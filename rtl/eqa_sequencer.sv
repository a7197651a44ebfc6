module eqa_sequencer
  import eqa_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  settings_t            settings,
  input  logic                 apply_done,
  input  logic                 command_init,
  input  logic                 command_window,
  input  logic                 command_sweep,

  input  logic                 taken,
  input  logic                 burst_end,
  output logic                 take,
  output flags_t               flags,
  output logic [2:0]           dsp_lane_sel,

  output logic                 hist_clear,
  output logic                 hist_wake,
  output logic                 hist_counting,
  output logic                 eye_start,
  input  logic [8:0]           eye_height,
  input  logic [8:0]           eye_spread,

  output logic                 scan_read,
  output logic [2:0]           scan_lane,
  output logic [5:0]           scan_word,
  input  logic [63:0]          scan_data,

  input  logic                 grad_valid,
  input  logic [3:0][7:0]      positions,
  input  logic [3:0][3:0]      hysteresis,
  input  logic [4:0]           ctle,
  input  logic [9:0]           visits,
  output logic                 bank_write,
  output logic                 bank_read,
  output logic                 bank_init,
  output logic [2:0]           bank_lane,
  output logic [2:0]           bank_word,
  output logic                 place_start,
  output logic                 place_decide,
  output logic [1:0]           place_tap,
  output logic [3:0]           place_count,
  output logic                 place_move,
  output logic [7:0]           place_lag,
  output logic                 ctle_set,
  output logic [4:0]           ctle_code,
  output logic                 visit_end,

  input  logic                 pending_any,
  output logic                 mark_ctle,

  output logic                 summary_write,
  output logic                 summary_keep_eye,
  output logic [2:0]           summary_lane,
  output logic [63:0]          summary_data,

  output logic                 visit_done,
  output logic                 eye_done,
  output logic                 sweep_done,
  output logic                 init_done,
  output logic                 busy,
  output logic [3:0]           step,
  output logic                 init_busy,
  output logic [8:0]           eye_result_height,
  output logic [8:0]           eye_result_spread
);

  typedef enum logic [3:0] {
    SERVE,
    SWITCH_WAIT,
    SWITCH,
    VISIT_START,
    INIT,
    CTLE_SETTLE,
    CTLE_WINDOW,
    CTLE_SCAN,
    LMS,
    LMS_TAIL,
    PLACE_START,
    PLACE_SETTLE,
    SWEEP,
    DECISION
  } state_t;

  // next enabled lane in cyclic order
  function automatic logic [2:0] next_lane(input logic [7:0] enable, input logic [2:0] from);
    next_lane = from;
    for (int k = 8; k >= 1; k--) begin
      if (enable[3'(from + 3'(k))]) begin
        next_lane = 3'(from + 3'(k));
      end
    end
  endfunction

  function automatic logic [23:0] magnitude(input logic [23:0] value);
    magnitude = value[23] ? 24'(-value) : value;
  endfunction

  state_t       state;
  state_t       state_next;
  logic         sequenced;
  logic         loaded;
  logic [2:0]   lane;
  logic [2:0]   target;
  logic         write_back;
  logic [5:0]   step_timer;
  logic [7:0]   eye_timer;
  logic [7:0]   sweep_timer;
  logic         lms_busy;
  logic         counting;

  logic [7:0]   burst_count;
  logic         last_open;
  logic         window_open;
  logic [7:0]   pass_count;
  logic         pass_last_open;
  logic [6:0]   pass_offset;
  logic         sweep_open;

  logic [4:0]   start_code;
  logic [4:0]   best_code;
  logic [8:0]   best_height;
  logic [8:0]   best_spread;
  logic         direction_down;
  logic [3:0]   trials;
  logic         better;
  logic         ctle_continue;

  logic [23:0]  magnitude_low;
  logic [23:0]  magnitude_high;
  logic [23:0]  best_magnitude;
  logic [7:0]   best_lag;
  logic [23:0]  weak_magnitude;
  logic [1:0]   weak_tap;
  logic         stronger;

  // mode and commands
  logic         sequence_setting;
  logic         manual_switch;
  logic         apply_serve;
  logic         enter_sequenced;
  logic         mode_now;
  logic [2:0]   target_now;
  logic         switch_go;
  logic [2:0]   switch_target;
  logic         switch_same;
  logic         visit_begin;
  logic         visit_ctle;
  logic         visit_close;
  logic         window_running;
  logic         sweep_running;
  logic         idle;
  logic         init_go;
  logic         window_go;
  logic         sweep_go;

  assign sequence_setting = settings.seq_enable & (|settings.lane_enable);
  assign manual_switch = (settings.manual_lane != lane) | ~loaded;
  assign apply_serve = apply_done & ~sequenced & (state == SERVE) & (sequence_setting | manual_switch);
  assign enter_sequenced = apply_done & ~sequenced & sequence_setting & ((state == SERVE) | (state == SWITCH_WAIT));
  // copied settings that ask for sequencing end manual operation at once, also while a manual switch or init runs
  assign mode_now = sequenced | sequence_setting;
  assign target_now = sequence_setting ? next_lane(settings.lane_enable, lane) : settings.manual_lane;

  // an apply may start the switch in the cycle it takes effect, so its lane is chosen there
  assign switch_go = ~pending_any & ~lms_busy & ((state == SWITCH_WAIT) | apply_serve);
  assign switch_target = (apply_serve | enter_sequenced) ? target_now : target;
  assign switch_same = (switch_target == lane) & loaded;

  // a visit begins one cycle before its first burst can be taken
  assign visit_begin = (switch_go & switch_same) | ((state == SWITCH) & (step_timer == 6'd16) & sequenced);
  assign visit_ctle = (state == VISIT_START) ? (trials != 4'd0) : settings.ctle_enable;

  // a window or sweep runs until its scan or wait has ended
  assign window_running = window_open | ((eye_timer != 8'd0) & (eye_timer != 8'd160));
  assign sweep_running = sweep_open | ((sweep_timer != 8'd0) & (sweep_timer < 8'd128));
  assign idle = ~sequenced & (state == SERVE) & ~window_running & ~sweep_running;

  assign init_go = command_init & idle & ~apply_serve;
  assign window_go = command_window & ~mode_now & ~window_running;
  assign sweep_go = command_sweep & ~mode_now & ~sweep_running;

  // burst intake
  logic [7:0]   step_bursts;
  logic         step_last;
  logic         step_event;
  logic         step_close;
  logic         window_close;
  logic         pass_last;
  logic         pass_event;
  logic         pass_close;
  logic         sweep_last_pass;
  logic         sweep_close;

  always_comb begin
    case (state)
      CTLE_SETTLE, CTLE_WINDOW, LMS, PLACE_SETTLE, SWEEP: take = 1'b1;
      SERVE: take = ~apply_serve & ~init_go;
      default: take = 1'b0;
    endcase
  end

  always_comb begin
    case (state)
      CTLE_SETTLE, PLACE_SETTLE: step_bursts = settings.settle_bursts;
      LMS: step_bursts = settings.lms_bursts;
      default: step_bursts = settings.window_bursts;
    endcase
  end

  assign flags.lms = sequenced ? (state == LMS) : settings.lms_enable;
  assign flags.hist = (state == CTLE_WINDOW) | window_open | window_go;
  assign flags.corr = (state == SWEEP) | sweep_open | sweep_go;
  assign flags.pass_first = pass_count == 8'd0;
  assign flags.pass_last = pass_last;
  assign flags.offset = pass_offset;

  // a count of 0 acts as 1 for every step that cannot be skipped
  // only the steps that count bursts use the count, so a sweep's bursts never reach the next step
  logic         step_counts;

  always_comb begin
    case (state)
      CTLE_SETTLE, CTLE_WINDOW, LMS, PLACE_SETTLE: step_counts = sequenced;
      default: step_counts = 1'b0;
    endcase
  end

  assign step_last = ({1'b0, burst_count} + 9'd1) >= {1'b0, step_bursts};
  assign step_event = taken & (step_counts | flags.hist);
  assign step_close = burst_end & (taken ? (step_event & step_last) : last_open);
  assign window_close = step_close & flags.hist;

  assign pass_last = ({1'b0, pass_count} + 9'd1) >= {1'b0, settings.pass_bursts};
  assign pass_event = taken & flags.corr;
  assign pass_close = burst_end & (taken ? (pass_event & pass_last) : pass_last_open);
  assign sweep_last_pass = pass_offset >= 7'(128 - LAGS);
  assign sweep_close = pass_close & sweep_last_pass;

  // ctle coordinate descent
  logic         ctle_decide;
  logic         ctle_first;
  logic         ctle_improved;
  logic         ctle_reverse;
  logic [5:0]   code_up;
  logic [5:0]   code_down;
  logic [5:0]   start_down;
  logic [5:0]   code_next;
  logic         next_down;
  logic         best_is_start;
  logic         trials_left;
  logic         next_in_range;
  logic         start_down_in_range;
  logic         ctle_go;
  logic         ctle_go_down;
  logic [4:0]   new_best_code;

  assign ctle_decide = (state == CTLE_SCAN) & (eye_timer == 8'd159);
  assign ctle_first = trials == 4'd1;
  assign ctle_improved = ctle_first | better;
  assign ctle_reverse = ~direction_down & (best_code == start_code);
  assign code_up = {1'b0, ctle} + 6'd1;
  assign code_down = {1'b0, ctle} - 6'd1;
  assign start_down = {1'b0, start_code} - 6'd1;
  assign code_next = ctle_improved ? (direction_down ? code_down : code_up) : start_down;
  assign next_down = ctle_improved ? direction_down : 1'b1;
  assign best_is_start = ctle_first | (~better & (best_code == start_code));
  assign trials_left = trials < ((settings.ctle_trials == 4'd0) ? 4'd1 : settings.ctle_trials);
  assign next_in_range = (code_next >= {1'b0, settings.ctle_min}) & (code_next <= {1'b0, settings.ctle_max});
  assign start_down_in_range = (start_down >= {1'b0, settings.ctle_min}) & (start_down <= {1'b0, settings.ctle_max});

  // out of range upwards from the start code turns the search downwards
  always_comb begin
    ctle_go = 1'b0;
    ctle_go_down = next_down;
    if ((ctle_improved | ctle_reverse) & trials_left) begin
      if (next_in_range) begin
        ctle_go = 1'b1;
      end else if (~next_down & best_is_start & start_down_in_range) begin
        ctle_go = 1'b1;
        ctle_go_down = 1'b1;
      end
    end
  end

  assign new_best_code = ctle_improved ? ctle : best_code;

  always_comb begin
    ctle_set = 1'b0;
    ctle_code = new_best_code;
    if (ctle_decide) begin
      ctle_set = 1'b1;
      if (ctle_go && ctle_go_down && !next_down) begin
        ctle_code = start_down[4:0];
      end else if (ctle_go) begin
        ctle_code = code_next[4:0];
      end
    end
  end

  // placement decision scan
  logic         scan_stream;
  logic         scan_positions;
  logic [7:0]   read_lag;
  logic         stream_stage;
  logic         weak_stage;
  logic [7:0]   lag_high;
  logic [7:0]   lag_low;
  logic         eligible_low;
  logic         eligible_high;
  logic         low_wins;
  logic         high_wins;
  logic [1:0]   stage_tap;
  logic [7:0]   stage_lag;
  logic [23:0]  stage_magnitude;
  logic [3:0]   count_target;
  logic [3:0]   count_up;

  // word w is read 32 + w cycles after the last sweep word, clear of the snapshot writes
  assign scan_stream = (state == DECISION) & ((sweep_timer[7:5] == 3'd1) | (sweep_timer[7:5] == 3'd2));
  assign scan_positions = (state == DECISION) & (sweep_timer[7:2] == 6'd24);
  assign read_lag = positions[sweep_timer[1:0]] - 8'd1;
  assign scan_read = scan_stream | scan_positions;
  assign scan_lane = lane;
  assign scan_word = scan_positions ? read_lag[6:1] : {~sweep_timer[5], sweep_timer[4:0]};

  always_ff @(posedge clk) begin
    magnitude_low <= magnitude(scan_data[23:0]);
    magnitude_high <= magnitude(scan_data[55:32]);
  end

  // candidate lag
  assign stream_stage = (state == DECISION) & (sweep_timer >= 8'd34) & (sweep_timer <= 8'd97);
  assign lag_high = {sweep_timer[6:0], 1'b0} - 8'd66;
  assign lag_low = lag_high - 8'd1;

  always_comb begin
    eligible_low = lag_low != 8'd1;
    eligible_high = 1'b1;
    for (int i = 0; i < 4; i++) begin
      if (positions[i] == lag_low) begin
        eligible_low = 1'b0;
      end
      if (positions[i] == lag_high) begin
        eligible_high = 1'b0;
      end
    end
  end

  assign low_wins = eligible_low & (magnitude_low > best_magnitude);
  assign high_wins = eligible_high & (low_wins ? (magnitude_high > magnitude_low) : (magnitude_high > best_magnitude));

  // a zero magnitude never moves a tap, so the candidate may start at lag 0
  always_ff @(posedge clk) begin
    if (sweep_timer == 8'd33) begin
      best_magnitude <= '0;
      best_lag <= '0;
    end else if (stream_stage) begin
      if (high_wins) begin
        best_magnitude <= magnitude_high;
        best_lag <= lag_high;
      end else if (low_wins) begin
        best_magnitude <= magnitude_low;
        best_lag <= lag_low;
      end
    end
  end

  // weakest tap, from the four position words read again after the stream
  assign weak_stage = (state == DECISION) & (sweep_timer >= 8'd98) & (sweep_timer <= 8'd101);
  assign stage_tap = {~sweep_timer[1], sweep_timer[0]};
  assign stage_lag = positions[stage_tap] - 8'd1;
  assign stage_magnitude = stage_lag[0] ? magnitude_high : magnitude_low;

  always_ff @(posedge clk) begin
    if (weak_stage && (stage_tap == 2'd0 || stage_magnitude < weak_magnitude)) begin
      weak_magnitude <= stage_magnitude;
      weak_tap <= stage_tap;
    end
  end

  always_ff @(posedge clk) begin
    if (sweep_timer == 8'd102) begin
      stronger <= {1'b0, best_magnitude} > ({1'b0, weak_magnitude} + {1'b0, settings.margin});
    end
  end

  // hysteresis
  assign count_target = (settings.hyst_count == 4'd0) ? 4'd1 : settings.hyst_count;
  assign count_up = (hysteresis[weak_tap] == 4'd15) ? 4'd15 : hysteresis[weak_tap] + 4'd1;

  assign place_decide = (state == DECISION) & (sweep_timer == 8'd127);
  assign place_tap = weak_tap;
  assign place_move = stronger & (count_up >= count_target);
  assign place_count = (stronger & ~place_move) ? count_up : 4'd0;
  assign place_lag = best_lag;

  // sequencer state
  state_t       trial_step;
  state_t       first_step;

  always_comb begin
    if (settings.settle_bursts == 8'd0) begin
      trial_step = CTLE_WINDOW;
    end else begin
      trial_step = CTLE_SETTLE;
    end
  end

  always_comb begin
    if (visit_ctle) begin
      first_step = trial_step;
    end else begin
      first_step = LMS;
    end
  end

  assign visit_close = ((state == LMS_TAIL) & (step_timer == 6'd8)) | ((state == DECISION) & (sweep_timer == 8'd128));

  always_comb begin
    state_next = state;
    case (state)
      SERVE: begin
        if (init_go) begin
          state_next = INIT;
        end else if (apply_serve) begin
          state_next = SWITCH_WAIT;
        end
      end
      INIT: begin
        if (step_timer == 6'd63) begin
          state_next = SWITCH_WAIT;
        end
      end
      SWITCH: begin
        if (step_timer == 6'd16) begin
          state_next = VISIT_START;
        end
      end
      VISIT_START: begin
        if (sequenced) begin
          state_next = first_step;
        end else if (sequence_setting || settings.manual_lane != lane) begin
          state_next = SWITCH_WAIT;
        end else begin
          state_next = SERVE;
        end
      end
      CTLE_SETTLE: begin
        if (step_close) begin
          state_next = CTLE_WINDOW;
        end
      end
      CTLE_WINDOW: begin
        if (step_close) begin
          state_next = CTLE_SCAN;
        end
      end
      CTLE_SCAN: begin
        if (eye_timer == 8'd160) begin
          if (ctle_continue) begin
            state_next = trial_step;
          end else begin
            state_next = LMS;
          end
        end
      end
      LMS: begin
        if (step_close) begin
          state_next = LMS_TAIL;
        end
      end
      LMS_TAIL: begin
        if (step_timer == 6'd7 && settings.place_enable) begin
          state_next = PLACE_START;
        end
      end
      PLACE_START: begin
        if (settings.settle_bursts == 8'd0) begin
          state_next = SWEEP;
        end else begin
          state_next = PLACE_SETTLE;
        end
      end
      PLACE_SETTLE: begin
        if (step_close) begin
          state_next = SWEEP;
        end
      end
      SWEEP: begin
        if (sweep_close) begin
          state_next = DECISION;
        end
      end
      default: begin
      end
    endcase

    // end of a visit: back to manual at once when the lane stays
    if (visit_close) begin
      if (!sequence_setting && !manual_switch) begin
        state_next = SERVE;
      end else begin
        state_next = SWITCH_WAIT;
      end
    end

    // only a sequenced visit can find its lane already loaded
    if (switch_go) begin
      if (switch_same) begin
        state_next = first_step;
      end else begin
        state_next = SWITCH;
      end
    end
  end

  // manual work ends when the sequencer takes over, with its eye scan or sweep wait, which then sets no event
  logic         abandon;
  logic         switch_enter;

  assign switch_enter = visit_close | apply_serve | enter_sequenced | ((state == INIT) & (step_timer == 6'd63)) | ((state == VISIT_START) & ~sequenced);
  assign abandon = ~sequenced & sequence_setting & (enter_sequenced | ((state == INIT) & (step_timer == 6'd63)) | (state == VISIT_START));

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= SERVE;
      sequenced <= 1'b0;
      loaded <= 1'b0;
      lane <= '0;
      target <= '0;
      write_back <= 1'b0;
      step_timer <= '0;
    end else begin
      state <= state_next;

      if (abandon) begin
        sequenced <= 1'b1;
      end else if (visit_close) begin
        sequenced <= sequence_setting;
      end

      // lane chosen when the switch is entered
      if (switch_go) begin
        target <= switch_target;
        write_back <= loaded;
      end else if (switch_enter) begin
        target <= target_now;
      end

      if (state == SWITCH && step_timer == 6'd16) begin
        lane <= target;
        loaded <= 1'b1;
      end else if (state == INIT && step_timer == 6'd63) begin
        loaded <= 1'b0;
      end

      if (init_go || (switch_go && !switch_same)) begin
        step_timer <= 6'd1;
      end else if (state == LMS && step_close) begin
        step_timer <= 6'd2;
      end else if (state == INIT || state == SWITCH || state == LMS_TAIL) begin
        step_timer <= step_timer + 6'd1;
      end
    end
  end

  // bursts of the current step or of a manual window
  always_ff @(posedge clk) begin
    if (rst) begin
      burst_count <= '0;
      last_open <= 1'b0;
      window_open <= 1'b0;
      eye_timer <= '0;
    end else begin
      if (step_close || abandon) begin
        burst_count <= '0;
        last_open <= 1'b0;
      end else if (step_event) begin
        burst_count <= burst_count + 8'd1;
        last_open <= step_last;
      end

      if (abandon || window_close) begin
        window_open <= 1'b0;
      end else if (window_go) begin
        window_open <= 1'b1;
      end

      if (abandon) begin
        eye_timer <= '0;
      end else if (window_close) begin
        eye_timer <= 8'd2;
      end else if (eye_timer == 8'd160) begin
        eye_timer <= '0;
      end else if (eye_timer != 8'd0) begin
        eye_timer <= eye_timer + 8'd1;
      end
    end
  end

  // passes of a sweep
  always_ff @(posedge clk) begin
    if (rst) begin
      pass_count <= '0;
      pass_last_open <= 1'b0;
      pass_offset <= '0;
      sweep_open <= 1'b0;
      sweep_timer <= '0;
    end else begin
      if (!flags.corr) begin
        pass_count <= '0;
        pass_last_open <= 1'b0;
        pass_offset <= '0;
      end else if (pass_close) begin
        pass_count <= '0;
        pass_last_open <= 1'b0;
        pass_offset <= pass_offset + 7'(LAGS);
      end else if (pass_event) begin
        pass_count <= pass_count + 8'd1;
        pass_last_open <= pass_last;
      end

      if (abandon || sweep_close) begin
        sweep_open <= 1'b0;
      end else if (sweep_go) begin
        sweep_open <= 1'b1;
      end

      if (abandon) begin
        sweep_timer <= '0;
      end else if (sweep_close) begin
        sweep_timer <= 8'd2;
      end else if (sweep_timer == 8'd128) begin
        sweep_timer <= '0;
      end else if (sweep_timer != 8'd0) begin
        sweep_timer <= sweep_timer + 8'd1;
      end
    end
  end

  // lms updates still in the pipeline
  // a manual switch waits for them, so that no update is lost or sent under the next lane
  logic [2:0]   lms_inflight;

  always_ff @(posedge clk) begin
    if (rst) begin
      lms_inflight <= '0;
    end else if (taken && flags.lms && !grad_valid) begin
      lms_inflight <= lms_inflight + 3'd1;
    end else if (grad_valid && !(taken && flags.lms) && lms_inflight != 3'd0) begin
      lms_inflight <= lms_inflight - 3'd1;
    end
  end

  assign lms_busy = lms_inflight != 3'd0;

  // trials
  always_ff @(posedge clk) begin
    if (rst) begin
      trials <= '0;
      direction_down <= 1'b0;
      start_code <= '0;
      best_code <= '0;
      best_height <= '0;
      best_spread <= '0;
      better <= 1'b0;
      ctle_continue <= 1'b0;
    end else begin
      if (visit_begin) begin
        trials <= settings.ctle_enable ? 4'd1 : 4'd0;
        direction_down <= 1'b0;
        start_code <= ctle;
      end

      if (state == CTLE_SCAN && eye_timer == 8'd158) begin
        better <= (eye_height > best_height) | ((eye_height == best_height) & (eye_spread < best_spread));
      end

      if (ctle_decide) begin
        ctle_continue <= ctle_go;
        best_code <= new_best_code;
        if (ctle_improved) begin
          best_height <= eye_height;
          best_spread <= eye_spread;
        end
        if (ctle_go) begin
          trials <= trials + 4'd1;
          direction_down <= ctle_go_down;
        end
      end
    end
  end

  assign mark_ctle = (visit_begin & settings.ctle_enable) | ctle_decide;
  assign hist_clear = (visit_begin & settings.ctle_enable) | (ctle_decide & ctle_go) | window_go;
  // every cycle that can clear the banks, without the lane search behind visit_begin, for the histogram clock gate
  assign hist_wake = (state == SWITCH_WAIT) | (state == SWITCH) | apply_serve | ctle_decide | command_window;
  assign eye_start = eye_timer == 8'd6;

  // banks count from the clear at a window start until the last write of the window
  always_ff @(posedge clk) begin
    if (rst) begin
      counting <= 1'b0;
    end else if (hist_clear) begin
      counting <= 1'b1;
    end else if (eye_timer == 8'd5 || abandon) begin
      counting <= 1'b0;
    end
  end

  assign hist_counting = counting | window_go;

  // eye result
  always_ff @(posedge clk) begin
    if (rst) begin
      eye_result_height <= '0;
      eye_result_spread <= '0;
    end else if (eye_timer == 8'd159) begin
      eye_result_height <= eye_height;
      eye_result_spread <= eye_spread;
    end
  end

  // lms bank accesses
  always_comb begin
    bank_write = 1'b0;
    bank_read = 1'b0;
    bank_init = 1'b0;
    bank_lane = lane;
    bank_word = step_timer[2:0];
    if (switch_go && !switch_same) begin
      bank_write = loaded;
      bank_word = 3'd0;
    end else if (init_go) begin
      bank_write = 1'b1;
      bank_init = 1'b1;
      bank_lane = 3'd0;
      bank_word = 3'd0;
    end else if (state == INIT) begin
      bank_write = 1'b1;
      bank_init = 1'b1;
      bank_lane = step_timer[5:3];
    end else if (state == SWITCH && step_timer < 6'd8) begin
      bank_write = write_back;
    end else if (state == SWITCH && step_timer < 6'd16) begin
      bank_read = 1'b1;
      bank_lane = target;
    end
  end

  assign place_start = (state == LMS_TAIL) & (step_timer == 6'd7) & settings.place_enable;
  assign visit_end = visit_close;
  assign dsp_lane_sel = lane;

  // lane summary, whose eye fields stay as they were after a visit without ctle trials
  always_comb begin
    summary_data = '0;
    summary_data[4:0] = ctle;
    summary_data[16:8] = best_height;
    summary_data[25:17] = best_spread;
    for (int i = 0; i < 4; i++) begin
      summary_data[26 + 7*i +: 7] = 7'(positions[i] - 8'd1);
    end
    summary_data[63:54] = visits + 10'd1;
  end

  assign summary_write = visit_close;
  assign summary_keep_eye = trials == 4'd0;
  assign summary_lane = lane;

  // events
  assign visit_done = visit_close;
  assign eye_done = eye_timer == 8'd159;
  assign sweep_done = (sweep_timer == 8'd127) & (state != DECISION);
  assign init_done = (state == INIT) & (step_timer == 6'd63);

  // status, with the effect of a command or apply in its own cycle
  assign busy = ~idle | init_go | window_go | sweep_go | apply_serve;
  assign init_busy = (state == INIT) | init_go;

  always_comb begin
    case (state)
      SERVE: step = loaded ? 4'd10 : 4'd0;
      SWITCH_WAIT, SWITCH, VISIT_START: step = 4'd1;
      CTLE_SETTLE: step = last_open ? 4'd3 : 4'd2;
      CTLE_WINDOW: step = last_open ? 4'd4 : 4'd3;
      CTLE_SCAN: step = 4'd4;
      LMS, LMS_TAIL, PLACE_START: step = 4'd5;
      PLACE_SETTLE: step = last_open ? 4'd7 : 4'd6;
      SWEEP: step = (pass_last_open & sweep_last_pass) ? 4'd8 : 4'd7;
      INIT: step = 4'd9;
      default: step = 4'd8;
    endcase
    if (init_go) begin
      step = 4'd9;
    end else if (apply_serve) begin
      step = 4'd1;
    end
  end

endmodule
