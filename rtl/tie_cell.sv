// Kit tie cell of either value

module tie_cell #(
  parameter bit VALUE = 1'b0
) (
  output logic out
);

  if (VALUE) begin : high
    TIEHIx1_ASAP7_75t_L u_cell (
      .H (out)
    );
  end else begin : low
    TIELOx1_ASAP7_75t_L u_cell (
      .L (out)
    );
  end

endmodule
