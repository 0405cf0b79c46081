# GLOBAL ROUTE
# Metal2 keeps a tenth of its tracks for pin access. The other layers are given whole, because reserving
# tracks there left the ends of the bank array over capacity.
set layer_adjustments {
    Metal2 0.1
    Metal3 0.0
    Metal4 0.0
    Metal5 0.0
}
set congestion_iterations 100

# REPAIR ON GLOBAL ROUTES
set repair_passes 2
set setup_margin 0.2
set hold_margin 0.1
set slew_margin 20                   ;# percent, for the maximum RC rules of sign-off
set cap_margin 20                    ;# percent

# ANTENNAS
set antenna_diode sg13g2_antennanp
set antenna_margin 10                ;# percent below the allowed ratios

# DETAILED ROUTE
set route_end_iteration 64
set route_time_limit 3000            ;# seconds, leaving the violations that remain for the report
