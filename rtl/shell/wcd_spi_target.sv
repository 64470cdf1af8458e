// SPI target, mode 0, oversampled on the register clock
//
// SCLK, CS and MOSI are synchronized and their edges found at 50 MHz, which
// keeps the target in one clock domain up to the 10 MHz SCLK limit. MISO
// changes right after a rising SCLK edge has been seen, which gives the
// master about half a period of setup before its next sampling edge. A read
// whose data is not back by the last turnaround bit answers 0xDEAD_0000.

module wcd_spi_target (
  input  logic        clk,
  input  logic        rst,

  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,

  output logic        bus_valid,
  input  logic        bus_ready,
  output logic        bus_write,
  output logic [15:0] bus_addr,
  output logic [31:0] bus_wdata,
  input  logic        bus_rvalid,
  input  logic [31:0] bus_rdata,
  output logic        late_read
);

  localparam logic [7:0]  COMMAND_WRITE = 8'h02;
  localparam logic [7:0]  COMMAND_READ  = 8'h0B;
  localparam logic [31:0] BUSY_VALUE    = 32'hDEAD_0000;

  logic sclk;
  logic cs_n;
  logic mosi;

  // The synchronizer clears to a selected CS, so a transfer that was already
  // running when the reset ended is not armed.
  wcd_sync #(.WIDTH(3)) u_sync (
    .clk(clk), .rst(rst), .d({spi_sclk, spi_cs_n, spi_mosi}), .q({sclk, cs_n, mosi})
  );

  logic sclk_last;
  logic rising;
  assign rising = sclk && !sclk_last;

  // A transfer counts only if CS was seen high first, so one that began
  // during reset is ignored to its end.
  logic        armed;
  logic [6:0]  bit_count;
  logic [46:0] shift_in;
  logic        is_read;
  logic        is_write;
  logic        read_waiting;
  logic        read_ready;
  logic [31:0] read_data;
  logic [31:0] shift_out;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      sclk_last    <= 1'b0;
      armed        <= 1'b0;
      bit_count    <= '0;
      shift_in     <= '0;
      is_read      <= 1'b0;
      is_write     <= 1'b0;
      read_waiting <= 1'b0;
      read_ready   <= 1'b0;
      read_data    <= '0;
      shift_out    <= '0;
      spi_miso     <= 1'b0;
      bus_valid    <= 1'b0;
      bus_write    <= 1'b0;
      bus_addr     <= '0;
      bus_wdata    <= '0;
      late_read    <= 1'b0;
    end else begin
      sclk_last <= sclk;
      late_read <= 1'b0;

      // A read waits for its data only from the cycle it is taken, so a late
      // answer to an earlier read can never be mistaken for it.
      if (bus_valid && bus_ready) begin
        bus_valid <= 1'b0;
        if (!bus_write) read_waiting <= 1'b1;
      end

      if (bus_rvalid && read_waiting) begin
        read_waiting <= 1'b0;
        read_ready   <= 1'b1;
        read_data    <= bus_rdata;
      end

      if (cs_n) begin
        armed     <= 1'b1;
        bit_count    <= '0;
        is_read      <= 1'b0;
        is_write     <= 1'b0;
        read_waiting <= 1'b0;
        spi_miso     <= 1'b0;
        if (!bus_write) bus_valid <= 1'b0;
      end else if (armed && rising) begin
        bit_count <= (bit_count == 7'd127) ? bit_count : bit_count + 7'd1;
        shift_in  <= {shift_in[45:0], mosi};

        // Command byte
        if (bit_count == 7'd7) begin
          is_write <= {shift_in[6:0], mosi} == COMMAND_WRITE;
          is_read  <= {shift_in[6:0], mosi} == COMMAND_READ;
        end

        // Address of a read: the register is read now
        if (bit_count == 7'd23 && is_read) begin
          bus_valid    <= 1'b1;
          bus_write    <= 1'b0;
          bus_addr     <= {shift_in[14:0], mosi};
          read_ready   <= 1'b0;
        end

        // Data of a write
        if (bit_count == 7'd55 && is_write) begin
          bus_valid <= 1'b1;
          bus_write <= 1'b1;
          bus_addr  <= shift_in[46:31];
          bus_wdata <= {shift_in[30:0], mosi};
        end

        // Read data out, most significant bit first
        if (bit_count == 7'd31 && is_read) begin
          if (read_ready) begin
            spi_miso  <= read_data[31];
            shift_out <= {read_data[30:0], 1'b0};
          end else begin
            spi_miso     <= BUSY_VALUE[31];
            shift_out    <= {BUSY_VALUE[30:0], 1'b0};
            late_read    <= 1'b1;
            read_waiting <= 1'b0;
          end
        end else if (bit_count >= 7'd32 && bit_count < 7'd63 && is_read) begin
          spi_miso  <= shift_out[31];
          shift_out <= {shift_out[30:0], 1'b0};
        end else begin
          spi_miso <= 1'b0;
        end
      end
    end

endmodule
