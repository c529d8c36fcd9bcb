// Bench wrapper for the stripes runs: a longer watchdog, and pair, table read and drop counts.
`timescale 1ns/1ps
module stripes_top;

  labasa_qx_tb tb ();

  longint pairs = 0;
  longint reads = 0;
  longint slot_drops = 0;
  longint point_drops = 0;

  always @(posedge tb.clk_core) begin
    if (tb.watchdog_limit < 64'd40000000)
      tb.watchdog_limit = 64'd40000000;
    if (tb.dut.u_boundary.pair_valid && tb.dut.u_boundary.pair_ready)
      pairs <= pairs + 1;
    if (tb.dut.u_boundary.probe_read)
      reads <= reads + 1;
    if (tb.dut.u_boundary.slot_drop)
      slot_drops <= slot_drops + 1;
    if (tb.dut.u_boundary.point_drop)
      point_drops <= point_drops + 1;
  end

  final begin
    $display("STRIPES pairs %0d table_reads %0d slot_drops %0d point_drops %0d", pairs, reads, slot_drops, point_drops);
    $display("STRIPES input_cycles %0d frame_cycles %0d", tb.in_last_cycle - tb.in_first_cycle, tb.last_frame_cycles);
  end

endmodule
