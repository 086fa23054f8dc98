# Constraints with unmatched names rejected

foreach sdc $::env(SDC) {
    tee -variable sdc_messages [list read_sdc $sdc]
    set unmatched [regexp -all -line -inline {^.*STA-\d+.*(?:not found|no valid objects).*$} $sdc_messages]
    if {[llength $unmatched]} {
        error "$sdc names objects that do not exist ([llength $unmatched] warnings)"
    }
}
