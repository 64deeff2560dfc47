// Tie pair of one metal revision bit, kept through synthesis
// A tie-high and a tie-low cell stand side by side, and the bit's net is on
// one of them: the tie-low cell for a 0, the tie-high cell for a 1. The
// other cell's output is left open, so that a change of metal and vias alone
// moves the net to it and sets the bit. Both generate branches give the
// cells the same names, so the layout keeps them whichever the value.

module kse_tie_pair #(
  parameter bit VALUE = 1'b0
) (
  output logic y
);

  if (VALUE) begin : g_cells
    (* keep *) TIEHIx1_ASAP7_75t_L u_high (.H (y));
    (* keep *) TIELOx1_ASAP7_75t_L u_low  (.L ());
  end else begin : g_cells
    (* keep *) TIEHIx1_ASAP7_75t_L u_high (.H ());
    (* keep *) TIELOx1_ASAP7_75t_L u_low  (.L (y));
  end

endmodule
