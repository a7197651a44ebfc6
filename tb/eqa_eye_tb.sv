`timescale 1ns/1ps

module eqa_eye_tb;

  typedef logic [63:0] image_t [4][128];

  logic             clk = 1'b0;
  logic             rst = 1'b1;
  logic             start = 1'b0;
  logic [3:0]       hist_source = 4'b1111;
  logic [31:0]      eye_threshold = '0;
  logic             eye_read;
  logic [6:0]       eye_word;
  logic [3:0][63:0] eye_data;
  logic             done;
  logic [8:0]       height;
  logic [8:0]       spread;

  eqa_eye dut (
    .clk           (clk),
    .rst           (rst),
    .start         (start),
    .hist_source   (hist_source),
    .eye_threshold (eye_threshold),
    .eye_read      (eye_read),
    .eye_word      (eye_word),
    .eye_data      (eye_data),
    .done          (done),
    .height        (height),
    .spread        (spread)
  );

  always #0.5 clk = ~clk;

  // banks
  image_t           banks;
  logic [3:0][63:0] fetched;
  int               cycle = 0;

  // a word comes back two cycles after its read, and noise comes back in every other cycle
  always @(posedge clk) begin
    cycle <= cycle + 1;
    for (int k = 0; k < 4; k++) begin
      fetched[k] <= eye_read ? banks[k][eye_word] : {$urandom, $urandom};
    end
    eye_data <= fetched;
  end

  // reference result
  // bins below split are taken with the old settings and bins from split on with the new ones
  function automatic void split_reference(input image_t image, input logic [3:0] old_source, input logic [31:0] old_threshold,
                                          input logic [3:0] new_source, input logic [31:0] new_threshold, input int split,
                                          output int height_expected, output int spread_expected);
    int lower = -1;
    int upper = 256;
    int count = 0;
    for (int bin = 0; bin < 256; bin++) begin
      logic [3:0] source = bin < split ? old_source : new_source;
      logic [31:0] threshold = bin < split ? old_threshold : new_threshold;
      longint total = 0;
      for (int k = 0; k < 4; k++) begin
        if (source[k]) begin
          total += longint'({32'd0, image[k][bin / 2][32 * (bin % 2) +: 32]});
        end
      end
      if (total > longint'({32'd0, threshold})) begin
        count++;
        if (bin < 128) begin
          lower = bin;
        end else if (upper == 256) begin
          upper = bin;
        end
      end
    end
    height_expected = upper - lower - 1;
    spread_expected = count;
  endfunction

  function automatic void reference(input image_t image, input logic [3:0] source, input logic [31:0] threshold,
                                    output int height_expected, output int spread_expected);
    split_reference(image, source, threshold, source, threshold, 0, height_expected, spread_expected);
  endfunction

  // test images
  function automatic logic [31:0] draw_count(input logic [31:0] threshold);
    case ($urandom_range(0, 5))
      0, 1: return '0;
      2: return threshold + 32'($urandom_range(0, 2)) - 32'd1;
      3: return 32'($urandom_range(0, 1000));
      4: return 32'hffff_ffff;
      default: return $urandom;
    endcase
  endfunction

  // empty bins around 128 give the eye, and word 125 holds the only counts of words 124 to 127
  function automatic image_t eye_image(input logic [31:0] threshold);
    image_t image;
    int gap = $urandom_range(1, 40);
    for (int k = 0; k < 4; k++) begin
      for (int word = 0; word < 128; word++) begin
        for (int half = 0; half < 2; half++) begin
          int bin = 2 * word + half;
          if ((bin >= 128 - gap && bin < 128 + gap) || bin < 8 || bin >= 248) begin
            image[k][word][32 * half +: 32] = '0;
          end else begin
            image[k][word][32 * half +: 32] = draw_count(threshold);
          end
        end
      end
    end
    image[$urandom_range(0, 3)][125][31:0] = 32'hffff_ffff;
    return image;
  endfunction

  // banks 0 and 1 sum to 1001 to 1400 and banks 0 and 2 to 300 to 700, so every bin changes with a setting
  function automatic image_t step_image();
    image_t image;
    for (int word = 0; word < 128; word++) begin
      for (int half = 0; half < 2; half++) begin
        image[0][word][32 * half +: 32] = 32'($urandom_range(300, 500));
        image[1][word][32 * half +: 32] = 32'($urandom_range(701, 900));
        image[2][word][32 * half +: 32] = 32'($urandom_range(0, 200));
        image[3][word][32 * half +: 32] = $urandom;
      end
    end
    return image;
  endfunction

  function automatic image_t full_image();
    image_t image;
    for (int k = 0; k < 4; k++) begin
      for (int word = 0; word < 128; word++) begin
        image[k][word] = '1;
      end
    end
    return image;
  endfunction

  // checks on every cycle
  int results[$];
  int held_height = 0;
  int held_spread = 0;
  int done_count = 0;
  int done_cycle = 0;
  bit capture = 0;
  int reads[$];
  int errors = 0;
  int failed_cases = 0;
  string first_error = "";

  function automatic void fail(input string message);
    if (errors == 0) begin
      first_error = message;
    end
    errors++;
  endfunction

  always @(negedge clk) begin
    if (!rst) begin
      if (eye_read) begin
        reads.push_back(int'(eye_word));
      end
      if (done) begin
        done_count++;
        done_cycle = cycle;
        if (capture) begin
          held_height = int'(height);
          held_spread = int'(spread);
        end else if (results.size() < 2) begin
          fail($sformatf("cycle %0d: done with no scan pending", cycle));
        end else begin
          held_height = results.pop_front();
          held_spread = results.pop_front();
        end
      end
      if (int'(height) != held_height || int'(spread) != held_spread) begin
        fail($sformatf("cycle %0d: height %0d spread %0d, expected %0d %0d", cycle, height, spread, held_height, held_spread));
      end
    end
  end

  // stimulus
  int start_cycle;

  task automatic begin_scan(input image_t image, input logic [3:0] source, input logic [31:0] threshold);
    int height_expected;
    int spread_expected;
    hist_source = source;
    eye_threshold = threshold;
    start = 1'b1;
    start_cycle = cycle;
    reference(image, source, threshold, height_expected, spread_expected);
    results.push_back(height_expected);
    results.push_back(spread_expected);
    @(negedge clk);
    start = 1'b0;
    banks = image;
  endtask

  task automatic begin_case();
    errors = 0;
    first_error = "";
    done_count = 0;
    reads.delete();
  endtask

  task automatic end_case(input string name, input int dones, input int done_expected, input string note = "");
    repeat (150) @(negedge clk);
    if (done_count != dones) begin
      fail($sformatf("%0d done pulses, expected %0d", done_count, dones));
    end else if (done_cycle != done_expected) begin
      fail($sformatf("done in cycle %0d, expected %0d", done_cycle, done_expected));
    end
    if (results.size() != 0) begin
      fail("scan result never arrived");
      results.delete();
    end
    if (errors == 0) begin
      $display("PASS %-28s height %0d spread %0d%s", name, held_height, held_spread, note);
    end else begin
      $display("FAIL %-28s %s (%0d errors, %0d done pulses)", name, first_error, errors, done_count);
      failed_cases++;
    end

    // the next case starts from the result the design holds, so that one failure does not spread
    held_height = int'(height);
    held_spread = int'(spread);
  endtask

  task automatic check_reads(input string name);
    if (reads.size() != 128) begin
      $display("FAIL %-28s %0d words read", name, reads.size());
      failed_cases++;
    end else begin
      for (int word = 0; word < 128; word++) begin
        if (reads[word] != word) begin
          $display("FAIL %-28s read %0d was word %0d", name, word, reads[word]);
          failed_cases++;
          break;
        end
      end
    end
  endtask

  // a normal scan also checks that the words are read once each, in order
  task automatic normal_scan(input string name, input image_t image, input logic [3:0] source, input logic [31:0] threshold);
    begin_case();
    begin_scan(image, source, threshold);
    end_case(name, 1, start_cycle + 134);
    check_reads(name);
  endtask

  // the first scan is dropped and only the second one ends
  task automatic restart_scan(input int delay, input image_t first, input image_t second, input logic [3:0] source, input logic [31:0] threshold);
    int discard;
    begin_case();
    begin_scan(first, source, threshold);
    repeat (delay - 1) @(negedge clk);
    discard = results.pop_back();
    discard = results.pop_back();
    begin_scan(second, source, threshold);
    end_case($sformatf("restart after %0d", delay), 1, start_cycle + 134);
  endtask

  // the scan under reset is dropped, the result returns to its reset value, and a new scan runs from scratch
  task automatic reset_scan(input int delay, input int length, input image_t first, input image_t second,
                            input logic [3:0] source, input logic [31:0] threshold);
    string name = $sformatf("reset at %0d for %0d", delay, length);
    begin_case();
    begin_scan(first, source, threshold);
    repeat (delay - 1) @(negedge clk);
    rst = 1'b1;
    repeat (length) begin
      @(negedge clk);
      if (done) begin
        fail($sformatf("cycle %0d: done during reset", cycle));
      end
    end
    results.delete();
    reads.delete();
    held_height = 0;
    held_spread = 0;
    rst = 1'b0;

    // no done and no read until the next start
    repeat (150) @(negedge clk);
    begin_scan(second, source, threshold);
    end_case(name, 1, start_cycle + 134);
    check_reads(name);
  endtask

  // one setting changes during a scan, and the scan after it holds the new setting throughout
  task automatic change_scan(input string name, input int delay, input image_t image,
                             input logic [3:0] old_source, input logic [31:0] old_threshold,
                             input logic [3:0] new_source, input logic [31:0] new_threshold);
    int discard;
    int height_expected;
    int spread_expected;
    int first_split = -1;
    int last_split = -1;
    string note = "";
    begin_case();
    capture = 1;
    begin_scan(image, old_source, old_threshold);
    discard = results.pop_back();
    discard = results.pop_back();
    repeat (delay - 1) @(negedge clk);
    hist_source = new_source;
    eye_threshold = new_threshold;
    repeat (150) @(negedge clk);
    capture = 0;
    for (int split = 0; split <= 256; split++) begin
      split_reference(image, old_source, old_threshold, new_source, new_threshold, split, height_expected, spread_expected);
      if (height_expected == held_height && spread_expected == held_spread) begin
        if (first_split < 0) begin
          first_split = split;
        end
        last_split = split;
      end
    end
    if (first_split < 0) begin
      fail($sformatf("height %0d spread %0d matches no split", held_height, held_spread));
    end else if (first_split == last_split) begin
      note = $sformatf(", split %0d", first_split);
    end else begin
      note = $sformatf(", split %0d to %0d", first_split, last_split);
    end
    end_case(name, 1, start_cycle + 134, note);

    begin_case();
    begin_scan(eye_image(new_threshold), new_source, new_threshold);
    end_case({name, ", next"}, 1, start_cycle + 134);
  endtask

  initial begin
    image_t boundary;
    logic [31:0] threshold;
    static int delays[11] = '{1, 2, 3, 4, 5, 6, 60, 126, 128, 131, 132};
    static int reset_delays[4] = '{3, 64, 130, 133};
    static int reset_lengths[4] = '{3, 1, 3, 2};
    static int change_delays[3] = '{8, 66, 129};
    void'($urandom(17));
    banks = full_image();

    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (4) @(negedge clk);
    if (height != 0 || spread != 0) begin
      $display("FAIL %-28s height %0d spread %0d", "reset", height, spread);
      failed_cases++;
    end else begin
      $display("PASS %-28s height 0 spread 0", "reset");
    end

    // normal scans
    threshold = 32'h8000_0000;
    normal_scan("all banks", eye_image(threshold), 4'b1111, threshold);
    threshold = 32'hffff_ffff;
    normal_scan("all banks, top threshold", eye_image(threshold), 4'b1111, threshold);
    threshold = 32'd500;
    normal_scan("banks 0 and 2", eye_image(threshold), 4'b0101, threshold);
    threshold = 32'd0;
    normal_scan("bank 3, zero threshold", eye_image(threshold), 4'b1000, threshold);

    // a bin equal to the threshold is empty, one above it is occupied, and the 34-bit sum does not wrap
    boundary = '{default: '{default: '0}};
    boundary[0][10] = {32'd0, 32'd1000};
    boundary[1][20] = {32'd1001, 32'd0};
    boundary[2][70][31:0] = 32'hffff_ffff;
    boundary[3][70][31:0] = 32'h0000_0001;
    boundary[0][90] = {32'h8000_0000, 32'd0};
    boundary[1][90] = {32'h8000_0000, 32'd0};
    boundary[2][90] = {32'h8000_0000, 32'd0};
    boundary[3][90] = {32'h8000_0000, 32'd0};
    normal_scan("threshold boundary", boundary, 4'b1111, 32'd1000);
    boundary[3][126] = '1;
    normal_scan("threshold boundary, wide", boundary, 4'b1111, 32'hffff_ffff);

    // restarts over a running scan
    threshold = 32'h8000_0000;
    foreach (delays[i]) begin
      restart_scan(delays[i], full_image(), eye_image(threshold), 4'b1111, threshold);
    end

    // a start in the cycle after the first scan's last word ends both scans
    begin_case();
    threshold = 32'h8000_0000;
    begin_scan(eye_image(threshold), 4'b1111, threshold);
    repeat (132) @(negedge clk);
    begin_scan(eye_image(threshold), 4'b0110, threshold);
    end_case("back to back", 2, start_cycle + 134);

    // no bank on the equalized sample
    begin_case();
    begin_scan(full_image(), 4'b0000, 32'd0);
    end_case("no source bank", 1, start_cycle + 134);

    // resets over a running scan
    threshold = 32'h8000_0000;
    foreach (reset_delays[i]) begin
      reset_scan(reset_delays[i], reset_lengths[i], full_image(), eye_image(threshold), 4'b1111, threshold);
    end

    // setting changes over a running scan
    foreach (change_delays[i]) begin
      change_scan($sformatf("threshold up at %0d", change_delays[i]), change_delays[i], step_image(),
                  4'b0011, 32'd1000, 4'b0011, 32'd1400);
      change_scan($sformatf("threshold down at %0d", change_delays[i]), change_delays[i], step_image(),
                  4'b0011, 32'd1400, 4'b0011, 32'd1000);
      change_scan($sformatf("source 3 to 5 at %0d", change_delays[i]), change_delays[i], step_image(),
                  4'b0011, 32'd1000, 4'b0101, 32'd1000);
      change_scan($sformatf("source 5 to 3 at %0d", change_delays[i]), change_delays[i], step_image(),
                  4'b0101, 32'd1000, 4'b0011, 32'd1000);
    end

    if (failed_cases == 0) begin
      $display("EYE BENCH PASS");
      $finish;
    end else begin
      $display("EYE BENCH FAIL: %0d cases failed", failed_cases);
      $fatal(1);
    end
  end

  initial begin
    #100000;
    $display("EYE BENCH FAIL: time-out");
    $fatal(1);
  end

endmodule
