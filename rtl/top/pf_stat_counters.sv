// Wrapping event counters, nine per channel, with the read selection for the register file.
module pf_stat_counters (
  input  logic             clk,
  input  logic             rst_n,

  // PARTITION PORTS
  input  logic [3:0][8:0]  stat_event_pulse,

  // READ SELECTION
  input  logic [1:0]       read_channel,
  input  logic [3:0]       read_event,
  output logic [31:0]      read_data
);

  logic [3:0][8:0]         event_seen;
  logic [3:0][8:0][31:0]   count;
  logic [3:0][8:0]         low_full;    // count[15:0] is all ones
  logic [3:0][31:0]        channel_data;

  // EVENT INPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_seen <= '0;
    end else begin
      event_seen <= stat_event_pulse;
    end
  end

  // COUNTERS
  for (genvar channel = 0; channel < 4; channel++) begin : g_channel
    for (genvar index = 0; index < 9; index++) begin : g_event
      // The upper half takes its carry from a flag kept one cycle ahead,
      // so that neither half needs a 32-bit carry chain.
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          count[channel][index] <= '0;
          low_full[channel][index] <= 1'b0;
        end else if (event_seen[channel][index]) begin
          count[channel][index][15:0] <= count[channel][index][15:0] + 16'd1;
          low_full[channel][index] <= count[channel][index][15:0] == 16'hFFFE;
          if (low_full[channel][index]) begin
            count[channel][index][31:16] <= count[channel][index][31:16] + 16'd1;
          end
        end
      end
    end
  end

  // READ SELECTION
  // The select comes from the AHB address phase and the result goes to the
  // configuration clock's read data register, a one-cycle core path.
  always_comb begin
    for (int channel = 0; channel < 4; channel++) begin
      channel_data[channel] = '0;
      for (int index = 0; index < 9; index++) begin
        if (read_event == 4'(index)) begin
          channel_data[channel] = count[channel][index];
        end
      end
    end
  end

  assign read_data = channel_data[read_channel];

endmodule
