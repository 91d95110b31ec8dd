// Simulation model of the 512x32 SRAM macro as the receiver uses it:
// inputs taken at the rising edge, port 0 read data driven after the falling edge
module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input         clk0,
  input         csb0,
  input         web0,
  input  [3:0]  wmask0,
  input  [8:0]  addr0,
  input  [31:0] din0,
  output reg [31:0] dout0,
  input         clk1,
  input         csb1,
  input  [8:0]  addr1,
  output reg [31:0] dout1
);

  reg [31:0] mem [0:511];
  reg        read_pending;
  reg [8:0]  read_addr;
  integer    byte_index;

  always @(posedge clk0) begin
    read_pending <= !csb0 && web0;
    read_addr <= addr0;
    if (!csb0 && !web0) begin
      for (byte_index = 0; byte_index < 4; byte_index = byte_index + 1) begin
        if (wmask0[byte_index]) begin
          mem[addr0][byte_index*8 +: 8] <= din0[byte_index*8 +: 8];
        end
      end
    end
  end

  always @(negedge clk0) begin
    if (read_pending) begin
      dout0 <= mem[read_addr];
    end
  end

  always @(negedge clk1) begin
    if (!csb1) begin
      dout1 <= mem[addr1];
    end
  end

endmodule
