// Two-entry input buffer of one record source, with its count of lost records
//
// A record is written into the buffer at the edge where its source raises it,
// and the round robin takes the oldest one on into the FIFO. A record that finds
// no room is dropped and counted. As soon as there is room again, a lost-records
// entry holding that count goes in ahead of any new record. Only its count is
// stored, and the reporter fills in the rest of the record on the way out.
module bfc_record_buffer (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  input  logic              record_valid,
  input  logic [127:0]      record,
  input  logic              take,
  output logic [1:0]        slot_valid_next,
  output logic [1:0]        head_slot,
  output logic [1:0][127:0] slot_data,
  output logic [1:0]        slot_lost,
  output logic              dropped
);

  logic [1:0]  slot_valid;
  logic        write_slot;
  logic        read_slot;
  logic [15:0] lost_count;
  logic        lost_pending;

  logic [1:0] write_select;
  logic [1:0] read_select;

  assign write_select = write_slot ? 2'b10 : 2'b01;
  assign read_select = read_slot ? 2'b10 : 2'b01;
  assign head_slot = read_select;

  // room, counting the slot that the round robin empties at this edge
  logic room;

  assign room = !(&slot_valid) || take;

  // A count is pending only while the buffer is full, so the lost-records
  // entry takes the first slot that opens, and a record arriving in that cycle
  // is lost and counted in that entry. Were it counted in a new entry, a source
  // sending every cycle would lose a record to every lost-records entry.
  logic insert_lost;
  logic insert_record;
  logic insert;

  assign insert_lost = lost_pending && room;
  assign insert_record = record_valid && room && !lost_pending;
  assign insert = insert_lost || insert_record;
  assign dropped = record_valid && !insert_record;

  logic [1:0] load;
  logic [1:0] load_lost;

  assign load = insert ? write_select : 2'b00;
  assign load_lost = insert_lost ? write_select : 2'b00;

  // slot state
  assign slot_valid_next = (slot_valid & ~(take ? read_select : 2'b00)) | load;

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_valid <= 2'b00;
      write_slot <= 1'b0;
      read_slot <= 1'b0;
    end else begin
      slot_valid <= slot_valid_next;
      write_slot <= write_slot ^ insert;
      read_slot <= read_slot ^ take;
    end
  end

  // lost count, saturating
  logic [15:0] lost_total;

  assign lost_total = (lost_count == 16'hFFFF) ? lost_count : lost_count + 16'(dropped);

  always_ff @(posedge clk) begin
    if (reset)
      lost_pending <= 1'b0;
    else
      lost_pending <= (lost_pending || dropped) && !insert_lost;
  end

  // The count changes only on a drop or when its entry goes in.
  logic count_clk;

  bfc_clock_gate u_gate_count (
    .clk(clk),
    .enable(reset || dropped || insert_lost),
    .scan_en(scan_en),
    .gated_clk(count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (reset)
      lost_count <= 16'd0;
    else
      lost_count <= insert_lost ? 16'd0 : lost_total;
  end

  // slot data, each slot on its own gated clock
  for (genvar slot = 0; slot < 2; slot++) begin : gen_slot
    logic         slot_clk;
    logic [127:0] data;
    logic         lost;

    bfc_clock_gate u_clock_gate (
      .clk(clk),
      .enable(load[slot]),
      .scan_en(scan_en),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      data[127:16] <= record[127:16];
      data[15:0] <= load_lost[slot] ? lost_total : record[15:0];
      lost <= load_lost[slot];
    end

    assign slot_data[slot] = data;
    assign slot_lost[slot] = lost;
  end

endmodule
