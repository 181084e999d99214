// Tie cell wrapper

module eia_tie #(
  parameter logic VALUE = 1'b0
) (
  output logic value
);

  logic high;
  logic low;

  sky130_fd_sc_hd__conb_1 u_cell (
    .HI (high),
    .LO (low)
  );

  if (VALUE) begin : g_high
    assign value = high;
  end else begin : g_low
    assign value = low;
  end

endmodule
