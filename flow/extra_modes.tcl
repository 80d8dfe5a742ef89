# Setup and hold repair in the further modes whose constraints differ from the main mode's by case values
# alone (BIST, which opens the SRAMs' BIST ports and whose paths the main mode leaves untimed). Their
# constraints are read over the main ones, which are read again afterwards. Setup repair there may speed
# up paths that only the main mode times for hold, so hold is repaired in the main mode once more.
# The routed rounds set extra_setup_margin to the routed margin, which leaves room for the metal fill in
# these modes as in the main one.
if {![info exists extra_setup_margin]} {
  set extra_setup_margin $::env(SETUP_MARGIN)
}
foreach sdc $::env(EXTRA_MODE_SDCS) {
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  repair_timing -setup -setup_margin $extra_setup_margin
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
}
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
