// Sorted header queue of one bank
//
// We keep the bank's waiting headers oldest first by timestamp. The arrivals of
// a cycle are inserted one at a time in lane order, each in front of the first
// header that it is strictly older than, and whatever ends up behind the last
// place is dropped. Only the head leaves, and only once it has waited one full
// cycle, so a header that comes one cycle late can still overtake.
module bfc_bank_queue #(
  parameter int BANK = 0,
  parameter int QUEUE_DEPTH = 4
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic [3:0]       lane_valid,
  input  logic [3:0][79:0] lane_header,
  output logic             issue,
  output logic [35:0]      head_tag,
  output logic [6:0]       head_index,
  output logic [15:0]      head_timestamp,
  output logic [2:0]       head_channel,
  output logic [3:0]       head_opcode,
  output logic [3:0]       drop_valid,
  output logic [3:0][6:0]  drop_index,
  output logic [2:0]       drop_count
);

  import bfc_pkg::*;

  localparam int PLACES = QUEUE_DEPTH + LANES;
  localparam int COUNT_WIDTH = $clog2(PLACES + 1);

  typedef struct packed {
    logic [35:0] tag;
    logic [6:0]  index;
    logic [15:0] timestamp;
    logic [2:0]  channel;
    logic [3:0]  opcode;
  } waiting_t;

  function automatic logic older(logic [15:0] first, logic [15:0] second);
    logic [15:0] distance;
    distance = second - first;
    return distance != 16'd0 && !distance[15];
  endfunction

  logic [QUEUE_DEPTH-1:0]     entry_valid;
  logic                       head_aged;
  waiting_t [QUEUE_DEPTH-1:0] entry;

  // head
  assign issue = entry_valid[0] && head_aged;
  assign head_tag = entry[0].tag;
  assign head_index = entry[0].index;
  assign head_timestamp = entry[0].timestamp;
  assign head_channel = entry[0].channel;
  assign head_opcode = entry[0].opcode;

  // this bank's arrivals
  waiting_t         arrival [LANES];
  logic [LANES-1:0] arrival_valid;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [45:0] address;
      logic [9:0]  position;
      address = lane_header[lane][52:7];
      position = hash_position(address);
      arrival[lane].tag = address[45:10];
      arrival[lane].index = position[9:3];
      arrival[lane].timestamp = lane_header[lane][68:53];
      arrival[lane].channel = lane_header[lane][2:0];
      arrival[lane].opcode = lane_header[lane][6:3];
      arrival_valid[lane] = lane_valid[lane] && position[2:0] == 3'(BANK);
    end
  end

  // Waiting headers that stay. The head leaves when it issues, and the
  // stored places are used as they are, so the issue holds up nothing.
  logic [QUEUE_DEPTH-1:0] staying;

  always_comb begin
    staying = entry_valid;
    staying[0] = entry_valid[0] && !issue;
  end

  // timestamp compares
  logic [LANES-1:0][QUEUE_DEPTH-1:0] older_waiting;
  logic [LANES-1:0][LANES-1:0]       older_arrival;

  always_comb begin
    older_waiting = '0;
    older_arrival = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int place = 0; place < QUEUE_DEPTH; place++)
        older_waiting[lane][place] = staying[place] && older(arrival[lane].timestamp, entry[place].timestamp);
      for (int other = 0; other < lane; other++)
        older_arrival[lane][other] = arrival_valid[other] && older(arrival[lane].timestamp, arrival[other].timestamp);
    end
  end

  // Arrival k goes ahead of an element already in the list when it is older
  // than that element or than anything in front of it. Writing the insertion
  // out this way keeps the result one consistent order for any timestamps,
  // where pairwise serial-number compares alone can form a cycle.
  logic [LANES-1:0][QUEUE_DEPTH-1:0] ahead_waiting;
  logic [LANES-1:0][LANES-1:0]       ahead_arrival;

  always_comb begin
    ahead_waiting = '0;
    ahead_arrival = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      logic passed;
      passed = 1'b0;
      for (int place = 0; place < QUEUE_DEPTH; place++) begin
        passed = passed | older_waiting[lane][place];
        for (int other = 0; other < lane; other++)
          passed = passed | (ahead_waiting[other][place] & older_arrival[lane][other]);
        ahead_waiting[lane][place] = passed;
      end
      for (int other = 0; other < lane; other++) begin
        logic found;
        found = older_arrival[lane][other];
        for (int place = 0; place < QUEUE_DEPTH; place++)
          found = found | (older_waiting[lane][place] & !ahead_waiting[other][place]);
        for (int third = 0; third < lane; third++) begin
          if (third < other)
            found = found | (older_arrival[lane][third] & !ahead_arrival[other][third]);
          if (third > other)
            found = found | (older_arrival[lane][third] & ahead_arrival[third][other]);
        end
        ahead_arrival[lane][other] = found;
      end
    end
  end

  // New places as one-hot vectors, each a count of what goes ahead. Counting
  // by shifts rather than adders keeps the decode of the place shallow.
  function automatic logic [PLACES-1:0] step(logic [PLACES-1:0] place, logic ahead);
    return ahead ? place << 1 : place;
  endfunction

  logic [QUEUE_DEPTH-1:0][PLACES-1:0] place_waiting;
  logic [LANES-1:0][PLACES-1:0]       place_arrival;

  always_comb begin
    for (int place = 0; place < QUEUE_DEPTH; place++) begin
      place_waiting[place] = PLACES'(1) << place;
      if (issue)
        place_waiting[place] = place_waiting[place] >> 1;
      for (int lane = 0; lane < LANES; lane++)
        place_waiting[place] = step(place_waiting[place], arrival_valid[lane] & ahead_waiting[lane][place]);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      place_arrival[lane] = PLACES'(1);
      for (int place = 0; place < QUEUE_DEPTH; place++)
        place_arrival[lane] = step(place_arrival[lane], staying[place] & !ahead_waiting[lane][place]);
      for (int other = 0; other < LANES; other++) begin
        if (other < lane)
          place_arrival[lane] = step(place_arrival[lane], arrival_valid[other] & !ahead_arrival[lane][other]);
        if (other > lane)
          place_arrival[lane] = step(place_arrival[lane], arrival_valid[other] & ahead_arrival[other][lane]);
      end
    end
  end

  // Move every header to its place. Only the head needs its age, because
  // every header that was already waiting has waited a full cycle.
  logic [PLACES-1:0] next_valid;
  logic              next_head_aged;
  waiting_t          next_entry [PLACES];

  always_comb begin
    next_head_aged = 1'b0;
    for (int target = 0; target < PLACES; target++) begin
      next_valid[target] = 1'b0;
      next_entry[target] = '0;
      for (int place = 0; place < QUEUE_DEPTH; place++) begin
        if (staying[place] && place_waiting[place][target]) begin
          next_valid[target] = 1'b1;
          next_entry[target] = next_entry[target] | entry[place];
          if (target == 0)
            next_head_aged = 1'b1;
        end
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (arrival_valid[lane] && place_arrival[lane][target]) begin
          next_valid[target] = 1'b1;
          next_entry[target] = next_entry[target] | arrival[lane];
        end
      end
    end
  end

  // queue state
  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= '0;
      head_aged <= 1'b0;
    end else begin
      entry_valid <= next_valid[QUEUE_DEPTH-1:0];
      head_aged <= next_head_aged;
    end
  end

  logic load;
  logic queue_clk;

  assign load = issue || arrival_valid != '0;

  bfc_clock_gate u_gate_queue (
    .clk(clk),
    .enable(load),
    .scan_en(scan_en),
    .gated_clk(queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    for (int place = 0; place < QUEUE_DEPTH; place++)
      entry[place] <= next_entry[place];
  end

  // Drops, one port per place behind the queue. The count comes from the
  // number of headers alone, well ahead of the order.
  logic [COUNT_WIDTH-1:0] headers;
  logic [2:0]             next_drop_count;

  always_comb begin
    headers = '0;
    for (int place = 0; place < QUEUE_DEPTH; place++)
      headers = headers + COUNT_WIDTH'(staying[place]);
    for (int lane = 0; lane < LANES; lane++)
      headers = headers + COUNT_WIDTH'(arrival_valid[lane]);
    next_drop_count = headers > COUNT_WIDTH'(QUEUE_DEPTH) ? 3'(headers - COUNT_WIDTH'(QUEUE_DEPTH)) : 3'd0;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      drop_valid <= '0;
      drop_count <= '0;
    end else begin
      drop_valid <= next_valid[PLACES-1:QUEUE_DEPTH];
      drop_count <= next_drop_count;
    end
  end

  always_ff @(posedge clk) begin
    for (int port = 0; port < LANES; port++)
      drop_index[port] <= next_entry[QUEUE_DEPTH + port].index;
  end

  // invariants
`ifndef SYNTHESIS
  // The checks are armed once reset has been seen at 1 and then run while it
  // reads 0. A simulation from random values can start with the reset
  // register at 0 and the queue unsorted, before any reset has acted.
  logic checks_armed;

  initial checks_armed = 1'b0;

  always @(posedge clk) begin
    if (reset === 1'b1)
      checks_armed <= 1'b1;
  end

  for (genvar place = 1; place < QUEUE_DEPTH; place++) begin : gen_check
    assert property (@(posedge clk) disable iff (!checks_armed || reset !== 1'b0) !entry_valid[place] || entry_valid[place - 1]);
    assert property (@(posedge clk) disable iff (!checks_armed || reset !== 1'b0) !entry_valid[place] || !older(entry[place].timestamp, entry[place - 1].timestamp));
  end
`endif

endmodule
