// AHB register file: map, reset values, legal accesses and expected reads.
package pf_register_pkg;

  localparam logic [11:0] ID_OFFSET = 12'h000;
  localparam logic [11:0] CONTROL_OFFSET = 12'h004;
  localparam logic [11:0] DEGREE_OFFSET = 12'h008;
  localparam logic [11:0] RESERVE_OFFSET = 12'h00C;
  localparam logic [11:0] CONFIDENCE_OFFSET = 12'h010;
  localparam logic [11:0] ACCURACY_OFFSET = 12'h014;
  localparam logic [11:0] SWEEP_OFFSET = 12'h018;
  localparam logic [11:0] STAT_OFFSET = 12'h100;

  localparam logic [31:0] ID_VALUE = 32'h4D50_4631;
  localparam int STAT_EVENTS = 9;

  typedef enum int {
    STAT_DEMAND, STAT_HIT, STAT_MISS, STAT_PF_ISSUED, STAT_PF_USEFUL,
    STAT_PF_DROPPED, STAT_CANCEL, STAT_TRAIN_DROPPED, STAT_ERROR
  } stat_event_t;

  function automatic logic [11:0] stat_offset(int channel, stat_event_t event_index);
    return STAT_OFFSET + 12'(channel * 'h40) + 12'(int'(event_index) * 4);
  endfunction

  class pf_register_model;
    logic [31:0] value[logic [11:0]];

    function new();
      reset();
    endfunction

    function void reset();
      value[CONTROL_OFFSET] = 32'h0000_0002;
      value[DEGREE_OFFSET] = 32'h0000_0024;
      value[RESERVE_OFFSET] = 32'h0000_0008;
      value[CONFIDENCE_OFFSET] = 32'h0000_0002;
      value[ACCURACY_OFFSET] = 32'h0100_40C0;
    endfunction

    static function logic [31:0] field_mask(logic [11:0] offset);
      case (offset)
        CONTROL_OFFSET: return 32'h0000_0003;
        DEGREE_OFFSET: return 32'h0000_0077;
        RESERVE_OFFSET: return 32'h0000_003F;
        CONFIDENCE_OFFSET: return 32'h0000_0003;
        ACCURACY_OFFSET: return 32'h0FFF_FFFF;
        default: return 32'h0;
      endcase
    endfunction

    static function bit is_stat(logic [11:0] offset);
      return offset >= STAT_OFFSET && offset < STAT_OFFSET + 12'h100 && offset[5:0] < 6'(STAT_EVENTS * 4) && offset[1:0] == 2'b00;
    endfunction

    static function bit readable(logic [11:0] offset);
      return offset == ID_OFFSET || offset == SWEEP_OFFSET || field_mask(offset) != 0 || is_stat(offset);
    endfunction

    static function bit writable(logic [11:0] offset);
      return field_mask(offset) != 0;
    endfunction

    // Only 32-bit accesses to mapped offsets, and writes to RW registers, are legal.
    static function bit legal(logic [11:0] offset, logic [2:0] size, bit write);
      if (size != 3'b010) return 0;
      return write ? writable(offset) : readable(offset);
    endfunction

    function void write(logic [11:0] offset, logic [31:0] data);
      if (writable(offset)) value[offset] = data & field_mask(offset);
    endfunction

    // Reserved bits read as zero. STAT and SWEEP are checked by the caller.
    function logic [31:0] expected(logic [11:0] offset);
      if (offset == ID_OFFSET) return ID_VALUE;
      if (writable(offset)) return value[offset];
      return 32'hx;
    endfunction

    function int demand_reserve();
      return int'(value[RESERVE_OFFSET][5:0]);
    endfunction
  endclass

endpackage
