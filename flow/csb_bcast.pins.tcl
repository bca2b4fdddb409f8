# Banks 0 and 2 lie to the west of the broadcaster and banks 1 and 3 to the
# east, so each change input enters on the side of its bank, the northern bank
# above the southern one.
set chg {}
foreach bank {0 1 2 3} {
    set bus [list chg${bank}_valid {*}[bus chg${bank}_queue 10] {*}[bus chg${bank}_level 3] chg${bank}_credit]
    dict set chg $bank $bus
}
place_edge west M4 [dict get $chg 0] 0.80 0.97
place_edge west M4 [dict get $chg 2] 0.03 0.20
place_edge east M4 [dict get $chg 1] 0.80 0.97
place_edge east M4 [dict get $chg 3] 0.03 0.20

# The flit leaves to the north, where the top keeps its first register stage.
# Its pins stand in the gap between the two northern register files (25.7 to
# 42.6 um). Pins over a macro drew their nets along the top row of gcells
# over its corner, which was the last track over at global route.
place_edge north M5 [list flit_valid {*}[bus flit_data 128] ready] 0.390 0.626

# ring and scan toward the west edge of the die, clock and reset from the south
set west [list ring_in_valid {*}[bus ring_in_data 64] ring_clk ring_rst_n]
lappend west ring_out_valid {*}[bus ring_out_data 64]
lappend west scan_en {*}[bus scan_in 8] {*}[bus scan_out 8]
place_edge west M4 $west 0.22 0.78
place_edge south M5 {clk rst_n} 0.45 0.55
