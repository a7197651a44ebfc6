module eqa_eye (
  input  logic             clk,
  input  logic             rst,
  input  logic             start,
  input  logic [3:0]       hist_source,
  input  logic [31:0]      eye_threshold,
  output logic             eye_read,
  output logic [6:0]       eye_word,
  input  logic [3:0][63:0] eye_data,
  output logic             done,
  output logic [8:0]       height,
  output logic [8:0]       spread
);

  logic             valid_read;
  logic             valid_data;
  logic             valid_reduced;
  logic             valid_total;
  logic [1:0][32:0] sum_reduced;
  logic [1:0][33:0] carry_reduced;
  logic [1:0][33:0] total;
  logic [6:0]       scan_word;
  logic [8:0]       lower;
  logic [8:0]       upper;
  logic [8:0]       occupied_bins;
  logic             finish;

  logic [3:0][63:0] selected;
  logic [1:0][31:0] sum_first;
  logic [1:0][32:0] carry_first;
  logic [1:0][32:0] sum_second;
  logic [1:0][33:0] carry_second;
  logic [1:0]       occupied;

  // word reads
  always_ff @(posedge clk) begin
    if (rst) begin
      eye_read <= 1'b0;
      eye_word <= '0;
    end else if (start) begin
      eye_read <= 1'b1;
      eye_word <= '0;
    end else if (eye_read) begin
      eye_read <= (eye_word != 7'd127);
      eye_word <= eye_word + 7'd1;
    end
  end

  // the banks return a word two cycles after its read
  // a start drops the words still in flight, so that a scan started over another counts none of its words
  always_ff @(posedge clk) begin
    if (rst || start) begin
      valid_read <= 1'b0;
      valid_data <= 1'b0;
      valid_reduced <= 1'b0;
      valid_total <= 1'b0;
    end else begin
      valid_read <= eye_read;
      valid_data <= valid_read;
      valid_reduced <= valid_data;
      valid_total <= valid_reduced;
    end
  end

  // equalized-sample banks only
  assign selected[0] = eye_data[0] & {64{hist_source[0]}};
  assign selected[1] = eye_data[1] & {64{hist_source[1]}};
  assign selected[2] = eye_data[2] & {64{hist_source[2]}};
  assign selected[3] = eye_data[3] & {64{hist_source[3]}};

  // carry-save reduction of the four counts of each bin
  for (genvar half = 0; half < 2; half++) begin : g_half
    logic [31:0] count0;
    logic [31:0] count1;
    logic [31:0] count2;
    logic [31:0] count3;

    assign count0 = selected[0][32*half +: 32];
    assign count1 = selected[1][32*half +: 32];
    assign count2 = selected[2][32*half +: 32];
    assign count3 = selected[3][32*half +: 32];

    assign sum_first[half] = count0 ^ count1 ^ count2;
    assign carry_first[half] = {(count0 & count1) | (count0 & count2) | (count1 & count2), 1'b0};
    assign sum_second[half] = {1'b0, sum_first[half]} ^ carry_first[half] ^ {1'b0, count3};
    assign carry_second[half] = {({1'b0, sum_first[half]} & carry_first[half]) | ({1'b0, sum_first[half]} & {1'b0, count3}) | (carry_first[half] & {1'b0, count3}), 1'b0};
  end

  always_ff @(posedge clk) begin
    if (valid_data) begin
      sum_reduced <= sum_second;
      carry_reduced <= carry_second;
    end
  end

  // bin sums
  always_ff @(posedge clk) begin
    if (valid_reduced) begin
      total[0] <= {1'b0, sum_reduced[0]} + carry_reduced[0];
      total[1] <= {1'b0, sum_reduced[1]} + carry_reduced[1];
    end
  end

  // occupied bins of word scan_word
  assign occupied[0] = total[0] > {2'b00, eye_threshold};
  assign occupied[1] = total[1] > {2'b00, eye_threshold};

  // lower holds -1 until a bin below 128 is occupied, upper holds 256 until one from 128 up is
  always_ff @(posedge clk) begin
    if (start) begin
      lower <= '1;
      upper <= 9'd256;
      occupied_bins <= '0;
    end else if (valid_total) begin
      if (!scan_word[6] && (occupied != 2'b00)) begin
        lower <= {2'b00, scan_word[5:0], occupied[1]};
      end
      if (scan_word[6] && upper[8] && (occupied != 2'b00)) begin
        upper <= {1'b0, scan_word, !occupied[0]};
      end
      occupied_bins <= occupied_bins + {8'd0, occupied[0]} + {8'd0, occupied[1]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      scan_word <= '0;
      finish <= 1'b0;
    end else begin
      if (start) begin
        scan_word <= '0;
      end else if (valid_total) begin
        scan_word <= scan_word + 7'd1;
      end
      finish <= valid_total & (scan_word == 7'd127) & !start;
    end
  end

  // results, held until the next scan ends
  always_ff @(posedge clk) begin
    if (rst) begin
      done <= 1'b0;
      height <= '0;
      spread <= '0;
    end else begin
      done <= finish;
      if (finish) begin
        height <= upper - lower - 9'd1;
        spread <= occupied_bins;
      end
    end
  end

endmodule
