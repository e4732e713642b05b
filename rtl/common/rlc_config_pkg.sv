// Endpoint configuration

package rlc_config_pkg;

  // Pending fills per bank, 24 to 32
  // The banks are hardened with this count, so the top and every bank take it from here and no level sets it alone.
  localparam int PENDING_FILLS = 24;

endpackage
