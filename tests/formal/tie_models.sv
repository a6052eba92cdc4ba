// ============================================================================
// tie_models.sv : models of the kit's tie cells that the REVISION value uses
// ============================================================================

module TIEHIx1_ASAP7_75t_R (
  output logic H
);

  assign H = 1'b1;

endmodule

module TIELOx1_ASAP7_75t_R (
  output logic L
);

  assign L = 1'b0;

endmodule
