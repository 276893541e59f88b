# =============================================================================
# gate_enables.tcl  -  Clock gates timed as open in shift mode
# =============================================================================
#
# In shift mode scan_en holds every clock gate's test enable (SE) at 1, and
# OpenSTA then passes no edge through an ICG cell, so every register behind a
# gate is left unclocked (run handoff_1). Holding the gates' SE pins at 0
# instead lets the clock pass each gate's CLK-to-GCLK arc, as it does through
# a gate held open, and the registers behind it are timed. Used by the
# read-back's flat session and by the Liberty views' sessions.

# Holds SE of every ICG cell of the loaded block at 0 and returns their count
proc hold_gate_enables_low {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]]} {
            lappend pins [get_pins [$inst getName]/SE]
        }
    }
    if {[llength $pins] == 0} {
        error "gate_enables: no clock gate found in the layout"
    }
    set_case_analysis 0 $pins
    return [llength $pins]
}
