`timescale 1ns/1ps

module eqa_column_tb;

  localparam int COPIES = 3;
  localparam int MIDDLE = 1;

  // column pins
  logic        clk = 1'b0;
  logic        axi_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        axi_rst_n = 1'b0;
  logic        scan_en = 1'b0;

  logic        dsp_obs_valid [COPIES] = '{default: 1'b0};
  logic        dsp_obs_last [COPIES] = '{default: 1'b0};
  logic [2:0]  dsp_obs_lane [COPIES] = '{default: '0};
  logic [55:0] dsp_obs_adc [COPIES] = '{default: '0};
  logic [63:0] dsp_obs_eq [COPIES] = '{default: '0};
  logic [15:0] dsp_obs_dec [COPIES] = '{default: '0};
  logic [2:0]  dsp_lane_sel [COPIES];
  logic        dsp_coef_valid [COPIES];
  logic [2:0]  dsp_coef_lane [COPIES];
  logic [4:0]  dsp_coef_tap [COPIES];
  logic [9:0]  dsp_coef_value [COPIES];

  logic        s_axi_awvalid [COPIES] = '{default: 1'b0};
  logic        s_axi_awready [COPIES];
  logic [15:0] s_axi_awaddr [COPIES] = '{default: '0};
  logic [2:0]  s_axi_awprot [COPIES] = '{default: '0};
  logic        s_axi_wvalid [COPIES] = '{default: 1'b0};
  logic        s_axi_wready [COPIES];
  logic [31:0] s_axi_wdata [COPIES] = '{default: '0};
  logic [3:0]  s_axi_wstrb [COPIES] = '{default: '0};
  logic        s_axi_bvalid [COPIES];
  logic        s_axi_bready [COPIES] = '{default: 1'b1};
  logic [1:0]  s_axi_bresp [COPIES];
  logic        s_axi_arvalid [COPIES] = '{default: 1'b0};
  logic        s_axi_arready [COPIES];
  logic [15:0] s_axi_araddr [COPIES] = '{default: '0};
  logic [2:0]  s_axi_arprot [COPIES] = '{default: '0};
  logic        s_axi_rvalid [COPIES];
  logic        s_axi_rready [COPIES] = '{default: 1'b1};
  logic [31:0] s_axi_rdata [COPIES];
  logic [1:0]  s_axi_rresp [COPIES];
  logic        irq [COPIES];

  logic [16:0] scan_in [COPIES] = '{default: '0};
  logic [16:0] scan_out [COPIES];

  logic [63:0] chain_in_data = '0;
  logic        chain_in_valid = 1'b0;
  logic [8:0]  chain_in_slot = '0;
  logic        chain_in_freeze = 1'b0;
  logic        chain_in_start = 1'b0;
  logic [63:0] chain_out_data;
  logic        chain_out_valid;
  logic [8:0]  chain_out_slot;
  logic        chain_out_freeze;
  logic        chain_out_start;

  eqa_column dut (
    .clk                (clk),
    .axi_clk            (axi_clk),
    .rst_n              (rst_n),
    .axi_rst_n          (axi_rst_n),
    .scan_en            (scan_en),
    .dsp_obs_valid_0    (dsp_obs_valid[0]),
    .dsp_obs_last_0     (dsp_obs_last[0]),
    .dsp_obs_lane_0     (dsp_obs_lane[0]),
    .dsp_obs_adc_0      (dsp_obs_adc[0]),
    .dsp_obs_eq_0       (dsp_obs_eq[0]),
    .dsp_obs_dec_0      (dsp_obs_dec[0]),
    .dsp_lane_sel_0     (dsp_lane_sel[0]),
    .dsp_coef_valid_0   (dsp_coef_valid[0]),
    .dsp_coef_lane_0    (dsp_coef_lane[0]),
    .dsp_coef_tap_0     (dsp_coef_tap[0]),
    .dsp_coef_value_0   (dsp_coef_value[0]),
    .s_axi_awvalid_0    (s_axi_awvalid[0]),
    .s_axi_awready_0    (s_axi_awready[0]),
    .s_axi_awaddr_0     (s_axi_awaddr[0]),
    .s_axi_awprot_0     (s_axi_awprot[0]),
    .s_axi_wvalid_0     (s_axi_wvalid[0]),
    .s_axi_wready_0     (s_axi_wready[0]),
    .s_axi_wdata_0      (s_axi_wdata[0]),
    .s_axi_wstrb_0      (s_axi_wstrb[0]),
    .s_axi_bvalid_0     (s_axi_bvalid[0]),
    .s_axi_bready_0     (s_axi_bready[0]),
    .s_axi_bresp_0      (s_axi_bresp[0]),
    .s_axi_arvalid_0    (s_axi_arvalid[0]),
    .s_axi_arready_0    (s_axi_arready[0]),
    .s_axi_araddr_0     (s_axi_araddr[0]),
    .s_axi_arprot_0     (s_axi_arprot[0]),
    .s_axi_rvalid_0     (s_axi_rvalid[0]),
    .s_axi_rready_0     (s_axi_rready[0]),
    .s_axi_rdata_0      (s_axi_rdata[0]),
    .s_axi_rresp_0      (s_axi_rresp[0]),
    .irq_0              (irq[0]),
    .scan_in_0          (scan_in[0]),
    .scan_out_0         (scan_out[0]),
    .dsp_obs_valid_1    (dsp_obs_valid[1]),
    .dsp_obs_last_1     (dsp_obs_last[1]),
    .dsp_obs_lane_1     (dsp_obs_lane[1]),
    .dsp_obs_adc_1      (dsp_obs_adc[1]),
    .dsp_obs_eq_1       (dsp_obs_eq[1]),
    .dsp_obs_dec_1      (dsp_obs_dec[1]),
    .dsp_lane_sel_1     (dsp_lane_sel[1]),
    .dsp_coef_valid_1   (dsp_coef_valid[1]),
    .dsp_coef_lane_1    (dsp_coef_lane[1]),
    .dsp_coef_tap_1     (dsp_coef_tap[1]),
    .dsp_coef_value_1   (dsp_coef_value[1]),
    .s_axi_awvalid_1    (s_axi_awvalid[1]),
    .s_axi_awready_1    (s_axi_awready[1]),
    .s_axi_awaddr_1     (s_axi_awaddr[1]),
    .s_axi_awprot_1     (s_axi_awprot[1]),
    .s_axi_wvalid_1     (s_axi_wvalid[1]),
    .s_axi_wready_1     (s_axi_wready[1]),
    .s_axi_wdata_1      (s_axi_wdata[1]),
    .s_axi_wstrb_1      (s_axi_wstrb[1]),
    .s_axi_bvalid_1     (s_axi_bvalid[1]),
    .s_axi_bready_1     (s_axi_bready[1]),
    .s_axi_bresp_1      (s_axi_bresp[1]),
    .s_axi_arvalid_1    (s_axi_arvalid[1]),
    .s_axi_arready_1    (s_axi_arready[1]),
    .s_axi_araddr_1     (s_axi_araddr[1]),
    .s_axi_arprot_1     (s_axi_arprot[1]),
    .s_axi_rvalid_1     (s_axi_rvalid[1]),
    .s_axi_rready_1     (s_axi_rready[1]),
    .s_axi_rdata_1      (s_axi_rdata[1]),
    .s_axi_rresp_1      (s_axi_rresp[1]),
    .irq_1              (irq[1]),
    .scan_in_1          (scan_in[1]),
    .scan_out_1         (scan_out[1]),
    .dsp_obs_valid_2    (dsp_obs_valid[2]),
    .dsp_obs_last_2     (dsp_obs_last[2]),
    .dsp_obs_lane_2     (dsp_obs_lane[2]),
    .dsp_obs_adc_2      (dsp_obs_adc[2]),
    .dsp_obs_eq_2       (dsp_obs_eq[2]),
    .dsp_obs_dec_2      (dsp_obs_dec[2]),
    .dsp_lane_sel_2     (dsp_lane_sel[2]),
    .dsp_coef_valid_2   (dsp_coef_valid[2]),
    .dsp_coef_lane_2    (dsp_coef_lane[2]),
    .dsp_coef_tap_2     (dsp_coef_tap[2]),
    .dsp_coef_value_2   (dsp_coef_value[2]),
    .s_axi_awvalid_2    (s_axi_awvalid[2]),
    .s_axi_awready_2    (s_axi_awready[2]),
    .s_axi_awaddr_2     (s_axi_awaddr[2]),
    .s_axi_awprot_2     (s_axi_awprot[2]),
    .s_axi_wvalid_2     (s_axi_wvalid[2]),
    .s_axi_wready_2     (s_axi_wready[2]),
    .s_axi_wdata_2      (s_axi_wdata[2]),
    .s_axi_wstrb_2      (s_axi_wstrb[2]),
    .s_axi_bvalid_2     (s_axi_bvalid[2]),
    .s_axi_bready_2     (s_axi_bready[2]),
    .s_axi_bresp_2      (s_axi_bresp[2]),
    .s_axi_arvalid_2    (s_axi_arvalid[2]),
    .s_axi_arready_2    (s_axi_arready[2]),
    .s_axi_araddr_2     (s_axi_araddr[2]),
    .s_axi_arprot_2     (s_axi_arprot[2]),
    .s_axi_rvalid_2     (s_axi_rvalid[2]),
    .s_axi_rready_2     (s_axi_rready[2]),
    .s_axi_rdata_2      (s_axi_rdata[2]),
    .s_axi_rresp_2      (s_axi_rresp[2]),
    .irq_2              (irq[2]),
    .scan_in_2          (scan_in[2]),
    .scan_out_2         (scan_out[2]),
    .chain_in_data      (chain_in_data),
    .chain_in_valid     (chain_in_valid),
    .chain_in_slot      (chain_in_slot),
    .chain_in_freeze    (chain_in_freeze),
    .chain_in_start     (chain_in_start),
    .chain_out_data     (chain_out_data),
    .chain_out_valid    (chain_out_valid),
    .chain_out_slot     (chain_out_slot),
    .chain_out_freeze   (chain_out_freeze),
    .chain_out_start    (chain_out_start)
  );

  // mismatch kinds
  localparam int KIND_STIMULUS = 0;
  localparam int KIND_LANE = 1;
  localparam int KIND_COEF = 2;
  localparam int KIND_CHOUT = 3;
  localparam int KIND_IRQ = 4;
  localparam int KIND_BRESP = 5;
  localparam int KIND_RRESP = 6;
  localparam int KIND_RDATA = 7;
  localparam int KIND_AXWAIT = 8;
  localparam int KIND_AXI_PROTOCOL = 9;
  localparam int KIND_AXI_PHASE = 10;
  localparam int KIND_RESET_QUIET = 11;
  localparam int KIND_RESET_READY = 12;
  localparam int KIND_CHAIN_LATENCY = 13;
  localparam int KIND_COEF_RULE = 14;
  localparam int KIND_COEF_LATENCY = 15;
  localparam int KIND_CAPABILITY = 16;
  localparam int KIND_FIGURE = 17;
  localparam int KIND_WATCHDOG = 18;
  localparam int KIND_CHAIN_DATA = 19;
  localparam int KIND_IDLE_COPY = 20;
  localparam int KIND_APPLY = 21;
  localparam int KIND_COPIES = 22;
  localparam int KINDS = 23;

  localparam int SHOWN = 5;
  localparam int WATCHDOG_CYCLES = 2000;
  localparam int LATENCY_BUDGET = 9;

  // an apply waits for a cycle with no word between two bursts, which the DSP leaves at least once in
  // every APPLY_WINDOW cycles, so the copy comes at most APPLY_BOUND cycles after the apply is pending
  // and the new lane shows LANE_SWITCH_CYCLES after the copy
  localparam int APPLY_WINDOW = 1025;
  localparam int APPLY_BOUND = APPLY_WINDOW - 1;
  localparam int LANE_SWITCH_CYCLES = 18;

  // the response recorded for a transaction that an AXI reset ends
  localparam logic [1:0] NO_RESPONSE = 2'd3;

  // response back-pressure on some register accesses
  // a register access ends with its handshake 6 core cycles after its start, and each AXI cycle of
  // READY low delays that by 2, so a stall is only as long as the next start or reset allows
  localparam int STALL_EVERY = 3;
  localparam int STALL_AXI_CYCLES = 2;
  localparam int REGISTER_ACCESS_CYCLES = 6;

  // chain registers in one copy, and in the column
  localparam int COPY_CYCLES = 3;
  localparam int COLUMN_CYCLES = 3 * COPY_CYCLES;

  // margins where the documents leave the reset latency open
  localparam int CORE_READY_CYCLES = 12;
  localparam int AXI_GRACE_CYCLES = 10;

  localparam int SLOTS_CYCLES = 400;

  // reads of the active lane's correlation bank between the case's own AXI work show a decision's bank
  // use in when each copy answers. A read can wait through a whole decision, so a probe starts only with
  // this many cycles clear of AXI records, bank waits and resets.
  localparam int PROBE_ROOM = 400;

  localparam int MARK_OTHER = 0;
  localparam int MARK_CORR_BEGIN = 1;
  localparam int MARK_CORR_END = 2;
  localparam int MARK_HIST_BEGIN = 3;
  localparam int MARK_HIST_END = 4;
  localparam int MARK_LMS_LAST = 5;
  localparam int MARK_APPLY_HELD = 6;
  localparam int MARK_APPLY_BOUND = 7;

  localparam logic [15:0] ADDRESS_CAPABILITY = 16'h0004;
  localparam logic [15:0] ADDRESS_CONTROL = 16'h0008;
  localparam logic [15:0] ADDRESS_CHAIN = 16'h0030;
  localparam logic [15:0] ADDRESS_COMMAND = 16'h0040;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0050;

  function automatic string kind_name(int kind);
    case (kind)
      KIND_STIMULUS:      return "stimulus";
      KIND_LANE:          return "lane";
      KIND_COEF:          return "coef";
      KIND_CHOUT:         return "chout";
      KIND_IRQ:           return "irq";
      KIND_BRESP:         return "bresp";
      KIND_RRESP:         return "rresp";
      KIND_RDATA:         return "rdata";
      KIND_AXWAIT:        return "axwait";
      KIND_AXI_PROTOCOL:  return "axi_protocol";
      KIND_AXI_PHASE:     return "axi_phase";
      KIND_RESET_QUIET:   return "reset_quiet";
      KIND_RESET_READY:   return "reset_ready";
      KIND_CHAIN_LATENCY: return "chain_latency";
      KIND_COEF_RULE:     return "coef_rule";
      KIND_COEF_LATENCY:  return "coef_latency";
      KIND_CAPABILITY:    return "capability";
      KIND_FIGURE:        return "figure";
      KIND_WATCHDOG:      return "watchdog";
      KIND_CHAIN_DATA:    return "chain_data";
      KIND_IDLE_COPY:     return "idle_copy";
      KIND_APPLY:         return "apply";
      KIND_COPIES:        return "copies";
      default:            return "unknown";
    endcase
  endfunction

  int errors [KINDS];

  task automatic fail(int kind, int cycle, string message);
    errors[kind]++;
    if (errors[kind] <= SHOWN)
      $display("MISMATCH %s cycle %0d: %s", kind_name(kind), cycle, message);
  endtask

  // copies that replay the case
  bit replaying [COPIES];

  // stimulus records
  int           obs_cycle [$];
  logic [139:0] obs_word [$];
  int           chain_cycle [$];
  logic [75:0]  chain_word [$];
  bit           chain_known [$];
  logic [63:0]  chain_expect [$];
  int           reset_cycle [$];
  bit           reset_axi [$];
  bit           reset_level [$];
  int           axi_cycle [$];
  int           axi_copy [$];
  bit           axi_write [$];
  logic [15:0]  axi_address [$];
  logic [31:0]  axi_data [$];
  logic [31:0]  axi_mask [$];
  logic [1:0]   axi_response [$];
  bit           axi_paired [$];
  int           wait_cycle [$];
  int           irq_cycle [$];
  bit           irq_level [$];
  int           mark_cycle [$];
  int           mark_kind [$];
  int           end_cycle;
  bit           end_seen;

  // expected records
  int           lane_cycle [$];
  logic [2:0]   lane_value [$];
  int           coef_cycle [$];
  logic [17:0]  coef_word [$];
  int           chout_cycle [$];
  logic [74:0]  chout_word [$];

  function automatic bit skip_line(string line);
    string token;
    if ($sscanf(line, "%s", token) != 1)
      return 1'b1;
    return token.substr(0, 0) == "#";
  endfunction

  task automatic load_stimulus(string path);
    int          file;
    string       line;
    string       kind;
    string       text;
    int          number;
    int          previous_cycle;
    int          cycle;
    int          fields;
    int          first;
    int          second;
    logic [55:0] adc;
    logic [63:0] eq;
    logic [15:0] dec;
    logic [15:0] address;
    logic [31:0] data;
    logic [31:0] mask;
    logic [8:0]  slot;
    int          response;
    int          axi_previous;
    bit          write_previous;
    bit          paired;

    file = $fopen(path, "r");
    if (file == 0) begin
      fail(KIND_STIMULUS, 0, $sformatf("cannot open %s", path));
      return;
    end

    number = 0;
    previous_cycle = 0;
    axi_previous = -1;
    write_previous = 1'b0;
    end_seen = 1'b0;
    while ($fgets(line, file) > 0) begin
      number++;
      if (skip_line(line))
        continue;
      fields = $sscanf(line, "%d %s", cycle, kind);
      if (fields != 2 || cycle < 0) begin
        fail(KIND_STIMULUS, 0, $sformatf("%s line %0d unreadable", path, number));
        continue;
      end
      if (cycle < previous_cycle)
        fail(KIND_STIMULUS, cycle, $sformatf("%s line %0d is not sorted by cycle", path, number));
      previous_cycle = cycle;
      if (end_seen) begin
        fail(KIND_STIMULUS, cycle, $sformatf("%s line %0d follows END", path, number));
        continue;
      end

      if (kind == "OBS") begin
        fields = $sscanf(line, "%d %s %d %d %h %h %h", cycle, kind, first, second, adc, eq, dec);
        if (fields != 7)
          fail(KIND_STIMULUS, cycle, $sformatf("%s line %0d: bad OBS", path, number));
        if (obs_cycle.size() > 0 && obs_cycle[obs_cycle.size() - 1] == cycle)
          fail(KIND_STIMULUS, cycle, $sformatf("%s line %0d: a second OBS in one cycle", path, number));
        obs_cycle.push_back(cycle);
        obs_word.push_back({first[0], second[2:0], adc, eq, dec});
      end
      else if (kind == "CHAIN") begin
        fields = $sscanf(line, "%d %s %d %d %h %h", cycle, kind, first, second, slot, eq);
        if (fields != 6)
          fail(KIND_STIMULUS, cycle, $sformatf("%s line %0d: bad CHAIN", path, number));
        if (cycle < COPY_CYCLES)
          fail(KIND_STIMULUS, cycle, $sformatf("%s line %0d: CHAIN too early for the north copy", path, number));
        if (replaying[0])
          fail(KIND_STIMULUS, cycle, $sformatf("%s line %0d: CHAIN while every copy replays the case", path, number));
        if (chain_cycle.size() > 0 && chain_cycle[chain_cycle.size() - 1] == cycle - COPY_CYCLES)
          fail(KIND_STIMULUS, cycle, $sformatf("%s line %0d: a second CHAIN in one cycle", path, number));
        // the case gives the cycle at the middle copy, which the north copy delays by three
        chain_cycle.push_back(cycle - COPY_CYCLES);
        chain_word.push_back({1'b1, first[0], second[0], slot, eq});
        chain_known.push_back(1'b0);
        chain_expect.push_back(eq);
      end
      else if (kind == "RST") begin
        fields = $sscanf(line, "%d %s %s %d", cycle, kind, text, first);
        if (fields != 4 || (text != "core" && text != "axi"))
          fail(KIND_STIMULUS, cycle, $sformatf("%s line %0d: bad RST", path, number));
        reset_cycle.push_back(cycle);
        reset_axi.push_back(text == "axi");
        reset_level.push_back(first[0]);
      end
      else if (kind == "AXW" || kind == "AXR") begin
        fields = $sscanf(line, "%d %s %h %h %h %d", cycle, kind, address, data, mask, response);
        if (fields != 6)
          fail(KIND_STIMULUS, cycle, $sformatf("%s line %0d: bad %s", path, number, kind));
        if (cycle % 2 != 0)
          fail(KIND_STIMULUS, cycle, $sformatf("%s line %0d: AXI start in an odd core cycle", path, number));
        // a read may share its cycle with the write before it, and the two are driven together
        paired = 1'b0;
        if (axi_previous == cycle) begin
          if (kind == "AXR" && write_previous)
            paired = 1'b1;
          else
            fail(KIND_STIMULUS, cycle, $sformatf("%s line %0d: a second transaction in one cycle", path, number));
        end
        axi_previous = cycle;
        write_previous = kind == "AXW" && !paired;
        for (int copy = 0; copy < COPIES; copy++) begin
          if (replaying[copy]) begin
            axi_paired.push_back(paired);
            axi_cycle.push_back(cycle);
            axi_copy.push_back(copy);
            axi_write.push_back(kind == "AXW");
            axi_address.push_back(address);
            axi_data.push_back(data);
            axi_mask.push_back(mask);
            axi_response.push_back(response[1:0]);
          end
        end
      end
      else if (kind == "AXWAIT") begin
        wait_cycle.push_back(cycle);
      end
      else if (kind == "IRQ") begin
        fields = $sscanf(line, "%d %s %d", cycle, kind, first);
        if (fields != 3)
          fail(KIND_STIMULUS, cycle, $sformatf("%s line %0d: bad IRQ", path, number));
        if (irq_cycle.size() > 0 && irq_cycle[irq_cycle.size() - 1] == cycle)
          fail(KIND_STIMULUS, cycle, $sformatf("%s line %0d: a second IRQ in one cycle", path, number));
        irq_cycle.push_back(cycle);
        irq_level.push_back(first[0]);
      end
      else if (kind == "MARK") begin
        fields = $sscanf(line, "%d %s %s", cycle, kind, text);
        if (fields != 3)
          fail(KIND_STIMULUS, cycle, $sformatf("%s line %0d: bad MARK", path, number));
        mark_cycle.push_back(cycle);
        if (text == "corr_begin")
          mark_kind.push_back(MARK_CORR_BEGIN);
        else if (text == "corr_end")
          mark_kind.push_back(MARK_CORR_END);
        else if (text == "hist_begin")
          mark_kind.push_back(MARK_HIST_BEGIN);
        else if (text == "hist_end")
          mark_kind.push_back(MARK_HIST_END);
        else if (text == "lms_last")
          mark_kind.push_back(MARK_LMS_LAST);
        else if (text == "apply_held")
          mark_kind.push_back(MARK_APPLY_HELD);
        else if (text == "apply_bound")
          mark_kind.push_back(MARK_APPLY_BOUND);
        else
          mark_kind.push_back(MARK_OTHER);
      end
      else if (kind == "END") begin
        end_cycle = cycle;
        end_seen = 1'b1;
      end
      else begin
        fail(KIND_STIMULUS, cycle, $sformatf("%s line %0d: unknown record %s", path, number, kind));
      end
    end
    $fclose(file);

    if (!end_seen)
      fail(KIND_STIMULUS, 0, $sformatf("%s has no END", path));
  endtask

  task automatic load_expected(string path);
    int          file;
    string       line;
    string       kind;
    int          number;
    int          previous_cycle;
    int          cycle;
    int          fields;
    int          first;
    int          second;
    logic [4:0]  tap;
    logic [9:0]  value;
    logic [8:0]  slot;
    logic [63:0] data;

    file = $fopen(path, "r");
    if (file == 0) begin
      fail(KIND_STIMULUS, 0, $sformatf("cannot open %s", path));
      return;
    end

    number = 0;
    previous_cycle = 0;
    while ($fgets(line, file) > 0) begin
      number++;
      if (skip_line(line))
        continue;
      fields = $sscanf(line, "%d %s", cycle, kind);
      if (fields != 2 || cycle < 0) begin
        fail(KIND_STIMULUS, 0, $sformatf("%s line %0d unreadable", path, number));
        continue;
      end
      if (cycle < previous_cycle)
        fail(KIND_STIMULUS, cycle, $sformatf("%s line %0d is not sorted by cycle", path, number));
      previous_cycle = cycle;

      if (kind == "LANE") begin
        fields = $sscanf(line, "%d %s %d", cycle, kind, first);
        if (fields != 3)
          fail(KIND_STIMULUS, cycle, $sformatf("%s line %0d: bad LANE", path, number));
        if (lane_cycle.size() > 0 && lane_cycle[lane_cycle.size() - 1] == cycle)
          fail(KIND_STIMULUS, cycle, $sformatf("%s line %0d: a second LANE in one cycle", path, number));
        lane_cycle.push_back(cycle);
        lane_value.push_back(first[2:0]);
      end
      else if (kind == "COEF") begin
        fields = $sscanf(line, "%d %s %d %h %h", cycle, kind, first, tap, value);
        if (fields != 5)
          fail(KIND_STIMULUS, cycle, $sformatf("%s line %0d: bad COEF", path, number));
        if (coef_cycle.size() > 0 && coef_cycle[coef_cycle.size() - 1] == cycle)
          fail(KIND_STIMULUS, cycle, $sformatf("%s line %0d: a second COEF in one cycle", path, number));
        coef_cycle.push_back(cycle);
        coef_word.push_back({first[2:0], tap, value});
      end
      else if (kind == "CHOUT") begin
        fields = $sscanf(line, "%d %s %d %d %h %h", cycle, kind, first, second, slot, data);
        if (fields != 6)
          fail(KIND_STIMULUS, cycle, $sformatf("%s line %0d: bad CHOUT", path, number));
        if (chout_cycle.size() > 0 && chout_cycle[chout_cycle.size() - 1] == cycle + COPY_CYCLES)
          fail(KIND_STIMULUS, cycle, $sformatf("%s line %0d: a second CHOUT in one cycle", path, number));
        // and the south copy delays its output by three more
        chout_cycle.push_back(cycle + COPY_CYCLES);
        chout_word.push_back({first[0], second[0], slot, data});
      end
      else if (kind == "QUIET") begin
      end
      else begin
        fail(KIND_STIMULUS, cycle, $sformatf("%s line %0d: unknown record %s", path, number, kind));
      end
    end
    $fclose(file);
  endtask

  // scenarios after the case
  int scenario_first;
  int scenario_last;
  int slots_words;
  int slots_inserted;
  bit slots_quiet;

  logic [63:0] summary_sent [8 * COPIES];
  logic [63:0] summary_seen [8 * COPIES];
  bit          summary_taken [8 * COPIES];

  task automatic add_axi(int cycle, int copy, bit write, logic [15:0] address, logic [31:0] data, logic [31:0] mask);
    axi_cycle.push_back(cycle);
    axi_copy.push_back(copy);
    axi_write.push_back(write);
    axi_address.push_back(address);
    axi_data.push_back(data);
    axi_mask.push_back(mask);
    axi_response.push_back(2'd0);
    axi_paired.push_back(1'b0);
  endtask

  task automatic add_reset(int cycle, bit axi, bit level);
    reset_cycle.push_back(cycle);
    reset_axi.push_back(axi);
    reset_level.push_back(level);
  endtask

  task automatic add_word(int cycle, bit valid, bit start, bit freeze, logic [8:0] slot, bit inserted);
    logic [63:0] data;

    data = {16'hc01a, 7'd0, slot, 32'(cycle)};
    chain_cycle.push_back(cycle);
    chain_word.push_back({valid, start, freeze, slot, data});
    chain_known.push_back(1'b1);
    chain_expect.push_back(inserted ? 64'd0 : data);
    if (valid)
      slots_words++;
    if (inserted)
      slots_inserted++;
  endtask

  // copy k owns slots 8k to 8k + 7, and every summary is 0 after the reset because no visit runs
  task automatic plan_slots(int first);
    int         cycle;
    logic [8:0] slot;

    add_reset(first, 1'b0, 1'b0);
    add_reset(first, 1'b1, 1'b0);
    add_reset(first + 16, 1'b0, 1'b1);
    add_reset(first + 16, 1'b1, 1'b1);

    cycle = first + 40;
    for (int copy = 0; copy < COPIES; copy++)
      add_axi(cycle, copy, 1'b1, ADDRESS_CHAIN, 32'(8 * copy), 32'hf);
    cycle += 20;
    for (int copy = 0; copy < COPIES; copy++)
      add_axi(cycle, copy, 1'b1, ADDRESS_CONTROL, 32'h4, 32'hf);
    cycle += 20;
    for (int copy = 0; copy < COPIES; copy++)
      add_axi(cycle, copy, 1'b1, ADDRESS_COMMAND, 32'h1, 32'hf);
    cycle += 20;
    for (int copy = 0; copy < COPIES; copy++)
      add_axi(cycle, copy, 1'b0, ADDRESS_STATUS, 32'h0, 32'hc00);

    // own slots before the start word pass unchanged
    cycle += 20;
    add_word(cycle, 1'b1, 1'b0, 1'b0, 9'h003, 1'b0);
    add_word(cycle + 1, 1'b1, 1'b0, 1'b0, 9'h00c, 1'b0);
    add_word(cycle + 2, 1'b1, 1'b0, 1'b0, 9'h015, 1'b0);
    add_word(cycle + 4, 1'b1, 1'b1, 1'b0, 9'h006, 1'b1);
    cycle += 5;
    for (int number = 0; number < 32; number++) begin
      slot = 9'(number);
      add_word(cycle, 1'b1, 1'b0, number % 4 == 3, slot, number < 8 * COPIES);
      cycle++;
    end

    // slots whose upper bits differ, and an invalid word in an own slot
    add_word(cycle, 1'b1, 1'b0, 1'b0, 9'h108, 1'b0);
    add_word(cycle + 1, 1'b1, 1'b0, 1'b0, 9'h0d1, 1'b0);
    add_word(cycle + 2, 1'b1, 1'b0, 1'b0, 9'h1ff, 1'b0);
    add_word(cycle + 3, 1'b0, 1'b0, 1'b0, 9'h00a, 1'b0);
    add_word(cycle + 4, 1'b1, 1'b0, 1'b1, 9'h011, 1'b1);
    cycle += 4;

    cycle += COLUMN_CYCLES + 12;
    cycle += cycle % 2;
    for (int copy = 0; copy < COPIES; copy++)
      add_axi(cycle, copy, 1'b0, ADDRESS_STATUS, 32'hc00, 32'hc00);
    scenario_last = cycle + 40;
  endtask

  // every copy has replayed the same case, so the copies must hold the same summaries
  task automatic plan_summaries(int first);
    int          cycle;
    logic [63:0] data;

    cycle = first;
    for (int copy = 0; copy < COPIES; copy++)
      add_axi(cycle, copy, 1'b1, ADDRESS_CHAIN, 32'(8 * copy), 32'hf);
    cycle += 20;
    for (int copy = 0; copy < COPIES; copy++)
      add_axi(cycle, copy, 1'b1, ADDRESS_CONTROL, 32'h4, 32'hf);
    cycle += 20;
    for (int copy = 0; copy < COPIES; copy++)
      add_axi(cycle, copy, 1'b1, ADDRESS_COMMAND, 32'h1, 32'hf);

    cycle += 40;
    add_word(cycle, 1'b1, 1'b1, 1'b0, 9'h1ff, 1'b0);
    for (int slot = 0; slot < 8 * COPIES; slot++) begin
      cycle++;
      data = {16'hc01a, 7'd0, 9'(slot), 32'(cycle)};
      summary_sent[slot] = data;
      chain_cycle.push_back(cycle);
      chain_word.push_back({1'b1, 1'b0, 1'b0, 9'(slot), data});
      chain_known.push_back(1'b0);
      chain_expect.push_back(data);
    end
    scenario_last = cycle + COLUMN_CYCLES + 20;
  endtask

  task automatic check_summaries(int cycle);
    int slot;

    for (int lane = 0; lane < 8; lane++) begin
      for (int copy = 0; copy < COPIES; copy++) begin
        slot = 8 * copy + lane;
        if (!summary_taken[slot])
          fail(KIND_CHAIN_DATA, cycle, $sformatf("no word of slot %0d at the south pins", slot));
        else if (summary_seen[slot] === summary_sent[slot])
          fail(KIND_CHAIN_DATA, cycle, $sformatf("copy %0d did not insert the summary of lane %0d", copy, lane));
        else if (summary_seen[slot] !== summary_seen[8 * MIDDLE + lane])
          fail(KIND_CHAIN_DATA, cycle, $sformatf("copy %0d: lane %0d summary %h, middle copy %h", copy, lane, summary_seen[slot], summary_seen[8 * MIDDLE + lane]));
      end
      $display("lane %0d summary %h", lane, summary_seen[8 * MIDDLE + lane]);
    end
  endtask

  // clocks
  real period_ns;
  int  period_ps;
  real high_ns;
  real low_ns;
  int  edge_index;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ns = (period_ps / 2) / 1000.0;
    low_ns = (period_ps - period_ps / 2) / 1000.0;

    // axi_clk rises with every even core edge and falls with every odd one
    edge_index = 0;
    forever begin
      clk = 1'b1;
      axi_clk = edge_index % 2 == 0;
      #(high_ns);
      clk = 1'b0;
      #(low_ns);
      edge_index++;
    end
  end

  // record pointers
  int obs_index;
  int chain_index;
  int reset_index;
  int axi_index;
  int wait_index;
  int irq_index;
  int mark_index;
  int lane_index;
  int coef_index;
  int chout_index;

  // pin history, bit i is cycle k - i
  logic [15:0] core_reset_history;
  logic [15:0] axi_reset_history;
  bit          core_checks_on;
  bit          axi_checks_on;

  logic [75:0] north_word [16];
  bit          north_known [16];
  logic [63:0] north_expect [16];
  logic [2:0]  lane_expected;

  // axi masters, one a copy
  bit          axi_open [COPIES];
  bit          axi_is_write [COPIES];
  bit          address_done [COPIES];
  bit          data_done [COPIES];
  int          axi_started [COPIES];
  logic [15:0] axi_open_address [COPIES];
  logic [31:0] axi_open_data [COPIES];
  logic [31:0] axi_open_mask [COPIES];
  logic [1:0]  axi_open_response [COPIES];
  bit          drop_address [COPIES];
  bit          drop_data [COPIES];
  bit          drop_read [COPIES];
  bit          stall_open [COPIES];
  int          stall_left [COPIES];
  bit          stall_seen [COPIES];
  logic [33:0] stall_held [COPIES];
  bit          stall_release [COPIES];
  int          stalled_at [COPIES];
  int          stalls;
  int          transactions;

  // a read driven in the cycle of a write waits until the write is answered
  bit          read_queued [COPIES];
  int          queued_started [COPIES];
  logic [15:0] queued_address [COPIES];
  logic [31:0] queued_data [COPIES];
  logic [31:0] queued_mask [COPIES];
  logic [1:0]  queued_response [COPIES];
  int          pairs;
  int          dropped;

  // probes, answered outside the transaction count
  bit          probing;
  bit          probe_open [COPIES];
  int          probes;
  int          probe_answers;
  int          probe_word;
  int          copy_checks;

  logic [5:0]  axi_outputs_even [COPIES];
  logic [33:0] read_even [COPIES];
  logic [1:0]  write_even [COPIES];

  // measurements
  bit          need_capability;
  bit          capability_seen;
  logic [31:0] capability;
  int          latency_open [$];
  int          latency_worst;
  int          latency_count;
  int          coef_writes;
  int          chain_words;
  int          responses;
  int          irq_checks;
  int          wait_checks;
  int          core_quiet_cycles;
  int          axi_quiet_cycles;
  int          ready_checks;
  logic [2:0]  lane_previous;
  int          lane_change_cycle [$];

  function automatic bit bank_window(logic [15:0] address);
    return address >= 16'h4000 && address < 16'h6800;
  endfunction

  function automatic bit core_served(logic [15:0] address);
    return bank_window(address) || address[15:2] == 14'h0010 || address[15:2] == 14'h0011;
  endfunction

  function automatic bit any_open();
    return axi_open[0] || axi_open[1] || axi_open[2] || read_queued[0] || read_queued[1] || read_queued[2];
  endfunction

  // first cycle after a start in which this copy's master or a reset needs the slave idle
  function automatic int next_axi_need(int copy, int cycle);
    int need;
    need = end_cycle;
    for (int a = axi_index + 1; a < axi_cycle.size() && axi_cycle[a] < need; a++) begin
      if (axi_copy[a] == copy)
        need = axi_cycle[a];
    end
    for (int w = wait_index; w < wait_cycle.size(); w++) begin
      if (wait_cycle[w] >= cycle) begin
        if (wait_cycle[w] < need)
          need = wait_cycle[w];
        break;
      end
    end
    if (reset_index < reset_cycle.size() && reset_cycle[reset_index] < need)
      need = reset_cycle[reset_index];
    return need;
  endfunction

  function automatic int stall_length(int copy, int cycle, logic [15:0] address);
    int room;
    if (core_served(address) || transactions - stalled_at[copy] < STALL_EVERY * COPIES)
      return 0;
    room = (next_axi_need(copy, cycle) - cycle - REGISTER_ACCESS_CYCLES) / 2;
    return room < 0 ? 0 : room > STALL_AXI_CYCLES ? STALL_AXI_CYCLES : room;
  endfunction

  task automatic start_transaction(int copy, int cycle, bit write, logic [15:0] address, logic [31:0] data, logic [31:0] mask, logic [1:0] response, int stall);
    axi_open[copy] = 1'b1;
    axi_is_write[copy] = write;
    address_done[copy] = 1'b0;
    data_done[copy] = 1'b0;
    axi_started[copy] = cycle;
    axi_open_address[copy] = address;
    axi_open_data[copy] = data;
    axi_open_mask[copy] = mask;
    axi_open_response[copy] = response;
    transactions++;

    // READY stays low for the first stall cycles of the response, which must hold meanwhile
    stall_open[copy] = stall > 0;
    stall_left[copy] = stall;
    stall_seen[copy] = 1'b0;
    if (stall > 0) begin
      stalls++;
      stalled_at[copy] = transactions;
      if (write)
        s_axi_bready[copy] = 1'b0;
      else
        s_axi_rready[copy] = 1'b0;
    end

    if (write) begin
      s_axi_awaddr[copy] = address;
      s_axi_wdata[copy] = data;
      s_axi_wstrb[copy] = mask[3:0];
      s_axi_awvalid[copy] = 1'b1;
      s_axi_wvalid[copy] = 1'b1;
    end
    else begin
      s_axi_araddr[copy] = address;
      s_axi_arvalid[copy] = 1'b1;
    end
  endtask

  task automatic queue_read(int copy, int cycle, logic [15:0] address, logic [31:0] data, logic [31:0] mask, logic [1:0] response);
    read_queued[copy] = 1'b1;
    queued_started[copy] = cycle;
    queued_address[copy] = address;
    queued_data[copy] = data;
    queued_mask[copy] = mask;
    queued_response[copy] = response;
    transactions++;
    pairs++;
    s_axi_araddr[copy] = address;
    s_axi_arvalid[copy] = 1'b1;
  endtask

  task automatic open_queued(int copy);
    axi_open[copy] = 1'b1;
    axi_is_write[copy] = 1'b0;
    address_done[copy] = 1'b0;
    data_done[copy] = 1'b0;
    axi_started[copy] = queued_started[copy];
    axi_open_address[copy] = queued_address[copy];
    axi_open_data[copy] = queued_data[copy];
    axi_open_mask[copy] = queued_mask[copy];
    axi_open_response[copy] = queued_response[copy];
    stall_open[copy] = 1'b0;
    stall_left[copy] = 0;
    stall_seen[copy] = 1'b0;
    read_queued[copy] = 1'b0;
  endtask

  // the read that waits with the write of this record, which follows the writes of the other copies
  function automatic bit paired_next(int index);
    for (int a = index + 1; a < axi_cycle.size() && axi_cycle[a] == axi_cycle[index]; a++) begin
      if (axi_paired[a] && axi_copy[a] == axi_copy[index])
        return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic abandon_transaction(int copy);
    axi_open[copy] = 1'b0;
    probe_open[copy] = 1'b0;
    read_queued[copy] = 1'b0;
    stall_open[copy] = 1'b0;
    stall_seen[copy] = 1'b0;
    stall_release[copy] = 1'b0;
    s_axi_bready[copy] = 1'b1;
    s_axi_rready[copy] = 1'b1;
    s_axi_awvalid[copy] = 1'b0;
    s_axi_wvalid[copy] = 1'b0;
    s_axi_arvalid[copy] = 1'b0;
    drop_address[copy] = 1'b0;
    drop_data[copy] = 1'b0;
    drop_read[copy] = 1'b0;
  endtask

  function automatic bit every_copy();
    for (int copy = 0; copy < COPIES; copy++)
      if (!replaying[copy])
        return 1'b0;
    return 1'b1;
  endfunction

  // no AXI record, bank wait or reset within PROBE_ROOM cycles
  function automatic bit probe_room(int cycle);
    if (axi_index < axi_cycle.size() && axi_cycle[axi_index] - cycle <= PROBE_ROOM)
      return 1'b0;
    if (reset_index < reset_cycle.size() && reset_cycle[reset_index] - cycle <= PROBE_ROOM)
      return 1'b0;
    for (int w = wait_index; w < wait_cycle.size(); w++)
      if (wait_cycle[w] >= cycle)
        return wait_cycle[w] - cycle > PROBE_ROOM;
    return 1'b1;
  endfunction

  task automatic start_probe(int copy, int cycle, logic [15:0] address);
    axi_open[copy] = 1'b1;
    axi_is_write[copy] = 1'b0;
    address_done[copy] = 1'b0;
    data_done[copy] = 1'b0;
    axi_started[copy] = cycle;
    axi_open_address[copy] = address;
    axi_open_data[copy] = '0;
    axi_open_mask[copy] = '0;
    axi_open_response[copy] = 2'd0;
    stall_open[copy] = 1'b0;
    stall_left[copy] = 0;
    stall_seen[copy] = 1'b0;
    probe_open[copy] = 1'b1;
    s_axi_araddr[copy] = address;
    s_axi_arvalid[copy] = 1'b1;
  endtask

  // the same read on every copy, of a word of the active lane in its correlation bank
  task automatic probe(int cycle, bit active);
    logic [2:0]  lane;
    logic [15:0] address;

    if (!probing || !active || cycle % 2 != 0 || !core_checks_on || !axi_checks_on)
      return;
    if (!rst_n || !axi_rst_n || any_open() || !probe_room(cycle))
      return;
    lane = dsp_lane_sel[MIDDLE];
    address = 16'h4000 + {4'd0, lane[2], 11'd0} + {5'd0, lane[1:0], 6'(probe_word), 3'd0};
    probe_word++;
    probes++;
    for (int copy = 0; copy < COPIES; copy++)
      start_probe(copy, cycle, address);
  endtask

  // inputs for cycle k, shortly after edge k
  task automatic drive(int cycle, bit active);
    logic [140:0] obs;
    logic [75:0]  north;
    int           copy;

    while (reset_index < reset_cycle.size() && reset_cycle[reset_index] == cycle) begin
      if (reset_axi[reset_index]) begin
        axi_rst_n = reset_level[reset_index];
        for (int other = 0; other < COPIES; other++) begin
          if (!reset_level[reset_index] && axi_open[other]) begin
            $display("note: AXI reset in cycle %0d abandons the transaction of copy %0d from cycle %0d", cycle, other, axi_started[other]);
            if (axi_open_response[other] !== NO_RESPONSE || read_queued[other])
              fail(KIND_STIMULUS, cycle, $sformatf("copy %0d: AXI reset while the transaction to %h from cycle %0d waits for a response",
                   other, axi_open_address[other], axi_started[other]));
            else
              dropped++;
            abandon_transaction(other);
          end
        end
      end
      else begin
        rst_n = reset_level[reset_index];
      end
      reset_index++;
    end
    core_reset_history = {core_reset_history[14:0], ~rst_n};
    axi_reset_history = {axi_reset_history[14:0], ~axi_rst_n};

    obs = '0;
    if (obs_index < obs_cycle.size() && obs_cycle[obs_index] == cycle) begin
      obs = {1'b1, obs_word[obs_index]};
      obs_index++;
    end
    for (int other = 0; other < COPIES; other++) begin
      if (replaying[other])
        {dsp_obs_valid[other], dsp_obs_last[other], dsp_obs_lane[other], dsp_obs_adc[other], dsp_obs_eq[other], dsp_obs_dec[other]} = obs;
    end

    // chain words at the north pins
    north = '0;
    north_known[cycle % 16] = 1'b1;
    north_expect[cycle % 16] = '0;
    if (chain_index < chain_cycle.size() && chain_cycle[chain_index] == cycle) begin
      north = chain_word[chain_index];
      north_known[cycle % 16] = chain_known[chain_index];
      north_expect[cycle % 16] = chain_expect[chain_index];
      chain_index++;
    end
    {chain_in_valid, chain_in_start, chain_in_freeze, chain_in_slot, chain_in_data} = north;
    north_word[cycle % 16] = north;

    for (int other = 0; other < COPIES; other++) begin
      if (drop_address[other])
        s_axi_awvalid[other] = 1'b0;
      if (drop_data[other])
        s_axi_wvalid[other] = 1'b0;
      if (drop_read[other])
        s_axi_arvalid[other] = 1'b0;
      drop_address[other] = 1'b0;
      drop_data[other] = 1'b0;
      drop_read[other] = 1'b0;
      if (stall_release[other]) begin
        s_axi_bready[other] = 1'b1;
        s_axi_rready[other] = 1'b1;
        stall_release[other] = 1'b0;
      end
    end

    while (axi_index < axi_cycle.size() && axi_cycle[axi_index] == cycle) begin
      copy = axi_copy[axi_index];
      if (axi_paired[axi_index]) begin
        if (axi_open[copy] && axi_is_write[copy] && axi_started[copy] == cycle)
          queue_read(copy, cycle, axi_address[axi_index], axi_data[axi_index], axi_mask[axi_index], axi_response[axi_index]);
      end
      else if (axi_open[copy] || read_queued[copy])
        fail(KIND_AXWAIT, cycle, $sformatf("copy %0d: transaction to %h due, the one from cycle %0d is still open", copy, axi_address[axi_index], axi_started[copy]));
      else if (cycle % 2 == 0)
        start_transaction(copy, cycle, axi_write[axi_index], axi_address[axi_index], axi_data[axi_index], axi_mask[axi_index], axi_response[axi_index],
                          paired_next(axi_index) ? 0 : stall_length(copy, cycle, axi_address[axi_index]));
      axi_index++;
    end

    if (!active && !axi_open[MIDDLE] && !capability_seen && cycle % 2 == 0 && need_capability)
      start_transaction(MIDDLE, cycle, 1'b0, ADDRESS_CAPABILITY, 32'h0, 32'h0, 2'd0, 0);

    probe(cycle, active);

    while (mark_index < mark_cycle.size() && mark_cycle[mark_index] == cycle) begin
      if (mark_kind[mark_index] == MARK_LMS_LAST) begin
        if (!(dsp_obs_valid[MIDDLE] && dsp_obs_last[MIDDLE]))
          fail(KIND_STIMULUS, cycle, "lms_last mark without a last word");
        latency_open.push_back(cycle);
      end
      mark_index++;
    end
  endtask

  // handshakes and responses of one copy's AXI port
  task automatic check_axi(int copy, int cycle, bit core_ready_quiet, bit axi_grace);
    logic [5:0] axi_outputs;
    bit         response;

    axi_outputs = {s_axi_awready[copy], s_axi_wready[copy], s_axi_bvalid[copy], s_axi_arready[copy], s_axi_rvalid[copy], irq[copy]};

    // outputs hold for the whole AXI cycle
    if (cycle % 2 == 0) begin
      axi_outputs_even[copy] = axi_outputs;
      write_even[copy] = s_axi_bresp[copy];
      read_even[copy] = {s_axi_rresp[copy], s_axi_rdata[copy]};
    end
    else if (axi_checks_on && !axi_grace) begin
      if (axi_outputs !== axi_outputs_even[copy] ||
          (s_axi_bvalid[copy] && axi_outputs_even[copy][3] && s_axi_bresp[copy] !== write_even[copy]) ||
          (s_axi_rvalid[copy] && axi_outputs_even[copy][1] && {s_axi_rresp[copy], s_axi_rdata[copy]} !== read_even[copy]))
        fail(KIND_AXI_PHASE, cycle, $sformatf("copy %0d: AXI outputs changed between the core cycles of one AXI cycle: awready wready bvalid arready rvalid irq %b then %b",
             copy, axi_outputs_even[copy], axi_outputs));
    end

    // a port with nothing to do stays quiet
    if (axi_checks_on && !axi_grace && !axi_open[copy] &&
        {s_axi_awready[copy], s_axi_wready[copy], s_axi_arready[copy]} !== 3'd0)
      fail(KIND_IDLE_COPY, cycle, $sformatf("copy %0d: awready %b wready %b arready %b with no transaction",
           copy, s_axi_awready[copy], s_axi_wready[copy], s_axi_arready[copy]));

    if (cycle % 2 == 0)
      return;

    // handshakes at the AXI edge that ends this cycle
    if (axi_open[copy] && core_ready_quiet && core_served(axi_open_address[copy])) begin
      ready_checks++;
      if (axi_is_write[copy] && (s_axi_awready[copy] === 1'b1 || s_axi_wready[copy] === 1'b1))
        fail(KIND_RESET_READY, cycle, $sformatf("copy %0d: write to %h: awready %b wready %b while the core reset is asserted",
             copy, axi_open_address[copy], s_axi_awready[copy], s_axi_wready[copy]));
      if (!axi_is_write[copy] && bank_window(axi_open_address[copy]) && s_axi_arready[copy] === 1'b1)
        fail(KIND_RESET_READY, cycle, $sformatf("copy %0d: read of %h: arready high while the core reset is asserted", copy, axi_open_address[copy]));
    end

    if (axi_open[copy] && axi_is_write[copy] && !address_done[copy] && !data_done[copy] && s_axi_awready[copy] !== s_axi_wready[copy])
      fail(KIND_AXI_PROTOCOL, cycle, $sformatf("copy %0d: write to %h: awready %b and wready %b differ",
           copy, axi_open_address[copy], s_axi_awready[copy], s_axi_wready[copy]));

    if (read_queued[copy] && s_axi_arready[copy] === 1'b1)
      fail(KIND_AXI_PROTOCOL, cycle, $sformatf("copy %0d: read of %h accepted before the write to %h that waited with it was answered",
           copy, queued_address[copy], axi_open_address[copy]));

    response = 1'b0;
    if (s_axi_bvalid[copy] === 1'b1) begin
      if (axi_open[copy] && axi_is_write[copy] && address_done[copy] && data_done[copy]) begin
        response = 1'b1;
        if (axi_open_response[copy] === NO_RESPONSE)
          fail(KIND_AXI_PROTOCOL, cycle, $sformatf("copy %0d: response to the write to %h from cycle %0d, which the AXI reset ends",
               copy, axi_open_address[copy], axi_started[copy]));
        else if (s_axi_bresp[copy] !== axi_open_response[copy])
          fail(KIND_BRESP, cycle, $sformatf("copy %0d: write to %h from cycle %0d: expected %0d, seen %0d",
               copy, axi_open_address[copy], axi_started[copy], axi_open_response[copy], s_axi_bresp[copy]));
      end
      else if (axi_checks_on && !axi_grace) begin
        fail(KIND_AXI_PROTOCOL, cycle, $sformatf("copy %0d: BVALID without a write waiting for its response", copy));
      end
    end
    if (s_axi_rvalid[copy] === 1'b1) begin
      if (axi_open[copy] && !axi_is_write[copy] && address_done[copy]) begin
        response = 1'b1;
        if (axi_open_response[copy] === NO_RESPONSE)
          fail(KIND_AXI_PROTOCOL, cycle, $sformatf("copy %0d: response to the read of %h from cycle %0d, which the AXI reset ends",
               copy, axi_open_address[copy], axi_started[copy]));
        else if (s_axi_rresp[copy] !== axi_open_response[copy])
          fail(KIND_RRESP, cycle, $sformatf("copy %0d: read of %h from cycle %0d: expected %0d, seen %0d",
               copy, axi_open_address[copy], axi_started[copy], axi_open_response[copy], s_axi_rresp[copy]));
        if ((s_axi_rdata[copy] & axi_open_mask[copy]) !== (axi_open_data[copy] & axi_open_mask[copy]))
          fail(KIND_RDATA, cycle, $sformatf("copy %0d: read of %h from cycle %0d: expected %h mask %h, seen %h",
               copy, axi_open_address[copy], axi_started[copy], axi_open_data[copy], axi_open_mask[copy], s_axi_rdata[copy]));
        if (copy == MIDDLE && axi_open_address[copy][15:2] == ADDRESS_CAPABILITY[15:2] && s_axi_rresp[copy] === 2'd0) begin
          capability_seen = 1'b1;
          capability = s_axi_rdata[copy];
        end
      end
      else if (axi_checks_on && !axi_grace) begin
        fail(KIND_AXI_PROTOCOL, cycle, $sformatf("copy %0d: RVALID without a read waiting for its data", copy));
      end
    end
    if (response && stall_open[copy]) begin
      if (stall_seen[copy] && (axi_is_write[copy] ? {32'd0, s_axi_bresp[copy]} : {s_axi_rresp[copy], s_axi_rdata[copy]}) !== stall_held[copy])
        fail(KIND_AXI_PROTOCOL, cycle, $sformatf("copy %0d: response to %h changed while READY was low", copy, axi_open_address[copy]));
      stall_seen[copy] = 1'b1;
      stall_held[copy] = axi_is_write[copy] ? {32'd0, s_axi_bresp[copy]} : {s_axi_rresp[copy], s_axi_rdata[copy]};
      if (stall_left[copy] > 0) begin
        response = 1'b0;
        stall_left[copy]--;
        if (stall_left[copy] == 0)
          stall_release[copy] = 1'b1;
      end
    end
    else if (!response && stall_seen[copy] && axi_open[copy]) begin
      fail(KIND_AXI_PROTOCOL, cycle, $sformatf("copy %0d: response to %h withdrawn before READY", copy, axi_open_address[copy]));
    end
    if (response) begin
      if (probe_open[copy] && copy == MIDDLE)
        probe_answers++;
      else if (!probe_open[copy])
        responses++;
      probe_open[copy] = 1'b0;
      axi_open[copy] = 1'b0;
      stall_open[copy] = 1'b0;
      stall_seen[copy] = 1'b0;
      if (read_queued[copy])
        open_queued(copy);
    end
    else if (axi_open[copy]) begin
      if (axi_is_write[copy] && s_axi_awvalid[copy] && s_axi_awready[copy] === 1'b1) begin
        address_done[copy] = 1'b1;
        drop_address[copy] = 1'b1;
      end
      if (axi_is_write[copy] && s_axi_wvalid[copy] && s_axi_wready[copy] === 1'b1) begin
        data_done[copy] = 1'b1;
        drop_data[copy] = 1'b1;
      end
      if (!axi_is_write[copy] && s_axi_arvalid[copy] && s_axi_arready[copy] === 1'b1) begin
        address_done[copy] = 1'b1;
        drop_read[copy] = 1'b1;
      end
    end
  endtask

  // AXI outputs of one copy, with the response fields only while they are valid
  function automatic logic [41:0] axi_answer(int copy);
    return {s_axi_awready[copy], s_axi_wready[copy], s_axi_bvalid[copy], s_axi_bvalid[copy] ? s_axi_bresp[copy] : 2'd0,
            s_axi_arready[copy], s_axi_rvalid[copy], s_axi_rvalid[copy] ? {s_axi_rresp[copy], s_axi_rdata[copy]} : 34'd0, irq[copy]};
  endfunction

  // a probe can read a word that no sweep has written since power-up, whose contents differ between the copies in
  // gate-level runs with a random initial state, so the copies' probe answers are compared without their data
  function automatic logic [41:0] copy_answer(int copy);
    logic [41:0] answer = axi_answer(copy);
    if (probe_open[copy])
      answer[32:1] = '0;
    return answer;
  endfunction

  // outputs of cycle k, just before edge k + 1
  task automatic sample(int cycle, bit active);
    logic [74:0] chain_seen;
    logic [74:0] chout_expected;
    logic [75:0] chain_passed;
    logic [17:0] coef_seen;
    logic [17:0] coef_expected;
    bit          coef_due;
    bit          south_active;
    bit          core_quiet;
    bit          core_ready_quiet;
    bit          axi_quiet;
    bit          axi_grace;
    int          entry;

    // two synchronizer flops and the output register put a core output in reset three
    // cycles after the pin and an AXI output five or six, checked with one cycle to spare
    core_quiet = core_reset_history[3] && core_reset_history[4];
    core_ready_quiet = &core_reset_history[CORE_READY_CYCLES - 1:0];
    if (cycle % 2 == 0)
      axi_quiet = axi_reset_history[5] && axi_reset_history[7];
    else
      axi_quiet = axi_reset_history[6] && axi_reset_history[8];
    axi_grace = |axi_reset_history[AXI_GRACE_CYCLES - 1:0] && !axi_quiet;
    if (core_quiet)
      core_checks_on = 1'b1;
    if (axi_quiet)
      axi_checks_on = 1'b1;
    south_active = cycle <= end_cycle + COPY_CYCLES;

    chain_seen = {chain_out_start, chain_out_freeze, chain_out_slot, chain_out_data};

    // lane select
    while (lane_index < lane_cycle.size() && lane_cycle[lane_index] <= cycle && active) begin
      lane_expected = lane_value[lane_index];
      lane_index++;
    end
    for (int copy = 0; copy < COPIES; copy++) begin
      if (replaying[copy] && active && core_checks_on && dsp_lane_sel[copy] !== lane_expected)
        fail(KIND_LANE, cycle, $sformatf("copy %0d: expected %0d, seen %0d", copy, lane_expected, dsp_lane_sel[copy]));
    end
    if (active && core_checks_on && dsp_lane_sel[MIDDLE] !== lane_previous) begin
      lane_change_cycle.push_back(cycle);
      lane_previous = dsp_lane_sel[MIDDLE];
    end

    // coefficient writes
    coef_due = active && coef_index < coef_cycle.size() && coef_cycle[coef_index] == cycle;
    if (coef_due && !core_checks_on)
      fail(KIND_STIMULUS, cycle, "COEF before the core reset has acted");
    coef_expected = coef_due ? coef_word[coef_index] : '0;
    for (int copy = 0; copy < COPIES; copy++) begin
      coef_seen = {dsp_coef_lane[copy], dsp_coef_tap[copy], dsp_coef_value[copy]};
      if (!replaying[copy] || !active || !core_checks_on)
        continue;
      if (coef_due && (dsp_coef_valid[copy] !== 1'b1 || coef_seen !== coef_expected))
        fail(KIND_COEF, cycle, $sformatf("copy %0d: expected lane %0d tap %0d value %h, seen valid %b lane %0d tap %0d value %h",
             copy, coef_expected[17:15], coef_expected[14:10], coef_expected[9:0],
             dsp_coef_valid[copy], dsp_coef_lane[copy], dsp_coef_tap[copy], dsp_coef_value[copy]));
      else if (!coef_due && dsp_coef_valid[copy] !== 1'b0)
        fail(KIND_COEF, cycle, $sformatf("copy %0d: expected no write, seen valid %b lane %0d tap %0d value %h",
             copy, dsp_coef_valid[copy], dsp_coef_lane[copy], dsp_coef_tap[copy], dsp_coef_value[copy]));
    end
    if (coef_due)
      coef_index++;

    // coefficient bus rules
    if (core_checks_on && dsp_coef_valid[MIDDLE] === 1'b1) begin
      coef_writes++;
      if (dsp_coef_lane[MIDDLE] !== dsp_lane_sel[MIDDLE])
        fail(KIND_COEF_RULE, cycle, $sformatf("write to lane %0d while lane select is %0d", dsp_coef_lane[MIDDLE], dsp_lane_sel[MIDDLE]));
      if (dsp_coef_tap[MIDDLE] > 5'd25)
        fail(KIND_COEF_RULE, cycle, $sformatf("write to unused tap %0d", dsp_coef_tap[MIDDLE]));
      else if (dsp_coef_tap[MIDDLE] >= 5'd16 && dsp_coef_tap[MIDDLE] <= 5'd20 && dsp_coef_value[MIDDLE][9:8] !== {2{dsp_coef_value[MIDDLE][7]}})
        fail(KIND_COEF_RULE, cycle, $sformatf("tap %0d value %h is not a sign-extended 8-bit value", dsp_coef_tap[MIDDLE], dsp_coef_value[MIDDLE]));
      else if (dsp_coef_tap[MIDDLE] >= 5'd21 && dsp_coef_tap[MIDDLE] <= 5'd24 && (dsp_coef_value[MIDDLE] > 10'd127 || dsp_coef_value[MIDDLE] == 10'd0))
        fail(KIND_COEF_RULE, cycle, $sformatf("tap %0d position %h out of range", dsp_coef_tap[MIDDLE], dsp_coef_value[MIDDLE]));
      else if (dsp_coef_tap[MIDDLE] == 5'd25 && dsp_coef_value[MIDDLE] > 10'd31)
        fail(KIND_COEF_RULE, cycle, $sformatf("CTLE code %h out of range", dsp_coef_value[MIDDLE]));
    end

    // coefficient latency
    if (core_checks_on && dsp_coef_valid[MIDDLE] === 1'b1) begin
      while (latency_open.size() > 0 && latency_open[0] < cycle) begin
        if (cycle - latency_open[0] > latency_worst)
          latency_worst = cycle - latency_open[0];
        latency_count++;
        void'(latency_open.pop_front());
      end
    end
    while (latency_open.size() > 0 && cycle - latency_open[0] >= LATENCY_BUDGET) begin
      fail(KIND_COEF_LATENCY, cycle, $sformatf("no coefficient write within %0d cycles of the lms_last word in cycle %0d", LATENCY_BUDGET, latency_open[0]));
      latency_worst = LATENCY_BUDGET + 1;
      void'(latency_open.pop_front());
    end

    // words of the middle copy at the south pins
    if (south_active && chout_index < chout_cycle.size() && chout_cycle[chout_index] == cycle) begin
      chout_expected = chout_word[chout_index];
      if (!core_checks_on)
        fail(KIND_STIMULUS, cycle, "CHOUT before the core reset has acted");
      else if (chain_out_valid !== 1'b1 || chain_seen !== chout_expected)
        fail(KIND_CHOUT, cycle, $sformatf("expected start %b freeze %b slot %h data %h, seen valid %b start %b freeze %b slot %h data %h",
             chout_expected[74], chout_expected[73], chout_expected[72:64], chout_expected[63:0],
             chain_out_valid, chain_out_start, chain_out_freeze, chain_out_slot, chain_out_data));
      chout_index++;
    end
    else if (south_active && core_checks_on && chain_out_valid !== 1'b0) begin
      fail(KIND_CHOUT, cycle, $sformatf("expected no word, seen start %b freeze %b slot %h data %h",
           chain_out_start, chain_out_freeze, chain_out_slot, chain_out_data));
    end

    // north to south, nine cycles, skipping words that the synchronized core reset can reach
    if (core_checks_on && cycle >= COLUMN_CYCLES && core_reset_history[12:0] == '0) begin
      entry = (cycle - COLUMN_CYCLES) % 16;
      chain_passed = north_word[entry];
      if (chain_out_valid !== chain_passed[75] || chain_seen[74:64] !== chain_passed[74:64])
        fail(KIND_CHAIN_LATENCY, cycle, $sformatf("word from cycle %0d: expected valid %b start %b freeze %b slot %h, seen valid %b start %b freeze %b slot %h",
             cycle - COLUMN_CYCLES, chain_passed[75], chain_passed[74], chain_passed[73], chain_passed[72:64],
             chain_out_valid, chain_out_start, chain_out_freeze, chain_out_slot));
      else if (north_known[entry] && chain_out_data !== north_expect[entry])
        fail(KIND_CHAIN_DATA, cycle, $sformatf("word from cycle %0d, valid %b slot %h: sent %h, expected %h, seen %h",
             cycle - COLUMN_CYCLES, chain_passed[75], chain_passed[72:64], chain_passed[63:0], north_expect[entry], chain_out_data));
      if (chain_passed[75])
        chain_words++;
    end

    // summaries at the south pins
    if (summaries && scenario_first > 0 && chain_out_valid === 1'b1 && chain_out_start === 1'b0 && chain_out_slot < 9'(8 * COPIES)) begin
      summary_seen[chain_out_slot] = chain_out_data;
      summary_taken[chain_out_slot] = 1'b1;
    end

    // copies with nothing to do
    if (slots && scenario_first > 0 && core_quiet)
      slots_quiet = 1'b1;
    for (int copy = 0; copy < COPIES; copy++) begin
      if (replaying[copy] && !slots_quiet)
        continue;
      if (core_checks_on && (dsp_coef_valid[copy] !== 1'b0 || dsp_lane_sel[copy] !== 3'd0))
        fail(KIND_IDLE_COPY, cycle, $sformatf("copy %0d: coef valid %b lane %0d tap %0d, lane select %0d",
             copy, dsp_coef_valid[copy], dsp_coef_lane[copy], dsp_coef_tap[copy], dsp_lane_sel[copy]));
      if (axi_checks_on && !axi_grace && irq[copy] !== 1'b0)
        fail(KIND_IDLE_COPY, cycle, $sformatf("copy %0d: irq high", copy));
    end

    // core reset
    if (core_quiet) begin
      core_quiet_cycles++;
      for (int copy = 0; copy < COPIES; copy++) begin
        if (dsp_coef_valid[copy] !== 1'b0 || dsp_lane_sel[copy] !== 3'd0)
          fail(KIND_RESET_QUIET, cycle, $sformatf("core reset: copy %0d coef valid %b, lane select %0d",
               copy, dsp_coef_valid[copy], dsp_lane_sel[copy]));
      end
      if (chain_out_valid !== 1'b0)
        fail(KIND_RESET_QUIET, cycle, "core reset: chain valid at the south pins");
    end

    // axi reset
    if (axi_quiet) begin
      axi_quiet_cycles++;
      for (int copy = 0; copy < COPIES; copy++) begin
        if ({s_axi_awready[copy], s_axi_wready[copy], s_axi_bvalid[copy], s_axi_arready[copy], s_axi_rvalid[copy], irq[copy]} !== 6'd0)
          fail(KIND_RESET_QUIET, cycle, $sformatf("AXI reset: copy %0d awready %b wready %b bvalid %b arready %b rvalid %b irq %b",
               copy, s_axi_awready[copy], s_axi_wready[copy], s_axi_bvalid[copy], s_axi_arready[copy], s_axi_rvalid[copy], irq[copy]));
      end
    end

    // interrupt
    if (active && irq_index < irq_cycle.size() && irq_cycle[irq_index] == cycle) begin
      irq_checks++;
      for (int copy = 0; copy < COPIES; copy++) begin
        if (replaying[copy] && irq[copy] !== irq_level[irq_index])
          fail(KIND_IRQ, cycle, $sformatf("copy %0d: expected %b, seen %b", copy, irq_level[irq_index], irq[copy]));
      end
      irq_index++;
    end

    // copies that replay the same case answer alike, cycle by cycle
    if (every_copy() && active && core_checks_on && axi_checks_on && !axi_grace) begin
      copy_checks++;
      for (int copy = 0; copy < COPIES; copy++) begin
        if (copy != MIDDLE && copy_answer(copy) !== copy_answer(MIDDLE))
          fail(KIND_COPIES, cycle, $sformatf("copy %0d: awready wready bvalid bresp arready rvalid rresp rdata irq %b %b %b %0d %b %b %0d %h %b, middle copy %b %b %b %0d %b %b %0d %h %b",
               copy, s_axi_awready[copy], s_axi_wready[copy], s_axi_bvalid[copy], s_axi_bresp[copy], s_axi_arready[copy], s_axi_rvalid[copy], s_axi_rresp[copy], s_axi_rdata[copy], irq[copy],
               s_axi_awready[MIDDLE], s_axi_wready[MIDDLE], s_axi_bvalid[MIDDLE], s_axi_bresp[MIDDLE], s_axi_arready[MIDDLE], s_axi_rvalid[MIDDLE], s_axi_rresp[MIDDLE], s_axi_rdata[MIDDLE], irq[MIDDLE]));
      end
    end

    for (int copy = 0; copy < COPIES; copy++)
      check_axi(copy, cycle, core_ready_quiet, axi_grace);

    for (int copy = 0; copy < COPIES; copy++) begin
      if (axi_open[copy] && cycle - axi_started[copy] > WATCHDOG_CYCLES) begin
        fail(KIND_WATCHDOG, cycle, $sformatf("copy %0d: transaction to %h from cycle %0d has no response", copy, axi_open_address[copy], axi_started[copy]));
        abandon_transaction(copy);
      end
    end

    // bounded bank access
    while (active && wait_index < wait_cycle.size() && wait_cycle[wait_index] == cycle) begin
      wait_checks++;
      for (int copy = 0; copy < COPIES; copy++) begin
        if (axi_open[copy])
          fail(KIND_AXWAIT, cycle, $sformatf("copy %0d: transaction to %h from cycle %0d still open", copy, axi_open_address[copy], axi_started[copy]));
      end
      wait_index++;
    end
  endtask

  // figures of the run
  // first cycle from a given one that carries no word and lies between two bursts, or -1
  function automatic int next_gap(int from);
    int index;
    int previous;
    int gap;

    index = 0;
    while (index < obs_cycle.size() && obs_cycle[index] < from)
      index++;
    previous = index - 1;
    gap = from;
    forever begin
      if (index < obs_cycle.size() && obs_cycle[index] == gap) begin
        previous = index;
        index++;
        gap++;
      end
      else if (previous < 0 || obs_word[previous][139])
        return gap;
      else if (index < obs_cycle.size())
        gap = obs_cycle[index];
      else
        return -1;
    end
  endfunction

  function automatic int next_lane_change(int from);
    foreach (lane_change_cycle[c])
      if (lane_change_cycle[c] >= from)
        return lane_change_cycle[c];
    return -1;
  endfunction

  // applies that back-to-back bursts hold off, and applies that the DSP's gaps bound
  task automatic apply_checks(string test);
    int pending;
    int gap;
    int change;
    int held;
    int bounded;

    held = 0;
    bounded = 0;
    for (int m = 0; m < mark_cycle.size(); m++) begin
      pending = mark_cycle[m];
      if (mark_kind[m] == MARK_APPLY_HELD) begin
        held++;
        gap = next_gap(pending);
        change = next_lane_change(pending);
        if (gap >= 0 && gap - pending <= APPLY_BOUND)
          fail(KIND_STIMULUS, pending, $sformatf("the bursts after the apply pending from cycle %0d leave a gap in cycle %0d, within the bound", pending, gap));
        else if (change >= 0 && (gap < 0 || change < gap + 1 + LANE_SWITCH_CYCLES))
          fail(KIND_APPLY, change, $sformatf("apply pending from cycle %0d took effect before the gap in cycle %0d", pending, gap));
        else
          $display("apply pending from cycle %0d held by back-to-back bursts until the gap in cycle %0d", pending, gap);
      end
      if (mark_kind[m] == MARK_APPLY_BOUND) begin
        bounded++;
        gap = next_gap(pending - 1);
        change = next_lane_change(pending);
        if (gap < 0 || gap - (pending - 1) >= APPLY_WINDOW)
          fail(KIND_STIMULUS, pending, $sformatf("no gap within %0d cycles of the apply pending from cycle %0d", APPLY_WINDOW, pending));
        else if (change < 0 || change > pending + APPLY_BOUND + LANE_SWITCH_CYCLES)
          fail(KIND_APPLY, pending, $sformatf("apply pending from cycle %0d, gap in cycle %0d: no new lane by cycle %0d",
               pending, gap, pending + APPLY_BOUND + LANE_SWITCH_CYCLES));
        else if (change < gap + 1 + LANE_SWITCH_CYCLES)
          fail(KIND_APPLY, change, $sformatf("apply pending from cycle %0d took effect before the gap in cycle %0d", pending, gap));
        else
          $display("apply pending from cycle %0d: gap in cycle %0d, new lane in cycle %0d, %0d cycles after the apply (bound %0d)",
                   pending, gap, change, change - pending, APPLY_BOUND + LANE_SWITCH_CYCLES);
      end
    end
    if (test == "registers" && (held == 0 || bounded == 0))
      fail(KIND_STIMULUS, end_cycle, "the registers case lacks a held or a bounded apply");
  endtask

  task automatic figures(string test);
    int  begin_cycle;
    int  words;
    int  first_word;
    int  last_word;
    int  corr_words;
    int  corr_cycles;
    int  hist_words;
    int  hist_cycles;
    int  lags;
    int  passes;
    real products;
    real updates;

    corr_words = 0;
    corr_cycles = 0;
    hist_words = 0;
    hist_cycles = 0;
    begin_cycle = -1;
    for (int m = 0; m < mark_cycle.size(); m++) begin
      if (mark_kind[m] == MARK_CORR_BEGIN || mark_kind[m] == MARK_HIST_BEGIN)
        begin_cycle = mark_cycle[m];
      if ((mark_kind[m] == MARK_CORR_END || mark_kind[m] == MARK_HIST_END) && begin_cycle >= 0) begin
        words = 0;
        first_word = -1;
        last_word = -1;
        for (int w = 0; w < obs_cycle.size(); w++) begin
          if (obs_cycle[w] >= begin_cycle && obs_cycle[w] <= mark_cycle[m]) begin
            words++;
            if (first_word < 0)
              first_word = obs_cycle[w];
            last_word = obs_cycle[w];
          end
        end
        if (words > 0 && mark_kind[m] == MARK_CORR_END) begin
          corr_words += words;
          corr_cycles += last_word - first_word + 1;
        end
        if (words > 0 && mark_kind[m] == MARK_HIST_END) begin
          hist_words += words;
          hist_cycles += last_word - first_word + 1;
        end
        begin_cycle = -1;
      end
    end

    lags = int'(capability[7:0]);
    passes = int'(capability[11:8]);
    if (capability_seen) begin
      if (lags % 2 != 0 || lags < 24 || lags > 40 || passes != (128 + lags - 1) / lags)
        fail(KIND_CAPABILITY, end_cycle, $sformatf("CAPABILITY %h: lags %0d, passes %0d", capability, lags, passes));
    end

    if (test == "workload") begin
      if (!capability_seen)
        fail(KIND_FIGURE, end_cycle, "CAPABILITY was not read");
      if (corr_cycles == 0)
        fail(KIND_FIGURE, end_cycle, "no correlation words between corr_begin and corr_end");
      if (hist_cycles == 0)
        fail(KIND_FIGURE, end_cycle, "no histogram words between hist_begin and hist_end");
      if (latency_count == 0)
        fail(KIND_FIGURE, end_cycle, "no coefficient latency measured");
      products = corr_cycles > 0 ? 8.0 * lags * corr_words / corr_cycles : 0.0;
      updates = hist_cycles > 0 ? 4.0 * hist_words / hist_cycles : 0.0;
      $display("FIGURE lags %0d", lags);
      $display("FIGURE products_per_cycle %0.2f", products);
      $display("FIGURE hist_updates_per_cycle %0.2f", updates);
      $display("FIGURE sweep_passes %0d", passes);
      $display("FIGURE coef_latency %0d", latency_worst);
    end
    else if (latency_count > 0) begin
      $display("coefficient latency %0d cycles, worst of %0d updates", latency_worst, latency_count);
    end
    $display("FIGURE cycles %0d", end_cycle + 1);
  endtask

  function automatic bit records_used();
    return obs_index + chain_index + reset_index + axi_index + wait_index + irq_index + coef_index + chout_index ==
           obs_cycle.size() + chain_cycle.size() + reset_cycle.size() + axi_cycle.size() + wait_cycle.size() + irq_cycle.size() + coef_cycle.size() + chout_cycle.size();
  endfunction

  string test;
  string cases;
  bit    slots;
  bit    summaries;
  int    cycle;
  int    total;

  initial begin
    for (int kind = 0; kind < KINDS; kind++)
      errors[kind] = 0;
    obs_index = 0;
    chain_index = 0;
    reset_index = 0;
    axi_index = 0;
    wait_index = 0;
    irq_index = 0;
    mark_index = 0;
    lane_index = 0;
    coef_index = 0;
    chout_index = 0;
    core_reset_history = '0;
    axi_reset_history = '0;
    core_checks_on = 1'b0;
    axi_checks_on = 1'b0;
    for (int i = 0; i < 16; i++) begin
      north_word[i] = '0;
      north_known[i] = 1'b0;
      north_expect[i] = '0;
    end
    lane_expected = 3'd0;
    for (int copy = 0; copy < COPIES; copy++) begin
      axi_open[copy] = 1'b0;
      axi_is_write[copy] = 1'b0;
      address_done[copy] = 1'b0;
      data_done[copy] = 1'b0;
      axi_started[copy] = 0;
      axi_open_address[copy] = '0;
      axi_open_data[copy] = '0;
      axi_open_mask[copy] = '0;
      axi_open_response[copy] = '0;
      drop_address[copy] = 1'b0;
      drop_data[copy] = 1'b0;
      drop_read[copy] = 1'b0;
      stall_open[copy] = 1'b0;
      stall_left[copy] = 0;
      stall_seen[copy] = 1'b0;
      stall_held[copy] = '0;
      stall_release[copy] = 1'b0;
      stalled_at[copy] = 0;
      axi_outputs_even[copy] = '0;
      read_even[copy] = '0;
      write_even[copy] = '0;
    end
    transactions = 0;
    stalls = 0;
    for (int copy = 0; copy < COPIES; copy++) begin
      read_queued[copy] = 1'b0;
      queued_started[copy] = 0;
      queued_address[copy] = '0;
      queued_data[copy] = '0;
      queued_mask[copy] = '0;
      queued_response[copy] = '0;
    end
    pairs = 0;
    dropped = 0;
    for (int copy = 0; copy < COPIES; copy++)
      probe_open[copy] = 1'b0;
    probes = 0;
    probe_answers = 0;
    probe_word = 0;
    copy_checks = 0;
    lane_previous = 3'd0;
    capability_seen = 1'b0;
    capability = '0;
    latency_worst = 0;
    latency_count = 0;
    coef_writes = 0;
    chain_words = 0;
    responses = 0;
    irq_checks = 0;
    wait_checks = 0;
    core_quiet_cycles = 0;
    axi_quiet_cycles = 0;
    ready_checks = 0;
    end_cycle = 0;
    end_seen = 1'b0;
    need_capability = 1'b0;
    scenario_first = 0;
    scenario_last = 0;
    for (int slot = 0; slot < 8 * COPIES; slot++) begin
      summary_sent[slot] = '0;
      summary_seen[slot] = '0;
      summary_taken[slot] = 1'b0;
    end
    slots_words = 0;
    slots_inserted = 0;
    slots_quiet = 1'b0;

    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("cases=%s", cases))
      cases = "tests/cases/lags24";
    slots = $test$plusargs("slots");
    summaries = $test$plusargs("summaries");
    for (int copy = 0; copy < COPIES; copy++)
      replaying[copy] = copy == MIDDLE || $test$plusargs("all_copies");
    if (replaying[0])
      $display("run %s from %s on every copy", test, cases);
    else
      $display("run %s from %s on the middle copy", test, cases);
    if (slots && summaries)
      fail(KIND_STIMULUS, 0, "+slots and +summaries exclude each other");
    if (summaries && !replaying[0])
      fail(KIND_STIMULUS, 0, "+summaries needs +all_copies");
    load_stimulus({cases, "/", test, ".stim"});
    load_expected({cases, "/", test, ".expect"});
    need_capability = test == "workload";
    probing = test == "placement" && every_copy();

    if (errors[KIND_STIMULUS] == 0 && end_seen) begin
      #0.1;
      cycle = 0;
      while (cycle <= end_cycle + COPY_CYCLES || any_open() || (need_capability && !capability_seen)) begin
        if (cycle > end_cycle + WATCHDOG_CYCLES) begin
          fail(KIND_WATCHDOG, cycle, $sformatf("run passed END (%0d) by %0d cycles", end_cycle, WATCHDOG_CYCLES));
          break;
        end
        drive(cycle, cycle <= end_cycle);
        #((period_ps - 150) / 1000.0);
        sample(cycle, cycle <= end_cycle);
        #0.15;
        cycle++;
      end

      if (!core_checks_on)
        fail(KIND_STIMULUS, end_cycle, "the core reset never acted, so the pin checks did not run");
      if (!axi_checks_on)
        fail(KIND_STIMULUS, end_cycle, "the AXI reset never acted, so the protocol checks did not run");
      if (!records_used())
        fail(KIND_STIMULUS, end_cycle, "records after END were not used");
      if (lane_index != lane_cycle.size())
        fail(KIND_STIMULUS, end_cycle, "LANE records after END were not used");
      if (latency_open.size() > 0)
        $display("note: %0d lms_last marks too close to the end to measure", latency_open.size());

      if (test == "resets" && dropped == 0)
        fail(KIND_STIMULUS, end_cycle, "the resets case ends no transaction with an AXI reset");
      if (test == "registers" && pairs == 0)
        fail(KIND_STIMULUS, end_cycle, "the registers case has no write and read in one cycle");
      apply_checks(test);
      figures(test);
      $display("checked %0d cycles: %0d coefficient writes, %0d chain words passed north to south, %0d of %0d AXI transactions answered (%0d held off by READY, %0d read with a write, %0d ended by an AXI reset), %0d irq levels, %0d bank waits",
               end_cycle + 1, coef_writes, chain_words, responses, transactions, stalls, pairs, dropped, irq_checks, wait_checks);
      if (every_copy())
        $display("copies compared in %0d cycles", copy_checks);
      if (probing)
        $display("%0d of %0d correlation bank probes answered", probe_answers, probes);
      if (probing && probe_answers == 0)
        fail(KIND_STIMULUS, end_cycle, "no correlation bank probe was answered");

      // reset the column and give every copy its own slots, or compare the copies' summaries
      if (slots || summaries) begin
        latency_open.delete();
        scenario_first = cycle + cycle % 2;
        if (slots)
          plan_slots(scenario_first);
        else
          plan_summaries(scenario_first);
        while (cycle <= scenario_last || any_open()) begin
          if (cycle > scenario_last + WATCHDOG_CYCLES) begin
            fail(KIND_WATCHDOG, cycle, $sformatf("scenario passed cycle %0d by %0d cycles", scenario_last, WATCHDOG_CYCLES));
            break;
          end
          drive(cycle, 1'b0);
          #((period_ps - 150) / 1000.0);
          sample(cycle, 1'b0);
          #0.15;
          cycle++;
        end
        if (!records_used())
          fail(KIND_STIMULUS, cycle, "records of the scenario were not used");
        if (summaries)
          check_summaries(cycle);
        $display("scenario from cycle %0d: %0d chain words passed in all, %0d of %0d AXI transactions answered in all",
                 scenario_first, chain_words, responses, transactions);
        if (slots)
          $display("slot scenario: %0d words, %0d of them in own slots after the start word", slots_words, slots_inserted);
      end

      $display("reset checks: core reset quiet in %0d cycles, AXI reset quiet in %0d cycles, READY held for the core reset in %0d AXI cycles",
               core_quiet_cycles, axi_quiet_cycles, ready_checks);
    end

    total = 0;
    for (int kind = 0; kind < KINDS; kind++) begin
      if (errors[kind] > 0)
        $display("%s: %0d mismatches", kind_name(kind), errors[kind]);
      total += errors[kind];
    end
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  // watchdog
  initial begin
    #1;
    wait (end_seen);
    #((end_cycle + WATCHDOG_CYCLES + SLOTS_CYCLES + 10) * period_ns);
    $display("MISMATCH watchdog: simulation passed cycle %0d", end_cycle + WATCHDOG_CYCLES + SLOTS_CYCLES + 10);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
