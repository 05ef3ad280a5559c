// ----------------------------------------------------------------------------
// rtc_clock_mux.sv  Static clock select for test mode
// ----------------------------------------------------------------------------

module rtc_clock_mux (
  input  logic a,
  input  logic b,
  input  logic sel,
  output logic y
);

  logic sel_n;

  // The kit has no multiplexer cell, so the select is built from named cells
  // that synthesis keeps and the clock scripts can find.
  INVx1_ASAP7_75t_L u_invert (
    .A (sel),
    .Y (sel_n)
  );

  AO22x2_ASAP7_75t_L u_select (
    .A1 (a),
    .A2 (sel_n),
    .B1 (b),
    .B2 (sel),
    .Y  (y)
  );

endmodule
