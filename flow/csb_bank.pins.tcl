# The south edge faces the band through the middle of the die, where the top
# keeps the crossbar registers and the broadcaster. Banks 2 and 3 are mirrored
# there, so the same edge faces the band in every quadrant.
set south {}
foreach source {0 1 2 3 4} {
    lappend south in${source}_valid {*}[bus in${source}_queue 10] {*}[bus in${source}_delta 12]
    lappend south {*}[bus in${source}_credit 4]
    if {$source == 2} {
        lappend south clk rst_n {*}[bus bank_id 2]
    }
}
lappend south chg_credit chg_valid {*}[bus chg_queue 10] {*}[bus chg_level 3] ready
place_edge south M5 $south 0.02 0.98

# ring and scan, toward the west edge of the die where the ring enters
set west [list ring_in_valid {*}[bus ring_in_data 64] ring_clk ring_rst_n]
lappend west ring_out_valid {*}[bus ring_out_data 64]
lappend west scan_en {*}[bus scan_in 14] {*}[bus scan_out 14]
place_edge west M4 $west 0.03 0.97
