// ============================================================================
// revision_ties.sv : REVISION value from kept tie cells
// ============================================================================

module revision_ties #(
  parameter logic [7:0] VALUE = 8'h00
) (
  output logic [7:0] value
);

  // Each bit keeps its own cell and net, so that synthesis cannot fold the
  // value into the read multiplexer and a later metal change can move one
  // bit to the tie of the other value placed beside it.
  for (genvar index = 0; index < 8; index++) begin : g_bit
    (* keep *) logic tie_net;

    if (VALUE[index]) begin : g_high
      (* keep *) TIEHIx1_ASAP7_75t_R u_tie (
        .H (tie_net)
      );
    end else begin : g_low
      (* keep *) TIELOx1_ASAP7_75t_R u_tie (
        .L (tie_net)
      );
    end

    assign value[index] = tie_net;
  end

endmodule
