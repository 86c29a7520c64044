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
  input  logic                                     scan_en,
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
  input  logic [TRACKER_ENTRIES-1:0]               entry_attach,  // demand attached in this cycle
  input  logic [ID_BITS-1:0]                       attach_id,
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
  input  logic                                     hit_later,  // hit data for the host port two cycles on
  input  logic                                     hit_next,
  input  logic                                     hit_valid,
  input  logic [ID_BITS-1:0]                       hit_id,
  input  logic [ADDR_BITS-1:0]                     hit_addr,
  input  logic [LINE_BITS-1:0]                     hit_data,

  // QUEUE STATE
  output logic [RESPONSE_INDEX_BITS:0]             queue_free,
  output logic [1:0]                               queue_pops_ahead,
  output logic                                     queue_backlog,  // two or more lines wait for the host port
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

  // A demand attached in the line's own cycle takes the line as well.
  logic attached_now;

  assign demand_line = line_valid && service && line_tag < TAG_BITS'(DEMAND_ENTRIES) && table_read_valid;
  assign prefetch_line = line_valid && service && |(tracker_onehot & entry_sent);
  assign attached_now = |(tracker_onehot & entry_attach);
  assign attached_line = prefetch_line && (attached_now || |(tracker_onehot & entry_attached));
  assign keep_line = prefetch_line && !attached_line && !line_err && !(|(tracker_onehot & entry_cancelled));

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

  assign push_id = !is_prefetch ? table_read_id : attached_now ? attach_id : attached_id;
  assign push_addr = is_prefetch ? attached_addr : table_read_addr;
  assign queue_free = (RESPONSE_INDEX_BITS + 1)'(RESPONSE_ENTRIES) - queue_count;
  assign queue_backlog = queue_count > (RESPONSE_INDEX_BITS + 1)'(1);

  // POPS AHEAD
  // The hit pipeline shows which of this cycle and the next two leave the
  // host port to the queue. Each such cycle pops an entry while the queue
  // holds one, whatever arrives, so the S2M ready can count on these pops.
  logic [1:0] free_cycles;

  assign free_cycles = 2'(!hit_valid) + 2'(!hit_next) + 2'(!hit_later);
  assign queue_pops_ahead = queue_count < (RESPONSE_INDEX_BITS + 1)'(free_cycles) ? 2'(queue_count) : free_cycles;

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

  // REGISTERED PUSH
  // A pushed line is written one edge later, through the entry's clock gates,
  // at the tail that the push took. The head read takes the staged line while
  // its entry is still being written.
  localparam int GROUP_BITS = 32;
  localparam int DATA_GROUPS = LINE_BITS / GROUP_BITS;

  logic                           write_q;
  logic [RESPONSE_INDEX_BITS-1:0] write_index_q;
  logic [ID_BITS-1:0]             write_id_q;
  logic [ADDR_BITS-1:0]           write_addr_q;
  logic                           write_err_q;
  logic [LINE_BITS-1:0]           write_data_q;
  logic                           write_release_q;
  logic [TABLE_INDEX_BITS-1:0]    write_table_index_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q <= 1'b0;
    end else begin
      write_q <= queue_push;
    end
  end

  always_ff @(posedge clk) begin
    write_index_q <= queue_tail;
    write_id_q <= push_id;
    write_addr_q <= push_addr;
    write_err_q <= line_err;
    write_data_q <= line_data;
    write_release_q <= !is_prefetch;
    write_table_index_q <= line_tag[TABLE_INDEX_BITS-1:0];
  end

  for (genvar e = 0; e < RESPONSE_ENTRIES; e++) begin : g_entry
    logic entry_write;
    logic [DATA_GROUPS+1:0] group_clk;

    assign entry_write = write_q && write_index_q == RESPONSE_INDEX_BITS'(e);

    for (genvar g = 0; g < DATA_GROUPS + 2; g++) begin : g_group
      pf_clock_gate #(
        .DRIVE (4)
      ) u_gate (
        .clk         (clk),
        .enable      (entry_write),
        .test_enable (scan_en),
        .gated_clk   (group_clk[g])
      );
    end

    for (genvar g = 0; g < DATA_GROUPS; g++) begin : g_data
      always_ff @(posedge group_clk[g]) begin
        queue_data[e][g * GROUP_BITS +: GROUP_BITS] <= write_data_q[g * GROUP_BITS +: GROUP_BITS];
      end
    end

    always_ff @(posedge group_clk[DATA_GROUPS]) begin
      queue_id[e] <= write_id_q;
      queue_addr[e][21:0] <= write_addr_q[21:0];
    end

    always_ff @(posedge group_clk[DATA_GROUPS+1]) begin
      queue_addr[e][ADDR_BITS-1:22] <= write_addr_q[ADDR_BITS-1:22];
      queue_err[e] <= write_err_q;
      queue_release[e] <= write_release_q;
      queue_index[e] <= write_table_index_q;
    end
  end

  // HEAD ENTRY
  logic                        head_staged;
  logic [ID_BITS-1:0]          head_id;
  logic [ADDR_BITS-1:0]        head_addr;
  logic                        head_err;
  logic [LINE_BITS-1:0]        head_data;
  logic                        head_release;
  logic [TABLE_INDEX_BITS-1:0] head_index;

  assign head_staged = write_q && write_index_q == queue_head;
  assign head_id = head_staged ? write_id_q : queue_id[queue_head];
  assign head_addr = head_staged ? write_addr_q : queue_addr[queue_head];
  assign head_err = head_staged ? write_err_q : queue_err[queue_head];
  assign head_data = head_staged ? write_data_q : queue_data[queue_head];
  assign head_release = head_staged ? write_release_q : queue_release[queue_head];
  assign head_index = head_staged ? write_table_index_q : queue_index[queue_head];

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
    table_release_index = head_index;
    response_valid = 1'b0;
    response_id = head_id;
    response_addr = head_addr;
    response_err = head_err;
    response_data = head_data;

    if (hit_valid) begin
      response_valid = 1'b1;
      response_id = hit_id;
      response_addr = hit_addr;
      response_err = !data_allowed;
      response_data = hit_data;
    end else if (queue_count != 0) begin
      queue_pop = 1'b1;
      table_release = head_release;
      response_valid = 1'b1;
      response_err = head_err || !data_allowed;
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
