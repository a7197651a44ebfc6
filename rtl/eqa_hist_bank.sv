module eqa_hist_bank
  import eqa_pkg::*;
#(
  parameter int INDEX = 0
) (
  input  logic            clk,
  input  logic            rst,
  input  logic            count_e,
  input  logic [3:0][7:0] bin_e,
  input  logic            clear,
  input  logic            counting,
  input  logic            eye_read,
  input  logic [6:0]      eye_word,
  output logic [63:0]     eye_data,
  input  bank_request_t   request,
  output bank_response_t  response,
  output logic            busy
);

  logic         valid_t1;
  logic [7:0]   bin_t1;
  logic         valid_t2;
  logic [7:0]   bin_t2;
  logic         read_t2;
  logic         read_hit;
  logic         forward_a_t2;
  logic         forward_u_t2;
  logic         valid_a;
  logic [6:0]   address_a;
  logic         high_a;
  logic [31:0]  count_a;
  logic [31:0]  other_a;
  logic [63:0]  word_u;
  logic [127:0] word_valid;
  logic         access_taken;
  logic         access_t2;
  logic         access_read_t2;
  logic         access_error_t2;
  logic         access_done;
  logic         access_hit;
  logic         access_refused;

  logic         match_a;
  logic         match_u;
  logic         updating;
  logic         access_pending;
  logic         access_error;
  logic         access_go;
  logic         access_read;
  logic         access_write;
  logic         read_enable;
  logic [6:0]   read_address;
  logic [63:0]  read_data;
  logic [63:0]  base_t2;
  logic         high_t2;
  logic [31:0]  incremented_a;
  logic [63:0]  next_word_a;
  logic         write_enable;
  logic [6:0]   write_address;
  logic [63:0]  write_data;

  // tree 1
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_t1 <= 1'b0;
    end else begin
      valid_t1 <= count_e;
    end
  end

  always_ff @(posedge clk) begin
    if (count_e) begin
      bin_t1 <= bin_e[INDEX];
    end
  end

  // older updates that the ram read will miss
  assign match_a = valid_t2 & (bin_t2[7:1] == bin_t1[7:1]);
  assign match_u = valid_a & (address_a == bin_t1[7:1]);

  // register access
  // an abandoned window can leave updates in flight after counting ends, so an access also waits for them
  assign updating = count_e | valid_t1 | valid_t2 | valid_a;
  assign access_pending = request.valid & !access_taken;
  assign access_error = access_pending & counting;
  assign access_go = access_pending & !counting & !updating & !eye_read;
  assign access_read = access_go & !request.write;
  assign access_write = access_go & request.write;

  // read port: datapath, then eye scan, then register access
  assign read_enable = valid_t1 | eye_read | access_read;

  always_comb begin
    if (valid_t1) begin
      read_address = bin_t1[7:1];
    end else if (eye_read) begin
      read_address = eye_word;
    end else begin
      read_address = request.address[6:0];
    end
  end

  // write port: datapath, then register access
  assign write_enable = valid_a | access_write;
  assign write_address = valid_a ? address_a : request.address[6:0];
  assign write_data = valid_a ? next_word_a : request.data;

  eqa_sram_tp128x64 u_ram (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data)
  );

  // word valid bits
  always_ff @(posedge clk) begin
    if (rst | clear) begin
      word_valid <= '0;
    end else if (write_enable) begin
      word_valid[write_address] <= 1'b1;
    end
  end

  // tree 2
  // a forwarded word replaces the ram word, whose read is then masked
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_t2 <= 1'b0;
      read_t2 <= 1'b0;
      read_hit <= 1'b0;
      forward_a_t2 <= 1'b0;
      forward_u_t2 <= 1'b0;
    end else begin
      valid_t2 <= valid_t1;
      read_t2 <= read_enable;
      read_hit <= read_enable & word_valid[read_address] & !(valid_t1 & (match_a | match_u));
      forward_a_t2 <= valid_t1 & match_a;
      forward_u_t2 <= valid_t1 & match_u & !match_a;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_t1) begin
      bin_t2 <= bin_t1;
    end
  end

  assign base_t2 = (read_data & {64{read_hit}}) | (next_word_a & {64{forward_a_t2}}) | (word_u & {64{forward_u_t2}});
  assign high_t2 = valid_t2 & bin_t2[0];

  // accumulate
  // the half to count is split off in tree 2, so the ram output drives no adder
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_a <= 1'b0;
    end else begin
      valid_a <= valid_t2;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_t2) begin
      address_a <= bin_t2[7:1];
    end
  end

  always_ff @(posedge clk) begin
    if (read_t2) begin
      high_a <= high_t2;
      count_a <= high_t2 ? base_t2[63:32] : base_t2[31:0];
      other_a <= high_t2 ? base_t2[31:0] : base_t2[63:32];
    end
  end

  assign incremented_a = (&count_a) ? count_a : count_a + 32'd1;
  assign next_word_a = high_a ? {incremented_a, other_a} : {other_a, incremented_a};

  always_ff @(posedge clk) begin
    if (valid_a) begin
      word_u <= next_word_a;
    end
  end

  // eye and register reads keep the low half in count_a
  assign eye_data = {other_a, count_a};

  // access response, two cycles after the access is taken
  always_ff @(posedge clk) begin
    if (rst) begin
      access_taken <= 1'b0;
      access_t2 <= 1'b0;
      access_read_t2 <= 1'b0;
      access_error_t2 <= 1'b0;
      access_done <= 1'b0;
      access_hit <= 1'b0;
      access_refused <= 1'b0;
    end else begin
      access_taken <= request.valid & (access_taken | access_error | access_go);
      access_t2 <= access_error | access_go;
      access_read_t2 <= access_read;
      access_error_t2 <= access_error;
      access_done <= access_t2;
      access_hit <= access_read_t2;
      access_refused <= access_error_t2;
    end
  end

  assign response.done = access_done;
  assign response.error = access_refused;
  assign response.data = {other_a, count_a} & {64{access_hit}};

  assign busy = updating | eye_read | read_t2 | request.valid | access_taken;

endmodule
