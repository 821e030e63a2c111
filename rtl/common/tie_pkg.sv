package tie_pkg;

  // timestamp fraction, set from the first full synthesis
  localparam int FRAC_BITS = 8;

endpackage
