// Port controller's view of one link: request credits and outstanding tags.
package pf_link_pkg;
  import pf_pkg::*;
  import pf_line_pkg::*;
  import pf_check_pkg::*;
  import pf_scoreboard_pkg::note_s2m_line;

  localparam int TRACKER_ENTRIES = CHANNEL_BUFFER_ENTRIES / 2;

  class pf_tag_record;
    line_address_t address;
    longint sent_cycle;
    bit prefetch;
  endclass

  class pf_link_model;
    int channel;
    int credits;
    int lowest_credits;
    pf_tag_record outstanding[logic [TAG_BITS-1:0]];
    longint requests;
    longint prefetch_requests;
    longint clean_fills;                // prefetched lines taken without an error
    longint snoops;                     // snoops taken by the channel
    longint tag_uses[TRACKER_ENTRIES];  // prefetches sent per tracker entry

    function new(int channel);
      this.channel = channel;
      reset();
    endfunction

    function void reset();
      credits = REQUEST_CREDITS;
      lowest_credits = REQUEST_CREDITS;
      outstanding.delete();
    endfunction

    static function bit is_prefetch_tag(logic [TAG_BITS-1:0] tag);
      return tag[TAG_BITS-1];
    endfunction

    // One M2S request at one edge. Returns 0 when the request breaks the protocol.
    function bit request(logic [TAG_BITS-1:0] tag, line_address_t address, longint cycle, int reserve, bit check_reserve);
      pf_tag_record record;
      bit prefetch = is_prefetch_tag(tag);
      bit ok = 1;
      if (prefetch ? (tag - PREFETCH_TAG) >= TRACKER_ENTRIES : tag >= DEMAND_ENTRIES) begin
        fail($sformatf("channel %0d request tag 0x%04h for line 0x%012h is outside the demand and tracker ranges", channel, tag, address));
        ok = 0;
      end
      if (outstanding.exists(tag)) begin
        fail($sformatf("channel %0d reused tag 0x%04h (line 0x%012h) while its request for line 0x%012h from cycle %0d is unanswered",
                       channel, tag, address, outstanding[tag].address, outstanding[tag].sent_cycle));
        ok = 0;
      end
      // The duplicate filter covers cancelled entries too, so one line never has two tracker entries.
      if (prefetch) begin
        foreach (outstanding[other]) begin
          if (is_prefetch_tag(other) && outstanding[other].address == address) begin
            fail($sformatf("channel %0d prefetch tag 0x%04h for line 0x%012h while prefetch tag 0x%04h of that line from cycle %0d is unanswered",
                           channel, tag, address, other, outstanding[other].sent_cycle));
            ok = 0;
          end
        end
      end
      if (credits <= 0) begin
        fail($sformatf("channel %0d request tag 0x%04h line 0x%012h sent without a credit", channel, tag, address));
        ok = 0;
      end
      credits--;
      if (credits < lowest_credits) lowest_credits = credits;
      if (prefetch && check_reserve && credits <= reserve) begin
        fail($sformatf("channel %0d prefetch tag 0x%04h line 0x%012h leaves %0d credits, not above the demand reserve %0d",
                       channel, tag, address, credits, reserve));
        ok = 0;
      end
      record = new;
      record.address = address;
      record.sent_cycle = cycle;
      record.prefetch = prefetch;
      outstanding[tag] = record;
      requests++;
      if (prefetch) prefetch_requests++;
      if (prefetch && (tag - PREFETCH_TAG) < TRACKER_ENTRIES) tag_uses[tag - PREFETCH_TAG]++;
      return ok;
    endfunction

    function void credit_returned(int count);
      credits += count;
      if (credits > REQUEST_CREDITS) begin
        fail($sformatf("channel %0d port model returned more credits than it granted", channel));
      end
    endfunction

    function void answered(logic [TAG_BITS-1:0] tag);
      outstanding.delete(tag);
      note_s2m_line(channel);
    endfunction

    // Tracker entries below the limit that carried fewer prefetches than the
    // least since the last clear.
    function string unused_entries(int limit, int least);
      string text = "";
      for (int entry = 0; entry < limit; entry++)
        if (tag_uses[entry] < least) text = {text, $sformatf(" %0d (%0d)", entry, tag_uses[entry])};
      return text;
    endfunction

    function void clear_tag_uses();
      for (int entry = 0; entry < TRACKER_ENTRIES; entry++) tag_uses[entry] = 0;
    endfunction
  endclass

endpackage
