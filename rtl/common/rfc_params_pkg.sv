// ============================================================================
// rfc_params_pkg.sv : design-wide sizing constants
// ============================================================================

package rfc_params_pkg;

  // Samples coded a lane cycle: 1, 2 or 4. The lane is hardened and
  // instantiated with no parameter override, so the size is set here.
  localparam int SAMPLES_PER_CYCLE = 1;

endpackage
