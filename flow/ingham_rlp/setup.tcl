# ingham_rlp setup

set build $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)

# Read the saved layout, or the technology, cell and macro views
if {[info exists start_db]} {
    read_db $start_db
} else {
    foreach lef $::env(LEF_FILES) {
        read_lef $lef
    }
}

# Read Liberty at the slow corner, and at the fast one for hold
if {[info exists hold_corner]} {
    define_corners slow $hold_corner
    foreach lib $::env(LIB_FILES) {
        read_liberty -corner slow $lib
    }
    foreach lib $::env(FAST_LIB_FILES) {
        read_liberty -corner $hold_corner $lib
    }
} else {
    foreach lib $::env(LIB_FILES) {
        read_liberty $lib
    }
}

# Set wire values and barred cells
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE)

# Let repair spend area for slack
# The top's cells fill under a tenth of its free core, and the repair at the
# router's default stopped on the event unit's credit paths where 1% of the
# period was worth only 1.3% to 1.8% of area. It may now spend up to 20%.
if {[info exists start_db]} {
    set_opt_config -area_per_period 20
}
