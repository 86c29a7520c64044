// Line versions of one channel's memory and the oldest version a demand may get.
package pf_memory_pkg;
  import pf_line_pkg::*;
  import pf_order_pkg::*;

  class pf_memory;
    int channel;
    local int unsigned version[line_address_t];

    // Changes that demands must see from a given core cycle on. Queries come
    // in cycle order, so an event is folded into the settled floor once due.
    local int unsigned settled[line_address_t];
    local longint pending_cycle[line_address_t][$];
    local int unsigned pending_version[line_address_t][$];

    function new(int channel);
      this.channel = channel;
    endfunction

    function int unsigned current(line_address_t address);
      return version.exists(address) ? version[address] : 0;
    endfunction

    function line_t data(line_address_t address, int unsigned at_version);
      return line_data(channel, address, at_version);
    endfunction

    local function int unsigned bump(line_address_t address);
      version[address] = current(address) + 1;
      return version[address];
    endfunction

    local function void add_event(line_address_t address, longint due_cycle, int unsigned at_version);
      pending_cycle[address].push_back(due_cycle);
      pending_version[address].push_back(at_version);
    endfunction

    // The host write is ordered at memory before its address is presented.
    function void host_write(line_address_t address, longint presented_cycle);
      add_event(address, presented_cycle, bump(address));
    endfunction

    // A device-side change, reported later by a snoop.
    function int unsigned device_change(line_address_t address);
      return bump(address);
    endfunction

    function void snoop_taken(line_address_t address, int unsigned at_version, longint taken_cycle);
      add_event(address, taken_cycle + SNOOP_VISIBLE_CYCLES, at_version);
    endfunction

    function int unsigned floor_for(line_address_t address, longint accept_cycle);
      int unsigned floor_version;
      int index;
      floor_version = settled.exists(address) ? settled[address] : 0;
      if (!pending_cycle.exists(address)) return floor_version;
      index = 0;
      while (index < pending_cycle[address].size()) begin
        if (pending_cycle[address][index] <= accept_cycle) begin
          if (pending_version[address][index] > floor_version) floor_version = pending_version[address][index];
          pending_cycle[address].delete(index);
          pending_version[address].delete(index);
        end else begin
          index++;
        end
      end
      settled[address] = floor_version;
      return floor_version;
    endfunction
  endclass

endpackage
