// Ordering rules where requests meet on one line, and the cases that a run exercised.
package pf_order_pkg;

  localparam int SNOOP_VISIBLE_CYCLES = 4;      // snoop take to the first demand that must see it
  localparam int MISS_LIMIT_CYCLES = 8;

  // An S2M error may reach demands to that line accepted up to this many core
  // cycles after the error was taken, because a demand can still attach to the
  // returning prefetch while the line crosses the gearbox.
  localparam int ERROR_WINDOW_CYCLES = 8;

  typedef enum int {
    WRITE_WITH_DEMAND,           // write and demand to one line in one cycle
    SNOOP_WITH_FILL,             // snoop and prefetch data of one line in one link cycle
    CANCEL_AFTER_ATTACH,         // write or snoop to a line whose prefetch has an attached demand
    DEMAND_AFTER_CANCEL,         // demand to a line whose prefetch is in flight and cancelled
    SECOND_DEMAND_ON_PREFETCH,   // two demands to a line while its prefetch is in flight
    TWO_DEMANDS_ONE_LINE,        // two open demands to one line
    WRITE_TO_PREFETCHED,         // write to a line that was prefetched and taken
    SNOOP_TO_PREFETCHED,         // snoop to a line that was prefetched and taken
    ORDER_CASES
  } order_case_t;

  int unsigned case_count[ORDER_CASES];

  function automatic void count_case(order_case_t which);
    case_count[which]++;
  endfunction

  // Latency in core cycles from the accepting edge to the launching edge.
  function automatic int latency(longint launch_cycle, longint accept_cycle);
    return int'(launch_cycle - accept_cycle) + 1;
  endfunction

endpackage
