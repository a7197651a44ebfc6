module eqa_chain (
  input  logic        clk,
  input  logic        rst,
  input  logic        chain_enable,
  input  logic [8:0]  slot_base,

  input  logic        chain_in_valid,
  input  logic        chain_in_start,
  input  logic        chain_in_freeze,
  input  logic [8:0]  chain_in_slot,
  input  logic [63:0] chain_in_data,
  output logic        chain_out_valid,
  output logic        chain_out_start,
  output logic        chain_out_freeze,
  output logic [8:0]  chain_out_slot,
  output logic [63:0] chain_out_data,

  input  logic        summary_write,
  input  logic        summary_keep_eye,
  input  logic [2:0]  summary_lane,
  input  logic [63:0] summary_data,
  output logic        frozen,
  output logic        started
);

  // north edge registers
  // each one has a single load, the next stage of the pass-through, so that it stays beside its pin; they are
  // kept, like the control copies below, because synthesis would merge the two
  logic        north_valid;
  logic        north_start;
  logic        north_freeze;
  logic [8:0]  north_slot;
  logic [63:0] north_data;

  (* keep *)
  always_ff @(posedge clk) begin
    if (rst)
      north_valid <= 1'b0;
    else
      north_valid <= chain_in_valid;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    north_start <= chain_in_start;
    north_freeze <= chain_in_freeze;
    north_slot <= chain_in_slot;
  end

  always_ff @(posedge clk) begin
    north_data <= chain_in_data;
  end

  // north control registers
  // copies of the control fields, loaded from the same pins in the same cycle and placed beside the edge registers;
  // they drive the insertion decision, the summary select and the freeze and start state
  logic        control_valid;
  logic        control_start;
  logic        control_freeze;
  logic [8:0]  control_slot;

  (* keep *)
  always_ff @(posedge clk) begin
    if (rst)
      control_valid <= 1'b0;
    else
      control_valid <= chain_in_valid;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    control_start <= chain_in_start;
    control_freeze <= chain_in_freeze;
    control_slot <= chain_in_slot;
  end

  // freeze and start state
  always_ff @(posedge clk) begin
    if (rst)
      frozen <= 1'b0;
    else if (control_valid)
      frozen <= control_freeze;
  end

  always_ff @(posedge clk) begin
    if (rst)
      started <= 1'b0;
    else if (!chain_enable)
      started <= 1'b0;
    else if (control_valid && control_start)
      started <= 1'b1;
  end

  // lane summaries
  logic [63:0] summary [8];

  for (genvar lane = 0; lane < 8; lane++) begin : g_summary
    logic write;

    assign write = summary_write && !frozen && summary_lane == 3'(lane);

    always_ff @(posedge clk) begin
      if (rst) begin
        summary[lane] <= '0;
      end else if (write) begin
        summary[lane][63:26] <= summary_data[63:26];
        summary[lane][7:0] <= summary_data[7:0];
        if (!summary_keep_eye)
          summary[lane][25:8] <= summary_data[25:8];
      end
    end
  end

  // insertion stage
  logic        insert;
  logic        insert_valid;
  logic        insert_start;
  logic        insert_freeze;
  logic [8:0]  insert_slot;
  logic [63:0] insert_data;

  assign insert = chain_enable && control_valid && (started || control_start) && control_slot[8:3] == slot_base[8:3];

  always_ff @(posedge clk) begin
    if (rst)
      insert_valid <= 1'b0;
    else
      insert_valid <= north_valid;
  end

  always_ff @(posedge clk) begin
    insert_start <= north_start;
    insert_freeze <= north_freeze;
    insert_slot <= north_slot;
    insert_data <= insert ? summary[control_slot[2:0]] : north_data;
  end

  // south edge registers, each driving its pin only
  always_ff @(posedge clk) begin
    if (rst)
      chain_out_valid <= 1'b0;
    else
      chain_out_valid <= insert_valid;
  end

  always_ff @(posedge clk) begin
    chain_out_start <= insert_start;
    chain_out_freeze <= insert_freeze;
    chain_out_slot <= insert_slot;
    chain_out_data <= insert_data;
  end

endmodule
