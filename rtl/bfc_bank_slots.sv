// Valid and untracked-mark flops of the 128 flow-table slots
module bfc_bank_slots (
  input  logic            clk,
  input  logic            reset,
  input  logic            scan_en,
  input  logic            read_enable,
  input  logic [6:0]      read_index,
  output logic            slot_valid,
  output logic            slot_mark,
  input  logic            write_enable,
  input  logic [6:0]      write_index,
  input  logic            write_valid,
  input  logic [3:0]      mark_enable,
  input  logic [3:0][6:0] mark_index
);

  logic [127:0] valid;
  logic [127:0] mark;

  // A drop registered at the last edge is seen by this read already, so
  // every read after the drop's edge finds the mark.
  logic dropped;

  always_comb begin
    dropped = 1'b0;
    for (int port = 0; port < 4; port++)
      dropped = dropped || (mark_enable[port] && mark_index[port] == read_index);
  end

  assign slot_valid = valid[read_index];
  assign slot_mark = mark[read_index] || dropped;

  // Flags change one slot at a time, so each group of 16 slots has its own
  // clock gates. Every enable is decoded from registers, off the loop.
  logic [127:0] mark_set;
  logic [127:0] mark_clear;

  always_comb begin
    mark_set = '0;
    for (int port = 0; port < 4; port++)
      mark_set = mark_set | ({127'b0, mark_enable[port]} << mark_index[port]);
    mark_clear = {127'b0, read_enable} << read_index;
  end

  for (genvar group = 0; group < 8; group++) begin : gen_group
    logic        valid_load;
    logic        mark_load;
    logic        valid_clk;
    logic        mark_clk;
    logic [15:0] group_valid;
    logic [15:0] group_mark;

    assign valid_load = reset || (write_enable && write_index[6:4] == 3'(group));

    always_comb begin
      mark_load = reset || (read_enable && read_index[6:4] == 3'(group));
      for (int port = 0; port < 4; port++)
        mark_load = mark_load || (mark_enable[port] && mark_index[port][6:4] == 3'(group));
    end

    bfc_clock_gate u_gate_valid (
      .clk(clk),
      .enable(valid_load),
      .scan_en(scan_en),
      .gated_clk(valid_clk)
    );

    bfc_clock_gate u_gate_mark (
      .clk(clk),
      .enable(mark_load),
      .scan_en(scan_en),
      .gated_clk(mark_clk)
    );

    // valid bits follow the table write; out of reset the gate opens only for a write here
    always_ff @(posedge valid_clk) begin
      if (reset)
        group_valid <= '0;
      else
        group_valid[write_index[3:0]] <= write_valid;
    end

    // marks, taken away by the table read that folds them in
    always_ff @(posedge mark_clk) begin
      if (reset)
        group_mark <= '1;
      else
        group_mark <= (group_mark | mark_set[16 * group +: 16]) & ~mark_clear[16 * group +: 16];
    end

    assign valid[16 * group +: 16] = group_valid;
    assign mark[16 * group +: 16] = group_mark;
  end

endmodule
