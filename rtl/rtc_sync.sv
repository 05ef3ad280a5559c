// ----------------------------------------------------------------------------
// rtc_sync.sv  Synchronizer for data bits or resets
// ----------------------------------------------------------------------------

module rtc_sync #(
  parameter int WIDTH  = 1,
  parameter int STAGES = 2,
  parameter bit RESET  = 1'b0
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  if (RESET) begin : g_reset

    // Each bit of d is an active-low reset. It clears its own chain at once
    // and is released after STAGES edges of clk.
    for (genvar index = 0; index < WIDTH; index++) begin : g_bit
      logic [STAGES-1:0] stage_q;

      always_ff @(posedge clk or negedge d[index]) begin
        if (!d[index]) begin
          stage_q <= '0;
        end else begin
          stage_q <= {stage_q[STAGES-2:0], 1'b1};
        end
      end

      assign q[index] = stage_q[STAGES-1];
    end

  end else begin : g_data

    // No reset, so that each stage feeds only the next
    logic [STAGES-1:0][WIDTH-1:0] stage_q;

    always_ff @(posedge clk) begin
      stage_q <= {stage_q[STAGES-2:0], d};
    end

    assign q = stage_q[STAGES-1];

  end

endmodule
