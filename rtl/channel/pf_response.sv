// Returning lines, the response queue and the choice of the next host response.
module pf_response
  import pf_pkg::*;
#(
  parameter int BUFFER_ENTRIES = CHANNEL_BUFFER_ENTRIES,
  parameter int RESPONSE_ENTRIES = 8,
  localparam int TRACKER_ENTRIES = BUFFER_ENTRIES / 2,
  localparam int TRACKER_INDEX_BITS = $clog2(TRACKER_ENTRIES),
  localparam int TABLE_INDEX_BITS = $clog2(DEMAND_ENTRIES),
  localparam int RESPONSE_INDEX_BITS = $clog2(RESPONSE_ENTRIES)
) (
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic                                     service,
  input  logic                                     link_ok,

  // RETURNING LINE
  input  logic                                     line_valid,
  input  logic [TAG_BITS-1:0]                      line_tag,
  input  logic                                     line_err,
  input  logic [LINE_BITS-1:0]                     line_data,

  // DEMAND TABLE
  output logic [TABLE_INDEX_BITS-1:0]              table_read_index,
  input  logic                                     table_read_valid,
  input  logic [ID_BITS-1:0]                       table_read_id,
  input  logic [ADDR_BITS-1:0]                     table_read_addr,
  input  logic [DEMAND_ENTRIES-1:0]                table_valid,
  output logic                                     table_release,
  output logic [TABLE_INDEX_BITS-1:0]              table_release_index,

  // TRACKER
  input  logic [TRACKER_ENTRIES-1:0]               entry_sent,
  input  logic [TRACKER_ENTRIES-1:0]               entry_cancelled,
  input  logic [TRACKER_ENTRIES-1:0]               entry_attached,
  input  logic [TRACKER_ENTRIES-1:0][ID_BITS-1:0]  entry_id,
  input  logic [TRACKER_ENTRIES-1:0][ADDR_BITS-1:0] entry_addr,
  output logic [TRACKER_ENTRIES-1:0]               entry_returning,
  output logic [TRACKER_ENTRIES-1:0]               line_return,
  output logic                                     line_to_fill,
  output logic [TRACKER_ENTRIES-1:0]               tracker_answered,

  // FILL QUEUE
  input  logic                                     fill_room,
  output logic                                     fill_push,
  output logic [TRACKER_INDEX_BITS-1:0]            fill_push_tracker,
  output logic                                     dropped_q,

  // HIT DATA
  input  logic                                     hit_busy,
  input  logic                                     hit_valid,
  input  logic [ID_BITS-1:0]                       hit_id,
  input  logic [ADDR_BITS-1:0]                     hit_addr,
  input  logic [LINE_BITS-1:0]                     hit_data,

  // QUEUE STATE
  output logic [RESPONSE_INDEX_BITS:0]             queue_free,
  output logic                                     answers_owed,

  // NEXT HOST RESPONSE
  output logic                                     response_valid,
  output logic [ID_BITS-1:0]                       response_id,
  output logic [ADDR_BITS-1:0]                     response_addr,
  output logic                                     response_err,
  output logic [LINE_BITS-1:0]                     response_data
);

  // ROUTE OF A RETURNING LINE
  logic                          is_prefetch;
  logic                          demand_line;
  logic                          prefetch_line;
  logic [TRACKER_INDEX_BITS-1:0] tracker_index;
  logic [TRACKER_ENTRIES-1:0]    tracker_onehot;
  logic                          attached_line;
  logic                          keep_line;
  logic                          queue_push;

  assign is_prefetch = line_tag[TAG_BITS-1];
  assign tracker_index = line_tag[TRACKER_INDEX_BITS-1:0];

  always_comb begin
    for (int k = 0; k < TRACKER_ENTRIES; k++) begin
      tracker_onehot[k] = line_tag == (PREFETCH_TAG | TAG_BITS'(k));
    end
  end

  assign demand_line = line_valid && service && line_tag < TAG_BITS'(DEMAND_ENTRIES) && table_read_valid;
  assign prefetch_line = line_valid && service && |(tracker_onehot & entry_sent);
  assign attached_line = prefetch_line && |(tracker_onehot & entry_attached);
  assign keep_line = prefetch_line && !attached_line && !line_err && !(|(tracker_onehot & entry_cancelled));

  assign entry_returning = {TRACKER_ENTRIES{line_valid && is_prefetch}} & tracker_onehot;
  assign line_return = {TRACKER_ENTRIES{prefetch_line}} & tracker_onehot;
  assign line_to_fill = keep_line && fill_room;
  assign fill_push = line_to_fill;
  assign fill_push_tracker = tracker_index;
  assign queue_push = demand_line || attached_line;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropped_q <= 1'b0;
    end else begin
      dropped_q <= keep_line && !fill_room;
    end
  end

  // RESPONSE QUEUE
  logic [RESPONSE_ENTRIES-1:0][ID_BITS-1:0]          queue_id;
  logic [RESPONSE_ENTRIES-1:0][ADDR_BITS-1:0]        queue_addr;
  logic [RESPONSE_ENTRIES-1:0]                       queue_err;
  logic [RESPONSE_ENTRIES-1:0][LINE_BITS-1:0]        queue_data;
  logic [RESPONSE_ENTRIES-1:0]                       queue_release;
  logic [RESPONSE_ENTRIES-1:0][TABLE_INDEX_BITS-1:0] queue_index;
  logic [RESPONSE_INDEX_BITS-1:0]                    queue_head;
  logic [RESPONSE_INDEX_BITS-1:0]                    queue_tail;
  logic [RESPONSE_INDEX_BITS:0]                      queue_count;
  logic                                              queue_pop;
  logic [ID_BITS-1:0]                                push_id;
  logic [ADDR_BITS-1:0]                              push_addr;
  logic [ID_BITS-1:0]                                attached_id;
  logic [ADDR_BITS-1:0]                              attached_addr;

  always_comb begin
    attached_id = '0;
    attached_addr = '0;
    for (int k = 0; k < TRACKER_ENTRIES; k++) begin
      attached_id |= tracker_onehot[k] ? entry_id[k] : '0;
      attached_addr |= tracker_onehot[k] ? entry_addr[k] : '0;
    end
  end

  assign push_id = is_prefetch ? attached_id : table_read_id;
  assign push_addr = is_prefetch ? attached_addr : table_read_addr;
  assign queue_free = (RESPONSE_INDEX_BITS + 1)'(RESPONSE_ENTRIES) - queue_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      if (queue_push) begin
        queue_tail <= queue_tail == RESPONSE_INDEX_BITS'(RESPONSE_ENTRIES - 1) ? '0 : queue_tail + 1'b1;
      end
      if (queue_pop) begin
        queue_head <= queue_head == RESPONSE_INDEX_BITS'(RESPONSE_ENTRIES - 1) ? '0 : queue_head + 1'b1;
      end
      queue_count <= queue_count + (RESPONSE_INDEX_BITS + 1)'(queue_push) - (RESPONSE_INDEX_BITS + 1)'(queue_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_id[queue_tail] <= push_id;
      queue_addr[queue_tail] <= push_addr;
      queue_err[queue_tail] <= line_err;
      queue_data[queue_tail] <= line_data;
      queue_release[queue_tail] <= !is_prefetch;
      queue_index[queue_tail] <= line_tag[TABLE_INDEX_BITS-1:0];
    end
  end

  // ERROR ANSWERS
  // Out of service, once the hit pipeline and the queue are empty, every demand
  // still owed an answer gets an error, one per cycle: table entries first, then
  // demands attached to a prefetch.
  logic                          sweep;
  logic                          sweep_table;
  logic                          sweep_tracker;
  logic [DEMAND_ENTRIES-1:0]     table_pick;
  logic [TABLE_INDEX_BITS-1:0]   table_pick_index;
  logic [TRACKER_ENTRIES-1:0]    attached_waiting;
  logic [TRACKER_ENTRIES-1:0]    tracker_pick;
  logic [ID_BITS-1:0]            tracker_pick_id;
  logic [ADDR_BITS-1:0]          tracker_pick_addr;

  always_comb begin
    logic below;
    below = 1'b0;
    table_pick_index = '0;
    for (int i = 0; i < DEMAND_ENTRIES; i++) begin
      table_pick[i] = table_valid[i] && !below;
      below = below || table_valid[i];
      table_pick_index |= table_pick[i] ? TABLE_INDEX_BITS'(i) : '0;
    end
  end

  assign attached_waiting = entry_attached;

  always_comb begin
    logic below;
    below = 1'b0;
    tracker_pick_id = '0;
    tracker_pick_addr = '0;
    for (int k = 0; k < TRACKER_ENTRIES; k++) begin
      tracker_pick[k] = attached_waiting[k] && !below;
      below = below || attached_waiting[k];
      tracker_pick_id |= tracker_pick[k] ? entry_id[k] : '0;
      tracker_pick_addr |= tracker_pick[k] ? entry_addr[k] : '0;
    end
  end

  assign sweep = !service && !hit_busy && queue_count == 0;
  assign sweep_table = sweep && |table_valid;
  assign sweep_tracker = sweep && !sweep_table && |attached_waiting;
  assign tracker_answered = {TRACKER_ENTRIES{sweep_tracker}} & tracker_pick;
  assign table_read_index = service ? line_tag[TABLE_INDEX_BITS-1:0] : table_pick_index;
  assign answers_owed = |table_valid || |attached_waiting || queue_count != 0 || hit_busy;

  // RESPONSE CHOICE
  // Hit data goes first, then the queue, then error answers. Once the link is
  // seen lost, every answer still in the pipeline or the queue goes out as an error.
  logic data_allowed;

  assign data_allowed = service && link_ok;

  always_comb begin
    queue_pop = 1'b0;
    table_release = 1'b0;
    table_release_index = queue_index[queue_head];
    response_valid = 1'b0;
    response_id = queue_id[queue_head];
    response_addr = queue_addr[queue_head];
    response_err = queue_err[queue_head];
    response_data = queue_data[queue_head];

    if (hit_valid) begin
      response_valid = 1'b1;
      response_id = hit_id;
      response_addr = hit_addr;
      response_err = !data_allowed;
      response_data = hit_data;
    end else if (queue_count != 0) begin
      queue_pop = 1'b1;
      table_release = queue_release[queue_head];
      response_valid = 1'b1;
      response_err = queue_err[queue_head] || !data_allowed;
    end else if (sweep_table) begin
      table_release = 1'b1;
      table_release_index = table_pick_index;
      response_valid = 1'b1;
      response_id = table_read_id;
      response_addr = table_read_addr;
      response_err = 1'b1;
    end else if (sweep_tracker) begin
      response_valid = 1'b1;
      response_id = tracker_pick_id;
      response_addr = tracker_pick_addr;
      response_err = 1'b1;
    end
  end

endmodule
