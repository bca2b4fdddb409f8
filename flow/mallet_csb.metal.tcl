# ID reads 0x43534202
# The low half of the identifier is folded into the D logic of station 0's
# result register, so bits 0 and 1 of read_value each take an XOR with the
# decode of the ID address. That decode is the D input of read_id.
set registers [lmap bit {0 1} {find_inst "u_regs.read_value\[$bit\]\$_DFF_P_"}]
set ::eco_ends [lmap register $registers {string cat [$register getName] /D}]
report_ends before

set is_id [[[find_inst {u_regs.read_id$_DFF_P_}] findITerm D] getNet]
foreach register $registers bit {0 1} {
    set logic [[$register findITerm D] getNet]
    set gate [take_spare xor2 [list $register [driver $logic]]]
    connect $gate [list A [$logic getName] B [$is_id getName] Y eco_read_value_$bit]
    connect $register [list D eco_read_value_$bit]
}
