// Unit testbench of the timebase against records from its model
`timescale 1ns / 1ps

module timebase_tb;

  localparam int MAX_RECORDS = 4096;

  logic clk = 1'b0;
  logic rst_pin_n = 1'b1;
  logic rst_n;
  logic        slot_we = 1'b0;
  logic [11:0] slot_wdata = '0;
  logic        frame_strobe = 1'b0;
  logic        frame_clear = 1'b0;
  logic [31:0] cycle_count;
  logic [11:0] slot_number;
  logic [21:0] slot_phase;
  logic [31:0] frame_count;
  logic [15:0] frame_interval_max;

  always #5 clk = ~clk;

  rst_sync u_rst (
    .clk       (clk),
    .rst_in_n  (rst_pin_n),
    .test_mode (1'b0),
    .rst_out_n (rst_n)
  );

  timebase dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .slot_we            (slot_we),
    .slot_wdata         (slot_wdata),
    .frame_strobe       (frame_strobe),
    .frame_clear        (frame_clear),
    .cycle_count        (cycle_count),
    .slot_number        (slot_number),
    .slot_phase         (slot_phase),
    .frame_count        (frame_count),
    .frame_interval_max (frame_interval_max)
  );

  logic [191:0] records [MAX_RECORDS];
  string path;
  int count;
  int errors = 0;
  int checked = 0;

  initial begin
    int file;
    int next;
    logic [191:0] item;

    if (!$value$plusargs("vectors=%s", path)) path = "build/unit/timebase";
    file = $fopen({path, "/count.txt"}, "r");
    if (file == 0) $fatal(1, "no records in %s", path);
    void'($fscanf(file, "%d", count));
    $fclose(file);
    if (count < 1 || count > MAX_RECORDS) $fatal(1, "bad record count %0d", count);
    $readmemh({path, "/records.hex"}, records);

    // Reset: pins start high so that rst_sync sees an edge
    repeat (3) @(posedge clk);
    rst_pin_n = 1'b0;
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_pin_n = 1'b1;

    // Edge 0 samples the pin high and the reset ends at edge 1, so edge 2 samples CYCLE = 0
    @(posedge clk);
    #1;
    if (rst_n !== 1'b0) begin
      $display("FAIL reset released at edge 0");
      errors++;
    end
    @(posedge clk);
    #1;
    if (rst_n !== 1'b1 || cycle_count != 32'd0) begin
      $display("FAIL reset %0b and CYCLE %0d after edge 1", rst_n, cycle_count);
      errors++;
    end

    // Cycle n lies between edges n + 1 and n + 2
    next = 0;
    for (longint cycle = 0; next < count; cycle++) begin
      item = records[next];
      if (longint'(item[191:160]) == cycle) begin
        slot_we = item[159];
        slot_wdata = item[158:147];
        frame_strobe = item[146];
        frame_clear = item[145];
        if ({cycle_count, slot_number, slot_phase, frame_count, frame_interval_max} != item[143:30]) begin
          $display("FAIL cycle %0d: got cycle %0d slot %0d phase %0d frames %0d max %0d, want %0d %0d %0d %0d %0d",
                   cycle, cycle_count, slot_number, slot_phase, frame_count, frame_interval_max,
                   item[143:112], item[111:100], item[99:78], item[77:46], item[45:30]);
          errors++;
        end
        checked++;
        next++;
      end else begin
        slot_we = 1'b0;
        frame_strobe = 1'b0;
        frame_clear = 1'b0;
      end
      @(posedge clk);
      #1;
    end

    $display("timebase: %0d records checked", checked);
    if (errors == 0) begin
      $display("UNIT PASS timebase");
    end else begin
      $display("UNIT FAIL timebase: %0d errors", errors);
      $fatal(1, "failed");
    end
    $finish;
  end

endmodule
