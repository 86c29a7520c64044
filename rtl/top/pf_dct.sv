// Delta-correlation table: four SRAM banks shared by the partitions in rotating slots.
module pf_dct
  import pf_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  // PARTITION PORTS
  output logic [3:0][1:0]                   dct_slot,
  input  logic [3:0]                        dct_req_valid,
  input  logic [3:0]                        dct_req_write,
  input  logic [3:0][DCT_ROW_BITS-1:0]      dct_req_row,
  input  logic [3:0][DCT_DATA_BITS-1:0]     dct_req_wdata,
  output logic [3:0]                        dct_rsp_valid,
  output logic [3:0][DCT_DATA_BITS-1:0]     dct_rsp_data
);

  logic [1:0]                          slot_count;
  logic                                clearing;
  logic [DCT_ROW_BITS-1:0]             clear_row;
  logic                                read_clearing;

  logic [3:0]                          request_valid;
  logic [3:0]                          request_write;
  logic [3:0][DCT_ROW_BITS-1:0]        request_row;
  logic [3:0][DCT_DATA_BITS-1:0]       request_wdata;

  logic [3:0]                          bank_enable;
  logic [3:0]                          bank_write;
  logic [3:0][DCT_ROW_BITS-1:0]        bank_row;
  logic [3:0][DCT_DATA_BITS-1:0]       bank_wdata;
  logic [3:0][DCT_DATA_BITS-1:0]       bank_rdata;

  logic [3:0][3:0]                     bank_select;    // per bank, one-hot owning channel
  logic [3:0]                          read_pending;
  logic [3:0][3:0]                     read_select;    // per channel, one-hot bank read
  logic [3:0]                          read_valid;
  logic [3:0][DCT_DATA_BITS-1:0]       read_data;

  // SLOT ROTATION
  // Channel n owns bank (slot_count + n) mod 4 while its request sits in the
  // input register. A request on the partition pins reaches that register
  // three cycles after dct_slot was loaded, and four cycles bring the count
  // back to the same value, so dct_slot is loaded with the current owner.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_count <= 2'd0;
    end else begin
      slot_count <= slot_count + 2'd1;
    end
  end

  for (genvar channel = 0; channel < 4; channel++) begin : g_slot
    always_ff @(posedge clk) begin
      dct_slot[channel] <= slot_count + 2'(channel);
    end
  end

  // CLEAR AFTER RESET
  // The banks power up with any contents, and a row that no partition has
  // written must read as a miss. Every bank writes zero rows for 256 cycles
  // after the core reset, and reads in that time are answered with zeros.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_row <= '0;
    end else if (clearing) begin
      clearing <= clear_row != '1;
      clear_row <= clear_row + 1'b1;
    end
  end

  // REQUEST INPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= '0;
    end else begin
      request_valid <= dct_req_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_write <= dct_req_write;
    request_row <= dct_req_row;
    request_wdata <= dct_req_wdata;
  end

  // BANK ACCESS
  // Each bank's owner is kept one-hot in its own register, which is loaded
  // with the owner of the next cycle, so that the count does not drive the
  // wide request multiplexers.
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    always_ff @(posedge clk) begin
      for (int channel = 0; channel < 4; channel++) begin
        if (!rst_n) begin
          bank_select[bank][channel] <= channel == bank;
        end else begin
          bank_select[bank][channel] <= slot_count + 2'd1 + 2'(channel) == 2'(bank);
        end
      end
    end

    always_comb begin
      bank_enable[bank] = 1'b0;
      bank_write[bank] = 1'b0;
      bank_row[bank] = '0;
      bank_wdata[bank] = '0;
      for (int channel = 0; channel < 4; channel++) begin
        if (bank_select[bank][channel]) begin
          bank_enable[bank] = bank_enable[bank] | request_valid[channel];
          bank_write[bank] = bank_write[bank] | request_write[channel];
          bank_row[bank] = bank_row[bank] | request_row[channel];
          bank_wdata[bank] = bank_wdata[bank] | request_wdata[channel];
        end
      end
      if (clearing) begin
        bank_enable[bank] = 1'b1;
        bank_write[bank] = 1'b1;
        bank_row[bank] = clear_row;
        bank_wdata[bank] = '0;
      end
    end
  end

  pf_sram_256x64 u_dct_bank0 (
    .clk        (clk),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_row[0]),
    .write_data (bank_wdata[0]),
    .read_data  (bank_rdata[0])
  );

  pf_sram_256x64 u_dct_bank1 (
    .clk        (clk),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_row[1]),
    .write_data (bank_wdata[1]),
    .read_data  (bank_rdata[1])
  );

  pf_sram_256x64 u_dct_bank2 (
    .clk        (clk),
    .enable     (bank_enable[2]),
    .write      (bank_write[2]),
    .address    (bank_row[2]),
    .write_data (bank_wdata[2]),
    .read_data  (bank_rdata[2])
  );

  pf_sram_256x64 u_dct_bank3 (
    .clk        (clk),
    .enable     (bank_enable[3]),
    .write      (bank_write[3]),
    .address    (bank_row[3]),
    .write_data (bank_wdata[3]),
    .read_data  (bank_rdata[3])
  );

  // READ DATA
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= '0;
      read_valid <= '0;
      dct_rsp_valid <= '0;
    end else begin
      read_pending <= request_valid & ~request_write;
      read_valid <= read_pending;
      dct_rsp_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_clearing <= clearing;
  end

  for (genvar channel = 0; channel < 4; channel++) begin : g_read
    always_ff @(posedge clk) begin
      for (int bank = 0; bank < 4; bank++) begin
        read_select[channel][bank] <= slot_count + 2'(channel) == 2'(bank);
      end
    end

    // The macro output is unknown after a cycle without enable, so the data
    // is captured only in the cycle after a read.
    always_ff @(posedge clk) begin
      if (read_pending[channel]) begin
        read_data[channel] <= '0;
        for (int bank = 0; bank < 4; bank++) begin
          if (read_select[channel][bank] && !read_clearing) begin
            read_data[channel] <= bank_rdata[bank];
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      dct_rsp_data[channel] <= read_data[channel];
    end
  end

endmodule
