module eqa_axi_slave (
  input  logic        clk,
  input  logic        rst,
  input  logic        core_reset,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [15:0] s_axi_awaddr,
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
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  output logic        register_write,
  output logic [15:0] write_address,
  output logic [31:0] write_data,
  output logic [3:0]  write_strobe,
  input  logic        write_mapped,
  output logic [15:0] read_address,
  input  logic [31:0] read_data,
  input  logic        read_mapped,

  output logic        bank_request,
  output logic [1:0]  bank_tag,
  output logic [2:0]  bank_select,
  output logic [7:0]  bank_address,
  output logic        bank_write,
  output logic [63:0] bank_write_data,
  input  logic        bank_idle,
  input  logic        bank_acknowledge,
  input  logic [1:0]  bank_acknowledge_tag,
  input  logic        bank_error,
  input  logic [63:0] bank_read_data
);

  // bank windows
  function automatic logic is_window(input logic [15:0] address);
    return address[15:12] == 4'h4 || address[15:12] == 4'h5 || address[15:11] == 5'b01100;
  endfunction

  function automatic logic [2:0] window_bank(input logic [15:0] address);
    if (address[15:12] == 4'h4)
      return {2'b00, address[11]};
    else if (address[15:12] == 4'h5)
      return 3'd2 + {1'b0, address[11:10]};
    else
      return 3'd6;
  endfunction

  function automatic logic [7:0] window_word(input logic [15:0] address);
    if (address[15:12] == 4'h5)
      return {1'b0, address[9:3]};
    else
      return address[10:3];
  endfunction

  logic        write_ready;
  logic        read_ready;
  logic        waiting;
  logic        write_valid;
  logic        write_error;
  logic        read_valid;
  logic        read_error;
  logic [31:0] read_result;
  logic        idle;
  logic        write_core_served;
  logic        read_core_served;
  logic        start_write;
  logic        start_read;

  assign idle = !write_ready && !read_ready && !waiting && !write_valid && !read_valid;

  // command, interrupt status and the windows are served by the core
  assign write_core_served = is_window(s_axi_awaddr) || s_axi_awaddr[15:3] == 13'h0008;
  assign read_core_served = is_window(s_axi_araddr);

  // a waiting write goes first, and nothing starts for the core while it is in reset
  assign start_write = idle && s_axi_awvalid && s_axi_wvalid && !(core_reset && write_core_served);
  assign start_read = idle && s_axi_arvalid && !(s_axi_awvalid && s_axi_wvalid) && !(core_reset && read_core_served);

  // window write decode
  logic        write_window;
  logic        write_full;
  logic        hold_valid;
  logic [10:0] hold_address;
  logic [31:0] hold_data;
  logic        hold_load;
  logic        commit;

  assign write_window = is_window(s_axi_awaddr);
  assign write_full = &s_axi_wstrb;
  assign hold_load = write_ready && write_window && write_full && !s_axi_awaddr[2];
  assign commit = write_ready && write_window && write_full && s_axi_awaddr[2] && hold_valid && hold_address == s_axi_awaddr[13:3];

  // register port
  assign register_write = write_ready && !write_window;
  assign write_address = s_axi_awaddr;
  assign write_data = s_axi_wdata;
  assign write_strobe = s_axi_wstrb;
  assign read_address = s_axi_araddr;

  // handshake
  always_ff @(posedge clk) begin
    if (rst) begin
      write_ready <= 1'b0;
      read_ready <= 1'b0;
    end else begin
      write_ready <= start_write;
      read_ready <= start_read;
    end
  end

  // holding register
  always_ff @(posedge clk) begin
    if (rst)
      hold_valid <= 1'b0;
    else if (hold_load)
      hold_valid <= 1'b1;
    else if (commit)
      hold_valid <= 1'b0;
  end

  // every window lies at 0x4000 to 0x67ff, so address bits 15 and 14 are the same for all and are not held
  always_ff @(posedge clk) begin
    if (hold_load) begin
      hold_address <= s_axi_awaddr[13:3];
      hold_data <= s_axi_wdata;
    end
  end

  // bank access
  logic        start_bank;
  logic        bank_done;
  logic        bank_half;
  logic [31:0] bank_high;

  assign start_bank = commit || (read_ready && read_core_served);
  assign bank_done = waiting && (core_reset || (bank_request && bank_acknowledge && bank_acknowledge_tag == bank_tag));

  // a request is raised only while the core is idle, so that an answer to a request
  // from before an axi reset can never carry the tag of a new one
  always_ff @(posedge clk) begin
    if (rst) begin
      waiting <= 1'b0;
      bank_request <= 1'b0;
      bank_tag <= 2'd0;
    end else if (start_bank) begin
      waiting <= 1'b1;
      bank_request <= bank_idle;
      bank_tag <= bank_tag + 2'd1;
    end else if (bank_done) begin
      waiting <= 1'b0;
      bank_request <= 1'b0;
    end else if (waiting && bank_idle) begin
      bank_request <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (start_bank) begin
      bank_write <= commit;
      if (commit) begin
        bank_select <= window_bank(s_axi_awaddr);
        bank_address <= window_word(s_axi_awaddr);
      end else begin
        bank_select <= window_bank(s_axi_araddr);
        bank_address <= window_word(s_axi_araddr);
      end
      bank_half <= s_axi_araddr[2];
    end
  end

  always_ff @(posedge clk) begin
    if (commit)
      bank_high <= s_axi_wdata;
  end

  assign bank_write_data = {bank_high, hold_data};

  // write response
  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
      write_error <= 1'b0;
    end else if (write_ready && !commit) begin
      write_valid <= 1'b1;
      write_error <= write_window ? !hold_load : !write_mapped;
    end else if (bank_done && bank_write) begin
      write_valid <= 1'b1;
      write_error <= core_reset || bank_error;
    end else if (s_axi_bready) begin
      write_valid <= 1'b0;
    end
  end

  // read response
  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      read_error <= 1'b0;
    end else if (read_ready && !read_core_served) begin
      read_valid <= 1'b1;
      read_error <= !read_mapped;
    end else if (bank_done && !bank_write) begin
      read_valid <= 1'b1;
      read_error <= core_reset || bank_error;
    end else if (s_axi_rready) begin
      read_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || (bank_done && (core_reset || bank_error)))
      read_result <= 32'd0;
    else if (read_ready && !read_core_served)
      read_result <= read_data;
    else if (bank_done && !bank_write)
      read_result <= bank_half ? bank_read_data[63:32] : bank_read_data[31:0];
  end

  assign s_axi_awready = write_ready;
  assign s_axi_wready = write_ready;
  assign s_axi_bvalid = write_valid;
  assign s_axi_bresp = {write_error, 1'b0};
  assign s_axi_arready = read_ready;
  assign s_axi_rvalid = read_valid;
  assign s_axi_rresp = {read_error, 1'b0};
  assign s_axi_rdata = read_result;

endmodule
