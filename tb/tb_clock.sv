// ----------------------------------------------------------------------------
// tb_clock.sv  Clock source with adjustable period
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module tb_clock #(
  parameter int PERIOD_PS = 1000
) (
  input  bit   start,
  output logic clock
);

  int  period_ps;
  int  phase_ps;

  // Edge times, so that the bench can keep asynchronous inputs off the edges
  real last_edge;
  real next_edge;

  initial begin
    period_ps = PERIOD_PS;
    phase_ps  = 0;
    last_edge = 0.0;
    next_edge = 0.0;
    clock     = 1'b0;
    wait (start);
    #(phase_ps / 1000.0);

    // A new period takes effect at the next edge; an odd period puts the extra picosecond in the low phase
    forever begin
      clock     = 1'b1;
      last_edge = $realtime;
      next_edge = $realtime + (period_ps / 2) / 1000.0;
      #((period_ps / 2) / 1000.0);
      clock     = 1'b0;
      last_edge = $realtime;
      next_edge = $realtime + (period_ps - period_ps / 2) / 1000.0;
      #((period_ps - period_ps / 2) / 1000.0);
    end
  end

endmodule
