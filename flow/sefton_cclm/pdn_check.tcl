# supplies enter at the bumps, which signoff takes as sources, so the nets have no block pins
foreach net {VDD VSS} {
  check_power_grid -net $net -dont_require_terminals
}
