// ============================================================================
// power_window_tb.sv  Switching activity of the sign-off bench over two frames
// ============================================================================

`timescale 1ns/1ps

module power_window_tb #(
  parameter int FIRST_FRAME = 2,
  parameter int LAST_FRAME  = 3
);

  ovl_tb bench ();

  string       dump_file;
  bit          dumping = 1'b0;
  int unsigned frames_out = 0;
  int unsigned frames_in = 0;
  realtime     window_from = 0;
  longint      clocks = 0;

  initial begin
    if (!$value$plusargs("power_vcd=%s", dump_file))
      dump_file = "";
  end

  // Both markers are taken at the same rising edge of the pixel clock, once
  // the zero-delay netlist has settled and before the bench drives again at
  // the falling edge. The window runs from the edge that launches the first
  // output of one frame to the edge that takes in the last input of the next.
  always @(posedge bench.pixel_clock) begin
    #0.1;
    if (dumping)
      clocks++;

    if (bench.out_valid === 1'b1 && bench.out_sof === 1'b1) begin
      frames_out++;
      if (frames_out == FIRST_FRAME) begin
        window_from = $realtime - 0.1;
        clocks = 0;
        dumping = 1'b1;
        $display("WINDOW from %0.3f ns, first output of frame %0d", window_from, FIRST_FRAME);
        if (dump_file != "") begin
          $dumpfile(dump_file);
          $dumpvars(1, bench.dut);
        end
      end
    end

    if (bench.in_valid === 1'b1 && bench.in_eof === 1'b1) begin
      frames_in++;
      if (frames_in == LAST_FRAME) begin
        if (!dumping) begin
          $display("no output of frame %0d before the last input of frame %0d", FIRST_FRAME, LAST_FRAME);
          $display("TEST FAIL");
          $finish;
        end
        $display("WINDOW to %0.3f ns, last input of frame %0d", $realtime - 0.1, LAST_FRAME);
        $display("WINDOW %0d pixel clocks, %0.3f ns", clocks, $realtime - 0.1 - window_from);
        if (dump_file != "")
          $dumpflush;
        if (bench.errors != 0) begin
          $display("bench reported %0d errors before the window closed", bench.errors);
          $display("TEST FAIL");
        end else begin
          $display("TEST PASS");
        end
        $finish;
      end
    end
  end

endmodule
