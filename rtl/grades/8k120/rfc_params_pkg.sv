// ============================================================================
// rfc_params_pkg.sv : sizing constants of the 8K120 grade
// ============================================================================

package rfc_params_pkg;

  // Two samples a lane cycle, one block every 48 cycles. The lane is
  // hardened and instantiated with no parameter override, so the size is
  // set here.
  localparam int SAMPLES_PER_CYCLE = 2;

endpackage
