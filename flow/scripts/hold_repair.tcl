# HOLD REPAIR UNDER A BUFFER CAP
# Sourced by the top's ECO stages. repair_timing -hold stops with RSZ-0060 once it has inserted
# more buffers than its cap (-max_buffer_percent of the cells), after its last pass; the buffers
# that it inserted stay in the database. The stage keeps them and goes on, so that the layout
# reaches sign-off, which reports the hold that is left as a miss; the stage's log and report
# say that the cap was reached. Any other error stops the stage. Returns 1 if the cap was
# reached, else 0.
proc repair_hold_capped {margin percent} {
  set before [llength [[ord::get_db_block] getInsts]]
  if {[catch {repair_timing -hold -hold_margin $margin -setup_margin 0 -max_buffer_percent $percent} message]} {
    if {![regexp {RSZ-0060} $message]} {
      return -code error -errorinfo $::errorInfo $message
    }
    set added [expr {[llength [[ord::get_db_block] getInsts]] - $before}]
    puts "hold repair reached its cap of $percent% of the cells (RSZ-0060) after $added cells were added;\
      they stay, and the hold that is left goes to sign-off"
    return 1
  }
  return 0
}
